# ============================================================================
# detail_place.tcl : legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage
