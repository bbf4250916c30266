// ============================================================================
// exedra_llr_tb.sv : self-checking top-level testbench
// ============================================================================

module exedra_llr_tb;

  import llr_model_pkg::*;
  import llr_bench_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDRESS_ID               = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL             = 16'h0004;
  localparam logic [15:0] ADDRESS_RX_BUFFERS       = 16'h0008;
  localparam logic [15:0] ADDRESS_REPLAY_TIMEOUT   = 16'h000C;
  localparam logic [15:0] ADDRESS_REFRESH_INTERVAL = 16'h0010;
  localparam logic [15:0] ADDRESS_STATUS           = 16'h0020;
  localparam logic [15:0] ADDRESS_TX_SEQ           = 16'h0030;
  localparam logic [15:0] ADDRESS_RX_SEQ           = 16'h0040;
  localparam logic [15:0] ADDRESS_COUNT            = 16'h0100;
  localparam logic [15:0] ADDRESS_RESTARTS         = 16'h0180;
  localparam logic [15:0] ADDRESS_BANK             = 16'h1000;

  localparam logic [31:0] RESET_ID               = 32'h4C4C_5201;
  localparam logic [31:0] RESET_RX_BUFFERS       = 32'h0000_0020;
  localparam logic [31:0] RESET_REPLAY_TIMEOUT   = 32'h0000_0400;
  localparam logic [31:0] RESET_REFRESH_INTERVAL = 32'h0000_0020;

  localparam int COUNT_CRC_ERRORS      = 0;
  localparam int COUNT_SEQ_ERRORS      = 1;
  localparam int COUNT_NACK_REPLAYS    = 2;
  localparam int COUNT_TIMER_REPLAYS   = 3;
  localparam int COUNT_ACKS_IGNORED    = 4;
  localparam int COUNT_CREDITS_IGNORED = 5;
  localparam int COUNT_TX_DISCARDED    = 6;
  localparam int COUNT_RX_DISCARDED    = 7;

  localparam int BANK_TX_LIMIT     = 0;
  localparam int BANK_TX_SENT      = 1;
  localparam int BANK_RX_FREED     = 2;
  localparam int BANK_RX_DELIVERED = 3;

  // a core reset lasts 32 cycles past its pin, plus the synchronizer
  localparam int RESET_STRETCH = 40;

  // Loaded slots of the link per 1000 link cycles, of which each of N
  // sublinks carries its Nth part
  localparam int SLOTS_PER_KCYCLE = 999;

  // ACK turnaround limit, and the partner's latency from the pcs_tx pins
  // back to the pcs_rx pins at zero link delay and immediate freeing, in ns
  localparam int TURNAROUND_LIMIT_NS = 24;
  localparam int PARTNER_LATENCY     = 8;

  // refresh interval in core cycles, the window over which refresh flits
  // are counted in link cycles, and the cycles a refresh flit may wait for
  // its partition to empty
  localparam int REFRESH_TEST   = 64;
  localparam int REFRESH_WINDOW = 3000;
  localparam int REFRESH_SLACK  = 24;

  // Switch flits of one sublink that may still arrive once its retry logic
  // is held in reset: the four core cycles that the switch takes to see
  // sw_tx_ready fall, and up to four retiming stages each way
  localparam int IN_FLIGHT = 16;

  // Link cycles within which a flit lost at the shortest timeouts must
  // reach the partner. A replay round takes at most the drain of a full
  // partition, 64 link cycles, and the ACK loop of about 30, so the limit
  // allows some twenty rounds.
  localparam int RECOVERY_LIMIT = 2000;

  // Traffic beside a lost flit, counted over RANGE_WINDOW link cycles.
  // At a timeout of a few core cycles every busy sublink rewinds its whole
  // window over and over, so the least rate only tells a slow sublink from
  // a stopped one.
  localparam int RANGE_WINDOW = 1000;
  localparam int BUSY_MINIMUM = 5;

  // core resets that meet a register write
  localparam int RESET_TRIALS = 10;

  // partner restarts of sublinks 0 and 1 under traffic
  localparam int RESTART_ROUNDS = 12;

  // link edge phases within a core cycle at which the partner's parting
  // flits leave, and CTRL writes per link mode against a sending switch
  localparam int PARTING_PHASES = 8;
  localparam int CTRL_WRITES    = 3;

  // VCs that the switch sends on while CTRL writes restart the sublinks
  localparam logic [15:0] SENDING_VCS = 16'h8421;

  // core_rst_n falls this many ns after reg_req rises, across the time in
  // which a failed request's answer crosses back to cfg_clk
  localparam int CUT_FIRST_NS = 42;
  localparam int CUT_LAST_NS  = 61;

  localparam logic [15:0] ADDRESS_UNMAPPED = 16'h0800;

  localparam logic [1:0] MODE_ONE  = 2'd0;
  localparam logic [1:0] MODE_TWO  = 2'd1;
  localparam logic [1:0] MODE_FOUR = 2'd2;

  // ==========================================================================
  // Clocks, resets and test inputs
  // ==========================================================================

  real  core_period_ns = 0.8888;
  real  link_period_ns = 1.0;
  real  cfg_period_ns  = 10.0;
  real  scan_period_ns = 10.0;

  logic core_clk   = 1'b0;
  logic link_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic        occ_core_en = 1'b0;
  logic        occ_link_en = 1'b0;
  logic [15:0] scan_in     = 16'd0;
  logic [15:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8888;
    end
  end

  initial begin
    #0.1;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #(link_period_ns / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #0.7;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // scan_clk stops low while scan_clock_run is low
  logic scan_clock_run = 1'b1;

  initial begin
    #1.1;
    forever begin
      #(scan_period_ns / 2.0);
      scan_clk = scan_clock_run && !scan_clk;
    end
  end

  // ==========================================================================
  // Block
  // ==========================================================================

  logic         pcs_rx_valid;
  logic [1:0]   pcs_rx_sublink;
  logic [511:0] pcs_rx_data;
  logic         pcs_tx_valid;
  logic [1:0]   pcs_tx_sublink;
  logic [511:0] pcs_tx_data;
  logic         sw_tx_valid;
  logic [1:0]   sw_tx_sublink;
  logic [3:0]   sw_tx_vc;
  logic [511:0] sw_tx_data;
  logic [3:0]   sw_tx_ready;
  logic         sw_tx_credit_valid;
  logic [1:0]   sw_tx_credit_sublink;
  logic [3:0]   sw_tx_credit_vc;
  logic         sw_tx_place_valid;
  logic [1:0]   sw_tx_place_sublink;
  logic         sw_rx_valid;
  logic [1:0]   sw_rx_sublink;
  logic [3:0]   sw_rx_vc;
  logic [511:0] sw_rx_data;
  logic         sw_rx_credit_valid;
  logic [1:0]   sw_rx_credit_sublink;
  logic [3:0]   sw_rx_credit_vc;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;

  exedra_llr dut (
    .pcs_rx_valid         (pcs_rx_valid),
    .pcs_rx_sublink       (pcs_rx_sublink),
    .pcs_rx_data          (pcs_rx_data),
    .pcs_tx_valid         (pcs_tx_valid),
    .pcs_tx_sublink       (pcs_tx_sublink),
    .pcs_tx_data          (pcs_tx_data),
    .sw_tx_valid          (sw_tx_valid),
    .sw_tx_sublink        (sw_tx_sublink),
    .sw_tx_vc             (sw_tx_vc),
    .sw_tx_data           (sw_tx_data),
    .sw_tx_ready          (sw_tx_ready),
    .sw_tx_credit_valid   (sw_tx_credit_valid),
    .sw_tx_credit_sublink (sw_tx_credit_sublink),
    .sw_tx_credit_vc      (sw_tx_credit_vc),
    .sw_tx_place_valid    (sw_tx_place_valid),
    .sw_tx_place_sublink  (sw_tx_place_sublink),
    .sw_rx_valid          (sw_rx_valid),
    .sw_rx_sublink        (sw_rx_sublink),
    .sw_rx_vc             (sw_rx_vc),
    .sw_rx_data           (sw_rx_data),
    .sw_rx_credit_valid   (sw_rx_credit_valid),
    .sw_rx_credit_sublink (sw_rx_credit_sublink),
    .sw_rx_credit_vc      (sw_rx_credit_vc),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_err              (reg_err),
    .reg_rdata            (reg_rdata),
    .core_clk             (core_clk),
    .link_clk             (link_clk),
    .cfg_clk              (cfg_clk),
    .scan_clk             (scan_clk),
    .core_rst_n           (core_rst_n),
    .link_rst_n           (link_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .occ_core_en          (occ_core_en),
    .occ_link_en          (occ_link_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Link partner, switch, model and monitors
  // ==========================================================================

  peer_config_t   peer_settings   = PEER_DEFAULT;
  switch_config_t switch_settings = SWITCH_DEFAULT;
  fault_config_t  to_dut_faults   [2];
  fault_config_t  from_dut_faults [2];
  logic           armed            = 1'b0;
  logic [1:0]     link_mode        = MODE_ONE;
  int             rx_buffers       = 32;
  logic           check_calendar   = 1'b0;
  logic           check_continuity = 1'b0;
  logic           check_nack       = 1'b0;
  logic           measure          = 1'b0;
  real            turnaround_limit_ns = 0.0;

  // Flops start at random values, so the outputs are judged only once the
  // resets, low from the start, have acted in every domain.
  initial begin
    #45.0;
    armed = 1'b1;
  end

  initial begin
    for (int r = 0; r < 2; r++) begin
      to_dut_faults[r]   = FAULT_IDLE;
      from_dut_faults[r] = FAULT_IDLE;
    end
  end

  logic         peer_accept_valid;
  logic [1:0]   peer_accept_sublink;
  logic [3:0]   peer_accept_vc;
  logic [31:0]  peer_accept_id;
  logic         peer_deliver_valid;
  logic [1:0]   peer_deliver_sublink;
  logic [3:0]   peer_deliver_vc;
  logic [431:0] peer_deliver_payload;
  logic [3:0]   peer_restart;
  int           peer_occupancy [4][16];
  int           peer_balance   [4][16];
  int           peer_buffers   [4];

  logic         switch_accept_valid;
  logic [1:0]   switch_accept_sublink;
  logic [3:0]   switch_accept_vc;
  logic [31:0]  switch_accept_id;
  logic [3:0]   switch_ready_fall;
  logic         switch_deliver_valid;
  logic [1:0]   switch_deliver_sublink;
  logic [3:0]   switch_deliver_vc;
  logic [431:0] switch_deliver_payload;
  int           switch_occupancy     [4][16];
  int           switch_vc_credits    [4][16];
  int           switch_place_credits [4];

  llr_peer #(.SOURCE_DIRECTION(DIRECTION_RX)) peer (
    .clk              (link_clk),
    .settings         (peer_settings),
    .faults_to_dut    (to_dut_faults),
    .faults_from_dut  (from_dut_faults),
    .link_out_valid   (pcs_rx_valid),
    .link_out_sublink (pcs_rx_sublink),
    .link_out_data    (pcs_rx_data),
    .link_in_valid    (pcs_tx_valid),
    .link_in_sublink  (pcs_tx_sublink),
    .link_in_data     (pcs_tx_data),
    .accept_valid     (peer_accept_valid),
    .accept_sublink   (peer_accept_sublink),
    .accept_vc        (peer_accept_vc),
    .accept_id        (peer_accept_id),
    .deliver_valid    (peer_deliver_valid),
    .deliver_sublink  (peer_deliver_sublink),
    .deliver_vc       (peer_deliver_vc),
    .deliver_payload  (peer_deliver_payload),
    .restart_event    (peer_restart),
    .occupancy        (peer_occupancy),
    .balance          (peer_balance),
    .buffers          (peer_buffers)
  );

  llr_switch switch_model (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .armed                (armed),
    .settings             (switch_settings),
    .sw_tx_valid          (sw_tx_valid),
    .sw_tx_sublink        (sw_tx_sublink),
    .sw_tx_vc             (sw_tx_vc),
    .sw_tx_data           (sw_tx_data),
    .sw_tx_ready          (sw_tx_ready),
    .sw_tx_credit_valid   (sw_tx_credit_valid),
    .sw_tx_credit_sublink (sw_tx_credit_sublink),
    .sw_tx_credit_vc      (sw_tx_credit_vc),
    .sw_tx_place_valid    (sw_tx_place_valid),
    .sw_tx_place_sublink  (sw_tx_place_sublink),
    .sw_rx_valid          (sw_rx_valid),
    .sw_rx_sublink        (sw_rx_sublink),
    .sw_rx_vc             (sw_rx_vc),
    .sw_rx_data           (sw_rx_data),
    .sw_rx_credit_valid   (sw_rx_credit_valid),
    .sw_rx_credit_sublink (sw_rx_credit_sublink),
    .sw_rx_credit_vc      (sw_rx_credit_vc),
    .accept_valid         (switch_accept_valid),
    .accept_sublink       (switch_accept_sublink),
    .accept_vc            (switch_accept_vc),
    .accept_id            (switch_accept_id),
    .ready_fall           (switch_ready_fall),
    .deliver_valid        (switch_deliver_valid),
    .deliver_sublink      (switch_deliver_sublink),
    .deliver_vc           (switch_deliver_vc),
    .deliver_payload      (switch_deliver_payload),
    .occupancy            (switch_occupancy),
    .vc_credits           (switch_vc_credits),
    .place_credits        (switch_place_credits)
  );

  llr_reference reference (
    .core_clk               (core_clk),
    .link_clk               (link_clk),
    .switch_accept_valid    (switch_accept_valid),
    .switch_accept_sublink  (switch_accept_sublink),
    .switch_accept_vc       (switch_accept_vc),
    .switch_accept_id       (switch_accept_id),
    .switch_ready_fall      (switch_ready_fall),
    .peer_deliver_valid     (peer_deliver_valid),
    .peer_deliver_sublink   (peer_deliver_sublink),
    .peer_deliver_vc        (peer_deliver_vc),
    .peer_deliver_payload   (peer_deliver_payload),
    .peer_accept_valid      (peer_accept_valid),
    .peer_accept_sublink    (peer_accept_sublink),
    .peer_accept_vc         (peer_accept_vc),
    .peer_accept_id         (peer_accept_id),
    .peer_restart           (peer_restart),
    .switch_deliver_valid   (switch_deliver_valid),
    .switch_deliver_sublink (switch_deliver_sublink),
    .switch_deliver_vc      (switch_deliver_vc),
    .switch_deliver_payload (switch_deliver_payload),
    .link_mode              (link_mode),
    .rx_buffers             (rx_buffers),
    .switch_occupancy       (switch_occupancy),
    .switch_vc_credits      (switch_vc_credits),
    .switch_place_credits   (switch_place_credits),
    .peer_occupancy         (peer_occupancy),
    .peer_balance           (peer_balance),
    .peer_buffers           (peer_buffers)
  );

  llr_link_monitor monitor (
    .clk                 (link_clk),
    .armed               (armed),
    .link_mode           (link_mode),
    .check_calendar      (check_calendar),
    .check_continuity    (check_continuity),
    .measure             (measure),
    .turnaround_limit_ns (turnaround_limit_ns),
    .pcs_rx_valid        (pcs_rx_valid),
    .pcs_rx_sublink      (pcs_rx_sublink),
    .pcs_rx_data         (pcs_rx_data),
    .pcs_tx_valid        (pcs_tx_valid),
    .pcs_tx_sublink      (pcs_tx_sublink),
    .pcs_tx_data         (pcs_tx_data)
  );

  llr_register_driver registers (
    .clk       (cfg_clk),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Sequencer helpers
  // ==========================================================================

  typedef struct {
    int unsigned tx [4];
    int unsigned rx [4];
  } snapshot_t;

  string test_name;
  real   watchdog_ns = 40000.0;
  int    falls_mark    [4];
  int    restarts_mark [4];

  task automatic fail(input string message);
    $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // a sublink outside the link mode never runs
  always @(posedge core_clk) begin
    for (int s = sublinks_of(link_mode); s < 4; s++) begin
      if (check_calendar && sw_tx_ready[s]) begin
        fail($sformatf("sw_tx_ready[%0d] high in a mode of %0d sublinks", s, sublinks_of(link_mode)));
      end
    end
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    end
  end

  task automatic link_cycles(input int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // registers
  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    bit err;
    registers.access(1'b0, address, 32'd0, data, err);
    if (err) begin
      fail($sformatf("read of %04h failed", address));
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          err;
    registers.access(1'b1, address, data, unused, err);
    if (err) begin
      fail($sformatf("write of %08h to %04h failed", data, address));
    end
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at %04h reads %08h, %08h expected", what, address, data, expected));
    end
  endtask

  task automatic register_refused(input bit write, input logic [15:0] address,
                                  input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit          err;
    registers.access(write, address, data, rdata, err);
    if (!err) begin
      fail($sformatf("%s of %04h (%s) accepted", write ? "write" : "read", address, what));
    end
    if (!write && rdata !== 32'd0) begin
      fail($sformatf("failed read of %04h (%s) returns %08h", address, what, rdata));
    end
  endtask

  function automatic logic [15:0] count_address(input int s, input int k);
    return ADDRESS_COUNT + 16'(32 * s + 4 * k);
  endfunction

  function automatic logic [15:0] bank_address(input int bank, input int s, input int v);
    return ADDRESS_BANK + 16'(256 * bank + 4 * (16 * s + v));
  endfunction

  task automatic check_bank(input int bank, input int s, input int v);
    logic [31:0] expected;
    case (bank)
      BANK_TX_LIMIT: expected = {23'd0, peer.return_count[s][v]};
      BANK_TX_SENT:  expected = switch_model.sent[s][v];
      BANK_RX_FREED: expected = switch_model.freed[s][v];
      default:       expected = switch_model.delivered[s][v];
    endcase
    register_expect(bank_address(bank, s, v), expected,
                    $sformatf("BANK[%0d][%0d][%0d]", bank, s, v));
  endtask

  // faults
  function automatic fault_config_t fault(input fault_action_t action, input fault_match_t match,
                                          input int sublink, input int vc, input int skip,
                                          input int count, input bit burst, input int one_in);
    fault_config_t rule;
    rule             = FAULT_IDLE;
    rule.action      = action;
    rule.match       = match;
    rule.any_sublink = sublink < 0;
    rule.sublink     = 2'(sublink);
    rule.any_vc      = vc < 0;
    rule.vc          = 4'(vc);
    rule.skip        = 16'(skip);
    rule.count       = 16'(count);
    rule.burst       = burst;
    rule.one_in      = 8'(one_in);
    return rule;
  endfunction

  // A fault on the way to the block may raise its NACK, so the NACK check
  // stays off for the rest of the run.
  task automatic arm_to_dut(input int slot, input fault_config_t rule);
    rule.tag             = to_dut_faults[slot].tag + 8'd1;
    to_dut_faults[slot]  = rule;
    check_nack           = 1'b0;
  endtask

  task automatic arm_from_dut(input int slot, input fault_config_t rule);
    rule.tag              = from_dut_faults[slot].tag + 8'd1;
    from_dut_faults[slot] = rule;
  endtask

  task automatic disarm_to_dut(input int slot);
    arm_to_dut(slot, FAULT_IDLE);
  endtask

  task automatic disarm_from_dut(input int slot);
    arm_from_dut(slot, FAULT_IDLE);
  endtask

  // traffic
  task automatic switch_traffic(input logic [3:0] sublinks, input logic [15:0] vcs);
    for (int s = 0; s < 4; s++) begin
      switch_settings.source_limit[s] = sublinks[s] ? UNLIMITED : 32'd0;
      switch_settings.vc_mask[s]      = vcs;
    end
  endtask

  task automatic peer_traffic(input logic [3:0] sublinks, input logic [15:0] vcs);
    for (int s = 0; s < 4; s++) begin
      peer_settings.source_limit[s] = sublinks[s] ? UNLIMITED : 32'd0;
    end
    peer_settings.vc_mask = vcs;
  endtask

  task automatic stop_traffic();
    switch_traffic(4'h0, 16'hFFFF);
    peer_traffic(4'h0, 16'hFFFF);
  endtask

  function automatic snapshot_t snapshot();
    snapshot_t taken;
    for (int s = 0; s < 4; s++) begin
      taken.tx[s] = monitor.tx_data_total[s];
      taken.rx[s] = switch_model.rx_total[s];
    end
    return taken;
  endfunction

  function automatic int rate(input int unsigned count, input int cycles);
    return int'((longint'(count) * 1000) / cycles);
  endfunction

  // Every active sublink must carry its share of the slots in both directions.
  task automatic check_rates(input snapshot_t first, input snapshot_t last, input int cycles,
                             input logic [3:0] sublinks, input int minimum, input string where);
    for (int s = 0; s < 4; s++) begin
      if (sublinks[s]) begin
        $display("  %s: sublink %0d carries %0d tx and %0d rx flits per 1000 link cycles", where, s,
                 rate(last.tx[s] - first.tx[s], cycles), rate(last.rx[s] - first.rx[s], cycles));
        if (rate(last.tx[s] - first.tx[s], cycles) < minimum
            || rate(last.rx[s] - first.rx[s], cycles) < minimum) begin
          fail($sformatf("%s: sublink %0d below %0d flits per 1000 link cycles", where, s, minimum));
        end
      end
    end
  endtask

  // link state
  function automatic bit link_up();
    for (int s = 0; s < sublinks_of(link_mode); s++) begin
      if (!switch_model.ready_seen[s] || peer.state[s] != STATE_RUN) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_link_up(input string where);
    int cycles;
    cycles = 0;
    while (!link_up()) begin
      core_cycles(1);
      cycles++;
      if (cycles > 10000) begin
        for (int s = 0; s < 4; s++) begin
          $display("  sublink %0d: sw_tx_ready %0b, partner state %0d", s, sw_tx_ready[s], peer.state[s]);
        end
        fail($sformatf("%s: link not up after 10000 core cycles", where));
      end
    end
  endtask

  task automatic mark_restarts();
    for (int s = 0; s < 4; s++) begin
      falls_mark[s]    = switch_model.ready_falls[s];
      restarts_mark[s] = peer.restarts[s];
    end
  endtask

  task automatic check_restarts(input logic [3:0] expected, input string where);
    for (int s = 0; s < 4; s++) begin
      if (switch_model.ready_falls[s] - falls_mark[s] != int'(expected[s])
          || peer.restarts[s] - restarts_mark[s] != int'(expected[s])) begin
        fail($sformatf("%s: sublink %0d restarted %0d times at the block and %0d at the partner, %0d expected",
                       where, s, switch_model.ready_falls[s] - falls_mark[s],
                       peer.restarts[s] - restarts_mark[s], expected[s]));
      end
    end
  endtask

  // Every run starts from a reset of all three domains, with the partner held
  // until the link mode is written.
  task automatic reset_block();
    check_calendar       = 1'b0;
    check_continuity     = 1'b0;
    core_rst_n           = 1'b0;
    link_rst_n           = 1'b0;
    cfg_rst_n            = 1'b0;
    peer_settings.hold   = 1'b1;
    #50.0;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    rx_buffers = int'(RESET_RX_BUFFERS);
    core_cycles(RESET_STRETCH);
  endtask

  task automatic open_link(input logic [1:0] mode);
    if (mode != MODE_ONE) begin
      register_write(ADDRESS_CTRL, 32'(mode));
    end
    link_mode               = mode;
    peer_settings.link_mode = mode;
    peer_settings.hold      = 1'b0;
    wait_link_up("start");
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    check_nack       = 1'b1;
    mark_restarts();
  endtask

  task automatic start_block(input logic [1:0] mode);
    reset_block();
    open_link(mode);
  endtask

  // The partner is held in reset across the write, so that it neither sees
  // flits of the old mode nor restarts the block a second time. A sublink
  // that has sent nothing since the last reset leaves its slots empty until
  // its first init.
  task automatic set_mode(input logic [1:0] mode);
    check_calendar     = 1'b0;
    check_continuity   = 1'b0;
    peer_settings.hold = 1'b1;
    register_write(ADDRESS_CTRL, 32'(mode));
    link_mode               = mode;
    peer_settings.link_mode = mode;
    peer_settings.hold      = 1'b0;
    wait_link_up("link mode");
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    mark_restarts();
  endtask

  // Waits until the sources have sent up to their limits and every flit
  // sent is delivered.
  task automatic wait_delivered(input string where);
    int cycles;
    bit done;
    cycles = 0;
    do begin
      link_cycles(16);
      cycles += 16;
      done = 1'b1;
      for (int s = 0; s < 4; s++) begin
        done &= switch_model.source_id[s] >= switch_settings.source_limit[s]
             && peer.source_id[s] >= peer_settings.source_limit[s]
             && reference.tx_stream.settled(s) && reference.rx_stream.settled(s);
      end
      if (cycles > 10000) begin
        fail($sformatf("%s: flits not delivered after 10000 link cycles", where));
      end
    end while (!done);
  endtask

  // Stops the sources and lifts every hold, then waits for a quiet link.
  task automatic drain(input string where);
    int cycles;
    stop_traffic();
    switch_settings.place_hold = 4'h0;
    switch_settings.free_hold  = '0;
    peer_settings.free_hold    = 4'h0;
    peer_settings.silent       = 4'h0;
    cycles = 0;
    while (!reference.quiet(1'b0)) begin
      core_cycles(16);
      cycles += 16;
      if (cycles > 12000) begin
        void'(reference.quiet(1'b1));
        fail($sformatf("%s: link not quiet after 12000 core cycles", where));
      end
    end
  endtask

  // ==========================================================================
  // Flits of the block
  // ==========================================================================

  // flit counts, and the last init, init acknowledge or control flit
  int          block_controls   [4];
  int          block_data       [4];
  logic [1:0]  block_kind       [4];
  logic [7:0]  block_tag        [4];
  logic [7:0]  block_echo       [4];
  logic [3:0]  block_control_vc [4];
  logic        answer_seen      [4];
  logic [7:0]  answer_echo      [4];

  // copies of one data flit, and the first ACK past it from the partner
  int          watch_sublink   = 0;
  logic [11:0] watch_seq       = 12'd0;
  int          watch_copies    = 0;
  real         watch_last_ns   = 0.0;
  real         watch_ack_ns    = -1.0;

  // return counts of this life, unwrapped, against the buffers freed since
  // the sublink last restarted
  logic        count_known      [4][16];
  int          count_sent       [4][16];
  int          freed_total      [4][16];
  int          freed_at_restart [4][16];
  int          freed_at_fall    [4][16];
  logic        fall_seen        [4];

  logic        check_free_buffers = 1'b0;

  // credit fields of the last flit, and the control flits that carry new ones
  logic [12:0] last_credit      [4];
  logic        credit_known     [4];
  int          fresh_controls   [4];
  logic [15:0] refreshed_vcs    [4];

  // data flits sent again, which only a rewind allows
  logic [11:0] last_data_seq    [4];
  logic        data_known       [4];
  int          data_repeats     [4];

  // tags that the partner has sent on each sublink
  logic [255:0] partner_tags    [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      last_credit[s]      = 13'd0;
      credit_known[s]     = 1'b0;
      fresh_controls[s]   = 0;
      refreshed_vcs[s]    = 16'h0000;
      last_data_seq[s]    = 12'd0;
      data_known[s]       = 1'b0;
      data_repeats[s]     = 0;
      partner_tags[s]     = '0;
    end
  end

  initial begin
    for (int s = 0; s < 4; s++) begin
      block_controls[s]   = 0;
      block_data[s]       = 0;
      block_kind[s]       = KIND_INIT;
      block_tag[s]        = 8'd0;
      block_echo[s]       = 8'd0;
      block_control_vc[s] = 4'd0;
      answer_seen[s]      = 1'b0;
      answer_echo[s]      = 8'd0;
      fall_seen[s]        = 1'b0;
      for (int v = 0; v < 16; v++) begin
        count_known[s][v]      = 1'b0;
        count_sent[s][v]       = 0;
        freed_total[s][v]      = 0;
        freed_at_restart[s][v] = 0;
        freed_at_fall[s][v]    = 0;
      end
    end
  end

  // The first init acknowledge or control flit from now on is recorded, as
  // the block may skip an init acknowledge when it passes ACKED at once.
  function automatic void watch_answer(input int s);
    answer_seen[s] = 1'b0;
  endfunction

  always @(posedge link_clk) begin
    link_flit_t flit;
    int         s;
    int         bound;
    int         unwrapped;

    flit = link_flit_t'(pcs_tx_data);
    s    = int'(pcs_tx_sublink);
    if (armed && pcs_tx_valid && crc_good(flit)) begin
      if (flit.kind == KIND_DATA) begin
        block_data[s]++;
        if (s == watch_sublink && flit.seq == watch_seq) begin
          watch_copies++;
          watch_last_ns = $realtime;
        end
      end else begin
        block_kind[s] = flit.kind;
        block_tag[s]  = flit.payload[7:0];
        block_echo[s] = flit.payload[15:8];
      end
      if (flit.kind == KIND_INIT || flit.kind == KIND_INIT_ACK) begin
        for (int v = 0; v < 16; v++) begin
          count_known[s][v] = 1'b0;
          if (fall_seen[s]) begin
            freed_at_restart[s][v] = freed_at_fall[s][v];
          end
        end
        fall_seen[s] = 1'b0;
      end
      if ((flit.kind == KIND_INIT_ACK || flit.kind == KIND_CONTROL) && !answer_seen[s]) begin
        answer_seen[s] = 1'b1;
        answer_echo[s] = flit.payload[15:8];
      end
      if (flit.kind == KIND_CONTROL) begin
        block_controls[s]++;
        block_control_vc[s] = flit.cr_vc;
      end

      // echo of a tag that the partner never sent on the sublink
      if ((flit.kind == KIND_INIT_ACK || flit.kind == KIND_CONTROL) && !partner_tags[s][flit.payload[15:8]]) begin
        fail($sformatf("sublink %0d: flit of kind %0d echoes tag %02h, which the partner never sent on it",
                       s, flit.kind, flit.payload[15:8]));
      end

      // NACK without an error on the way to the block
      if (check_nack && (flit.kind == KIND_DATA || flit.kind == KIND_CONTROL) && flit.nack) begin
        fail($sformatf("sublink %0d: flit of kind %0d carries the NACK flag with no error injected", s, flit.kind));
      end

      // fresh credit fields and repeated data
      if (flit.kind == KIND_INIT || flit.kind == KIND_INIT_ACK) begin
        credit_known[s] = 1'b0;
        data_known[s]   = 1'b0;
      end
      if (flit.kind == KIND_CONTROL && (!credit_known[s] || {flit.cr_vc, flit.cr_count} != last_credit[s])) begin
        fresh_controls[s]++;
        refreshed_vcs[s][flit.cr_vc] = 1'b1;
      end
      if (flit.kind == KIND_DATA || flit.kind == KIND_CONTROL) begin
        last_credit[s]  = {flit.cr_vc, flit.cr_count};
        credit_known[s] = 1'b1;
      end
      if (flit.kind == KIND_DATA) begin
        if (data_known[s] && !seq_ahead(last_data_seq[s], flit.seq)) begin
          data_repeats[s]++;
        end
        last_data_seq[s] = flit.seq;
        data_known[s]    = 1'b1;
      end

      // A count is taken as the nearest value at or above the last one sent,
      // so a stale count shows as one beyond the buffers freed.
      if (flit.kind == KIND_DATA || flit.kind == KIND_CONTROL) begin
        bound = rx_buffers + freed_total[s][flit.cr_vc] - freed_at_restart[s][flit.cr_vc];
        if (!count_known[s][flit.cr_vc]) begin
          unwrapped = bound - limit_distance(flit.cr_count, 9'(bound));
        end else begin
          unwrapped = count_sent[s][flit.cr_vc]
                    + limit_distance(9'(count_sent[s][flit.cr_vc]), flit.cr_count);
        end
        if (unwrapped > bound || unwrapped < rx_buffers) begin
          fail($sformatf("sublink %0d VC %0d: return count %0d sent after %0d, with %0d buffers freed",
                         s, flit.cr_vc, flit.cr_count, count_sent[s][flit.cr_vc] % 512, bound - rx_buffers));
        end
        count_known[s][flit.cr_vc] = 1'b1;
        count_sent[s][flit.cr_vc]  = unwrapped;
      end
    end
  end

  // A restart shows at the switch a few core cycles late, and the switch
  // frees at most one buffer a cycle, so eight frees are allowed for. Flits
  // of the old life may still follow, so the new base applies from the
  // first init or init acknowledge on.
  always @(posedge core_clk) begin
    if (armed && sw_rx_credit_valid) begin
      freed_total[sw_rx_credit_sublink][sw_rx_credit_vc]++;
    end
    for (int s = 0; s < 4; s++) begin
      if (switch_ready_fall[s]) begin
        fall_seen[s] = 1'b1;
        for (int v = 0; v < 16; v++) begin
          freed_at_fall[s][v] = freed_total[s][v] - 8;
        end
      end
    end
  end

  always @(posedge link_clk) begin
    link_flit_t flit;
    flit = link_flit_t'(pcs_rx_data);
    if (pcs_rx_valid && crc_good(flit) && flit.kind != KIND_DATA) begin
      partner_tags[pcs_rx_sublink][flit.payload[7:0]] = 1'b1;
    end
    if (armed && pcs_rx_valid && pcs_rx_sublink == 2'(watch_sublink) && crc_good(flit) && watch_ack_ns < 0.0
        && (flit.kind == KIND_DATA || flit.kind == KIND_CONTROL) && flit.ack == watch_seq + 12'd1) begin
      watch_ack_ns = $realtime;
    end
  end

  // The partner never holds credit for a buffer that the switch still holds.
  always @(posedge core_clk) begin
    for (int s = 0; s < sublinks_of(link_mode); s++) begin
      for (int v = 0; v < 16; v++) begin
        if (check_free_buffers && peer_balance[s][v] + switch_occupancy[s][v] > rx_buffers) begin
          fail($sformatf("sublink %0d VC %0d: partner holds %0d credits with %0d of %0d switch buffers full",
                         s, v, peer_balance[s][v], switch_occupancy[s][v], rx_buffers));
        end
      end
    end
  end

  // A rewind sends the flits from oldest on once more, so a data flit
  // that is not ahead of the one before it on its sublink follows a rewind.
  task automatic check_repeats(input int s, input logic [31:0] rewinds, input string where);
    $display("  %s: sublink %0d sent data again %0d times after %0d rewinds", where, s, data_repeats[s], rewinds);
    if (data_repeats[s] > int'(rewinds)) begin
      fail($sformatf("%s: sublink %0d sent data again %0d times after only %0d rewinds", where, s,
                     data_repeats[s], rewinds));
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    snapshot_t   first;
    snapshot_t   last;
    int unsigned tx;
    int unsigned rx;

    start_block(MODE_FOUR);
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(1000);

    first = snapshot();
    link_cycles(10000);
    last  = snapshot();
    tx    = 0;
    rx    = 0;
    for (int s = 0; s < 4; s++) begin
      tx += last.tx[s] - first.tx[s];
      rx += last.rx[s] - first.rx[s];
      $display("  sublink %0d: %0d tx and %0d rx data flits in 10000 link cycles", s,
               last.tx[s] - first.tx[s], last.rx[s] - first.rx[s]);
    end
    $display("FIGURE tx_flits_per_kcycle %0d", rate(tx, 10000));
    $display("FIGURE rx_flits_per_kcycle %0d", rate(rx, 10000));

    drain("workload");
    check_restarts(4'h0, "workload");
    for (int s = 0; s < 4; s++) begin
      check_bank(BANK_TX_SENT, s, 0);
      check_bank(BANK_RX_DELIVERED, s, 15);
    end
  endtask

  // ==========================================================================
  // Run: ACK turnaround
  // ==========================================================================

  task automatic run_ack_turnaround();
    start_block(MODE_FOUR);
    peer_settings.free_pacing = 1'b1;
    monitor.clear_turnaround();
    turnaround_limit_ns = 0.0;
    measure             = 1'b1;

    // single flits on an idle link, at every phase of the slot calendar
    for (int i = 0; i < 12; i++) begin
      peer_settings.source_limit[0] = peer.source_id[0] + 1;
      link_cycles(60 + i);
    end
    if (monitor.turnarounds != 12) begin
      fail($sformatf("%0d of 12 single flits acknowledged", monitor.turnarounds));
    end
    $display("FIGURE ack_turnaround_ns %0.3f", monitor.turnaround_max_ns);

    // steady traffic on the same sublink
    monitor.clear_turnaround();
    turnaround_limit_ns = real'(TURNAROUND_LIMIT_NS);
    switch_traffic(4'h1, 16'hFFFF);
    peer_traffic(4'h1, 16'hFFFF);
    link_cycles(3000);
    measure = 1'b0;
    $display("  steady traffic: %0d turnarounds, longest %0.3f ns", monitor.turnarounds,
             monitor.turnaround_max_ns);
    if (monitor.turnarounds < 1000) begin
      fail($sformatf("only %0d flits acknowledged in steady traffic", monitor.turnarounds));
    end

    drain("ack turnaround");
    check_restarts(4'h0, "ack turnaround");
  endtask

  // ==========================================================================
  // Run: one link and two sublinks
  // ==========================================================================

  task automatic run_link_modes();
    snapshot_t   first;
    snapshot_t   last;
    logic [31:0] nack_replays;
    logic [31:0] timer_replays;

    start_block(MODE_ONE);
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(500);
    first = snapshot();
    link_cycles(2500);
    last  = snapshot();
    check_rates(first, last, 2500, 4'h1, SLOTS_PER_KCYCLE, "one link");

    // one NACK replay under traffic
    arm_from_dut(0, fault(FAULT_CORRUPT, MATCH_DATA, 0, -1, 0, 1, 1'b0, 0));
    link_cycles(400);
    drain("one link");

    // two sublinks, switched to under traffic and back again
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(300);
    set_mode(MODE_TWO);
    link_cycles(500);
    first = snapshot();
    link_cycles(2500);
    last  = snapshot();
    check_rates(first, last, 2500, 4'h3, SLOTS_PER_KCYCLE / 2, "two sublinks");

    // a NACK replay on each sublink while the other streams
    arm_from_dut(0, fault(FAULT_CORRUPT, MATCH_DATA, 0, -1, 0, 1, 1'b0, 0));
    link_cycles(400);
    arm_from_dut(0, fault(FAULT_CORRUPT, MATCH_DATA, 1, -1, 0, 1, 1'b0, 0));
    link_cycles(400);

    set_mode(MODE_ONE);
    link_cycles(500);
    set_mode(MODE_TWO);
    link_cycles(1000);
    drain("two sublinks");
    check_restarts(4'h0, "two sublinks");
    for (int s = 0; s < 2; s++) begin
      register_read(count_address(s, COUNT_NACK_REPLAYS), nack_replays);
      register_read(count_address(s, COUNT_TIMER_REPLAYS), timer_replays);
      if (nack_replays == 0) begin
        fail($sformatf("link modes: no NACK replay on sublink %0d", s));
      end
      check_repeats(s, nack_replays + timer_replays, "link modes");
    end
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic run_errors();
    logic [31:0] replays;
    logic [31:0] timer_replays;

    start_block(MODE_FOUR);
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(500);

    // scattered CRC errors both ways
    arm_to_dut(0, fault(FAULT_CORRUPT, MATCH_ANY, -1, -1, 0, 24, 1'b0, 60));
    arm_from_dut(0, fault(FAULT_CORRUPT, MATCH_ANY, -1, -1, 0, 24, 1'b0, 60));
    link_cycles(2000);

    // lost flits both ways
    arm_to_dut(0, fault(FAULT_DROP, MATCH_ANY, -1, -1, 0, 16, 1'b0, 80));
    arm_from_dut(0, fault(FAULT_DROP, MATCH_ANY, -1, -1, 0, 16, 1'b0, 80));
    link_cycles(2000);

    // lost NACKs of the partner on sublink 1 and of the block on sublink 2
    arm_from_dut(0, fault(FAULT_CORRUPT, MATCH_DATA, 1, -1, 0, 1, 1'b0, 0));
    arm_to_dut(0, fault(FAULT_DROP, MATCH_NACK, 1, -1, 0, 12, 1'b0, 0));
    arm_to_dut(1, fault(FAULT_CORRUPT, MATCH_DATA, 2, -1, 0, 1, 1'b0, 0));
    arm_from_dut(1, fault(FAULT_DROP, MATCH_NACK, 2, -1, 0, 12, 1'b0, 0));
    link_cycles(1500);

    // CRC errors on flits that carry a new credit limit
    arm_to_dut(0, fault(FAULT_CORRUPT, MATCH_CREDIT, 3, -1, 0, 2, 1'b0, 0));
    arm_from_dut(0, fault(FAULT_CORRUPT, MATCH_CREDIT, 3, -1, 0, 2, 1'b0, 0));
    link_cycles(1000);

    // 11-flit bursts, the second one on the first replayed flits
    arm_to_dut(0, fault(FAULT_CORRUPT, MATCH_DATA, -1, -1, 0, 11, 1'b1, 0));
    arm_to_dut(1, fault(FAULT_CORRUPT, MATCH_REPLAY, -1, -1, 0, 11, 1'b1, 0));
    link_cycles(1500);
    arm_from_dut(0, fault(FAULT_CORRUPT, MATCH_DATA, -1, -1, 0, 11, 1'b1, 0));
    arm_from_dut(1, fault(FAULT_CORRUPT, MATCH_REPLAY, -1, -1, 0, 11, 1'b1, 0));
    link_cycles(1500);

    drain("errors");
    check_restarts(4'h0, "errors");
    for (int s = 0; s < 4; s++) begin
      $display("  sublink %0d: %0d and %0d flits corrupted, %0d and %0d dropped (to and from the block)", s,
               peer.to_dut_corrupt_hits[s], peer.from_dut_corrupt_hits[s],
               peer.to_dut_drop_hits[s], peer.from_dut_drop_hits[s]);
      register_expect(count_address(s, COUNT_CRC_ERRORS), peer.to_dut_corrupt_hits[s],
                      $sformatf("CRC_ERRORS of sublink %0d", s));
      register_read(count_address(s, COUNT_NACK_REPLAYS), replays);
      if (peer.from_dut_corrupt_hits[s] != 0 && replays == 0) begin
        fail($sformatf("sublink %0d: no NACK replay after %0d corrupted flits", s, peer.from_dut_corrupt_hits[s]));
      end
      register_read(count_address(s, COUNT_TIMER_REPLAYS), timer_replays);
      check_repeats(s, replays + timer_replays, "errors");
      if (peer.to_dut_corrupt_hits[s] != 0 && peer.nack_replays[s] == 0) begin
        fail($sformatf("sublink %0d: no NACK from the block after %0d corrupted flits", s, peer.to_dut_corrupt_hits[s]));
      end
    end
    if (peer.from_dut_drop_hits[2] == 0 || peer.to_dut_drop_hits[1] == 0) begin
      fail("no NACK was dropped");
    end

    // reads leave a counter as it is, and a write clears it
    for (int s = 0; s < 4; s++) begin
      register_expect(count_address(s, COUNT_CRC_ERRORS), peer.to_dut_corrupt_hits[s],
                      $sformatf("CRC_ERRORS of sublink %0d read again", s));
      register_write(count_address(s, COUNT_CRC_ERRORS), 32'd0);
      register_expect(count_address(s, COUNT_CRC_ERRORS), 32'd0,
                      $sformatf("CRC_ERRORS of sublink %0d after a write", s));
    end
  endtask

  // ==========================================================================
  // Run: silent partner and two partner buffers
  // ==========================================================================

  task automatic run_silent_peer();
    snapshot_t   first;
    snapshot_t   last;
    logic [31:0] replays;

    start_block(MODE_FOUR);
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(500);

    // sublink 2 of the partner stops sending anything
    peer_settings.silent = 4'b0100;
    link_cycles(300);
    first = snapshot();
    link_cycles(3000);
    last  = snapshot();
    check_rates(first, last, 3000, 4'b1011, SLOTS_PER_KCYCLE / 4, "silent sublink 2");
    peer_settings.silent = 4'h0;
    drain("silent sublink 2");
    check_restarts(4'h0, "silent sublink 2");
    for (int s = 0; s < 4; s++) begin
      register_read(count_address(s, COUNT_TIMER_REPLAYS), replays);
      if ((s == 2) != (replays != 0)) begin
        fail($sformatf("sublink %0d: %0d timer replays", s, replays));
      end
    end

    // two partner buffers a VC, taken when the sublinks restart
    peer_settings.buffers = 8'd2;
    for (int s = 0; s < 4; s++) begin
      peer_settings.restart_tag[s] = peer_settings.restart_tag[s] + 8'd1;
    end
    link_cycles(20);
    wait_link_up("two buffers");
    mark_restarts();
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(3000);
    drain("two buffers");
    check_restarts(4'h0, "two buffers");
  endtask

  // ==========================================================================
  // Run: alternating sublinks
  // ==========================================================================

  // One VC on the two sublinks, so that back-to-back context updates meet in
  // the banks at addresses 5 and 21.
  task automatic run_alternating();
    int cycles;

    start_block(MODE_TWO);
    switch_traffic(4'h3, 16'h0020);
    peer_traffic(4'h3, 16'h0020);

    for (int round = 0; round < 4; round++) begin
      switch_settings.free_hold[0] = 16'hFFFF;
      switch_settings.free_hold[1] = 16'hFFFF;
      link_cycles(400);
      switch_settings.free_hold = '0;
      link_cycles(300);
    end

    // Then the switch buffers of sublink 0 VC 5 alone fill and are freed
    // back to back, so that every update of the rx-freed bank follows one
    // to its own entry. Four rounds take the count across 128 values.
    switch_traffic(4'h0, 16'h0020);
    peer_traffic(4'h1, 16'h0020);
    for (int round = 0; round < 4; round++) begin
      switch_settings.free_hold[0] = 16'h0020;
      cycles = 0;
      while (switch_occupancy[0][5] < rx_buffers) begin
        link_cycles(16);
        cycles += 16;
        if (cycles > 3000) begin
          fail("switch buffers of sublink 0 VC 5 do not fill");
        end
      end
      switch_settings.free_hold = '0;
      link_cycles(200);
    end

    drain("alternating");
    check_restarts(4'h0, "alternating");
    for (int bank = 0; bank < 4; bank++) begin
      for (int s = 0; s < 2; s++) begin
        check_bank(bank, s, 5);
      end
      check_bank(bank, 0, 4);
      check_bank(bank, 1, 6);
    end
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic run_resets();
    logic [31:0] crc_errors [4];
    logic [31:0] data;
    logic [31:0] missing;

    start_block(MODE_FOUR);
    register_write(ADDRESS_REFRESH_INTERVAL, 32'h0000_0040);
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(1000);

    // A core reset returns the register file to one link, so the partner is
    // held until the four sublinks are written again.
    check_calendar          = 1'b0;
    check_continuity        = 1'b0;
    peer_settings.hold      = 1'b1;
    link_mode               = MODE_ONE;
    peer_settings.link_mode = MODE_ONE;
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      write_meets_core_reset(trial);
    end
    for (int trial = 0; trial < 4; trial++) begin
      read_meets_core_reset(6.0 - 3.0 * real'(trial));
    end
    register_refused(1'b1, ADDRESS_CTRL, 32'h0000_0003, "LINK_MODE 3 after core resets");
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 64; entry++) begin
        register_expect(bank_address(bank, entry / 16, entry % 16), 32'd0,
                        $sformatf("BANK[%0d][%0d][%0d] after core resets", bank, entry / 16, entry % 16));
      end
    end
    register_write(ADDRESS_REFRESH_INTERVAL, 32'h0000_0040);
    set_mode(MODE_FOUR);
    link_cycles(1500);

    // link reset, which keeps the register file, with good and corrupted
    // flits offered to the block throughout it
    for (int s = 0; s < 4; s++) begin
      register_read(count_address(s, COUNT_CRC_ERRORS), crc_errors[s]);
    end
    check_calendar   = 1'b0;
    check_continuity = 1'b0;
    arm_to_dut(0, fault(FAULT_CORRUPT, MATCH_ANY, -1, -1, 0, 65535, 1'b0, 2));
    @(negedge link_clk);
    link_rst_n = 1'b0;
    link_cycles(8);
    @(posedge cfg_clk);
    link_rst_n = 1'b1;
    link_cycles(16);
    disarm_to_dut(0);
    register_expect(ADDRESS_REFRESH_INTERVAL, 32'h0000_0040, "REFRESH_INTERVAL after link reset");
    wait_link_up("link reset");
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    check_nack       = 1'b1;
    mark_restarts();
    for (int s = 0; s < 4; s++) begin
      register_expect(count_address(s, COUNT_CRC_ERRORS), crc_errors[s],
                      $sformatf("CRC_ERRORS of sublink %0d across a link reset", s));
    end
    if (peer.to_dut_corrupt_hits == '0) begin
      fail("no flit corrupted during the link reset");
    end
    link_cycles(1500);

    // cfg reset, under which traffic goes on without a restart
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_cycles(5);
    @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    register_expect(ADDRESS_REFRESH_INTERVAL, 32'h0000_0040, "REFRESH_INTERVAL after cfg reset");
    register_expect(ADDRESS_CTRL, 32'(MODE_FOUR), "CTRL after cfg reset");
    link_cycles(1000);
    check_restarts(4'h0, "cfg reset");

    // Every bank entry against the counts of the switch and the partner.
    // Switch flits that met the link reset were either discarded and
    // counted in TX_DISCARDED or, while the retry logic was held in reset,
    // ignored. The tx-sent entries of a sublink therefore fall short of the
    // flits sent by TX_DISCARDED and at most the flits then in flight.
    drain("resets");
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 64; entry++) begin
        if (bank != BANK_TX_SENT) begin
          check_bank(bank, entry / 16, entry % 16);
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      missing = 0;
      for (int v = 0; v < 16; v++) begin
        register_read(bank_address(BANK_TX_SENT, s, v), data);
        if (data > switch_model.sent[s][v]) begin
          fail($sformatf("BANK[1][%0d][%0d] reads %0d, with %0d flits sent", s, v, data, switch_model.sent[s][v]));
        end
        missing += switch_model.sent[s][v] - data;
      end
      register_read(count_address(s, COUNT_TX_DISCARDED), data);
      if (missing < data || missing > data + IN_FLIGHT) begin
        fail($sformatf("sublink %0d: BANK[1] counts %0d flits fewer than were sent, with TX_DISCARDED at %0d",
                       s, missing, data));
      end
    end

    capture_link_domain();
    start_block(MODE_FOUR);
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(500);
    drain("after capture");
  endtask

  // The cfg side issues a REFRESH_INTERVAL write and core_rst_n falls just
  // before the request reaches the core side. Requests then follow at the
  // shortest gaps until the core side answers again, with core_rst_n
  // released at a later phase in each trial. The write must have no effect.
  task automatic write_meets_core_reset(input int trial);
    logic [31:0] data;
    bit          err;
    int          tries;

    fork
      registers.access(1'b1, ADDRESS_REFRESH_INTERVAL, 32'h0000_0100 + 32'(trial), data, err);
      begin
        @(posedge reg_req);
        repeat (2) @(posedge cfg_clk);
        #(cfg_period_ns - 3.0);
        core_rst_n = 1'b0;
      end
    join
    if (!err) begin
      fail($sformatf("trial %0d: REFRESH_INTERVAL write accepted across a core reset", trial));
    end
    register_refused(1'b0, ADDRESS_ID, 32'd0, "during core reset");

    fork
      begin
        #(10.0 * real'(trial));
        @(posedge cfg_clk);
        core_rst_n = 1'b1;
      end
      begin
        tries = 0;
        do begin
          registers.access(1'b0, ADDRESS_REFRESH_INTERVAL, 32'd0, data, err);
          tries++;
          if (tries == 1 && !err) begin
            fail($sformatf("trial %0d: read accepted as core_rst_n is released", trial));
          end
          if (err && data !== 32'd0) begin
            fail($sformatf("trial %0d: failed read returns %08h", trial, data));
          end
          if (tries > 40) begin
            fail($sformatf("trial %0d: no register access taken after a core reset", trial));
          end
        end while (err);
      end
    join
    if (data !== RESET_REFRESH_INTERVAL) begin
      fail($sformatf("trial %0d: REFRESH_INTERVAL reads %08h after a write that met a core reset", trial, data));
    end
    register_expect(ADDRESS_REFRESH_INTERVAL, RESET_REFRESH_INTERVAL,
                    $sformatf("trial %0d: REFRESH_INTERVAL", trial));
  endtask

  // core_rst_n falls lead_ns before reg_req rises (after it, if negative),
  // so that the core side goes into reset as the cfg side takes the read
  // or passes it on. The read must fail with zero data, and the port must
  // answer again once the reset has ended. The driver raises reg_req on
  // the falling edge that follows the start of an access.
  task automatic read_meets_core_reset(input real lead_ns);
    logic [31:0] data;
    bit          err;
    int          tries;

    @(negedge cfg_clk);
    fork
      registers.access(1'b0, ADDRESS_ID, 32'd0, data, err);
      begin
        #(cfg_period_ns - lead_ns);
        core_rst_n = 1'b0;
      end
    join
    if (!err || data !== 32'd0) begin
      fail($sformatf("ID read with core_rst_n low %0.1f ns before reg_req: error %0b, data %08h", lead_ns,
                     err, data));
    end

    @(posedge cfg_clk);
    core_rst_n = 1'b1;
    tries = 0;
    do begin
      registers.access(1'b0, ADDRESS_ID, 32'd0, data, err);
      tries++;
      if (tries > 40) begin
        fail($sformatf("no register access taken after a core reset %0.1f ns before a read", lead_ns));
      end
    end while (err);
    if (data !== RESET_ID) begin
      fail($sformatf("ID reads %08h after a core reset that met a read", data));
    end
  endtask

  // Test clocking, in which the link OCC alone may pulse and only after a
  // falling scan_en, and the return to functional clocking through resets.
  // Each pulse moves the slot calendar, which shows at pcs_tx_sublink.
  task automatic capture_link_domain();
    int changes;

    check_calendar     = 1'b0;
    check_continuity   = 1'b0;
    check_nack         = 1'b0;
    peer_settings.hold = 1'b1;
    scan_clock_run     = 1'b0;
    wait (!scan_clk);
    @(negedge cfg_clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    link_cycles(8);

    // capture with both OCCs disabled
    count_link_pulses(changes);
    if (changes != 0) begin
      fail($sformatf("capture with occ_link_en low: pcs_tx_sublink moved %0d times", changes));
    end

    // capture of the link domain
    occ_link_en = 1'b1;
    link_cycles(8);
    count_link_pulses(changes);
    if (changes != 2) begin
      fail($sformatf("capture with occ_link_en high: pcs_tx_sublink moved %0d times, two expected", changes));
    end
    $display("  capture: two link pulses with occ_link_en high, none with it low");

    // back to functional clocking
    occ_link_en = 1'b0;
    @(negedge link_clk);
    scan_en = 1'b0;
    link_cycles(8);
    @(negedge cfg_clk);
    test_mode      = 1'b0;
    scan_clock_run = 1'b1;
  endtask

  // Lowers scan_en and counts the slot steps of pcs_tx_sublink, which moves
  // by one at every link pulse in four sublinks, then raises scan_en again.
  task automatic count_link_pulses(output int changes);
    logic [1:0] last;

    @(negedge link_clk);
    last    = pcs_tx_sublink;
    changes = 0;
    scan_en = 1'b0;
    repeat (40) begin
      @(negedge link_clk);
      if (pcs_tx_sublink != last) begin
        if (pcs_tx_sublink != last + 2'd1) begin
          fail($sformatf("capture: pcs_tx_sublink moved from %0d to %0d", last, pcs_tx_sublink));
        end
        changes++;
      end
      last = pcs_tx_sublink;
    end
    scan_en = 1'b1;
    link_cycles(8);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] expected;
    logic [15:0] unmapped [10];
    int          occupied;

    // reset values, with the partner held and the block in INIT
    check_calendar     = 1'b0;
    check_continuity   = 1'b0;
    peer_settings.hold = 1'b1;
    #50.0;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    core_cycles(RESET_STRETCH);
    register_expect(ADDRESS_ID, RESET_ID, "ID");
    register_expect(ADDRESS_CTRL, 32'd0, "CTRL");
    register_expect(ADDRESS_RX_BUFFERS, RESET_RX_BUFFERS, "RX_BUFFERS");
    register_expect(ADDRESS_REPLAY_TIMEOUT, RESET_REPLAY_TIMEOUT, "REPLAY_TIMEOUT");
    register_expect(ADDRESS_REFRESH_INTERVAL, RESET_REFRESH_INTERVAL, "REFRESH_INTERVAL");
    for (int s = 0; s < 4; s++) begin
      register_expect(ADDRESS_STATUS + 16'(4 * s), 32'd0, $sformatf("STATUS[%0d] in INIT", s));
      register_expect(ADDRESS_TX_SEQ + 16'(4 * s), 32'd0, $sformatf("TX_SEQ[%0d]", s));
      register_expect(ADDRESS_RX_SEQ + 16'(4 * s), 32'd0, $sformatf("RX_SEQ[%0d]", s));
      register_expect(count_address(s, s), 32'd0, $sformatf("COUNT[%0d][%0d]", s, s));
      register_expect(bank_address(s, s, 15 - s), 32'd0, $sformatf("BANK[%0d][%0d][%0d]", s, s, 15 - s));
    end

    // field widths
    register_write(ADDRESS_RX_BUFFERS, 32'hFFFF_FF40);
    register_expect(ADDRESS_RX_BUFFERS, 32'h0000_0040, "RX_BUFFERS");
    register_write(ADDRESS_RX_BUFFERS, RESET_RX_BUFFERS);
    register_write(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF_1234);
    register_expect(ADDRESS_REPLAY_TIMEOUT, 32'h0000_1234, "REPLAY_TIMEOUT");
    register_write(ADDRESS_REPLAY_TIMEOUT, RESET_REPLAY_TIMEOUT);
    register_write(ADDRESS_REFRESH_INTERVAL, 32'h5A5A_0041);
    register_expect(ADDRESS_REFRESH_INTERVAL, 32'h0000_0041, "REFRESH_INTERVAL");
    register_write(ADDRESS_REFRESH_INTERVAL, RESET_REFRESH_INTERVAL);
    register_write(ADDRESS_CTRL, 32'hFFFF_FFF1);
    register_expect(ADDRESS_CTRL, 32'h0000_0001, "CTRL");

    // illegal values leave the register as it was
    register_refused(1'b1, ADDRESS_CTRL, 32'h0000_0003, "LINK_MODE 3");
    register_refused(1'b1, ADDRESS_CTRL, 32'hFFFF_FFFF, "LINK_MODE 3");
    register_expect(ADDRESS_CTRL, 32'h0000_0001, "CTRL after illegal writes");
    register_refused(1'b1, ADDRESS_RX_BUFFERS, 32'h0000_0000, "RX_BUFFERS 0");
    register_refused(1'b1, ADDRESS_RX_BUFFERS, 32'h0000_0100, "RX_BUFFERS field 0");
    register_expect(ADDRESS_RX_BUFFERS, RESET_RX_BUFFERS, "RX_BUFFERS after illegal writes");

    // read-only registers
    register_refused(1'b1, ADDRESS_ID, 32'h0000_0000, "ID");
    register_refused(1'b1, ADDRESS_STATUS + 16'd4, 32'hFFFF_FFFF, "STATUS[1]");
    register_refused(1'b1, ADDRESS_TX_SEQ + 16'd8, 32'hFFFF_FFFF, "TX_SEQ[2]");
    register_refused(1'b1, ADDRESS_RX_SEQ + 16'd12, 32'hFFFF_FFFF, "RX_SEQ[3]");
    register_refused(1'b1, bank_address(BANK_TX_SENT, 0, 0), 32'h0000_0001, "BANK[1][0][0]");
    register_expect(ADDRESS_ID, RESET_ID, "ID after a write");
    register_expect(bank_address(BANK_TX_SENT, 0, 0), 32'd0, "BANK[1][0][0] after a write");

    // unmapped addresses
    unmapped = '{16'h0002, 16'h0014, 16'h001C, 16'h0050, 16'h00FC, 16'h0190, 16'h0FFC, 16'h1400,
                 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      register_refused(1'b0, unmapped[i], 32'd0, "unmapped");
      register_expect(bank_address(i % 4, i % 4, i), 32'd0, "bank entry read after a failed request");
    end
    register_refused(1'b1, 16'h0014, 32'h0000_0001, "unmapped");
    register_refused(1'b1, 16'h1400, 32'h0000_0001, "unmapped");

    // four sublinks, each restarted once by every CTRL write
    register_write(ADDRESS_CTRL, 32'(MODE_FOUR));
    link_mode               = MODE_FOUR;
    peer_settings.link_mode = MODE_FOUR;
    peer_settings.hold      = 1'b0;
    wait_link_up("registers");
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    for (int s = 0; s < 4; s++) begin
      register_expect(ADDRESS_STATUS + 16'(4 * s), 32'h0000_000B, $sformatf("STATUS[%0d] in RUN", s));
      register_write(ADDRESS_RESTARTS + 16'(4 * s), 32'hFFFF_FFFF);
      register_expect(ADDRESS_RESTARTS + 16'(4 * s), 32'd0, $sformatf("RESTARTS[%0d] after a write", s));
    end
    set_mode(MODE_FOUR);
    for (int s = 0; s < 4; s++) begin
      register_expect(ADDRESS_RESTARTS + 16'(4 * s), 32'd1, $sformatf("RESTARTS[%0d]", s));
    end

    // sequence records after a known amount of traffic, with five buffers
    // of sublink 1 VC 3 still held at the switch
    switch_settings.free_hold[1] = 16'h0008;
    for (int s = 0; s < 4; s++) begin
      switch_settings.source_limit[s] = switch_model.source_id[s] + 40 + 8 * s;
      peer_settings.source_limit[s]   = peer.source_id[s] + 5 + 30 * s;
    end
    wait_delivered("sequence records");
    link_cycles(200);
    for (int s = 0; s < 4; s++) begin
      occupied = 0;
      for (int v = 0; v < 16; v++) begin
        occupied += switch_occupancy[s][v];
      end
      register_expect(ADDRESS_TX_SEQ + 16'(4 * s), {4'd0, peer.expected[s], 4'd0, peer.expected[s]},
                      $sformatf("TX_SEQ[%0d]", s));
      register_expect(ADDRESS_RX_SEQ + 16'(4 * s), {3'd0, 13'(occupied), 4'd0, peer.next_seq[s]},
                      $sformatf("RX_SEQ[%0d]", s));
    end
    if (switch_occupancy[1][3] == 0) begin
      fail("no buffer held on sublink 1 VC 3");
    end
    switch_settings.free_hold = '0;

    // event counters, each from a known cause under traffic
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(300);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 8; k++) begin
        register_write(count_address(s, k), 32'hFFFF_FFFF);
      end
    end
    arm_to_dut(0, fault(FAULT_CORRUPT, MATCH_ANY, 0, -1, 0, 3, 1'b0, 0));
    arm_to_dut(1, fault(FAULT_DROP, MATCH_DATA, 1, -1, 0, 1, 1'b0, 0));
    arm_from_dut(0, fault(FAULT_CORRUPT, MATCH_DATA, 2, -1, 0, 1, 1'b0, 0));
    link_cycles(600);
    arm_to_dut(0, fault(FAULT_BAD_ACK, MATCH_ANY, 3, -1, 0, 2, 1'b0, 0));
    arm_to_dut(1, fault(FAULT_BAD_CREDIT, MATCH_ANY, 1, -1, 0, 2, 1'b0, 0));
    link_cycles(300);
    if (peer.to_dut_header_hits[3] != 2 || peer.to_dut_header_hits[1] != 2) begin
      fail("bad ACK and credit fields not sent");
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 8; k++) begin
        expected = 32'd0;
        if (s == 0 && k == COUNT_CRC_ERRORS) expected = 32'd3;
        if (s == 1 && k == COUNT_SEQ_ERRORS) expected = 32'd1;
        if (s == 2 && k == COUNT_NACK_REPLAYS) expected = 32'd1;
        if (s == 3 && k == COUNT_ACKS_IGNORED) expected = 32'd2;
        if (s == 1 && k == COUNT_CREDITS_IGNORED) expected = 32'd2;
        register_expect(count_address(s, k), expected, $sformatf("COUNT[%0d][%0d]", s, k));
      end
    end
    register_write(count_address(0, COUNT_CRC_ERRORS), 32'd0);
    register_expect(count_address(0, COUNT_CRC_ERRORS), 32'd0, "CRC_ERRORS after a write");

    // replay timer against a silent sublink 3, then held off by the longest
    // limit, about 58 us
    register_write(ADDRESS_REPLAY_TIMEOUT, 32'd100);
    peer_settings.silent = 4'b1000;
    core_cycles(450);
    register_read(count_address(3, COUNT_TIMER_REPLAYS), data);
    if (data < 2 || data > 8) begin
      fail($sformatf("%0d timer replays of a silent sublink in about 600 core cycles at 100", data));
    end
    register_write(ADDRESS_REPLAY_TIMEOUT, 32'h0000_FFFF);
    register_write(count_address(3, COUNT_TIMER_REPLAYS), 32'd0);
    core_cycles(500);
    register_expect(count_address(3, COUNT_TIMER_REPLAYS), 32'd0, "TIMER_REPLAYS at the longest limit");
    register_write(ADDRESS_REPLAY_TIMEOUT, RESET_REPLAY_TIMEOUT);
    peer_settings.silent = 4'h0;
    drain("registers");

    // discarded flits on an inactive sublink
    set_mode(MODE_TWO);
    register_write(count_address(3, COUNT_TX_DISCARDED), 32'd0);
    register_write(count_address(3, COUNT_RX_DISCARDED), 32'd0);
    switch_settings.junk_sublink = 2'd3;
    switch_settings.junk_tag     = switch_settings.junk_tag + 8'd1;
    peer_settings.probe_sublink  = 2'd3;
    peer_settings.probe_tag      = peer_settings.probe_tag + 8'd1;
    link_cycles(50);
    register_expect(count_address(3, COUNT_TX_DISCARDED), 32'd1, "TX_DISCARDED of sublink 3");
    register_expect(count_address(3, COUNT_RX_DISCARDED), 32'd1, "RX_DISCARDED of sublink 3");

    // context banks
    drain("registers");
    for (int bank = 0; bank < 4; bank++) begin
      for (int s = 0; s < 4; s++) begin
        if (bank == BANK_TX_LIMIT && s >= 2) begin
          register_expect(bank_address(bank, s, 3), 32'd0, "BANK[0] of an inactive sublink");
        end else begin
          check_bank(bank, s, 3);
          check_bank(bank, s, 12);
        end
      end
    end

    // register port against a busy bank owner and cfg resets
    set_mode(MODE_FOUR);
    bank_read_timeout();
    bank_read_cut();
    for (int phase = 0; phase < 4; phase++) begin
      write_cut(1 + 2 * phase);
    end
    check_restarts(4'h0, "cfg resets");
  endtask

  // The partner spends every credit while the switch frees nothing, so that
  // the release frees one buffer in every core cycle for about 1.8 us.
  task automatic fill_switch_buffers(input string where);
    int cycles;
    int held;

    for (int s = 0; s < 4; s++) begin
      switch_settings.free_hold[s] = 16'hFFFF;
    end
    peer_traffic(4'hF, 16'hFFFF);
    cycles = 0;
    do begin
      link_cycles(16);
      cycles += 16;
      held = 0;
      for (int s = 0; s < 4; s++) begin
        for (int v = 0; v < 16; v++) begin
          held += switch_occupancy[s][v];
        end
      end
      if (cycles > 6000) begin
        fail($sformatf("%s: %0d switch buffers full of %0d", where, held, 64 * rx_buffers));
      end
    end while (held < 64 * rx_buffers);
    peer_traffic(4'h0, 16'hFFFF);
  endtask

  task automatic release_switch_buffers();
    switch_settings.free_hold = '0;
    do begin
      core_cycles(1);
    end while (!sw_rx_credit_valid);
  endtask

  // A read of the rx-freed bank waits while the switch frees buffers, and
  // fails after 64 cfg cycles with zero data.
  task automatic bank_read_timeout();
    logic [31:0] data;
    bit          err;
    real         start_ns;
    real         waited_ns;

    fill_switch_buffers("bank read timeout");
    release_switch_buffers();
    start_ns = $realtime;
    registers.access(1'b0, bank_address(BANK_RX_FREED, 1, 7), 32'd0, data, err);
    waited_ns = $realtime - start_ns;
    $display("  bank read during back-to-back frees: error %0b, data %08h after %0.0f ns", err, data,
             waited_ns);
    if (!err || data !== 32'd0) begin
      fail($sformatf("bank read during back-to-back frees answered with error %0b and data %08h", err, data));
    end
    if (waited_ns < 64.0 * cfg_period_ns) begin
      fail($sformatf("bank read during back-to-back frees failed after only %0.0f ns", waited_ns));
    end

    drain("bank read timeout");
    check_bank(BANK_RX_FREED, 1, 7);
    check_bank(BANK_RX_FREED, 3, 0);
    check_bank(BANK_RX_DELIVERED, 1, 7);
  endtask

  // A cfg reset cuts a bank read that waits on back-to-back frees. The
  // port returns to idle and the next requests are answered as usual.
  task automatic bank_read_cut();
    bit answered;

    fill_switch_buffers("bank read cut");
    release_switch_buffers();
    fork
      registers.cut(1'b0, bank_address(BANK_RX_FREED, 2, 9), 32'd0, 12, answered);
      begin
        @(posedge reg_req);
        cfg_cycles(6);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        cfg_cycles(8);
        @(posedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    if (answered) begin
      fail("bank read answered across a cfg reset");
    end
    register_expect(ADDRESS_CTRL, 32'(MODE_FOUR), "CTRL after a cfg reset cut a bank read");
    register_expect(ADDRESS_REFRESH_INTERVAL, RESET_REFRESH_INTERVAL,
                    "REFRESH_INTERVAL after a cfg reset cut a bank read");

    drain("bank read cut");
    for (int v = 8; v < 11; v++) begin
      check_bank(BANK_RX_FREED, 2, v);
      check_bank(BANK_RX_DELIVERED, 2, v);
    end
  endtask

  // A cfg reset falls a few cycles after a REFRESH_INTERVAL write is
  // raised. The write may or may not have taken effect, and nothing else
  // may change.
  task automatic write_cut(input int cycles);
    logic [31:0] written;
    logic [31:0] data;
    bit          answered;

    written = 32'h0000_0200 + 32'(cycles);
    fork
      registers.cut(1'b1, ADDRESS_REFRESH_INTERVAL, written, cycles + 6, answered);
      begin
        @(posedge reg_req);
        cfg_cycles(cycles);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        cfg_cycles(5);
        @(posedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    register_read(ADDRESS_REFRESH_INTERVAL, data);
    $display("  write cut by a cfg reset after %0d cycles: REFRESH_INTERVAL %08h, answered %0b", cycles, data,
             answered);
    if (data !== written && data !== RESET_REFRESH_INTERVAL) begin
      fail($sformatf("REFRESH_INTERVAL reads %08h after a write of %08h cut by a cfg reset", data, written));
    end
    register_expect(ADDRESS_CTRL, 32'(MODE_FOUR), "CTRL after a cfg reset cut a write");
    register_expect(ADDRESS_RX_BUFFERS, RESET_RX_BUFFERS, "RX_BUFFERS after a cfg reset cut a write");
    register_write(ADDRESS_REFRESH_INTERVAL, RESET_REFRESH_INTERVAL);
  endtask

  // ==========================================================================
  // Run: review
  // ==========================================================================

  task automatic run_review();
    snapshot_t   first;
    snapshot_t   last;
    int          cycles;
    int          tx_rate;
    int          minimum;
    int          nacks;
    logic [31:0] discarded [4];

    // Phase a runs one link with traffic on VC 0 alone, at 16 and then 64
    // partner buffers. Grants rotate over every VC with a balance, so VC 0
    // reaches its full rate only once the idle VCs hold all their credits,
    // 16 times the partner buffers in core cycles after the restart. With 16
    // buffers VC 0 is held to 16 flits per credit loop, which crosses the
    // block twice, so it must reach 16 flits per two ACK turnaround limits
    // and the partner's own latency.
    peer_settings.buffers        = 8'd16;
    peer_settings.delay_to_dut   = 9'd0;
    peer_settings.delay_from_dut = 9'd0;
    peer_settings.free_delay     = 16'd0;
    start_block(MODE_ONE);
    switch_traffic(4'h1, 16'h0001);
    link_cycles(300);
    first   = snapshot();
    link_cycles(1000);
    last    = snapshot();
    tx_rate = rate(last.tx[0] - first.tx[0], 1000);
    minimum = 16 * 1000 / (2 * TURNAROUND_LIMIT_NS + PARTNER_LATENCY);
    $display("  a: VC 0 alone, 16 partner buffers: %0d flits per 1000 link cycles", tx_rate);
    if (tx_rate < minimum) begin
      fail($sformatf("VC 0 alone with 16 partner buffers: %0d flits per 1000 link cycles, %0d expected",
                     tx_rate, minimum));
    end
    peer_settings.buffers        = 8'd64;
    peer_settings.restart_tag[0] = peer_settings.restart_tag[0] + 8'd1;
    link_cycles(20);
    wait_link_up("phase a");
    mark_restarts();
    link_cycles(1000);
    first   = snapshot();
    link_cycles(1000);
    last    = snapshot();
    tx_rate = rate(last.tx[0] - first.tx[0], 1000);
    $display("  a: VC 0 alone, 64 partner buffers: %0d flits per 1000 link cycles", tx_rate);
    if (tx_rate < 950) begin
      fail($sformatf("VC 0 alone with 64 partner buffers: %0d flits per 1000 link cycles", tx_rate));
    end
    drain("phase a");
    check_restarts(4'h0, "phase a");
    peer_settings.free_delay = PEER_DEFAULT.free_delay;

    // In phase b both ends leave reset together, 100 ns apart, first in one
    // link from a reset of every domain, then in four sublinks from a link
    // reset under traffic.
    check_calendar     = 1'b0;
    check_continuity   = 1'b0;
    core_rst_n         = 1'b0;
    link_rst_n         = 1'b0;
    cfg_rst_n          = 1'b0;
    peer_settings.hold = 1'b1;
    #50.0;
    peer_settings.buffers        = 8'd32;
    peer_settings.delay_to_dut   = 9'd100;
    peer_settings.delay_from_dut = 9'd100;
    link_mode                    = MODE_ONE;
    peer_settings.link_mode      = MODE_ONE;
    core_rst_n                   = 1'b1;
    link_rst_n                   = 1'b1;
    cfg_rst_n                    = 1'b1;
    peer_settings.hold           = 1'b0;
    wait_link_up("phase b in one link");
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    mark_restarts();
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(600);
    drain("phase b in one link");
    check_restarts(4'h0, "phase b in one link");

    set_mode(MODE_FOUR);
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(300);
    check_calendar     = 1'b0;
    check_continuity   = 1'b0;
    @(negedge link_clk);
    link_rst_n         = 1'b0;
    peer_settings.hold = 1'b1;
    link_cycles(8);
    link_rst_n         = 1'b1;
    peer_settings.hold = 1'b0;
    wait_link_up("phase b in four sublinks");
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    mark_restarts();
    link_cycles(600);
    drain("phase b in four sublinks");
    check_restarts(4'h0, "phase b in four sublinks");

    // the partner restarts every sublink to take a short link again
    peer_settings.hold = 1'b1;
    link_cycles(4);
    peer_settings.delay_to_dut   = PEER_DEFAULT.delay_to_dut;
    peer_settings.delay_from_dut = PEER_DEFAULT.delay_from_dut;
    peer_settings.hold           = 1'b0;
    link_cycles(20);
    wait_link_up("short link");
    mark_restarts();

    // phase c, the partner restarting sublink 2 alone under traffic
    switch_traffic(4'hF, 16'hFFFF);
    peer_traffic(4'hF, 16'hFFFF);
    link_cycles(300);
    first = snapshot();
    peer_settings.restart_tag[2] = peer_settings.restart_tag[2] + 8'd1;
    link_cycles(1500);
    last  = snapshot();
    check_restarts(4'b0100, "phase c");
    check_rates(first, last, 1500, 4'b1011, SLOTS_PER_KCYCLE / 4, "c: partner restart of sublink 2");
    wait_link_up("phase c");
    mark_restarts();

    // The partner then restarts sublinks 0 and 1 over and over while every
    // sublink streams. Switch flits of sublinks 2 and 3 that reach tx accept
    // in the cycle of one of these restarts must be taken as usual.
    for (int s = 2; s < 4; s++) begin
      register_read(count_address(s, COUNT_TX_DISCARDED), discarded[s]);
    end
    for (int round = 0; round < RESTART_ROUNDS; round++) begin
      peer_settings.restart_tag[0] = peer_settings.restart_tag[0] + 8'd1;
      peer_settings.restart_tag[1] = peer_settings.restart_tag[1] + 8'd1;
      link_cycles(40);
      wait_link_up("phase c");
      link_cycles(60);
    end
    for (int s = 0; s < 4; s++) begin
      if (switch_model.ready_falls[s] - falls_mark[s] != (s < 2 ? RESTART_ROUNDS : 0)
          || peer.restarts[s] - restarts_mark[s] != (s < 2 ? RESTART_ROUNDS : 0)) begin
        fail($sformatf("c: sublink %0d restarted %0d times at the block and %0d at the partner in %0d rounds",
                       s, switch_model.ready_falls[s] - falls_mark[s], peer.restarts[s] - restarts_mark[s],
                       RESTART_ROUNDS));
      end
    end
    for (int s = 2; s < 4; s++) begin
      register_expect(count_address(s, COUNT_TX_DISCARDED), discarded[s],
                      $sformatf("c: TX_DISCARDED of sublink %0d across restarts of sublinks 0 and 1", s));
    end
    mark_restarts();

    // phase d, a link reset while the switch buffers of sublink 1 VC 4 are full
    switch_settings.free_hold[1] = 16'h0010;
    peer_traffic(4'hF, 16'h0010);
    cycles = 0;
    while (switch_occupancy[1][4] < rx_buffers) begin
      link_cycles(16);
      cycles += 16;
      if (cycles > 5000) begin
        fail("switch buffers of sublink 1 VC 4 do not fill");
      end
    end
    check_calendar   = 1'b0;
    check_continuity = 1'b0;
    @(negedge link_clk);
    link_rst_n = 1'b0;
    link_cycles(8);
    link_rst_n = 1'b1;
    link_cycles(600);
    if (switch_model.ready_seen[1] || !switch_model.ready_seen[0] || !switch_model.ready_seen[2]
        || !switch_model.ready_seen[3]) begin
      fail($sformatf("sw_tx_ready %4b while sublink 1 holds full switch buffers", sw_tx_ready));
    end
    switch_settings.free_hold = '0;
    peer_traffic(4'hF, 16'hFFFF);
    wait_link_up("phase d");
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    mark_restarts();
    link_cycles(500);
    drain("phase d");
    check_restarts(4'h0, "phase d");

    // In phase e, 20 buffers of idle sublink 2 VC 9 are freed at once, and
    // the flits that carry the new counts are dropped.
    switch_settings.free_hold[2]  = 16'h0200;
    peer_settings.vc_mask         = 16'h0200;
    peer_settings.source_limit[2] = peer.source_id[2] + 20;
    cycles = 0;
    while (switch_occupancy[2][9] < 20) begin
      link_cycles(16);
      cycles += 16;
      if (cycles > 3000) begin
        fail("20 flits of sublink 2 VC 9 not delivered");
      end
    end
    arm_from_dut(0, fault(FAULT_DROP, MATCH_CREDIT, 2, 9, 0, 40, 1'b0, 0));
    switch_settings.free_hold = '0;
    cycles = 0;
    while (peer_balance[2][9] != rx_buffers) begin
      link_cycles(16);
      cycles += 16;
      if (cycles > 5000) begin
        fail($sformatf("sublink 2 VC 9 holds %0d credits of %0d after lost returns",
                       peer_balance[2][9], rx_buffers));
      end
    end
    if (peer.from_dut_drop_hits[2] == 0) begin
      fail("no credit return of sublink 2 dropped");
    end
    peer_settings.source_limit[2] = peer.source_id[2] + 2 * rx_buffers;
    wait_delivered("phase e");
    drain("phase e");

    // Phase f replays many flits while the switch holds the spare places of
    // sublink 0. The 64 flits go out in one burst and the third is lost,
    // so the NACK comes back with most of them unacknowledged, and the held
    // places are then spent back to back against the replay.
    peer_settings.hold = 1'b1;
    link_cycles(4);
    peer_settings.delay_to_dut   = 9'd40;
    peer_settings.delay_from_dut = 9'd40;
    peer_settings.hold           = 1'b0;
    link_cycles(20);
    wait_link_up("phase f");
    mark_restarts();
    peer_traffic(4'hF, 16'hFFFF);
    cycles = 0;
    while (switch_place_credits[0] < window_of(link_mode) || switch_vc_credits[0][0] < peer_buffers[0]
           || switch_vc_credits[0][1] < peer_buffers[0] || switch_vc_credits[0][2] < peer_buffers[0]
           || switch_vc_credits[0][3] < peer_buffers[0]) begin
      link_cycles(16);
      cycles += 16;
      if (cycles > 3000) begin
        fail("credits of sublink 0 not granted");
      end
    end
    nacks = monitor.rx_nack_flits[0];
    arm_from_dut(0, fault(FAULT_CORRUPT, MATCH_DATA, 0, -1, 2, 1, 1'b0, 0));
    switch_settings.vc_mask[0]      = 16'h000F;
    switch_settings.source_limit[0] = switch_model.source_id[0] + 64;
    while (switch_model.source_id[0] < switch_settings.source_limit[0]) begin
      core_cycles(1);
    end
    switch_settings.place_hold[0] = 1'b1;
    switch_traffic(4'hE, 16'hFFFF);
    cycles = 0;
    while (monitor.rx_nack_flits[0] == nacks) begin
      link_cycles(1);
      cycles++;
      if (cycles > 2000) begin
        fail("no NACK on sublink 0");
      end
    end
    $display("  f: NACK at the pins with %0d places held", switch_place_credits[0]);
    switch_settings.vc_mask[0]      = 16'h000F;
    switch_settings.source_limit[0] = UNLIMITED;
    switch_settings.place_hold[0]   = 1'b0;
    link_cycles(800);
    drain("phase f");
    check_restarts(4'h0, "phase f");
    if (peer.from_dut_corrupt_hits[0] != 1) begin
      fail("the replay of phase f was not started");
    end
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  function automatic link_flit_t newest_held_to_dut();
    return link_flit_t'(peer.to_dut_faults.held_data[(peer.to_dut_held - 1) % HELD_DEPTH]);
  endfunction

  function automatic link_flit_t newest_held_from_dut();
    return link_flit_t'(peer.from_dut_faults.held_data[(peer.from_dut_held - 1) % HELD_DEPTH]);
  endfunction

  task automatic link_reset();
    @(negedge link_clk);
    link_rst_n = 1'b0;
    link_cycles(8);
    link_rst_n = 1'b1;
  endtask

  task automatic wait_block_echo(input int s, input logic [7:0] echo, input string where);
    int cycles;
    cycles = 0;
    while (block_kind[s] != KIND_INIT_ACK || block_echo[s] != echo) begin
      link_cycles(1);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("%s: no init acknowledge with echo %02h, last flit of kind %0d has tag %02h and echo %02h",
                       where, echo, block_kind[s], block_tag[s], block_echo[s]));
      end
    end
  endtask

  task automatic wait_block_init(input int s, input logic [7:0] old_tag, input string where);
    int cycles;
    cycles = 0;
    while (block_kind[s] != KIND_INIT || block_tag[s] == old_tag) begin
      link_cycles(1);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("%s: no init flit from the block", where));
      end
    end
  endtask

  task automatic wait_held(input int held, input bit to_dut, input string where);
    int cycles;
    cycles = 0;
    while ((to_dut ? peer.to_dut_held : peer.from_dut_held) == held) begin
      link_cycles(1);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("%s: no flit held", where));
      end
    end
  endtask

  // A CTRL write restarts the sublink, and its tag must advance by one.
  task automatic restart_by_ctrl(input string where);
    logic [7:0] tag;
    int         falls;
    int         cycles;
    tag              = block_tag[0];
    falls            = switch_model.ready_falls[0];
    check_calendar   = 1'b0;
    check_continuity = 1'b0;
    register_write(ADDRESS_CTRL, 32'(link_mode));
    wait_block_init(0, tag, where);
    if (block_tag[0] != tag + 8'd1) begin
      fail($sformatf("%s: init tag %02h after tag %02h", where, block_tag[0], tag));
    end
    cycles = 0;
    while (switch_model.ready_falls[0] == falls) begin
      core_cycles(1);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("%s: sw_tx_ready[0] did not fall", where));
      end
    end
    wait_link_up(where);
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
  endtask

  // ==========================================================================
  // Run: timer and credits
  // ==========================================================================

  task automatic run_timer_and_credits();
    logic [31:0] status;
    logic [31:0] data;
    logic [3:0]  vc;
    int          cycles;
    int          data_mark;
    int          controls;
    int unsigned freed_mark;
    int          fresh_mark [4];
    int          fresh;
    real         window;

    // Phase a holds the partner's ACK of one flit across timer rewinds, with
    // the ACK stepped over the 16-cycle timer period from trial to trial.
    reset_block();
    register_write(ADDRESS_REPLAY_TIMEOUT, 32'd16);
    open_link(MODE_ONE);
    timer_trials(0, 15, "a");
    drain("phase a");

    // Phase b restarts the partner while the switch holds the only buffer of
    // sublink 0 VC 0, so the block must wait in INIT until it is freed.
    reset_block();
    register_write(ADDRESS_RX_BUFFERS, 32'd1);
    rx_buffers = 1;
    open_link(MODE_ONE);

    // one partner flit, held at the switch
    check_free_buffers            = 1'b1;
    switch_settings.free_hold[0]  = 16'h0001;
    peer_settings.vc_mask         = 16'h0001;
    peer_settings.source_limit[0] = peer.source_id[0] + 1;
    cycles = 0;
    while (switch_occupancy[0][0] == 0) begin
      link_cycles(1);
      cycles++;
      if (cycles > 500) begin
        fail("b: partner flit not delivered to the switch");
      end
    end
    register_expect(ADDRESS_RX_SEQ, {3'd0, 13'd1, 4'd0, 12'd1}, "b: RX_SEQ[0] with the buffer held");


    // partner restart
    peer_settings.restart_tag[0] = peer_settings.restart_tag[0] + 8'd1;
    link_cycles(600);
    register_read(ADDRESS_STATUS, status);
    if (status[1:0] != STATE_INIT || status[3]) begin
      fail($sformatf("b: STATUS[0] reads %08h while the switch holds the buffer, INIT expected", status));
    end
    register_expect(ADDRESS_RX_SEQ, {3'd0, 13'd1, 4'd0, 12'd0}, "b: RX_SEQ[0] in INIT");


    // buffer freed
    switch_settings.free_hold = '0;
    wait_link_up("phase b");
    cycles = 0;
    while (peer_balance[0][0] == 0) begin
      link_cycles(1);
      cycles++;
      if (cycles > 500) begin
        fail("b: no credit for the freed buffer");
      end
    end
    peer_settings.source_limit[0] = peer.source_id[0] + 4;
    wait_delivered("phase b");
    register_read(ADDRESS_RX_SEQ, data);
    if (data[28:16] > 13'd1) begin
      fail($sformatf("b: RX_SEQ[0] reads %08h with one buffer", data));
    end
    $display("  b: INIT held until the buffer was freed, %0d partner flits delivered after the restart",
             peer.source_id[0] - 1);
    drain("phase b");
    check_free_buffers = 1'b0;

    // Phase c streams switch data without a gap while the partner sends 300
    // flits on the VC of the last control flit, then lets the partition
    // empty, so that a repeat of that control flit would carry a count more
    // than half the modulus behind.
    reset_block();
    open_link(MODE_ONE);
    peer_settings.free_delay   = 16'd0;
    switch_settings.free_delay = 16'd0;
    link_cycles(100);

    // switch stream
    data_mark = block_data[0];
    switch_traffic(4'h1, 16'hFFFF);
    cycles = 0;
    while (block_data[0] == data_mark) begin
      link_cycles(1);
      cycles++;
      if (cycles > 300) begin
        fail("c: no switch data on the link");
      end
    end

    // partner flits on the VC of the last control flit
    vc         = block_control_vc[0];
    controls   = block_controls[0];
    freed_mark = switch_model.freed[0][vc];
    peer_settings.vc_mask         = 16'h0001 << vc;
    peer_settings.source_limit[0] = peer.source_id[0] + 300;
    cycles = 0;
    while (switch_model.freed[0][vc] - freed_mark < 300) begin
      link_cycles(1);
      cycles++;
      if (cycles > 3000) begin
        fail($sformatf("c: only %0d buffers of VC %0d freed", switch_model.freed[0][vc] - freed_mark, vc));
      end
    end
    if (block_controls[0] != controls) begin
      fail($sformatf("c: %0d control flits inside the switch stream", block_controls[0] - controls));
    end

    // partition empties
    switch_traffic(4'h0, 16'hFFFF);
    link_cycles(300);
    if (block_controls[0] == controls) begin
      fail("c: no control flit after the switch stream");
    end
    $display("  c: return count of VC %0d moved %0d past the last control flit before the stream", vc,
             switch_model.freed[0][vc] - freed_mark);
    drain("phase c");
    peer_settings.free_delay   = PEER_DEFAULT.free_delay;
    switch_settings.free_delay = SWITCH_DEFAULT.free_delay;

    // Phase d counts the refresh flits of four idle sublinks, which must
    // carry every VC's count in turn, and then holds them off with the
    // longest interval, about 58 us, while the partner sends on one
    // sublink at a time.
    reset_block();
    open_link(MODE_FOUR);
    peer_settings.vc_mask = 16'hFFFF;
    register_write(ADDRESS_REFRESH_INTERVAL, 32'(REFRESH_TEST));
    link_cycles(200);
    fresh_mark = fresh_controls;
    for (int s = 0; s < 4; s++) begin
      refreshed_vcs[s] = 16'h0000;
    end
    link_cycles(REFRESH_WINDOW);
    window = real'(REFRESH_WINDOW) * link_period_ns / core_period_ns;
    for (int s = 0; s < 4; s++) begin
      fresh = fresh_controls[s] - fresh_mark[s];
      $display("  d: sublink %0d: %0d refresh flits in %0d link cycles at %0d, VCs %04h", s, fresh,
               REFRESH_WINDOW, REFRESH_TEST, refreshed_vcs[s]);
      if (real'(fresh) < window / real'(REFRESH_TEST + REFRESH_SLACK) - 1.0
          || real'(fresh) > window / real'(REFRESH_TEST) + 1.0) begin
        fail($sformatf("d: sublink %0d sends %0d refresh flits in %0d link cycles at an interval of %0d",
                       s, fresh, REFRESH_WINDOW, REFRESH_TEST));
      end
      if (refreshed_vcs[s] != 16'hFFFF) begin
        fail($sformatf("d: refresh flits of sublink %0d carry only the counts of VCs %04h", s, refreshed_vcs[s]));
      end
    end

    // no refresh, and counts sent only where buffers are freed
    register_write(ADDRESS_REFRESH_INTERVAL, 32'h0000_FFFF);
    link_cycles(200);
    for (int busy = 3; busy >= 0; busy -= 3) begin
      fresh_mark = fresh_controls;
      peer_settings.source_limit[busy] = peer.source_id[busy] + 200;
      wait_delivered("phase d");
      link_cycles(200);
      for (int s = 0; s < 4; s++) begin
        fresh = fresh_controls[s] - fresh_mark[s];
        $display("  d: partner data on sublink %0d: %0d control flits with new counts on sublink %0d",
                 busy, fresh, s);
        if ((s == busy) == (fresh == 0)) begin
          fail($sformatf("d: %0d control flits with new counts on sublink %0d, partner data on sublink %0d",
                         fresh, s, busy));
        end
      end
    end
    register_write(ADDRESS_REFRESH_INTERVAL, RESET_REFRESH_INTERVAL);
    drain("phase d");

    // Phase e repeats the timer trials of phase a on each sublink of four,
    // from four neighbouring values of oldest.
    reset_block();
    register_write(ADDRESS_REPLAY_TIMEOUT, 32'd16);
    open_link(MODE_FOUR);
    for (int s = 0; s < 4; s++) begin
      timer_trials(s, 4, $sformatf("e, sublink %0d", s));
    end
    drain("phase e");
  endtask

  // One switch flit at a time on sublink s, whose ACK the partner keeps
  // from the block until the replay timer has fired, later in each trial.
  // A stale copy written just after the ACK is taken leaves no later than
  // one already in the FIFO, so only copies later than one ACK turnaround
  // are caught.
  task automatic timer_trials(input int s, input int trials, input string where);
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [11:0] seq;
    int          cycles;
    real         latest_ns;

    register_read(count_address(s, COUNT_TIMER_REPLAYS), replays_before);
    latest_ns     = -1000.0;
    watch_sublink = s;
    for (int trial = 0; trial < trials; trial++) begin

      // partner silenced, one switch flit
      seq = peer.expected[s];
      arm_to_dut(0, fault(FAULT_DROP, MATCH_ANY, s, -1, 0, 65535, 1'b0, 0));
      link_cycles(12);
      watch_seq    = seq;
      watch_copies = 0;
      watch_ack_ns = -1.0;
      switch_settings.source_limit[s] = switch_model.source_id[s] + 1;

      cycles = 0;
      while (peer.expected[s] == seq) begin
        link_cycles(1);
        cycles++;
        if (cycles > 300) begin
          fail($sformatf("%s: flit %0d not delivered to the partner", where, seq));
        end
      end

      // ACK released after the timer has fired
      link_cycles(24 + trial);
      disarm_to_dut(0);
      link_cycles(80);

      if (watch_copies < 2) begin
        fail($sformatf("%s: flit %0d sent %0d times, no timer copy before its ACK", where, seq, watch_copies));
      end
      if (watch_ack_ns < 0.0) begin
        fail($sformatf("%s: no ACK of flit %0d reached the block", where, seq));
      end
      if (watch_last_ns > watch_ack_ns + real'(TURNAROUND_LIMIT_NS)) begin
        fail($sformatf("%s: copy of flit %0d sent %0.3f ns after its ACK reached the block", where, seq,
                       watch_last_ns - watch_ack_ns));
      end
      if (watch_last_ns - watch_ack_ns > latest_ns) begin
        latest_ns = watch_last_ns - watch_ack_ns;
      end
      register_expect(ADDRESS_TX_SEQ + 16'(4 * s), {4'd0, seq + 12'd1, 4'd0, seq + 12'd1},
                      $sformatf("%s: TX_SEQ[%0d] after the ACK", where, s));
    end
    register_read(count_address(s, COUNT_TIMER_REPLAYS), replays_after);
    $display("  %s: %0d timer replays in %0d trials, last copy %0.3f ns after the ACK at the latest", where,
             replays_after - replays_before, trials, latest_ns);
    if (replays_after - replays_before < trials) begin
      fail($sformatf("%s: fewer timer replays than trials", where));
    end
  endtask

  // ==========================================================================
  // Run: stale flits
  // ==========================================================================

  task automatic run_stale_flits();
    link_flit_t  held;
    logic [7:0]  peer_first;
    logic [7:0]  block_first;
    logic [31:0] discarded_before;
    logic [31:0] discarded_after;
    logic [31:0] status;
    logic [7:0]  tag;
    int          held_mark;
    int          released;
    int unsigned delivered;

    // Phase a keeps back the partner's last init acknowledge and its first
    // data flit, and delivers both just after a link reset of the block.
    reset_block();
    arm_to_dut(0, fault(FAULT_HOLD, MATCH_INIT_ACK, 0, -1, 0, 65535, 1'b0, 0));
    open_link(MODE_ONE);
    disarm_to_dut(0);
    held        = newest_held_to_dut();
    peer_first  = peer.tag[0];
    block_first = block_tag[0];
    if (peer.to_dut_held == 0 || held.kind != KIND_INIT_ACK || held.payload[7:0] != peer_first
        || held.payload[15:8] != block_first) begin
      fail("a: the partner's last init acknowledge was not held");
    end

    // first data flit held
    held_mark = peer.to_dut_held;
    arm_to_dut(0, fault(FAULT_HOLD, MATCH_DATA, 0, -1, 0, 1, 1'b0, 0));
    peer_settings.source_limit[0] = peer.source_id[0] + 1;
    wait_held(held_mark, 1'b1, "a: partner data flit");
    register_read(count_address(0, COUNT_RX_DISCARDED), discarded_before);

    // link reset, then the held flits
    check_calendar   = 1'b0;
    check_continuity = 1'b0;
    link_reset();
    wait_block_init(0, block_first, "a: link reset");
    watch_answer(0);
    released = peer.to_dut_released;
    arm_to_dut(0, fault(FAULT_RELEASE, MATCH_ANY, 0, -1, 0, 2, 1'b0, 0));
    wait_link_up("phase a");
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;

    if (peer.to_dut_released - released != 2) begin
      fail("a: held flits not released");
    end
    if (!answer_seen[0] || answer_echo[0] != peer.tag[0] || peer.tag[0] == peer_first) begin
      fail($sformatf("a: first answer after the reset echoes %02h, partner tag %02h, held tag %02h",
                     answer_echo[0], peer.tag[0], peer_first));
    end
    register_read(count_address(0, COUNT_RX_DISCARDED), discarded_after);
    if (discarded_after - discarded_before < 2) begin
      fail($sformatf("a: %0d flits discarded across the reset", discarded_after - discarded_before));
    end

    // two flits of the partner's new life
    delivered = switch_model.rx_total[0];
    peer_settings.source_limit[0] = peer.source_id[0] + 2;
    wait_delivered("phase a");
    if (switch_model.rx_total[0] - delivered != 2) begin
      fail($sformatf("a: %0d flits delivered, the partner's two new flits expected",
                     switch_model.rx_total[0] - delivered));
    end
    $display("  a: held init acknowledge (tag %02h, echo %02h) and data flit discarded in INIT at tag %02h",
             peer_first, block_first, block_tag[0]);
    drain("phase a");

    // Phase b keeps back an init acknowledge across three CTRL restarts
    // and delivers it while the block waits in INIT after a fourth.
    // The held echo is four restarts old rather than 255, so the tag
    // register never wraps around onto it.
    reset_block();
    arm_to_dut(0, fault(FAULT_HOLD, MATCH_INIT_ACK, 0, -1, 0, 65535, 1'b0, 0));
    open_link(MODE_ONE);
    disarm_to_dut(0);
    held        = newest_held_to_dut();
    block_first = block_tag[0];
    if (held.kind != KIND_INIT_ACK || held.payload[15:8] != block_first) begin
      fail("b: the partner's last init acknowledge was not held");
    end
    for (int k = 0; k < 3; k++) begin
      restart_by_ctrl("phase b");
    end

    // fourth restart with the partner cut off, then the held flit
    arm_to_dut(1, fault(FAULT_DROP, MATCH_ANY, 0, -1, 0, 65535, 1'b0, 0));
    check_calendar   = 1'b0;
    check_continuity = 1'b0;
    tag              = block_tag[0];
    register_write(ADDRESS_CTRL, 32'(MODE_ONE));
    wait_block_init(0, tag, "b: fourth restart");
    watch_answer(0);
    released = peer.to_dut_released;
    arm_to_dut(0, fault(FAULT_RELEASE, MATCH_ANY, 0, -1, 0, 1, 1'b0, 0));
    link_cycles(200);
    if (peer.to_dut_released - released != 1) begin
      fail("b: held flit not released");
    end
    register_read(ADDRESS_STATUS, status);
    if (status[1:0] != STATE_INIT || answer_seen[0]) begin
      fail($sformatf("b: STATUS[0] reads %08h after an init acknowledge with echo %02h at tag %02h",
                     status, block_first, block_tag[0]));
    end

    // partner answers
    disarm_to_dut(1);
    wait_link_up("phase b");
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    if (!answer_seen[0] || answer_echo[0] != peer.tag[0]) begin
      fail($sformatf("b: first answer echoes %02h, partner tag %02h", answer_echo[0], peer.tag[0]));
    end
    $display("  b: init acknowledge with echo %02h ignored in INIT at tag %02h", block_first, block_tag[0]);
    drain("phase b");
  endtask

  // ==========================================================================
  // Run: crossed inits
  // ==========================================================================

  // Both scenarios run in one link and then on each sublink of four.
  task automatic run_crossed_inits();
    restart_in_acked(MODE_ONE, 0);
    crossed_lives(MODE_ONE, 0);
    for (int s = 0; s < 4; s++) begin
      restart_in_acked(MODE_FOUR, s);
      crossed_lives(MODE_FOUR, s);
    end
  endtask

  // Phase a restarts the partner's sublink before it has taken a flit of
  // the block, which is then in ACKED.
  task automatic restart_in_acked(input logic [1:0] mode, input int s);
    string      where;
    logic [7:0] peer_first;
    logic [7:0] peer_second;
    logic [7:0] block_first;

    where = $sformatf("a, sublink %0d of %0d", s, sublinks_of(mode));
    reset_block();
    arm_from_dut(0, fault(FAULT_DROP, MATCH_ANY, s, -1, 0, 65535, 1'b0, 0));
    if (mode != MODE_ONE) begin
      register_write(ADDRESS_CTRL, 32'(mode));
    end
    link_mode               = mode;
    peer_settings.link_mode = mode;
    peer_settings.hold      = 1'b0;
    link_cycles(2);
    peer_first = peer.tag[s];
    wait_block_echo(s, peer_first, {where, ": first init"});
    block_first = block_tag[s];

    // partner restart
    peer_settings.restart_tag[s] = peer_settings.restart_tag[s] + 8'd1;
    link_cycles(2);
    peer_second = peer.tag[s];
    wait_block_echo(s, peer_second, {where, ": init of the partner's second life"});
    if (block_tag[s] != block_first) begin
      fail($sformatf("%s: block tag moved from %02h to %02h on an init in ACKED", where, block_first,
                     block_tag[s]));
    end

    // partner hears the block
    disarm_from_dut(0);
    wait_link_up(where);
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    $display("  %s: block in ACKED took partner tag %02h after %02h", where, peer_second, peer_first);
    drain(where);
  endtask

  // Phase b holds the partner's first init across two link resets of the
  // block and the block's first init after them, so that both ends meet in
  // ACKED holding tags of each other's earlier lives. In four sublinks the
  // partner may send a single init before it hears the block.
  task automatic crossed_lives(input logic [1:0] mode, input int s);
    string      where;
    link_flit_t held;
    logic [7:0] peer_first;
    logic [7:0] peer_second;
    logic [7:0] block_first;
    logic [7:0] block_second;
    logic [7:0] block_third;
    int         held_mark;
    int         cycles;

    where = $sformatf("b, sublink %0d of %0d", s, sublinks_of(mode));
    reset_block();
    held_mark = peer.to_dut_held;
    arm_to_dut(0, fault(FAULT_HOLD, MATCH_INIT, s, -1, 0, 1, 1'b0, 0));
    open_link(mode);
    disarm_to_dut(0);
    held        = newest_held_to_dut();
    peer_first  = peer.tag[s];
    block_first = block_tag[s];
    if (peer.to_dut_held != held_mark + 1 || held.kind != KIND_INIT || held.payload[7:0] != peer_first) begin
      fail($sformatf("%s: the partner's first init was not held", where));
    end

    // two link resets, the partner hearing nothing on the sublink
    held_mark = peer.from_dut_held;
    arm_from_dut(0, fault(FAULT_HOLD, MATCH_INIT, s, -1, 0, 1, 1'b0, 0));
    arm_from_dut(1, fault(FAULT_DROP, MATCH_ANY, s, -1, 0, 65535, 1'b0, 0));
    check_calendar   = 1'b0;
    check_continuity = 1'b0;
    link_reset();
    wait_held(held_mark, 1'b0, {where, ": first init after the first link reset"});
    block_second = newest_held_from_dut().payload[7:0];
    link_reset();
    wait_block_init(s, block_second, {where, ": second link reset"});
    block_third = block_tag[s];

    // held init of the partner
    arm_to_dut(0, fault(FAULT_RELEASE, MATCH_ANY, s, -1, 0, 1, 1'b0, 0));
    wait_block_echo(s, peer_first, {where, ": the partner's held init"});
    if (block_tag[s] != block_third || block_third == block_second) begin
      fail($sformatf("%s: block tags %02h, %02h and %02h over two link resets", where, block_first,
                     block_second, block_tag[s]));
    end
    link_cycles(20);

    // held init of the block
    arm_from_dut(0, fault(FAULT_RELEASE, MATCH_ANY, s, -1, 0, 1, 1'b0, 0));
    cycles = 0;
    while (peer.tag[s] == peer_first || peer.state[s] != STATE_ACKED) begin
      link_cycles(1);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("%s: partner did not restart on the held init", where));
      end
    end
    peer_second = peer.tag[s];
    if (peer.peer_tag[s] != block_second) begin
      fail($sformatf("%s: partner took tag %02h, the held init has %02h", where, peer.peer_tag[s], block_second));
    end
    wait_block_echo(s, peer_second, {where, ": init acknowledge of the partner's second life"});

    // partner hears the block again
    disarm_from_dut(1);
    wait_link_up(where);
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    if (peer.peer_tag[s] != block_third) begin
      fail($sformatf("%s: partner runs with block tag %02h, %02h expected", where, peer.peer_tag[s], block_third));
    end
    $display("  %s: block %02h took partner tag %02h in ACKED, and both ends reached RUN", where, block_third,
             peer_second);
    drain(where);
  endtask

  // ==========================================================================
  // Run: legal ranges
  // ==========================================================================

  task automatic run_legal_ranges();
    int          fresh_mark [4];
    int          fresh;
    real         window;
    logic [31:0] replays;

    // Phase a refuses a zero REFRESH_INTERVAL, after which the refresh
    // flits of four idle sublinks go on at the interval written before.
    start_block(MODE_FOUR);
    check_range(ADDRESS_REFRESH_INTERVAL, 32'(REFRESH_TEST), "a: REFRESH_INTERVAL");
    register_write(ADDRESS_REFRESH_INTERVAL, 32'(REFRESH_TEST));
    register_refused(1'b1, ADDRESS_REFRESH_INTERVAL, 32'h0000_0000, "REFRESH_INTERVAL 0");
    link_cycles(200);
    fresh_mark = fresh_controls;
    link_cycles(RANGE_WINDOW);
    window = real'(RANGE_WINDOW) * link_period_ns / core_period_ns;
    for (int s = 0; s < 4; s++) begin
      fresh = fresh_controls[s] - fresh_mark[s];
      $display("  a: sublink %0d: %0d refresh flits in %0d link cycles after a refused zero interval", s,
               fresh, RANGE_WINDOW);
      if (real'(fresh) < window / real'(REFRESH_TEST + REFRESH_SLACK) - 1.0) begin
        fail($sformatf("a: sublink %0d sends %0d refresh flits in %0d link cycles after a refused zero interval",
                       s, fresh, RANGE_WINDOW));
      end
    end
    register_write(ADDRESS_REFRESH_INTERVAL, RESET_REFRESH_INTERVAL);
    check_restarts(4'h0, "phase a");

    // Phase b refuses a zero REPLAY_TIMEOUT, after which the timer still
    // rewinds a sublink whose partner has fallen silent.
    check_range(ADDRESS_REPLAY_TIMEOUT, 32'd100, "b: REPLAY_TIMEOUT");
    register_write(ADDRESS_REPLAY_TIMEOUT, 32'd100);
    register_refused(1'b1, ADDRESS_REPLAY_TIMEOUT, 32'h0000_0000, "REPLAY_TIMEOUT 0");
    switch_traffic(4'hF, 16'hFFFF);
    link_cycles(200);
    register_write(count_address(3, COUNT_TIMER_REPLAYS), 32'd0);
    peer_settings.silent = 4'b1000;
    core_cycles(450);
    register_read(count_address(3, COUNT_TIMER_REPLAYS), replays);
    $display("  b: %0d timer replays of a silent sublink after a refused zero timeout", replays);
    if (replays < 2) begin
      fail($sformatf("b: %0d timer replays of a silent sublink after a refused zero timeout", replays));
    end
    peer_settings.silent = 4'h0;
    drain("phase b");
    register_write(ADDRESS_REPLAY_TIMEOUT, RESET_REPLAY_TIMEOUT);
    check_restarts(4'h0, "phase b");

    // Phase c loses a flit at the shortest timeouts in every link mode,
    // on an idle link and then beside full-rate traffic on the other
    // sublinks.
    for (int mode = 0; mode < 3; mode++) begin
      start_block(2'(mode));
      for (int timeout = 1; timeout <= 3; timeout++) begin
        register_write(ADDRESS_REPLAY_TIMEOUT, 32'(timeout));
        lost_flit(timeout, (timeout - 1) % sublinks_of(link_mode), 1'b0);
        if (link_mode != MODE_ONE) begin
          lost_flit(timeout, (timeout + 1) % sublinks_of(link_mode), 1'b1);
        end
      end
      register_write(ADDRESS_REPLAY_TIMEOUT, RESET_REPLAY_TIMEOUT);
      register_expect(ADDRESS_REPLAY_TIMEOUT, RESET_REPLAY_TIMEOUT, "c: REPLAY_TIMEOUT restored");
      check_restarts(4'h0, $sformatf("c in %0d sublinks", sublinks_of(link_mode)));
    end
  endtask

  // A zero field is refused and leaves the register at kept, and both
  // ends of the range are taken.
  task automatic check_range(input logic [15:0] address, input logic [31:0] kept, input string what);
    register_write(address, kept);
    register_refused(1'b1, address, 32'h0000_0000, {what, " 0"});
    register_refused(1'b1, address, 32'hFFFF_0000, {what, " field 0"});
    register_expect(address, kept, {what, " after illegal writes"});
    register_write(address, 32'h0000_0001);
    register_expect(address, 32'h0000_0001, {what, " at 1"});
    register_write(address, 32'h0000_FFFF);
    register_expect(address, 32'h0000_FFFF, {what, " at 65535"});
  endtask

  // Four switch flits on sublink s, of which the first is lost on its way
  // to the partner. All four must reach the partner in order within
  // RECOVERY_LIMIT link cycles. With busy set, the other sublinks stream
  // at full rate meanwhile and must keep delivering.
  task automatic lost_flit(input int timeout, input int s, input bit busy);
    string       where;
    logic [3:0]  others;
    int unsigned others_mark [4];
    int unsigned flits;
    int unsigned target;
    int unsigned delivered;
    int          drops;
    int          cycles;

    where = $sformatf("c: REPLAY_TIMEOUT %0d, sublink %0d of %0d", timeout, s, sublinks_of(link_mode));
    if (busy) begin
      where = {where, " beside traffic"};
    end
    others = 4'h0;
    for (int r = 0; r < sublinks_of(link_mode); r++) begin
      others[r] = busy && r != s;
    end
    switch_traffic(others, 16'hFFFF);
    link_cycles(busy ? 300 : 20);

    // first of four flits lost
    others_mark = reference.tx_stream.delivered;
    drops       = peer.from_dut_drop_hits[s];
    delivered   = reference.tx_stream.delivered[s];
    target      = switch_model.source_id[s] + 4;
    arm_from_dut(0, fault(FAULT_DROP, MATCH_DATA, s, -1, 0, 1, 1'b0, 0));
    switch_settings.source_limit[s] = target;
    cycles = 0;
    while (reference.tx_stream.consumed[s] < target) begin
      link_cycles(1);
      cycles++;
      if (cycles > RECOVERY_LIMIT) begin
        fail($sformatf("%s: %0d of 4 flits delivered in %0d link cycles, the first lost on the link", where,
                       reference.tx_stream.delivered[s] - delivered, RECOVERY_LIMIT));
      end
    end
    if (peer.from_dut_drop_hits[s] - drops != 1) begin
      fail($sformatf("%s: %0d flits lost, one expected", where, peer.from_dut_drop_hits[s] - drops));
    end
    if (reference.tx_stream.delivered[s] - delivered != 4) begin
      fail($sformatf("%s: %0d of 4 flits delivered", where, reference.tx_stream.delivered[s] - delivered));
    end

    // traffic of the other sublinks
    if (busy) begin
      link_cycles(RANGE_WINDOW);
      for (int r = 0; r < 4; r++) begin
        if (others[r]) begin
          flits = reference.tx_stream.delivered[r] - others_mark[r];
          $display("  %s: sublink %0d delivers %0d flits per 1000 link cycles", where, r,
                   rate(flits, cycles + RANGE_WINDOW));
          if (rate(flits, cycles + RANGE_WINDOW) < BUSY_MINIMUM) begin
            fail($sformatf("%s: sublink %0d delivers %0d flits in %0d link cycles", where, r, flits,
                           cycles + RANGE_WINDOW));
          end
        end
      end
    end
    $display("  %s: lost flit and three more delivered in %0d link cycles", where, cycles);
    drain(where);
  endtask

  // ==========================================================================
  // Run: edge cycles
  // ==========================================================================

  // Slots of the block after a reset. Once a sublink has sent a flit, every
  // slot of it carries one, and the slots follow the calendar.
  logic       slot_check = 1'b0;
  string      slot_where = "";
  logic [1:0] slot_mode  = MODE_ONE;
  logic [3:0] slot_sent  = 4'h0;
  int         slot_owner = -1;
  int         slot_flits = 0;
  real        first_flit_ns [4];

  always @(posedge link_clk) begin
    if (slot_check) begin
      if (slot_owner >= 0) begin
        slot_owner = (slot_owner + 1) % sublinks_of(slot_mode);
      end
      if (pcs_tx_valid) begin
        if (slot_owner >= 0 && int'(pcs_tx_sublink) != slot_owner) begin
          fail($sformatf("a, %s: slot of sublink %0d where the calendar gives sublink %0d", slot_where,
                         pcs_tx_sublink, slot_owner));
        end
        if (!slot_sent[pcs_tx_sublink]) begin
          first_flit_ns[pcs_tx_sublink] = $realtime;
        end
        slot_owner            = int'(pcs_tx_sublink);
        slot_sent[slot_owner] = 1'b1;
        slot_flits++;
      end else if (slot_owner >= 0 && slot_sent[slot_owner]) begin
        fail($sformatf("a, %s: pcs_tx_valid low in a slot of sublink %0d, %0.3f ns after its first flit",
                       slot_where, slot_owner, $realtime - first_flit_ns[slot_owner]));
      end
    end
  end

  // core edge times, from which the phase of a link edge is taken
  real core_edge_ns = 0.0;

  always @(posedge core_clk) begin
    core_edge_ns = $realtime;
  end

  // switch flits at the port, per sublink and VC
  int unsigned port_sent [4][16];

  initial begin
    for (int s = 0; s < 4; s++) begin
      for (int v = 0; v < 16; v++) begin
        port_sent[s][v] = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (armed && sw_tx_valid) begin
      port_sent[sw_tx_sublink][sw_tx_vc]++;
    end
  end

  task automatic run_edge_cycles();
    slot_gaps();
    parting_flits();
    ctrl_meets_switch();
    failed_requests();
  endtask

  // Called at a falling link edge once the block's reset has acted and
  // while it is still held.
  task automatic watch_slots(input logic [1:0] mode, input string where);
    if (pcs_tx_valid) begin
      fail($sformatf("a, %s: pcs_tx_valid high with the block in reset", where));
    end
    slot_where = where;
    slot_mode  = mode;
    slot_sent  = 4'h0;
    slot_owner = -1;
    slot_flits = 0;
    slot_check = 1'b1;
  endtask

  task automatic end_slot_watch(input string where);
    slot_check = 1'b0;
    for (int s = 0; s < sublinks_of(slot_mode); s++) begin
      if (!slot_sent[s]) begin
        fail($sformatf("a, %s: sublink %0d sent no flit after the reset", where, s));
      end
    end
    $display("  a, %s: %0d flits in %0d sublinks, none missing after a sublink's first", where, slot_flits,
             sublinks_of(slot_mode));
  endtask

  task automatic link_running(input string where);
    wait_link_up(where);
    link_cycles(100);
    end_slot_watch(where);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    mark_restarts();
  endtask

  // Phase a watches the slots from each reset until the link runs, in one
  // link after resets of every domain, of core_clk alone and of link_clk
  // alone, then in two and four sublinks after a link reset.
  task automatic slot_gaps();
    check_calendar     = 1'b0;
    check_continuity   = 1'b0;
    core_rst_n         = 1'b0;
    link_rst_n         = 1'b0;
    cfg_rst_n          = 1'b0;
    peer_settings.hold = 1'b1;
    #50.0;
    core_rst_n              = 1'b1;
    link_rst_n              = 1'b1;
    cfg_rst_n               = 1'b1;
    rx_buffers              = int'(RESET_RX_BUFFERS);
    link_mode               = MODE_ONE;
    peer_settings.link_mode = MODE_ONE;
    @(negedge link_clk);
    watch_slots(MODE_ONE, "reset of every domain");
    peer_settings.hold = 1'b0;
    link_running("reset of every domain");

    // core reset alone
    check_calendar   = 1'b0;
    check_continuity = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    @(negedge link_clk);
    watch_slots(MODE_ONE, "core reset");
    link_running("core reset");

    // link reset alone
    check_calendar   = 1'b0;
    check_continuity = 1'b0;
    link_reset();
    @(negedge link_clk);
    watch_slots(MODE_ONE, "link reset");
    link_running("link reset");

    // two and four sublinks, whose slots may stay empty until their first flit
    for (int mode = MODE_TWO; mode <= MODE_FOUR; mode++) begin
      set_mode(2'(mode));
      check_calendar   = 1'b0;
      check_continuity = 1'b0;
      link_reset();
      @(negedge link_clk);
      watch_slots(2'(mode), $sformatf("link reset in %0d sublinks", sublinks_of(2'(mode))));
      link_running($sformatf("link reset in %0d sublinks", sublinks_of(2'(mode))));
    end
    check_restarts(4'h0, "phase a");
  endtask

  // Waits until the falling link edge before the rising one that lies
  // nearest to phase / phases of a core cycle after a core edge, and
  // returns that distance.
  task automatic wait_link_phase(input int phase, input int phases, output real offset_ns);
    real target;
    real offset;
    real distance;
    real best;
    int  best_k;

    @(posedge link_clk);
    target = core_period_ns * real'(phase) / real'(phases);
    best   = core_period_ns;
    best_k = 1;
    for (int k = 1; k <= phases + 1; k++) begin
      offset = $realtime - core_edge_ns + real'(k) * link_period_ns;
      while (offset >= core_period_ns) begin
        offset -= core_period_ns;
      end
      distance = offset > target ? offset - target : target - offset;
      if (core_period_ns - distance < distance) begin
        distance = core_period_ns - distance;
      end
      if (distance < best) begin
        best      = distance;
        best_k    = k;
        offset_ns = offset;
      end
    end
    link_cycles(best_k - 1);
    @(negedge link_clk);
  endtask

  // The partner sends a parting flit on sublink 0 of one link and then
  // restarts the sublink, with gap idle link cycles between the two flits.
  // The ignored ACK or the NACK's rewind must count once.
  task automatic parting_trial(input bit nack, input int gap, input int phase, output real offset_ns);
    string       what;
    int          counter;
    logic [31:0] first;
    logic [31:0] last;
    int          cycles;

    what    = nack ? "NACK_REPLAYS" : "ACKS_IGNORED";
    counter = nack ? COUNT_NACK_REPLAYS : COUNT_ACKS_IGNORED;
    register_read(count_address(0, counter), first);
    mark_restarts();
    check_calendar   = 1'b0;
    check_continuity = 1'b0;

    wait_link_phase(phase, PARTING_PHASES, offset_ns);
    peer_settings.parting_nack = nack;
    peer_settings.parting_gap  = 2'(gap);
    peer_settings.parting_tag  = peer_settings.parting_tag + 8'd1;
    cycles = 0;
    while (peer.restarts[0] == restarts_mark[0]) begin
      link_cycles(1);
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("b: partner sent no parting flit for %s", what));
      end
    end
    link_cycles(20);
    wait_link_up("phase b");
    link_cycles(8);
    check_calendar   = 1'b1;
    check_continuity = 1'b1;
    check_restarts(4'h1, "phase b");

    register_read(count_address(0, counter), last);
    if (last - first != 1) begin
      fail($sformatf("b: %s moved by %0d for a parting flit %0.3f ns after a core edge, followed by an init %0s",
                     what, last - first, offset_ns,
                     gap == 0 ? "in the next link cycle" : $sformatf("after %0d idle link cycles", gap)));
    end
  endtask

  // Phase b sends parting flits in one link, first with an ignored ACK and
  // then with a NACK of a new epoch, each followed at once by the partner's
  // init at every link edge phase. Two more trials of each leave one idle
  // link cycle between the two flits.
  task automatic parting_flits();
    real offset_ns;

    set_mode(MODE_ONE);
    for (int nack = 0; nack < 2; nack++) begin
      for (int phase = 0; phase < PARTING_PHASES; phase++) begin
        parting_trial(nack[0], 0, phase, offset_ns);
      end
      for (int phase = 0; phase < 2; phase++) begin
        parting_trial(nack[0], 1, 3 * phase + 1, offset_ns);
      end
      $display("  b: %s moved by one for each of %0d parting flits, %0d of them followed at once by an init",
               nack ? "NACK_REPLAYS" : "ACKS_IGNORED", PARTING_PHASES + 2, PARTING_PHASES);
    end
  endtask

  // Phase c restarts every sublink by CTRL writes of the same mode while the
  // switch sends at full rate on every sublink, with four core cycles from
  // its send decision to the port. Every flit at the port must then be
  // counted in the tx-sent bank of its sublink and VC or in TX_DISCARDED of
  // its sublink.
  task automatic ctrl_meets_switch();
    switch_settings.send_stages = 2'd3;
    for (int mode = MODE_ONE; mode <= MODE_FOUR; mode++) begin
      ctrl_writes_counted(2'(mode));
    end
    switch_settings.send_stages = 2'd0;
  endtask

  task automatic ctrl_writes_counted(input logic [1:0] mode);
    string       where;
    logic [31:0] banked_before    [4][16];
    logic [31:0] discarded_before [4];
    int unsigned sent_before      [4][16];
    logic [31:0] data;
    logic [3:0]  active;
    int          falls            [4];
    int          cycles;
    bit          fallen;
    int unsigned sent;
    int unsigned banked;
    int unsigned discarded;

    where  = $sformatf("c, %0d sublinks", sublinks_of(mode));
    active = 4'((1 << sublinks_of(mode)) - 1);
    if (mode != link_mode) begin
      set_mode(mode);
    end
    mark_restarts();

    // counts before
    for (int s = 0; s < sublinks_of(mode); s++) begin
      for (int v = 0; v < 16; v++) begin
        if (SENDING_VCS[v]) begin
          register_read(bank_address(BANK_TX_SENT, s, v), banked_before[s][v]);
          sent_before[s][v] = port_sent[s][v];
        end
      end
      register_read(count_address(s, COUNT_TX_DISCARDED), discarded_before[s]);
    end

    // CTRL writes under full-rate traffic
    switch_traffic(active, SENDING_VCS);
    link_cycles(300);
    for (int w = 0; w < CTRL_WRITES; w++) begin
      for (int s = 0; s < 4; s++) begin
        falls[s] = switch_model.ready_falls[s];
      end
      check_calendar   = 1'b0;
      check_continuity = 1'b0;
      register_write(ADDRESS_CTRL, 32'(mode));
      cycles = 0;
      do begin
        core_cycles(1);
        cycles++;
        fallen = 1'b1;
        for (int s = 0; s < sublinks_of(mode); s++) begin
          fallen &= switch_model.ready_falls[s] != falls[s];
        end
        if (cycles > 400) begin
          fail($sformatf("%s: sw_tx_ready did not fall on every sublink after a CTRL write", where));
        end
      end while (!fallen);
      wait_link_up(where);
      link_cycles(8);
      check_calendar   = 1'b1;
      check_continuity = 1'b1;
      link_cycles(200 + 37 * w);
    end
    drain(where);

    // counts after
    for (int s = 0; s < sublinks_of(mode); s++) begin
      sent   = 0;
      banked = 0;
      for (int v = 0; v < 16; v++) begin
        if (SENDING_VCS[v]) begin
          register_read(bank_address(BANK_TX_SENT, s, v), data);
          if (data - banked_before[s][v] > port_sent[s][v] - sent_before[s][v]) begin
            fail($sformatf("%s: BANK[1][%0d][%0d] moved by %0d with %0d flits sent", where, s, v,
                           data - banked_before[s][v], port_sent[s][v] - sent_before[s][v]));
          end
          sent   += port_sent[s][v] - sent_before[s][v];
          banked += data - banked_before[s][v];
        end
      end
      register_read(count_address(s, COUNT_TX_DISCARDED), data);
      discarded = data - discarded_before[s];
      $display("  %s: sublink %0d sent %0d flits, %0d counted in BANK[1] and %0d in TX_DISCARDED", where, s,
               sent, banked, discarded);
      if (banked + discarded != sent) begin
        fail($sformatf("%s: sublink %0d sent %0d flits across %0d CTRL writes, %0d counted in BANK[1] and %0d in TX_DISCARDED",
                       where, s, sent, CTRL_WRITES, banked, discarded));
      end
      if (switch_model.ready_falls[s] - falls_mark[s] != CTRL_WRITES) begin
        fail($sformatf("%s: sublink %0d restarted %0d times for %0d CTRL writes", where, s,
                       switch_model.ready_falls[s] - falls_mark[s], CTRL_WRITES));
      end
    end
    mark_restarts();
  endtask

  // Phase d raises a request that fails at the core side, and core_rst_n
  // falls as its answer crosses back to cfg_clk, one ns later in each trial
  // and held for 4 to 29 core cycles. The request must end with reg_err and
  // no effect, and a read with zero data. The partner is held, as every
  // core reset returns the block to one link.
  task automatic failed_requests();
    check_calendar          = 1'b0;
    check_continuity        = 1'b0;
    check_nack              = 1'b0;
    peer_settings.hold      = 1'b1;
    link_mode               = MODE_ONE;
    peer_settings.link_mode = MODE_ONE;
    failed_request_trials(1'b0, ADDRESS_UNMAPPED, 32'd0, ADDRESS_ID, RESET_ID, "unmapped read");
    failed_request_trials(1'b1, ADDRESS_CTRL, 32'h0000_0003, ADDRESS_CTRL, 32'd0, "LINK_MODE 3");
    failed_request_trials(1'b1, ADDRESS_RX_BUFFERS, 32'd0, ADDRESS_RX_BUFFERS, RESET_RX_BUFFERS, "RX_BUFFERS 0");
    failed_request_trials(1'b1, ADDRESS_ID, 32'h0000_0000, ADDRESS_ID, RESET_ID, "write of ID");
  endtask

  // After each trial the port is read at check_address until the core side
  // answers again, which must give the reset value.
  task automatic failed_request_trials(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                       input logic [15:0] check_address, input logic [31:0] expected,
                                       input string what);
    logic [31:0] rdata;
    bit          err;
    int          hold;
    int          tries;

    for (int fall_ns = CUT_FIRST_NS; fall_ns <= CUT_LAST_NS; fall_ns++) begin
      hold = 4 + 7 * (fall_ns - CUT_FIRST_NS) % 27;
      fork
        registers.access(write, address, wdata, rdata, err);
        begin
          @(posedge reg_req);
          #(real'(fall_ns));
          core_rst_n = 1'b0;
          core_cycles(hold);
          core_rst_n = 1'b1;
        end
      join
      if (!err || rdata !== 32'd0) begin
        fail($sformatf("d: %s of %04h with core_rst_n low %0d ns after reg_req for %0d core cycles: error %0b, data %08h",
                       what, address, fall_ns, hold, err, rdata));
      end

      tries = 0;
      do begin
        registers.access(1'b0, check_address, 32'd0, rdata, err);
        tries++;
        if (tries > 40) begin
          fail($sformatf("d: no register access taken after a core reset %0d ns after reg_req", fall_ns));
        end
      end while (err);
      if (rdata !== expected) begin
        fail($sformatf("d: %04h reads %08h after %s met a core reset %0d ns after reg_req, %08h expected",
                       check_address, rdata, what, fall_ns, expected));
      end
    end
    $display("  d: %s failed with core_rst_n falling %0d to %0d ns after reg_req", what, CUT_FIRST_NS,
             CUT_LAST_NS);
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, core_clk %0.4f ns", test_name, core_period_ns);
    case (test_name)
      "workload":          begin watchdog_ns = 40000.0; run_workload();          end
      "ack_turnaround":    begin watchdog_ns = 30000.0; run_ack_turnaround();    end
      "link_modes":        begin watchdog_ns = 40000.0; run_link_modes();        end
      "errors":            begin watchdog_ns = 40000.0; run_errors();            end
      "silent_peer":       begin watchdog_ns = 40000.0; run_silent_peer();       end
      "alternating":       begin watchdog_ns = 30000.0; run_alternating();       end
      "resets":            begin watchdog_ns = 180000.0; run_resets(); run_edge_cycles(); end
      "registers":         begin watchdog_ns = 60000.0; run_registers();         end
      "review":            begin watchdog_ns = 50000.0; run_review();            end
      "timer_and_credits": begin watchdog_ns = 90000.0; run_timer_and_credits(); run_legal_ranges(); end
      "stale_flits":       begin watchdog_ns = 20000.0; run_stale_flits();       end
      "crossed_inits":     begin watchdog_ns = 60000.0; run_crossed_inits();     end
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    $display("  partner: %0d restarts, %0d bad CRCs, %0d gaps, %0d NACK and %0d timer replays, %0d flits discarded",
             peer.restarts.sum(), peer.crc_errors.sum(), peer.seq_gaps.sum(), peer.nack_replays.sum(),
             peer.timer_replays.sum(), peer.discarded.sum());
    $display("  %0d tx and %0d rx flits delivered, %0d and %0d lost across restarts, %0d register accesses",
             reference.tx_stream.delivered.sum(), reference.rx_stream.delivered.sum(),
             reference.tx_stream.lost.sum(), reference.rx_stream.lost.sum(), registers.accesses);
    $display("BENCH PASS");
    $finish;
  end
endmodule
