// ============================================================================
// llr_pcs_tx.sv : PCS transmit, slot calendar and CRC generation
// ============================================================================

module llr_pcs_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   mode,
  // tx FIFO
  output logic         fifo_read,
  output logic [1:0]   fifo_sublink,
  input  logic         fifo_taken,
  input  logic [511:0] fifo_entry,
  // sublink records crossed from core_clk
  input  logic [47:0]  ack,
  input  logic [3:0]   nack,
  input  logic [15:0]  epoch,
  // PCS port
  output logic         pcs_tx_valid,
  output logic [1:0]   pcs_tx_sublink,
  output logic [511:0] pcs_tx_data
);

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd1;

  logic [1:0]       slot_owner;
  logic [1:0]       last_sublink;
  logic             read_valid;
  logic [1:0]       read_owner;
  logic             read_send;
  logic             read_repeat;
  logic             first_send;
  logic [1:0]       kind;
  logic [12:0]      credit;
  logic [15:0]      tag_echo;
  logic             with_ack;
  logic [3:0]       sent_any;
  logic [3:0][1:0]  last_kind;
  logic [3:0][15:0] last_tag_echo;
  logic [3:0][12:0] last_credit;
  logic             flit_valid;
  logic [1:0]       flit_owner;
  logic [479:0]     flit;
  logic             stage_valid;
  logic [1:0]       stage_owner;
  logic [479:0]     stage_flit;
  logic [31:0]      stage_crc;

  // ==========================================================================
  // Slot calendar and partition read
  // ==========================================================================

  always_comb begin
    case (mode)
      2'd0:    last_sublink = 2'd0;
      2'd1:    last_sublink = 2'd1;
      default: last_sublink = 2'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_owner <= 2'd0;
    end else begin
      slot_owner <= (slot_owner + 2'd1) & last_sublink;
    end
  end

  assign fifo_read    = !rst;
  assign fifo_sublink = slot_owner;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= 1'b1;
    end
    read_owner  <= slot_owner;
    read_send   <= fifo_taken;
    read_repeat <= !fifo_taken && (sent_any[slot_owner] || first_send);
  end

  // In one-link mode the next slot has the same owner, before sent_any
  // has taken the flit read in this cycle.
  assign first_send = read_valid && read_send && read_owner == slot_owner;

  // ==========================================================================
  // Flit assembly
  // ==========================================================================

  // An empty slot repeats the last control-class flit of the sublink. A
  // repeated control flit takes the credit fields of the last flit of any
  // kind, so that it never carries a count older than one already sent.
  always_comb begin
    if (read_send) begin
      kind     = fifo_entry[433:432];
      tag_echo = fifo_entry[15:0];
      credit   = fifo_entry[479:467];
    end else begin
      kind     = last_kind[read_owner];
      tag_echo = last_tag_echo[read_owner];
      credit   = last_kind[read_owner] == KIND_CONTROL ? last_credit[read_owner] : 13'd0;
    end
  end

  assign with_ack = kind == KIND_DATA || kind == KIND_CONTROL;

  // The crossed ACK record is sampled here, in the last register ahead of
  // the CRC, to keep the ACK turnaround short.
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= read_valid && (read_send || read_repeat);
    end
    flit_owner    <= read_owner;
    flit[479:467] <= credit;
    flit[466:463] <= with_ack ? epoch[4*read_owner +: 4] : 4'd0;
    flit[462]     <= with_ack && nack[read_owner];
    flit[461:450] <= with_ack ? ack[12*read_owner +: 12] : 12'd0;
    flit[449:434] <= read_send ? fifo_entry[449:434] : 16'd0;
    flit[433:432] <= kind;
    flit[431:16]  <= read_send ? fifo_entry[431:16] : 416'd0;
    flit[15:0]    <= tag_echo;
  end

  // last flits of each sublink
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_any <= '0;
    end else if (read_valid && read_send) begin
      sent_any[read_owner] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_send) begin
      last_credit[read_owner] <= credit;
    end
    if (read_valid && read_send && kind != KIND_DATA) begin
      last_kind[read_owner]     <= kind;
      last_tag_echo[read_owner] <= tag_echo;
    end
  end

  // ==========================================================================
  // CRC stage 1
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= flit_valid;
    end
    stage_owner <= flit_owner;
    stage_flit  <= flit;
  end

  llr_crc32 u_crc (
    .clk  (clk),
    .data (flit),
    .crc  (stage_crc)
  );

  // ==========================================================================
  // CRC stage 2 and port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pcs_tx_valid <= 1'b0;
    end else begin
      pcs_tx_valid <= stage_valid;
    end
    pcs_tx_sublink <= stage_owner;
    pcs_tx_data    <= {stage_crc, stage_flit};
  end

endmodule
