// ============================================================================
// llr_register_driver.sv : four-phase register port requester
// ============================================================================

module llr_register_driver (
  input  logic        clk,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata
);

  // 64 cfg cycles for the core side, the reset stretch of the port and the
  // synchronizers, with room to spare
  localparam int ACK_TIMEOUT = 200;

  int accesses;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 16'd0;
    reg_wdata = 32'd0;
    accesses  = 0;
  end

  // Inputs change on the falling edge, well away from the sampling edge.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit err);
    int cycles;
    @(negedge clk);
    cycles = 0;
    while (reg_ack) begin
      @(negedge clk);
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        $error("%0.3f ns: reg_ack stuck high before a request to %04h", $realtime, address);
      end
    end
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    cycles    = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        $error("%0.3f ns: no reg_ack for %s of %04h", $realtime, write ? "write" : "read", address);
      end
    end while (!reg_ack);
    rdata   = reg_rdata;
    err     = reg_err;
    reg_req = 1'b0;
    cycles  = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        $error("%0.3f ns: reg_ack for %04h does not fall", $realtime, address);
      end
    end while (reg_ack);
    accesses++;
  endtask

  // A request that a cfg reset cuts short. reg_req falls after the given
  // cycles whether or not reg_ack has risen, and answered tells if it did.
  task automatic cut(input bit write, input logic [15:0] address, input logic [31:0] data,
                     input int cycles, output bit answered);
    @(negedge clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    answered  = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      answered |= reg_ack;
    end
    reg_req = 1'b0;
    accesses++;
  endtask

endmodule
