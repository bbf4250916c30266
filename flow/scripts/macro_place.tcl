# ============================================================================
# macro_place.tcl : macro columns, replay block and placement regions
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------------

# Names are matched without the escapes that the database keeps on brackets.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $plain]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect_count {name list count} {
  if {[llength $list] != $count} {
    error "$name: found [llength $list] macros, expected $count"
  }
}

set regfile fakeregfile_64x64
set ram     fakeram7_256x256

set rx_fifo     [find_macros $regfile $::env(MACRO_RX_FIFO)]
set tx_fifo     [find_macros $regfile $::env(MACRO_TX_FIFO)]
set context     [find_macros $regfile $::env(MACRO_CONTEXT)]
set replay_west [find_macros $ram $::env(MACRO_REPLAY_PAIR0)]
set replay_east [find_macros $ram $::env(MACRO_REPLAY_PAIR1)]

expect_count "rx FIFO"       $rx_fifo     8
expect_count "tx FIFO"       $tx_fifo     8
expect_count "context banks" $context     4
expect_count "replay pair 0" $replay_west 2
expect_count "replay pair 1" $replay_east 2

set regfile_master [[ord::get_db] findMaster $regfile]
set ram_master     [[ord::get_db] findMaster $ram]
set regfile_width  [expr {[$regfile_master getWidth]  / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set ram_width      [expr {[$ram_master getWidth]  / double($dbu)}]
set ram_height     [expr {[$ram_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# x snaps to the site grid from the core edge. y rounds up to the M4 pitch
# from the die origin, so that every macro pin row lies on an M4 track and
# stacked macros never overlap.
set site_width 0.054
set m4_pitch   0.048

proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
}

proc snap_y {y} {
  global m4_pitch
  return [expr {$m4_pitch * ceil($y / $m4_pitch - 1e-6)}]
}

proc place_column {names x y0 orientation pitch} {
  set y $y0
  foreach name $names {
    set y [snap_y $y]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set y [expr {$y + $pitch}]
  }
}

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set channel     $::env(MACRO_CHANNEL)

# FIFO columns back to back east of the link band, rx pins west, tx pins east
set rx_x      [snap_x [expr {$core_x0 + $::env(LINK_BAND_WIDTH)}]]
set tx_x      [snap_x [expr {$rx_x + $regfile_width}]]
set fifo_east [expr {$tx_x + $regfile_width}]

# Replay block at the centre, moved east only as far as the context column
# and its two channels need. The two macros of a pair are stacked a routing
# gap apart, because pins at the top and bottom edges of the fakeram lie
# closer to the macro outline than the M4 spacing to the other macro's
# obstruction allows.
set replay_gap $::env(MACRO_REPLAY_GAP)
set replay_x [expr {$core_x0 + $core_width / 2 - $ram_width}]
set replay_x [expr {max($replay_x, $fifo_east + 2 * $channel + $regfile_width)}]
set replay_x [snap_x $replay_x]
set replay_y [expr {$core_y0 + ($core_height - $replay_gap) / 2 - $ram_height}]
set replay_east_x [snap_x [expr {$replay_x + $ram_width}]]
set replay_pitch  [expr {$ram_height + $replay_gap}]

set switch_edge [expr {$core_x1 - $::env(SWITCH_BAND_WIDTH) - $channel}]
if {$replay_east_x + $ram_width > $switch_edge} {
  error "replay block reaches the switch band ([expr {$replay_east_x + $ram_width}] > $switch_edge)"
}

# Context banks centred between the FIFO columns and the replay block, in
# the south (rx) half.
set context_x [snap_x [expr {($fifo_east + $replay_x - $regfile_width) / 2}]]
set context_y [expr {$core_y0 + max(0.0, ($core_height / 2 - 4 * $regfile_height) / 2)}]

place_column $rx_fifo     $rx_x          $core_y0   R0 $regfile_height
place_column $tx_fifo     $tx_x          $core_y0   MY $regfile_height
place_column $context     $context_x     $context_y R0 $regfile_height
place_column $replay_west $replay_x      $replay_y  R0 $replay_pitch
place_column $replay_east $replay_east_x $replay_y  MY $replay_pitch

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

proc add_region {name instances x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "region %-12s %5d instances" $name [llength $instances]]
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Registers that a port reaches through buffers and inverters only.
proc port_registers {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set waiting [list [$bterm getNet]]
    while {[llength $waiting]} {
      set waiting [lassign $waiting net]
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match DFF* $master] && $pin in {D QN}} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          set other [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
          if {$pin ne $other} {
            lappend waiting [[$inst findITerm $other] getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Each OCC is kept beside its clock pin on the south edge, so that the tree
# starts there.
set occ_size     $::env(OCC_REGION_SIZE)
set core_clock_x [expr {($core_x0 + $core_x1) / 2}]

add_region link_occ [instances_matching u_link_occ.*] \
  $core_x0 $core_y0 [expr {$core_x0 + $occ_size}] [expr {$core_y0 + $occ_size}]
add_region core_occ [instances_matching u_core_occ.*] \
  [expr {$core_clock_x - $occ_size / 2}] $core_y0 \
  [expr {$core_clock_x + $occ_size / 2}] [expr {$core_y0 + $occ_size}]

# The PCS and switch port registers stay within reach of their pins. The
# PCS band starts above the link OCC region.
set port_band $::env(PORT_REGISTER_BAND)

add_region pcs_ports [port_registers pcs_*] \
  $core_x0 [expr {$core_y0 + $occ_size}] [expr {$core_x0 + $port_band}] $core_y1
add_region sw_ports [port_registers sw_*] \
  [expr {$core_x1 - $port_band}] $core_y0 $core_x1 $core_y1

save_stage
