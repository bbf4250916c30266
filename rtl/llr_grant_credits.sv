// ============================================================================
// llr_grant_credits.sv : credit balances and their grant arbiter
// ============================================================================

module llr_grant_credits #(
  parameter int ENTRIES     = 64,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [8:0]             initial_balance,
  input  logic [ENTRIES-1:0]     clear,
  input  logic [ENTRIES-1:0]     open_now,
  input  logic [ENTRIES-1:0]     open_next,
  input  logic                   add_valid,
  input  logic [INDEX_WIDTH-1:0] add_index,
  input  logic [8:0]             add_amount,
  output logic                   grant_valid,
  output logic [INDEX_WIDTH-1:0] grant_index
);

  // Packed, so that the front end keeps one register per entry and bit
  // under the entry's name, where an unpacked array becomes a memory whose
  // mapped flops are named by word halves.
  logic [0:ENTRIES-1][8:0] balance;
  logic [ENTRIES-1:0]     eligible;
  logic [ENTRIES-1:0]     eligible_next;
  logic [ENTRIES-1:0]     request;
  logic [ENTRIES-1:0]     grant;
  logic                   granted;
  logic [INDEX_WIDTH-1:0] grant_encoded;
  logic [8:0]             add_less;

  function automatic logic [INDEX_WIDTH-1:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | (one_hot[i] ? INDEX_WIDTH'(i) : '0);
    end
    return index;
  endfunction

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // The eligibility mask is registered. The grant of this cycle leaves
  // through grant_valid next cycle and is taken off the balance one cycle
  // after that, so the mask for the next cycle counts both.
  assign request = eligible & open_now;

  llr_grant_arbiter #(
    .WIDTH (ENTRIES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .taken   (1'b1),
    .grant   (grant),
    .granted (granted)
  );

  assign grant_encoded = encode(grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= granted;
    end
    grant_index <= grant_encoded;
  end

  // ==========================================================================
  // Balances
  // ==========================================================================

  // One limit and one grant land per cycle. Each entry forms its own sum,
  // so that no balance passes through a read multiplexer of all entries on
  // its way back; the limit less the grant in flight is formed once.
  assign add_less = add_amount - 9'd1;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic in_flight;
    logic added;
    logic one_left;
    logic two_left;
    logic [8:0] added_sum;
    logic [8:0] granted_sum;

    assign in_flight = grant_valid && grant_index == INDEX_WIDTH'(i);
    assign added     = add_valid && add_index == INDEX_WIDTH'(i);

    // at least one or two credits after the grant in flight
    assign one_left = in_flight ? (balance[i] >= 9'd2) : (balance[i] != 9'd0);
    assign two_left = in_flight ? (balance[i] >= 9'd3) : (balance[i] >= 9'd2);

    assign eligible_next[i] = open_next[i] && (two_left || (one_left && !grant[i]));

    assign added_sum   = balance[i] + (in_flight ? add_less : add_amount);
    assign granted_sum = balance[i] - 9'd1;

    always_ff @(posedge clk) begin
      if (rst || clear[i]) begin
        balance[i] <= initial_balance;
      end else if (added) begin
        balance[i] <= added_sum;
      end else if (in_flight) begin
        balance[i] <= granted_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

endmodule
