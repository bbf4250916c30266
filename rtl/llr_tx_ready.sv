// ============================================================================
// llr_tx_ready.sv : switch transmit ready with its guard time
// ============================================================================

module llr_tx_ready #(
  parameter int SWITCH_STAGES = 3
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] active,
  input  logic [7:0] sublink_state,
  input  logic [3:0] restart,
  output logic [3:0] run_now,
  output logic [3:0] ready_next,
  output logic [3:0] ready
);

  localparam logic [1:0] RUN         = 2'd3;
  localparam int         GUARD       = 2 * SWITCH_STAGES + 8;
  localparam int         GUARD_WIDTH = $clog2(GUARD);

  // Ready rises in the cycle after RUN_DONE full cycles in RUN, and no
  // earlier than GUARD cycles after it fell.
  localparam logic [2:0]             RUN_DONE   = 3'd7;
  localparam logic [GUARD_WIDTH-1:0] GUARD_DONE = GUARD_WIDTH'(GUARD - 1);

  for (genvar s = 0; s < 4; s++) begin : g_sublink
    logic [2:0]             run_count;
    logic [GUARD_WIDTH-1:0] low_count;
    logic                   guard_passed;

    assign run_now[s]    = active[s] && sublink_state[2*s +: 2] == RUN && !restart[s];
    assign guard_passed  = ready[s] || low_count == GUARD_DONE;
    assign ready_next[s] = run_now[s] && run_count == RUN_DONE && guard_passed;

    always_ff @(posedge clk) begin
      if (rst) begin
        run_count <= '0;
        low_count <= '0;
        ready[s]  <= 1'b0;
      end else begin
        if (!run_now[s]) begin
          run_count <= '0;
        end else if (run_count != RUN_DONE) begin
          run_count <= run_count + 3'd1;
        end

        if (ready[s]) begin
          low_count <= '0;
        end else if (low_count != GUARD_DONE) begin
          low_count <= low_count + 1'b1;
        end

        ready[s] <= ready_next[s];
      end
    end
  end

endmodule
