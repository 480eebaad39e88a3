// ============================================================================
// a2a_config_copy.sv : core copy of the held configuration
// ============================================================================

module a2a_config_copy
  import a2a_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,

  input  logic                 start,
  output logic                 copy_done,
  output logic                 copy_failed,
  output logic                 config_ready,

  // config domain
  input  logic                 config_rst_n,
  output logic                 copy_request,
  input  logic                 copy_acknowledge,
  input  logic [RANK_BITS-1:0] held_rank,
  input  logic [7:0]           held_nranks,
  input  logic [7:0]           held_window,
  input  logic [24:0]          held_send_stride,
  input  logic [24:0]          held_land_stride,
  input  logic [31:0]          held_timeout,
  input  logic [4:0]           held_err_enable,

  // copy for the exchange
  output logic [RANK_BITS-1:0] rank,
  output logic [7:0]           nranks,
  output logic [7:0]           window,
  output logic [24:0]          send_stride,
  output logic [24:0]          land_stride,
  output logic [31:0]          timeout,
  output logic [4:0]           err_enable
);

  // The held bus is captured SETTLE_CYCLES after the acknowledge is seen,
  // which bounds its delay from the config flops (a timing exception). The
  // acknowledge is then watched for WATCH_CYCLES, more than the synchronizer
  // latency, so that a config reset that met the capture is always seen.
  localparam logic [2:0] SETTLE_CYCLES = 3'd2;
  localparam logic [2:0] WATCH_CYCLES  = 3'd4;

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_REQUEST,
    COPY_SETTLE,
    COPY_WATCH
  } copy_state_t;

  copy_state_t state;
  logic [2:0]  cycles;
  logic        acknowledge_seen;
  logic        config_running;
  logic        capture;
  logic        lost;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  a2a_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk (clk_core),
    .d   ({copy_acknowledge, config_rst_n}),
    .q   ({acknowledge_seen, config_running})
  );

  assign config_ready = config_running && !acknowledge_seen && (state == COPY_IDLE);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  assign lost    = !config_running || ((state == COPY_WATCH) && !acknowledge_seen);
  assign capture = (state == COPY_SETTLE) && (cycles == SETTLE_CYCLES - 3'd1) && !lost;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state        <= COPY_IDLE;
      cycles       <= '0;
      copy_request <= 1'b0;
      copy_done    <= 1'b0;
      copy_failed  <= 1'b0;
    end else begin
      copy_done   <= 1'b0;
      copy_failed <= 1'b0;
      cycles      <= cycles + 3'd1;
      case (state)
        COPY_IDLE: begin
          if (start) begin
            state        <= COPY_REQUEST;
            copy_request <= 1'b1;
          end
        end
        COPY_REQUEST: begin
          cycles <= '0;
          if (lost) begin
            state        <= COPY_IDLE;
            copy_request <= 1'b0;
            copy_done    <= 1'b1;
            copy_failed  <= 1'b1;
          end else if (acknowledge_seen) begin
            state <= COPY_SETTLE;
          end
        end
        COPY_SETTLE: begin
          if (lost) begin
            state        <= COPY_IDLE;
            copy_request <= 1'b0;
            copy_done    <= 1'b1;
            copy_failed  <= 1'b1;
          end else if (capture) begin
            state  <= COPY_WATCH;
            cycles <= '0;
          end
        end
        COPY_WATCH: begin
          if (lost) begin
            state        <= COPY_IDLE;
            copy_request <= 1'b0;
            copy_done    <= 1'b1;
            copy_failed  <= 1'b1;
          end else if (cycles == WATCH_CYCLES - 3'd1) begin
            state        <= COPY_IDLE;
            copy_request <= 1'b0;
            copy_done    <= 1'b1;
          end
        end
        default: begin
          state <= COPY_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rank        <= '0;
      nranks      <= '0;
      window      <= '0;
      send_stride <= '0;
      land_stride <= '0;
      timeout     <= '0;
      err_enable  <= '0;
    end else if (capture) begin
      rank        <= held_rank;
      nranks      <= held_nranks;
      window      <= held_window;
      send_stride <= held_send_stride;
      land_stride <= held_land_stride;
      timeout     <= held_timeout;
      err_enable  <= held_err_enable;
    end
  end

endmodule
