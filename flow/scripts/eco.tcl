# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_keep.tcl]
set eco_script [file normalize [info script]]

# ----------------------------------------------------------------------------
# Sessions of their own
# ----------------------------------------------------------------------------

# extract_parasitics rewrites every net's wire in the database. A
# detailed_route after it in the same session found thousands of pins not
# visited and stopped (run e2, and on a small block here too). The router
# can also stop on a pin without access point (DRT-1231) on a net that it
# rips up though the repair did not touch it; its state after that error
# is not known. So extraction and detailed route each run in a second
# openroad session, which runs this script with ECO_SESSION set to
# "extract" or "route" and ECO_DB naming the database that it reads.
proc eco_session {mode database} {
  set ::env(ECO_SESSION) $mode
  set ::env(ECO_DB)      $database
  set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  set failed [catch {
    exec $exe -exit -no_init -no_splash -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
  } message]
  unset ::env(ECO_SESSION)
  return [expr {$failed ? $message : ""}]
}

# Extraction writes ECO_SPEF. One set of rules serves both corners, as in
# sign-off. With ECO_SNAPSHOT set, it also writes the cells and net pins of
# the database that it read (flow/scripts/eco_keep.tcl).
if {[info exists ::env(ECO_SESSION)] && $::env(ECO_SESSION) eq "extract"} {
  set ::env(STAGE_INPUT) $::env(ECO_DB)
  load_stage 0
  if {[info exists ::env(ECO_SNAPSHOT)] && $::env(ECO_SNAPSHOT) ne ""} {
    eco_write_snapshot [ord::get_db_block] $::env(ECO_SNAPSHOT)
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

# Detailed route along the guides saved with the database. On DRT-1231 the
# pins that it names lose their nets' wires, the database is written back
# for the next try, and the pins are listed in ECO_RETRY; nets left open
# are listed there too, with the routed database written back. Any other
# error stops the stage.
if {[info exists ::env(ECO_SESSION)] && $::env(ECO_SESSION) eq "route"} {
  set ::env(STAGE_INPUT) $::env(ECO_DB)
  load_stage 0
  set block [ord::get_db_block]
  set log $::env(REPORTS_DIR)/eco_route.log
  file delete -force $log $::env(ECO_RETRY)

  # The stage has cleared the wires of the nets that it changed, and only
  # those are routed; every other net keeps its wire. Routing only the
  # repaired nets among routed neighbours once stopped on pins without
  # access and left a net open (runs e3 and e4); the retries below clear
  # such pins' nets and route again. Routing every signal net again in
  # the first round stopped on pins of nets that the round had not
  # touched, in four tries of run e25 (design review C24).
  set route [list detailed_route \
    -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1]
  if {[catch {tee -file $log $route} message]} {
    set handle [open $log]
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does} [read $handle]]]
    close $handle
    if {$message ne "DRT-1231" || $pins eq ""} {
      error "eco: detailed route stopped: $message"
    }
    set retry [open $::env(ECO_RETRY) w]
    foreach text $pins {
      regexp {Pin (\S+) does} $text -> pin
      set cut [string last / $pin]
      set inst_name [string range $pin 0 [expr {$cut - 1}]]
      set term_name [string range $pin [expr {$cut + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in the database"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts $retry "$pin [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    close $retry
    write_db $::env(RESULTS_DIR)/$::env(ECO_DB)
    exit 3
  }
  # Nets named by a marker that the router left (run e5: one M1 short
  # after 20 rounds) lose their wires and are routed again by the next try.
  set handle [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set markers [read $handle]
  close $handle
  set marked {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $markers] {
    if {$name ni {VDD VSS}} {
      lappend marked $name
    }
  }
  set marked [lsort -unique $marked]
  if {[regexp -all {violation type:} $markers] > 0} {
    if {$marked eq ""} {
      error "eco: markers left on supply nets only"
    }
    set retry [open $::env(ECO_RETRY) w]
    foreach name $marked {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: no net $name in the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts $retry "marker on net $name"
    }
    close $retry
    write_db $::env(RESULTS_DIR)/$::env(ECO_DB)
    exit 3
  }

  # Nets that the router left without wires (run e3: one net between two
  # abutting cells, after 20 rounds) are routed again by the next try,
  # which starts from this routed database.
  if {![design_is_routed -verbose]} {
    set retry [open $::env(ECO_RETRY) w]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $retry "open net [$net getName]"
      }
    }
    close $retry
    write_db $::env(RESULTS_DIR)/$::env(ECO_DB)
    exit 3
  }
  connect_supplies
  save_stage
  exit
}

proc extract_and_time {database} {
  set spef $::env(RESULTS_DIR)/eco.spef
  file delete -force $spef
  set ::env(ECO_SPEF) $spef
  set failed [eco_session extract $database]
  if {$failed ne "" || ![file exists $spef]} {
    error "eco: extraction of $database failed: $failed"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

load_stage
set block [ord::get_db_block]

# The port budgets of the SDC stand at the mean clock arrival, measured
# when the SDC is read, so it is read again once the extracted parasitics
# are in. Run s4 read -10.0 ps of hold in shift at scan inputs after this
# stage, which had read the SDC before its parasitics; budgets measured
# without wires are the likely cause.
set ::clock_tree_built 1
extract_and_time $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair and whole global route
# ----------------------------------------------------------------------------

# The repair times the nets it creates or changes on Steiner estimates
# (the placement source), and every other net keeps its extracted value.
# Without a parasitics source it timed changed nets with no wire at all:
# run e5 repaired setup to -33.5 ps that way and routed at -95.0 ps.
# Inside an incremental global route the placement source stopped the
# setup repair with GRT-0703 on the layout of run d4 (runs e8, e9, e11),
# while the same repair outside it reached +0.05 ps on its estimates
# (trial e12). So the repair runs outside the incremental mode, and a
# whole global route with the global route stage's settings gives every
# net a new guide afterwards.
proc cell_states {block} {
  return [eco_cell_states $block]
}

# In every round only the nets that the round changes lose their wires,
# and every other net keeps its wire and its guide (flow/scripts/
# eco_keep.tcl, design review C21 and C24).
set cells_before [cell_states $block]
set pins_before [eco_net_pins $block]

set saved_guides [eco_save_guides $block]

# The database holds its routes' guides, so the global router counts as
# having routes and the resizer's cell and buffer moves call into it. With
# no global route in the session its grid is empty: in m5's second round
# (run e27) the first buffer move crashed openroad (signal 11 in
# GlobalRouter::getPinGridPositions), and a Vt swap did the same in a
# trial on that database. A whole global route before the repair gives
# the router its grid (the trial then repaired to +22.1 ps). The
# extracted parasitics are read again after it, and the guides saved
# above are the routed ones.
eco_global_route $::env(REPORTS_DIR)/congestion_eco_before.rpt $::env(ECO_SPEF)
eco_wire_rc
est::set_parasitics_src placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PCT)

# Only the unchanged cells are locked for legalization. A resized cell
# grows in place and must be free to move, or it keeps its overlap (run
# e5: nine overlaps stopped the fill stage).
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
set changed 0
dict for {name state} [cell_states $block] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed
  }
}
puts "eco: $changed cells new or changed"

# The same layers, reserves and router options as the global route stage.
eco_global_route $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
puts "eco: global route parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns

set changed_nets [eco_changed_nets $block $cells_before $pins_before]
set restored [eco_restore_guides $block $saved_guides $changed_nets]
set cleared [eco_clear_wires $block $changed_nets]
puts "eco: [llength $changed_nets] changed nets ($cleared wires cleared) to route; $restored nets keep their wires and guides"

# The repaired database with its new guides is routed in its own session,
# up to ECO_ROUTE_TRIES times when the router names pins without access.
set unrouted 5_3_eco_unrouted.odb
if {![info exists ::env(ECO_ROUTE_TRIES)]} {
  set ::env(ECO_ROUTE_TRIES) 6
}
write_db $::env(RESULTS_DIR)/$unrouted
set ::env(ECO_RETRY) $::env(RESULTS_DIR)/eco_route_retry.txt
set tries 0
while {1} {
  incr tries
  set ::env(ECO_TRY) $tries
  set failed [eco_session route $unrouted]
  if {$failed eq ""} {
    break
  }
  if {![file exists $::env(ECO_RETRY)] || $tries >= $::env(ECO_ROUTE_TRIES)} {
    error "eco: detailed route failed after $tries tries: $failed"
  }
  set handle [open $::env(ECO_RETRY)]
  puts "eco: route try $tries stopped; pins without access (their nets cleared) or open nets:\n[read $handle]"
  close $handle
}
puts "eco: routed in $tries tries"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The routed database is extracted in its own session and timed here: its
# netlist is this session's.
extract_and_time $::env(STAGE_OUTPUT)
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
