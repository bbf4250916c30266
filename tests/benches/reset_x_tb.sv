// ============================================================================
// reset_x_tb.sv : four-state reset testbench of exedra_llr
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime CORE_PERIOD = 0.8888;
  localparam realtime LINK_PERIOD = 1.0;
  localparam realtime CFG_PERIOD  = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic scan_clk = 1'b0;

  // The clocks start with different phases, so that no two edges meet.
  initial begin
    #0.13;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.29;
    forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
  end

  initial begin
    #0.41;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  initial begin
    #0.67;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;

  logic         pcs_tx_valid;
  logic [1:0]   pcs_tx_sublink;
  logic [511:0] pcs_tx_data;
  logic [3:0]   sw_tx_ready;
  logic         sw_tx_credit_valid;
  logic [1:0]   sw_tx_credit_sublink;
  logic [3:0]   sw_tx_credit_vc;
  logic         sw_tx_place_valid;
  logic [1:0]   sw_tx_place_sublink;
  logic         sw_rx_valid;
  logic [1:0]   sw_rx_sublink;
  logic [3:0]   sw_rx_vc;
  logic [511:0] sw_rx_data;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  exedra_llr dut (
    .pcs_rx_valid         (1'b0),
    .pcs_rx_sublink       (2'd0),
    .pcs_rx_data          (512'd0),
    .pcs_tx_valid         (pcs_tx_valid),
    .pcs_tx_sublink       (pcs_tx_sublink),
    .pcs_tx_data          (pcs_tx_data),
    .sw_tx_valid          (1'b0),
    .sw_tx_sublink        (2'd0),
    .sw_tx_vc             (4'd0),
    .sw_tx_data           (512'd0),
    .sw_tx_ready          (sw_tx_ready),
    .sw_tx_credit_valid   (sw_tx_credit_valid),
    .sw_tx_credit_sublink (sw_tx_credit_sublink),
    .sw_tx_credit_vc      (sw_tx_credit_vc),
    .sw_tx_place_valid    (sw_tx_place_valid),
    .sw_tx_place_sublink  (sw_tx_place_sublink),
    .sw_rx_valid          (sw_rx_valid),
    .sw_rx_sublink        (sw_rx_sublink),
    .sw_rx_vc             (sw_rx_vc),
    .sw_rx_data           (sw_rx_data),
    .sw_rx_credit_valid   (1'b0),
    .sw_rx_credit_sublink (2'd0),
    .sw_rx_credit_vc      (4'd0),
    .reg_req              (1'b0),
    .reg_we               (1'b0),
    .reg_addr             (16'd0),
    .reg_wdata            (32'd0),
    .reg_ack              (reg_ack),
    .reg_err              (reg_err),
    .reg_rdata            (reg_rdata),
    .core_clk             (core_clk),
    .link_clk             (link_clk),
    .cfg_clk              (cfg_clk),
    .scan_clk             (scan_clk),
    .core_rst_n           (core_rst_n),
    .link_rst_n           (link_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .occ_core_en          (1'b0),
    .occ_link_en          (1'b0),
    .scan_in              (16'd0),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each pin is low from time zero until its release time. A release time
  // of zero leaves the pin high throughout, so that reset is never asserted.
  int core_release_ns = 200;
  int link_release_ns = 200;
  int cfg_release_ns  = 200;
  int end_ns          = 1500;

  initial begin
    void'($value$plusargs("core_release_ns=%d", core_release_ns));
    void'($value$plusargs("link_release_ns=%d", link_release_ns));
    void'($value$plusargs("cfg_release_ns=%d", cfg_release_ns));
    void'($value$plusargs("end_ns=%d", end_ns));
    $display("RELEASE core_rst_n %0d link_rst_n %0d cfg_rst_n %0d", core_release_ns, link_release_ns, cfg_release_ns);
  end

  initial begin
    #0.05;
    #(core_release_ns) core_rst_n = 1'b1;
  end

  initial begin
    #0.05;
    #(link_release_ns) link_rst_n = 1'b1;
  end

  initial begin
    #0.05;
    #(cfg_release_ns) cfg_rst_n = 1'b1;
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Every output is sampled in the middle of its clock's cycle. Wide data
  // buses are reported as known or unknown.
  function automatic string state(input logic [511:0] value);
    return $isunknown(value) ? "unknown" : "known";
  endfunction

  always @(negedge link_clk) begin
    $display("S link %0.3f pcs_tx_valid=%b pcs_tx_sublink=%b pcs_tx_data=%s",
             $realtime, pcs_tx_valid, pcs_tx_sublink, state(pcs_tx_data));
  end

  always @(negedge core_clk) begin
    $display("S core %0.3f sw_tx_ready=%b sw_tx_credit_valid=%b sw_tx_credit_sublink=%b sw_tx_credit_vc=%b sw_tx_place_valid=%b sw_tx_place_sublink=%b sw_rx_valid=%b sw_rx_sublink=%b sw_rx_vc=%b sw_rx_data=%s",
             $realtime, sw_tx_ready, sw_tx_credit_valid, sw_tx_credit_sublink, sw_tx_credit_vc,
             sw_tx_place_valid, sw_tx_place_sublink, sw_rx_valid, sw_rx_sublink, sw_rx_vc, state(sw_rx_data));
  end

  always @(negedge cfg_clk) begin
    $display("S cfg %0.3f reg_ack=%b reg_err=%b reg_rdata=%s scan_out=%b",
             $realtime, reg_ack, reg_err, state(reg_rdata), scan_out);
  end

  initial begin
    #1;
    #(end_ns - 1);
    $display("END %0.3f", $realtime);
    $finish;
  end

endmodule
