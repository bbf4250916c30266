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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Synthesis merges the top bit of a binary pointer with the same bit of its
# Gray code, so some pointers cross under their binary names.
[[crossing]]
scheme = "synchroniser"
from   = ["u_link.u_rx_fifo.write_gray", "u_link.u_rx_fifo.write_pointer[6]",
          "u_link.u_tx_fifo.write_gray", "u_link.u_tx_fifo.write_pointer",
          "u_link.u_tx_fifo.read_gray", "u_link.u_tx_fifo.read_pointer",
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

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "llr_regs"
text   = ["default: begin"]
reason = "access_state is reset to IDLE and is only assigned the five named states, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "llr_regs_cfg"
text   = ["default: begin"]
reason = "port_state is reset to PORT_IDLE and is only assigned the three named states, so code 3 never occurs"

[[coverage.exclude]]
module = "llr_sublink_state"
text   = ["default: begin"]
reason = "state is reset to INIT and is only assigned INIT, ACKED and RUN (codes 0, 1 and 3), so code 2 never occurs"
