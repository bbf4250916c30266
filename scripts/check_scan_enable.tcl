# ============================================================================
# check_scan_enable.tcl : scan_en fall against each OCC's first pulse
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts common.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# A limits file of 'name value' lines may tighten the margin.
set limits [dict create min_margin_ps 0.0]
if {[info exists ::env(SCAN_ENABLE_LIMITS)] && $::env(SCAN_ENABLE_LIMITS) ne ""} {
  set file [open $::env(SCAN_ENABLE_LIMITS)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      error "check_scan_enable: bad line in $::env(SCAN_ENABLE_LIMITS): $line"
    }
    dict set limits $name $value
  }
  close $file
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

if {$::env(CORNERS) ne "slow"} {
  error "check_scan_enable: run with CORNERS=slow, not $::env(CORNERS)"
}
set ::env(SDC_FILE) $::env(CHECK_SDC)
load_stage 0
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
if {$routed} {
  if {![file exists $::env(CHECK_SPEF)]} {
    error "check_scan_enable: no parasitics in $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {!$routed} {
  estimate_parasitics -placement
}

# The capture SDC holds scan_en at 0. Here its fall is timed as data
# launched at time zero of each fast clock in turn. Pins clocked by
# scan_clk alone take the tester's pulse, not an OCC's, and are left out.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

# ----------------------------------------------------------------------------
# Margin of each OCC
# ----------------------------------------------------------------------------

# The OCC's two synchronizer flops and its edge register open the gate
# after the third fast edge that follows the fall at its first flop, and
# the gate passes the launch pulse at the fourth. With scan_en arriving at
# that flop just in time for edge E1, the launch reaches flop p at
# E1 + 3 T + Lp, so
#   margin(p) = slack(p) + 3 T - required(sync) + arrival_min(sync) - U
# where slack(p) is the one-cycle setup slack of the path from scan_en to p
# and required(sync) the setup requirement at the first synchronizer flop.
# The uncertainty U is taken off once for the three cycles between E1 and
# the launch, and the synchronizer's clock is taken late.
proc path_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

set report [open $::env(REPORTS_DIR)/check_scan_enable.txt w]
puts $report [format "%-8s %-8s %8s %10s %10s %10s %10s  %s" clock occ pins worst_ps arrival_ps budget_ps margin_ps result]
set failures 0
set lines {}
foreach {clock occ} {core_clk u_core_occ link_clk u_link_occ} {
  set period [expr {[get_property [get_clocks $clock] period]}]
  # setup uncertainty of capture.sdc
  set uncertainty [expr {$clock eq "core_clk" ? 26.7 : 30.0}]

  set sync_pins {}
  foreach pin [get_pins -quiet -hierarchical "${occ}.u_scan_en_sync.stage1*/D"] {
    lappend sync_pins $pin
  }
  if {[llength $sync_pins] != 1} {
    error "check_scan_enable: [llength $sync_pins] first synchronizer flops found in $occ, one expected"
  }
  set sync [lindex $sync_pins 0]

  unset_input_delay $scan_enable
  set_input_delay 0.0 -clock $clock $scan_enable

  # first synchronizer flop, its clock taken late
  # Path objects last only until the next search, so each is read at once.
  set_timing_derate -early -clock 1.05
  set sync_max [lindex [find_timing_paths -fall_from $scan_enable -to $sync -path_delay max] 0]
  if {$sync_max eq ""} {
    error "check_scan_enable: no timed path from scan_en to [get_full_name $sync]"
  }
  set required_sync [expr {[path_arrival $sync_max] + [get_property $sync_max slack]}]
  set sync_min [lindex [find_timing_paths -fall_from $scan_enable -to $sync -path_delay min] 0]
  if {$sync_min eq ""} {
    error "check_scan_enable: no timed path from scan_en to [get_full_name $sync]"
  }
  set arrival_sync [expr {[path_arrival $sync_min]}]
  set_timing_derate -early -clock 0.95

  # every other pin of the domain that scan_en reaches
  set pins 0
  set worst ""
  foreach path [find_timing_paths -fall_from $scan_enable -to [get_clocks $clock] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    if {[string match "${occ}.*" [get_full_name $endpoint]]} {
      continue
    }
    set endpoint_clock [get_property $path endpoint_clock]
    if {$endpoint_clock eq "" || [get_name $endpoint_clock] ne $clock} {
      continue
    }
    incr pins
    set slack [expr {[get_property $path slack]}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [expr {[path_arrival $path]}] [get_full_name $endpoint]]
    }
  }
  if {!$pins} {
    error "check_scan_enable: scan_en reaches no pin clocked by $clock"
  }

  lassign $worst slack arrival endpoint
  set budget [expr {3.0 * $period - $required_sync + $arrival_sync - $uncertainty}]
  set margin [expr {$slack + $budget}]
  set result PASS
  if {$margin < [dict get $limits min_margin_ps]} {
    set result "FAIL margin under [dict get $limits min_margin_ps]"
    incr failures
  }
  set line [format "%-8s %-8s %8d %10.1f %10.1f %10.1f %10.1f  %s" $clock $occ $pins $slack $arrival $budget $margin $result]
  puts $report $line
  lappend lines "$clock worst pin $endpoint, scan_en at the first synchronizer flop\
    [format %.1f $arrival_sync] ps (early), its setup requirement [format %.1f $required_sync] ps (late clock)"
}
puts $report ""
foreach line $lines {
  puts $report $line
}
close $report
puts [exec cat $::env(REPORTS_DIR)/check_scan_enable.txt]

if {$failures} {
  error "check_scan_enable: $failures margins missed"
}
puts "PASS check_scan_enable"
