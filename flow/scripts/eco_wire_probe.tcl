# ============================================================================
# eco_wire_probe.tcl : Steiner estimates against extracted stage delays
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The stage delay runs from a driver's input pin to the next cell's input
# pin, so that it holds the driver's load as well as the wire. Each stage
# of the worst setup paths is timed on the extracted parasitics and then on
# Steiner estimates at each scale of the platform's signal wire values
# (flow/config_eco.mk, ECO_WIRE_SCALE).
load_stage 0
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/eco_wire_probe.spef
read_spef $::env(REPORTS_DIR)/eco_wire_probe.spef
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Stages of the worst paths
# ----------------------------------------------------------------------------

proc path_stages {path} {
  set stages {}
  set points [get_property $path points]
  for {set i 2} {$i < [llength $points]} {incr i} {
    set input  [lindex $points [expr {$i - 2}]]
    set output [lindex $points [expr {$i - 1}]]
    set sink   [lindex $points $i]
    if {[get_property [get_property $input pin] direction] eq "input"
        && [get_property [get_property $output pin] direction] eq "output"
        && [get_property [get_property $sink pin] direction] eq "input"} {
      lappend stages [list [get_property $input pin] [get_property $output pin] [get_property $sink pin] \
                        [expr {[get_property $sink arrival] - [get_property $input arrival]}]]
    }
  }
  return $stages
}

proc stage_delay {input sink} {
  set path [lindex [find_timing_paths -through $input -through $sink -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    return nan
  }
  set start ""
  set end ""
  foreach point [get_property $path points] {
    if {[get_property $point pin] eq $input} {
      set start [get_property $point arrival]
    }
    if {[get_property $point pin] eq $sink} {
      set end [get_property $point arrival]
    }
  }
  if {$start eq "" || $end eq ""} {
    return nan
  }
  return [expr {$end - $start}]
}

report_worst_slack -max
set stages {}
set seen [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $::env(PROBE_PATHS) -endpoint_path_count 1] {
  foreach stage [path_stages $path] {
    set key "[get_full_name [lindex $stage 1]] [get_full_name [lindex $stage 2]]"
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      lappend stages $stage
    }
  }
}
if {![llength $stages]} {
  error "eco_wire_probe: no stages found"
}

set rows {}
foreach stage $stages {
  set net [get_nets -of_objects [lindex $stage 1]]
  set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
  lappend rows [list [get_full_name $net] $sinks [lindex $stage 3]]
}

# ----------------------------------------------------------------------------
# Estimates at each scale
# ----------------------------------------------------------------------------

set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $handle] -> resistance capacitance
close $handle
foreach scale $::env(PROBE_SCALES) {
  set_wire_rc -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  estimate_parasitics -placement
  puts "scale $scale"
  report_worst_slack -max
  set i 0
  foreach stage $stages {
    lset rows $i [concat [lindex $rows $i] [stage_delay [lindex $stage 0] [lindex $stage 2]]]
    incr i
  }
}

set report [open $::env(REPORTS_DIR)/eco_wire_probe.txt w]
puts $report "net sinks extracted_ps $::env(PROBE_SCALES)"
foreach row $rows {
  puts $report $row
}
close $report
puts "eco_wire_probe: [llength $rows] stages written"
