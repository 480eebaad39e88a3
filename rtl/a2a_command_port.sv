// ============================================================================
// a2a_command_port.sv : exchange commands, completion and status
// ============================================================================

module a2a_command_port
  import a2a_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    config_rst_n,

  // command and completion
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  // Bases are multiples of 128, so their low bits are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_BITS-1:0]    cmd_send_base,
  input  logic [ADDR_BITS-1:0]    cmd_land_base,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [CHUNK_BITS-1:0]   cmd_chunks,
  input  logic [XCHG_BITS-1:0]    cmd_tag,
  output logic                    cmd_done_valid,
  output logic [XCHG_BITS-1:0]    cmd_done_tag,
  output logic [STATUS_BITS-1:0]  cmd_done_status,

  // configuration copy
  output logic                    copy_start,
  input  logic                    copy_done,
  input  logic                    copy_failed,
  input  logic                    config_ready,
  input  logic [7:0]              nranks,
  input  logic [4:0]              err_enable,

  // exchange
  input  logic                    tracker_clear,
  input  logic                    exchange_complete,
  input  logic                    timeout_expired,
  input  logic [PORTS-1:0]        slice_err_crc,
  input  logic [PORTS-1:0]        slice_err_protocol,
  input  logic                    memory_error,

  output logic                    xchg_active,
  output logic                    xchg_start,
  output logic [40:0]             send_base,
  output logic [40:0]             land_base,
  output logic [CHUNK_BITS-1:0]   chunks,
  output logic [XCHG_BITS-1:0]    tag
);

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_COPY,
    CMD_RUN,
    CMD_DRAIN,
    CMD_DONE
  } command_state_t;

  // An aborted exchange waits DRAIN_CYCLES before it trusts the tracker, so
  // that requests loaded as the exchange stopped are counted.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  command_state_t   state;
  logic             command_ready;
  logic             done_valid;
  logic             accept;
  logic [1:0]       drain_cycles;
  logic             crc_seen;
  logic             protocol_seen;
  logic             crc_error;
  logic             protocol_error;
  logic             memory_seen;
  logic             timed_out;
  logic             config_error;

  // The resets are registered levels, so gating with them closes each
  // handshake at the edge at which the logic behind it is cleared, and a
  // command taken at an earlier edge is seen by the sequence below.
  assign cmd_ready      = command_ready && rst_n && config_rst_n;
  assign cmd_done_valid = done_valid && rst_n;
  assign accept         = cmd_valid && cmd_ready;

  // --------------------------------------------------------------------------
  // Command fields
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      send_base <= '0;
      land_base <= '0;
      chunks    <= '0;
      tag       <= '0;
    end else if (accept) begin
      send_base <= cmd_send_base[ADDR_BITS-1:7];
      land_base <= cmd_land_base[ADDR_BITS-1:7];
      chunks    <= cmd_chunks;
      tag       <= cmd_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Exchange sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state         <= CMD_IDLE;
      command_ready <= 1'b0;
      copy_start    <= 1'b0;
      xchg_active   <= 1'b0;
      xchg_start    <= 1'b0;
      timed_out     <= 1'b0;
      config_error  <= 1'b0;
      drain_cycles  <= '0;
    end else begin
      copy_start    <= 1'b0;
      xchg_start    <= 1'b0;
      command_ready <= (state == CMD_IDLE) && !accept && config_ready && tracker_clear;
      case (state)
        CMD_IDLE: begin
          if (accept) begin
            state        <= CMD_COPY;
            copy_start   <= 1'b1;
            timed_out    <= 1'b0;
            config_error <= 1'b0;
          end
        end
        CMD_COPY: begin
          if (copy_done) begin
            if (copy_failed) begin
              state        <= CMD_DONE;
              config_error <= 1'b1;
            end else if ((chunks == '0) || (nranks <= 8'd1)) begin
              state <= CMD_DONE;
            end else begin
              state       <= CMD_RUN;
              xchg_active <= 1'b1;
              xchg_start  <= 1'b1;
            end
          end
        end
        CMD_RUN: begin
          if (exchange_complete) begin
            state       <= CMD_DONE;
            xchg_active <= 1'b0;
          end else if (timeout_expired) begin
            state        <= CMD_DRAIN;
            xchg_active  <= 1'b0;
            timed_out    <= 1'b1;
            drain_cycles <= '0;
          end
        end
        CMD_DRAIN: begin
          if (drain_cycles != DRAIN_CYCLES) begin
            drain_cycles <= drain_cycles + 2'd1;
          end else if (tracker_clear) begin
            state <= CMD_DONE;
          end
        end
        CMD_DONE: begin
          state <= CMD_IDLE;
        end
        default: begin
          state <= CMD_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      crc_seen      <= 1'b0;
      protocol_seen <= 1'b0;
    end else begin
      crc_seen      <= |slice_err_crc;
      protocol_seen <= |slice_err_protocol;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || accept) begin
      crc_error      <= 1'b0;
      protocol_error <= 1'b0;
      memory_seen    <= 1'b0;
    end else if (state == CMD_RUN) begin
      crc_error      <= crc_error || crc_seen;
      protocol_error <= protocol_error || protocol_seen;
      memory_seen    <= memory_seen || memory_error;
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  // The time-out and config bits end the exchange, so they are reported
  // whatever ERR_ENABLE holds. A failed copy brings no enables at all.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_valid      <= 1'b0;
      cmd_done_tag    <= '0;
      cmd_done_status <= '0;
    end else begin
      done_valid <= (state == CMD_DONE);
      if (state == CMD_DONE) begin
        cmd_done_tag                 <= tag;
        cmd_done_status              <= '0;
        cmd_done_status[ST_CRC]      <= crc_error && err_enable[ST_CRC];
        cmd_done_status[ST_PROTOCOL] <= protocol_error && err_enable[ST_PROTOCOL];
        cmd_done_status[ST_TIMEOUT]  <= timed_out;
        cmd_done_status[ST_CONFIG]   <= config_error;
        cmd_done_status[ST_MEMORY]   <= memory_seen && err_enable[ST_MEMORY];
      end
    end
  end

endmodule
