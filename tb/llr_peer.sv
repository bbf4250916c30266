// ============================================================================
// llr_peer.sv : link partner, a full retry endpoint
// ============================================================================

module llr_peer
  import llr_model_pkg::*;
  import llr_bench_pkg::*;
#(
  parameter bit SOURCE_DIRECTION = DIRECTION_RX
) (
  input  logic          clk,
  input  peer_config_t  settings,
  input  fault_config_t faults_to_dut   [2],
  input  fault_config_t faults_from_dut [2],

  // link
  output logic          link_out_valid,
  output logic [1:0]    link_out_sublink,
  output logic [511:0]  link_out_data,
  input  logic          link_in_valid,
  input  logic [1:0]    link_in_sublink,
  input  logic [511:0]  link_in_data,

  // payload streams
  output logic          accept_valid,
  output logic [1:0]    accept_sublink,
  output logic [3:0]    accept_vc,
  output logic [31:0]   accept_id,
  output logic          deliver_valid,
  output logic [1:0]    deliver_sublink,
  output logic [3:0]    deliver_vc,
  output logic [431:0]  deliver_payload,
  output logic [3:0]    restart_event,

  // bounds
  output int            occupancy [4][16],
  output int            balance   [4][16],
  output int            buffers   [4]
);

  // ==========================================================================
  // Sublink records
  // ==========================================================================

  // idle link cycles after which a control flit with a new count is written
  localparam int REFRESH_CYCLES = 32;

  logic [1:0]  state          [4];
  logic        init_pending   [4];
  logic [7:0]  tag            [4];
  logic [7:0]  peer_tag       [4];
  logic [11:0] next_seq       [4];
  logic [11:0] oldest         [4];
  logic [11:0] send_seq       [4];
  logic [3:0]  served_epoch   [4];
  int          timer          [4];
  logic [11:0] expected       [4];
  logic        drop           [4];
  logic [3:0]  epoch          [4];
  logic [31:0] replay_id      [4][512];
  logic [3:0]  replay_vc      [4][512];
  logic [31:0] source_id      [4];
  logic [3:0]  source_vc      [4];
  logic [8:0]  stored_limit   [4][16];
  logic [8:0]  return_count   [4][16];
  logic        pending        [4][16];
  logic [3:0]  last_return_vc [4];
  logic        control_due    [4];
  logic [3:0]  last_cr_vc     [4];
  logic [8:0]  last_cr_count  [4];
  int unsigned written_cycle  [4];
  logic [7:0]  restart_seen   [4];
  logic [7:0]  probe_seen;
  logic [7:0]  parting_seen;
  int          parting_wait;
  logic        held;
  int unsigned cycle;

  // events of the current cycle, registered at its end
  logic [3:0]   restarted;
  logic         accepted;
  logic [1:0]   accepted_sublink;
  logic [3:0]   accepted_vc;
  logic [31:0]  accepted_id;
  logic         taken;
  logic [1:0]   taken_sublink;
  logic [3:0]   taken_vc;
  logic [431:0] taken_payload;

  // receive buffers freed after a delay, one queue per sublink
  int unsigned free_due    [4][4096];
  logic [3:0]  free_vc     [4][4096];
  int          free_head   [4];
  int          free_tail   [4];

  // statistics
  int          restarts      [4];
  int          crc_errors    [4];
  int          seq_gaps      [4];
  int          nack_replays  [4];
  int          timer_replays [4];
  int          delivered     [4];
  int          discarded     [4];

  // transmit path
  logic         build_valid;
  logic [1:0]   build_sublink;
  logic [511:0] build_data;
  logic         faulted_out_valid;
  logic [1:0]   faulted_out_sublink;
  logic [511:0] faulted_out_data;
  logic         faulted_in_valid;
  logic [1:0]   faulted_in_sublink;
  logic [511:0] faulted_in_data;
  logic         arrive_valid;
  logic [1:0]   arrive_sublink;
  logic [511:0] arrive_data;

  logic [3:0][31:0] to_dut_corrupt_hits;
  logic [3:0][31:0] to_dut_drop_hits;
  logic [3:0][31:0] to_dut_header_hits;
  logic [3:0][31:0] from_dut_corrupt_hits;
  logic [3:0][31:0] from_dut_drop_hits;
  int               to_dut_held;
  int               to_dut_released;
  int               from_dut_held;
  int               from_dut_released;

  // ==========================================================================
  // Link directions
  // ==========================================================================

  llr_fault_injector #(.SEED(32'h2545_F491)) to_dut_faults (
    .clk            (clk),
    .rules          (faults_to_dut),
    .in_valid       (build_valid),
    .in_sublink     (build_sublink),
    .in_data        (build_data),
    .out_valid      (faulted_out_valid),
    .out_sublink    (faulted_out_sublink),
    .out_data       (faulted_out_data),
    .corrupt_hits   (to_dut_corrupt_hits),
    .drop_hits      (to_dut_drop_hits),
    .header_hits    (to_dut_header_hits),
    .held_flits     (to_dut_held),
    .released_flits (to_dut_released)
  );

  llr_link_delay to_dut_delay (
    .clk         (clk),
    .flush       (settings.hold),
    .delay       (settings.delay_to_dut),
    .in_valid    (faulted_out_valid),
    .in_sublink  (faulted_out_sublink),
    .in_data     (faulted_out_data),
    .out_valid   (link_out_valid),
    .out_sublink (link_out_sublink),
    .out_data    (link_out_data)
  );

  llr_fault_injector #(.SEED(32'h9E37_79B9)) from_dut_faults (
    .clk            (clk),
    .rules          (faults_from_dut),
    .in_valid       (link_in_valid && !settings.hold),
    .in_sublink     (link_in_sublink),
    .in_data        (link_in_data),
    .out_valid      (faulted_in_valid),
    .out_sublink    (faulted_in_sublink),
    .out_data       (faulted_in_data),
    .corrupt_hits   (from_dut_corrupt_hits),
    .drop_hits      (from_dut_drop_hits),
    .header_hits    (),
    .held_flits     (from_dut_held),
    .released_flits (from_dut_released)
  );

  llr_link_delay from_dut_delay (
    .clk         (clk),
    .flush       (settings.hold),
    .delay       (settings.delay_from_dut),
    .in_valid    (faulted_in_valid),
    .in_sublink  (faulted_in_sublink),
    .in_data     (faulted_in_data),
    .out_valid   (arrive_valid),
    .out_sublink (arrive_sublink),
    .out_data    (arrive_data)
  );

  // ==========================================================================
  // Record helpers
  // ==========================================================================

  function automatic bit occupancy_zero(input int s);
    for (int v = 0; v < 16; v++) begin
      if (occupancy[s][v] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void clear_records(input int s);
    state[s]          = STATE_INIT;
    init_pending[s]   = 1'b0;
    next_seq[s]       = 12'd0;
    oldest[s]         = 12'd0;
    send_seq[s]       = 12'd0;
    served_epoch[s]   = 4'd0;
    timer[s]          = 0;
    expected[s]       = 12'd0;
    drop[s]           = 1'b0;
    epoch[s]          = 4'd0;
    last_return_vc[s] = 4'd15;
    control_due[s]    = 1'b1;
    last_cr_vc[s]     = 4'd0;
    last_cr_count[s]  = 9'd0;
    for (int v = 0; v < 16; v++) begin
      stored_limit[s][v] = 9'd0;
      balance[s][v]      = 0;
      pending[s][v]      = 1'b1;
    end
  endfunction

  function automatic void restart(input int s);
    clear_records(s);
    tag[s]       = tag[s] + 8'd1;
    restarts[s]  = restarts[s] + 1;
    restarted[s] = 1'b1;
  endfunction

  function automatic void enter_acked(input int s);
    state[s]        = STATE_ACKED;
    init_pending[s] = 1'b0;
    buffers[s]      = int'(settings.buffers);
    for (int v = 0; v < 16; v++) begin
      return_count[s][v] = settings.buffers;
      pending[s][v]      = 1'b1;
    end
  endfunction

  function automatic bit can_accept(input int s);
    if (source_id[s] >= settings.source_limit[s]) begin
      return 1'b0;
    end
    if (seq_distance(oldest[s], next_seq[s]) >= window_of(settings.link_mode)) begin
      return 1'b0;
    end
    for (int v = 0; v < 16; v++) begin
      if (settings.vc_mask[v] && balance[s][v] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit has_data(input int s);
    return state[s] == STATE_RUN && (send_seq[s] != next_seq[s] || can_accept(s));
  endfunction

  function automatic bit count_pending(input int s);
    for (int v = 0; v < 16; v++) begin
      if (pending[s][v]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Receive
  // ==========================================================================

  function automatic void take_ack(input int s, input link_flit_t flit);
    if (seq_distance(oldest[s], flit.ack) <= seq_distance(oldest[s], next_seq[s])) begin
      if (flit.ack != oldest[s]) begin
        oldest[s] = flit.ack;
        timer[s]  = 0;
      end
      if (seq_distance(oldest[s], send_seq[s]) > seq_distance(oldest[s], next_seq[s])) begin
        send_seq[s] = oldest[s];
      end
    end else begin
      $error("%0.3f ns: peer sublink %0d: ack %0d outside %0d to %0d", $realtime, s,
             flit.ack, oldest[s], next_seq[s]);
    end
    if (flit.nack && flit.epoch != served_epoch[s]) begin
      send_seq[s]     = oldest[s];
      served_epoch[s] = flit.epoch;
      timer[s]        = 0;
      nack_replays[s] = nack_replays[s] + 1;
    end
  endfunction

  function automatic void take_credit(input int s, input link_flit_t flit);
    int distance;
    distance = limit_distance(stored_limit[s][flit.cr_vc], flit.cr_count);
    if (distance >= 1 && distance <= 255) begin
      stored_limit[s][flit.cr_vc] = flit.cr_count;
      balance[s][flit.cr_vc]      = balance[s][flit.cr_vc] + distance;
    end else if (distance != 0) begin
      $error("%0.3f ns: peer sublink %0d: credit limit %0d of VC %0d after %0d", $realtime, s,
             flit.cr_count, flit.cr_vc, stored_limit[s][flit.cr_vc]);
    end
  endfunction

  function automatic void take_data(input int s, input link_flit_t flit);
    int window;
    window = window_of(settings.link_mode);
    if (flit.seq == expected[s]) begin
      if (occupancy[s][flit.vc] >= buffers[s]) begin
        $error("%0.3f ns: peer sublink %0d VC %0d: flit beyond %0d buffers", $realtime, s,
               flit.vc, buffers[s]);
      end
      occupancy[s][flit.vc]            = occupancy[s][flit.vc] + 1;
      free_due[s][free_tail[s] % 4096] = cycle + settings.free_delay;
      free_vc[s][free_tail[s] % 4096]  = flit.vc;
      free_tail[s]                     = free_tail[s] + 1;
      expected[s]                      = expected[s] + 12'd1;
      drop[s]                          = 1'b0;
      delivered[s]                     = delivered[s] + 1;
      taken                            = 1'b1;
      taken_sublink                    = 2'(s);
      taken_vc                         = flit.vc;
      taken_payload                    = flit.payload;
    end else if (seq_ahead(expected[s], flit.seq)) begin
      if (seq_distance(expected[s], flit.seq) >= window) begin
        $error("%0.3f ns: peer sublink %0d: seq %0d beyond the window from %0d", $realtime, s,
               flit.seq, expected[s]);
      end
      if (!drop[s]) begin
        drop[s]     = 1'b1;
        epoch[s]    = epoch[s] + 4'd1;
        seq_gaps[s] = seq_gaps[s] + 1;
      end
    end else if (seq_distance(flit.seq, expected[s]) > window) begin
      $error("%0.3f ns: peer sublink %0d: seq %0d too far behind %0d", $realtime, s,
             flit.seq, expected[s]);
    end
  endfunction

  // INIT takes the peer's init at once only with every receive buffer free,
  // and otherwise remembers it until the last one is freed.
  function automatic void take_init(input int s, input link_flit_t flit);
    peer_tag[s] = flit.payload[7:0];
    if (occupancy_zero(s)) begin
      enter_acked(s);
    end else begin
      init_pending[s] = 1'b1;
    end
  endfunction

  // A restart from RUN passes through INIT with the peer's init remembered.
  function automatic void restart_on(input int s, input link_flit_t flit);
    restart(s);
    take_init(s, flit);
  endfunction

  function automatic void receive(input int s, input link_flit_t flit);
    bit own_echo;
    bit new_tag;
    if (!crc_good(flit)) begin
      if (state[s] == STATE_RUN) begin
        drop[s]       = 1'b1;
        epoch[s]      = epoch[s] + 4'd1;
        crc_errors[s] = crc_errors[s] + 1;
      end
      return;
    end
    if (s >= sublinks_of(settings.link_mode)) begin
      discarded[s] = discarded[s] + 1;
      return;
    end
    own_echo = flit.payload[15:8] == tag[s];
    new_tag  = flit.payload[7:0] != peer_tag[s];
    case ({state[s], flit.kind})
      {STATE_INIT, KIND_INIT}, {STATE_INIT, KIND_INIT_ACK}: begin
        if (flit.kind == KIND_INIT || own_echo) begin
          take_init(s, flit);
        end else begin
          discarded[s] = discarded[s] + 1;
        end
      end
      {STATE_ACKED, KIND_INIT}: begin
        peer_tag[s] = flit.payload[7:0];
      end
      {STATE_ACKED, KIND_INIT_ACK}, {STATE_ACKED, KIND_CONTROL}: begin
        if (own_echo) begin
          peer_tag[s]    = flit.payload[7:0];
          state[s]       = STATE_RUN;
          control_due[s] = 1'b1;
        end else if (flit.kind == KIND_INIT_ACK && new_tag) begin
          peer_tag[s] = flit.payload[7:0];
        end else begin
          discarded[s] = discarded[s] + 1;
        end
      end
      {STATE_RUN, KIND_INIT}: begin
        restart_on(s, flit);
      end
      {STATE_RUN, KIND_INIT_ACK}, {STATE_RUN, KIND_CONTROL}: begin
        if (new_tag) begin
          restart_on(s, flit);
        end else if (flit.kind == KIND_CONTROL) begin
          take_ack(s, flit);
          take_credit(s, flit);
        end else begin
          discarded[s] = discarded[s] + 1;
        end
      end
      {STATE_RUN, KIND_DATA}: begin
        take_ack(s, flit);
        take_credit(s, flit);
        take_data(s, flit);
      end
      default: begin
        discarded[s] = discarded[s] + 1;
      end
    endcase
  endfunction

  // ==========================================================================
  // Transmit
  // ==========================================================================

  function automatic logic [3:0] next_return_vc(input int s);
    for (int i = 1; i <= 16; i++) begin
      if (pending[s][4'(last_return_vc[s] + i)]) begin
        return 4'(last_return_vc[s] + i);
      end
    end
    return last_return_vc[s] + 4'd1;
  endfunction

  function automatic link_flit_t build(input int s);
    link_flit_t  flit;
    logic [3:0]  vc;
    logic [31:0] id;
    bit          fresh;
    flit = '0;
    case (state[s])
      STATE_INIT: begin
        flit.kind         = KIND_INIT;
        flit.payload[7:0] = tag[s];
      end
      STATE_ACKED: begin
        flit.kind          = KIND_INIT_ACK;
        flit.payload[7:0]  = tag[s];
        flit.payload[15:8] = peer_tag[s];
      end
      default: begin
        fresh = 1'b1;
        if (send_seq[s] != next_seq[s]) begin
          vc           = replay_vc[s][send_seq[s][8:0]];
          id           = replay_id[s][send_seq[s][8:0]];
          flit.kind    = KIND_DATA;
          flit.seq     = send_seq[s];
          flit.vc      = vc;
          flit.payload = payload_of(SOURCE_DIRECTION, 2'(s), vc, id);
          send_seq[s]  = send_seq[s] + 12'd1;
        end else if (can_accept(s)) begin
          vc = source_vc[s];
          for (int i = 1; i <= 16; i++) begin
            if (settings.vc_mask[4'(source_vc[s] + i)] && balance[s][4'(source_vc[s] + i)] > 0) begin
              vc = 4'(source_vc[s] + i);
              break;
            end
          end
          id                             = source_id[s];
          source_id[s]                   = source_id[s] + 1;
          source_vc[s]                   = vc;
          balance[s][vc]                 = balance[s][vc] - 1;
          replay_id[s][next_seq[s][8:0]] = id;
          replay_vc[s][next_seq[s][8:0]] = vc;
          flit.kind                      = KIND_DATA;
          flit.seq                       = next_seq[s];
          flit.vc                        = vc;
          flit.payload                   = payload_of(SOURCE_DIRECTION, 2'(s), vc, id);
          next_seq[s]                    = next_seq[s] + 12'd1;
          send_seq[s]                    = next_seq[s];
          accepted                       = 1'b1;
          accepted_sublink               = 2'(s);
          accepted_vc                    = vc;
          accepted_id                    = id;
        end else begin
          fresh              = control_due[s] || count_pending(s)
                            || cycle - written_cycle[s] >= REFRESH_CYCLES;
          flit.kind          = KIND_CONTROL;
          flit.payload[7:0]  = tag[s];
          flit.payload[15:8] = peer_tag[s];
          control_due[s]     = 1'b0;
        end

        // An idle slot repeats the last control flit with the credit fields
        // of the last flit sent, so a repeat never carries an older count.
        if (fresh) begin
          last_cr_vc[s]             = next_return_vc(s);
          last_cr_count[s]          = return_count[s][last_cr_vc[s]];
          pending[s][last_cr_vc[s]] = 1'b0;
          last_return_vc[s]         = last_cr_vc[s];
          written_cycle[s]          = cycle;
        end
        flit.ack      = expected[s];
        flit.nack     = drop[s];
        flit.epoch    = epoch[s];
        flit.cr_vc    = last_cr_vc[s];
        flit.cr_count = last_cr_count[s];
      end
    endcase
    return seal(flit);
  endfunction

  // A parting flit is a control flit of the current life whose ACK lies
  // 2048 past the expected number, or whose NACK carries an epoch that the
  // sublink has not sent yet. Its credit fields repeat the last ones sent.
  function automatic link_flit_t parting(input int s);
    link_flit_t flit;
    flit               = '0;
    flit.kind          = KIND_CONTROL;
    flit.payload[7:0]  = tag[s];
    flit.payload[15:8] = peer_tag[s];
    flit.ack           = settings.parting_nack ? expected[s] : expected[s] + 12'd2048;
    flit.nack          = settings.parting_nack;
    flit.epoch         = settings.parting_nack ? epoch[s] + 4'd1 : epoch[s];
    flit.cr_vc         = last_cr_vc[s];
    flit.cr_count      = last_cr_count[s];
    return seal(flit);
  endfunction

  // ==========================================================================
  // Link cycle
  // ==========================================================================

  initial begin
    for (int s = 0; s < 4; s++) begin
      state[s]        = STATE_INIT;
      tag[s]          = 8'(8'h5A + 8'd37 * s);
      peer_tag[s]     = 8'd0;
      source_id[s]    = 0;
      source_vc[s]    = 4'd15;
      restart_seen[s] = 8'd0;
      written_cycle[s] = 0;
      free_head[s]    = 0;
      free_tail[s]    = 0;
      restarts[s]     = 0;
      crc_errors[s]   = 0;
      seq_gaps[s]     = 0;
      nack_replays[s] = 0;
      timer_replays[s] = 0;
      delivered[s]    = 0;
      discarded[s]    = 0;
      buffers[s]      = 32;
      for (int v = 0; v < 16; v++) begin
        occupancy[s][v]    = 0;
        return_count[s][v] = 9'd0;
      end
      clear_records(s);
    end
    probe_seen       = 8'd0;
    parting_seen     = 8'd0;
    parting_wait     = -1;
    held             = 1'b0;
    restarted        = 4'h0;
    accepted         = 1'b0;
    taken            = 1'b0;
    cycle            = 0;
    restart_event    = 4'h0;
    accept_valid     = 1'b0;
    accept_sublink   = 2'd0;
    accept_vc        = 4'd0;
    accept_id        = 32'd0;
    deliver_valid    = 1'b0;
    deliver_sublink  = 2'd0;
    deliver_vc       = 4'd0;
    deliver_payload  = '0;
    build_valid      = 1'b0;
    build_sublink    = 2'd0;
    build_data       = '0;
  end

  always @(posedge clk) begin
    int         sublinks;
    int         chosen;
    link_flit_t flit;

    restarted      = 4'h0;
    accepted       = 1'b0;
    taken          = 1'b0;
    build_valid   <= 1'b0;
    cycle          = cycle + 1;
    sublinks       = sublinks_of(settings.link_mode);

    // reset of the whole partner, its receive buffers included
    if (settings.hold) begin
      if (!held) begin
        for (int s = 0; s < 4; s++) begin
          restart(s);
          free_head[s] = free_tail[s];
          for (int v = 0; v < 16; v++) begin
            occupancy[s][v] = 0;
          end
        end
      end
      held = 1'b1;
    end else begin
      if (held) begin
        for (int s = 0; s < 4; s++) begin
          tag[s] = tag[s] + 8'd1;
        end
      end
      held = 1'b0;

      // restart requests
      for (int s = 0; s < 4; s++) begin
        if (settings.restart_tag[s] != restart_seen[s]) begin
          restart_seen[s] = settings.restart_tag[s];
          restart(s);
        end
      end

      // freed buffers
      for (int s = 0; s < 4; s++) begin
        while (!settings.free_hold[s] && free_head[s] != free_tail[s]
               && free_due[s][free_head[s] % 4096] <= cycle) begin
          occupancy[s][free_vc[s][free_head[s] % 4096]]--;
          if (state[s] != STATE_INIT) begin
            return_count[s][free_vc[s][free_head[s] % 4096]]++;
            pending[s][free_vc[s][free_head[s] % 4096]] = 1'b1;
          end
          free_head[s] = free_head[s] + 1;
        end
        if (state[s] == STATE_INIT && init_pending[s] && occupancy_zero(s)) begin
          enter_acked(s);
        end
      end

      // arriving flit
      if (arrive_valid) begin
        receive(int'(arrive_sublink), link_flit_t'(arrive_data));
      end

      // replay timers
      for (int s = 0; s < 4; s++) begin
        if (state[s] == STATE_RUN && oldest[s] != next_seq[s]) begin
          timer[s] = timer[s] + 1;
          if (settings.replay_timeout != 0 && timer[s] >= int'(settings.replay_timeout)) begin
            send_seq[s]      = oldest[s];
            timer[s]         = 0;
            timer_replays[s] = timer_replays[s] + 1;
          end
        end else begin
          timer[s] = 0;
        end
      end

      // slot
      chosen = int'(cycle % sublinks);
      if (settings.free_pacing) begin
        for (int i = 0; i < sublinks; i++) begin
          if (!settings.silent[(chosen + i) % sublinks] && has_data((chosen + i) % sublinks)) begin
            chosen = (chosen + i) % sublinks;
            break;
          end
        end
      end

      // A new parting tag sends a parting flit in the next RUN slot of the
      // sublink. The sublink then restarts after parting_gap link cycles in
      // which nothing is sent, so with no gap in one link its init follows
      // in the next cycle.
      if (parting_wait == 0) begin
        restart(int'(settings.parting_sublink));
        parting_wait = -1;
      end
      if (parting_wait > 0) begin
        parting_wait = parting_wait - 1;
      end else if (!settings.silent[chosen]) begin
        if (settings.parting_tag != parting_seen && chosen == int'(settings.parting_sublink)
            && state[chosen] == STATE_RUN) begin
          parting_seen = settings.parting_tag;
          parting_wait = int'(settings.parting_gap);
          flit         = parting(chosen);
        end else begin
          flit = build(chosen);
        end
        build_valid   <= 1'b1;
        build_sublink <= 2'(chosen);
        build_data    <= flit;
        if (flit.kind == KIND_CONTROL && settings.probe_tag != probe_seen) begin
          probe_seen     = settings.probe_tag;
          build_sublink <= settings.probe_sublink;
        end
      end
    end

    restart_event   <= restarted;
    accept_valid    <= accepted;
    accept_sublink  <= accepted_sublink;
    accept_vc       <= accepted_vc;
    accept_id       <= accepted_id;
    deliver_valid   <= taken;
    deliver_sublink <= taken_sublink;
    deliver_vc      <= taken_vc;
    deliver_payload <= taken_payload;
  end

endmodule
