# ============================================================================
# flow.sdc : implementation constraints for all three modes
# ============================================================================

# test_mode and scan_en are left free here, so that one run repairs
# functional, capture and shift paths together. The sign-off modes hold
# them by case analysis.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period   888.8 [get_ports core_clk]
create_clock -name link_clk -period  1000.0 [get_ports link_clk]
create_clock -name cfg_clk  -period 10000.0 [get_ports cfg_clk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup  26.7 [get_clocks core_clk]
set_clock_uncertainty -setup  30.0 [get_clocks link_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {cfg_clk scan_clk}]
set_clock_uncertainty -hold    8.0 [all_clocks]

# The OCC OR gates and the cfg clock mux pass either scan_clk or a
# functional clock to a register, never both in one pattern.
set_clock_groups -logically_exclusive \
  -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk link_clk cfg_clk}]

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

# ----------------------------------------------------------------------------
# PCS side (link_clk)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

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
# Test ports (scan_clk)
# ----------------------------------------------------------------------------

set scan_edge    [at_mean_arrival scan_clk]
set test_inputs  [get_ports {test_mode scan_en occ_core_en occ_link_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$scan_edge -max 5000.0 $test_inputs
set_input_delay  {*}$scan_edge -min    0.0 $test_inputs
set_output_delay {*}$scan_edge -max 5000.0 $test_outputs
set_output_delay {*}$scan_edge -min    0.0 $test_outputs

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------

# Reset pins are asynchronous and enter through two-flop synchronizers.
# They are launched on their own domain's clock here, so that the endpoint
# counts as constrained, and bounded to one cycle of that domain. Their
# hold is kept: in shift the tester drives them on scan_clk at its mean
# arrival (shift.sdc), and run s3 missed that hold by 79.8 ps at
# core_rst_n, which the flow had not repaired while these pins were free of
# hold. The domain clock's mean arrival stands for scan_clk's here.
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival link_clk] 0.0 [get_ports link_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk]  0.0 [get_ports cfg_rst_n]
set_max_delay   888.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay  1000.0 -ignore_clock_latency -from [get_ports link_rst_n]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports cfg_rst_n]

# Every crossing passes a synchronizer, a Gray-coded pointer or a held
# handshake word. One core cycle keeps the bits of a word within one
# cycle of the faster side, and hold does not apply.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {link_clk cfg_clk}]
set_false_path -hold -from [get_clocks {link_clk cfg_clk}] -to [get_clocks core_clk]
