// ============================================================================
// llr_bench_pkg.sv : settings of the link partner and switch models
// ============================================================================

package llr_bench_pkg;

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  typedef enum logic [2:0] {
    FAULT_CORRUPT    = 3'd0,
    FAULT_DROP       = 3'd1,
    FAULT_BAD_ACK    = 3'd2,
    FAULT_BAD_CREDIT = 3'd3,
    FAULT_HOLD       = 3'd4,
    FAULT_RELEASE    = 3'd5
  } fault_action_t;

  typedef enum logic [2:0] {
    MATCH_ANY      = 3'd0,
    MATCH_DATA     = 3'd1,
    MATCH_CONTROL  = 3'd2,
    MATCH_NACK     = 3'd3,
    MATCH_CREDIT   = 3'd4,
    MATCH_REPLAY   = 3'd5,
    MATCH_INIT     = 3'd6,
    MATCH_INIT_ACK = 3'd7
  } fault_match_t;

  // A new tag arms the injector. It lets skip matching flits pass and then
  // hits count of them. A burst hits every flit on the link after the first
  // hit, and with one_in above one each matching flit is hit at those odds.
  // A held flit leaves the link and is kept, up to the newest HELD_DEPTH. A
  // release sends the newest count held flits again, oldest first, each in
  // place of a matching flit, which is lost.
  localparam int HELD_DEPTH = 8;

  typedef struct packed {
    logic [7:0]    tag;
    fault_action_t action;
    fault_match_t  match;
    logic          any_sublink;
    logic [1:0]    sublink;
    logic          any_vc;
    logic [3:0]    vc;
    logic [15:0]   skip;
    logic [15:0]   count;
    logic          burst;
    logic [7:0]    one_in;
  } fault_config_t;

  localparam fault_config_t FAULT_IDLE = '{
    tag:         8'd0,
    action:      FAULT_CORRUPT,
    match:       MATCH_ANY,
    any_sublink: 1'b1,
    sublink:     2'd0,
    any_vc:      1'b1,
    vc:          4'd0,
    skip:        16'd0,
    count:       16'd0,
    burst:       1'b0,
    one_in:      8'd0
  };

  // ==========================================================================
  // Link partner
  // ==========================================================================

  typedef struct packed {
    logic             hold;
    logic [1:0]       link_mode;
    logic             free_pacing;
    logic [3:0]       silent;
    logic [7:0]       buffers;
    logic [15:0]      vc_mask;
    logic [15:0]      free_delay;
    logic [3:0]       free_hold;
    logic [15:0]      replay_timeout;
    logic [8:0]       delay_to_dut;
    logic [8:0]       delay_from_dut;
    logic [3:0][31:0] source_limit;
    logic [3:0][7:0]  restart_tag;
    logic [7:0]       probe_tag;
    logic [1:0]       probe_sublink;
    logic [7:0]       parting_tag;
    logic [1:0]       parting_sublink;
    logic             parting_nack;
    logic [1:0]       parting_gap;
  } peer_config_t;

  localparam peer_config_t PEER_DEFAULT = '{
    hold:            1'b1,
    link_mode:       2'd0,
    free_pacing:     1'b0,
    silent:          4'h0,
    buffers:         8'd32,
    vc_mask:         16'hFFFF,
    free_delay:      16'd8,
    free_hold:       4'h0,
    replay_timeout:  16'd512,
    delay_to_dut:    9'd4,
    delay_from_dut:  9'd4,
    source_limit:    '0,
    restart_tag:     '0,
    probe_tag:       8'd0,
    probe_sublink:   2'd0,
    parting_tag:     8'd0,
    parting_sublink: 2'd0,
    parting_nack:    1'b0,
    parting_gap:     2'd0
  };

  // ==========================================================================
  // Switch
  // ==========================================================================

  typedef struct packed {
    logic [3:0][31:0] source_limit;
    logic [3:0][15:0] vc_mask;
    logic [3:0]       place_hold;
    logic [15:0]      free_delay;
    logic [3:0][15:0] free_hold;
    logic [7:0]       junk_tag;
    logic [1:0]       junk_sublink;
    logic [1:0]       send_stages;
  } switch_config_t;

  localparam switch_config_t SWITCH_DEFAULT = '{
    source_limit: '0,
    vc_mask:      {4{16'hFFFF}},
    place_hold:   4'h0,
    free_delay:   16'd16,
    free_hold:    '0,
    junk_tag:     8'd0,
    junk_sublink: 2'd0,
    send_stages:  2'd0
  };

  localparam logic [31:0] UNLIMITED = 32'hFFFF_FFFF;

endpackage
