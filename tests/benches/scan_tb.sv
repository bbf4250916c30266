// ============================================================================
// scan_tb.sv : scan shift testbench of the exedra_llr netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam realtime SCAN_PERIOD = 10.0;
  localparam int      MAX_CYCLES  = 65536;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Shift mode holds the functional clocks low and the resets inactive.
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  exedra_llr dut (
    .pcs_rx_valid         (1'b0),
    .pcs_rx_sublink       (2'd0),
    .pcs_rx_data          (512'd0),
    .pcs_tx_valid         (),
    .pcs_tx_sublink       (),
    .pcs_tx_data          (),
    .sw_tx_valid          (1'b0),
    .sw_tx_sublink        (2'd0),
    .sw_tx_vc             (4'd0),
    .sw_tx_data           (512'd0),
    .sw_tx_ready          (),
    .sw_tx_credit_valid   (),
    .sw_tx_credit_sublink (),
    .sw_tx_credit_vc      (),
    .sw_tx_place_valid    (),
    .sw_tx_place_sublink  (),
    .sw_rx_valid          (),
    .sw_rx_sublink        (),
    .sw_rx_vc             (),
    .sw_rx_data           (),
    .sw_rx_credit_valid   (1'b0),
    .sw_rx_credit_sublink (2'd0),
    .sw_rx_credit_vc      (4'd0),
    .reg_req              (1'b0),
    .reg_we               (1'b0),
    .reg_addr             (16'd0),
    .reg_wdata            (32'd0),
    .reg_ack              (),
    .reg_err              (),
    .reg_rdata            (),
    .core_clk             (1'b0),
    .link_clk             (1'b0),
    .cfg_clk              (1'b0),
    .scan_clk             (scan_clk),
    .core_rst_n           (1'b1),
    .link_rst_n           (1'b1),
    .cfg_rst_n            (1'b1),
    .test_mode            (1'b1),
    .scan_en              (1'b1),
    .occ_core_en          (1'b0),
    .occ_link_en          (1'b0),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // In cycle k the inputs change at 1 ns, the outputs are strobed at 4 ns
  // and scan_clk rises at 5 ns.
  logic [15:0] stimulus [MAX_CYCLES];
  string       stimulus_file;
  int          cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("ERROR no stimulus");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    for (int k = 0; k < cycles; k++) begin
      #1 scan_in = stimulus[k];
      #3 $display("O %0d %b", k, scan_out);
      #1 scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end

    $display("END");
    $finish;
  end

endmodule
