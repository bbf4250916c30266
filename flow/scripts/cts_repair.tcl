# ============================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_slack.tcl]
load_stage

# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again once the tree is in the database.
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew and fanout
# ----------------------------------------------------------------------------

# The gate clones share their gate's enable, which now fans out across
# the core.
repair_design

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Setup repair is held to the worst endpoints and one pass. Across all
# failing endpoints a single pass ran over ten minutes on this netlist.
report_worst_slack -max
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 1 -skip_last_gasp
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold is repaired to zero here on the placement estimate and again with
# a margin on the routed parasitics.
report_worst_slack -min
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent $::env(CTS_HOLD_BUFFER_PCT)} message]} {
  puts "hold repair stopped: $message"
}
report_worst_slack -min

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# No optimize_mirroring: from the same database on one thread it mirrored
# 30,799, 30,797 and 30,800 instances in three folders, the cells placed
# alike and a few flops at the west edge flipped (design review C25).
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
clock_slack repaired
report_design_area
save_stage
