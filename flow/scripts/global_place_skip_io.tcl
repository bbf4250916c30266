# ============================================================================
# global_place_skip_io.tcl : first global placement, pins unplaced
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

global_placement -skip_io -density $::env(PLACE_DENSITY)

save_stage
