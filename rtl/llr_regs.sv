// ============================================================================
// llr_regs.sv : register file, counters and core-side handshake
// ============================================================================

module llr_regs (
  input  logic        clk,
  input  logic        rst,
  // request from the cfg side
  input  logic        request,
  input  logic        request_cancel,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [15:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        ready,
  // configuration
  output logic [1:0]  cfg_link_mode,
  output logic [7:0]  cfg_rx_buffers,
  output logic [15:0] cfg_replay_timeout,
  output logic [15:0] cfg_refresh_interval,
  output logic        soft_restart,
  // retry core status and events
  input  logic [7:0]  status_state,
  input  logic [3:0]  status_drop,
  input  logic [3:0]  status_tx_ready,
  input  logic [15:0] status_epoch,
  input  logic [15:0] status_served_epoch,
  input  logic [47:0] status_next_seq,
  input  logic [47:0] status_oldest,
  input  logic [47:0] status_expected,
  input  logic [51:0] status_occupancy,
  input  logic [31:0] event_pulse,
  input  logic [3:0]  restart_pulse,
  // context bank reads
  output logic        bank_request,
  output logic [1:0]  bank_select,
  output logic [5:0]  bank_index,
  input  logic        bank_acknowledge,
  input  logic [31:0] bank_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4C4C_5201;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SELECT,
    ACCESS_EXECUTE,
    ACCESS_BANK,
    ACCESS_ANSWER
  } access_state_t;

  typedef enum logic [3:0] {
    KIND_NONE,
    KIND_ID,
    KIND_CTRL,
    KIND_RX_BUFFERS,
    KIND_REPLAY_TIMEOUT,
    KIND_REFRESH_INTERVAL,
    KIND_STATUS,
    KIND_TX_SEQ,
    KIND_RX_SEQ,
    KIND_COUNT,
    KIND_RESTARTS,
    KIND_BANK
  } register_kind_t;

  access_state_t  access_state;
  logic           request_sync;
  logic           cancel_sync;
  logic           armed;
  logic           command_write;
  logic [15:0]    command_address;
  logic [15:0]    command_wdata;
  register_kind_t decoded_kind;
  logic           decoded_error;
  register_kind_t access_kind;
  logic           access_error;
  logic [1:0]     access_sublink;
  logic [4:0]     access_counter;
  logic           write_strobe;
  logic [31:0]    read_word;

  logic [31:0]    config_read;
  logic [31:0]    status_read;
  logic [31:0]    tx_seq_read;
  logic [31:0]    rx_seq_read;
  logic [31:0]    count_read;
  logic [31:0]    restart_read;

  logic           ctrl_write;
  logic           rx_buffers_write;
  logic           replay_timeout_write;
  logic           refresh_interval_write;
  logic [31:0]    count_clear;
  logic [3:0]     restart_clear;

  logic [1:0]     ctrl_link_mode;
  logic           restart_active;
  logic [4:0]     restart_remaining;
  logic [31:0]    event_count   [32];
  logic [31:0]    restart_count [4];
  logic [31:0]    status_word   [4];
  logic [31:0]    tx_seq_word   [4];
  logic [31:0]    rx_seq_word   [4];

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  llr_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk),
    .async_in ({request, request_cancel}),
    .sync_out ({request_sync, cancel_sync})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // A request executes only on a rise of request_sync seen after a low
  // (armed), so a request left raised across a core reset is answered with
  // an error and never executed. A request that falls before it is answered
  // is dropped, which returns the sequence to idle after a cfg reset. The
  // response word is not reset, because an acknowledge already crossing to
  // cfg_clk when the core reset falls is still taken there.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state   <= ACCESS_IDLE;
      armed          <= 1'b0;
      acknowledge    <= 1'b0;
      bank_request   <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      case (access_state)
        ACCESS_IDLE: begin
          if (request_sync && armed && !cancel_sync) begin
            command_write   <= request_write;
            command_address <= request_address;
            command_wdata   <= request_wdata;
            armed           <= 1'b0;
            access_state    <= ACCESS_DECODE;
          end else if (request_sync) begin
            response_error <= 1'b1;
            response_data  <= '0;
            acknowledge    <= 1'b1;
            access_state   <= ACCESS_ANSWER;
          end
        end

        ACCESS_DECODE: begin
          access_kind  <= decoded_kind;
          access_error <= decoded_error;
          if (request_sync) begin
            access_state <= ACCESS_SELECT;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end

        ACCESS_SELECT: begin
          if (request_sync) begin
            access_state <= ACCESS_EXECUTE;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end

        ACCESS_EXECUTE: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
          end else if (!access_error && !command_write && access_kind == KIND_BANK) begin
            bank_request <= 1'b1;
            access_state <= ACCESS_BANK;
          end else begin
            response_error <= access_error;
            response_data  <= (access_error || command_write) ? '0 : read_word;
            acknowledge    <= 1'b1;
            access_state   <= ACCESS_ANSWER;
          end
        end

        // A cancelled or dropped read lowers bank_request at once, and the
        // next read raises it five or more cycles later. The core must not
        // acknowledge a lowered request later than that.
        ACCESS_BANK: begin
          if (!request_sync) begin
            bank_request <= 1'b0;
            access_state <= ACCESS_IDLE;
          end else if (bank_acknowledge) begin
            bank_request   <= 1'b0;
            response_error <= 1'b0;
            response_data  <= bank_data;
            acknowledge    <= 1'b1;
            access_state   <= ACCESS_ANSWER;
          end else if (cancel_sync) begin
            bank_request   <= 1'b0;
            response_error <= 1'b1;
            response_data  <= '0;
            acknowledge    <= 1'b1;
            access_state   <= ACCESS_ANSWER;
          end
        end

        ACCESS_ANSWER: begin
          if (!request_sync) begin
            acknowledge  <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  always_comb begin
    casez (command_address)
      16'h0000:                 decoded_kind = KIND_ID;
      16'h0004:                 decoded_kind = KIND_CTRL;
      16'h0008:                 decoded_kind = KIND_RX_BUFFERS;
      16'h000C:                 decoded_kind = KIND_REPLAY_TIMEOUT;
      16'h0010:                 decoded_kind = KIND_REFRESH_INTERVAL;
      16'b0000_0000_0010_??00:  decoded_kind = KIND_STATUS;
      16'b0000_0000_0011_??00:  decoded_kind = KIND_TX_SEQ;
      16'b0000_0000_0100_??00:  decoded_kind = KIND_RX_SEQ;
      16'b0000_0001_0???_??00:  decoded_kind = KIND_COUNT;
      16'b0000_0001_1000_??00:  decoded_kind = KIND_RESTARTS;
      16'b0001_00??_????_??00:  decoded_kind = KIND_BANK;
      default:                  decoded_kind = KIND_NONE;
    endcase
  end

  always_comb begin
    decoded_error = 1'b0;
    if (decoded_kind == KIND_NONE) begin
      decoded_error = 1'b1;
    end else if (command_write) begin
      case (decoded_kind)
        KIND_CTRL:             decoded_error = (command_wdata[1:0] == 2'd3);
        KIND_RX_BUFFERS:       decoded_error = (command_wdata[7:0] == 8'd0);
        KIND_REPLAY_TIMEOUT:   decoded_error = (command_wdata[15:0] == 16'd0);
        KIND_REFRESH_INTERVAL: decoded_error = (command_wdata[15:0] == 16'd0);
        KIND_COUNT:            decoded_error = 1'b0;
        KIND_RESTARTS:         decoded_error = 1'b0;
        default:               decoded_error = 1'b1;
      endcase
    end
  end

  assign access_sublink = command_address[3:2];
  assign access_counter = command_address[6:2];
  assign bank_select    = command_address[9:8];
  assign bank_index     = command_address[7:2];

  // ==========================================================================
  // Read data
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_sublink_word
    assign status_word[s] = {20'd0,
                             status_served_epoch[4*s +: 4],
                             status_epoch[4*s +: 4],
                             status_tx_ready[s],
                             status_drop[s],
                             status_state[2*s +: 2]};
    assign tx_seq_word[s] = {4'd0, status_oldest[12*s +: 12],
                             4'd0, status_next_seq[12*s +: 12]};
    assign rx_seq_word[s] = {3'd0, status_occupancy[13*s +: 13],
                             4'd0, status_expected[12*s +: 12]};
  end

  // The group words load in every cycle, which keeps the state decode off
  // their enables. EXECUTE returns the word loaded in SELECT, so a counter
  // reads as it stood in the cycle before EXECUTE.
  always_ff @(posedge clk) begin
    case (command_address[4:2])
      3'd0:    config_read <= BLOCK_ID;
      3'd1:    config_read <= {30'd0, ctrl_link_mode};
      3'd2:    config_read <= {24'd0, cfg_rx_buffers};
      3'd3:    config_read <= {16'd0, cfg_replay_timeout};
      default: config_read <= {16'd0, cfg_refresh_interval};
    endcase
    status_read  <= status_word[access_sublink];
    tx_seq_read  <= tx_seq_word[access_sublink];
    rx_seq_read  <= rx_seq_word[access_sublink];
    count_read   <= event_count[access_counter];
    restart_read <= restart_count[access_sublink];
  end

  always_comb begin
    case (access_kind)
      KIND_ID,
      KIND_CTRL,
      KIND_RX_BUFFERS,
      KIND_REPLAY_TIMEOUT,
      KIND_REFRESH_INTERVAL: read_word = config_read;
      KIND_STATUS:           read_word = status_read;
      KIND_TX_SEQ:           read_word = tx_seq_read;
      KIND_RX_SEQ:           read_word = rx_seq_read;
      KIND_COUNT:            read_word = count_read;
      KIND_RESTARTS:         read_word = restart_read;
      default:               read_word = '0;
    endcase
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  // write targets, decoded in SELECT
  always_ff @(posedge clk) begin
    ctrl_write             <= command_write && !access_error && access_kind == KIND_CTRL;
    rx_buffers_write       <= command_write && !access_error && access_kind == KIND_RX_BUFFERS;
    replay_timeout_write   <= command_write && !access_error && access_kind == KIND_REPLAY_TIMEOUT;
    refresh_interval_write <= command_write && !access_error && access_kind == KIND_REFRESH_INTERVAL;
    for (int i = 0; i < 32; i++) begin
      count_clear[i] <= command_write && !access_error && access_kind == KIND_COUNT
                        && access_counter == i[4:0];
    end
    for (int s = 0; s < 4; s++) begin
      restart_clear[s] <= command_write && !access_error && access_kind == KIND_RESTARTS
                          && access_sublink == s[1:0];
    end
  end

  assign write_strobe = access_state == ACCESS_EXECUTE && request_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_link_mode       <= 2'd0;
      cfg_rx_buffers       <= 8'h20;
      cfg_replay_timeout   <= 16'h0400;
      cfg_refresh_interval <= 16'h0020;
    end else begin
      if (write_strobe && ctrl_write) begin
        ctrl_link_mode <= command_wdata[1:0];
      end
      if (write_strobe && rx_buffers_write) begin
        cfg_rx_buffers <= command_wdata[7:0];
      end
      if (write_strobe && replay_timeout_write) begin
        cfg_replay_timeout <= command_wdata[15:0];
      end
      if (write_strobe && refresh_interval_write) begin
        cfg_refresh_interval <= command_wdata[15:0];
      end
    end
  end

  // ==========================================================================
  // Soft restart
  // ==========================================================================

  // Hold the retry state in reset for 32 cycles after a legal CTRL write.
  // Apply the new link mode halfway through, when both fast domains are
  // already in their retry reset and will stay there while it settles.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_active    <= 1'b0;
      restart_remaining <= 5'd0;
      cfg_link_mode     <= 2'd0;
    end else begin
      if (write_strobe && ctrl_write) begin
        restart_active    <= 1'b1;
        restart_remaining <= 5'd31;
      end else if (restart_remaining != 5'd0) begin
        restart_remaining <= restart_remaining - 5'd1;
      end else begin
        restart_active <= 1'b0;
      end

      if (restart_active && restart_remaining == 5'd16) begin
        cfg_link_mode <= ctrl_link_mode;
      end
    end
  end

  assign soft_restart = restart_active;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A counter write in the cycle of an event clears the counter and drops
  // the event.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (rst) begin
        event_count[i] <= '0;
      end else if (write_strobe && count_clear[i]) begin
        event_count[i] <= '0;
      end else if (event_pulse[i]) begin
        event_count[i] <= event_count[i] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        restart_count[s] <= '0;
      end else if (write_strobe && restart_clear[s]) begin
        restart_count[s] <= '0;
      end else if (restart_pulse[s]) begin
        restart_count[s] <= restart_count[s] + 32'd1;
      end
    end
  end

endmodule
