# ============================================================================
# eco_keep.tcl : keep the wires and guides of the nets that a round left alone
# ============================================================================

# The second and third ECO rounds repair on the extracted parasitics, then
# route globally to give the nets that they changed a guide. Routing every
# signal net again after that moved a repaired path by more than its
# margin: in run e20 the register read path read -40.4 ps after a repair
# to a 20 ps margin, and in e21, whose repair aimed 10% below the slew
# limit, six pins read 361 to 423 ps. With these procedures a round clears
# the wires of its changed nets only, and every other net gets back the
# guide that it was routed along, so that its wire, and its extracted
# parasitics, stay as they were.

# Master and location of each instance.
proc eco_cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Sorted pin list of each signal and clock net.
proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# The states and pins before a round, written by a session that read the
# round's input database and read back by the session that repairs.
proc eco_write_snapshot {block path} {
  set handle [open $path w]
  puts $handle [list [eco_cell_states $block] [eco_net_pins $block]]
  close $handle
}

proc eco_read_snapshot {path} {
  set handle [open $path]
  set data [read $handle]
  close $handle
  if {[llength $data] != 2} {
    error "eco_keep: $path holds no snapshot"
  }
  return $data
}

# A net is changed when a cell on it is new, resized or moved, or when its
# pins changed. Clock nets are never routed again by a round.
proc eco_changed_nets {block cells_before pins_before} {
  set nets {}
  dict for {name state} [eco_cell_states $block] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict for {name list} [eco_net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
      set net [$block findNet $name]
      if {[$net getSigType] eq "SIGNAL"} {
        dict set nets $name 1
      }
    }
  }
  return [lsort [dict keys $nets]]
}

# Guides of every signal net, as stored in the database.
proc eco_save_guides {block} {
  set guides {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set list {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend list [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set guides [$net getName] $list
  }
  return $guides
}

# Every net outside $changed gets back its saved guides. A net that had
# none (there should be none such) is listed and left with its new ones.
proc eco_restore_guides {block saved changed} {
  set skip {}
  foreach name $changed {
    dict set skip $name 1
  }
  set restored 0
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {[dict exists $skip $name]} {
      continue
    }
    if {![dict exists $saved $name] || [dict get $saved $name] eq ""} {
      if {[$net getWire] ne "NULL"} {
        lappend missing $name
      }
      continue
    }
    $net clearGuides
    # getGuides lists a net's guides in the reverse order of their creation.
    foreach entry [lreverse [dict get $saved $name]] {
      lassign $entry layer via_layer x0 y0 x1 y1 congested term jumper
      set rect [odb::new_Rect $x0 $y0 $x1 $y1]
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      odb::delete_Rect $rect
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    incr restored
  }
  if {$missing ne ""} {
    puts "eco_keep: [llength $missing] routed nets had no saved guide: [lrange $missing 0 19]"
  }
  return $restored
}

# The changed nets lose their wires; every other signal net keeps its own.
proc eco_clear_wires {block names} {
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_keep: no net $name in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Whole global route of an ECO round, with the layers, reserves and
# router options of the global route stage. With a SPEF named, the
# extracted parasitics are read again after it: the global route changes
# the timing of nets that the SPEF had annotated. On the database of m5's
# third round (run e30) it took the worst hold from +5.0 ps to -63.6 ps at
# tx FIFO macro 2's write data pins and setup from +19.6 ps to +64.0 ps;
# with the SPEF read again both read +19.6 ps and +5.0 ps (trial det8).
proc eco_global_route {report {spef ""}} {
  set_routing_layers -clock M5-M7
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M6 0.10
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_OPTIONS)
  if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# The resizer times each net of a cell that it changes on a Steiner
# estimate, though a resized cell keeps its nets' wires. ECO_WIRE_SCALE
# scales the platform's signal wire values so that those estimates read
# the extracted values of routed nets (design review, C27).
proc eco_wire_rc {} {
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "eco_wire_rc: no signal wire values in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  set scale $::env(ECO_WIRE_SCALE)
  set_wire_rc -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  puts "eco: signal wires at $scale times the platform's values"
}
