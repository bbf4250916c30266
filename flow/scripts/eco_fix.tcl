# ============================================================================
# eco_fix.tcl : last hold and slew misses, with the other routes kept
# ============================================================================

# After the third ECO round, run s6 missed hold by 0.4 ps at one SRAM data
# input and slew by 3.8 ps at one tx FIFO store register, with every other
# item of slack and electrical met. Every round so far routed all signal
# nets again, and each new route moves timing by a few ps. This round
# changes only the cells that those misses need, inside an incremental
# global route, and routes only the nets that it changed, so that every
# other wire stays as it is. It repairs without a parasitics source: the
# placement source inside the incremental route stopped with GRT-0703
# (runs e8, e9, e11), and without it the repair ran (e10). A new net is
# then timed without wire, which adds hold buffers rather than fewer. The
# margins are small so that the change stays small.

source [file join [file dirname [info script]] common.tcl]
set eco_script [file join [file dirname [file normalize [info script]]] eco.tcl]

# Hold is repaired to this margin (ps) and slew to this share below its
# limit (percent).
set hold_margin 2
set slew_margin 3

proc run_session {script mode database} {
  set ::env(ECO_SESSION) $mode
  set ::env(ECO_DB)      $database
  set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  set failed [catch {
    exec $exe -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  } message]
  unset ::env(ECO_SESSION)
  return [expr {$failed ? $message : ""}]
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc net_pins {block} {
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

proc extract_and_read {database} {
  file delete -force $::env(ECO_SPEF)
  set failed [run_session $::eco_script extract $database]
  if {$failed ne "" || ![file exists $::env(ECO_SPEF)]} {
    error "eco_fix: extraction of $database failed: $failed"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

set ::env(ECO_SPEF) $::env(RESULTS_DIR)/eco_fix.spef

# ----------------------------------------------------------------------------
# Repair inside an incremental global route
# ----------------------------------------------------------------------------

load_stage 0
set block [ord::get_db_block]
set ::clock_tree_built 1
extract_and_read $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
puts "eco_fix: before repair"
report_worst_slack -max
report_worst_slack -min

set cells_before [cell_states $block]
set pins_before  [net_pins $block]

set_routing_layers -clock M5-M7
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.10
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(ECO_HOLD_BUFFER_PCT)

# On extracted parasitics repair_design finds the slew misses and changes
# nothing (a first try of this round: 4 nets found, none resized or
# buffered). The driver of each pin over the limit less the margin gets
# the next stronger cell of its kind and Vt instead: run s6's miss is a
# BUFx2 driving one long net into a tx FIFO store register.
proc next_stronger {master_name} {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> stem drive tail vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem](\\d+)f?$vt\$" [$master getName] -> other]
          && $other > $drive && ($best eq "" || $other < $best_drive)} {
        set best [$master getName]
        set best_drive $other
      }
    }
  }
  return $best
}

proc find_inst {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

# A driver swap helps where the driver is weak for its load. Where the
# wire itself is long, the slew grows along it and a stronger driver
# barely moves it: in run e22 a BUFx2 to BUFx3 swap took the slew at the
# far end of a 73 um two-pin net (41.7 fF of wire) from 423.1 to 421.6 ps.
# A load at least buffer_distance (um) from its driver gets a buffer
# halfway between the driver and the violating loads instead.
set buffer_distance 20
set buffer_cell BUFx4f_ASAP7_75t_L

set slew_limit [expr {320.0 * (100 - $slew_margin) / 100}]
set_max_transition $slew_limit [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]

# Violating load pins, grouped by net, in report order.
set slew_nets {}
set dbu [$block getDbUnitsPerMicron]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> inst_name pin_name]} {
    continue
  }
  set inst [find_inst $block $inst_name]
  if {$inst eq "NULL"} {
    error "eco_fix: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  dict lappend slew_nets [$net getName] [list $inst_name $pin_name $iterm]
}

proc iterm_xy {iterm dbu} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set upsized 0
set buffered 0
dict for {net_name loads} $slew_nets {
  set net [[lindex $loads 0 2] getNet]
  set driver_iterm ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    }
  }
  if {$driver_iterm eq ""} {
    puts "eco_fix: net $net_name has no driving cell pin and is left as it is"
    continue
  }
  lassign [iterm_xy $driver_iterm $dbu] dx dy
  set far 0.0
  set sx 0.0
  set sy 0.0
  set pins {}
  foreach load $loads {
    lassign $load inst_name pin_name iterm
    lassign [iterm_xy $iterm $dbu] lx ly
    set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
    set pin [get_pins [string map {[ \\[ ] \\]} $inst_name/$pin_name]]
    if {[llength $pin] != 1} {
      error "eco_fix: pin $inst_name/$pin_name not found once"
    }
    lappend pins $pin
  }
  if {$far >= $buffer_distance} {
    set x [expr {($dx + $sx / [llength $loads]) / 2}]
    set y [expr {($dy + $sy / [llength $loads]) / 2}]
    # Without -buffer_name and -net_name the command crashed on a null name.
    set net_arg [expr {[llength $pins] > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : {}}]
    insert_buffer -buffer_cell [lindex [get_lib_cells $buffer_cell] 0] {*}$net_arg \
      -load_pins $pins -location [list $x $y] -buffer_name eco_slew_buf -net_name eco_slew_net
    puts [format "eco_fix: %s inserted at (%.1f, %.1f) on %s, %.1f um from its driver, for the slew at %s" \
      $buffer_cell $x $y $net_name $far [lmap load $loads {string cat [lindex $load 0] / [lindex $load 1]}]]
    incr buffered
    continue
  }
  set driver [$driver_iterm getInst]
  set old [[$driver getMaster] getName]
  set new [next_stronger $old]
  if {$new eq ""} {
    puts "eco_fix: no stronger cell for [$driver getName] ($old)"
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster $new]
  puts "eco_fix: [$driver getName] $old -> $new for the slew at [lmap load $loads {string cat [lindex $load 0] / [lindex $load 1]}]"
  incr upsized
}
puts "eco_fix: $upsized drivers upsized and $buffered buffers inserted for slew"

set locked {}
dict for {name state} [cell_states $block] {
  set inst [$block findInst $name]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# A net is routed again when a cell on it is new, resized or moved, or
# when its pins changed.
set nets {}
set changed 0
dict for {name state} [cell_states $block] {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
  }
  incr changed
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
dict for {name list} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
    dict set nets $name 1
  }
}
puts "eco_fix: $changed cells new or changed, [dict size $nets] nets to route again: [dict keys $nets]"
foreach name [dict keys $nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_OPTIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets, in the sessions of eco.tcl
# ----------------------------------------------------------------------------

set unrouted 5_3_eco_fix_unrouted.odb
write_db $::env(RESULTS_DIR)/$unrouted
set ::env(ECO_RETRY) $::env(RESULTS_DIR)/eco_fix_route_retry.txt
set tries 0
while {1} {
  incr tries
  set ::env(ECO_TRY) $tries
  set failed [run_session $eco_script route $unrouted]
  if {$failed eq ""} {
    break
  }
  if {![file exists $::env(ECO_RETRY)] || $tries >= 6} {
    error "eco_fix: detailed route failed after $tries tries: $failed"
  }
  set handle [open $::env(ECO_RETRY)]
  puts "eco_fix: route try $tries stopped:\n[read $handle]"
  close $handle
}
puts "eco_fix: routed in $tries tries"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_and_read $::env(STAGE_OUTPUT)
read_sdc $::env(SDC_FILE)
puts "eco_fix: result with flow.sdc"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
report_design_area
