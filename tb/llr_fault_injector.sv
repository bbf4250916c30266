// ============================================================================
// llr_fault_injector.sv : flit corruption, loss and hold on one link direction
// ============================================================================

module llr_fault_injector
  import llr_model_pkg::*;
  import llr_bench_pkg::*;
#(
  parameter logic [31:0] SEED = 32'h1234_5678
) (
  input  logic                  clk,
  input  fault_config_t         rules [2],
  input  logic                  in_valid,
  input  logic [1:0]            in_sublink,
  input  logic [511:0]          in_data,
  output logic                  out_valid,
  output logic [1:0]            out_sublink,
  output logic [511:0]          out_data,
  output logic [3:0][31:0]      corrupt_hits,
  output logic [3:0][31:0]      drop_hits,
  output logic [3:0][31:0]      header_hits,
  output int                    held_flits,
  output int                    released_flits
);

  // ==========================================================================
  // Rule and link state
  // ==========================================================================

  logic [7:0]  armed_tag   [2];
  logic [15:0] skip_left   [2];
  logic [15:0] hits_left   [2];
  logic [15:0] burst_left  [2];
  logic [31:0] random;
  logic [31:0] total_hits;

  // held flits, kept in a ring, and the next one to release
  logic [1:0]   held_sublink [HELD_DEPTH];
  logic [511:0] held_data    [HELD_DEPTH];
  int           release_next;

  // last credit count passed per sublink and VC, and next new sequence number
  logic [8:0]  passed_count [4][16];
  logic [11:0] next_new_seq [4];

  initial begin
    for (int r = 0; r < 2; r++) begin
      armed_tag[r]  = 8'd0;
      skip_left[r]  = 16'd0;
      hits_left[r]  = 16'd0;
      burst_left[r] = 16'd0;
    end
    for (int s = 0; s < 4; s++) begin
      next_new_seq[s] = 12'd0;
      for (int v = 0; v < 16; v++) begin
        passed_count[s][v] = 9'd0;
      end
    end
    random         = SEED;
    total_hits     = 0;
    held_flits     = 0;
    released_flits = 0;
    release_next   = 0;
    corrupt_hits   = '0;
    drop_hits      = '0;
    header_hits    = '0;
    out_valid      = 1'b0;
    out_sublink    = 2'd0;
    out_data       = '0;
  end

  // ==========================================================================
  // Matching
  // ==========================================================================

  function automatic bit rule_matches(input fault_config_t rule, input link_flit_t flit,
                                 input logic [1:0] sublink, input bit is_replay);
    bit carries_header;
    bit kind_match;
    bit vc_match;
    carries_header = flit.kind == KIND_DATA || flit.kind == KIND_CONTROL;
    case (rule.match)
      MATCH_DATA:     kind_match = flit.kind == KIND_DATA;
      MATCH_CONTROL:  kind_match = flit.kind == KIND_CONTROL;
      MATCH_NACK:     kind_match = carries_header && flit.nack;
      MATCH_CREDIT:   kind_match = carries_header && flit.cr_count != passed_count[sublink][flit.cr_vc];
      MATCH_REPLAY:   kind_match = flit.kind == KIND_DATA && is_replay;
      MATCH_INIT:     kind_match = flit.kind == KIND_INIT;
      MATCH_INIT_ACK: kind_match = flit.kind == KIND_INIT_ACK;
      default:        kind_match = 1'b1;
    endcase
    case (rule.match)
      MATCH_DATA, MATCH_REPLAY: vc_match = rule.any_vc || flit.vc == rule.vc;
      MATCH_CREDIT:             vc_match = rule.any_vc || flit.cr_vc == rule.vc;
      default:                  vc_match = 1'b1;
    endcase
    return kind_match && vc_match && (rule.any_sublink || sublink == rule.sublink);
  endfunction

  // ==========================================================================
  // Injection
  // ==========================================================================

  always @(posedge clk) begin
    link_flit_t flit;
    logic [1:0] sublink;
    bit         is_replay;
    bit         hit;
    bit         dropped;
    int         rule_hit;
    int         available;

    for (int r = 0; r < 2; r++) begin
      if (rules[r].tag != armed_tag[r]) begin
        armed_tag[r]  = rules[r].tag;
        skip_left[r]  = rules[r].skip;
        hits_left[r]  = rules[r].count;
        burst_left[r] = 16'd0;
        if (rules[r].action == FAULT_RELEASE) begin
          available = held_flits < HELD_DEPTH ? held_flits : HELD_DEPTH;
          if (int'(rules[r].count) < available) begin
            available = int'(rules[r].count);
          end
          hits_left[r] = 16'(available);
          release_next = held_flits - available;
        end
      end
    end

    flit     = link_flit_t'(in_data);
    sublink  = in_sublink;
    hit      = 1'b0;
    dropped  = 1'b0;
    rule_hit = 0;

    if (in_valid) begin
      random = {random[30:0], 1'b0} ^ (random[31] ? 32'h0400_0007 : 32'h0);

      is_replay = 1'b0;
      if (flit.kind == KIND_INIT) begin
        next_new_seq[in_sublink] = 12'd0;
        for (int v = 0; v < 16; v++) begin
          passed_count[in_sublink][v] = 9'd0;
        end
      end else if (flit.kind == KIND_DATA) begin
        if (flit.seq == next_new_seq[in_sublink] || seq_ahead(next_new_seq[in_sublink], flit.seq)) begin
          next_new_seq[in_sublink] = flit.seq + 12'd1;
        end else begin
          is_replay = 1'b1;
        end
      end

      // bursts continue over every flit, then the armed rules are tried
      for (int r = 0; r < 2; r++) begin
        if (!hit && burst_left[r] != 0) begin
          burst_left[r] = burst_left[r] - 16'd1;
          hit           = 1'b1;
          rule_hit      = r;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (!hit && hits_left[r] != 0 && rule_matches(rules[r], flit, in_sublink, is_replay)) begin
          if (skip_left[r] != 0) begin
            skip_left[r] = skip_left[r] - 16'd1;
          end else if (rules[r].one_in <= 8'd1 || random % rules[r].one_in == 0) begin
            hit      = 1'b1;
            rule_hit = r;
            if (rules[r].burst) begin
              burst_left[r] = hits_left[r] - 16'd1;
              hits_left[r]  = 16'd0;
            end else begin
              hits_left[r] = hits_left[r] - 16'd1;
            end
          end
        end
      end

      if (hit) begin
        total_hits = total_hits + 1;
        case (rules[rule_hit].action)
          FAULT_DROP: begin
            dropped                 = 1'b1;
            drop_hits[in_sublink]   = drop_hits[in_sublink] + 1;
          end
          FAULT_BAD_ACK: begin
            flit.ack                = flit.ack + 12'd2048;
            flit                    = seal(flit);
            header_hits[in_sublink] = header_hits[in_sublink] + 1;
          end
          FAULT_BAD_CREDIT: begin
            flit.cr_count           = flit.cr_count + 9'd256;
            flit                    = seal(flit);
            header_hits[in_sublink] = header_hits[in_sublink] + 1;
          end
          FAULT_HOLD: begin
            dropped                               = 1'b1;
            held_sublink[held_flits % HELD_DEPTH] = in_sublink;
            held_data[held_flits % HELD_DEPTH]    = flit;
            held_flits                            = held_flits + 1;
          end
          FAULT_RELEASE: begin
            sublink        = held_sublink[release_next % HELD_DEPTH];
            flit           = link_flit_t'(held_data[release_next % HELD_DEPTH]);
            release_next   = release_next + 1;
            released_flits = released_flits + 1;
          end
          default: begin
            flit[(17 + 97 * total_hits) % 512] = ~flit[(17 + 97 * total_hits) % 512];
            corrupt_hits[in_sublink]           = corrupt_hits[in_sublink] + 1;
          end
        endcase
      end else if (flit.kind == KIND_DATA || flit.kind == KIND_CONTROL) begin
        passed_count[in_sublink][flit.cr_vc] = flit.cr_count;
      end
    end

    out_valid   <= in_valid && !dropped;
    out_sublink <= sublink;
    out_data    <= flit;
  end

endmodule
