// ============================================================================
// llr_stream_checker.sv : in-order payload stream of one direction
// ============================================================================

module llr_stream_checker
  import llr_model_pkg::*;
#(
  parameter bit DIRECTION = DIRECTION_TX
) (
  input logic         source_clk,
  input logic         source_valid,
  input logic [1:0]   source_sublink,
  input logic [3:0]   source_vc,
  input logic [31:0]  source_id,
  input logic [3:0]   source_restart,
  input logic         sink_clk,
  input logic         sink_valid,
  input logic [1:0]   sink_sublink,
  input logic [3:0]   sink_vc,
  input logic [431:0] sink_payload
);

  localparam int RECORDS = 4096;

  // ==========================================================================
  // Records
  // ==========================================================================

  // A flit is recorded with the restart generation of its sublink. The sink
  // may skip a flit only when its sublink has restarted since it was sent.
  int unsigned produced          [4];
  int unsigned consumed          [4];
  int unsigned generation        [4];
  int unsigned delivered         [4];
  int unsigned lost              [4];
  int unsigned record_generation [4][RECORDS];
  logic [3:0]  record_vc         [4][RECORDS];

  initial begin
    for (int s = 0; s < 4; s++) begin
      produced[s]   = 0;
      consumed[s]   = 0;
      generation[s] = 0;
      delivered[s]  = 0;
      lost[s]       = 0;
    end
  end

  function automatic bit settled(input int s);
    return produced[s] == consumed[s]
        || record_generation[s][(produced[s] - 1) % RECORDS] < generation[s];
  endfunction

  function automatic int unsigned outstanding(input int s);
    return produced[s] - consumed[s];
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  always @(posedge source_clk) begin
    int s;
    for (int r = 0; r < 4; r++) begin
      if (source_restart[r]) begin
        generation[r] = generation[r] + 1;
      end
    end
    if (source_valid) begin
      s = int'(source_sublink);
      if (source_id != produced[s]) begin
        $error("%0.3f ns: %s stream sublink %0d: flit %0d sent after %0d", $realtime,
               DIRECTION ? "rx" : "tx", s, source_id, produced[s]);
      end
      if (produced[s] - consumed[s] >= RECORDS) begin
        $error("%0.3f ns: %s stream sublink %0d: %0d flits outstanding", $realtime,
               DIRECTION ? "rx" : "tx", s, produced[s] - consumed[s]);
      end
      record_generation[s][produced[s] % RECORDS] = generation[s];
      record_vc[s][produced[s] % RECORDS]         = source_vc;
      produced[s]                                 = produced[s] + 1;
    end
  end

  // ==========================================================================
  // Sink
  // ==========================================================================

  always @(posedge sink_clk) begin
    int          s;
    int unsigned id;
    logic [3:0]  vc;
    if (sink_valid) begin
      s  = int'(sink_sublink);
      id = sink_payload[31:0];
      vc = record_vc[s][id % RECORDS];
      if (sink_payload[38] != DIRECTION || sink_payload[37:36] != sink_sublink) begin
        $error("%0.3f ns: %s stream sublink %0d: flit of another stream delivered (%0h)",
               $realtime, DIRECTION ? "rx" : "tx", s, sink_payload[38:0]);
      end else if (id < consumed[s]) begin
        $error("%0.3f ns: %s stream sublink %0d: flit %0d delivered again or out of order, %0d expected",
               $realtime, DIRECTION ? "rx" : "tx", s, id, consumed[s]);
      end else if (id >= produced[s]) begin
        $error("%0.3f ns: %s stream sublink %0d: flit %0d delivered but never sent",
               $realtime, DIRECTION ? "rx" : "tx", s, id);
      end else if (sink_vc != vc || sink_payload != payload_of(DIRECTION, sink_sublink, vc, id)) begin
        $error("%0.3f ns: %s stream sublink %0d: flit %0d corrupted (VC %0d, %0d sent)",
               $realtime, DIRECTION ? "rx" : "tx", s, id, sink_vc, vc);
      end else if (id > consumed[s] && record_generation[s][(id - 1) % RECORDS] >= generation[s]) begin
        $error("%0.3f ns: %s stream sublink %0d: flits %0d to %0d lost without a restart",
               $realtime, DIRECTION ? "rx" : "tx", s, consumed[s], id - 1);
      end
      lost[s]      = lost[s] + (id - consumed[s]);
      consumed[s]  = id + 1;
      delivered[s] = delivered[s] + 1;
    end
  end

endmodule
