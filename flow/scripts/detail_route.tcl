# ============================================================================
# detail_route.tcl : detailed routing on the global route guides
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {![grt::have_routes]} {
  error "detail_route: $::env(STAGE_INPUT) holds no global route"
}

detailed_route \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS_DIR)/antennas.txt
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}

report_design_area
save_stage
