# ============================================================================
# clock_balance.tcl : clock buffers, gate clusters and tree balance
# ============================================================================

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Buffers and clusters
# ----------------------------------------------------------------------------

# A buffer at a driver's location takes over every load of its net.
proc add_clock_buffer {net master name location} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out    [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      error "add_clock_buffer: [$net getName] drives a port"
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $out
}

# Sinks {iterm x y} split by location into groups of at most size and at
# most diameter um across, each cut across the wider side.
proc split_sinks {sinks size diameter} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set xs     [lmap sink $sinks { lindex $sink 1 }]
  set ys     [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set count  [expr {int(ceil([llength $sinks] / double($size)))}]
  if {$count <= 1 && $width + $height <= $diameter} {
    return [list $sinks]
  }
  set count  [expr {max($count, 2)}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut    [expr {int(round([llength $sinks] * ($count / 2) / double($count)))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
                 [split_sinks [lrange $sorted $cut end] $size $diameter]]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Slow-corner arrival of a pin's rising clock edge in ps, or "".
proc rise_latency {pin clock} {
  set found [sta::find_pin $pin]
  if {$found eq "NULL" || $found eq ""} {
    error "clock_balance: no pin $pin"
  }
  set vertex [lindex [$found vertices] 0]
  set arrivals [clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals $clock slow]} {
    return ""
  }
  return [expr {[dict get $arrivals $clock slow] * 1e12}]
}

proc iterm_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc root_clock {root} {
  return [expr {[string match *link* $root] ? "link_clk" : "core_clk"}]
}

# A trunk net drives clock buffers only, besides any SRAM clock buffers.
proc trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Register clock pins behind a gate clone or SRAM buffer.
proc load_clock_pins {inst} {
  set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [iterm_pin $iterm]
    }
  }
  return $pins
}

proc load_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Mean slow arrival of each domain's registers outside the clock gates.
proc ungated_means {gated} {
  set all [clock_arrival::latencies [clock_arrival::macros]]
  set means {}
  foreach clock {core_clk link_clk} {
    set values {}
    dict for {pin corners} [dict get $all $clock] {
      set name "[[sta::sta_to_db_inst [$pin instance]] getName]/CLK"
      if {![dict exists $gated $name] && ![string match u_*_occ.* $name] && [dict exists $corners slow]} {
        lappend values [expr {[dict get $corners slow] * 1e12}]
      }
    }
    dict set means $clock [mean $values]
  }
  return $means
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Arrivals by group, to the log and reports/clock_balance.txt.
proc clock_balance_report {stage loads} {
  set gated {}
  set groups {}
  foreach load $loads {
    lassign $load inst root
    set clock [root_clock $root]
    set group [regsub {_[0-9]+$} [$inst getName] ""]
    foreach pin [load_clock_pins $inst] {
      dict set gated $pin 1
      set time [rise_latency $pin $clock]
      if {$time ne ""} {
        dict lappend groups $group $time
      }
    }
  }
  set means [ungated_means $gated]
  set report [open $::env(REPORTS_DIR)/clock_balance.txt a]
  foreach clock {core_clk link_clk} {
    set line [format "%-10s %-44s %8.1f" $stage "$clock ungated mean" [dict get $means $clock]]
    puts $report $line
    puts $line
  }
  dict for {group times} $groups {
    set line [format "%-10s %-44s %8.1f %8.1f %8.1f" $stage [string range $group end-43 end] \
                [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $report $line
    puts $line
  }
  close $report
}

# ----------------------------------------------------------------------------
# SRAM buffers
# ----------------------------------------------------------------------------

# Beside an SRAM clock pin, outside the macro's keep-out.
proc sram_buffer_location {iterm master} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set box   [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
    set x [expr {[$macro xMin] - [$master getWidth] - $halo}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  return [list $x $y]
}

# An SRAM buffer moves up one level, to the input net of the buffer that
# drives it, where that brings its pin nearer its target, but only where
# that buffer stands within CLOCK_SRAM_LIFT_REACH um and its input net
# takes no more than two SRAM buffers. Lifted further, eight buffers at
# the tx FIFO column loaded one upper net with 110 fF of long wire, and
# on the routed wires their pins came 300 ps late (run r3).
proc lift_srams {loads gates} {
  set gated {}
  foreach load $gates {
    foreach pin [load_clock_pins [lindex $load 0]] {
      dict set gated $pin 1
    }
  }
  set means [ungated_means $gated]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set taken  {}
  set lifted 0
  foreach load $loads {
    lassign $load inst root
    set clock  [root_clock $root]
    set target [expr {[dict get $means $clock] - $::env(CLOCK_SRAM_EARLY)}]
    set input  [load_input $inst]
    set now    [rise_latency [lindex [load_clock_pins $inst] 0] $clock]
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper [$driver getInst]
    set net   [[$upper findITerm A] getNet]
    lassign [$upper getLocation] upper_x upper_y
    lassign [$inst getLocation] x y
    set distance [expr {(abs($upper_x - $x) + abs($upper_y - $y)) / double($dbu)}]
    if {$distance > $::env(CLOCK_SRAM_LIFT_REACH)
        || ([dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2)} {
      continue
    }
    set gain  [expr {[rise_latency "[$upper getName]/Y" $clock] - [rise_latency "[$upper getName]/A" $clock]}]
    if {abs($now - $gain - $target) < abs($now - $target)} {
      $input disconnect
      $input connect $net
      dict incr taken [$net getName]
      incr lifted
    }
  }
  puts "lift: $lifted of [llength $loads] SRAM clock buffers moved up one level"
}

# The OCC drive net above a clock net, through tree buffers and gates.
proc domain_root {net} {
  while {$net ne "NULL" && ![string match clock_*_drive_net [$net getName]]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set net [[load_input $inst] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Gate clones (pattern ICG*, by master) or SRAM clock buffers (by name),
# each with its domain root.
proc clock_loads {pattern} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$pattern eq "ICG*"} {
      if {![string match ICG* [[$inst getMaster] getName]] || [string match u_*_occ.* [$inst getName]]} {
        continue
      }
    } elseif {![string match $pattern [$inst getName]]} {
      continue
    }
    set root [domain_root [[load_input $inst] getNet]]
    if {$root eq ""} {
      error "clock_loads: [$inst getName] is not below an OCC drive net"
    }
    lappend loads [list $inst $root]
  }
  return $loads
}
