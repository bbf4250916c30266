// ============================================================================
// occ_tb.sv : OCC pulse testbench of the exedra_llr netlist
// ============================================================================

`timescale 1ns/1ps

`include "occ_probes.svh"

module occ_tb;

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

  // The fast clocks run free throughout, with phases that meet no scan_clk
  // edge.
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

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_rst_n  = 1'b1;
  logic        link_rst_n  = 1'b1;
  logic        cfg_rst_n   = 1'b1;
  logic        test_mode   = 1'b1;
  logic        scan_en     = 1'b1;
  logic        occ_core_en = 1'b0;
  logic        occ_link_en = 1'b0;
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
    .core_clk             (core_clk),
    .link_clk             (link_clk),
    .cfg_clk              (cfg_clk),
    .scan_clk             (scan_clk),
    .core_rst_n           (core_rst_n),
    .link_rst_n           (link_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .occ_core_en          (occ_core_en),
    .occ_link_en          (occ_link_en),
    .scan_in              (16'd0),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Pulse counters
  // ==========================================================================

  wire core_output = `CORE_OCC_OUTPUT;
  wire link_output = `LINK_OCC_OUTPUT;

  bit      judging;
  realtime scan_rise;
  int      core_scan, core_fast, core_unknown, core_edges, core_mismatch;
  int      link_scan, link_fast, link_unknown, link_edges, link_mismatch;

  // A rising output edge at the time of a scan_clk rise is a scan pulse, any
  // other a fast pulse.
  always @(posedge core_output) begin
    if (judging && core_output === 1'b1) begin
      if (scan_clk === 1'b1 && scan_rise == $realtime) core_scan++;
      else core_fast++;
    end
  end

  always @(posedge link_output) begin
    if (judging && link_output === 1'b1) begin
      if (scan_clk === 1'b1 && scan_rise == $realtime) link_scan++;
      else link_fast++;
    end
  end

  always @(core_output) if (judging && $isunknown(core_output)) core_unknown++;
  always @(link_output) if (judging && $isunknown(link_output)) link_unknown++;

  always @(posedge core_clk) if (judging) core_edges++;
  always @(posedge link_clk) if (judging) link_edges++;

  // In functional clocking the output follows its fast clock, 2 ps after
  // each edge at most.
  always @(core_clk) if (judging) #0.002 if (core_output !== core_clk) core_mismatch++;
  always @(link_clk) if (judging) #0.002 if (link_output !== link_clk) link_mismatch++;

  string window;

  task automatic open_window(input string name);
    window        = name;
    core_scan     = 0;
    core_fast     = 0;
    core_unknown  = 0;
    core_edges    = 0;
    core_mismatch = 0;
    link_scan     = 0;
    link_fast     = 0;
    link_unknown  = 0;
    link_edges    = 0;
    link_mismatch = 0;
    judging       = 1'b1;
  endtask

  task automatic close_window();
    judging = 1'b0;
    $display("W %s core scan=%0d fast=%0d unknown=%0d edges=%0d mismatch=%0d",
             window, core_scan, core_fast, core_unknown, core_edges, core_mismatch);
    $display("W %s link scan=%0d fast=%0d unknown=%0d edges=%0d mismatch=%0d",
             window, link_scan, link_fast, link_unknown, link_edges, link_mismatch);
  endtask

  // ==========================================================================
  // Capture procedure
  // ==========================================================================

  int         shift_cycles = 8;
  int         pattern_count;
  string      pattern_file;
  logic [1:0] enables [16];

  // The rise time is noted ahead of the edge, so that a counter woken by
  // the edge always finds it.
  task automatic shift(input int cycles);
    repeat (cycles) begin
      #(SCAN_PERIOD / 2);
      scan_rise = $realtime;
      scan_clk  = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("pattern_count=%d", pattern_count)) begin
      $display("ERROR no pattern file");
      $finish;
    end
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    $readmemb(pattern_file, enables, 0, pattern_count - 1);

    // The controllers have no reset. Shift mode clears them within a few
    // fast cycles, so this first stretch is not judged.
    #30;

    for (int p = 0; p < pattern_count; p++) begin
      {occ_core_en, occ_link_en} = enables[p];
      #5;
      open_window($sformatf("shift %0d", p));
      shift(shift_cycles);
      close_window();

      // A pattern with both enables low captures the cfg domain with one
      // scan_clk pulse.
      #5;
      open_window($sformatf("capture %0d", p));
      scan_en = 1'b0;
      #10;
      if (enables[p] == 2'b00) shift(1);
      #20;
      close_window();
      scan_en = 1'b1;
    end

    #5;
    open_window("shift out");
    shift(shift_cycles);
    close_window();

    // return to functional clocking, with scan_clk left running
    #5 scan_en = 1'b0;
    #5 test_mode = 1'b0;
    fork
      forever shift(1);
    join_none
    {core_rst_n, link_rst_n, cfg_rst_n} = 3'b000;
    #50;
    {core_rst_n, link_rst_n, cfg_rst_n} = 3'b111;
    #20;
    open_window("functional");
    #100;
    close_window();

    $display("END");
    $finish;
  end

endmodule
