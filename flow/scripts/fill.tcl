# ============================================================================
# fill.tcl : filler cells in every row
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies

report_design_area
save_stage
