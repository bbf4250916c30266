# ============================================================================
# global_route.tcl : global routing, clock balance and routed repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_slack.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
load_stage
set_wire_rc -clock -layers {M5 M6}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers and clock rule
# ----------------------------------------------------------------------------

# Signals use M2 to M7 with the platform's 25% reserve. M4 keeps 20%, as
# it carries buses across the macro columns. Clocks use M5 to M7, the
# layers that the trees were built and balanced with, which leaves M6 the
# only horizontal clock layer. Over the register files and SRAMs, which
# block M1 to M4, M6 is also the only horizontal signal layer, so it keeps
# 10%: at 20% a trial held 58 overflow on M6 at the replay block's edges
# after ten rounds, at 15% run r6 held 41 at the context column's gaps and
# replay pair 0's foot after 30, and at 10% run r7 ended with none after
# 30, in 12 minutes, with 9% less wire and core_clk setup at -143.0 ps
# against -426.1 ps before repair.
set_routing_layers -clock M5-M7
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.10

# Trunk nets, which drive clock buffers only, get double spacing. Leaf
# nets keep the default rule. The kit's width tables allow 24 nm or 120 nm
# and more on M5, and 32 nm or 160 nm and more on M6 and M7, so a double
# width is no legal width: with it, the detailed router of run d1 left
# 189 Rect Only markers, every one on a trunk net, most on M5.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![trunk_net $net] || [llength [$net getITerms]] < 2} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "clock trunk rule on $trunks nets"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router is allowed to end with overflow so that its report is
# written. The stage then fails on more overflow than the detailed router
# is left to clear.
proc route_and_check {report_name args} {
  utl::teeStringBegin
  global_route {*}$args \
    -congestion_report_file $::env(REPORTS_DIR)/$report_name.rpt \
    -allow_congestion \
    -verbose
  set text [utl::teeStringEnd]

  set report [open $::env(REPORTS_DIR)/$report_name.txt w]
  set keep 0
  set overflow ""
  foreach line [split $text "\n"] {
    if {[string match "*Final congestion report*" $line]} {
      set keep 1
    }
    if {$keep} {
      puts $report $line
    }
    if {$keep && [regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  close $report

  if {$overflow eq ""} {
    error "global_route: no total overflow in the router's final report"
  }
  if {$overflow > $::env(GLOBAL_ROUTE_OVERFLOW)} {
    write_db $::env(RESULTS_DIR)/5_1_global_route_overflow.odb
    error "global_route: $overflow overflow after $report_name, see reports/$report_name.rpt"
  }
  puts "global route ($report_name): $overflow overflow"
}

proc reroute {report_name} {
  global_route -start_incremental
  detailed_placement
  route_and_check $report_name -end_incremental
}

# Whether the resistance-aware route reads slack is not known here, so the
# tree's constraints and placement parasitics are in place before it, as in
# the run that chose it (r14).
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
route_and_check congestion -congestion_iterations 30 {*}$::env(GLOBAL_ROUTE_OPTIONS)

# ----------------------------------------------------------------------------
# Clock balance on routed wires
# ----------------------------------------------------------------------------

# The tree was balanced on the same layers, so it is only reported here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
clock_balance_report routed [concat [clock_loads ICG*] [clock_loads clock_sram_*]]
clock_slack routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired on the routed parasitics, inside an incremental route
# (8 minutes in run r5). Slew, capacitance and hold are left to the ECO
# stage on the extracted parasitics: on these parasitics repair_design
# had not passed its first net group after 20 minutes (run r4), nor hold
# repair its first buffer after 17 (run r5).
#
# Every route of this stage is resistance-aware. Without it the incremental
# route put repaired two-pin nets of 80 to 90 um on M2 and M3 (run r10:
# -688.2 ps from a repair that estimated -9.8 ps), so a whole new route
# followed the repair (C15), and that new route detoured other long nets
# (r13: -4.4 ps after the repair, -179.1 ps after the new route). With it,
# on the same tree as r13, the first route read -16.4 ps and the
# incremental route after the repair -2.8 ps (run r14), while a whole new
# route after that, in the same session, read -344.7 ps. So the repaired
# nets keep the incremental route and there is no whole new route.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -max_passes $::env(ROUTED_SETUP_PASSES)
detailed_placement
route_and_check congestion_repair_timing -end_incremental {*}$::env(GLOBAL_ROUTE_OPTIONS)
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
clock_balance_report repaired [concat [clock_loads ICG*] [clock_loads clock_sram_*]]
clock_slack repaired
report_design_area

write_guides $::env(RESULTS_DIR)/route.guide
save_stage
