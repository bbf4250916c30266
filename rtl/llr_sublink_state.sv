// ============================================================================
// llr_sublink_state.sv : sublink state machine and receive records
// ============================================================================

module llr_sublink_state (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_clock_rst,
  input  logic        reset_release,
  // flit events of this sublink
  input  logic        init_request,
  input  logic        enter_run,
  input  logic        restart_request,
  input  logic        take_tag,
  input  logic [7:0]  flit_tag,
  input  logic        deliver,
  input  logic        drop_raise,
  // switch buffers
  input  logic        occupancy_up,
  input  logic        occupancy_down,
  // records
  output logic [1:0]  state,
  output logic [11:0] expected,
  output logic        drop,
  output logic [3:0]  epoch,
  output logic [7:0]  local_tag,
  output logic [7:0]  peer_tag,
  output logic [12:0] occupancy
);

  localparam logic [1:0] STATE_INIT  = 2'd0;
  localparam logic [1:0] STATE_ACKED = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd3;

  logic init_pending;
  logic occupancy_zero;
  logic leave_init;

  // ==========================================================================
  // State machine
  // ==========================================================================

  assign occupancy_zero = occupancy == 13'd0;
  assign leave_init     = (init_request || init_pending) && occupancy_zero;

  // An init, or an init ack with the own echo, that finds switch buffers
  // still full is held in init_pending until the occupancy reaches zero. A
  // restart from RUN enters INIT with the peer's init held the same way.
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= STATE_INIT;
      init_pending <= 1'b0;
    end else begin
      case (state)
        STATE_INIT: begin
          if (leave_init) begin
            state        <= STATE_ACKED;
            init_pending <= 1'b0;
          end else if (init_request) begin
            init_pending <= 1'b1;
          end
        end

        STATE_ACKED: begin
          if (enter_run) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (restart_request) begin
            state        <= STATE_INIT;
            init_pending <= 1'b1;
          end
        end

        default: begin
          state <= STATE_INIT;
        end
      endcase
    end
  end

  // ==========================================================================
  // Expected, drop flag and epoch
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || restart_request) begin
      expected <= '0;
      drop     <= 1'b0;
      epoch    <= '0;
    end else if (deliver) begin
      expected <= expected + 12'd1;
      drop     <= 1'b0;
    end else if (drop_raise) begin
      drop  <= 1'b1;
      epoch <= epoch + 4'd1;
    end
  end

  // ==========================================================================
  // Tags
  // ==========================================================================

  // The local tag has no reset, so a new life never reuses the tag of the
  // life before it.
  always_ff @(posedge clk) begin
    if (reset_release || restart_request) begin
      local_tag <= local_tag + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_tag <= '0;
    end else if (take_tag) begin
      peer_tag <= flit_tag;
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Cleared by the core_clk reset alone. The switch keeps its buffers across
  // a retry reset and frees them later.
  always_ff @(posedge clk) begin
    if (core_clock_rst) begin
      occupancy <= '0;
    end else if (occupancy_up && !occupancy_down) begin
      occupancy <= occupancy + 13'd1;
    end else if (occupancy_down && !occupancy_up) begin
      occupancy <= occupancy - 13'd1;
    end
  end

endmodule
