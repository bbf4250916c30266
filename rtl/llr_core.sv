// ============================================================================
// llr_core.sv : retry core, transmit and receive halves
// ============================================================================

module llr_core #(
  parameter int SWITCH_STAGES = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_clock_rst,
  input  logic         scan_enable,
  input  logic [1:0]   cfg_link_mode,
  input  logic [7:0]   cfg_rx_buffers,
  input  logic [15:0]  cfg_replay_timeout,
  input  logic [15:0]  cfg_refresh_interval,
  // switch tx, after the input retiming stages
  input  logic         tx_in_valid,
  input  logic [1:0]   tx_in_sublink,
  input  logic [3:0]   tx_in_vc,
  input  logic [431:0] tx_in_payload,
  output logic [3:0]   tx_ready,
  output logic         tx_credit_valid,
  output logic [1:0]   tx_credit_sublink,
  output logic [3:0]   tx_credit_vc,
  output logic         tx_place_valid,
  output logic [1:0]   tx_place_sublink,
  // switch rx, before the output retiming stages
  output logic         rx_out_valid,
  output logic [1:0]   rx_out_sublink,
  output logic [3:0]   rx_out_vc,
  output logic [431:0] rx_out_payload,
  input  logic         rx_credit_valid,
  input  logic [1:0]   rx_credit_sublink,
  input  logic [3:0]   rx_credit_vc,
  // crossing FIFOs and ACK crossing
  output logic         tx_fifo_write,
  output logic [1:0]   tx_fifo_sublink,
  output logic [511:0] tx_fifo_entry,
  input  logic [27:0]  tx_fifo_free,
  input  logic         rx_fifo_ready,
  output logic         rx_fifo_read,
  input  logic         rx_fifo_data_valid,
  input  logic [482:0] rx_fifo_data,
  output logic [47:0]  link_ack,
  output logic [3:0]   link_nack,
  output logic [15:0]  link_epoch,
  // register file
  output logic [7:0]   status_state,
  output logic [3:0]   status_drop,
  output logic [15:0]  status_epoch,
  output logic [15:0]  status_served_epoch,
  output logic [47:0]  status_next_seq,
  output logic [47:0]  status_oldest,
  output logic [47:0]  status_expected,
  output logic [51:0]  status_occupancy,
  output logic [31:0]  event_pulse,
  output logic [3:0]   restart_pulse,
  input  logic         bank_request,
  input  logic [1:0]   bank_select,
  input  logic [5:0]   bank_index,
  output logic         bank_acknowledge,
  output logic [31:0]  bank_data
);

  // sublink records
  logic [7:0]   sublink_state;
  logic [31:0]  local_tag;
  logic [31:0]  peer_tag;
  logic [3:0]   restart;
  logic [47:0]  expected;
  logic [3:0]   drop;
  logic [15:0]  epoch;
  logic [51:0]  occupancy;

  // received header fields
  logic         peer_valid;
  logic [1:0]   peer_sublink;
  logic [11:0]  peer_ack;
  logic         peer_nack;
  logic [3:0]   peer_epoch;
  logic         limit_valid;
  logic [1:0]   limit_sublink;
  logic [3:0]   limit_vc;
  logic [8:0]   limit_delta;

  // events
  logic [3:0]   event_crc_error;
  logic [3:0]   event_seq_error;
  logic [3:0]   event_nack_replay;
  logic [3:0]   event_timer_replay;
  logic [3:0]   event_ack_ignored;
  logic [3:0]   event_credit_ignored;
  logic [3:0]   event_tx_discarded;
  logic [3:0]   event_rx_discarded;

  // bank port
  logic         tx_bank_request;
  logic         tx_bank_acknowledge;
  logic [31:0]  tx_bank_data;
  logic         rx_bank_request;
  logic         rx_bank_acknowledge;
  logic [31:0]  rx_bank_data;

  logic         rst_delayed;

  // ==========================================================================
  // Transmit half
  // ==========================================================================

  llr_core_tx #(
    .SWITCH_STAGES (SWITCH_STAGES)
  ) u_tx (
    .clk                  (clk),
    .rst                  (rst),
    .core_clock_rst       (core_clock_rst),
    .scan_enable          (scan_enable),
    .cfg_link_mode        (cfg_link_mode),
    .cfg_rx_buffers       (cfg_rx_buffers),
    .cfg_replay_timeout   (cfg_replay_timeout),
    .cfg_refresh_interval (cfg_refresh_interval),
    .sublink_state        (sublink_state),
    .local_tag            (local_tag),
    .peer_tag             (peer_tag),
    .restart              (restart),
    .peer_valid           (peer_valid),
    .peer_sublink         (peer_sublink),
    .peer_ack             (peer_ack),
    .peer_nack            (peer_nack),
    .peer_epoch           (peer_epoch),
    .limit_valid          (limit_valid),
    .limit_sublink        (limit_sublink),
    .limit_vc             (limit_vc),
    .limit_delta          (limit_delta),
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
    .rx_credit_valid      (rx_credit_valid),
    .rx_credit_sublink    (rx_credit_sublink),
    .rx_credit_vc         (rx_credit_vc),
    .tx_fifo_write        (tx_fifo_write),
    .tx_fifo_sublink      (tx_fifo_sublink),
    .tx_fifo_entry        (tx_fifo_entry),
    .tx_fifo_free         (tx_fifo_free),
    .next_seq             (status_next_seq),
    .oldest               (status_oldest),
    .served_epoch         (status_served_epoch),
    .event_nack_replay    (event_nack_replay),
    .event_timer_replay   (event_timer_replay),
    .event_ack_ignored    (event_ack_ignored),
    .event_tx_discarded   (event_tx_discarded),
    .bank_request         (tx_bank_request),
    .bank_select          (bank_select),
    .bank_index           (bank_index),
    .bank_acknowledge     (tx_bank_acknowledge),
    .bank_data            (tx_bank_data)
  );

  // ==========================================================================
  // Receive half
  // ==========================================================================

  llr_core_rx u_rx (
    .clk                  (clk),
    .rst                  (rst),
    .core_clock_rst       (core_clock_rst),
    .scan_enable          (scan_enable),
    .cfg_link_mode        (cfg_link_mode),
    .rx_fifo_ready        (rx_fifo_ready),
    .rx_fifo_read         (rx_fifo_read),
    .rx_fifo_data_valid   (rx_fifo_data_valid),
    .rx_fifo_data         (rx_fifo_data),
    .rx_out_valid         (rx_out_valid),
    .rx_out_sublink       (rx_out_sublink),
    .rx_out_vc            (rx_out_vc),
    .rx_out_payload       (rx_out_payload),
    .rx_credit_valid      (rx_credit_valid),
    .rx_credit_sublink    (rx_credit_sublink),
    .rx_credit_vc         (rx_credit_vc),
    .sublink_state        (sublink_state),
    .local_tag            (local_tag),
    .peer_tag             (peer_tag),
    .restart              (restart),
    .peer_valid           (peer_valid),
    .peer_sublink         (peer_sublink),
    .peer_ack             (peer_ack),
    .peer_nack            (peer_nack),
    .peer_epoch           (peer_epoch),
    .limit_valid          (limit_valid),
    .limit_sublink        (limit_sublink),
    .limit_vc             (limit_vc),
    .limit_delta          (limit_delta),
    .expected             (expected),
    .drop                 (drop),
    .epoch                (epoch),
    .occupancy            (occupancy),
    .event_crc_error      (event_crc_error),
    .event_seq_error      (event_seq_error),
    .event_credit_ignored (event_credit_ignored),
    .event_rx_discarded   (event_rx_discarded),
    .bank_request         (rx_bank_request),
    .bank_select          (bank_select),
    .bank_index           (bank_index),
    .bank_acknowledge     (rx_bank_acknowledge),
    .bank_data            (rx_bank_data)
  );

  // ==========================================================================
  // ACK crossing and status
  // ==========================================================================

  assign link_ack   = expected;
  assign link_nack  = drop;
  assign link_epoch = epoch;

  assign status_state     = sublink_state;
  assign status_drop      = drop;
  assign status_epoch     = epoch;
  assign status_expected  = expected;
  assign status_occupancy = occupancy;

  // ==========================================================================
  // Events and restarts
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_event
    assign event_pulse[8*s +: 8] = {event_rx_discarded[s],
                                    event_tx_discarded[s],
                                    event_credit_ignored[s],
                                    event_ack_ignored[s],
                                    event_timer_replay[s],
                                    event_nack_replay[s],
                                    event_seq_error[s],
                                    event_crc_error[s]};
  end

  // A reset or a CTRL write restarts every sublink once, counted in the
  // first cycle after the retry reset falls.
  always_ff @(posedge clk) begin
    rst_delayed <= rst;
  end

  assign restart_pulse = restart | {4{rst_delayed && !rst}};

  // ==========================================================================
  // Bank port
  // ==========================================================================

  // banks 0 and 3 belong to the receive half, 1 and 2 to the transmit half
  assign rx_bank_request = bank_request && (bank_select == 2'd0 || bank_select == 2'd3);
  assign tx_bank_request = bank_request && (bank_select == 2'd1 || bank_select == 2'd2);

  assign bank_acknowledge = rx_bank_acknowledge || tx_bank_acknowledge;
  assign bank_data        = rx_bank_acknowledge ? rx_bank_data : tx_bank_data;

endmodule
