# ============================================================================
# floorplan_settings_bad.mk : wrong aspect and swapped pin sides
# ============================================================================

export CORE_ASPECT_RATIO   = 1.0
export PINS_WEST           = sw_*
export PINS_EAST           = pcs_*
