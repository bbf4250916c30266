{
  "top": "exedra_llr",
  "files": [
    "rtl/llr_sync.sv",
    "rtl/llr_clock_gate.sv",
    "rtl/llr_ram_replay.sv",
    "rtl/llr_ram_regfile.sv",
    "rtl/llr_increment.sv",
    "rtl/llr_ack_cross.sv",
    "rtl/llr_cfg_clock_mux.sv",
    "rtl/llr_context_bank.sv",
    "rtl/llr_core.sv",
    "rtl/llr_core_rx.sv",
    "rtl/llr_core_tx.sv",
    "rtl/llr_crc32.sv",
    "rtl/llr_domain_reset.sv",
    "rtl/llr_grant_arbiter.sv",
    "rtl/llr_grant_credits.sv",
    "rtl/llr_gray_decode.sv",
    "rtl/llr_header_control.sv",
    "rtl/llr_header_credit.sv",
    "rtl/llr_link.sv",
    "rtl/llr_occ.sv",
    "rtl/llr_pcs_rx.sv",
    "rtl/llr_pcs_tx.sv",
    "rtl/llr_regs.sv",
    "rtl/llr_regs_cfg.sv",
    "rtl/llr_replay_buffer.sv",
    "rtl/llr_reset_sync.sv",
    "rtl/llr_rx_fifo.sv",
    "rtl/llr_sublink_state.sv",
    "rtl/llr_switch_retime.sv",
    "rtl/llr_tx_bank.sv",
    "rtl/llr_tx_fifo.sv",
    "rtl/llr_tx_ready.sv",
    "rtl/llr_tx_sequence.sv",
    "rtl/exedra_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "link_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "exedra_llr_tb",
    "files": [
      "model/llr_model_pkg.sv",
      "tb/llr_bench_pkg.sv",
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "model/llr_stream_checker.sv",
      "model/llr_reference.sv",
      "tb/llr_fault_injector.sv",
      "tb/llr_link_delay.sv",
      "tb/llr_peer.sv",
      "tb/llr_switch.sv",
      "tb/llr_link_monitor.sv",
      "tb/llr_register_driver.sv",
      "tb/exedra_llr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=ack_turnaround",
      "+test=link_modes",
      "+test=errors",
      "+test=silent_peer",
      "+test=alternating",
      "+test=resets",
      "+test=registers",
      "+test=review",
      "+test=timer_and_credits",
      "+test=stale_flits",
      "+test=crossed_inits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/llr_reference.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
