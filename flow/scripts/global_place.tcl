# ============================================================================
# global_place.tcl : timing and routability driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

# Synthesis buffers are dropped so that the placer and repair buffer each
# net for its placed length.
remove_buffers

# A step coefficient below the default keeps the region groups from
# diverging once timing weights are applied.
global_placement \
  -density       $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven \
  -max_phi_coef  $::env(PLACE_MAX_PHI_COEF) \
  -pad_left      $::env(PLACE_PAD) \
  -pad_right     $::env(PLACE_PAD)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage
