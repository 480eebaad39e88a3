// ============================================================================
// greenling_a2a.sv : all-to-all exchange engine, top level
// ============================================================================

module greenling_a2a
  import a2a_pkg::*;
(
  // clocks, resets, test
  input  logic                      clk_core,
  input  logic                      clk_cfg,
  input  logic                      rst_core_n,
  input  logic                      rst_cfg_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_PORTS-1:0]     scan_in,
  output logic [SCAN_PORTS-1:0]     scan_out,

  // link ports
  output logic [PORTS-1:0]          link_tx_valid,
  input  logic [PORTS-1:0]          link_tx_ready,
  output logic [PORTS-1:0]          link_tx_first,
  output logic [PORTS*LANE_BITS-1:0] link_tx_data,
  input  logic [PORTS-1:0]          link_rx_valid,
  input  logic [PORTS-1:0]          link_rx_first,
  input  logic [PORTS*LANE_BITS-1:0] link_rx_data,

  // AXI4 read
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [ADDR_BITS-1:0]      axi_araddr,
  output logic [AXI_ID_BITS-1:0]    axi_arid,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [ROW_BITS-1:0]       axi_rdata,
  input  logic [AXI_ID_BITS-1:0]    axi_rid,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  // AXI4 write
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [ADDR_BITS-1:0]      axi_awaddr,
  output logic [AXI_ID_BITS-1:0]    axi_awid,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [ROW_BITS-1:0]       axi_wdata,
  output logic [ROW_BYTES-1:0]      axi_wstrb,
  output logic                      axi_wlast,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [AXI_ID_BITS-1:0]    axi_bid,
  input  logic [1:0]                axi_bresp,

  // command and completion
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [ADDR_BITS-1:0]      cmd_send_base,
  input  logic [ADDR_BITS-1:0]      cmd_land_base,
  input  logic [CHUNK_BITS-1:0]     cmd_chunks,
  input  logic [XCHG_BITS-1:0]      cmd_tag,
  output logic                      cmd_done_valid,
  output logic [XCHG_BITS-1:0]      cmd_done_tag,
  output logic [STATUS_BITS-1:0]    cmd_done_status,

  // register port
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata
);

endmodule
