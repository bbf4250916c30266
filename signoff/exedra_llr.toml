# ============================================================================
# exedra_llr.toml : sign-off configuration of the flat block
# ============================================================================

include  = "signoff/exedra_llr.limits.toml"
design   = "design.json"

# A flat block of 70,000 cells: every tool's time-out is four times the
# default.
patience = 4

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/1_2_yosys.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a clock domain where a scan chain enters another"

# Switch flit bytes 54 to 63 carry nothing (specification, section 2.2).
[[allow]]
what   = "constant_output"
names  = ["sw_rx_data[432]", "sw_rx_data[433]", "sw_rx_data[434]", "sw_rx_data[435]", "sw_rx_data[436]", "sw_rx_data[437]", "sw_rx_data[438]", "sw_rx_data[439]", "sw_rx_data[440]", "sw_rx_data[441]", "sw_rx_data[442]", "sw_rx_data[443]", "sw_rx_data[444]", "sw_rx_data[445]", "sw_rx_data[446]", "sw_rx_data[447]", "sw_rx_data[448]", "sw_rx_data[449]", "sw_rx_data[450]", "sw_rx_data[451]", "sw_rx_data[452]", "sw_rx_data[453]", "sw_rx_data[454]", "sw_rx_data[455]", "sw_rx_data[456]", "sw_rx_data[457]", "sw_rx_data[458]", "sw_rx_data[459]", "sw_rx_data[460]", "sw_rx_data[461]", "sw_rx_data[462]", "sw_rx_data[463]", "sw_rx_data[464]", "sw_rx_data[465]", "sw_rx_data[466]", "sw_rx_data[467]", "sw_rx_data[468]", "sw_rx_data[469]", "sw_rx_data[470]", "sw_rx_data[471]", "sw_rx_data[472]", "sw_rx_data[473]", "sw_rx_data[474]", "sw_rx_data[475]", "sw_rx_data[476]", "sw_rx_data[477]", "sw_rx_data[478]", "sw_rx_data[479]", "sw_rx_data[480]", "sw_rx_data[481]", "sw_rx_data[482]", "sw_rx_data[483]", "sw_rx_data[484]", "sw_rx_data[485]", "sw_rx_data[486]", "sw_rx_data[487]", "sw_rx_data[488]", "sw_rx_data[489]", "sw_rx_data[490]", "sw_rx_data[491]", "sw_rx_data[492]", "sw_rx_data[493]", "sw_rx_data[494]", "sw_rx_data[495]", "sw_rx_data[496]", "sw_rx_data[497]", "sw_rx_data[498]", "sw_rx_data[499]", "sw_rx_data[500]", "sw_rx_data[501]", "sw_rx_data[502]", "sw_rx_data[503]", "sw_rx_data[504]", "sw_rx_data[505]", "sw_rx_data[506]", "sw_rx_data[507]", "sw_rx_data[508]", "sw_rx_data[509]", "sw_rx_data[510]", "sw_rx_data[511]"]
reason = "bytes 54 to 63 of the switch flit are driven as zero on receive"

[[allow]]
what   = "unread_input"
names  = ["sw_tx_data[432]", "sw_tx_data[433]", "sw_tx_data[434]", "sw_tx_data[435]", "sw_tx_data[436]", "sw_tx_data[437]", "sw_tx_data[438]", "sw_tx_data[439]", "sw_tx_data[440]", "sw_tx_data[441]", "sw_tx_data[442]", "sw_tx_data[443]", "sw_tx_data[444]", "sw_tx_data[445]", "sw_tx_data[446]", "sw_tx_data[447]", "sw_tx_data[448]", "sw_tx_data[449]", "sw_tx_data[450]", "sw_tx_data[451]", "sw_tx_data[452]", "sw_tx_data[453]", "sw_tx_data[454]", "sw_tx_data[455]", "sw_tx_data[456]", "sw_tx_data[457]", "sw_tx_data[458]", "sw_tx_data[459]", "sw_tx_data[460]", "sw_tx_data[461]", "sw_tx_data[462]", "sw_tx_data[463]", "sw_tx_data[464]", "sw_tx_data[465]", "sw_tx_data[466]", "sw_tx_data[467]", "sw_tx_data[468]", "sw_tx_data[469]", "sw_tx_data[470]", "sw_tx_data[471]", "sw_tx_data[472]", "sw_tx_data[473]", "sw_tx_data[474]", "sw_tx_data[475]", "sw_tx_data[476]", "sw_tx_data[477]", "sw_tx_data[478]", "sw_tx_data[479]", "sw_tx_data[480]", "sw_tx_data[481]", "sw_tx_data[482]", "sw_tx_data[483]", "sw_tx_data[484]", "sw_tx_data[485]", "sw_tx_data[486]", "sw_tx_data[487]", "sw_tx_data[488]", "sw_tx_data[489]", "sw_tx_data[490]", "sw_tx_data[491]", "sw_tx_data[492]", "sw_tx_data[493]", "sw_tx_data[494]", "sw_tx_data[495]", "sw_tx_data[496]", "sw_tx_data[497]", "sw_tx_data[498]", "sw_tx_data[499]", "sw_tx_data[500]", "sw_tx_data[501]", "sw_tx_data[502]", "sw_tx_data[503]", "sw_tx_data[504]", "sw_tx_data[505]", "sw_tx_data[506]", "sw_tx_data[507]", "sw_tx_data[508]", "sw_tx_data[509]", "sw_tx_data[510]", "sw_tx_data[511]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bytes 54 to 63 of the switch flit are ignored on transmit, and no register is wider than 16 bits"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_link.u_rx_fifo.write_gray", "u_link.u_tx_fifo.write_gray", "u_link.u_tx_fifo.read_gray",
          "u_link.u_ack_cross.ack_gray", "u_link.u_ack_cross.epoch_gray", "u_link.u_ack_cross.nack_register",
          "u_core_domain_reset.down", "u_link_domain_reset.down", "u_regs.cfg_link_mode",
          "u_regs.ready", "u_regs.acknowledge", "u_regs_cfg.request", "u_regs_cfg.request_cancel"]
reason = "Gray-coded FIFO pointers and ACK, NACK and epoch, the domain down levels, the link mode and the register handshake levels, each through a two-flop llr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_cfg.request_write", "u_regs_cfg.request_address", "u_regs_cfg.request_wdata"]
reason = "the request word is held in cfg flops while the request level crosses and until it is acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_data", "u_regs.response_error"]
reason = "the response word is held in core flops while the acknowledge level crosses back"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "link_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin enters its domain through llr_reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "link_rst_n", "cfg_rst_n"]
modes  = ["capture", "shift"]
reason = "the tester holds every reset pin high through a pattern (capture procedure, section 2)"

# In capture, capture.sdc times the scan ports against scan_clk, while the
# last flop of each chain runs on its functional clock. Which flop ends a
# chain follows the scan order of the layout, so every source into
# scan_out is taken, in capture only.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["capture"]
reason = "scan_out is strobed only while the chains shift on scan_clk (capture procedure, section 2); in capture the chain's last flop takes its functional clock's pulses and the tester does not read the port"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "llr_regs"
text   = ["default: begin"]
reason = "access_state is reset to IDLE and is only assigned the six named states, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "llr_regs_cfg"
text   = ["default: begin"]
reason = "port_state is reset to PORT_IDLE and is only assigned the three named states, so code 3 never occurs"

[[coverage.exclude]]
module = "llr_sublink_state"
text   = ["default: begin"]
reason = "state is reset to INIT and is only assigned INIT, ACKED and RUN (codes 0, 1 and 3), so code 2 never occurs"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/exedra_llr.lef"
built     = "build/handoff/exedra_llr.lef"

[[rebuilt]]
committed = "handoff/exedra_llr_*.lib"
built     = "build/handoff/exedra_llr_*.lib"

[[rebuilt]]
committed = "handoff/exedra_llr_*.sdc"
built     = "build/handoff/exedra_llr_*.sdc"
