// ============================================================================
// llr_context_bank.sv : context bank with bypass and valid bits
// ============================================================================

module llr_context_bank #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       clear,
  // owner
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  input  logic             update_enable,
  input  logic [5:0]       update_address,
  input  logic [WIDTH-1:0] update_data,
  output logic [WIDTH-1:0] current,
  // register port
  input  logic             register_request,
  input  logic [5:0]       register_address,
  output logic             register_acknowledge,
  output logic [WIDTH-1:0] register_data
);

  logic [63:0]      entry_valid;
  logic             valid_pending;
  logic [5:0]       valid_pending_address;
  logic             register_issue;
  logic             macro_read;
  logic [5:0]       macro_address;
  logic [63:0]      macro_data;
  logic [WIDTH-1:0] stored;
  logic             stored_valid;
  logic             bypass_hit;
  logic             bypass_match;
  logic             bypass_update;
  logic [WIDTH-1:0] bypass_data;

  // ==========================================================================
  // Read port
  // ==========================================================================

  // The owner reads whenever it asks. The register port takes a cycle in
  // which it does not, and never two reads in a row.
  assign register_issue = register_request && !read_enable && !register_acknowledge;
  assign macro_read     = read_enable || register_issue;
  assign macro_address  = read_enable ? read_address : register_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      register_acknowledge <= 1'b0;
    end else begin
      register_acknowledge <= register_issue;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  llr_ram_regfile u_ram (
    .write_clk     (clk),
    .write_enable  (update_enable),
    .write_address (update_address),
    .write_data    (64'(update_data)),
    .read_clk      (clk),
    .read_enable   (macro_read),
    .read_address  (macro_address),
    .read_data     (macro_data)
  );

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  // An entry reads as zero until it is written after a clear of its
  // sublink. The valid bit of an update is set one cycle late to keep the
  // late update enable off 64 loads, and reads see it early through the
  // pending compare. A clear wins over a pending set.
  always_ff @(posedge clk) begin
    valid_pending         <= update_enable && !clear[update_address[5:4]];
    valid_pending_address <= update_address;
  end

  always_ff @(posedge clk) begin
    if (valid_pending) begin
      entry_valid[valid_pending_address] <= 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      if (clear[s]) begin
        entry_valid[16*s +: 16] <= '0;
      end
    end
  end

  // The read sees the valid bit as the macro sees its entry, before the
  // update of the same cycle lands.
  always_ff @(posedge clk) begin
    if (macro_read) begin
      stored_valid <= (entry_valid[macro_address]
                       || (valid_pending && valid_pending_address == macro_address))
                      && !clear[macro_address[5:4]];
    end
  end

  assign stored        = stored_valid ? macro_data[WIDTH-1:0] : '0;
  assign register_data = stored;

  // ==========================================================================
  // Bypass
  // ==========================================================================

  // A read issued in the cycle of an update to its entry returns the old
  // contents, so the update stage takes the written value instead.
  // The address match is registered apart from the late update enable, so
  // that the enable ends at one flop and the bank's write port.
  always_ff @(posedge clk) begin
    bypass_match  <= read_enable && update_address == read_address
                     && !clear[read_address[5:4]];
    bypass_update <= update_enable;
  end

  assign bypass_hit = bypass_match && bypass_update;

  // bypass_data is used only after an update, so it loads every cycle
  always_ff @(posedge clk) begin
    bypass_data <= update_data;
  end

  assign current = bypass_hit ? bypass_data : stored;

endmodule
