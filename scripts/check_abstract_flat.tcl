# ============================================================================
# check_abstract_flat.tcl : flat port slacks of one mode and corner
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [info script]] check_abstract_slacks.tcl]

set corner $::env(ABSTRACT_CORNER)
set out    $::env(ABSTRACT_OUT)

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# One corner a session, with the mode SDC as sign-off reads it. The
# parasitics are read again after the SDC, because the timer keeps each
# net's reduced model once the SDC has asked for an arrival, and the port
# loads set after that would be lost.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db   $::env(ABSTRACT_ODB)
read_spef $::env(ABSTRACT_SPEF)
set ::clock_tree_built 1
read_sdc  $::env(ABSTRACT_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(ABSTRACT_SPEF)

write_sdc -no_timestamp ${out}.sdc.new

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# A port without a net or with nothing else on its net has no path, and
# the top must find none either.
proc port_loads {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }
}

proc connected {port} {
  expr {[llength [port_loads $port]] > 0}
}

set ports {}
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  lappend ports $port
}

set sink [open ${out}.ports.new w]
foreach port $ports {
  puts $sink [format "%-28s %-6s %d" [get_full_name $port] [get_property $port direction] [connected $port]]
}
close $sink

port_slacks ${out}.slacks.new

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# The budgets count from the clock arrival at one register for each clock.
# Its arrivals are kept with the derates of the SDC, which the check reads,
# and without them, for reference. The arrival at the first cell of the
# clock port's net is the port driver's share.
proc port_arrival {clock property} {
  set first ""
  foreach name [port_loads [get_ports $clock]] {
    set arrival [get_property [get_pins $name] $property]
    if {$first eq "" || $arrival < $first} {
      set first $arrival
    }
  }
  if {$first eq ""} {
    error "check_abstract_flat: $clock drives no cell"
  }
  return $first
}

set references {}
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  if {[dict exists $references $clock] && [lindex [dict get $references $clock] 0] ne $label} {
    error "check_abstract_flat: $clock has two reference registers"
  }
  set object [get_pins $label]
  dict set references $clock [list $label \
    [get_property $object arrival_max_rise] [get_property $object arrival_min_rise] \
    [port_arrival $clock arrival_max_rise] [port_arrival $clock arrival_min_rise]]
}
if {![dict size $references]} {
  error "check_abstract_flat: no port budget names a reference register"
}

unset_timing_derate
set sink [open ${out}.clocks.new w]
foreach clock [lsort [dict keys $references]] {
  lassign [dict get $references $clock] label late early port_late port_early
  set object [get_pins $label]
  puts $sink [format "%-10s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %s" $clock $late $early \
    [get_property $object arrival_max_rise] [get_property $object arrival_min_rise] \
    $port_late $port_early $label]
}
close $sink

# The port list is the make target, so it is renamed last.
foreach extension {sdc clocks slacks ports} {
  file rename -force ${out}.${extension}.new ${out}.${extension}
}
puts "wrote ${out}.ports, .slacks, .clocks and .sdc"
