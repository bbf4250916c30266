# ============================================================================
# clock_slack.tcl : setup and hold slack by clock
# ============================================================================

# Setup is read at the slow corner and hold at the fast one. One line per
# clock and check goes to the log and to reports/clock_slack.txt, tagged
# with the stage, so that successive stages can be compared.
proc clock_slack {stage} {
  set report [open $::env(REPORTS_DIR)/clock_slack.txt a]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {side corner check} {max slow setup min fast hold} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_group [list $name] -path_delay $side -corner $corner \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      foreach path [find_timing_paths -path_group [list $name] -path_delay $side -corner $corner -group_path_count 1] {
        set worst [get_property $path slack]
      }
      if {$worst eq ""} {
        continue
      }
      set line [format "%-16s %-10s %-6s %-5s %10.1f %12.1f %7d" $stage $name $check $corner $worst $total $failing]
      puts $report $line
      puts "slack $line"
    }
  }
  close $report
}
