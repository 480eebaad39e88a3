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
  // Read address register
  // --------------------------------------------------------------------------
  logic [40:0] read_row;
  logic        ar_space;

  a2a_request_register #(
    .WIDTH (41)
  ) u_ar_register (
    .clk       (clk_core),
    .rst_n     (rst_axi_n),
    .push      (ar_taken),
    .push_data (ar_row),
    .space     (ar_space),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  (read_row),
    .out_load  ()
  );

  assign ar_taken   = ar_request && ar_space;
  assign axi_araddr = {read_row, 7'd0};

  // --------------------------------------------------------------------------
  // Write address register
  // --------------------------------------------------------------------------
  // A W beat may follow its AW only once the AW is offered, so the beats owed
  // are counted when an AW enters the output register, not when it is taken.
  logic [40:0]            write_row;
  logic [AXI_ID_BITS-1:0] write_id;
  logic                   aw_space;
  logic                   aw_offered;

  a2a_request_register #(
    .WIDTH (41 + AXI_ID_BITS)
  ) u_aw_register (
    .clk       (clk_core),
    .rst_n     (rst_axi_n),
    .push      (aw_taken),
    .push_data ({aw_id, aw_row}),
    .space     (aw_space),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  ({write_id, write_row}),
    .out_load  (aw_offered)
  );

  assign aw_taken   = aw_request && aw_space;
  assign axi_awaddr = {write_row, 7'd0};

  // The output register has no reset, so the ID reads 0 until an AW is valid
  assign axi_awid = write_id & {AXI_ID_BITS{axi_awvalid}};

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
      case ({aw_offered, w_loaded})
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
