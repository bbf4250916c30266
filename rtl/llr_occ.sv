// ============================================================================
// llr_occ.sv : on-chip clock controller of one fast clock
// ============================================================================

module llr_occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_enable,
  output logic clock_out
);

  logic       scan_en_sync;
  logic       scan_en_last;
  logic [1:0] pulses_left;
  logic       fast_gate_enable;
  logic       scan_gate_enable;
  logic       fast_gated;
  logic       scan_gated;

  // ==========================================================================
  // Controller
  // ==========================================================================

  llr_sync u_scan_en_sync (
    .clk      (fast_clk),
    .async_in (scan_en),
    .sync_out (scan_en_sync)
  );

  // The controller has no reset, because the domain reset is clocked by this
  // OCC. The pulse count is cleared during shift instead.
  always_ff @(posedge fast_clk) begin
    scan_en_last <= scan_en_sync;
    if (scan_en_sync) begin
      pulses_left <= 2'd0;
    end else if (scan_en_last && capture_enable) begin
      pulses_left <= 2'd2;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  assign fast_gate_enable = !test_mode || (pulses_left != 2'd0);
  assign scan_gate_enable = test_mode && scan_en;

  // ==========================================================================
  // Clock gates and output
  // ==========================================================================

  // Test enable is tied low on both gates. These gates form the test clock
  // path, and a scan_en override would pass the fast clock during shift.
  llr_clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (fast_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_gated)
  );

  llr_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  OR2x2_ASAP7_75t_L u_clock_or (
    .A (fast_gated),
    .B (scan_gated),
    .Y (clock_out)
  );

endmodule
