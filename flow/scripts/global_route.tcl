# ============================================================================
# global_route.tcl : global routing and congestion report
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_slack.tcl]
load_stage

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# load_stage has set the signal layers to M2 to M7. The router is allowed
# to end with overflow so that its report is written, and the stage then
# fails on any overflow that remains.
utl::teeStringBegin
global_route \
  -congestion_iterations 20 \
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
if {$overflow > 0} {
  write_db $::env(RESULTS_DIR)/5_1_global_route_overflow.odb
  error "global_route: $overflow overflow after routing, see reports/congestion.rpt"
}
puts "global route: no overflow"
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
