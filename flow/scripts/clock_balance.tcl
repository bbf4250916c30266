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

# ----------------------------------------------------------------------------
# Regions and trunk
# ----------------------------------------------------------------------------

# Sinks {iterm x y} in count regions by k-means on their locations, started
# from an even split. Regions are compact, so in a domain that wraps round
# the macro block none of them spans it.
proc region_sinks {sinks count} {
  set size    [expr {int(ceil([llength $sinks] / double($count)))}]
  set centers {}
  foreach group [split_sinks $sinks $size 1e9] {
    lappend centers [group_centroid $group]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat [llength $centers] {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_d 1e30
      set index 0
      foreach center $centers {
        lassign $center cx cy
        set d [expr {($x - $cx) * double($x - $cx) + ($y - $cy) * double($y - $cy)}]
        if {$d < $best_d} {
          set best_d $d
          set best $index
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set groups  [lsearch -all -inline -not -exact $groups {}]
    set centers [lmap group $groups { group_centroid $group }]
  }
  return $groups
}

proc group_centroid {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $group {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# The sink of a group nearest its centroid, a spot among its registers.
proc group_medoid {group} {
  lassign [group_centroid $group] cx cy
  set best ""
  set best_d 1e30
  foreach sink $group {
    lassign $sink iterm x y
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $best_d} {
      set best_d $d
      set best [list $x $y]
    }
  }
  return $best
}

# Macro outlines with their halo, in database units.
proc macro_boxes {} {
  set block [ord::get_db_block]
  set halo  [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc over_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Points every step along a path of corners.
proc path_points {corners step} {
  set points {}
  set carry 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set at [expr {$step - $carry}]
    while {$at < $length} {
      set f [expr {$at / double($length)}]
      lappend points [list [expr {round($ax + ($bx - $ax) * $f)}] [expr {round($ay + ($by - $ay) * $f)}]]
      set at [expr {$at + $step}]
    }
    set carry [expr {$length - ($at - $step)}]
  }
  return $points
}

# The trunk path from the root to a region runs across at the root's
# height, up or down a column, and across to the region, by the column
# whose path crosses the fewest macro lengths (each weighted four times).
proc trunk_path {root target boxes} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  lassign $root rx ry
  lassign $target tx ty
  set step  [expr {round(2.0 * $dbu)}]
  set best  ""
  set best_cost 1e30
  for {set cx [$core xMin]} {$cx <= [$core xMax]} {incr cx [expr {round(5.0 * $dbu)}]} {
    set corners [list $root [list $cx $ry] [list $cx $ty] $target]
    set length  0.0
    set covered 0
    foreach point [path_points $corners $step] {
      if {[over_macro {*}$point $boxes]} {
        incr covered
      }
    }
    set length [expr {abs($cx - $rx) + abs($ty - $ry) + abs($tx - $cx)}]
    set cost [expr {$length + 4.0 * $covered * $step}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $corners
    }
  }
  return $best
}

# Each region of a domain gets a buffer among its registers, fed from the
# domain root by a chain of repeaters of its own, a repeater every
# CLOCK_TRUNK_STEP um along the trunk path. A repeater that would stand
# on a macro stands at the last point before it. Returns the region nets,
# which the tree builder then takes as roots.
proc build_regions {root_net sinks count prefix} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set boxes  [macro_boxes]
  set driver [net_driver $root_net]
  lassign [[$driver getInst] getLocation] rx ry
  set step   [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]
  set nets   {}
  set index  0
  foreach group [region_sinks $sinks $count] {
    set target [group_medoid $group]
    set region [odb::dbNet_create $block ${prefix}_region_net_$index]
    $region setSigType CLOCK
    move_sinks $group $region

    # Repeaters stand at the root, every step along the path and, within
    # a step of the region, at the region itself.
    set corners [trunk_path [list $rx $ry] $target $boxes]
    set points  [list [list $rx $ry]]
    set last    [list $rx $ry]
    foreach point [concat [path_points $corners [expr {round(2.0 * $dbu)}]] [list $target]] {
      if {[over_macro {*}$point $boxes]} {
        continue
      }
      lassign $point x y
      lassign [lindex $points end] px py
      if {abs($x - $px) + abs($y - $py) >= $step && $last ne [lindex $points end]} {
        lappend points $last
      }
      set last $point
    }
    if {$last ne [lindex $points end]} {
      lappend points $last
    }
    set net $root_net
    set hop 0
    foreach point $points {
      incr hop
      if {$hop == [llength $points]} {
        set name ${prefix}_region_$index
        set out  $region
      } else {
        set name ${prefix}_trunk_${index}_$hop
        set out  [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
      }
      set repeater [odb::dbInst_create $block $master $name]
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $out
      $repeater setLocation {*}$point
      $repeater setPlacementStatus PLACED
      set net $out
    }
    lassign [group_centroid $group] cx cy
    puts [format "region %s %2d: %4d sinks at %6.1f %6.1f, %d repeaters" $prefix $index [llength $group] \
            [expr {$cx / $dbu}] [expr {$cy / $dbu}] $hop]
    lappend nets $region
    incr index
  }
  return $nets
}

# Region buffers whose registers lead the latest region's mean get
# CLOCK_TRUNK_BUFFER delays at their inputs, a few rounds.
proc balance_regions {prefix clock} {
  set block [ord::get_db_block]
  set added 0
  foreach round {1 2 3} {
    estimate_parasitics -placement
    set all [clock_arrival::latencies [clock_arrival::macros]]
    set sums {}
    dict for {pin corners} [dict get $all $clock] {
      if {![dict exists $corners slow]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set region [region_of [[$inst findITerm CLK] getNet] $prefix]
      if {$region ne ""} {
        dict lappend sums $region [expr {[dict get $corners slow] * 1e12}]
      }
    }
    set latest 0.0
    dict for {region times} $sums {
      set latest [expr {max($latest, [mean $times])}]
    }
    set moved 0
    dict for {region times} $sums {
      set lead [expr {$latest - [mean $times]}]
      puts [format "balance %s round %d: %-24s mean %6.1f lead %5.1f" $prefix $round $region [mean $times] $lead]
      set count [expr {int(floor(($lead - 4.0) / $::env(CLOCK_TRUNK_DELAY)))}]
      if {$round == 3 || $count <= 0} {
        continue
      }
      set inst [$block findInst $region]
      set net  [[$inst findITerm A] getNet]
      for {set i 0} {$i < $count} {incr i} {
        incr added
        set net [add_clock_buffer $net $::env(CLOCK_TRUNK_BUFFER) ${region}_delay_$added [$inst getLocation]]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  puts "balance $prefix: $added delay buffers"
}

# The region buffer above a register clock net, or "".
proc region_of {net prefix} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ${prefix}_region_* [$inst getName]] && ![string match *_delay_* [$inst getName]]} {
      return [$inst getName]
    }
    set net [[load_input $inst] getNet]
  }
  return ""
}
