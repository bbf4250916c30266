// ============================================================================
// llr_core_rx.sv : retry core receive half
// ============================================================================

module llr_core_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_clock_rst,
  input  logic         scan_enable,
  input  logic [1:0]   cfg_link_mode,
  // rx crossing FIFO
  input  logic         rx_fifo_ready,
  output logic         rx_fifo_read,
  input  logic         rx_fifo_data_valid,
  input  logic [482:0] rx_fifo_data,
  // switch rx
  output logic         rx_out_valid,
  output logic [1:0]   rx_out_sublink,
  output logic [3:0]   rx_out_vc,
  output logic [431:0] rx_out_payload,
  input  logic         rx_credit_valid,
  input  logic [1:0]   rx_credit_sublink,
  input  logic [3:0]   rx_credit_vc,
  // to the transmit half
  output logic [7:0]   sublink_state,
  output logic [31:0]  local_tag,
  output logic [31:0]  peer_tag,
  output logic [3:0]   restart,
  output logic         peer_valid,
  output logic [1:0]   peer_sublink,
  output logic [11:0]  peer_ack,
  output logic         peer_nack,
  output logic [3:0]   peer_epoch,
  output logic         limit_valid,
  output logic [1:0]   limit_sublink,
  output logic [3:0]   limit_vc,
  output logic [8:0]   limit_delta,
  // receive records
  output logic [47:0]  expected,
  output logic [3:0]   drop,
  output logic [15:0]  epoch,
  output logic [51:0]  occupancy,
  // events
  output logic [3:0]   event_crc_error,
  output logic [3:0]   event_seq_error,
  output logic [3:0]   event_credit_ignored,
  output logic [3:0]   event_rx_discarded,
  // register port, banks 0 and 3
  input  logic         bank_request,
  input  logic [1:0]   bank_select,
  input  logic [5:0]   bank_index,
  output logic         bank_acknowledge,
  output logic [31:0]  bank_data
);

  localparam logic [1:0] STATE_INIT  = 2'd0;
  localparam logic [1:0] STATE_ACKED = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd3;

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_CONTROL  = 2'd1;
  localparam logic [1:0] KIND_INIT     = 2'd2;
  localparam logic [1:0] KIND_INIT_ACK = 2'd3;

  // FIFO entry
  logic [1:0]   entry_sublink;
  logic [1:0]   entry_kind;
  logic         entry_active;

  // decode stage
  logic [3:0]   flit_here;
  logic         flit_good;
  logic         flit_active;
  logic         flit_is_data;
  logic         flit_is_control;
  logic         flit_is_init;
  logic         flit_is_init_ack;
  logic [1:0]   flit_sublink;
  logic [3:0]   flit_vc;
  logic [11:0]  flit_seq;
  logic [11:0]  flit_ack;
  logic         flit_nack;
  logic [3:0]   flit_epoch;
  logic [3:0]   flit_cr_vc;
  logic [8:0]   flit_cr_count;
  logic         flit_payload_clk;
  logic [431:0] flit_payload;
  logic [7:0]   flit_tag;
  logic [7:0]   flit_echo;

  // rx check, one bit per sublink
  logic         rst_delayed;
  logic         reset_release;
  logic [3:0]   live;
  logic [3:0]   accepted;
  logic [3:0]   in_init;
  logic [3:0]   in_acked;
  logic [3:0]   in_run;
  logic [3:0]   echo_own;
  logic [3:0]   tag_same;
  logic [3:0]   init_request;
  logic [3:0]   enter_run;
  logic [3:0]   restart_now;
  logic [3:0]   take_tag;
  logic [3:0]   foreign_ack;
  logic [3:0]   take_header;
  logic [3:0]   in_order;
  logic [3:0]   deliver_here;
  logic [3:0]   gap;
  logic [3:0]   crc_error;
  logic [3:0]   discard;

  // rx check, shared
  logic [11:0]  selected_expected;
  logic [11:0]  sequence_distance;
  logic         sequence_ahead;
  logic         header_taken;
  logic         deliver;

  // context banks
  logic [3:0]   limit_clear;
  logic [8:0]   limit_stored;
  logic [8:0]   limit_difference;
  logic         limit_ahead;
  logic [31:0]  delivered_next;
  logic         limit_equal;
  logic         limit_borrow;
  logic         limit_update;
  logic         limit_register_acknowledge;
  logic [8:0]   limit_register_data;
  logic [31:0]  delivered_count;
  logic         delivered_register_acknowledge;
  logic [31:0]  delivered_register_data;

  // outputs
  logic [1:0]   result_sublink;
  logic         out_payload_clk;

  // ==========================================================================
  // FIFO read and decode stage
  // ==========================================================================

  // The core side drains the FIFO faster than the link side fills it, so
  // every ready entry is read.
  assign rx_fifo_read = rx_fifo_ready;

  assign entry_sublink = rx_fifo_data[481:480];
  assign entry_kind    = rx_fifo_data[433:432];

  always_comb begin
    case (cfg_link_mode)
      2'd0:    entry_active = entry_sublink == 2'd0;
      2'd1:    entry_active = !entry_sublink[1];
      default: entry_active = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_here <= '0;
    end else begin
      flit_here <= {4{rx_fifo_data_valid}} & (4'd1 << entry_sublink);
    end
  end

  // header fields
  // Tag and echo are registered here as well as in the payload, so that
  // their copies sit beside the state machines and not by the east edge.
  always_ff @(posedge clk) begin
    flit_good        <= rx_fifo_data[482];
    flit_sublink     <= entry_sublink;
    flit_active      <= entry_active;
    flit_is_data     <= entry_kind == KIND_DATA;
    flit_is_control  <= entry_kind == KIND_CONTROL;
    flit_is_init     <= entry_kind == KIND_INIT;
    flit_is_init_ack <= entry_kind == KIND_INIT_ACK;
    flit_vc          <= rx_fifo_data[437:434];
    flit_seq         <= rx_fifo_data[449:438];
    flit_ack         <= rx_fifo_data[461:450];
    flit_nack        <= rx_fifo_data[462];
    flit_epoch       <= rx_fifo_data[466:463];
    flit_cr_vc       <= rx_fifo_data[470:467];
    flit_cr_count    <= rx_fifo_data[479:471];
    flit_tag         <= rx_fifo_data[7:0];
    flit_echo        <= rx_fifo_data[15:8];
  end

  // payload
  llr_clock_gate u_flit_payload_gate (
    .clk         (clk),
    .enable      (rx_fifo_data_valid),
    .test_enable (scan_enable),
    .gated_clk   (flit_payload_clk)
  );

  always_ff @(posedge flit_payload_clk) begin
    flit_payload <= rx_fifo_data[431:0];
  end


  // ==========================================================================
  // Rx check and sublink records
  // ==========================================================================

  // Each sublink tests the flit against its own records, so no record mux
  // lies ahead of the in-order test and the state update. A bad CRC leaves
  // only the sublink trustworthy, which comes from the PCS, not the flit.
  always_ff @(posedge clk) begin
    rst_delayed <= rst;
  end

  assign reset_release = rst_delayed && !rst;

  for (genvar s = 0; s < 4; s++) begin : g_sublink
    assign live[s]     = flit_here[s] && !rst;
    assign accepted[s] = live[s] && flit_good && flit_active;

    assign in_init[s]  = sublink_state[2*s +: 2] == STATE_INIT;
    assign in_acked[s] = sublink_state[2*s +: 2] == STATE_ACKED;
    assign in_run[s]   = sublink_state[2*s +: 2] == STATE_RUN;
    assign echo_own[s] = flit_echo == local_tag[8*s +: 8];
    assign tag_same[s] = flit_tag == peer_tag[8*s +: 8];

    // state transitions
    assign init_request[s] = accepted[s] && in_init[s]
                             && (flit_is_init || (flit_is_init_ack && echo_own[s]));
    assign enter_run[s]    = accepted[s] && in_acked[s]
                             && (flit_is_init_ack || flit_is_control) && echo_own[s];
    assign restart_now[s]  = accepted[s] && in_run[s]
                             && (flit_is_init || ((flit_is_init_ack || flit_is_control) && !tag_same[s]));
    assign foreign_ack[s]  = accepted[s] && in_acked[s] && flit_is_init_ack
                             && !echo_own[s] && !tag_same[s];
    assign take_tag[s]     = (accepted[s] && flit_is_init) || init_request[s] || enter_run[s]
                             || restart_now[s] || foreign_ack[s];
    assign take_header[s]  = accepted[s] && in_run[s]
                             && (flit_is_data || (flit_is_control && tag_same[s]));

    // sequence check
    assign in_order[s]     = flit_seq == expected[12*s +: 12];
    assign deliver_here[s] = take_header[s] && flit_is_data && in_order[s];
    assign gap[s]          = take_header[s] && flit_is_data && sequence_ahead && !drop[s];
    assign crc_error[s]    = live[s] && !flit_good && in_run[s];

    // Every good flit that neither moves the state machine nor carries
    // header fields is counted, inactive sublinks included.
    assign discard[s] = live[s] && flit_good && !take_tag[s] && !take_header[s];

    llr_sublink_state u_state (
      .clk             (clk),
      .rst             (rst),
      .core_clock_rst  (core_clock_rst),
      .reset_release   (reset_release),
      .init_request    (init_request[s]),
      .enter_run       (enter_run[s]),
      .restart_request (restart_now[s]),
      .take_tag        (take_tag[s]),
      .flit_tag        (flit_tag),
      .deliver         (deliver_here[s]),
      .drop_raise      (crc_error[s] || gap[s]),
      .occupancy_up    (rx_out_valid && rx_out_sublink == 2'(s)),
      .occupancy_down  (rx_credit_valid && rx_credit_sublink == 2'(s)),
      .state           (sublink_state[2*s +: 2]),
      .expected        (expected[12*s +: 12]),
      .drop            (drop[s]),
      .epoch           (epoch[4*s +: 4]),
      .local_tag       (local_tag[8*s +: 8]),
      .peer_tag        (peer_tag[8*s +: 8]),
      .occupancy       (occupancy[13*s +: 13])
    );
  end

  // ahead of the expected number
  always_comb begin
    selected_expected = '0;
    for (int s = 0; s < 4; s++) begin
      selected_expected = selected_expected | (expected[12*s +: 12] & {12{flit_here[s]}});
    end
  end

  assign sequence_distance = flit_seq - selected_expected;
  assign sequence_ahead    = sequence_distance != 12'd0 && !sequence_distance[11];

  assign header_taken = |take_header;
  assign deliver      = |deliver_here;

  // ==========================================================================
  // Context banks
  // ==========================================================================

  // tx-limit
  assign limit_clear = {4{rst}} | restart_now;

  llr_context_bank #(
    .WIDTH (9)
  ) u_limit_bank (
    .clk                  (clk),
    .rst                  (core_clock_rst),
    .clear                (limit_clear),
    .read_enable          (rx_fifo_data_valid),
    .read_address         ({entry_sublink, rx_fifo_data[470:467]}),
    .update_enable        (limit_update),
    .update_address       ({flit_sublink, flit_cr_vc}),
    .update_data          (flit_cr_count),
    .current              (limit_stored),
    .register_request     (bank_request && bank_select == 2'd0),
    .register_address     (bank_index),
    .register_acknowledge (limit_register_acknowledge),
    .register_data        (limit_register_data)
  );

  // two-level compare, kept out of the adder mapping
  function automatic logic less_than_4(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] less;
    logic [3:0] equal;
    less  = ~a & b;
    equal = ~(a ^ b);
    return less[3]
           | (equal[3] & less[2])
           | (equal[3] & equal[2] & less[1])
           | (equal[3] & equal[2] & equal[1] & less[0]);
  endfunction

  function automatic logic less_than_8(input logic [7:0] a, input logic [7:0] b);
    return less_than_4(a[7:4], b[7:4]) | ((a[7:4] == b[7:4]) & less_than_4(a[3:0], b[3:0]));
  endfunction

  // The ahead test drives the bank's write enable inside the one-cycle
  // update, so it is built as a flat compare rather than from the sign of
  // the difference: ahead means unequal, with the top bits differing
  // exactly when the low eight bits borrow.
  assign limit_difference = flit_cr_count - limit_stored;
  assign limit_equal      = flit_cr_count == limit_stored;
  assign limit_borrow     = less_than_8(flit_cr_count[7:0], limit_stored[7:0]);
  assign limit_ahead      = !limit_equal && (limit_borrow == (flit_cr_count[8] ^ limit_stored[8]));
  assign limit_update     = header_taken && limit_ahead;

  // rx-delivered

  llr_increment #(
    .WIDTH (32)
  ) u_delivered_increment (
    .value  (delivered_count),
    .result (delivered_next)
  );

  llr_context_bank #(
    .WIDTH (32)
  ) u_delivered_bank (
    .clk                  (clk),
    .rst                  (core_clock_rst),
    .clear                ({4{core_clock_rst}}),
    .read_enable          (rx_fifo_data_valid),
    .read_address         ({entry_sublink, rx_fifo_data[437:434]}),
    .update_enable        (deliver),
    .update_address       ({flit_sublink, flit_vc}),
    .update_data          (delivered_next),
    .current              (delivered_count),
    .register_request     (bank_request && bank_select == 2'd3),
    .register_address     (bank_index),
    .register_acknowledge (delivered_register_acknowledge),
    .register_data        (delivered_register_data)
  );

  assign bank_acknowledge = limit_register_acknowledge || delivered_register_acknowledge;
  assign bank_data        = limit_register_acknowledge ? 32'(limit_register_data)
                                                       : delivered_register_data;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_out_valid         <= 1'b0;
      peer_valid           <= 1'b0;
      limit_valid          <= 1'b0;
      restart              <= '0;
      event_crc_error      <= '0;
      event_seq_error      <= '0;
      event_credit_ignored <= '0;
      event_rx_discarded   <= '0;
    end else begin
      rx_out_valid         <= deliver;
      peer_valid           <= header_taken;
      limit_valid          <= limit_update;
      restart              <= restart_now;
      event_crc_error      <= crc_error;
      event_seq_error      <= gap;
      event_credit_ignored <= take_header & {4{limit_difference[8]}};
      event_rx_discarded   <= discard;
    end
  end

  always_ff @(posedge clk) begin
    result_sublink <= flit_sublink;
    rx_out_vc      <= flit_vc;
    peer_ack       <= flit_ack;
    peer_nack      <= flit_nack;
    peer_epoch     <= flit_epoch;
    limit_vc       <= flit_cr_vc;
    limit_delta    <= limit_difference;
  end

  assign rx_out_sublink = result_sublink;
  assign peer_sublink   = result_sublink;
  assign limit_sublink  = result_sublink;

  // delivered payload
  // The gate opens for every flit in the check stage, not only for
  // delivered ones, so that its enable comes straight from a register.
  // Taken from the sublink decisions, it missed the gate's setup by 300 ps
  // once the gate was clocked early enough to balance its registers.
  llr_clock_gate u_out_payload_gate (
    .clk         (clk),
    .enable      (|flit_here),
    .test_enable (scan_enable),
    .gated_clk   (out_payload_clk)
  );

  always_ff @(posedge out_payload_clk) begin
    rx_out_payload <= flit_payload;
  end

endmodule
