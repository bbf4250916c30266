// ============================================================================
// llr_tx_fifo.sv : transmit crossing FIFO, one partition per sublink
// ============================================================================

module llr_tx_fifo (
  // core_clk side
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_pointer_clear,
  input  logic [1:0]   core_mode,
  input  logic         scan_enable,
  input  logic         write,
  input  logic [1:0]   write_sublink,
  input  logic [511:0] write_entry,
  output logic [27:0]  free,
  // link_clk side
  input  logic         link_clk,
  input  logic         link_rst,
  input  logic         link_pointer_clear,
  input  logic [1:0]   link_mode,
  input  logic         read_request,
  input  logic [1:0]   read_sublink,
  output logic         read_taken,
  output logic [511:0] read_entry
);

  // ==========================================================================
  // Partition geometry
  // ==========================================================================

  // Pointers count modulo twice the partition size: 128, 64 or 32
  function automatic logic [6:0] pointer_mask(input logic [1:0] mode);
    case (mode)
      2'd0:    return 7'h7F;
      2'd1:    return 7'h3F;
      default: return 7'h1F;
    endcase
  endfunction

  function automatic logic [5:0] entry_address(
    input logic [1:0] mode,
    input logic [1:0] sublink,
    input logic [5:0] pointer
  );
    case (mode)
      2'd0:    return pointer[5:0];
      2'd1:    return {sublink[0], pointer[4:0]};
      default: return {sublink, pointer[3:0]};
    endcase
  endfunction

  function automatic logic [6:0] gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [6:0]      core_mask;
  logic [6:0]      core_half;
  logic            write_enable;
  logic [5:0]      write_address;
  logic [3:0][6:0] write_pointer;
  logic [3:0][6:0] write_gray;
  logic [3:0][6:0] write_gray_synced;
  logic [6:0]      link_mask;
  logic [3:0]      empty;
  logic [5:0]      read_address;
  logic [3:0][6:0] read_pointer;
  logic [3:0][6:0] read_gray;
  logic [3:0][6:0] read_gray_synced;
  logic            store_clock;
  logic            store_enable;
  logic [5:0]      store_address;
  logic [511:0]    store_entry;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign core_mask     = pointer_mask(core_mode);
  assign core_half     = core_mask ^ (core_mask >> 1);
  assign write_enable  = write && !core_rst;
  assign write_address = entry_address(core_mode, write_sublink, write_pointer[write_sublink][5:0]);

  llr_sync #(.WIDTH(28)) u_read_sync (
    .clk      (core_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  for (genvar s = 0; s < 4; s++) begin : g_write_partition
    logic       write_here;
    logic [6:0] write_next;
    logic [6:0] read_seen;
    logic [6:0] read_binary;
    logic [6:0] gap;

    assign write_here = write_enable && write_sublink == s;
    assign write_next = (write_pointer[s] + 7'd1) & core_mask;

    always_ff @(posedge core_clk) begin
      if (core_pointer_clear) begin
        write_pointer[s] <= '0;
        write_gray[s]    <= '0;
      end else if (write_here) begin
        write_pointer[s] <= write_next;
        write_gray[s]    <= gray(write_next);
      end
    end

    assign read_seen = core_pointer_clear ? 7'd0 : read_gray_synced[s];

    llr_gray_decode #(.WIDTH(7)) u_read_decode (
      .gray   (read_seen),
      .binary (read_binary)
    );

    // Free places are the partition size less the occupancy, which modulo
    // twice the size is the pointer gap with its top bit flipped. Both
    // outcomes of this cycle's write are formed ahead of the late write.
    assign gap = (read_binary - write_pointer[s]) & core_mask;

    always_ff @(posedge core_clk) begin
      if (write_here) begin
        free[7*s +: 7] <= ((gap - 7'd1) & core_mask) ^ core_half;
      end else begin
        free[7*s +: 7] <= gap ^ core_half;
      end
    end

    // no write into a full partition
    always_ff @(posedge core_clk) begin
      if (!core_rst && write_here) begin
        assert (gap != core_half);
      end
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The macro write is registered once more, because the columns sit far
  // west of the core logic. The write pointer moves a cycle ahead of the
  // data, which is safe: the link side sees it only through its two-flop
  // synchronizer, at least one link cycle later.
  llr_clock_gate u_store_gate (
    .clk         (core_clk),
    .enable      (write_enable),
    .test_enable (scan_enable),
    .gated_clk   (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_address <= write_address;
    store_entry   <= write_entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      store_enable <= 1'b0;
    end else begin
      store_enable <= write_enable;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    llr_ram_regfile u_ram (
      .write_clk     (core_clk),
      .write_enable  (store_enable),
      .write_address (store_address),
      .write_data    (store_entry[64*m +: 64]),
      .read_clk      (link_clk),
      .read_enable   (read_taken),
      .read_address  (read_address),
      .read_data     (read_entry[64*m +: 64])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign link_mask    = pointer_mask(link_mode);
  assign read_taken   = read_request && !link_rst && !empty[read_sublink];
  assign read_address = entry_address(link_mode, read_sublink, read_pointer[read_sublink][5:0]);

  llr_sync #(.WIDTH(28)) u_write_sync (
    .clk      (link_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  for (genvar s = 0; s < 4; s++) begin : g_read_partition
    logic [6:0] write_seen;
    logic [6:0] read_next;

    assign write_seen = link_pointer_clear ? 7'd0 : write_gray_synced[s];
    assign empty[s]   = write_seen == read_gray[s];
    assign read_next  = (read_pointer[s] + 7'd1) & link_mask;

    always_ff @(posedge link_clk) begin
      if (link_pointer_clear) begin
        read_pointer[s] <= '0;
        read_gray[s]    <= '0;
      end else if (read_taken && read_sublink == s) begin
        read_pointer[s] <= read_next;
        read_gray[s]    <= gray(read_next);
      end
    end
  end

endmodule
