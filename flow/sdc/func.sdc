# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period   888.8 [get_ports core_clk]
create_clock -name link_clk -period  1000.0 [get_ports link_clk]
create_clock -name cfg_clk  -period 10000.0 [get_ports cfg_clk]

set_clock_uncertainty -setup  26.7 [get_clocks core_clk]
set_clock_uncertainty -setup  30.0 [get_clocks link_clk]
set_clock_uncertainty -setup 300.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the OCCs pass the fast clocks, the cfg clock mux passes
# cfg_clk and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The OCC capture enables are static test straps, low outside test.
set_case_analysis 0 [get_ports {occ_core_en occ_link_en}]

# The tester clock is stopped outside test.
set_case_analysis 0 [get_ports scan_clk]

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
# Register port (cfg_clk)
# ----------------------------------------------------------------------------

set cfg_edge    [at_mean_arrival cfg_clk]
set reg_inputs  [get_ports -filter "direction == input"  reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]

set_input_delay  {*}$cfg_edge -max 5000.0 $reg_inputs
set_input_delay  {*}$cfg_edge -min    0.0 $reg_inputs
set_output_delay {*}$cfg_edge -max 5000.0 $reg_outputs
set_output_delay {*}$cfg_edge -min    0.0 $reg_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# The chains stay wired to their scan ports, which carry data only in shift
# and are timed there against scan_clk. Here they are only bounded, to half
# a scan_clk period as the tester's budget, and released from hold.
set_max_delay 5000.0 -ignore_clock_latency -from $scan_inputs
set_max_delay 5000.0 -ignore_clock_latency -to   $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to   $scan_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing passes a synchronizer, a Gray-coded pointer or a held
# handshake word. One core cycle keeps the bits of a word within one cycle
# of the faster side, and hold does not apply.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {link_clk cfg_clk}]
set_false_path -hold -from [get_clocks {link_clk cfg_clk}] -to [get_clocks core_clk]

# The reset pins are asynchronous crossings into each domain's two-flop
# synchronizer, bounded to one cycle of that domain and released from hold.
set_max_delay   888.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay  1000.0 -ignore_clock_latency -from [get_ports link_rst_n]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n cfg_rst_n}]
