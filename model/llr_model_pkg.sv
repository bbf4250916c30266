// ============================================================================
// llr_model_pkg.sv : flit format, CRC-32 and sequence arithmetic
// ============================================================================

package llr_model_pkg;

  // ==========================================================================
  // Flit format
  // ==========================================================================

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_CONTROL  = 2'd1;
  localparam logic [1:0] KIND_INIT     = 2'd2;
  localparam logic [1:0] KIND_INIT_ACK = 2'd3;

  localparam logic [1:0] STATE_INIT  = 2'd0;
  localparam logic [1:0] STATE_ACKED = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd3;

  typedef struct packed {
    logic [31:0]  crc;
    logic [8:0]   cr_count;
    logic [3:0]   cr_vc;
    logic [3:0]   epoch;
    logic         nack;
    logic [11:0]  ack;
    logic [11:0]  seq;
    logic [3:0]   vc;
    logic [1:0]   kind;
    logic [431:0] payload;
  } link_flit_t;

  // Payload streams, named by the block's directions
  localparam bit DIRECTION_TX = 1'b0;
  localparam bit DIRECTION_RX = 1'b1;

  // Identifier of a switch flit that must never be delivered
  localparam logic [31:0] JUNK_ID = 32'hFFFF_FFFF;

  // ==========================================================================
  // CRC-32
  // ==========================================================================

  // Reflected IEEE 802.3 polynomial, bits taken from bit 0 upwards, which is
  // byte 0 first and each byte least significant bit first.
  function automatic logic [31:0] flit_crc(input logic [479:0] bits);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 480; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ bits[i]) ? 32'hEDB8_8320 : 32'h0000_0000);
    end
    return ~crc;
  endfunction

  function automatic link_flit_t seal(input link_flit_t flit);
    link_flit_t sealed;
    sealed     = flit;
    sealed.crc = flit_crc(flit[479:0]);
    return sealed;
  endfunction

  function automatic bit crc_good(input link_flit_t flit);
    return flit.crc == flit_crc(flit[479:0]);
  endfunction

  // ==========================================================================
  // Sequence and credit arithmetic
  // ==========================================================================

  function automatic int seq_distance(input logic [11:0] from, input logic [11:0] to);
    logic [11:0] difference;
    difference = to - from;
    return int'(difference);
  endfunction

  function automatic bit seq_ahead(input logic [11:0] expected, input logic [11:0] seq);
    int distance;
    distance = seq_distance(expected, seq);
    return distance >= 1 && distance <= 2047;
  endfunction

  function automatic int limit_distance(input logic [8:0] from, input logic [8:0] to);
    logic [8:0] difference;
    difference = to - from;
    return int'(difference);
  endfunction

  function automatic int sublinks_of(input logic [1:0] link_mode);
    case (link_mode)
      2'd0:    return 1;
      2'd1:    return 2;
      default: return 4;
    endcase
  endfunction

  function automatic int window_of(input logic [1:0] link_mode);
    return 32 * (16 / sublinks_of(link_mode) - 1);
  endfunction

  // ==========================================================================
  // Payloads
  // ==========================================================================

  function automatic logic [63:0] mix(input logic [63:0] state);
    logic [63:0] value;
    value = state + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // The low bits name the flit, and the rest is a hash of the name, so a
  // flipped bit or a mixed-up flit never matches its record.
  function automatic logic [431:0] payload_of(input bit direction, input logic [1:0] sublink,
                                              input logic [3:0] vc, input logic [31:0] id);
    logic [447:0] fill;
    logic [63:0]  state;
    logic [431:0] payload;
    state = {id, 23'd0, direction, sublink, vc, 2'b01};
    for (int word = 0; word < 7; word++) begin
      state                = mix(state);
      fill[64 * word +: 64] = state;
    end
    payload         = fill[431:0];
    payload[31:0]   = id;
    payload[35:32]  = vc;
    payload[37:36]  = sublink;
    payload[38]     = direction;
    return payload;
  endfunction

endpackage
