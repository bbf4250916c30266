// ============================================================================
// llr_header_control.sv : init, init acknowledge and control flit requests
// ============================================================================

module llr_header_control (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  active,
  input  logic [7:0]  sublink_state,
  input  logic [31:0] local_tag,
  input  logic [31:0] peer_tag,
  input  logic [15:0] cfg_refresh_interval,
  // tx FIFO partitions and pending credit returns
  input  logic [3:0]  place_free,
  input  logic [3:0]  partition_empty,
  input  logic [3:0]  pending_any,
  input  logic [3:0]  written,
  // control flit taking its header in this cycle
  input  logic        capture_valid,
  input  logic [1:0]  capture_sublink,
  output logic [1:0]  capture_kind,
  output logic [15:0] capture_tags,
  // requests
  output logic [3:0]  header_due,
  output logic [3:0]  request
);

  localparam logic [1:0] INIT          = 2'd0;
  localparam logic [1:0] ACKED         = 2'd1;
  localparam logic [1:0] RUN           = 2'd3;
  localparam logic [1:0] KIND_CONTROL  = 2'd1;
  localparam logic [1:0] KIND_INIT     = 2'd2;
  localparam logic [1:0] KIND_INIT_ACK = 2'd3;

  logic [3:0][1:0]  kind;
  logic [3:0][15:0] tags;

  // ==========================================================================
  // Header of each sublink
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_header
    logic [1:0] state;

    assign state = sublink_state[2*s +: 2];

    always_comb begin
      case (state)
        RUN:     kind[s] = KIND_CONTROL;
        ACKED:   kind[s] = KIND_INIT_ACK;
        default: kind[s] = KIND_INIT;
      endcase
    end

    assign tags[s][7:0]  = local_tag[8*s +: 8];
    assign tags[s][15:8] = state == INIT ? 8'd0 : peer_tag[8*s +: 8];
  end

  // header of the control flit in stage 1
  assign capture_kind = kind[capture_sublink];
  assign capture_tags = tags[capture_sublink];

  // ==========================================================================
  // Requests of each sublink
  // ==========================================================================

  // A header is due after a reset and whenever the state or either tag
  // differs from the last one written. A peer init in ACKED changes the
  // echo alone, and the init acknowledge must be written again for it.
  for (genvar s = 0; s < 4; s++) begin : g_request
    logic        forced;
    logic [17:0] last_header;
    logic        captured;
    logic        running;
    logic [15:0] idle_count;
    logic        refresh_due;

    assign captured      = capture_valid && capture_sublink == 2'(s);
    assign header_due[s] = active[s] && (forced || {kind[s], tags[s]} != last_header);
    assign running       = active[s] && sublink_state[2*s +: 2] == RUN;

    // last header written
    always_ff @(posedge clk) begin
      if (rst) begin
        forced <= 1'b1;
      end else if (captured) begin
        forced <= 1'b0;
      end
      if (captured) begin
        last_header <= {kind[s], tags[s]};
      end
    end

    // refresh of an idle partition
    always_ff @(posedge clk) begin
      if (rst || !partition_empty[s] || written[s]) begin
        idle_count <= '0;
      end else if (!refresh_due) begin
        idle_count <= idle_count + 16'd1;
      end
    end

    assign refresh_due = idle_count >= cfg_refresh_interval;

    // The header is taken a cycle after the flit is chosen, and no second
    // control flit of the sublink is chosen in that cycle.
    assign request[s] = !captured
                        && ((header_due[s] && place_free[s])
                            || (running && partition_empty[s] && (pending_any[s] || refresh_due)));
  end

endmodule
