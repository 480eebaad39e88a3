// ============================================================================
// xprop_after_reset_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_after_reset_tb;

  import a2a_pkg::*;

  localparam int WINDOW   = 400;
  localparam int MAX_SHOW = 20;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // The config clock starts off the core clock's grid, as the two are
  // asynchronous
  logic clk_core   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;

  always #0.4705 clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #2.0 clk_cfg = ~clk_cfg;
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------
  logic [SCAN_PORTS-1:0]      scan_out;
  logic [PORTS-1:0]           link_tx_valid;
  logic [PORTS-1:0]           link_tx_first;
  logic [PORTS*LANE_BITS-1:0] link_tx_data;
  logic                       axi_arvalid;
  logic [ADDR_BITS-1:0]       axi_araddr;
  logic [AXI_ID_BITS-1:0]     axi_arid;
  logic [7:0]                 axi_arlen;
  logic [2:0]                 axi_arsize;
  logic [1:0]                 axi_arburst;
  logic                       axi_rready;
  logic                       axi_awvalid;
  logic [ADDR_BITS-1:0]       axi_awaddr;
  logic [AXI_ID_BITS-1:0]     axi_awid;
  logic [7:0]                 axi_awlen;
  logic [2:0]                 axi_awsize;
  logic [1:0]                 axi_awburst;
  logic                       axi_wvalid;
  logic [ROW_BITS-1:0]        axi_wdata;
  logic [ROW_BYTES-1:0]       axi_wstrb;
  logic                       axi_wlast;
  logic                       axi_bready;
  logic                       cmd_ready;
  logic                       cmd_done_valid;
  logic [XCHG_BITS-1:0]       cmd_done_tag;
  logic [STATUS_BITS-1:0]     cmd_done_status;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;

  greenling_a2a u_dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .link_tx_valid   (link_tx_valid),
    .link_tx_ready   ('1),
    .link_tx_first   (link_tx_first),
    .link_tx_data    (link_tx_data),
    .link_rx_valid   ('0),
    .link_rx_first   ('0),
    .link_rx_data    ('0),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b1),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rdata       ('0),
    .axi_rid         ('0),
    .axi_rresp       ('0),
    .axi_rlast       (1'b0),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (1'b1),
    .axi_awaddr      (axi_awaddr),
    .axi_awid        (axi_awid),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (1'b1),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (1'b0),
    .axi_bready      (axi_bready),
    .axi_bid         ('0),
    .axi_bresp       ('0),
    .cmd_valid       (1'b0),
    .cmd_ready       (cmd_ready),
    .cmd_send_base   ('0),
    .cmd_land_base   ('0),
    .cmd_chunks      ('0),
    .cmd_tag         ('0),
    .cmd_done_valid  (cmd_done_valid),
    .cmd_done_tag    (cmd_done_tag),
    .cmd_done_status (cmd_done_status),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Control outputs must be known in every sampled cycle. Addresses, data and
  // strobes must be known whenever their valid or acknowledge is 1.
  // scan_out is left out, because it is read only in shift mode, after a flush.
  int  checked;
  int  unknown;
  bit  checking = 1'b0;
  string phase = "";

  // Narrower values arrive zero-extended, so only their own bits can be unknown
  task automatic report(string name, logic [ROW_BITS-1:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= MAX_SHOW) begin
        $display("XPROP %s: %s is %0h at %0t", phase, name, value, $time);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      report("link_tx_valid",   link_tx_valid);
      report("link_tx_first",   link_tx_first);
      report("axi_arvalid",     axi_arvalid);
      report("axi_arid",        axi_arid);
      report("axi_arlen",       axi_arlen);
      report("axi_arsize",      axi_arsize);
      report("axi_arburst",     axi_arburst);
      report("axi_rready",      axi_rready);
      report("axi_awvalid",     axi_awvalid);
      report("axi_awid",        axi_awid);
      report("axi_awlen",       axi_awlen);
      report("axi_awsize",      axi_awsize);
      report("axi_awburst",     axi_awburst);
      report("axi_wvalid",      axi_wvalid);
      report("axi_wlast",       axi_wlast);
      report("axi_bready",      axi_bready);
      report("cmd_ready",       cmd_ready);
      report("cmd_done_valid",  cmd_done_valid);
      report("cmd_done_tag",    cmd_done_tag);
      report("cmd_done_status", cmd_done_status);
      report("reg_ack",         reg_ack);

      for (int port = 0; port < PORTS; port++) begin
        if (link_tx_valid[port] !== 1'b0) begin
          report($sformatf("link_tx_data of port %0d", port), link_tx_data[port*LANE_BITS +: LANE_BITS]);
        end
      end
      if (axi_arvalid !== 1'b0) begin
        report("axi_araddr", axi_araddr);
      end
      if (axi_awvalid !== 1'b0) begin
        report("axi_awaddr", axi_awaddr);
      end
      if (axi_wvalid !== 1'b0) begin
        report("axi_wdata", axi_wdata);
        report("axi_wstrb", axi_wstrb);
      end
      if (reg_ack !== 1'b0) begin
        report("reg_rdata", reg_rdata);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both resets from time zero, released apart; then each reset alone
  task automatic watch(string name, int cycles);
    @(posedge clk_core);
    phase    = name;
    checking = 1'b1;
    repeat (cycles) @(posedge clk_core);
    checking = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (40) @(posedge clk_core);
    #0.13 rst_cfg_n = 1'b1;
    repeat (7) @(posedge clk_core);
    #0.21 rst_core_n = 1'b1;
    watch("after both resets", WINDOW);

    #0.17 rst_core_n = 1'b0;
    repeat (12) @(posedge clk_core);
    #0.29 rst_core_n = 1'b1;
    watch("after the core reset", WINDOW);

    #0.11 rst_cfg_n = 1'b0;
    repeat (12) @(posedge clk_cfg);
    #0.37 rst_cfg_n = 1'b1;
    watch("after the config reset", WINDOW);

    if (checked != 3 * WINDOW) begin
      $display("XPROP FAIL: %0d cycles checked, %0d expected", checked, 3 * WINDOW);
    end else if (unknown > 0) begin
      $display("XPROP FAIL: %0d unknown samples in %0d cycles", unknown, checked);
    end else begin
      $display("XPROP PASS: %0d cycles after three resets, no unknown control output", checked);
    end
    $finish;
  end

endmodule
