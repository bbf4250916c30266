// ============================================================================
// exedra_llr.sv : Exedra-LLR link-level retry block
// ============================================================================

module exedra_llr #(
  parameter int SWITCH_STAGES = 2
) (
  // PCS side
  input  logic         pcs_rx_valid,
  input  logic [1:0]   pcs_rx_sublink,
  input  logic [511:0] pcs_rx_data,
  output logic         pcs_tx_valid,
  output logic [1:0]   pcs_tx_sublink,
  output logic [511:0] pcs_tx_data,
  // switch side
  input  logic         sw_tx_valid,
  input  logic [1:0]   sw_tx_sublink,
  input  logic [3:0]   sw_tx_vc,
  input  logic [511:0] sw_tx_data,
  output logic [3:0]   sw_tx_ready,
  output logic         sw_tx_credit_valid,
  output logic [1:0]   sw_tx_credit_sublink,
  output logic [3:0]   sw_tx_credit_vc,
  output logic         sw_tx_place_valid,
  output logic [1:0]   sw_tx_place_sublink,
  output logic         sw_rx_valid,
  output logic [1:0]   sw_rx_sublink,
  output logic [3:0]   sw_rx_vc,
  output logic [511:0] sw_rx_data,
  input  logic         sw_rx_credit_valid,
  input  logic [1:0]   sw_rx_credit_sublink,
  input  logic [3:0]   sw_rx_credit_vc,
  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         occ_core_en,
  input  logic         occ_link_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic         core_clock;
  logic         link_clock;
  logic         cfg_clock;
  logic         core_reset;
  logic         link_reset;
  logic         cfg_reset;
  logic         core_down;
  logic         link_down;
  logic         core_retry_rst;
  logic         link_retry_rst;
  logic         core_pointer_clear;
  logic         link_pointer_clear;

  // configuration
  logic         soft_restart;
  logic [1:0]   cfg_link_mode;
  logic [1:0]   link_domain_mode;
  logic [7:0]   cfg_rx_buffers;
  logic [15:0]  cfg_replay_timeout;
  logic [15:0]  cfg_refresh_interval;

  // switch retiming to core
  logic         tx_in_valid;
  logic [1:0]   tx_in_sublink;
  logic [3:0]   tx_in_vc;
  logic [431:0] tx_in_payload;
  logic [3:0]   tx_ready;
  logic         tx_credit_valid;
  logic [1:0]   tx_credit_sublink;
  logic [3:0]   tx_credit_vc;
  logic         tx_place_valid;
  logic [1:0]   tx_place_sublink;
  logic         rx_out_valid;
  logic [1:0]   rx_out_sublink;
  logic [3:0]   rx_out_vc;
  logic [431:0] rx_out_payload;
  logic         rx_credit_valid;
  logic [1:0]   rx_credit_sublink;
  logic [3:0]   rx_credit_vc;

  // core to link
  logic         tx_fifo_write;
  logic [1:0]   tx_fifo_sublink;
  logic [511:0] tx_fifo_entry;
  logic [27:0]  tx_fifo_free;
  logic         rx_fifo_ready;
  logic         rx_fifo_read;
  logic         rx_fifo_data_valid;
  logic [482:0] rx_fifo_data;
  logic [47:0]  link_ack;
  logic [3:0]   link_nack;
  logic [15:0]  link_epoch;

  // core to registers
  logic [7:0]   status_state;
  logic [3:0]   status_drop;
  logic [15:0]  status_epoch;
  logic [15:0]  status_served_epoch;
  logic [47:0]  status_next_seq;
  logic [47:0]  status_oldest;
  logic [47:0]  status_expected;
  logic [51:0]  status_occupancy;
  logic [31:0]  event_pulse;
  logic [3:0]   restart_pulse;
  logic         bank_request;
  logic [1:0]   bank_select;
  logic [5:0]   bank_index;
  logic         bank_acknowledge;
  logic [31:0]  bank_data;

  // register handshake
  logic         register_request;
  logic         register_cancel;
  logic         register_write;
  logic [15:0]  register_address;
  logic [15:0]  register_wdata;
  logic         register_acknowledge;
  logic [31:0]  register_rdata;
  logic         register_error;
  logic         register_ready;

  // ==========================================================================
  // Clocking
  // ==========================================================================

  llr_occ u_core_occ (
    .fast_clk       (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_enable (occ_core_en),
    .clock_out      (core_clock)
  );

  llr_occ u_link_occ (
    .fast_clk       (link_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_enable (occ_link_en),
    .clock_out      (link_clock)
  );

  llr_cfg_clock_mux u_cfg_clock_mux (
    .cfg_clk   (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (cfg_clock)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  llr_reset_sync u_core_reset_sync (
    .clk     (core_clock),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  llr_reset_sync u_link_reset_sync (
    .clk     (link_clock),
    .reset_n (link_rst_n),
    .reset   (link_reset)
  );

  llr_reset_sync u_cfg_reset_sync (
    .clk     (cfg_clock),
    .reset_n (cfg_rst_n),
    .reset   (cfg_reset)
  );

  llr_domain_reset u_core_domain_reset (
    .clk           (core_clock),
    .rst           (core_reset),
    .restart       (soft_restart),
    .other_down    (link_down),
    .down          (core_down),
    .retry_rst     (core_retry_rst),
    .pointer_clear (core_pointer_clear)
  );

  llr_domain_reset u_link_domain_reset (
    .clk           (link_clock),
    .rst           (link_reset),
    .restart       (1'b0),
    .other_down    (core_down),
    .down          (link_down),
    .retry_rst     (link_retry_rst),
    .pointer_clear (link_pointer_clear)
  );

  // The two mode bits change only inside a soft restart, while the link
  // domain is held in retry reset, so they may be synchronized bit by bit.
  llr_sync #(
    .WIDTH (2)
  ) u_link_mode_sync (
    .clk      (link_clock),
    .async_in (cfg_link_mode),
    .sync_out (link_domain_mode)
  );

  // ==========================================================================
  // Switch side
  // ==========================================================================

  // Reset by the core_clk reset alone. A retry reset must not drop a
  // delivered flit or a freed buffer in flight, or the occupancy would never
  // return to zero.
  llr_switch_retime #(
    .STAGES (SWITCH_STAGES)
  ) u_switch (
    .clk                  (core_clock),
    .rst                  (core_reset),
    .scan_enable          (scan_en),
    .sw_tx_valid          (sw_tx_valid),
    .sw_tx_sublink        (sw_tx_sublink),
    .sw_tx_vc             (sw_tx_vc),
    .sw_tx_payload        (sw_tx_data[431:0]),
    .sw_tx_ready          (sw_tx_ready),
    .sw_tx_credit_valid   (sw_tx_credit_valid),
    .sw_tx_credit_sublink (sw_tx_credit_sublink),
    .sw_tx_credit_vc      (sw_tx_credit_vc),
    .sw_tx_place_valid    (sw_tx_place_valid),
    .sw_tx_place_sublink  (sw_tx_place_sublink),
    .sw_rx_valid          (sw_rx_valid),
    .sw_rx_sublink        (sw_rx_sublink),
    .sw_rx_vc             (sw_rx_vc),
    .sw_rx_payload        (sw_rx_data[431:0]),
    .sw_rx_credit_valid   (sw_rx_credit_valid),
    .sw_rx_credit_sublink (sw_rx_credit_sublink),
    .sw_rx_credit_vc      (sw_rx_credit_vc),
    .tx_in_valid          (tx_in_valid),
    .tx_in_sublink        (tx_in_sublink),
    .tx_in_vc             (tx_in_vc),
    .tx_in_payload        (tx_in_payload),
    .tx_ready             (tx_ready),
    .tx_credit_valid      (tx_credit_valid),
    .tx_credit_sublink    (tx_credit_sublink),
    .tx_credit_vc         (tx_credit_vc),
    .tx_place_valid       (tx_place_valid),
    .tx_place_sublink     (tx_place_sublink),
    .rx_out_valid         (rx_out_valid),
    .rx_out_sublink       (rx_out_sublink),
    .rx_out_vc            (rx_out_vc),
    .rx_out_payload       (rx_out_payload),
    .rx_credit_valid      (rx_credit_valid),
    .rx_credit_sublink    (rx_credit_sublink),
    .rx_credit_vc         (rx_credit_vc)
  );

  // link-layer bytes of the switch flit
  assign sw_rx_data[511:432] = '0;

  // ==========================================================================
  // Retry core
  // ==========================================================================

  llr_core #(
    .SWITCH_STAGES (SWITCH_STAGES)
  ) u_core (
    .clk                  (core_clock),
    .rst                  (core_retry_rst),
    .core_clock_rst       (core_reset),
    .scan_enable          (scan_en),
    .cfg_link_mode        (cfg_link_mode),
    .cfg_rx_buffers       (cfg_rx_buffers),
    .cfg_replay_timeout   (cfg_replay_timeout),
    .cfg_refresh_interval (cfg_refresh_interval),
    .tx_in_valid          (tx_in_valid),
    .tx_in_sublink        (tx_in_sublink),
    .tx_in_vc             (tx_in_vc),
    .tx_in_payload        (tx_in_payload),
    .tx_ready             (tx_ready),
    .tx_credit_valid      (tx_credit_valid),
    .tx_credit_sublink    (tx_credit_sublink),
    .tx_credit_vc         (tx_credit_vc),
    .tx_place_valid       (tx_place_valid),
    .tx_place_sublink     (tx_place_sublink),
    .rx_out_valid         (rx_out_valid),
    .rx_out_sublink       (rx_out_sublink),
    .rx_out_vc            (rx_out_vc),
    .rx_out_payload       (rx_out_payload),
    .rx_credit_valid      (rx_credit_valid),
    .rx_credit_sublink    (rx_credit_sublink),
    .rx_credit_vc         (rx_credit_vc),
    .tx_fifo_write        (tx_fifo_write),
    .tx_fifo_sublink      (tx_fifo_sublink),
    .tx_fifo_entry        (tx_fifo_entry),
    .tx_fifo_free         (tx_fifo_free),
    .rx_fifo_ready        (rx_fifo_ready),
    .rx_fifo_read         (rx_fifo_read),
    .rx_fifo_data_valid   (rx_fifo_data_valid),
    .rx_fifo_data         (rx_fifo_data),
    .link_ack             (link_ack),
    .link_nack            (link_nack),
    .link_epoch           (link_epoch),
    .status_state         (status_state),
    .status_drop          (status_drop),
    .status_epoch         (status_epoch),
    .status_served_epoch  (status_served_epoch),
    .status_next_seq      (status_next_seq),
    .status_oldest        (status_oldest),
    .status_expected      (status_expected),
    .status_occupancy     (status_occupancy),
    .event_pulse          (event_pulse),
    .restart_pulse        (restart_pulse),
    .bank_request         (bank_request),
    .bank_select          (bank_select),
    .bank_index           (bank_index),
    .bank_acknowledge     (bank_acknowledge),
    .bank_data            (bank_data)
  );

  // ==========================================================================
  // Link side
  // ==========================================================================

  llr_link u_link (
    .link_clk           (link_clock),
    .link_rst           (link_retry_rst),
    .link_pointer_clear (link_pointer_clear),
    .link_mode          (link_domain_mode),
    .scan_enable        (scan_en),
    .pcs_rx_valid       (pcs_rx_valid),
    .pcs_rx_sublink     (pcs_rx_sublink),
    .pcs_rx_data        (pcs_rx_data),
    .pcs_tx_valid       (pcs_tx_valid),
    .pcs_tx_sublink     (pcs_tx_sublink),
    .pcs_tx_data        (pcs_tx_data),
    .core_clk           (core_clock),
    .core_rst           (core_retry_rst),
    .core_pointer_clear (core_pointer_clear),
    .core_link_mode     (cfg_link_mode),
    .tx_fifo_write      (tx_fifo_write),
    .tx_fifo_sublink    (tx_fifo_sublink),
    .tx_fifo_entry      (tx_fifo_entry),
    .tx_fifo_free       (tx_fifo_free),
    .rx_fifo_ready      (rx_fifo_ready),
    .rx_fifo_read       (rx_fifo_read),
    .rx_fifo_data_valid (rx_fifo_data_valid),
    .rx_fifo_data       (rx_fifo_data),
    .link_ack           (link_ack),
    .link_nack          (link_nack),
    .link_epoch         (link_epoch)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  llr_regs_cfg u_regs_cfg (
    .clk             (cfg_clock),
    .rst             (cfg_reset),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata),
    .request         (register_request),
    .request_cancel  (register_cancel),
    .request_write   (register_write),
    .request_address (register_address),
    .request_wdata   (register_wdata),
    .acknowledge     (register_acknowledge),
    .response_data   (register_rdata),
    .response_error  (register_error),
    .core_ready      (register_ready)
  );

  llr_regs u_regs (
    .clk                  (core_clock),
    .rst                  (core_reset),
    .request              (register_request),
    .request_cancel       (register_cancel),
    .request_write        (register_write),
    .request_address      (register_address),
    .request_wdata        (register_wdata),
    .acknowledge          (register_acknowledge),
    .response_data        (register_rdata),
    .response_error       (register_error),
    .ready                (register_ready),
    .cfg_link_mode        (cfg_link_mode),
    .cfg_rx_buffers       (cfg_rx_buffers),
    .cfg_replay_timeout   (cfg_replay_timeout),
    .cfg_refresh_interval (cfg_refresh_interval),
    .soft_restart         (soft_restart),
    .status_state         (status_state),
    .status_drop          (status_drop),
    .status_tx_ready      (sw_tx_ready),
    .status_epoch         (status_epoch),
    .status_served_epoch  (status_served_epoch),
    .status_next_seq      (status_next_seq),
    .status_oldest        (status_oldest),
    .status_expected      (status_expected),
    .status_occupancy     (status_occupancy),
    .event_pulse          (event_pulse),
    .restart_pulse        (restart_pulse),
    .bank_request         (bank_request),
    .bank_select          (bank_select),
    .bank_index           (bank_index),
    .bank_acknowledge     (bank_acknowledge),
    .bank_data            (bank_data)
  );

endmodule
