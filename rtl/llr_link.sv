// ============================================================================
// llr_link.sv : link side of the retry block
// ============================================================================

module llr_link (
  // link_clk domain
  input  logic         link_clk,
  input  logic         link_rst,
  input  logic         link_pointer_clear,
  input  logic [1:0]   link_mode,
  input  logic         scan_enable,
  input  logic         pcs_rx_valid,
  input  logic [1:0]   pcs_rx_sublink,
  input  logic [511:0] pcs_rx_data,
  output logic         pcs_tx_valid,
  output logic [1:0]   pcs_tx_sublink,
  output logic [511:0] pcs_tx_data,
  // core_clk domain
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_pointer_clear,
  input  logic [1:0]   core_link_mode,
  input  logic         tx_fifo_write,
  input  logic [1:0]   tx_fifo_sublink,
  input  logic [511:0] tx_fifo_entry,
  output logic [27:0]  tx_fifo_free,
  output logic         rx_fifo_ready,
  input  logic         rx_fifo_read,
  output logic         rx_fifo_data_valid,
  output logic [482:0] rx_fifo_data,
  input  logic [47:0]  link_ack,
  input  logic [3:0]   link_nack,
  input  logic [15:0]  link_epoch
);

  logic [1:0]   link_side_mode;
  logic [1:0]   core_side_mode;
  logic         rx_fifo_write;
  logic [482:0] rx_fifo_entry;
  logic         tx_fifo_read;
  logic [1:0]   tx_fifo_read_sublink;
  logic         tx_fifo_taken;
  logic [511:0] tx_fifo_read_entry;
  logic [47:0]  crossed_ack;
  logic [3:0]   crossed_nack;
  logic [15:0]  crossed_epoch;

  // ==========================================================================
  // Link mode
  // ==========================================================================

  // A mode change always comes with a restart. Take the mode only while a
  // side is in reset, so that its two copies cannot disagree with the
  // partitions in the cycles before the reset arrives.
  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      link_side_mode <= link_mode;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_side_mode <= core_link_mode;
    end
  end

  // ==========================================================================
  // Receive path
  // ==========================================================================

  llr_pcs_rx u_pcs_rx (
    .clk            (link_clk),
    .rst            (link_rst),
    .scan_enable    (scan_enable),
    .pcs_rx_valid   (pcs_rx_valid),
    .pcs_rx_sublink (pcs_rx_sublink),
    .pcs_rx_data    (pcs_rx_data),
    .fifo_write     (rx_fifo_write),
    .fifo_entry     (rx_fifo_entry)
  );

  llr_rx_fifo u_rx_fifo (
    .link_clk           (link_clk),
    .link_rst           (link_rst),
    .link_pointer_clear (link_pointer_clear),
    .write              (rx_fifo_write),
    .write_entry        (rx_fifo_entry),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_pointer_clear (core_pointer_clear),
    .ready              (rx_fifo_ready),
    .read               (rx_fifo_read),
    .read_valid         (rx_fifo_data_valid),
    .read_entry         (rx_fifo_data)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  llr_tx_fifo u_tx_fifo (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_pointer_clear (core_pointer_clear),
    .core_mode          (core_side_mode),
    .scan_enable        (scan_enable),
    .write              (tx_fifo_write),
    .write_sublink      (tx_fifo_sublink),
    .write_entry        (tx_fifo_entry),
    .free               (tx_fifo_free),
    .link_clk           (link_clk),
    .link_rst           (link_rst),
    .link_pointer_clear (link_pointer_clear),
    .link_mode          (link_side_mode),
    .read_request       (tx_fifo_read),
    .read_sublink       (tx_fifo_read_sublink),
    .read_taken         (tx_fifo_taken),
    .read_entry         (tx_fifo_read_entry)
  );

  llr_ack_cross u_ack_cross (
    .core_clk      (core_clk),
    .source_ack    (link_ack),
    .source_nack   (link_nack),
    .source_epoch  (link_epoch),
    .link_clk      (link_clk),
    .crossed_ack   (crossed_ack),
    .crossed_nack  (crossed_nack),
    .crossed_epoch (crossed_epoch)
  );

  llr_pcs_tx u_pcs_tx (
    .clk            (link_clk),
    .rst            (link_rst),
    .mode           (link_side_mode),
    .fifo_read      (tx_fifo_read),
    .fifo_sublink   (tx_fifo_read_sublink),
    .fifo_taken     (tx_fifo_taken),
    .fifo_entry     (tx_fifo_read_entry),
    .ack            (crossed_ack),
    .nack           (crossed_nack),
    .epoch          (crossed_epoch),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_tx_sublink (pcs_tx_sublink),
    .pcs_tx_data    (pcs_tx_data)
  );

endmodule
