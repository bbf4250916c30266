# ============================================================================
# global_route.tcl : global routing and congestion report
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_slack.tcl]
load_stage

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# load_stage has set the signal layers to M2 to M7 with the platform's 25%
# reserve. M4 and M6 carry the buses across the macro columns, and with 25%
# reserved there a trial (run r1) still held 4 overflow after 20 rounds at
# the foot of the context column, so they keep 20%.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.20

# The router is allowed to end with overflow so that its report is
# written. The stage then fails on more overflow than the detailed router
# is left to clear.
utl::teeStringBegin
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -allow_congestion \
  -verbose
set text [utl::teeStringEnd]

set report [open $::env(REPORTS_DIR)/global_route.txt w]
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
  error "global_route: $overflow overflow after routing, see reports/congestion.rpt"
}
puts "global route: $overflow overflow"

write_guides $::env(RESULTS_DIR)/route.guide

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_clock_skew -setup
clock_slack routed

save_stage
