# ============================================================================
# detail_place.tcl : legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

# No optimize_mirroring: on equal gains it flips cells one way or the other
# from one run to the next (design review C25), and the layout must repeat.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage
