// ============================================================================
// llr_regs_cfg.sv : register port and request handshake, cfg side
// ============================================================================

module llr_regs_cfg (
  input  logic        clk,
  input  logic        rst,
  // register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  // request to the core side
  output logic        request,
  output logic        request_cancel,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_wdata,
  // response from the core side
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic        pin_req;
  logic        pin_we;
  logic [15:0] pin_addr;
  logic [15:0] pin_wdata;
  logic        acknowledge_sync;
  logic        ready_sync;
  logic        channel_free;
  logic        pending;
  logic        issued;
  logic [5:0]  timer;

  // ==========================================================================
  // Pin registers and synchronizers
  // ==========================================================================

  // No writable field lies above bit 15, so reg_wdata[31:16] is not carried.
  always_ff @(posedge clk) begin
    pin_req   <= reg_req;
    pin_we    <= reg_we;
    pin_addr  <= reg_addr;
    pin_wdata <= reg_wdata[15:0];
  end

  llr_sync #(
    .WIDTH (2)
  ) u_response_sync (
    .clk      (clk),
    .async_in ({acknowledge, core_ready}),
    .sync_out ({acknowledge_sync, ready_sync})
  );

  // ==========================================================================
  // Port sequence
  // ==========================================================================

  // The channel to the core is a strict four-phase handshake. A request that
  // times out stays raised with cancel set until the core answers, so a late
  // answer is never taken for the next request.
  assign channel_free = !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_state     <= PORT_IDLE;
      reg_ack        <= 1'b0;
      reg_err        <= 1'b0;
      request        <= 1'b0;
      request_cancel <= 1'b0;
      pending        <= 1'b0;
      issued         <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (pin_req && !ready_sync) begin
            reg_ack    <= 1'b1;
            reg_err    <= 1'b1;
            reg_rdata  <= '0;
            port_state <= PORT_DONE;
          end else if (pin_req) begin
            pending    <= 1'b1;
            timer      <= '0;
            port_state <= PORT_WAIT;
          end
        end

        PORT_WAIT: begin
          timer <= timer + 6'd1;

          if (issued && acknowledge_sync) begin
            reg_ack    <= 1'b1;
            reg_err    <= response_error;
            reg_rdata  <= response_data;
            issued     <= 1'b0;
            port_state <= PORT_DONE;
          end else if (timer == 6'd63 || !ready_sync) begin
            reg_ack    <= 1'b1;
            reg_err    <= 1'b1;
            reg_rdata  <= '0;
            pending    <= 1'b0;
            issued     <= 1'b0;
            port_state <= PORT_DONE;
            if (issued) begin
              request_cancel <= 1'b1;
            end
          end else if (pending && channel_free) begin
            request         <= 1'b1;
            request_write   <= pin_we;
            request_address <= pin_addr;
            request_wdata   <= pin_wdata;
            pending         <= 1'b0;
            issued          <= 1'b1;
          end
        end

        PORT_DONE: begin
          if (!pin_req) begin
            reg_ack    <= 1'b0;
            reg_err    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase

      // channel release
      if (request && acknowledge_sync) begin
        request        <= 1'b0;
        request_cancel <= 1'b0;
      end
    end
  end

endmodule
