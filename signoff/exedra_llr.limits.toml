# ------------------------------------------------------------------------------
# exedra_llr.limits.toml : sign-off limits of the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256  = 8.0
macro_mw.fakeregfile_64x64 = 2.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "capture"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = ["link_clk"]
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# PCS side
[[timing.port]]
name      = ["pcs_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Switch side
[[timing.port]]
name      = ["sw_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Register port
[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test ports, and data ports in shift
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ------------------------------------------------------------------------------
# Throughput and ACK turnaround
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_tx_flits_per_kcycle"
min    = 999

[[goal]]
figure = "bench_rx_flits_per_kcycle"
min    = 999

[[goal]]
figure = "bench_ack_turnaround_ns"
max    = 24

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline that 54% starting utilization gives for the frozen RTL: die
# 46,072 um2 (core 177.984 x 248.400 um). It stays fixed from RTL freeze on.
[[goal]]
figure = "die_area_um2"
max    = 46100
