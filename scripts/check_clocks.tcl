# ============================================================================
# check_clocks.tcl : insertion delay and skew of each clock domain
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts common.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# A limits file of 'name value' lines may tighten or loosen these.
set limits [dict create max_insertion_ps 350.0 max_skew_ps 80.0]
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  set file [open $::env(CLOCK_LIMITS)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      error "check_clocks: bad line in $::env(CLOCK_LIMITS): $line"
    }
    dict set limits $name $value
  }
  close $file
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Only the slow corner is loaded, so that every latency is of one corner.
if {$::env(CORNERS) ne "slow"} {
  error "check_clocks: run with CORNERS=slow, not $::env(CORNERS)"
}
set ::env(SDC_FILE) $::env(CHECK_SDC)
load_stage 0
# A routed database takes the slow corner's parasitics of the sign-off
# run, a placed one is estimated with clock wires on M5. Extracted here
# without via resistance, the routed tree read 100 ps short.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
if {$routed} {
  if {![file exists $::env(CHECK_SPEF)]} {
    error "check_clocks: no parasitics in $::env(CHECK_SPEF)"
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
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set report_name check_clocks_$mode
if {$routed} {
  set report_name check_clocks_routed_$mode
}
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  append report_name _[file rootname [file tail $::env(CLOCK_LIMITS)]]
}

# ----------------------------------------------------------------------------
# Latency at every register
# ----------------------------------------------------------------------------

# clock_arrival::latencies is the sign-off measure of the SDC's port
# budgets: the active edge, midway between early and late. SRAMs are
# left out of it and reported apart.
set macros [clock_arrival::macros]
set registers [clock_arrival::latencies $macros]
if {![dict size $registers]} {
  error "check_clocks: no register has a propagated clock in $mode"
}

# The OCC controllers' registers hang on the clock port's buffer, ahead
# of the OCC, and are timed against their own clock gate. They are counted
# apart from the domain behind the OCC.
proc on_clock_port {pin} {
  return [string match {u_*_occ.*} [get_full_name $pin]]
}

set failures 0
set report [open $::env(REPORTS_DIR)/$report_name.txt w]
puts $report [format "%-10s %-8s %8s %8s %8s %8s  %s" mode clock sinks min_ps max_ps skew_ps result]
dict for {clock pins} $registers {
  set times {}
  set ahead {}
  dict for {pin corners} $pins {
    if {[on_clock_port $pin]} {
      lappend ahead [expr {[dict get $corners slow] * 1e12}]
    } else {
      lappend times [expr {[dict get $corners slow] * 1e12}]
    }
  }
  if {[llength $ahead]} {
    puts $report [format "%-10s %-8s %8d %8.1f %8.1f %8s  %s" $mode $clock [llength $ahead] \
                    [tcl::mathfunc::min {*}$ahead] [tcl::mathfunc::max {*}$ahead] - "ahead of the OCC"]
  }
  if {![llength $times]} {
    continue
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  set misses {}
  if {$high > [dict get $limits max_insertion_ps]} {
    lappend misses "FAIL insertion over [dict get $limits max_insertion_ps]"
  }
  if {$skew > [dict get $limits max_skew_ps]} {
    lappend misses "FAIL skew over [dict get $limits max_skew_ps]"
  }
  incr failures [llength $misses]
  set result [expr {[llength $misses] ? [join $misses ", "] : "PASS"}]
  set line [format "%-10s %-8s %8d %8.1f %8.1f %8.1f  %s" $mode $clock [llength $times] $low $high $skew $result]
  puts $report $line
  puts $line
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The registers behind each interface's pins, against the mean arrival of
# their clock over all its registers. Reported only: sign-off holds them
# to the specification's band.
proc pin_instance {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

puts $report [format "%-10s %-8s %-8s %8s %12s %12s" mode ports clock sinks mean_ps offset_ps]
foreach {group pattern} {pcs pcs_* switch sw_* register reg_*} {
  set inputs  [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  set names {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      dict set names [pin_instance [get_property $path endpoint]] 1
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set names [pin_instance [get_property $path startpoint]] 1
    }
  }
  dict for {clock pins} $registers {
    set all {}
    set ports {}
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners slow] * 1e12}]
      lappend all $time
      if {[dict exists $names [pin_instance $pin]]} {
        lappend ports $time
      }
    }
    if {![llength $ports]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set offset 0.0
    foreach time $ports {
      set offset [expr {max($offset, abs($time - $mean))}]
    }
    puts $report [format "%-10s %-8s %-8s %8d %12.1f %12.1f" $mode $group $clock [llength $ports] $mean $offset]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

puts $report ""
puts $report [format "%-10s %-8s %8s %8s %8s" mode clock pins min_ps max_ps]
set sram [clock_arrival::latencies]
dict for {clock pins} $sram {
  set times {}
  dict for {pin corners} $pins {
    if {[[[$pin instance] cell] name] in $macros} {
      lappend times [expr {[dict get $corners slow] * 1e12}]
    }
  }
  if {[llength $times]} {
    puts $report [format "%-10s %-8s %8d %8.1f %8.1f" $mode $clock [llength $times] \
                    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/$report_name.txt]

if {$failures} {
  error "check_clocks: $failures clock limits missed in $mode"
}
puts "PASS check_clocks $mode"
