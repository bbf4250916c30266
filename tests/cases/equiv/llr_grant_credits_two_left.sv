// ============================================================================
// llr_grant_credits_two_left.sv : old credit balances with one comparison off
// ============================================================================

// The balances of ffc396c, except that with a grant in flight two_left asks
// for four credits where three are enough.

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

  logic [8:0]             balance [ENTRIES];
  logic [ENTRIES-1:0]     eligible;
  logic [ENTRIES-1:0]     eligible_next;
  logic [ENTRIES-1:0]     request;
  logic [ENTRIES-1:0]     grant;
  logic                   granted;
  logic [INDEX_WIDTH-1:0] grant_encoded;
  logic [8:0]             added_sum;
  logic [8:0]             granted_sum;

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

  // One limit and one grant land per cycle, so the two sums are formed
  // once on the addressed balances and steered back to their entries.
  assign added_sum   = balance[add_index] + add_amount - {8'd0, grant_valid && grant_index == add_index};
  assign granted_sum = balance[grant_index] - 9'd1;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic in_flight;
    logic added;
    logic one_left;
    logic two_left;

    assign in_flight = grant_valid && grant_index == INDEX_WIDTH'(i);
    assign added     = add_valid && add_index == INDEX_WIDTH'(i);

    // at least one or two credits after the grant in flight
    assign one_left = in_flight ? (balance[i] >= 9'd2) : (balance[i] != 9'd0);
    assign two_left = in_flight ? (balance[i] >= 9'd4) : (balance[i] >= 9'd2);

    assign eligible_next[i] = open_next[i] && (two_left || (one_left && !grant[i]));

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
