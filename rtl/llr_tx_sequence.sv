// ============================================================================
// llr_tx_sequence.sv : transmit sequence records, ACK intake, replay timer
// ============================================================================

module llr_tx_sequence (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  restart,
  input  logic [15:0] cfg_replay_timeout,
  // accepted flit and flits issued to the tx FIFO
  input  logic        accept_valid,
  input  logic [1:0]  accept_sublink,
  input  logic [3:0]  issue,
  input  logic [3:0]  parked,
  // peer header fields, registered
  input  logic        ack_valid,
  input  logic [1:0]  ack_sublink,
  input  logic [11:0] ack_value,
  input  logic        ack_nack,
  input  logic [3:0]  ack_epoch,
  // records
  output logic [47:0] next_seq,
  output logic [47:0] oldest,
  output logic [47:0] send_seq,
  output logic [15:0] served_epoch,
  output logic [3:0]  backlog,
  output logic [3:0]  rewind,
  // acknowledged flits, one cycle after the ACK
  output logic        advance_valid,
  output logic [1:0]  advance_sublink,
  output logic [8:0]  advance_distance,
  output logic [3:0]  advance_from_block,
  output logic [3:0]  advance_to_block,
  // events
  output logic [3:0]  event_ack_ignored,
  output logic [3:0]  event_nack_replay,
  output logic [3:0]  event_timer_replay
);

  logic [11:0] ack_oldest;
  logic [11:0] ack_next;
  logic [11:0] ack_send;
  logic [3:0]  ack_served;
  logic [11:0] ack_ahead;
  logic [11:0] ack_left;
  logic [11:0] ack_passed;
  logic        ack_live;
  logic        ack_in_range;
  logic        ack_taken;
  logic        ack_moves;
  logic        ack_passes;
  logic        nack_new;
  logic        nack_seen;
  logic [3:0]  ignored;
  logic [3:0]  nack_event;
  logic [3:0]  nack_rewind;
  logic [3:0]  timer_rewind;

  // ==========================================================================
  // ACK and NACK
  // ==========================================================================

  // records of the ACK's sublink
  assign ack_oldest = oldest[12*ack_sublink +: 12];
  assign ack_next   = next_seq[12*ack_sublink +: 12];
  assign ack_send   = send_seq[12*ack_sublink +: 12];
  assign ack_served = served_epoch[4*ack_sublink +: 4];
  assign ack_live   = ack_valid && !restart[ack_sublink];

  // The outstanding range never exceeds the window of 480, so an ACK lies
  // in it exactly when it is less than half the sequence space past oldest
  // and less than half short of next_seq. This needs two sign bits and no
  // compare of the two distances.
  assign ack_ahead    = ack_value - ack_oldest;
  assign ack_left     = ack_next - ack_value;
  assign ack_passed   = ack_value - ack_send;
  assign ack_in_range = ack_ahead < 12'd2048 && ack_left < 12'd2048;
  assign ack_taken    = ack_live && ack_in_range;
  assign ack_moves    = ack_taken && ack_ahead != 12'd0;
  assign ack_passes   = ack_taken && ack_passed != 12'd0 && !ack_passed[11];
  assign nack_seen    = ack_valid && ack_nack && ack_epoch != ack_served;
  assign nack_new     = nack_seen && !restart[ack_sublink];

  // places and segments of the acknowledged flits
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= ack_moves;
    end
    advance_sublink    <= ack_sublink;
    advance_distance   <= ack_ahead[8:0];
    advance_from_block <= ack_oldest[8:5];
    advance_to_block   <= ack_value[8:5];
  end

  // ==========================================================================
  // Records of each sublink
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_sublink
    logic        this_ack;
    logic [11:0] next_value;
    logic [11:0] oldest_value;
    logic [11:0] send_value;
    logic [11:0] rewind_value;
    logic        outstanding;
    logic [15:0] timer;

    assign this_ack     = ack_sublink == 2'(s);
    assign next_value   = next_seq[12*s +: 12];
    assign oldest_value = oldest[12*s +: 12];
    assign send_value   = send_seq[12*s +: 12];
    assign rewind_value = (this_ack && ack_taken) ? ack_value : oldest_value;
    assign outstanding  = oldest_value != next_value;
    assign backlog[s]   = send_value != next_value;

    // A restart in the same cycle stops the rewind but not the count, since
    // the next flit's restart can land on this flit's ACK fields.
    assign ignored[s]      = this_ack && ack_valid && !ack_in_range;
    assign nack_event[s]   = this_ack && nack_seen;
    assign nack_rewind[s]  = this_ack && nack_new;
    assign timer_rewind[s] = !restart[s] && !parked[s] && outstanding && timer >= cfg_replay_timeout;
    assign rewind[s]       = nack_rewind[s] || timer_rewind[s];

    always_ff @(posedge clk) begin
      if (rst || restart[s]) begin
        next_seq[12*s +: 12]   <= '0;
        oldest[12*s +: 12]     <= '0;
        send_seq[12*s +: 12]   <= '0;
        served_epoch[4*s +: 4] <= '0;
        timer                  <= '0;
      end else begin
        // numbering
        if (accept_valid && accept_sublink == 2'(s)) begin
          next_seq[12*s +: 12] <= next_value + 12'd1;
        end

        // acknowledgement
        if (this_ack && ack_taken) begin
          oldest[12*s +: 12] <= ack_value;
        end

        // An ACK past send_seq carries it along, so that flits already
        // acknowledged are not copied again. A rewind comes first.
        if (rewind[s]) begin
          send_seq[12*s +: 12] <= rewind_value;
        end else if (this_ack && ack_passes) begin
          send_seq[12*s +: 12] <= ack_value;
        end else if (issue[s]) begin
          send_seq[12*s +: 12] <= send_value + 12'd1;
        end

        if (nack_rewind[s]) begin
          served_epoch[4*s +: 4] <= ack_epoch;
        end

        // The timer waits until the oldest flit has been read again after a
        // rewind, and while a copy waits for the tx FIFO, so that a short
        // timeout never drops a copy on its way.
        if ((this_ack && ack_moves) || rewind[s]) begin
          timer <= '0;
        end else if (outstanding && send_value != oldest_value && !parked[s]) begin
          timer <= timer + 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      event_ack_ignored  <= '0;
      event_nack_replay  <= '0;
      event_timer_replay <= '0;
    end else begin
      event_ack_ignored  <= ignored;
      event_nack_replay  <= nack_event;
      event_timer_replay <= timer_rewind & ~nack_rewind;
    end
  end

endmodule
