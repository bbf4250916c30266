// ============================================================================
// llr_link_monitor.sv : PCS side checks and ACK turnaround
// ============================================================================

module llr_link_monitor
  import llr_model_pkg::*;
(
  input logic         clk,
  input logic         armed,
  input logic [1:0]   link_mode,
  input logic         check_calendar,
  input logic         check_continuity,
  input logic         measure,
  input real          turnaround_limit_ns,
  input logic         pcs_rx_valid,
  input logic [1:0]   pcs_rx_sublink,
  input logic [511:0] pcs_rx_data,
  input logic         pcs_tx_valid,
  input logic [1:0]   pcs_tx_sublink,
  input logic [511:0] pcs_tx_data
);

  localparam int RECORDS = 4096;

  // ==========================================================================
  // State
  // ==========================================================================

  logic        was_valid;
  logic [1:0]  last_sublink;
  int unsigned tx_data_total [4];
  int unsigned tx_total;

  // data flits seen at pcs_rx and not yet acknowledged at pcs_tx
  logic [11:0] fresh_seq   [4];
  logic [11:0] record_seq  [4][RECORDS];
  real         record_time [4][RECORDS];
  int          record_head [4];
  int          record_tail [4];
  real         turnaround_max_ns;
  int          turnarounds;
  int unsigned rx_nack_flits [4];

  initial begin
    was_valid         = 1'b0;
    last_sublink      = 2'd0;
    tx_total          = 0;
    turnaround_max_ns = 0.0;
    turnarounds       = 0;
    for (int s = 0; s < 4; s++) begin
      tx_data_total[s] = 0;
      rx_nack_flits[s] = 0;
      fresh_seq[s]     = 12'd0;
      record_head[s]   = 0;
      record_tail[s]   = 0;
    end
  end

  function automatic void clear_turnaround();
    turnaround_max_ns = 0.0;
    turnarounds       = 0;
    for (int s = 0; s < 4; s++) begin
      record_head[s] = record_tail[s];
    end
  endfunction

  // ==========================================================================
  // Flits from the block
  // ==========================================================================

  always @(posedge clk) begin
    link_flit_t flit;
    int         s;
    real        turnaround;

    flit = link_flit_t'(pcs_tx_data);
    s    = int'(pcs_tx_sublink);

    if (check_continuity && was_valid && !pcs_tx_valid) begin
      $error("%0.3f ns: pcs_tx_valid fell while both fast domains run", $realtime);
    end

    if (armed && pcs_tx_valid) begin
      tx_total = tx_total + 1;
      if (!crc_good(flit)) begin
        $error("%0.3f ns: pcs_tx flit of sublink %0d has a bad CRC", $realtime, s);
      end
      if (check_calendar) begin
        if (s >= sublinks_of(link_mode)) begin
          $error("%0.3f ns: pcs_tx flit on inactive sublink %0d", $realtime, s);
        end else if (was_valid && s != (int'(last_sublink) + 1) % sublinks_of(link_mode)) begin
          $error("%0.3f ns: pcs_tx slot of sublink %0d follows sublink %0d", $realtime, s, last_sublink);
        end
      end
      case (flit.kind)
        KIND_DATA: begin
          tx_data_total[s] = tx_data_total[s] + 1;
        end
        KIND_CONTROL: begin
          if (flit.payload[431:16] != '0 || flit.vc != 4'd0 || flit.seq != 12'd0) begin
            $error("%0.3f ns: control flit of sublink %0d carries data fields", $realtime, s);
          end
        end
        KIND_INIT: begin
          if (flit[479:432] != {46'd0, flit.kind} || flit.payload[431:8] != '0) begin
            $error("%0.3f ns: init flit of sublink %0d carries nonzero fields", $realtime, s);
          end
        end
        default: begin
          if (flit[479:432] != {46'd0, flit.kind} || flit.payload[431:16] != '0) begin
            $error("%0.3f ns: init acknowledge of sublink %0d carries nonzero fields", $realtime, s);
          end
        end
      endcase

      // every data flit that this ACK passes has turned around
      if (flit.kind == KIND_DATA || flit.kind == KIND_CONTROL) begin
        while (record_head[s] != record_tail[s]
               && seq_ahead(record_seq[s][record_head[s] % RECORDS], flit.ack)) begin
          turnaround = $realtime - record_time[s][record_head[s] % RECORDS];
          if (measure) begin
            turnarounds = turnarounds + 1;
            if (turnaround > turnaround_max_ns) begin
              turnaround_max_ns = turnaround;
            end
            if (turnaround_limit_ns > 0.0 && turnaround > turnaround_limit_ns) begin
              $error("%0.3f ns: ACK turnaround of sublink %0d seq %0d is %0.3f ns", $realtime, s,
                     record_seq[s][record_head[s] % RECORDS], turnaround);
            end
          end
          record_head[s] = record_head[s] + 1;
        end
      end
    end

    was_valid    = pcs_tx_valid;
    last_sublink = pcs_tx_sublink;
  end

  // ==========================================================================
  // Flits to the block
  // ==========================================================================

  always @(posedge clk) begin
    link_flit_t flit;
    int         s;

    flit = link_flit_t'(pcs_rx_data);
    s    = int'(pcs_rx_sublink);

    if (armed && pcs_rx_valid && crc_good(flit)) begin
      if ((flit.kind == KIND_DATA || flit.kind == KIND_CONTROL) && flit.nack) begin
        rx_nack_flits[s] = rx_nack_flits[s] + 1;
      end
      if (flit.kind == KIND_INIT) begin
        fresh_seq[s]   = 12'd0;
        record_head[s] = record_tail[s];
      end else if (flit.kind == KIND_DATA && flit.seq == fresh_seq[s]) begin
        fresh_seq[s]                            = fresh_seq[s] + 12'd1;
        record_seq[s][record_tail[s] % RECORDS]  = flit.seq;
        record_time[s][record_tail[s] % RECORDS] = $realtime;
        record_tail[s]                          = record_tail[s] + 1;
      end
    end
  end

endmodule
