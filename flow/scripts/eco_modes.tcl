# ============================================================================
# eco_modes.tcl : hold in the test modes and slew, on the routed database
# ============================================================================

# The ECO rounds repair hold with flow.sdc, which times the port budgets
# at the functional clocks' mean arrival. Sign-off times shift and capture
# with their own SDCs, where the ports and scan inputs stand at scan_clk's
# mean arrival: run s5 missed hold there by up to 7.0 ps at the fast corner
# (245 switch inputs in shift, one scan input in capture), and slew by up
# to 17.4 ps on 3 pins at the slow corner, while flow.sdc read hold met and
# setup +17.8 ps. This round repairs hold with each test mode's SDC in a
# session of its own (OpenSTA keeps the constraints of an earlier SDC),
# then slew with a margin below the limit and setup with flow.sdc. A whole
# global route gives the changed nets their guides; only those nets lose
# their wires and are routed again, in the sessions of eco.tcl, and every
# other net keeps its wire and guide (flow/scripts/eco_keep.tcl). Run e21,
# which routed every signal net again after a slew repair aimed 10% below
# the limit, read 361 to 423 ps on six pins (design review C21).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_keep.tcl]
set modes_script [file normalize [info script]]
set eco_script   [file join [file dirname $modes_script] eco.tcl]

# Slew is repaired to this share below the limit (percent), and setup to
# this margin (ps), so that the new routes keep both.
set slew_margin  10
set setup_margin 10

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
  return [eco_cell_states $block]
}

# Only the cells that the repair added or changed move in legalization.
proc legalize_changed {block before} {
  set locked {}
  dict for {name state} [cell_states $block] {
    set inst [$block findInst $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $state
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
  set changed 0
  dict for {name state} [cell_states $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      incr changed
    }
  }
  return $changed
}

proc load_with_spef {database} {
  set ::env(STAGE_INPUT) $database
  load_stage 0
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set ::clock_tree_built 1
}

set ::env(ECO_SPEF) $::env(RESULTS_DIR)/eco_modes.spef
set work 5_3_eco_modes_work.odb

# ----------------------------------------------------------------------------
# Session: hold of one test mode
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_SESSION)] && [string match hold_* $::env(ECO_SESSION)]} {
  set mode [string range $::env(ECO_SESSION) 5 end]
  load_with_spef $::env(ECO_DB)
  read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
  set block [ord::get_db_block]
  set before [cell_states $block]
  eco_wire_rc
  est::set_parasitics_src placement
  puts "eco_modes: $mode before repair"
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PCT)
  puts "eco_modes: $mode, [legalize_changed $block $before] cells new or changed"
  report_worst_slack -min
  report_worst_slack -max
  write_db $::env(RESULTS_DIR)/$::env(ECO_DB)
  exit
}

# ----------------------------------------------------------------------------
# Extraction and the test modes' hold
# ----------------------------------------------------------------------------

# The extraction session also writes the input's cells and net pins, the
# state that the changed nets are found against.
set snapshot $::env(RESULTS_DIR)/eco_modes_snapshot.txt
file delete -force $::env(ECO_SPEF) $snapshot
set ::env(ECO_SNAPSHOT) $snapshot
set failed [run_session $eco_script extract $::env(STAGE_INPUT)]
set ::env(ECO_SNAPSHOT) ""
if {$failed ne "" || ![file exists $::env(ECO_SPEF)] || ![file exists $snapshot]} {
  error "eco_modes: extraction of $::env(STAGE_INPUT) failed: $failed"
}
file copy -force $::env(RESULTS_DIR)/$::env(STAGE_INPUT) $::env(RESULTS_DIR)/$work
foreach mode {shift capture} {
  set failed [run_session $modes_script hold_$mode $work]
  if {$failed ne ""} {
    error "eco_modes: hold repair in $mode failed: $failed"
  }
}

# ----------------------------------------------------------------------------
# Slew and setup with flow.sdc, whole global route
# ----------------------------------------------------------------------------

load_with_spef $work
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set cells_before [cell_states $block]
# The routed guides are saved before the global route that gives the
# router its grid for the repair (eco.tcl, run e27).
set saved_guides [eco_save_guides $block]
eco_global_route $::env(REPORTS_DIR)/congestion_eco_modes_before.rpt $::env(ECO_SPEF)
eco_wire_rc
est::set_parasitics_src placement
puts "eco_modes: flow.sdc after the test modes' hold repair"
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -max_passes $::env(ECO_SETUP_PASSES)
puts "eco_modes: [legalize_changed $block $cells_before] cells new or changed with flow.sdc"
report_worst_slack -max
report_worst_slack -min

eco_global_route $::env(REPORTS_DIR)/congestion_eco_modes.rpt

lassign [eco_read_snapshot $snapshot] cells_input pins_input
set changed_nets [eco_changed_nets $block $cells_input $pins_input]
set restored [eco_restore_guides $block $saved_guides $changed_nets]
set cleared [eco_clear_wires $block $changed_nets]
puts "eco_modes: [llength $changed_nets] changed nets ($cleared wires cleared) to route; $restored nets keep their wires and guides"

# ----------------------------------------------------------------------------
# Detailed route in the sessions of eco.tcl
# ----------------------------------------------------------------------------

set unrouted 5_3_eco_modes_unrouted.odb
write_db $::env(RESULTS_DIR)/$unrouted
set ::env(ECO_RETRY) $::env(RESULTS_DIR)/eco_modes_route_retry.txt
set tries 0
while {1} {
  incr tries
  set ::env(ECO_TRY) $tries
  set failed [run_session $eco_script route $unrouted]
  if {$failed eq ""} {
    break
  }
  if {![file exists $::env(ECO_RETRY)] || $tries >= 6} {
    error "eco_modes: detailed route failed after $tries tries: $failed"
  }
  set handle [open $::env(ECO_RETRY)]
  puts "eco_modes: route try $tries stopped:\n[read $handle]"
  close $handle
}
puts "eco_modes: routed in $tries tries"

# ----------------------------------------------------------------------------
# Result, timed with each SDC
# ----------------------------------------------------------------------------

file delete -force $::env(ECO_SPEF)
set failed [run_session $eco_script extract $::env(STAGE_OUTPUT)]
if {$failed ne "" || ![file exists $::env(ECO_SPEF)]} {
  error "eco_modes: extraction of $::env(STAGE_OUTPUT) failed: $failed"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(SDC_FILE)
puts "eco_modes: result with flow.sdc"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
