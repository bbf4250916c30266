# ============================================================================
# cts.tcl : clock trees of the OCC and cfg clock roots
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_slack.tcl]
load_stage

# The platform's clock wire estimate is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_slack placed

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
foreach name {u_core_occ.u_clock_or u_link_occ.u_clock_or} {
  [$block findInst $name] swapMaster [$database findMaster OR2x6_ASAP7_75t_L]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L" && ![string match u_*_occ.* [$inst getName]]} {
    $inst swapMaster [$database findMaster ICGx4_ASAP7_75t_L]
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Trees start at the domain roots: the OCC outputs, the cfg clock mux and
# the functional clock gates. The raw clock pins feed only their OCC, so
# they get no tree. Left to find its own nets, the tree builder delayed
# the OCC controllers by the full insertion delay of their domain.
set tree_nets {}
foreach {name pin} {u_core_occ.u_clock_or Y u_link_occ.u_clock_or Y u_cfg_clock_mux.u_clock_select Y} {
  lappend tree_nets [[[$block findInst $name] findITerm $pin] getNet]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_*_occ.* [$inst getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
set tree_names [lmap net $tree_nets { $net getName }]
puts "clock tree roots: $tree_names"

clock_tree_synthesis \
  -clk_nets [join $tree_names " "] \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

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

# Leaf nets of each root net, with the locations of their registers.
set leaves {}
set roots {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$clock getNet]
  set name [$net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [tree_root $net]
  }
  lassign [$inst getLocation] x y
  dict lappend leaves [dict get $roots $name] [list $x $y $net]
}

# Each pin gets a buffer of its own on the net that drives the leaf buffer
# of the nearest register, so it sees the leaf's arrival. Hung on the leaf
# net itself, an SRAM pin and its wire loaded the leaf to 270 fF.
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach leaf [dict get $leaves $root] {
    lassign $leaf lx ly net
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set driver [[net_driver $nearest] getInst]
  set parent $nearest
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set parent [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$database findMaster BUFx12_ASAP7_75t_L] clock_sram_$index]
  set net [odb::dbNet_create $block clock_sram_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "%s/%s on %s, %.1f um from its register" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$parent getName] [expr {$best / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Legalization and tree timing
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
connect_supplies

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
clock_slack tree

report_design_area
save_stage
