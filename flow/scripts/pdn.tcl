# ============================================================================
# pdn.tcl : tap cells and power grid from M1 to M9
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

# Rows are cut around each macro by its keep-out, which also keeps standard
# cells clear of the macro edges.
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# M8 and M9 carry no signals, so they are dense. Every M9 strap is a supply
# pin. Pairs on M8 and M9 stand 1.0 um apart, the deck's spacing for wide
# metal.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch  0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch  0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.80 -offset 1.080
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch  5.40 -offset 2.160
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 2.160

# Cut pitches keep the V6 and V8 arrays inside the deck's spacing, which is
# wider than the technology LEF states.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across each macro. M5 straps over the
# macro join them and reach the M6 straps of the core grid. A register file
# draws about eight times the current density of a replay macro, so it also
# gets dense M7 straps in place of the core ones, which tie the core M6
# straps over it to every M8 strap. M6 stays as the core grid has it,
# because signals cross the FIFO columns on M6.
set halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]

define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells fakeregfile_64x64 -halo $halo -grid_over_boundary

add_pdn_stripe  -grid regfiles -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe  -grid regfiles -layer M7 -width 0.544 -spacing 0.224 -pitch 2.70 -offset 0.540
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch 0.078

define_pdn_grid -name rams -voltage_domains CORE -macro \
  -cells fakeram7_256x256 -halo $halo -grid_over_boundary

add_pdn_stripe  -grid rams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
