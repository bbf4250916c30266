# ============================================================================
# repair.tcl : port buffers, electrical repair and setup repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
repair_design

# The new buffers are legalized before timing repair, so that its sizing
# sees the wires that detailed placement will leave.
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Clocks are still ideal here, so only setup is repaired. Hold waits for
# the tree.
report_worst_slack -max
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES)
report_worst_slack -max
report_tns

report_floating_nets
report_design_area

connect_supplies
save_stage
