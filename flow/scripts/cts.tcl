# ============================================================================
# cts.tcl : clock trees of the OCC and cfg clock roots
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_slack.tcl]
load_stage

# The platform's clock wire estimate is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well apart from the registers. Their clock pins are taken off
# the root nets here and hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gate and OCC drive
# ----------------------------------------------------------------------------

# Each OCC's OR gate drives the long wire to its tree root, and each
# functional clock gate the root of a gated tree. They are sized up by
# hand, because clock gates are dont_use and the OR is an instantiated cell.
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_core_occ.u_clock_or u_link_occ.u_clock_or} {
  [$block findInst $name] swapMaster [$database findMaster OR2x6_ASAP7_75t_L]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L" && ![string match u_*_occ.* [$inst getName]]} {
    $inst swapMaster [$database findMaster ICGx4_ASAP7_75t_L]
  }
}

# Each OCC's OR gate drives a BUFx16f beside it, which drives the long
# wire to the tree root. Driven by the OR alone, that wire took 100 ps.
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

set tree_roots {}
foreach {name label} {u_core_occ.u_clock_or core u_link_occ.u_clock_or link} {
  set inst [$block findInst $name]
  lappend tree_roots [add_clock_buffer [[$inst findITerm Y] getNet] BUFx16f_ASAP7_75t_SL \
                        clock_${label}_drive [$inst getLocation]]
}
lappend tree_roots [[[$block findInst u_cfg_clock_mux.u_clock_select] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The functional clock gates are taken off their domain root before the
# tree is built, so that they are not clustered with the leaves. Each is
# hung afterwards on the tree net whose arrival balances its gated
# registers against the rest of the domain.
set gates {}
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_*_occ.* [$inst getName]]} {
    set clock [$inst findITerm CLK]
    lappend gates [list $inst [[$clock getNet] getName]]
    lappend gate_nets [[$inst findITerm GCLK] getNet]
    $clock disconnect
  }
}
puts "[llength $gates] clock gates taken off their domain roots"

# Trees start at the OCC drivers, the cfg clock mux and the clock gates.
# The raw clock pins feed only their OCC, so they get no tree. Left to
# find its own nets, the tree builder delayed the OCC controllers by the
# full insertion delay of their domain.
set tree_names [lmap net [concat $tree_roots $gate_nets] { $net getName }]
puts "clock tree roots: $tree_names"

clock_tree_synthesis \
  -clk_nets [join $tree_names " "] \
  -buf_list BUFx12_ASAP7_75t_SL \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# The tree builder moves each root net's driver to the tree root. The OCC
# drivers go back beside their OR gates, so that they, and not the ORs,
# drive the long wire.
# Buffers that the builder put on the wire to the moved driver go too.
foreach {name label} {u_core_occ.u_clock_or core u_link_occ.u_clock_or link} {
  set gate   [$block findInst $name]
  set drive  [$block findInst clock_${label}_drive]
  set source [[$gate findITerm Y] getNet]
  set net    [[$drive findITerm A] getNet]
  while {$net ne $source} {
    set buffer   [[net_driver $net] getInst]
    set upstream [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] != 2} {
      error "cts: [$net getName] between $name and its driver has other loads"
    }
    puts "removed [$buffer getName] between $name and its driver"
    [$drive findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    [$drive findITerm A] connect $upstream
    set net $upstream
  }
  $drive setLocation {*}[$gate getLocation]
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# The root net of a leaf net, following tree buffers upwards.
proc tree_root {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Leaf buffers of each root net, with their locations and input nets.
set leaves {}
set roots {}
set seen {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$clock getNet]
  set name [$net getName]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set driver [$driver getInst]
  dict lappend leaves [tree_root $net] [list {*}[$driver getLocation] [[$driver findITerm A] getNet]]
}

# Each pin gets a buffer of its own beside the nearest leaf buffer of its
# root, on that leaf buffer's input net, so it sees the leaf's arrival.
# Hung on the leaf net itself, an SRAM pin and its wire loaded the leaf to
# 270 fF. Placed at the SRAM, its buffer loaded a long wire on the parent
# net and clocked an rx FIFO macro 150 ps late.
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 1e30
  foreach leaf [dict get $leaves $root] {
    lassign $leaf lx ly parent_net
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set chosen $leaf
    }
  }
  lassign $chosen lx ly parent

  set buffer [odb::dbInst_create $block [$database findMaster BUFx12_ASAP7_75t_SL] clock_sram_$index]
  set net [odb::dbNet_create $block clock_sram_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "%s/%s on %s, %.1f um from its leaf buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$parent getName] [expr {$best / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Clock gates on the tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Slow-corner latency of a pin's rising edge, in ps, for one clock.
proc rise_latency {pin clock} {
  set found [sta::find_pin $pin]
  if {$found eq "NULL" || $found eq ""} {
    error "cts: no pin $pin"
  }
  set vertex [lindex [$found vertices] 0]
  set found [clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $clock slow]} {
    return ""
  }
  return [expr {[dict get $found $clock slow] * 1e12}]
}

# Register clock pins of each clock gate, and the latencies of every
# register of the gate's clock, with gated registers left out.
proc gated_registers {gate} {
  set found {}
  set waiting [list [[$gate findITerm GCLK] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend waiting $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tree nets below a root net, with the driving pin and location of each.
proc tree_nets {root} {
  set found [list [list $root "" ""]]
  set waiting [list $root]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend found [list $out "[$inst getName]/Y" [$inst getLocation]]
        lappend waiting $out
      }
    }
  }
  return $found
}

# Each gate is hung first on its domain root, to measure the delay from
# its clock pin to its registers, and then on the tree net that makes its
# registers' mean arrival equal to the domain's ungated mean. A second
# round corrects the first with the delay measured on the chosen net.
set gated_pins {}
foreach entry $gates {
  lassign $entry gate root_name
  [$gate findITerm CLK] connect [$block findNet $root_name]
  foreach pin [gated_registers $gate] {
    dict set gated_pins $pin 1
  }
}

foreach round {1 2 3} {
  estimate_parasitics -placement
  set all [clock_arrival::latencies [clock_arrival::macros]]
  foreach entry $gates {
    lassign $entry gate root_name
    set clock [expr {[string match *link* $root_name] ? "link_clk" : "core_clk"}]
    set ungated {}
    dict for {pin corners} [dict get $all $clock] {
      set name "[[sta::sta_to_db_inst [$pin instance]] getName]/CLK"
      if {![dict exists $gated_pins $name] && ![string match u_*_occ.* $name] && [dict exists $corners slow]} {
        lappend ungated [expr {[dict get $corners slow] * 1e12}]
      }
    }
    set target [mean $ungated]
    set gate_pin "[$gate getName]/CLK"
    set times {}
    foreach pin [gated_registers $gate] {
      set time [rise_latency $pin $clock]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set now [rise_latency $gate_pin $clock]
    set delay [expr {[mean $times] - $now}]
    set wanted [expr {$target - $delay}]

    # An earlier gate clock takes the same time from its enable path. Up to
    # 60 ps of that is left to setup repair.
    set enable_slack 1e30
    foreach path [find_timing_paths -to [sta::find_pin "[$gate getName]/ENA"] -path_delay max -corner slow] {
      set enable_slack [expr {min($enable_slack, [get_property $path slack])}]
    }

    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_cost 1e30
    foreach candidate [tree_nets [$block findNet $root_name]] {
      lassign $candidate net pin location
      if {$pin eq ""} {
        set arrival [rise_latency [[net_driver $net] getName] $clock]
        set distance 0.0
      } else {
        set arrival [rise_latency $pin $clock]
        lassign $location x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      }
      if {$arrival eq ""} {
        continue
      }
      set cost [expr {abs($arrival + 0.15 * $distance - $wanted) + 0.05 * $distance}]
      set left [expr {$enable_slack + $arrival + 0.15 * $distance - $now}]
      if {$left < -60.0} {
        set cost [expr {$cost - 2.0 * ($left + 60.0)}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best
    puts [format "round %d %-40s gated %4d delay %6.1f target %6.1f now %6.1f enable %7.1f on %s" $round \
            [$gate getName] [llength $times] $delay $target [mean $times] $enable_slack [$best getName]]
  }
}

# ----------------------------------------------------------------------------
# Scan clock balance
# ----------------------------------------------------------------------------

# scan_clk reaches the cfg registers through the cfg clock mux, about
# 250 ps ahead of the core and link registers behind their OCCs. Buffers
# at the mux output bring the cfg registers to within 30 ps of the others'
# mean, below the insertion limit, so that shift paths from cfg to core
# registers need little hold repair.
set mux_net [[[$block findInst u_cfg_clock_mux.u_clock_select] findITerm Y] getNet]
lassign [[$block findInst u_cfg_clock_mux.u_clock_select] getLocation] mux_x mux_y
set cfg_delays 0
foreach round {1 2 3} {
  estimate_parasitics -placement
  set all [clock_arrival::latencies [clock_arrival::macros]]
  set cfg {}
  set other {}
  dict for {pin corners} [dict get $all scan_clk] {
    if {![dict exists $corners slow]} {
      continue
    }
    set domain [scan_domain [sta::sta_to_db_inst [$pin instance]]]
    if {$domain eq "u_cfg_clock_mux"} {
      lappend cfg [expr {[dict get $corners slow] * 1e12}]
    } elseif {$domain in {u_core_occ u_link_occ}} {
      lappend other [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set target [expr {min([mean $other] - 30.0, 330.0)}]
  puts [format "scan_clk mean: cfg %.1f ps, core and link %.1f ps, target %.1f ps, %d buffers" \
          [mean $cfg] [mean $other] $target $cfg_delays]

  # Each BUFx4 adds about 24 ps.
  set count [expr {int(floor(($target - [mean $cfg]) / 24.0))}]
  if {$count <= 0 || $round == 3} {
    break
  }
  for {set index 0} {$index < $count} {incr index} {
    incr cfg_delays
    set mux_net [add_clock_buffer $mux_net BUFx4_ASAP7_75t_L clock_cfg_delay_$cfg_delays [list $mux_x $mux_y]]
  }
}

# ----------------------------------------------------------------------------
# Legalization and tree timing
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
clock_slack tree

report_design_area
save_stage
