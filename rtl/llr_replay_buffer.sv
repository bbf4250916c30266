// ============================================================================
// llr_replay_buffer.sv : replay macros, segment records and free lists
// ============================================================================

module llr_replay_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   mode,
  input  logic [3:0]   restart,
  // accepted flit, data one cycle after the request
  input  logic         write_valid,
  input  logic [1:0]   write_sublink,
  input  logic [8:0]   write_position,
  input  logic [437:0] write_data,
  output logic         write_pair,
  // replay copy, data three cycles after the request
  input  logic [35:0]  copy_position,
  input  logic         read_valid,
  input  logic [1:0]   read_sublink,
  output logic [3:0]   read_pair,
  output logic [437:0] read_data,
  // acknowledged blocks
  input  logic         free_valid,
  input  logic [1:0]   free_sublink,
  input  logic [3:0]   free_from_block,
  input  logic [3:0]   free_to_block
);

  // Segment g lies in pair g[3] at addresses 32 g[2:0] to 32 g[2:0] + 31.
  // The segment table is held the other way round, as one record per
  // segment naming its sublink and block, so that a restart frees all
  // segments of a sublink in one cycle.
  logic [15:0]      segment_busy;
  logic [15:0][1:0] segment_owner;
  logic [15:0][3:0] segment_block;

  logic [15:0]      write_match;
  logic             write_new_block;
  logic [7:0]       free_in_pair;
  logic [2:0]       free_index;
  logic             free_any;
  logic [2:0]       write_segment;
  logic             write_segment_found;
  logic             write_go;
  logic [15:0]      allocate;
  logic [15:0]      release_segment;
  logic [3:0]       free_length;

  logic [3:0][7:0]  copy_address;
  logic [7:0]       read_address;

  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][7:0]  macro_address;
  logic [1:0][511:0] macro_read_data;
  logic [1:0][437:0] pair_data;
  logic             data_pair;
  logic [7:0]       output_pair;

  // one link alternates pairs from block to block
  function automatic logic pair_of(input logic [1:0] link_mode, input logic [1:0] sublink,
                                   input logic block_parity);
    case (link_mode)
      2'd0:    return block_parity;
      2'd1:    return sublink[0];
      default: return sublink[1];
    endcase
  endfunction

  function automatic logic [15:0] lookup(input logic [15:0] busy, input logic [15:0][1:0] owner,
                                         input logic [15:0][3:0] block, input logic [1:0] sublink,
                                         input logic [3:0] wanted);
    logic [15:0] match;
    for (int g = 0; g < 16; g++) begin
      match[g] = busy[g] && owner[g] == sublink && block[g] == wanted;
    end
    return match;
  endfunction

  // At most one segment of a sublink holds a given block, so an OR encodes.
  function automatic logic [2:0] segment_index(input logic [15:0] match);
    logic [2:0] index;
    index = '0;
    for (int g = 0; g < 16; g++) begin
      index = index | (match[g] ? 3'(g) : 3'd0);
    end
    return index;
  endfunction

  // ==========================================================================
  // Accepted flit
  // ==========================================================================

  assign write_pair      = pair_of(mode, write_sublink, write_position[5]);
  assign write_new_block = write_position[4:0] == 5'd0;

  // lowest free segment of the pair
  assign free_in_pair = write_pair ? ~segment_busy[15:8] : ~segment_busy[7:0];
  assign free_any     = |free_in_pair;

  always_comb begin
    free_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (free_in_pair[i]) begin
        free_index = 3'(i);
      end
    end
  end

  // segment of the block
  assign write_match         = lookup(segment_busy, segment_owner, segment_block, write_sublink,
                                      write_position[8:5]);
  assign write_segment_found = write_new_block ? free_any : |write_match;
  assign write_segment       = write_new_block ? free_index : segment_index(write_match);

  // A flit whose sublink restarts now has lost its segments, and its write
  // could land in a segment that another sublink takes. Drop it.
  assign write_go = write_valid && !restart[write_sublink] && write_segment_found;

  for (genvar g = 0; g < 16; g++) begin : g_allocate
    assign allocate[g] = write_go && write_new_block && write_pair == 1'(g / 8)
                         && write_segment == 3'(g % 8);
  end

  // ==========================================================================
  // Replay copy
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_copy
    logic [8:0]  position;
    logic [15:0] match;

    assign position        = copy_position[9*s +: 9];
    assign match           = lookup(segment_busy, segment_owner, segment_block, 2'(s), position[8:5]);
    assign read_pair[s]    = pair_of(mode, 2'(s), position[5]);
    assign copy_address[s] = {segment_index(match), position[4:0]};
  end

  assign read_address = copy_address[read_sublink];

  // ==========================================================================
  // Segment records
  // ==========================================================================

  // A segment returns when oldest has moved past its last flit, which is
  // when its block lies from the old block of oldest up to the new one,
  // counted modulo 16.
  assign free_length = free_to_block - free_from_block;

  for (genvar g = 0; g < 16; g++) begin : g_segment
    logic [3:0] offset;

    assign offset             = segment_block[g] - free_from_block;
    assign release_segment[g] = restart[segment_owner[g]]
                                || (free_valid && segment_owner[g] == free_sublink
                                    && offset < free_length);

    always_ff @(posedge clk) begin
      if (rst) begin
        segment_busy[g] <= 1'b0;
      end else if (allocate[g]) begin
        segment_busy[g] <= 1'b1;
      end else if (release_segment[g]) begin
        segment_busy[g] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[g]) begin
        segment_owner[g] <= write_sublink;
        segment_block[g] <= write_position[8:5];
      end
    end
  end

  // ==========================================================================
  // Macro controls
  // ==========================================================================

  // read or write of each pair
  for (genvar p = 0; p < 2; p++) begin : g_pair_control
    logic write_here;
    logic read_here;

    assign write_here = write_go && write_pair == 1'(p);
    assign read_here  = read_valid && read_pair[read_sublink] == 1'(p);

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_enable[p] <= 1'b0;
        macro_write[p]  <= 1'b0;
      end else begin
        macro_enable[p] <= write_here || read_here;
        macro_write[p]  <= write_here;
      end
      macro_address[p] <= write_here ? {write_segment, write_position[4:0]} : read_address;
    end

    always_ff @(posedge clk) begin
      if (!rst && write_here) begin
        assert (!read_here);
      end
    end
  end

  // pair of the last read, at the macro outputs and at the read registers.
  // The read register's pair is held in eight copies, one for each lane of
  // 55 read data bits, so that each copy drives its lane's selects only.
  always_ff @(posedge clk) begin
    if (macro_enable[1] && !macro_write[1]) begin
      data_pair <= 1'b1;
    end else if (macro_enable[0] && !macro_write[0]) begin
      data_pair <= 1'b0;
    end
    output_pair <= {8{data_pair}};
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Each pair has its own read register, so that its flops can be placed at
  // that pair's pins. Pair 1 is too far east to reach the tx FIFO store
  // registers in the cycle of the macro read.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [437:0] pair_read_data;

    llr_ram_replay u_low (
      .clk        (clk),
      .enable     (macro_enable[p]),
      .write      (macro_write[p]),
      .address    (macro_address[p]),
      .write_data (write_data[255:0]),
      .read_data  (macro_read_data[p][255:0])
    );

    llr_ram_replay u_high (
      .clk        (clk),
      .enable     (macro_enable[p]),
      .write      (macro_write[p]),
      .address    (macro_address[p]),
      .write_data ({74'd0, write_data[437:256]}),
      .read_data  (macro_read_data[p][511:256])
    );

    // The macro outputs hold between reads, so the register needs no enable.
    always_ff @(posedge clk) begin
      pair_read_data <= macro_read_data[p][437:0];
    end

    assign pair_data[p] = pair_read_data;
  end

  for (genvar b = 0; b < 438; b++) begin : g_select
    assign read_data[b] = pair_data[output_pair[b / 55]][b];
  end

endmodule
