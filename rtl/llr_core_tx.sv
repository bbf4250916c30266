// ============================================================================
// llr_core_tx.sv : transmit half of the retry core
// ============================================================================

module llr_core_tx #(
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
  // receive half
  input  logic [7:0]   sublink_state,
  input  logic [31:0]  local_tag,
  input  logic [31:0]  peer_tag,
  input  logic [3:0]   restart,
  input  logic         peer_valid,
  input  logic [1:0]   peer_sublink,
  input  logic [11:0]  peer_ack,
  input  logic         peer_nack,
  input  logic [3:0]   peer_epoch,
  input  logic         limit_valid,
  input  logic [1:0]   limit_sublink,
  input  logic [3:0]   limit_vc,
  input  logic [8:0]   limit_delta,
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
  // freed switch receive buffers
  input  logic         rx_credit_valid,
  input  logic [1:0]   rx_credit_sublink,
  input  logic [3:0]   rx_credit_vc,
  // tx crossing FIFO
  output logic         tx_fifo_write,
  output logic [1:0]   tx_fifo_sublink,
  output logic [511:0] tx_fifo_entry,
  input  logic [27:0]  tx_fifo_free,
  // register file
  output logic [47:0]  next_seq,
  output logic [47:0]  oldest,
  output logic [15:0]  served_epoch,
  output logic [3:0]   event_nack_replay,
  output logic [3:0]   event_timer_replay,
  output logic [3:0]   event_ack_ignored,
  output logic [3:0]   event_tx_discarded,
  input  logic         bank_request,
  input  logic [1:0]   bank_select,
  input  logic [5:0]   bank_index,
  output logic         bank_acknowledge,
  output logic [31:0]  bank_data
);

  localparam logic [1:0] ACKED          = 2'd1;
  localparam logic [1:0] KIND_DATA      = 2'd0;
  localparam logic [1:0] KIND_CONTROL   = 2'd1;
  localparam logic [1:0] SOURCE_DIRECT  = 2'd0;
  localparam logic [1:0] SOURCE_COPY    = 2'd1;
  localparam logic [1:0] SOURCE_CONTROL = 2'd2;
  localparam logic [1:0] BANK_TX_SENT   = 2'd1;
  localparam logic [1:0] BANK_RX_FREED  = 2'd2;

  // link mode
  logic [1:0]   mode;
  logic [3:0]   active;
  logic [8:0]   window;
  logic [6:0]   partition_size;

  // sublink state
  logic [3:0]   run_now;
  logic [3:0]   ready_next;
  logic [7:0]   state_before;
  logic [3:0]   acked_entry;

  // credit grants
  logic [3:0]   vc_grant_next;
  logic [3:0]   place_grant_next;

  // registered peer fields
  logic         ack_valid;
  logic [1:0]   ack_sublink;
  logic [11:0]  ack_value;
  logic         ack_nack;
  logic [3:0]   ack_epoch;
  logic         credit_limit_valid;
  logic [1:0]   credit_limit_sublink;
  logic [3:0]   credit_limit_vc;
  logic [8:0]   credit_limit_delta;

  // sequence records
  logic [47:0]  send_seq;
  logic [3:0]   backlog;
  logic [3:0]   rewind;
  logic         advance_valid;
  logic [1:0]   advance_sublink;
  logic [8:0]   advance_distance;
  logic [3:0]   advance_from_block;
  logic [3:0]   advance_to_block;

  // write choice
  logic [3:0]   place_free;
  logic [3:0]   place_second;
  logic [3:0]   partition_empty;
  logic         accept;
  logic [3:0]   discard;
  logic [3:0]   data_open;
  logic         direct;
  logic [3:0]   read_request;
  logic [3:0]   read_ahead [4];
  logic [5:0]   read_order;
  logic [3:0]   read_grant;
  logic         read_any;
  logic         read;
  logic [1:0]   read_sublink;
  logic [3:0]   parked;
  logic         parked_fresh;
  logic         parked_any;
  logic         parked_drop;
  logic         parked_goes;
  logic [11:0]  parked_seq;
  logic         copy_parks;
  logic         copy;
  logic [1:0]   copy_sublink;
  logic [3:0]   control_request;
  logic [3:0]   control_grant;
  logic         control_any;
  logic         control;
  logic [1:0]   control_sublink;
  logic [3:0]   issue;
  logic [3:0]   written;
  logic [3:0]   header_due;
  logic [3:0]   pending_any;

  // accepted flit pipeline
  logic         accept1_valid;
  logic [1:0]   accept1_sublink;
  logic [8:0]   accept1_position;
  logic         accept_clock;
  logic [437:0] accept1_flit;
  logic         hold_clock;
  logic [437:0] held_flit;
  logic         write_pair;
  logic [3:0]   read_pair;
  logic [437:0] replay_data;
  logic         park1_valid;
  logic         park2_valid;
  logic         skid_clock;
  logic [437:0] skid_flit;
  logic [437:0] copy_flit;

  // tx FIFO write pipeline
  logic         write1_valid;
  logic [1:0]   write1_source;
  logic [1:0]   write1_sublink;
  logic [11:0]  write1_seq;
  logic         write1_parked;
  logic         consume_valid;
  logic [3:0]   credit_vc;
  logic [8:0]   credit_count;
  logic         capture_valid;
  logic [1:0]   capture_kind;
  logic [15:0]  capture_tags;
  logic         write2_valid;
  logic [1:0]   write2_source;
  logic         write2_parked;
  logic [1:0]   write2_sublink;
  logic [11:0]  write2_seq;
  logic [1:0]   write2_kind;
  logic [15:0]  write2_tags;
  logic [3:0]   write2_credit_vc;
  logic [8:0]   write2_credit_count;
  logic [431:0] entry_payload;
  logic [1:0]   entry_kind;
  logic [3:0]   entry_vc;

  // context banks
  logic         sent_read_taken;
  logic [31:0]  sent_read_data;
  logic         freed_read_taken;
  logic [31:0]  freed_read_data;
  logic         bank_from_freed;

  // Bit of read_order for sublinks low and high, set while low goes first.
  function automatic int order_bit(input int low, input int high);
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] one_hot);
    case (one_hot)
      4'b0010: return 2'd1;
      4'b0100: return 2'd2;
      4'b1000: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // ==========================================================================
  // Link mode
  // ==========================================================================

  // Taken only in rst, since a mode change always restarts the whole core.
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= cfg_link_mode;
    end
  end

  always_comb begin
    case (mode)
      2'd0: begin
        active         = 4'b0001;
        window         = 9'd480;
        partition_size = 7'd64;
      end
      2'd1: begin
        active         = 4'b0011;
        window         = 9'd224;
        partition_size = 7'd32;
      end
      default: begin
        active         = 4'b1111;
        window         = 9'd96;
        partition_size = 7'd16;
      end
    endcase
  end

  // ==========================================================================
  // Sublink state
  // ==========================================================================

  llr_tx_ready #(
    .SWITCH_STAGES (SWITCH_STAGES)
  ) u_ready (
    .clk           (clk),
    .rst           (rst),
    .active        (active),
    .sublink_state (sublink_state),
    .restart       (restart),
    .run_now       (run_now),
    .ready_next    (ready_next),
    .ready         (tx_ready)
  );

  // entry to ACKED
  always_ff @(posedge clk) begin
    if (rst) begin
      state_before <= '0;
    end else begin
      state_before <= sublink_state;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_entry
    assign acked_entry[s] = sublink_state[2*s +: 2] == ACKED && state_before[2*s +: 2] != ACKED;
  end

  // ==========================================================================
  // Peer fields
  // ==========================================================================

  // Fields that meet a restart of their sublink belong to the peer's last
  // life and are dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid          <= 1'b0;
      credit_limit_valid <= 1'b0;
    end else begin
      ack_valid          <= peer_valid && !restart[peer_sublink];
      credit_limit_valid <= limit_valid && !restart[limit_sublink];
    end
    ack_sublink          <= peer_sublink;
    ack_value            <= peer_ack;
    ack_nack             <= peer_nack;
    ack_epoch            <= peer_epoch;
    credit_limit_sublink <= limit_sublink;
    credit_limit_vc      <= limit_vc;
    credit_limit_delta   <= limit_delta;
  end

  // ==========================================================================
  // Sequence records
  // ==========================================================================

  llr_tx_sequence u_sequence (
    .clk                (clk),
    .rst                (rst),
    .restart            (restart),
    .cfg_replay_timeout (cfg_replay_timeout),
    .accept_valid       (accept),
    .accept_sublink     (tx_in_sublink),
    .issue              (issue),
    .parked             (parked),
    .ack_valid          (ack_valid),
    .ack_sublink        (ack_sublink),
    .ack_value          (ack_value),
    .ack_nack           (ack_nack),
    .ack_epoch          (ack_epoch),
    .next_seq           (next_seq),
    .oldest             (oldest),
    .send_seq           (send_seq),
    .served_epoch       (served_epoch),
    .backlog            (backlog),
    .rewind             (rewind),
    .advance_valid      (advance_valid),
    .advance_sublink    (advance_sublink),
    .advance_distance   (advance_distance),
    .advance_from_block (advance_from_block),
    .advance_to_block   (advance_to_block),
    .event_ack_ignored  (event_ack_ignored),
    .event_nack_replay  (event_nack_replay),
    .event_timer_replay (event_timer_replay)
  );

  // ==========================================================================
  // Credit grants
  // ==========================================================================

  // A sublink whose window is full has no place left, so a VC credit for it
  // would only wait at the switch while other sublinks lose the grant port.
  // The rule acts through the registered eligibility mask, so one credit can
  // still leave in the cycle after the window fills.
  for (genvar s = 0; s < 4; s++) begin : g_window
    logic [8:0] filled;

    assign filled           = next_seq[12*s +: 9] - oldest[12*s +: 9];
    assign vc_grant_next[s] = ready_next[s] && filled != window;
  end

  // Place credits pause while an accepted flit of the sublink waits for the
  // replay reader. Otherwise a switch that sends faster than the link drains
  // keeps the backlog full, each new flit takes a write cycle from the
  // reader's pair, and the sublink never gets back to the direct path.
  assign place_grant_next = ready_next & ~backlog;

  llr_grant_credits #(
    .ENTRIES (64)
  ) u_vc_credits (
    .clk             (clk),
    .rst             (rst),
    .initial_balance (9'd0),
    .clear           ({{16{restart[3]}}, {16{restart[2]}}, {16{restart[1]}}, {16{restart[0]}}}),
    .open_now        ({{16{run_now[3]}}, {16{run_now[2]}}, {16{run_now[1]}}, {16{run_now[0]}}}),
    .open_next       ({{16{vc_grant_next[3]}}, {16{vc_grant_next[2]}}, {16{vc_grant_next[1]}},
                       {16{vc_grant_next[0]}}}),
    .add_valid       (credit_limit_valid),
    .add_index       ({credit_limit_sublink, credit_limit_vc}),
    .add_amount      (credit_limit_delta),
    .grant_valid     (tx_credit_valid),
    .grant_index     ({tx_credit_sublink, tx_credit_vc})
  );

  llr_grant_credits #(
    .ENTRIES (4)
  ) u_place_credits (
    .clk             (clk),
    .rst             (rst),
    .initial_balance (window),
    .clear           (restart),
    .open_now        (run_now),
    .open_next       (place_grant_next),
    .add_valid       (advance_valid),
    .add_index       (advance_sublink),
    .add_amount      (advance_distance),
    .grant_valid     (tx_place_valid),
    .grant_index     (tx_place_sublink)
  );

  // ==========================================================================
  // Tx FIFO places
  // ==========================================================================

  // tx_fifo_free counts a write from the cycle after it, so the writes of
  // both pipeline stages are still to be taken off. A second place lets a
  // sublink read again in the cycle in which its parked copy leaves.
  for (genvar s = 0; s < 4; s++) begin : g_places
    logic [6:0] free;
    logic       queued_first;
    logic       queued_second;

    assign free          = tx_fifo_free[7*s +: 7];
    assign queued_first  = write1_valid && write1_sublink == 2'(s);
    assign queued_second = write2_valid && write2_sublink == 2'(s);

    always_comb begin
      case ({queued_first, queued_second})
        2'b00: begin
          place_free[s]   = free != 7'd0;
          place_second[s] = free > 7'd1;
        end
        2'b11: begin
          place_free[s]   = free > 7'd2;
          place_second[s] = free > 7'd3;
        end
        default: begin
          place_free[s]   = free > 7'd1;
          place_second[s] = free > 7'd2;
        end
      endcase
    end

    assign partition_empty[s] = active[s] && free == partition_size && !queued_first && !queued_second;
  end

  // ==========================================================================
  // Write choice
  // ==========================================================================

  // accept or discard
  assign accept = tx_in_valid && !rst && tx_ready[tx_in_sublink] && !restart[tx_in_sublink];

  for (genvar s = 0; s < 4; s++) begin : g_discard
    assign discard[s] = tx_in_valid && !core_clock_rst && !accept && tx_in_sublink == 2'(s);
  end

  // Data of a sublink waits behind a header that is due, so the peer sees
  // the control flit of RUN before any data flit.
  for (genvar s = 0; s < 4; s++) begin : g_data_open
    assign data_open[s] = !header_due[s]
                          || (write1_valid && write1_source == SOURCE_CONTROL && write1_sublink == 2'(s));
  end

  // direct path
  assign direct = accept && !backlog[tx_in_sublink] && !parked[tx_in_sublink]
                  && place_free[tx_in_sublink] && data_open[tx_in_sublink] && !rewind[tx_in_sublink];

  // A read reaches its pair in the next cycle, when the accepted flit now in
  // the first stage writes its own pair.
  for (genvar s = 0; s < 4; s++) begin : g_read_request
    assign read_request[s] = !rst && backlog[s] && (!parked[s] || place_second[s]) && place_free[s]
                             && data_open[s] && !rewind[s] && !restart[s]
                             && !(accept1_valid && write_pair == read_pair[s]);
  end

  // Replay reads go to the sublink served least recently. A rotating
  // pointer would favour the lower sublink of each pair, since every read of
  // the other pair moves it past both.
  for (genvar i = 0; i < 4; i++) begin : g_read_grant
    for (genvar j = 0; j < 4; j++) begin : g_ahead
      if (i < j) begin : g_upper
        assign read_ahead[i][j] = read_order[order_bit(i, j)];
      end else if (i > j) begin : g_lower
        assign read_ahead[i][j] = !read_order[order_bit(j, i)];
      end else begin : g_self
        assign read_ahead[i][j] = 1'b1;
      end
    end

    assign read_grant[i] = read_request[i] && &(read_ahead[i] | ~read_request);
  end

  // service order, one bit per pair of sublinks
  for (genvar i = 0; i < 3; i++) begin : g_order
    for (genvar j = i + 1; j < 4; j++) begin : g_later
      always_ff @(posedge clk) begin
        if (rst) begin
          read_order[order_bit(i, j)] <= 1'b1;
        end else if (read && read_grant[i]) begin
          read_order[order_bit(i, j)] <= 1'b0;
        end else if (read && read_grant[j]) begin
          read_order[order_bit(i, j)] <= 1'b1;
        end
      end
    end
  end

  assign read_any     = |read_request;
  assign read_sublink = encode4(read_grant);

  // Every read is parked, one at a time. Its data leaves the replay read
  // register three cycles after the read, so the copy can take the port in
  // the next cycle at the earliest, and a copy that misses that cycle waits
  // in the skid register. The sublink takes no direct flit until the copy
  // leaves, and no further read except in the cycle in which it leaves, to
  // keep its flits in order. A rewind or restart drops the copy.
  assign parked_any  = |parked;
  assign parked_drop = |(parked & (rewind | restart));
  assign parked_goes = |(parked & place_free & data_open) && !parked_drop && !direct;
  assign read        = read_any && (!parked_any || parked_goes);
  assign copy_parks  = parked_fresh && !parked_goes && !parked_drop;

  // replay copy at the FIFO port
  assign copy         = parked_goes;
  assign copy_sublink = encode4(parked);

  always_ff @(posedge clk) begin
    if (rst) begin
      parked       <= '0;
      parked_fresh <= 1'b0;
    end else begin
      if (read) begin
        parked <= read_grant;
      end else if (parked_goes || parked_drop) begin
        parked <= '0;
      end
      parked_fresh <= read;
    end
    if (read) begin
      parked_seq <= send_seq[12*read_sublink +: 12];
    end
  end

  // control flit
  llr_grant_arbiter #(
    .WIDTH (4)
  ) u_control_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (control_request & {4{!rst}}),
    .taken   (control),
    .grant   (control_grant),
    .granted (control_any)
  );

  assign control         = control_any && !direct && !copy;
  assign control_sublink = encode4(control_grant);

  for (genvar s = 0; s < 4; s++) begin : g_issue
    assign issue[s]   = (direct && tx_in_sublink == 2'(s)) || (read && read_grant[s]);
    assign written[s] = (direct && tx_in_sublink == 2'(s)) || (copy && copy_sublink == 2'(s))
                        || (control && control_grant[s]);
  end

  // ==========================================================================
  // Headers and credit fields
  // ==========================================================================

  llr_header_control u_header_control (
    .clk                  (clk),
    .rst                  (rst),
    .active               (active),
    .sublink_state        (sublink_state),
    .local_tag            (local_tag),
    .peer_tag             (peer_tag),
    .cfg_refresh_interval (cfg_refresh_interval),
    .place_free           (place_free),
    .partition_empty      (partition_empty),
    .pending_any          (pending_any),
    .written              (written),
    .capture_valid        (capture_valid),
    .capture_sublink      (write1_sublink),
    .capture_kind         (capture_kind),
    .capture_tags         (capture_tags),
    .header_due           (header_due),
    .request              (control_request)
  );

  llr_header_credit u_header_credit (
    .clk             (clk),
    .rst             (rst),
    .sublink_state   (sublink_state),
    .acked_entry     (acked_entry),
    .cfg_rx_buffers  (cfg_rx_buffers),
    .free_valid      (rx_credit_valid),
    .free_sublink    (rx_credit_sublink),
    .free_vc         (rx_credit_vc),
    .consume_valid   (consume_valid),
    .consume_sublink (write1_sublink),
    .credit_vc       (credit_vc),
    .credit_count    (credit_count),
    .pending_any     (pending_any)
  );

  // ==========================================================================
  // Write stage 1
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      write1_valid  <= 1'b0;
      accept1_valid <= 1'b0;
      park1_valid   <= 1'b0;
    end else begin
      write1_valid  <= direct || copy || control;
      accept1_valid <= accept;
      park1_valid   <= copy_parks;
    end

    // source of the write
    if (direct) begin
      write1_source  <= SOURCE_DIRECT;
      write1_sublink <= tx_in_sublink;
      write1_seq     <= next_seq[12*tx_in_sublink +: 12];
    end else if (copy) begin
      write1_source  <= SOURCE_COPY;
      write1_sublink <= copy_sublink;
      write1_seq     <= parked_seq;
      write1_parked  <= !parked_fresh;
    end else begin
      write1_source  <= SOURCE_CONTROL;
      write1_sublink <= control_sublink;
      write1_seq     <= '0;
    end

    // accepted flit
    accept1_sublink  <= tx_in_sublink;
    accept1_position <= next_seq[12*tx_in_sublink +: 9];
  end

  llr_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    accept1_flit <= {tx_in_vc, KIND_DATA, tx_in_payload};
  end

  // Every flit that takes a credit field takes the next one of its sublink:
  // data flits always, control flits in RUN.
  assign capture_valid = write1_valid && write1_source == SOURCE_CONTROL;
  assign consume_valid = write1_valid && (write1_source != SOURCE_CONTROL || capture_kind == KIND_CONTROL);

  // ==========================================================================
  // Write stage 2
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      write2_valid <= 1'b0;
      park2_valid  <= 1'b0;
    end else begin
      write2_valid <= write1_valid;
      park2_valid  <= park1_valid;
    end
    write2_source       <= write1_source;
    write2_parked       <= write1_parked;
    write2_sublink      <= write1_sublink;
    write2_seq          <= write1_seq;
    write2_kind         <= capture_kind;
    write2_tags         <= capture_tags;
    write2_credit_vc    <= consume_valid ? credit_vc : 4'd0;
    write2_credit_count <= consume_valid ? credit_count : 9'd0;
  end

  // The accepted flit is held one more cycle for its replay write, and a
  // direct flit leaves for the FIFO from the same register.
  llr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept1_valid),
    .test_enable (scan_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_flit <= accept1_flit;
  end

  // skid register of a copy that missed the cycle after its read
  llr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (park2_valid),
    .test_enable (scan_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_flit <= replay_data;
  end

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  llr_replay_buffer u_replay (
    .clk             (clk),
    .rst             (rst),
    .mode            (mode),
    .restart         (restart),
    .write_valid     (accept1_valid),
    .write_sublink   (accept1_sublink),
    .write_position  (accept1_position),
    .write_data      (held_flit),
    .write_pair      (write_pair),
    .copy_position   ({send_seq[44:36], send_seq[32:24], send_seq[20:12], send_seq[8:0]}),
    .read_valid      (read),
    .read_sublink    (read_sublink),
    .read_pair       (read_pair),
    .read_data       (replay_data),
    .free_valid      (advance_valid),
    .free_sublink    (advance_sublink),
    .free_from_block (advance_from_block),
    .free_to_block   (advance_to_block)
  );

  // ==========================================================================
  // Tx FIFO entry
  // ==========================================================================

  // A copy chosen in the cycle after its read takes its data from the replay
  // read register, and a later one from the skid register. All three
  // sources share one write latency, so the choice of a cycle owns the port
  // two cycles later.
  assign copy_flit = write2_parked ? skid_flit : replay_data;

  always_comb begin
    case (write2_source)
      SOURCE_COPY: begin
        entry_payload = copy_flit[431:0];
        entry_kind    = copy_flit[433:432];
        entry_vc      = copy_flit[437:434];
      end
      SOURCE_CONTROL: begin
        entry_payload = {416'd0, write2_tags};
        entry_kind    = write2_kind;
        entry_vc      = 4'd0;
      end
      default: begin
        entry_payload = held_flit[431:0];
        entry_kind    = held_flit[433:432];
        entry_vc      = held_flit[437:434];
      end
    endcase
  end

  // link flit layout
  assign tx_fifo_write   = write2_valid;
  assign tx_fifo_sublink = write2_sublink;
  assign tx_fifo_entry   = {32'd0,
                            write2_credit_count,
                            write2_credit_vc,
                            4'd0,
                            1'b0,
                            12'd0,
                            write2_seq,
                            entry_vc,
                            entry_kind,
                            entry_payload};

  // ==========================================================================
  // Context banks
  // ==========================================================================

  llr_tx_bank u_sent_bank (
    .clk          (clk),
    .rst          (core_clock_rst),
    .count_valid  (accept),
    .count_index  ({tx_in_sublink, tx_in_vc}),
    .read_request (bank_request && bank_select == BANK_TX_SENT && !bank_acknowledge),
    .read_index   (bank_index),
    .read_taken   (sent_read_taken),
    .read_data    (sent_read_data)
  );

  llr_tx_bank u_freed_bank (
    .clk          (clk),
    .rst          (core_clock_rst),
    .count_valid  (rx_credit_valid),
    .count_index  ({rx_credit_sublink, rx_credit_vc}),
    .read_request (bank_request && bank_select == BANK_RX_FREED && !bank_acknowledge),
    .read_index   (bank_index),
    .read_taken   (freed_read_taken),
    .read_data    (freed_read_data)
  );

  // Not reset: a read taken across a retry reset is still answered, and
  // bank_request is low throughout a core reset.
  always_ff @(posedge clk) begin
    bank_acknowledge <= sent_read_taken || freed_read_taken;
    bank_from_freed  <= freed_read_taken;
  end

  // register port answer
  assign bank_data = bank_from_freed ? freed_read_data : sent_read_data;

  // ==========================================================================
  // Events
  // ==========================================================================

  // A CTRL write holds the retry logic in reset, and the switch flits that
  // meet it are discarded and counted like those of any other restart.
  always_ff @(posedge clk) begin
    if (core_clock_rst) begin
      event_tx_discarded <= '0;
    end else begin
      event_tx_discarded <= discard;
    end
  end

endmodule
