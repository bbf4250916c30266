// ============================================================================
// llr_cfg_clock_mux.sv : cfg_clk or scan_clk by test_mode
// ============================================================================

module llr_cfg_clock_mux (
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clock_out
);

  logic functional_mode;

  // test_mode is static, so the select needs no glitch protection
  INVx2_ASAP7_75t_L u_select_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_L u_clock_select (
    .A1 (cfg_clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clock_out)
  );

endmodule
