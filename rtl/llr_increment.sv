// ============================================================================
// llr_increment.sv : parallel-prefix incrementer
// ============================================================================

module llr_increment #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  localparam int LEVELS = $clog2(WIDTH);

  // prefix AND of the lower bits
  logic [WIDTH-1:0] ones [LEVELS+1];
  logic [WIDTH-1:0] carry;

  assign ones[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_span
        assign ones[level+1][bit_index] = ones[level][bit_index] & ones[level][bit_index-(1<<level)];
      end else begin : g_edge
        assign ones[level+1][bit_index] = ones[level][bit_index];
      end
    end
  end

  assign carry  = {ones[LEVELS][WIDTH-2:0], 1'b1};
  assign result = value ^ carry;

endmodule
