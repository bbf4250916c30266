# ============================================================================
# floorplan_settings_bad.mk : wrong outline and gap, swapped pins, no SLVT
# ============================================================================

export CORE_WIDTH          = 178.416
export CORE_HEIGHT         = 246.240
export MACRO_REPLAY_GAP    = 0.048
export PINS_WEST           = sw_*
export PINS_EAST           = pcs_*
export SLVT_LIMIT_PCT      = 0
