// ============================================================================
// llr_domain_reset.sv : retry reset and pointer clear of one domain
// ============================================================================

module llr_domain_reset (
  input  logic clk,
  input  logic rst,
  input  logic restart,
  input  logic other_down,
  output logic down,
  output logic retry_rst,
  output logic pointer_clear
);

  logic       other_down_sync;
  logic       own_down;
  logic       retry_next;
  logic [5:0] stopped_cycles;

  // other fast domain
  llr_sync u_other_down_sync (
    .clk      (clk),
    .async_in (other_down),
    .sync_out (other_down_sync)
  );

  assign own_down   = rst | restart;
  assign retry_next = own_down | other_down_sync;

  // The down level is registered before it leaves the domain, so the other
  // side's synchronizer never samples a glitch of the OR.
  always_ff @(posedge clk) begin
    down      <= own_down;
    retry_rst <= retry_next;
  end

  // pointer clear after six stopped cycles
  always_ff @(posedge clk) begin
    if (!retry_next) begin
      stopped_cycles <= '0;
      pointer_clear  <= 1'b0;
    end else begin
      stopped_cycles <= {stopped_cycles[4:0], 1'b1};
      pointer_clear  <= &stopped_cycles;
    end
  end

endmodule
