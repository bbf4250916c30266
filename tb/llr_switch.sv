// ============================================================================
// llr_switch.sv : switch core model on the east side
// ============================================================================

module llr_switch
  import llr_model_pkg::*;
  import llr_bench_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           armed,
  input  switch_config_t settings,

  // transmit
  output logic           sw_tx_valid,
  output logic [1:0]     sw_tx_sublink,
  output logic [3:0]     sw_tx_vc,
  output logic [511:0]   sw_tx_data,
  input  logic [3:0]     sw_tx_ready,
  input  logic           sw_tx_credit_valid,
  input  logic [1:0]     sw_tx_credit_sublink,
  input  logic [3:0]     sw_tx_credit_vc,
  input  logic           sw_tx_place_valid,
  input  logic [1:0]     sw_tx_place_sublink,

  // receive
  input  logic           sw_rx_valid,
  input  logic [1:0]     sw_rx_sublink,
  input  logic [3:0]     sw_rx_vc,
  input  logic [511:0]   sw_rx_data,
  output logic           sw_rx_credit_valid,
  output logic [1:0]     sw_rx_credit_sublink,
  output logic [3:0]     sw_rx_credit_vc,

  // payload streams
  output logic           accept_valid,
  output logic [1:0]     accept_sublink,
  output logic [3:0]     accept_vc,
  output logic [31:0]    accept_id,
  output logic [3:0]     ready_fall,
  output logic           deliver_valid,
  output logic [1:0]     deliver_sublink,
  output logic [3:0]     deliver_vc,
  output logic [431:0]   deliver_payload,

  // bounds
  output int             occupancy     [4][16],
  output int             vc_credits    [4][16],
  output int             place_credits [4]
);

  localparam int QUEUE       = 256;
  localparam int READY_LOW   = 12;
  localparam int SEND_STAGES = 4;

  // ==========================================================================
  // State
  // ==========================================================================

  logic        ready_seen   [4];
  int          ready_low    [4];
  logic [31:0] source_id    [4];
  int          send_pointer;
  int          free_pointer;
  logic [7:0]  junk_seen;
  logic [63:0] noise;
  int unsigned cycle;

  // Flits pass through settings.send_stages registers on their way to
  // sw_tx, as in a switch whose arbiter lies that far from the port, so the
  // switch still sends for that many core cycles after it sees sw_tx_ready
  // fall. The payload stream takes each flit when it is chosen.
  logic         stage_valid   [SEND_STAGES];
  logic [1:0]   stage_sublink [SEND_STAGES];
  logic [3:0]   stage_vc      [SEND_STAGES];
  logic [511:0] stage_data    [SEND_STAGES];

  int unsigned free_due  [4][16][QUEUE];
  int          free_head [4][16];
  int          free_tail [4][16];

  // bank contents since the last core reset, and running totals
  int unsigned sent          [4][16];
  int unsigned freed         [4][16];
  int unsigned delivered     [4][16];
  int unsigned sent_total    [4];
  int unsigned rx_total      [4];
  int unsigned vc_rx_total   [16];
  int          ready_falls   [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      ready_seen[s]    = 1'b0;
      ready_low[s]     = READY_LOW;
      source_id[s]     = 0;
      place_credits[s] = 0;
      sent_total[s]    = 0;
      rx_total[s]      = 0;
      ready_falls[s]   = 0;
      for (int v = 0; v < 16; v++) begin
        occupancy[s][v]  = 0;
        vc_credits[s][v] = 0;
        free_head[s][v]  = 0;
        free_tail[s][v]  = 0;
        sent[s][v]       = 0;
        freed[s][v]      = 0;
        delivered[s][v]  = 0;
      end
    end
    for (int v = 0; v < 16; v++) begin
      vc_rx_total[v] = 0;
    end
    for (int i = 0; i < SEND_STAGES; i++) begin
      stage_valid[i]   = 1'b0;
      stage_sublink[i] = 2'd0;
      stage_vc[i]      = 4'd0;
      stage_data[i]    = '0;
    end
    send_pointer         = 0;
    free_pointer         = 0;
    junk_seen            = 8'd0;
    noise                = 64'h0123_4567_89AB_CDEF;
    cycle                = 0;
    sw_tx_valid          = 1'b0;
    sw_tx_sublink        = 2'd0;
    sw_tx_vc             = 4'd0;
    sw_tx_data           = '0;
    sw_rx_credit_valid   = 1'b0;
    sw_rx_credit_sublink = 2'd0;
    sw_rx_credit_vc      = 4'd0;
    accept_valid         = 1'b0;
    accept_sublink       = 2'd0;
    accept_vc            = 4'd0;
    accept_id            = 32'd0;
    ready_fall           = 4'h0;
    deliver_valid        = 1'b0;
    deliver_sublink      = 2'd0;
    deliver_vc           = 4'd0;
    deliver_payload      = '0;
  end

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  always @(posedge clk) begin
    logic [3:0]   falls;
    int           chosen;
    int           s;
    int           v;
    logic [431:0] payload;

    cycle = cycle + 1;
    noise = mix(noise);
    falls = 4'h0;

    // Outputs of the block are not judged before its reset has acted.
    if (!armed) begin
      for (int r = 0; r < 4; r++) begin
        ready_seen[r] = 1'b0;
      end
    end

    // ready, with every credit of a sublink dropped when its bit falls
    for (int r = 0; r < 4 && armed; r++) begin
      if (ready_seen[r] && !sw_tx_ready[r]) begin
        falls[r]         = 1'b1;
        ready_falls[r]   = ready_falls[r] + 1;
        ready_low[r]     = 0;
        place_credits[r] = 0;
        for (int c = 0; c < 16; c++) begin
          vc_credits[r][c] = 0;
        end
      end else if (!ready_seen[r] && sw_tx_ready[r] && ready_low[r] < READY_LOW) begin
        $error("%0.3f ns: sw_tx_ready[%0d] low for only %0d core cycles", $realtime, r, ready_low[r]);
      end
      if (!sw_tx_ready[r] && ready_low[r] < READY_LOW) begin
        ready_low[r] = ready_low[r] + 1;
      end
      ready_seen[r] = sw_tx_ready[r];
    end

    // grants
    if (armed && sw_tx_credit_valid) begin
      if (!sw_tx_ready[sw_tx_credit_sublink]) begin
        $error("%0.3f ns: VC credit of sublink %0d VC %0d granted while sw_tx_ready is low",
               $realtime, sw_tx_credit_sublink, sw_tx_credit_vc);
      end
      vc_credits[sw_tx_credit_sublink][sw_tx_credit_vc]++;
    end
    if (armed && sw_tx_place_valid) begin
      if (!sw_tx_ready[sw_tx_place_sublink]) begin
        $error("%0.3f ns: place credit of sublink %0d granted while sw_tx_ready is low",
               $realtime, sw_tx_place_sublink);
      end
      place_credits[sw_tx_place_sublink]++;
    end

    // a core reset empties every receive buffer
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 16; c++) begin
          occupancy[r][c] = 0;
          free_head[r][c] = free_tail[r][c];
          sent[r][c]      = 0;
          freed[r][c]     = 0;
          delivered[r][c] = 0;
        end
      end
    end

    // send, rotating over VC and sublink so that sublinks alternate
    chosen = -1;
    for (int k = 1; k <= 64; k++) begin
      s = (send_pointer + k) % 4;
      v = ((send_pointer + k) % 64) / 4;
      if (chosen < 0 && rst_n && ready_seen[s] && !settings.place_hold[s]
          && source_id[s] < settings.source_limit[s] && settings.vc_mask[s][v]
          && vc_credits[s][v] > 0 && place_credits[s] > 0) begin
        chosen = (send_pointer + k) % 64;
      end
    end
    for (int i = SEND_STAGES - 1; i > 0; i--) begin
      stage_valid[i]   = stage_valid[i - 1];
      stage_sublink[i] = stage_sublink[i - 1];
      stage_vc[i]      = stage_vc[i - 1];
      stage_data[i]    = stage_data[i - 1];
    end
    if (chosen >= 0) begin
      s                = chosen % 4;
      v                = chosen / 4;
      send_pointer     = chosen;
      vc_credits[s][v] = vc_credits[s][v] - 1;
      place_credits[s] = place_credits[s] - 1;
      payload          = payload_of(DIRECTION_TX, 2'(s), 4'(v), source_id[s]);
      stage_valid[0]   = 1'b1;
      stage_sublink[0] = 2'(s);
      stage_vc[0]      = 4'(v);
      stage_data[0]    = {noise[15:0], noise, payload};
      accept_valid    <= 1'b1;
      accept_sublink  <= 2'(s);
      accept_vc       <= 4'(v);
      accept_id       <= source_id[s];
      source_id[s]     = source_id[s] + 1;
      sent[s][v]       = sent[s][v] + 1;
      sent_total[s]    = sent_total[s] + 1;
    end else if (settings.junk_tag != junk_seen && rst_n) begin
      junk_seen        = settings.junk_tag;
      stage_valid[0]   = 1'b1;
      stage_sublink[0] = settings.junk_sublink;
      stage_vc[0]      = 4'd0;
      stage_data[0]    = {80'd0, payload_of(DIRECTION_TX, settings.junk_sublink, 4'd0, JUNK_ID)};
      accept_valid    <= 1'b0;
    end else begin
      stage_valid[0]   = 1'b0;
      accept_valid    <= 1'b0;
    end
    sw_tx_valid   <= stage_valid[settings.send_stages];
    sw_tx_sublink <= stage_sublink[settings.send_stages];
    sw_tx_vc      <= stage_vc[settings.send_stages];
    sw_tx_data    <= stage_data[settings.send_stages];

    // receive
    deliver_valid <= 1'b0;
    if (armed && sw_rx_valid) begin
      s = int'(sw_rx_sublink);
      v = int'(sw_rx_vc);
      if (sw_rx_data[511:432] != '0) begin
        $error("%0.3f ns: sw_rx_data bits 511:432 not zero: %h", $realtime, sw_rx_data[511:432]);
      end
      if (free_tail[s][v] - free_head[s][v] >= QUEUE) begin
        $error("%0.3f ns: switch receive queue of sublink %0d VC %0d full", $realtime, s, v);
      end
      occupancy[s][v]                           = occupancy[s][v] + 1;
      free_due[s][v][free_tail[s][v] % QUEUE]   = cycle + settings.free_delay;
      free_tail[s][v]                           = free_tail[s][v] + 1;
      delivered[s][v]                           = delivered[s][v] + 1;
      rx_total[s]                               = rx_total[s] + 1;
      vc_rx_total[v]                            = vc_rx_total[v] + 1;
      deliver_valid                            <= 1'b1;
      deliver_sublink                          <= sw_rx_sublink;
      deliver_vc                               <= sw_rx_vc;
      deliver_payload                          <= sw_rx_data[431:0];
    end

    // free one buffer a cycle, rotating like the sender
    chosen = -1;
    for (int k = 1; k <= 64; k++) begin
      s = (free_pointer + k) % 4;
      v = ((free_pointer + k) % 64) / 4;
      if (chosen < 0 && rst_n && !settings.free_hold[s][v] && free_head[s][v] != free_tail[s][v]
          && free_due[s][v][free_head[s][v] % QUEUE] <= cycle) begin
        chosen = (free_pointer + k) % 64;
      end
    end
    if (chosen >= 0) begin
      s                     = chosen % 4;
      v                     = chosen / 4;
      free_pointer          = chosen;
      free_head[s][v]       = free_head[s][v] + 1;
      occupancy[s][v]       = occupancy[s][v] - 1;
      freed[s][v]           = freed[s][v] + 1;
      sw_rx_credit_valid   <= 1'b1;
      sw_rx_credit_sublink <= 2'(s);
      sw_rx_credit_vc      <= 4'(v);
    end else begin
      sw_rx_credit_valid   <= 1'b0;
    end

    ready_fall <= falls;
  end

endmodule
