// ============================================================================
// llr_link_delay.sv : fixed delay of one link direction
// ============================================================================

module llr_link_delay (
  input  logic         clk,
  input  logic         flush,
  input  logic [8:0]   delay,
  input  logic         in_valid,
  input  logic [1:0]   in_sublink,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [1:0]   out_sublink,
  output logic [511:0] out_data
);

  logic         line_valid   [512];
  logic [1:0]   line_sublink [512];
  logic [511:0] line_data    [512];
  logic [8:0]   cycle;

  initial begin
    for (int i = 0; i < 512; i++) begin
      line_valid[i] = 1'b0;
    end
    cycle       = 9'd0;
    out_valid   = 1'b0;
    out_sublink = 2'd0;
    out_data    = '0;
  end

  // Change the delay only while flushed, because a shorter delay overtakes
  // flits already in the line.
  always @(posedge clk) begin
    if (flush) begin
      for (int i = 0; i < 512; i++) begin
        line_valid[i] = 1'b0;
      end
      out_valid <= 1'b0;
    end else begin
      line_valid[cycle + delay]   = in_valid;
      line_sublink[cycle + delay] = in_sublink;
      line_data[cycle + delay]    = in_data;
      out_valid                  <= line_valid[cycle];
      out_sublink                <= line_sublink[cycle];
      out_data                   <= line_data[cycle];
      line_valid[cycle]           = 1'b0;
    end
    cycle = cycle + 9'd1;
  end

endmodule
