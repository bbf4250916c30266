# ============================================================================
# pin_place.tcl : block pins by edge
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_x0   [expr {[$core xMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# link_clk sits at the south-west corner beside the link band and core_clk
# near the middle of the south edge, each over its OCC region.
set m5_pitch 0.048
set link_clock_x [expr {$m5_pitch * round(($core_x0 + $::env(LINK_CLOCK_OFFSET)) / $m5_pitch) + 0.012}]
set core_clock_x [expr {$m5_pitch * round($die_width / 2 / $m5_pitch) + 0.012}]

place_pin -pin_name link_clk -layer $::env(IO_PLACER_V) -location [list $link_clock_x 0] -force_to_die_boundary
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $core_clock_x 0] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# Scan ports and the two fixed clock pins are placed apart below.
proc edge_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {![string match scan_in* $name] && ![string match scan_out* $name] && $name ni {link_clk core_clk}} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

set_io_pin_constraint -region left:*   -pin_names [edge_ports $::env(PINS_WEST)]
set_io_pin_constraint -region right:*  -pin_names [edge_ports $::env(PINS_EAST)]
set_io_pin_constraint -region bottom:* -pin_names [edge_ports $::env(PINS_SOUTH)]

# Chain i's pins share one sixteenth of the south edge, in order, so that
# the chains stitched west to east start and end near their own pins.
set chains  $::env(SCAN_CHAINS)
set segment [expr {$die_width / $chains}]
for {set i 0} {$i < $chains} {incr i} {
  set x0 [expr {round($i * $segment)}]
  set x1 [expr {round(($i + 1) * $segment) - 1}]
  set_io_pin_constraint -region bottom:$x0-$x1 -pin_names [list scan_in\[$i\] scan_out\[$i\]]
}

# ----------------------------------------------------------------------------
# Output drivers
# ----------------------------------------------------------------------------

# The inverters and buffers between an output register and its pin move
# onto the register, so that the pin is placed facing the register rather
# than a cell that placement left between the two.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set between {}
  set net     [$bterm getNet]
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      lappend between $inst
      set net [[$inst findITerm A] getNet]
    } else {
      if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && [$inst isPlaced]} {
        foreach cell $between {
          $cell setLocation {*}[$inst getLocation]
        }
      }
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_pins \
  -hor_layers $::env(IO_PLACER_H) \
  -ver_layers $::env(IO_PLACER_V) \
  -exclude    top:*

save_stage
