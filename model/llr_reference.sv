// ============================================================================
// llr_reference.sv : reference model and scoreboard of the block
// ============================================================================

module llr_reference
  import llr_model_pkg::*;
(
  input logic         core_clk,
  input logic         link_clk,

  // tx stream from the switch to the partner
  input logic         switch_accept_valid,
  input logic [1:0]   switch_accept_sublink,
  input logic [3:0]   switch_accept_vc,
  input logic [31:0]  switch_accept_id,
  input logic [3:0]   switch_ready_fall,
  input logic         peer_deliver_valid,
  input logic [1:0]   peer_deliver_sublink,
  input logic [3:0]   peer_deliver_vc,
  input logic [431:0] peer_deliver_payload,

  // rx stream from the partner to the switch
  input logic         peer_accept_valid,
  input logic [1:0]   peer_accept_sublink,
  input logic [3:0]   peer_accept_vc,
  input logic [31:0]  peer_accept_id,
  input logic [3:0]   peer_restart,
  input logic         switch_deliver_valid,
  input logic [1:0]   switch_deliver_sublink,
  input logic [3:0]   switch_deliver_vc,
  input logic [431:0] switch_deliver_payload,

  // credit and buffer bounds
  input logic [1:0]   link_mode,
  input int           rx_buffers,
  input int           switch_occupancy     [4][16],
  input int           switch_vc_credits    [4][16],
  input int           switch_place_credits [4],
  input int           peer_occupancy       [4][16],
  input int           peer_balance         [4][16],
  input int           peer_buffers         [4]
);

  // ==========================================================================
  // Payload streams
  // ==========================================================================

  // A restart of the block's sublink shows as a falling sw_tx_ready at the
  // switch, and every restart of the partner's sublink discards its replay
  // buffer, so these mark where each stream may lose flits.
  llr_stream_checker #(.DIRECTION(DIRECTION_TX)) tx_stream (
    .source_clk     (core_clk),
    .source_valid   (switch_accept_valid),
    .source_sublink (switch_accept_sublink),
    .source_vc      (switch_accept_vc),
    .source_id      (switch_accept_id),
    .source_restart (switch_ready_fall),
    .sink_clk       (link_clk),
    .sink_valid     (peer_deliver_valid),
    .sink_sublink   (peer_deliver_sublink),
    .sink_vc        (peer_deliver_vc),
    .sink_payload   (peer_deliver_payload)
  );

  llr_stream_checker #(.DIRECTION(DIRECTION_RX)) rx_stream (
    .source_clk     (link_clk),
    .source_valid   (peer_accept_valid),
    .source_sublink (peer_accept_sublink),
    .source_vc      (peer_accept_vc),
    .source_id      (peer_accept_id),
    .source_restart (peer_restart),
    .sink_clk       (core_clk),
    .sink_valid     (switch_deliver_valid),
    .sink_sublink   (switch_deliver_sublink),
    .sink_vc        (switch_deliver_vc),
    .sink_payload   (switch_deliver_payload)
  );

  // ==========================================================================
  // Bounds
  // ==========================================================================

  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (switch_place_credits[s] > window_of(link_mode)) begin
        $error("%0.3f ns: switch holds %0d place credits of sublink %0d, window %0d",
               $realtime, switch_place_credits[s], s, window_of(link_mode));
      end
      for (int v = 0; v < 16; v++) begin
        if (switch_occupancy[s][v] > rx_buffers) begin
          $error("%0.3f ns: switch buffers of sublink %0d VC %0d overrun: %0d of %0d",
                 $realtime, s, v, switch_occupancy[s][v], rx_buffers);
        end
        if (switch_vc_credits[s][v] > peer_buffers[s]) begin
          $error("%0.3f ns: switch holds %0d VC credits of sublink %0d VC %0d, partner has %0d buffers",
                 $realtime, switch_vc_credits[s][v], s, v, peer_buffers[s]);
        end
      end
    end
  end

  always @(posedge link_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int v = 0; v < 16; v++) begin
        if (peer_balance[s][v] > rx_buffers) begin
          $error("%0.3f ns: partner holds %0d credits of sublink %0d VC %0d, switch has %0d buffers",
                 $realtime, peer_balance[s][v], s, v, rx_buffers);
        end
      end
    end
  end

  // ==========================================================================
  // Quiet link
  // ==========================================================================

  // With no traffic, every flit is delivered, every buffer is free and every
  // credit and place has come back to its holder.
  function automatic bit quiet_sublink(input int s, input bit verbose);
    bit ok;
    ok = 1'b1;
    if (!tx_stream.settled(s) || !rx_stream.settled(s)) begin
      ok = 1'b0;
      if (verbose) begin
        $display("  sublink %0d: %0d tx and %0d rx flits outstanding", s,
                 tx_stream.outstanding(s), rx_stream.outstanding(s));
      end
    end
    if (switch_place_credits[s] != window_of(link_mode)) begin
      ok = 1'b0;
      if (verbose) begin
        $display("  sublink %0d: switch holds %0d place credits of %0d", s,
                 switch_place_credits[s], window_of(link_mode));
      end
    end
    for (int v = 0; v < 16; v++) begin
      if (switch_occupancy[s][v] != 0 || peer_occupancy[s][v] != 0) begin
        ok = 1'b0;
        if (verbose) begin
          $display("  sublink %0d VC %0d: buffers %0d held at the switch, %0d at the partner", s, v,
                   switch_occupancy[s][v], peer_occupancy[s][v]);
        end
      end
      if (switch_vc_credits[s][v] != peer_buffers[s] || peer_balance[s][v] != rx_buffers) begin
        ok = 1'b0;
        if (verbose) begin
          $display("  sublink %0d VC %0d: switch holds %0d of %0d credits, partner %0d of %0d", s, v,
                   switch_vc_credits[s][v], peer_buffers[s], peer_balance[s][v], rx_buffers);
        end
      end
    end
    return ok;
  endfunction

  function automatic bit quiet(input bit verbose);
    bit ok;
    ok = 1'b1;
    for (int s = 0; s < sublinks_of(link_mode); s++) begin
      ok = quiet_sublink(s, verbose) && ok;
    end
    return ok;
  endfunction

endmodule
