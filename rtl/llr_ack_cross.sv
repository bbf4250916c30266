// ============================================================================
// llr_ack_cross.sv : ACK, NACK and epoch into link_clk
// ============================================================================

module llr_ack_cross (
  // core_clk side
  input  logic         core_clk,
  input  logic [47:0]  source_ack,
  input  logic [3:0]   source_nack,
  input  logic [15:0]  source_epoch,
  // link_clk side
  input  logic         link_clk,
  output logic [47:0]  crossed_ack,
  output logic [3:0]   crossed_nack,
  output logic [15:0]  crossed_epoch
);

  logic [3:0][11:0] ack_gray;
  logic [3:0][3:0]  epoch_gray;
  logic [3:0]       nack_register;
  logic [3:0][11:0] ack_synced;
  logic [3:0][3:0]  epoch_synced;
  logic [3:0]       nack_synced;

  // ==========================================================================
  // Core side registers
  // ==========================================================================

  // A reset zeroes the records in one step, past the one-bit rule. These
  // registers need no hold for it, because link_rst clears the tx pipeline
  // before a flit that sampled the jump can reach the pins.
  for (genvar s = 0; s < 4; s++) begin : g_source
    always_ff @(posedge core_clk) begin
      ack_gray[s]       <= source_ack[12*s +: 12] ^ (source_ack[12*s +: 12] >> 1);
      epoch_gray[s]     <= source_epoch[4*s +: 4] ^ (source_epoch[4*s +: 4] >> 1);
      nack_register[s]  <= source_nack[s];
    end
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  llr_sync #(.WIDTH(48)) u_ack_sync (
    .clk      (link_clk),
    .async_in (ack_gray),
    .sync_out (ack_synced)
  );

  llr_sync #(.WIDTH(16)) u_epoch_sync (
    .clk      (link_clk),
    .async_in (epoch_gray),
    .sync_out (epoch_synced)
  );

  llr_sync #(.WIDTH(4)) u_nack_sync (
    .clk      (link_clk),
    .async_in (nack_register),
    .sync_out (nack_synced)
  );

  // ==========================================================================
  // Link side values
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_crossed
    llr_gray_decode #(.WIDTH(12)) u_ack_decode (
      .gray   (ack_synced[s]),
      .binary (crossed_ack[12*s +: 12])
    );

    llr_gray_decode #(.WIDTH(4)) u_epoch_decode (
      .gray   (epoch_synced[s]),
      .binary (crossed_epoch[4*s +: 4])
    );
  end

  assign crossed_nack  = nack_synced;

endmodule
