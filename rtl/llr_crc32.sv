// ============================================================================
// llr_crc32.sv : two-stage CRC-32 over a 480-bit flit
// ============================================================================

module llr_crc32 (
  input  logic         clk,
  input  logic [479:0] data,
  output logic [31:0]  crc
);

  // ==========================================================================
  // XOR masks
  // ==========================================================================

  localparam int          DATA_BITS  = 480;
  localparam int          GROUPS     = 4;
  localparam int          GROUP_BITS = DATA_BITS / GROUPS;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] shift_zero(input logic [31:0] remainder);
    return (remainder >> 1) ^ (remainder[0] ? POLYNOMIAL : 32'h0);
  endfunction

  // Row j holds the data bits that flip CRC bit j. Data bit n enters the
  // remainder at step n and then passes 479 - n further shifts.
  function automatic logic [31:0][DATA_BITS-1:0] crc_rows();
    logic [31:0]                column;
    logic [31:0][DATA_BITS-1:0] rows;
    column = POLYNOMIAL;
    for (int n = DATA_BITS - 1; n >= 0; n--) begin
      for (int j = 0; j < 32; j++) begin
        rows[j][n] = column[j];
      end
      column = shift_zero(column);
    end
    return rows;
  endfunction

  // CRC of an all-zero flit: the initial ones shifted through, then inverted
  function automatic logic [31:0] crc_offset();
    logic [31:0] remainder;
    remainder = 32'hFFFFFFFF;
    for (int n = 0; n < DATA_BITS; n++) begin
      remainder = shift_zero(remainder);
    end
    return ~remainder;
  endfunction

  localparam logic [31:0][DATA_BITS-1:0] ROWS   = crc_rows();
  localparam logic [31:0]                OFFSET = crc_offset();

  // ==========================================================================
  // Stage 1: one partial CRC per group
  // ==========================================================================

  logic [GROUPS-1:0][31:0] partial;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 32; j++) begin
        partial[g][j] <= ^(data[g*GROUP_BITS +: GROUP_BITS] & ROWS[j][g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  // ==========================================================================
  // Stage 2: combine the groups
  // ==========================================================================

  always_comb begin
    crc = OFFSET;
    for (int g = 0; g < GROUPS; g++) begin
      crc = crc ^ partial[g];
    end
  end

endmodule
