// ============================================================================
// llr_grant_arbiter.sv : round-robin arbiter
// ============================================================================

module llr_grant_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             taken,
  output logic [WIDTH-1:0] grant,
  output logic             granted
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_below;
  logic [WIDTH-1:0] request_below;
  logic             upper_any;

  // Bit i is set when any bit below i is set. Log depth, so the 64-wide
  // credit arbiter stays within one cycle.
  function automatic logic [WIDTH-1:0] below_any(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] prefix;
    prefix = bits << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix;
  endfunction

  // lowest request after the last grant taken, else the lowest overall
  assign upper         = request & after_last;
  assign upper_below   = below_any(upper);
  assign request_below = below_any(request);
  assign upper_any     = |upper;
  assign granted       = |request;
  assign grant         = upper_any ? (upper & ~upper_below) : (request & ~request_below);

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (taken && granted) begin
      after_last <= upper_any ? upper_below : request_below;
    end
  end

endmodule
