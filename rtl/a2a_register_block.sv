// ============================================================================
// a2a_register_block.sv : register port and held configuration
// ============================================================================

module a2a_register_block
  import a2a_pkg::*;
(
  input  logic                 clk_cfg,
  input  logic                 rst_n,

  // register port
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // configuration copy
  input  logic                 copy_request,
  output logic                 copy_acknowledge,
  output logic [RANK_BITS-1:0] held_rank,
  output logic [7:0]           held_nranks,
  output logic [7:0]           held_window,
  output logic [24:0]          held_send_stride,
  output logic [24:0]          held_land_stride,
  output logic [31:0]          held_timeout,
  output logic [4:0]           held_err_enable
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_RANK        = 16'h0004;
  localparam logic [15:0] ADDR_NRANKS      = 16'h0008;
  localparam logic [15:0] ADDR_WINDOW      = 16'h000C;
  localparam logic [15:0] ADDR_SEND_STRIDE = 16'h0010;
  localparam logic [15:0] ADDR_LAND_STRIDE = 16'h0014;
  localparam logic [15:0] ADDR_TIMEOUT     = 16'h0018;
  localparam logic [15:0] ADDR_ERR_ENABLE  = 16'h001C;

  localparam logic [31:0] BLOCK_ID         = 32'h47A2_0001;
  localparam logic [7:0]  NRANKS_RESET     = 8'd2;
  localparam logic [7:0]  WINDOW_RESET     = 8'd127;
  localparam logic [31:0] TIMEOUT_RESET    = 32'h0010_0000;
  localparam logic [4:0]  ERR_ENABLE_RESET = 5'h1F;

  logic                 acknowledge;
  logic                 access;
  logic                 write_access;
  logic [31:0]          read_value;

  logic [RANK_BITS-1:0] rank;
  logic [7:0]           nranks;
  logic [7:0]           window;
  logic [24:0]          send_stride;
  logic [24:0]          land_stride;
  logic [31:0]          timeout;
  logic [4:0]           err_enable;

  // --------------------------------------------------------------------------
  // Access handshake
  // --------------------------------------------------------------------------
  // The synchronized reset changes only at clock edges, so gating with it
  // closes the port at the edge at which the block is cleared.
  assign access       = reg_req && !acknowledge;
  assign write_access = access && reg_write;
  assign reg_ack      = acknowledge && rst_n;

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= access;
    end
  end

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      rank        <= '0;
      nranks      <= NRANKS_RESET;
      window      <= WINDOW_RESET;
      send_stride <= '0;
      land_stride <= '0;
      timeout     <= TIMEOUT_RESET;
      err_enable  <= ERR_ENABLE_RESET;
    end else if (write_access) begin
      case (reg_addr)
        ADDR_RANK:        rank        <= reg_wdata[RANK_BITS-1:0];
        ADDR_NRANKS:      nranks      <= reg_wdata[7:0];
        ADDR_WINDOW:      window      <= reg_wdata[7:0];
        ADDR_SEND_STRIDE: send_stride <= reg_wdata[31:7];
        ADDR_LAND_STRIDE: land_stride <= reg_wdata[31:7];
        ADDR_TIMEOUT:     timeout     <= reg_wdata;
        ADDR_ERR_ENABLE:  err_enable  <= reg_wdata[4:0];
        default:          ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  always_comb begin
    case (reg_addr)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_RANK:        read_value = {{(32-RANK_BITS){1'b0}}, rank};
      ADDR_NRANKS:      read_value = {24'd0, nranks};
      ADDR_WINDOW:      read_value = {24'd0, window};
      ADDR_SEND_STRIDE: read_value = {send_stride, 7'd0};
      ADDR_LAND_STRIDE: read_value = {land_stride, 7'd0};
      ADDR_TIMEOUT:     read_value = timeout;
      ADDR_ERR_ENABLE:  read_value = {27'd0, err_enable};
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (access && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration hold
  // --------------------------------------------------------------------------
  // The held copy follows the live registers until the core asks for it and
  // then stays frozen until the request falls. Writes meanwhile go to the live
  // registers and reach the held copy at the release. The previous-request
  // flop resets to 1, so that a request still high across a config reset is
  // not taken as a new one.
  logic request_seen;
  logic request_previous;
  logic hold;

  a2a_sync u_request_sync (
    .clk (clk_cfg),
    .d   (copy_request),
    .q   (request_seen)
  );

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      hold             <= 1'b0;
      copy_acknowledge <= 1'b0;
    end else begin
      request_previous <= request_seen;
      copy_acknowledge <= hold;
      if (!request_seen) begin
        hold <= 1'b0;
      end else if (!request_previous) begin
        hold <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      held_rank        <= '0;
      held_nranks      <= NRANKS_RESET;
      held_window      <= WINDOW_RESET;
      held_send_stride <= '0;
      held_land_stride <= '0;
      held_timeout     <= TIMEOUT_RESET;
      held_err_enable  <= ERR_ENABLE_RESET;
    end else if (!hold) begin
      held_rank        <= rank;
      held_nranks      <= nranks;
      held_window      <= window;
      held_send_stride <= send_stride;
      held_land_stride <= land_stride;
      held_timeout     <= timeout;
      held_err_enable  <= err_enable;
    end
  end

endmodule
