# ============================================================================
# cts.tcl : clock port buffers, gate clones and clock trees
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_slack.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
load_stage

# Clock nets are routed on M5 to M7, M6 across and M5 or M7 up and down,
# and the trees are built and balanced with the same wires.
set_wire_rc -clock -layers {M5 M6}

set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# Each clock port drives one buffer at its pin. The OCC controllers and
# gates, and the cfg clock mux, hang behind it.
foreach port {core_clk link_clk scan_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  add_clock_buffer [$bterm getNet] $::env(CLOCK_PORT_BUFFER) clock_${port}_input [list $x $y]
}

# ----------------------------------------------------------------------------
# OCC drive
# ----------------------------------------------------------------------------

# The OCC's gate and OR are instantiated cells and are sized by hand, in
# SLVT like the tree. A BUFx16f beside the OR drives the long wire to the
# tree root.
foreach label {core link} {
  [$block findInst u_${label}_occ.u_fast_gate.u_icg] swapMaster [$database findMaster $::env(OCC_GATE_CELL)]
  [$block findInst u_${label}_occ.u_clock_or] swapMaster [$database findMaster $::env(OCC_OR_CELL)]
}

set tree_roots {}
foreach {name label} {u_core_occ.u_clock_or core u_link_occ.u_clock_or link} {
  set inst [$block findInst $name]
  lappend tree_roots [add_clock_buffer [[$inst findITerm Y] getNet] BUFx16f_ASAP7_75t_SL \
                        clock_${label}_drive [$inst getLocation]]
}
lappend tree_roots [[[$block findInst u_cfg_clock_mux.u_clock_select] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Leaf cells
# ----------------------------------------------------------------------------

# The leaf level of each fast domain is built here, and the tree builder
# only drives it. Ungated registers get a leaf buffer for every
# CLOCK_LEAF_SIZE of them, each clock gate is replaced by clones with as
# many of its registers each, and each SRAM clock pin gets a buffer at the
# pin. So every register and SRAM is one leaf cell below the tree, and
# the gated ones are not a gate deeper. Until the tree is built, a
# placeholder register stands at each leaf cell's input, because the
# tree builder would put clock gates and SRAMs on trees of their own.
set ::placeholder_master [$database findMaster $::env(CLOCK_PLACEHOLDER)]
set ::leaf_cells {}

proc add_leaf_cell {cell root} {
  set placeholder [odb::dbInst_create [ord::get_db_block] $::placeholder_master "[$cell getName]_placeholder"]
  [$placeholder findITerm CLK] connect $root
  $placeholder setLocation {*}[$cell getLocation]
  $placeholder setPlacementStatus PLACED
  $cell setPlacementStatus PLACED
  lappend ::leaf_cells [list $cell $placeholder [$root getName]]
}

proc group_location {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc move_sinks {group net} {
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

foreach label {core link} {
  set root [$block findNet clock_${label}_drive_net]
  set registers {}
  set gates {}
  set srams {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      lappend srams $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend registers [list $iterm $x $y]
    }
  }

  set index 0
  foreach group [split_sinks $registers $::env(CLOCK_LEAF_SIZE) $::env(CLOCK_LEAF_DIAMETER)] {
    set buffer [odb::dbInst_create $block [$database findMaster $::env(CLOCK_LEAF_BUFFER)] clock_${label}_leaf_$index]
    set net [odb::dbNet_create $block clock_${label}_leaf_net_$index]
    $net setSigType CLOCK
    move_sinks $group $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[group_location $group]
    add_leaf_cell $buffer $root
    incr index
  }
  puts "$label: [llength $registers] ungated registers on $index leaf buffers"

  foreach gate $gates {
    set gclk  [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count 0
    foreach group [split_sinks $sinks $::env(CLOCK_LEAF_SIZE) $::env(CLOCK_LEAF_DIAMETER)] {
      set name  "[$gate getName]_$count"
      set clone [odb::dbInst_create $block [$database findMaster $::env(CLOCK_GATE_CELL)] $name]
      set net   [odb::dbNet_create $block "${name}_clock"]
      $net setSigType CLOCK
      move_sinks $group $net
      [$clone findITerm ENA]  connect [[$gate findITerm ENA] getNet]
      [$clone findITerm SE]   connect [[$gate findITerm SE] getNet]
      [$clone findITerm GCLK] connect $net
      $clone setLocation {*}[group_location $group]
      add_leaf_cell $clone $root
      incr count
    }
    puts [format "%s: %-52s %4d registers on %2d clones" $label [$gate getName] [llength $sinks] $count]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gclk
  }

  foreach iterm $srams {
    set name   "clock_sram_$index"
    set buffer [odb::dbInst_create $block [$database findMaster $::env(CLOCK_SRAM_BUFFER)] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[sram_buffer_location $iterm [$buffer getMaster]]
    add_leaf_cell $buffer $root
    incr index
  }
  puts "$label: [llength $srams] SRAM clock pins"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# core_clk's registers wrap round the macro block. They are split into
# regions, each fed from the OCC driver by a repeater chain that runs
# through the logic, and the tree builder builds one tree per region.
if {$::env(CLOCK_CORE_REGIONS) > 0} {
  set root  [$block findNet clock_core_drive_net]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set regions [build_regions $root $sinks $::env(CLOCK_CORE_REGIONS) clock_core]
  set tree_roots [concat [lsearch -all -inline -not -exact $tree_roots $root] $regions]
}

# Trees start at the OCC drivers and the cfg clock mux.
set tree_names [lmap net $tree_roots { $net getName }]
puts "clock tree roots: $tree_names"

clock_tree_synthesis \
  -clk_nets [join $tree_names " "] \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -repair_clock_nets

# The tree builder moves each root net's driver to the tree root. The OCC
# drivers go back beside their OR gates, and the buffers that the builder
# put between the OR and the moved driver go too.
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
# Leaf cells on the tree
# ----------------------------------------------------------------------------

foreach entry $::leaf_cells {
  lassign $entry cell placeholder root
  set net [[$placeholder findITerm CLK] getNet]
  odb::dbInst_destroy $placeholder
  [load_input $cell] connect $net
}

# An SRAM clock buffer moves up one level where that brings its pin nearer
# CLOCK_SRAM_EARLY ps ahead of the domain's registers. Hold at the SRAM
# inputs is 50 ps, so an early SRAM clock saves hold buffers there and
# adds the same time to the SRAM read paths.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$::env(CLOCK_CORE_REGIONS) > 0} {
  balance_regions clock_core core_clk
}
set gate_clones  [clock_loads ICG*]
set sram_buffers [clock_loads clock_sram_*]
estimate_parasitics -placement
lift_srams $sram_buffers $gate_clones
set loads [concat $gate_clones $sram_buffers]

# ----------------------------------------------------------------------------
# Scan clock balance
# ----------------------------------------------------------------------------

# scan_clk reaches the cfg registers through the cfg clock mux, well ahead
# of the core and link registers behind their OCCs. Buffers at the mux
# output bring the cfg registers to within 30 ps of the others' mean,
# below the insertion limit, so that shift paths from cfg to core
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
# Scan order
# ----------------------------------------------------------------------------

# Flops that share a leaf follow one another in their chain, so that most
# shift paths see no clock skew and need no hold buffer.
reorder_scan_chains

# ----------------------------------------------------------------------------
# Legalization and tree timing
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
clock_balance_report cts $loads
clock_slack tree

report_design_area
save_stage
