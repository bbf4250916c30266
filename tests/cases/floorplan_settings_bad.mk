# ============================================================================
# floorplan_settings_bad.mk : wrong aspect, swapped pins, no SLVT
# ============================================================================

export CORE_ASPECT_RATIO   = 1.0
export PINS_WEST           = sw_*
export PINS_EAST           = pcs_*
export SLVT_LIMIT_PCT      = 0
