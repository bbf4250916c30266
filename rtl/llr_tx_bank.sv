// ============================================================================
// llr_tx_bank.sv : statistics context bank with its update pipeline
// ============================================================================

module llr_tx_bank (
  input  logic        clk,
  input  logic        rst,
  // owner: one increment of an entry
  input  logic        count_valid,
  input  logic [5:0]  count_index,
  // register port read, taken only in a cycle without an increment
  input  logic        read_request,
  input  logic [5:0]  read_index,
  output logic        read_taken,
  output logic [31:0] read_data
);

  logic        update_valid;
  logic [5:0]  update_index;
  logic        bypass;
  logic [31:0] last_value;
  logic [31:0] base;
  logic [31:0] result;
  logic [63:0] bank_read_data;
  logic [63:0] entry_valid;
  logic        read_entry_valid;
  logic [31:0] stored;

  // Only a core_clk reset clears the statistics, through the entry valid
  // bits, because a retry reset must not lose a count. The pipeline flops
  // follow owner inputs that are low during every reset.

  // ==========================================================================
  // Read stage
  // ==========================================================================

  assign read_taken = read_request && !count_valid;

  llr_ram_regfile u_bank (
    .write_clk     (clk),
    .write_enable  (update_valid),
    .write_address (update_index),
    .write_data    ({32'd0, result}),
    .read_clk      (clk),
    .read_enable   (count_valid || read_request),
    .read_address  (count_valid ? count_index : read_index),
    .read_data     (bank_read_data)
  );

  // The bypass is decided here, a cycle ahead, to keep the compare out of
  // the increment path.
  always_ff @(posedge clk) begin
    update_valid     <= count_valid;
    update_index     <= count_index;
    bypass           <= update_valid && update_index == count_index;
    read_entry_valid <= entry_valid[count_valid ? count_index : read_index];
  end

  // entry valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (update_valid) begin
      entry_valid[update_index] <= 1'b1;
    end
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================

  // The macro returns the old entry when the previous update wrote it in
  // the cycle of the read, so that update is bypassed.
  assign stored = read_entry_valid ? bank_read_data[31:0] : 32'd0;
  assign base   = bypass ? last_value : stored;
  llr_increment #(
    .WIDTH (32)
  ) u_increment (
    .value  (base),
    .result (result)
  );

  always_ff @(posedge clk) begin
    last_value <= result;
  end

  assign read_data = stored;

endmodule
