# ============================================================================
# unmatched_names.sdc : a constraint on a port that does not exist
# ============================================================================

create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_input_delay -clock core_clk 400.0 [get_ports no_such_port]
