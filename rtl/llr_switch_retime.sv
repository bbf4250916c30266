// ============================================================================
// llr_switch_retime.sv : register stages on the switch side
// ============================================================================

module llr_switch_retime #(
  parameter int STAGES = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  // switch pins
  input  logic         sw_tx_valid,
  input  logic [1:0]   sw_tx_sublink,
  input  logic [3:0]   sw_tx_vc,
  input  logic [431:0] sw_tx_payload,
  output logic [3:0]   sw_tx_ready,
  output logic         sw_tx_credit_valid,
  output logic [1:0]   sw_tx_credit_sublink,
  output logic [3:0]   sw_tx_credit_vc,
  output logic         sw_tx_place_valid,
  output logic [1:0]   sw_tx_place_sublink,
  output logic         sw_rx_valid,
  output logic [1:0]   sw_rx_sublink,
  output logic [3:0]   sw_rx_vc,
  output logic [431:0] sw_rx_payload,
  input  logic         sw_rx_credit_valid,
  input  logic [1:0]   sw_rx_credit_sublink,
  input  logic [3:0]   sw_rx_credit_vc,
  // retry core
  output logic         tx_in_valid,
  output logic [1:0]   tx_in_sublink,
  output logic [3:0]   tx_in_vc,
  output logic [431:0] tx_in_payload,
  input  logic [3:0]   tx_ready,
  input  logic         tx_credit_valid,
  input  logic [1:0]   tx_credit_sublink,
  input  logic [3:0]   tx_credit_vc,
  input  logic         tx_place_valid,
  input  logic [1:0]   tx_place_sublink,
  input  logic         rx_out_valid,
  input  logic [1:0]   rx_out_sublink,
  input  logic [3:0]   rx_out_vc,
  input  logic [431:0] rx_out_payload,
  output logic         rx_credit_valid,
  output logic [1:0]   rx_credit_sublink,
  output logic [3:0]   rx_credit_vc
);

  localparam int FLIT_WIDTH  = 2 + 4 + 432;
  localparam int GRANT_WIDTH = 4 + 1 + 2 + 4 + 1 + 2;

  // Stage 0 of every chain is its input. Flit stages hold sublink, VC and
  // payload and load only behind a valid flit.
  logic [STAGES:0]        tx_flit_valid;
  logic [FLIT_WIDTH-1:0]  tx_flit               [STAGES+1];
  logic [STAGES:0]        rx_flit_valid;
  logic [FLIT_WIDTH-1:0]  rx_flit               [STAGES+1];
  logic [STAGES:0]        rx_credit_stage_valid;
  logic [5:0]             rx_credit_stage       [STAGES+1];
  logic [GRANT_WIDTH-1:0] grant_stage           [STAGES+1];

  // ==========================================================================
  // Inputs
  // ==========================================================================

  assign tx_flit_valid[0]         = sw_tx_valid;
  assign tx_flit[0]               = {sw_tx_sublink, sw_tx_vc, sw_tx_payload};
  assign rx_credit_stage_valid[0] = sw_rx_credit_valid;
  assign rx_credit_stage[0]       = {sw_rx_credit_sublink, sw_rx_credit_vc};

  assign tx_in_valid                              = tx_flit_valid[STAGES];
  assign {tx_in_sublink, tx_in_vc, tx_in_payload} = tx_flit[STAGES];
  assign rx_credit_valid                          = rx_credit_stage_valid[STAGES];
  assign {rx_credit_sublink, rx_credit_vc}        = rx_credit_stage[STAGES];

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign rx_flit_valid[0] = rx_out_valid;
  assign rx_flit[0]       = {rx_out_sublink, rx_out_vc, rx_out_payload};
  assign grant_stage[0]   = {tx_ready,
                             tx_credit_valid, tx_credit_sublink, tx_credit_vc,
                             tx_place_valid, tx_place_sublink};

  assign sw_rx_valid                              = rx_flit_valid[STAGES];
  assign {sw_rx_sublink, sw_rx_vc, sw_rx_payload} = rx_flit[STAGES];
  assign {sw_tx_ready,
          sw_tx_credit_valid, sw_tx_credit_sublink, sw_tx_credit_vc,
          sw_tx_place_valid, sw_tx_place_sublink} = grant_stage[STAGES];

  // ==========================================================================
  // Stages
  // ==========================================================================

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                   tx_flit_clock;
    logic                   rx_flit_clock;
    logic                   tx_valid_register;
    logic                   rx_valid_register;
    logic                   rx_credit_valid_register;
    logic [FLIT_WIDTH-1:0]  tx_flit_register;
    logic [FLIT_WIDTH-1:0]  rx_flit_register;
    logic [5:0]             rx_credit_register;
    logic [GRANT_WIDTH-1:0] grant_register;

    // flit clock gates
    // The first tx stage samples the pins on every cycle, so that no pin
    // drives a clock gate enable ahead of the clock tree.
    if (stage == 0) begin : g_tx_pin_stage
      assign tx_flit_clock = clk;
    end else begin : g_tx_gated_stage
      llr_clock_gate u_tx_gate (
        .clk         (clk),
        .enable      (tx_flit_valid[stage]),
        .test_enable (scan_enable),
        .gated_clk   (tx_flit_clock)
      );
    end

    llr_clock_gate u_rx_gate (
      .clk         (clk),
      .enable      (rx_flit_valid[stage]),
      .test_enable (scan_enable),
      .gated_clk   (rx_flit_clock)
    );

    always_ff @(posedge tx_flit_clock) begin
      tx_flit_register <= tx_flit[stage];
    end

    always_ff @(posedge rx_flit_clock) begin
      rx_flit_register <= rx_flit[stage];
    end

    // valid bits and grants
    always_ff @(posedge clk) begin
      if (rst) begin
        tx_valid_register        <= 1'b0;
        rx_valid_register        <= 1'b0;
        rx_credit_valid_register <= 1'b0;
        grant_register           <= '0;
      end else begin
        tx_valid_register        <= tx_flit_valid[stage];
        rx_valid_register        <= rx_flit_valid[stage];
        rx_credit_valid_register <= rx_credit_stage_valid[stage];
        grant_register           <= grant_stage[stage];
      end
    end

    always_ff @(posedge clk) begin
      rx_credit_register <= rx_credit_stage[stage];
    end

    assign tx_flit_valid[stage+1]         = tx_valid_register;
    assign rx_flit_valid[stage+1]         = rx_valid_register;
    assign rx_credit_stage_valid[stage+1] = rx_credit_valid_register;
    assign tx_flit[stage+1]               = tx_flit_register;
    assign rx_flit[stage+1]               = rx_flit_register;
    assign rx_credit_stage[stage+1]       = rx_credit_register;
    assign grant_stage[stage+1]           = grant_register;
  end

endmodule
