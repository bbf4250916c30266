# ============================================================================
# report_timing.tcl : placed timing of one sign-off mode
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::env(SDC_FILE) $::env(REPORT_SDC)
load_stage
estimate_parasitics -placement

set mode   [file rootname [file tail $::env(REPORT_SDC)]]
set corner $::env(REPORT_CORNER)
set report [open $::env(REPORTS_DIR)/timing_$mode.txt w]

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

proc group_slack {group side corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach path [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner -group_path_count 1] {
    set worst [get_property $path slack]
  }
  return [list $worst $total $failing]
}

puts $report "Placed timing, mode $mode, corner $corner, ideal clocks (ps)"
puts $report ""
puts $report [format "%-12s %-6s %10s %12s %9s" group check wns tns failing]
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {asynchronous {path delay}}] {
  foreach side {max min} {
    lassign [group_slack $group $side $corner] worst total failing
    if {$worst eq ""} {
      continue
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report [format "%-12s %-6s %10.1f %12.1f %9d" $group $check $worst $total $failing]
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

close $report
utl::redirectFileBegin $::env(REPORTS_DIR)/timing_${mode}_paths.txt
report_checks -path_delay max -corner $corner -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner $corner -group_path_count 1 -digits 1
utl::redirectFileEnd

puts [exec cat $::env(REPORTS_DIR)/timing_$mode.txt]
