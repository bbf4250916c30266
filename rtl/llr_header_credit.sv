// ============================================================================
// llr_header_credit.sv : credit return counts and credit field choice
// ============================================================================

module llr_header_credit (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] sublink_state,
  input  logic [3:0] acked_entry,
  input  logic [7:0] cfg_rx_buffers,
  // freed switch receive buffer
  input  logic       free_valid,
  input  logic [1:0] free_sublink,
  input  logic [3:0] free_vc,
  // flit that takes the credit field of its sublink in this cycle
  input  logic       consume_valid,
  input  logic [1:0] consume_sublink,
  output logic [3:0] credit_vc,
  output logic [8:0] credit_count,
  output logic [3:0] pending_any
);

  localparam logic [1:0] INIT = 2'd0;

  logic [3:0][3:0] choice;
  logic [3:0][8:0] choice_count;

  // Lowest set bit after position last, counted cyclically, or last + 1
  // when no bit is set.
  function automatic logic [3:0] next_after(input logic [15:0] bits, input logic [3:0] last);
    logic [15:0] upper;
    logic [3:0]  first_upper;
    logic [3:0]  first_any;
    for (int v = 0; v < 16; v++) begin
      upper[v] = bits[v] && 4'(v) > last;
    end
    first_upper = '0;
    first_any   = '0;
    for (int v = 15; v >= 0; v--) begin
      if (upper[v]) begin
        first_upper = 4'(v);
      end
      if (bits[v]) begin
        first_any = 4'(v);
      end
    end
    if (|upper) begin
      return first_upper;
    end else if (|bits) begin
      return first_any;
    end
    return last + 4'd1;
  endfunction

  // ==========================================================================
  // Return counts of each sublink
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_sublink
    logic [15:0][8:0] count;
    logic [15:0]      pending;
    logic [15:0]      freed;
    logic [15:0]      sent;
    logic [3:0]       last_vc;
    logic             counting;
    logic             consumed;
    logic [3:0]       choice_base;

    assign counting = sublink_state[2*s +: 2] != INIT;
    assign consumed = consume_valid && consume_sublink == 2'(s);

    for (genvar v = 0; v < 16; v++) begin : g_vc
      assign freed[v] = counting && free_valid && free_sublink == 2'(s) && free_vc == 4'(v);
      assign sent[v]  = consumed && choice[s] == 4'(v);

      // Set on entry to ACKED, before any use, so no reset is needed.
      always_ff @(posedge clk) begin
        if (acked_entry[s]) begin
          count[v] <= {1'b0, cfg_rx_buffers};
        end else if (freed[v]) begin
          count[v] <= count[v] + 9'd1;
        end
      end
    end

    // changed counts
    always_ff @(posedge clk) begin
      if (rst || acked_entry[s]) begin
        pending <= '1;
      end else begin
        pending <= (pending & ~sent) | freed;
      end
    end

    // The choice for the next flit is prepared a cycle ahead. A buffer
    // freed in this cycle is seen by the choice after next.
    assign choice_base = consumed ? choice[s] : last_vc;

    always_ff @(posedge clk) begin
      if (rst || acked_entry[s]) begin
        last_vc   <= 4'd15;
        choice[s] <= 4'd0;
      end else begin
        last_vc   <= choice_base;
        choice[s] <= next_after(pending & ~sent, choice_base);
      end
    end

    assign choice_count[s] = count[choice[s]];
    assign pending_any[s]  = |pending;
  end

  // ==========================================================================
  // Credit field
  // ==========================================================================

  assign credit_vc    = choice[consume_sublink];
  assign credit_count = choice_count[consume_sublink];

endmodule
