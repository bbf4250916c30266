// ============================================================================
// llr_reset_sync.sv : reset pin synchronizer with release hold
// ============================================================================

module llr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic       released;
  logic [4:0] hold_count;

  // pin into the clock domain
  llr_sync u_sync (
    .clk      (clk),
    .async_in (reset_n),
    .sync_out (released)
  );

  // hold for 32 cycles after release
  always_ff @(posedge clk) begin
    if (!released) begin
      hold_count <= '0;
      reset      <= 1'b1;
    end else if (reset) begin
      hold_count <= hold_count + 5'd1;
      if (hold_count == 5'd31) begin
        reset <= 1'b0;
      end
    end
  end

endmodule
