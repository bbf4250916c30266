# ============================================================================
# capture.sdc : capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period   888.8 [get_ports core_clk]
create_clock -name link_clk -period  1000.0 [get_ports link_clk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup  26.7 [get_clocks core_clk]
set_clock_uncertainty -setup  30.0 [get_clocks link_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture: each OCC gives its fast pulses after scan_en falls, the cfg clock
# mux passes scan_clk and every scan flop takes its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports {occ_core_en occ_link_en}]

# cfg_clk is replaced by scan_clk in test.
set_case_analysis 0 [get_ports cfg_clk]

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
# PCS side (link_clk)
# ----------------------------------------------------------------------------

set link_edge   [at_mean_arrival link_clk]
set pcs_inputs  [get_ports -filter "direction == input"  pcs_*]
set pcs_outputs [get_ports -filter "direction == output" pcs_*]

set_input_delay  {*}$link_edge -max 650.0 $pcs_inputs
set_input_delay  {*}$link_edge -min   0.0 $pcs_inputs
set_output_delay {*}$link_edge -max 650.0 $pcs_outputs
set_output_delay {*}$link_edge -min   0.0 $pcs_outputs

# ----------------------------------------------------------------------------
# Switch side (core_clk)
# ----------------------------------------------------------------------------

set core_edge  [at_mean_arrival core_clk]
set sw_inputs  [get_ports -filter "direction == input"  sw_*]
set sw_outputs [get_ports -filter "direction == output" sw_*]

set_input_delay  {*}$core_edge -max 400.0 $sw_inputs
set_input_delay  {*}$core_edge -min   0.0 $sw_inputs
set_output_delay {*}$core_edge -max 400.0 $sw_outputs
set_output_delay {*}$core_edge -min   0.0 $sw_outputs

# ----------------------------------------------------------------------------
# Register port (scan_clk)
# ----------------------------------------------------------------------------

# The cfg registers run on scan_clk in test, so the register port follows it.
set scan_edge   [at_mean_arrival scan_clk]
set reg_inputs  [get_ports -filter "direction == input"  reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]

set_input_delay  {*}$scan_edge -max 5000.0 $reg_inputs
set_input_delay  {*}$scan_edge -min    0.0 $reg_inputs
set_output_delay {*}$scan_edge -max 5000.0 $reg_outputs
set_output_delay {*}$scan_edge -min    0.0 $reg_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# The tester drives and strobes the scan ports on scan_clk, as in shift.
# Their paths to and from the fast domains are crossings, bounded below.
set_input_delay  {*}$scan_edge -max 5000.0 $scan_inputs
set_input_delay  {*}$scan_edge -min    0.0 $scan_inputs
set_output_delay {*}$scan_edge -max 5000.0 $scan_outputs
set_output_delay {*}$scan_edge -min    0.0 $scan_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# A capture pattern pulses one fast domain only, so paths between domains
# carry nothing and are released from hold. They keep a setup bound all the
# same, because no crossing may go unbounded: one core cycle between the
# fast domains as in functional mode, one scan_clk period to and from the
# cfg registers.
set_max_delay   888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay   888.8 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk link_clk}]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks {core_clk link_clk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {link_clk scan_clk}]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks {core_clk scan_clk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk link_clk}]

# The reset pins are asynchronous crossings into each domain's two-flop
# synchronizer, bounded to one cycle of that domain and released from hold.
set_max_delay   888.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay  1000.0 -ignore_clock_latency -from [get_ports link_rst_n]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n cfg_rst_n}]
