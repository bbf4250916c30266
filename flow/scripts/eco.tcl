# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# One set of extraction rules serves both corners, as in sign-off.
proc extract_and_time {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_and_time
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------

# The repair runs inside an incremental global route. Cells already placed
# are locked, so that only new and resized cells move when the repair is
# legalized, and every net on a new, resized or moved cell loses its wires
# and is routed again.
set_routing_layers -clock M5-M7
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PCT)
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: $changed cells new or changed, [dict size $nets] nets to route again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
connect_supplies

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_and_time
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage
