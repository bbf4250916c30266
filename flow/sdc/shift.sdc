# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: both OCCs and the cfg clock mux pass scan_clk to every register,
# and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped while the tester shifts.
set_case_analysis 0 [get_ports {core_clk link_clk cfg_clk}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only.
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Every port (scan_clk)
# ----------------------------------------------------------------------------

# The tester drives and strobes every pin on scan_clk, resets included.
set scan_edge [at_mean_arrival scan_clk]
set held      {scan_clk core_clk link_clk cfg_clk test_mode scan_en}
set inputs    {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $held} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

set_input_delay  {*}$scan_edge -max 5000.0 $inputs
set_input_delay  {*}$scan_edge -min    0.0 $inputs
set_output_delay {*}$scan_edge -max 5000.0 $outputs
set_output_delay {*}$scan_edge -min    0.0 $outputs
