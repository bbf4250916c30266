// ============================================================================
// llr_pcs_rx.sv : PCS receive, CRC check and rx FIFO write
// ============================================================================

module llr_pcs_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic         pcs_rx_valid,
  input  logic [1:0]   pcs_rx_sublink,
  input  logic [511:0] pcs_rx_data,
  output logic         fifo_write,
  output logic [482:0] fifo_entry
);

  logic         port_valid;
  logic [1:0]   port_sublink;
  logic [511:0] port_data;
  logic         check_enable;
  logic         check_clk;
  logic         check_valid;
  logic [1:0]   check_sublink;
  logic [479:0] check_flit;
  logic [31:0]  check_crc;
  logic [31:0]  computed_crc;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // No reset here, so that nothing lies between the pins and the flops.
  // The valid bit is qualified with rst one stage later.
  always_ff @(posedge clk) begin
    port_valid   <= pcs_rx_valid;
    port_sublink <= pcs_rx_sublink;
    port_data    <= pcs_rx_data;
  end

  // ==========================================================================
  // CRC stage 1
  // ==========================================================================

  assign check_enable = port_valid && !rst;

  llr_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_enable),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= check_enable;
    end
  end

  always_ff @(posedge check_clk) begin
    check_sublink <= port_sublink;
    check_flit    <= port_data[479:0];
    check_crc     <= port_data[511:480];
  end

  llr_crc32 u_crc (
    .clk  (check_clk),
    .data (port_data[479:0]),
    .crc  (computed_crc)
  );

  // ==========================================================================
  // CRC stage 2 and FIFO write
  // ==========================================================================

  assign fifo_write = check_valid;
  assign fifo_entry = {computed_crc == check_crc, check_sublink, check_flit};

endmodule
