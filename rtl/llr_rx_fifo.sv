// ============================================================================
// llr_rx_fifo.sv : receive crossing FIFO, link to core
// ============================================================================

module llr_rx_fifo (
  // link_clk side
  input  logic         link_clk,
  input  logic         link_rst,
  input  logic         link_pointer_clear,
  input  logic         write,
  input  logic [482:0] write_entry,
  // core_clk side
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_pointer_clear,
  output logic         ready,
  input  logic         read,
  output logic         read_valid,
  output logic [482:0] read_entry
);

  logic         write_enable;
  logic [6:0]   write_pointer;
  logic [6:0]   write_next;
  logic [6:0]   write_gray;
  logic [6:0]   write_gray_synced;
  logic [6:0]   write_gray_seen;
  logic         read_enable;
  logic [6:0]   read_pointer;
  logic [6:0]   read_next;
  logic [6:0]   read_gray;
  logic [6:0]   read_gray_synced;
  logic [6:0]   read_gray_seen;
  logic         full;
  logic [511:0] write_word;
  logic [511:0] read_word;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign write_enable = write && !link_rst;
  assign write_next   = write_pointer + 7'd1;

  always_ff @(posedge link_clk) begin
    if (link_pointer_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  llr_sync #(.WIDTH(7)) u_read_sync (
    .clk      (link_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // The core side drains one entry per core cycle, faster than the link
  // side fills, so a full FIFO is a design error and is only asserted.
  assign read_gray_seen = link_pointer_clear ? 7'd0 : read_gray_synced;
  assign full           = write_gray == {~read_gray_seen[6:5], read_gray_seen[4:0]};

  always_ff @(posedge link_clk) begin
    if (!link_rst && write_enable) begin
      assert (!full);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  assign write_word = {29'd0, write_entry};

  for (genvar m = 0; m < 8; m++) begin : g_macro
    llr_ram_regfile u_ram (
      .write_clk     (link_clk),
      .write_enable  (write_enable),
      .write_address (write_pointer[5:0]),
      .write_data    (write_word[64*m +: 64]),
      .read_clk      (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[5:0]),
      .read_data     (read_word[64*m +: 64])
    );
  end

  assign read_entry = read_word[482:0];

  // ==========================================================================
  // Read side
  // ==========================================================================

  llr_sync #(.WIDTH(7)) u_write_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  assign write_gray_seen = core_pointer_clear ? 7'd0 : write_gray_synced;
  assign ready           = !core_rst && write_gray_seen != read_gray;
  assign read_enable     = read && ready;
  assign read_next       = read_pointer + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_pointer_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

endmodule
