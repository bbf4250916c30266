# ============================================================================
# final.tcl : final database, DEF and netlist for the GDS and sign-off
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

connect_supplies
save_stage

# The DEF feeds the GDS merge, and the netlist sign-off and the scan check.
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells $physical
