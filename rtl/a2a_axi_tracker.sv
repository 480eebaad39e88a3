// ============================================================================
// a2a_axi_tracker.sv : AXI request registers and owed transfers
// ============================================================================

module a2a_axi_tracker
  import a2a_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_axi_n,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    active,

  // read address
  input  logic                    ar_request,
  input  logic [40:0]             ar_row,
  output logic                    ar_taken,
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [ADDR_BITS-1:0]    axi_araddr,
  input  logic                    read_accepted,

  // write address
  input  logic                    aw_request,
  input  logic [40:0]             aw_row,
  input  logic [AXI_ID_BITS-1:0]  aw_id,
  output logic                    aw_taken,
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [ADDR_BITS-1:0]    axi_awaddr,
  output logic [AXI_ID_BITS-1:0]  axi_awid,

  // write data
  input  logic                    w_request,
  input  logic [ROW_BITS-1:0]     w_data,
  output logic                    w_taken,
  output logic                    w_accepted,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  output logic [ROW_BITS-1:0]     axi_wdata,
  output logic [ROW_BYTES-1:0]    axi_wstrb,

  // write response
  input  logic                    response_accepted,

  output logic [9:0]              read_owed,
  output logic [9:0]              response_owed,
  output logic                    clear
);

  // The request registers and the owed counts are reset only when both
  // resets are asserted together, because the AXI slave is not reset with the
  // core. A request offered before a core reset stays valid until accepted.

  logic       aw_free;
  logic       w_free;
  logic       zero_taken;
  logic       running;
  logic [3:0] data_owed;
  logic [PORTS-1:0] strobe;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read address queue
  // --------------------------------------------------------------------------
  // Requests enter a two-entry queue whose head drives the AR pins. The
  // ready input then only moves the queue's read pointer, so it stays a few
  // gates from the pins and never reaches the address generator.
  logic [40:0] read_row;
  logic        ar_full;

  a2a_queue #(
    .WIDTH (41),
    .DEPTH (2)
  ) u_ar_queue (
    .clk       (clk_core),
    .rst_n     (rst_axi_n),
    .clear     (1'b0),
    .push      (ar_taken),
    .push_data (ar_row),
    .pop       (axi_arvalid && axi_arready),
    .head      (read_row),
    .not_empty (axi_arvalid),
    .full      (ar_full)
  );

  assign ar_taken   = ar_request && !ar_full;
  assign axi_araddr = {read_row, 7'd0};

  // --------------------------------------------------------------------------
  // Write address register
  // --------------------------------------------------------------------------
  // A W beat may follow its AW once the AW is offered, and the slave may wait
  // for the W before it accepts the AW, so the AW stays a single register.
  logic [40:0] write_row;

  assign aw_free  = !axi_awvalid || axi_awready;
  assign aw_taken = aw_request && aw_free;

  always_ff @(posedge clk_core) begin
    if (!rst_axi_n) begin
      axi_awvalid <= 1'b0;
    end else if (aw_free) begin
      axi_awvalid <= aw_request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (aw_taken) begin
      write_row <= aw_row;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_axi_n) begin
      axi_awid <= '0;
    end else if (aw_taken) begin
      axi_awid <= aw_id;
    end
  end

  assign axi_awaddr = {write_row, 7'd0};

  // --------------------------------------------------------------------------
  // Write data register
  // --------------------------------------------------------------------------
  // A W beat is loaded only after its AW has been loaded. Outside an exchange
  // every AW still owed its beat gets one with zero strobes.
  assign w_free     = !axi_wvalid || axi_wready;
  assign w_accepted = axi_wvalid && axi_wready;
  assign w_taken    = w_request && w_free && (data_owed != '0);
  assign zero_taken = running && !active && w_free && (data_owed != '0);

  always_ff @(posedge clk_core) begin
    if (!rst_axi_n) begin
      axi_wvalid <= 1'b0;
    end else if (w_free) begin
      axi_wvalid <= w_taken || zero_taken;
    end
  end

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
    logic lane_clk;

    a2a_clock_gate u_data_gate (
      .clk         (clk_core),
      .enable      (w_taken),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [LANE_BITS-1:0] lane_data;

    always_ff @(posedge lane_clk) begin
      lane_data <= w_data[lane * LANE_BITS +: LANE_BITS];
    end

    assign axi_wdata[lane * LANE_BITS +: LANE_BITS] = lane_data;

    always_ff @(posedge clk_core) begin
      if (!rst_axi_n) begin
        strobe[lane] <= 1'b1;
      end else if (w_taken || zero_taken) begin
        strobe[lane] <= w_taken;
      end
    end

    assign axi_wstrb[lane * (ROW_BYTES / PORTS) +: (ROW_BYTES / PORTS)] = {(ROW_BYTES / PORTS){strobe[lane]}};
  end

  // --------------------------------------------------------------------------
  // Owed transfers
  // --------------------------------------------------------------------------
  // The handshakes only select among counts formed from the registers, so
  // the AXI ready and valid inputs stay a few gates from these flops.
  logic w_loaded;

  assign w_loaded = w_taken || zero_taken;

  always_ff @(posedge clk_core) begin
    if (!rst_axi_n) begin
      read_owed     <= '0;
      response_owed <= '0;
      data_owed     <= '0;
    end else begin
      case ({ar_taken, read_accepted})
        2'b10:   read_owed <= read_owed + 10'd1;
        2'b01:   read_owed <= read_owed - 10'd1;
        default: read_owed <= read_owed;
      endcase
      case ({aw_taken, response_accepted})
        2'b10:   response_owed <= response_owed + 10'd1;
        2'b01:   response_owed <= response_owed - 10'd1;
        default: response_owed <= response_owed;
      endcase
      case ({aw_taken, w_loaded})
        2'b10:   data_owed <= data_owed + 4'd1;
        2'b01:   data_owed <= data_owed - 4'd1;
        default: data_owed <= data_owed;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_axi_n) begin
      clear <= 1'b0;
    end else begin
      clear <= !axi_arvalid && !axi_awvalid && !axi_wvalid
            && (read_owed == '0) && (response_owed == '0) && (data_owed == '0);
    end
  end

endmodule
