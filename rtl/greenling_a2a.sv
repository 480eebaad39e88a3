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


  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_level_n;
  logic core_rst_n;
  logic config_rst_n;
  logic config_rst_core_n;
  logic axi_rst_n;

  a2a_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_level_n)
  );

  a2a_reset_sync u_config_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (config_rst_n)
  );

  // The command port and the AXI reset see a config reset through a
  // synchronizer of their own in the core domain
  a2a_reset_sync u_config_reset_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (config_rst_core_n)
  );

  // Core reset register and B ready
  // The core logic takes its reset from a register after the synchronizer,
  // and axi_bready is a second copy of that register placed beside the B
  // pins, so B responses are taken exactly in the cycles in which the core
  // logic is out of reset.
  logic core_reset_q;
  logic response_ready;

  always_ff @(posedge clk_core) begin
    core_reset_q   <= core_level_n;
    response_ready <= core_level_n;
  end

  assign core_rst_n = core_reset_q | test_mode;
  assign axi_bready = response_ready;

  // Both resets together
  // The AXI slave outlives a reset of either domain alone, so the request
  // registers and owed counts are cleared only when both synchronized levels
  // have been low for three core cycles. A handover, in which one pin is
  // released within a core cycle of the other's assertion, shows both levels
  // low for at most two cycles and acts as two resets alone.
  logic       both_low;
  logic [1:0] both_low_history;
  logic       axi_reset_q;

  assign both_low = !core_level_n && !config_rst_core_n;

  always_ff @(posedge clk_core) begin
    both_low_history <= {both_low_history[0], both_low};
    axi_reset_q      <= !(both_low && (&both_low_history));
  end

  assign axi_rst_n = axi_reset_q | test_mode;

  // ==========================================================================
  // Phase and slice reset copies
  // ==========================================================================
  // Every slice gets its own registered copy of the phase, equal to the top
  // counter in every cycle, and of the core reset.
  logic [2:0]            phase;
  logic [2:0]            phase_next;
  logic [PORTS-1:0][2:0] slice_phase;
  logic [PORTS-1:0]      slice_rst_n;

  assign phase_next = phase + 3'd1;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      phase       <= '0;
      slice_phase <= '0;
    end else begin
      phase <= phase_next;
      for (int slice = 0; slice < PORTS; slice++) begin
        slice_phase[slice] <= phase_next;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    slice_rst_n <= {PORTS{core_rst_n}};
  end

  // ==========================================================================
  // Register block and configuration copy
  // ==========================================================================
  logic                 copy_request;
  logic                 copy_acknowledge;
  logic [RANK_BITS-1:0] held_rank;
  logic [7:0]           held_nranks;
  logic [7:0]           held_window;
  logic [24:0]          held_send_stride;
  logic [24:0]          held_land_stride;
  logic [31:0]          held_timeout;
  logic [4:0]           held_err_enable;

  logic                 copy_start;
  logic                 copy_done;
  logic                 copy_failed;
  logic                 config_ready;
  logic [RANK_BITS-1:0] xchg_rank;
  logic [7:0]           xchg_nranks;
  logic [7:0]           xchg_window;
  logic [24:0]          send_stride;
  logic [24:0]          land_stride;
  logic [31:0]          timeout;
  logic [4:0]           err_enable;

  a2a_register_block u_register_block (
    .clk_cfg          (clk_cfg),
    .rst_n            (config_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .copy_request     (copy_request),
    .copy_acknowledge (copy_acknowledge),
    .held_rank        (held_rank),
    .held_nranks      (held_nranks),
    .held_window      (held_window),
    .held_send_stride (held_send_stride),
    .held_land_stride (held_land_stride),
    .held_timeout     (held_timeout),
    .held_err_enable  (held_err_enable)
  );

  a2a_config_copy u_config_copy (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .start            (copy_start),
    .copy_done        (copy_done),
    .copy_failed      (copy_failed),
    .config_ready     (config_ready),
    .config_rst_n     (config_rst_n),
    .copy_request     (copy_request),
    .copy_acknowledge (copy_acknowledge),
    .held_rank        (held_rank),
    .held_nranks      (held_nranks),
    .held_window      (held_window),
    .held_send_stride (held_send_stride),
    .held_land_stride (held_land_stride),
    .held_timeout     (held_timeout),
    .held_err_enable  (held_err_enable),
    .rank             (xchg_rank),
    .nranks           (xchg_nranks),
    .window           (xchg_window),
    .send_stride      (send_stride),
    .land_stride      (land_stride),
    .timeout          (timeout),
    .err_enable       (err_enable)
  );

  // ==========================================================================
  // Command port and progress timer
  // ==========================================================================
  logic                  tracker_clear;
  logic                  exchange_complete;
  logic                  timeout_expired;
  logic                  read_memory_error;
  logic                  write_memory_error;
  logic                  schedule_progress;
  logic                  read_progress;
  logic                  write_progress;
  logic                  xchg_active;
  logic                  xchg_start;
  logic [40:0]           send_base;
  logic [40:0]           land_base;
  logic [CHUNK_BITS-1:0] xchg_chunks;
  logic [XCHG_BITS-1:0]  xchg_number;
  logic [PORTS-1:0]      err_crc;
  logic [PORTS-1:0]      err_protocol;

  a2a_command_port u_command_port (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n),
    .config_rst_n       (config_rst_core_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_send_base      (cmd_send_base),
    .cmd_land_base      (cmd_land_base),
    .cmd_chunks         (cmd_chunks),
    .cmd_tag            (cmd_tag),
    .cmd_done_valid     (cmd_done_valid),
    .cmd_done_tag       (cmd_done_tag),
    .cmd_done_status    (cmd_done_status),
    .copy_start         (copy_start),
    .copy_done          (copy_done),
    .copy_failed        (copy_failed),
    .config_ready       (config_ready),
    .nranks             (xchg_nranks),
    .err_enable         (err_enable),
    .tracker_clear      (tracker_clear),
    .exchange_complete  (exchange_complete),
    .timeout_expired    (timeout_expired),
    .slice_err_crc      (err_crc),
    .slice_err_protocol (err_protocol),
    .memory_error       (read_memory_error || write_memory_error),
    .xchg_active        (xchg_active),
    .xchg_start         (xchg_start),
    .send_base          (send_base),
    .land_base          (land_base),
    .chunks             (xchg_chunks),
    .tag                (xchg_number)
  );

  a2a_progress_timer u_progress_timer (
    .clk_core (clk_core),
    .rst_n    (core_rst_n),
    .run      (xchg_active),
    .progress (schedule_progress || read_progress || write_progress),
    .timeout  (timeout),
    .expired  (timeout_expired)
  );

  // ==========================================================================
  // Step scheduler
  // ==========================================================================
  logic [PORTS-1:0]                open_valid;
  logic [PORTS-1:0]                open_ready;
  logic [STEP_BITS-1:0]            open_step;
  logic [RANK_BITS-1:0]            open_dest;
  logic [RANK_BITS-1:0]            open_src;
  logic [PORTS-1:0]                sent_valid;
  logic [PORTS-1:0][STEP_BITS-1:0] sent_step;
  logic                            landed_valid;
  logic [STEP_BITS-1:0]            landed_step;

  a2a_step_scheduler u_step_scheduler (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .start        (xchg_start),
    .active       (xchg_active),
    .rank         (xchg_rank),
    .nranks       (xchg_nranks),
    .window       (xchg_window),
    .open_valid   (open_valid),
    .open_ready   (open_ready),
    .open_step    (open_step),
    .open_dest    (open_dest),
    .open_src     (open_src),
    .sent_valid   (sent_valid),
    .sent_step    (sent_step),
    .landed_valid (landed_valid),
    .landed_step  (landed_step),
    .complete     (exchange_complete),
    .progress     (schedule_progress)
  );

  // ==========================================================================
  // Memory engine
  // ==========================================================================
  logic [PORTS-1:0]                     fetch_valid;
  logic [PORTS-1:0]                     fetch_ready;
  logic [PORTS-1:0][RANK_BITS-1:0]      fetch_dest;
  logic [PORTS-1:0][CHUNK_BITS-1:0]     fetch_chunk;
  logic [PORTS-1:0][STAGE_BITS-1:0]     fetch_stage;
  logic [PORTS-1:0]                     staged_valid;
  logic [PORTS-1:0][STAGE_BITS-1:0]     staged_stage;
  logic [PORTS-1:0]                     rwr_valid;
  logic [PORTS-1:0][2:0]                rwr_port;
  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] rwr_addr;
  logic [ROW_BITS-1:0]                  rwr_data;

  logic [PORTS-1:0]                     wrow_valid;
  logic [PORTS-1:0]                     wrow_ready;
  logic [PORTS-1:0][STAGE_BITS-1:0]     wrow_stage;
  logic [PORTS-1:0][ROW_INDEX_BITS-1:0] wrow_row;
  logic [PORTS-1:0][RANK_BITS-1:0]      wrow_src;
  logic [PORTS-1:0][CHUNK_BITS-1:0]     wrow_chunk;
  logic [PORTS-1:0][STEP_BITS-4:0]      wrow_round;
  logic [PORTS-1:0][STEP_BITS-1:0]      wrow_step;
  logic [PORTS-1:0]                     wrow_last;
  logic [PORTS-1:0]                     lrd_valid;
  logic [PORTS-1:0][2:0]                lrd_port;
  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] lrd_addr;
  logic [ROW_BITS-1:0]                  lrd_data;
  logic [PORTS-1:0]                     wdone_valid;
  logic [PORTS-1:0][STAGE_BITS-1:0]     wdone_stage;

  // Step of a landing row: its round from the slice, its port as the low bits
  for (genvar port = 0; port < PORTS; port++) begin : g_wrow_step
    assign wrow_step[port] = {wrow_round[port], 3'(port)};
  end

  logic                                 ar_request;
  logic [40:0]                          ar_row;
  logic                                 ar_taken;
  logic                                 read_accepted;
  logic [9:0]                           read_owed;
  logic                                 aw_request;
  logic [40:0]                          aw_row;
  logic [AXI_ID_BITS-1:0]               aw_id;
  logic                                 aw_taken;
  logic                                 w_request;
  logic [ROW_BITS-1:0]                  w_data;
  logic                                 w_taken;
  logic                                 w_accepted;
  logic [9:0]                           response_owed;

  a2a_read_engine u_read_engine (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .active        (xchg_active),
    .send_base     (send_base),
    .send_stride   (send_stride),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_dest    (fetch_dest),
    .fetch_chunk   (fetch_chunk),
    .fetch_stage   (fetch_stage),
    .staged_valid  (staged_valid),
    .staged_stage  (staged_stage),
    .ar_request    (ar_request),
    .ar_row        (ar_row),
    .ar_taken      (ar_taken),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .read_owed     (read_owed),
    .read_accepted (read_accepted),
    .rwr_valid     (rwr_valid),
    .rwr_port      (rwr_port),
    .rwr_addr      (rwr_addr),
    .rwr_data      (rwr_data),
    .memory_error  (read_memory_error),
    .progress      (read_progress)
  );

  a2a_write_engine u_write_engine (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .active        (xchg_active),
    .land_base     (land_base),
    .land_stride   (land_stride),
    .wrow_valid    (wrow_valid),
    .wrow_ready    (wrow_ready),
    .wrow_stage    (wrow_stage),
    .wrow_row      (wrow_row),
    .wrow_src      (wrow_src),
    .wrow_chunk    (wrow_chunk),
    .wrow_step     (wrow_step),
    .wrow_last     (wrow_last),
    .lrd_valid     (lrd_valid),
    .lrd_port      (lrd_port),
    .lrd_addr      (lrd_addr),
    .lrd_data      (lrd_data),
    .wdone_valid   (wdone_valid),
    .wdone_stage   (wdone_stage),
    .aw_request    (aw_request),
    .aw_row        (aw_row),
    .aw_id         (aw_id),
    .aw_taken      (aw_taken),
    .w_request     (w_request),
    .w_data        (w_data),
    .w_taken       (w_taken),
    .w_accepted    (w_accepted),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .response_owed (response_owed),
    .landed_valid  (landed_valid),
    .landed_step   (landed_step),
    .memory_error  (write_memory_error),
    .progress      (write_progress)
  );

  a2a_axi_tracker u_axi_tracker (
    .clk_core          (clk_core),
    .rst_axi_n         (axi_rst_n),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .active            (xchg_active),
    .ar_request        (ar_request),
    .ar_row            (ar_row),
    .ar_taken          (ar_taken),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .read_accepted     (read_accepted),
    .aw_request        (aw_request),
    .aw_row            (aw_row),
    .aw_id             (aw_id),
    .aw_taken          (aw_taken),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awid          (axi_awid),
    .w_request         (w_request),
    .w_data            (w_data),
    .w_taken           (w_taken),
    .w_accepted        (w_accepted),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .response_accepted (axi_bvalid && axi_bready),
    .read_owed         (read_owed),
    .response_owed     (response_owed),
    .clear             (tracker_clear)
  );

  // Fixed request fields
  assign axi_arid    = '0;
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd7;
  assign axi_arburst = 2'd1;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd7;
  assign axi_awburst = 2'd1;
  assign axi_wlast   = 1'b1;

  // ==========================================================================
  // Rotators
  // ==========================================================================
  logic [PORTS-1:0]                     txreq_valid;
  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] txreq_addr;
  logic [PORTS-1:0]                     strd_valid;
  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] strd_addr;
  logic [PORTS-1:0][LANE_BITS-1:0]      strd_data;
  logic [PORTS-1:0][LANE_BITS-1:0]      txlane_data;
  logic [PORTS-1:0]                     rxlane_valid;
  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] rxlane_addr;
  logic [PORTS-1:0][LANE_BITS-1:0]      rxlane_data;
  logic [PORTS-1:0]                     lwr_valid;
  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] lwr_addr;
  logic [PORTS-1:0][LANE_BITS-1:0]      lwr_data;

  a2a_rotation_control u_rotation_control (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .phase       (phase),
    .txreq_valid (txreq_valid),
    .txreq_addr  (txreq_addr),
    .strd_valid  (strd_valid),
    .strd_addr   (strd_addr)
  );

  a2a_tx_rotator u_tx_rotator (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .phase       (phase),
    .strd_data   (strd_data),
    .txlane_data (txlane_data)
  );

  a2a_rx_rotator u_rx_rotator (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .phase        (phase),
    .rxlane_valid (rxlane_valid),
    .rxlane_addr  (rxlane_addr),
    .rxlane_data  (rxlane_data),
    .lwr_valid    (lwr_valid),
    .lwr_addr     (lwr_addr),
    .lwr_data     (lwr_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched in the layout.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Slice chains
  // The slices' chains are gated with scan_en at both ends, so that their
  // ports and the long wires to the west edge stay quiet outside a shift and
  // carry no functional timing.
  logic [PORTS*SLICE_SCAN_CHAINS-1:0] slice_scan_in;
  logic [PORTS*SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  assign slice_scan_in = scan_in[SCAN_PORTS-1:TOP_SCAN_CHAINS] & {(PORTS*SLICE_SCAN_CHAINS){scan_en}};
  assign scan_out[SCAN_PORTS-1:TOP_SCAN_CHAINS] = slice_scan_out & {(PORTS*SLICE_SCAN_CHAINS){scan_en}};

  // Inputs that the engine never reads: the top's own scan inputs until the
  // chains are stitched, and the read ID and last flag of single-beat reads
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[TOP_SCAN_CHAINS-1:0], axi_rid, axi_rlast};
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Port slices
  // ==========================================================================
  a2a_port_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_in[0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (slice_scan_out[0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_index   (3'd0),
    .phase         (slice_phase[0]),
    .link_tx_valid (link_tx_valid[0]),
    .link_tx_ready (link_tx_ready[0]),
    .link_tx_first (link_tx_first[0]),
    .link_tx_data  (link_tx_data[0 * LANE_BITS +: LANE_BITS]),
    .link_rx_valid (link_rx_valid[0]),
    .link_rx_first (link_rx_first[0]),
    .link_rx_data  (link_rx_data[0 * LANE_BITS +: LANE_BITS]),
    .xchg_active   (xchg_active),
    .xchg_number   (xchg_number),
    .xchg_rank     (xchg_rank),
    .xchg_chunks   (xchg_chunks),
    .open_valid    (open_valid[0]),
    .open_ready    (open_ready[0]),
    .open_step     (open_step),
    .open_dest     (open_dest),
    .open_src      (open_src),
    .sent_valid    (sent_valid[0]),
    .sent_step     (sent_step[0]),
    .fetch_valid   (fetch_valid[0]),
    .fetch_ready   (fetch_ready[0]),
    .fetch_dest    (fetch_dest[0]),
    .fetch_chunk   (fetch_chunk[0]),
    .fetch_stage   (fetch_stage[0]),
    .staged_valid  (staged_valid[0]),
    .staged_stage  (staged_stage[0]),
    .rwr_valid     (rwr_valid[0]),
    .rwr_parity    (rwr_port[0][0]),
    .rwr_addr      (rwr_addr[0]),
    .rwr_data      (rwr_data[0 * LANE_BITS +: LANE_BITS]),
    .txreq_valid   (txreq_valid[0]),
    .txreq_addr    (txreq_addr[0]),
    .strd_valid    (strd_valid[0]),
    .strd_addr     (strd_addr[0]),
    .strd_data     (strd_data[0]),
    .txlane_data   (txlane_data[0]),
    .rxlane_valid  (rxlane_valid[0]),
    .rxlane_addr   (rxlane_addr[0]),
    .rxlane_data   (rxlane_data[0]),
    .lwr_valid     (lwr_valid[0]),
    .lwr_addr      (lwr_addr[0]),
    .lwr_data      (lwr_data[0]),
    .wrow_valid    (wrow_valid[0]),
    .wrow_ready    (wrow_ready[0]),
    .wrow_stage    (wrow_stage[0]),
    .wrow_row      (wrow_row[0]),
    .wrow_src      (wrow_src[0]),
    .wrow_chunk    (wrow_chunk[0]),
    .wrow_round    (wrow_round[0]),
    .wrow_last     (wrow_last[0]),
    .lrd_valid     (lrd_valid[0]),
    .lrd_parity    (lrd_port[0][0]),
    .lrd_addr      (lrd_addr[0]),
    .lrd_data      (lrd_data[0 * LANE_BITS +: LANE_BITS]),
    .wdone_valid   (wdone_valid[0]),
    .wdone_stage   (wdone_stage[0]),
    .err_crc       (err_crc[0]),
    .err_protocol  (err_protocol[0])
  );

  a2a_port_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_in[1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (slice_scan_out[1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_index   (3'd1),
    .phase         (slice_phase[1]),
    .link_tx_valid (link_tx_valid[1]),
    .link_tx_ready (link_tx_ready[1]),
    .link_tx_first (link_tx_first[1]),
    .link_tx_data  (link_tx_data[1 * LANE_BITS +: LANE_BITS]),
    .link_rx_valid (link_rx_valid[1]),
    .link_rx_first (link_rx_first[1]),
    .link_rx_data  (link_rx_data[1 * LANE_BITS +: LANE_BITS]),
    .xchg_active   (xchg_active),
    .xchg_number   (xchg_number),
    .xchg_rank     (xchg_rank),
    .xchg_chunks   (xchg_chunks),
    .open_valid    (open_valid[1]),
    .open_ready    (open_ready[1]),
    .open_step     (open_step),
    .open_dest     (open_dest),
    .open_src      (open_src),
    .sent_valid    (sent_valid[1]),
    .sent_step     (sent_step[1]),
    .fetch_valid   (fetch_valid[1]),
    .fetch_ready   (fetch_ready[1]),
    .fetch_dest    (fetch_dest[1]),
    .fetch_chunk   (fetch_chunk[1]),
    .fetch_stage   (fetch_stage[1]),
    .staged_valid  (staged_valid[1]),
    .staged_stage  (staged_stage[1]),
    .rwr_valid     (rwr_valid[1]),
    .rwr_parity    (rwr_port[1][0]),
    .rwr_addr      (rwr_addr[1]),
    .rwr_data      (rwr_data[1 * LANE_BITS +: LANE_BITS]),
    .txreq_valid   (txreq_valid[1]),
    .txreq_addr    (txreq_addr[1]),
    .strd_valid    (strd_valid[1]),
    .strd_addr     (strd_addr[1]),
    .strd_data     (strd_data[1]),
    .txlane_data   (txlane_data[1]),
    .rxlane_valid  (rxlane_valid[1]),
    .rxlane_addr   (rxlane_addr[1]),
    .rxlane_data   (rxlane_data[1]),
    .lwr_valid     (lwr_valid[1]),
    .lwr_addr      (lwr_addr[1]),
    .lwr_data      (lwr_data[1]),
    .wrow_valid    (wrow_valid[1]),
    .wrow_ready    (wrow_ready[1]),
    .wrow_stage    (wrow_stage[1]),
    .wrow_row      (wrow_row[1]),
    .wrow_src      (wrow_src[1]),
    .wrow_chunk    (wrow_chunk[1]),
    .wrow_round    (wrow_round[1]),
    .wrow_last     (wrow_last[1]),
    .lrd_valid     (lrd_valid[1]),
    .lrd_parity    (lrd_port[1][0]),
    .lrd_addr      (lrd_addr[1]),
    .lrd_data      (lrd_data[1 * LANE_BITS +: LANE_BITS]),
    .wdone_valid   (wdone_valid[1]),
    .wdone_stage   (wdone_stage[1]),
    .err_crc       (err_crc[1]),
    .err_protocol  (err_protocol[1])
  );

  a2a_port_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_in[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (slice_scan_out[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_index   (3'd2),
    .phase         (slice_phase[2]),
    .link_tx_valid (link_tx_valid[2]),
    .link_tx_ready (link_tx_ready[2]),
    .link_tx_first (link_tx_first[2]),
    .link_tx_data  (link_tx_data[2 * LANE_BITS +: LANE_BITS]),
    .link_rx_valid (link_rx_valid[2]),
    .link_rx_first (link_rx_first[2]),
    .link_rx_data  (link_rx_data[2 * LANE_BITS +: LANE_BITS]),
    .xchg_active   (xchg_active),
    .xchg_number   (xchg_number),
    .xchg_rank     (xchg_rank),
    .xchg_chunks   (xchg_chunks),
    .open_valid    (open_valid[2]),
    .open_ready    (open_ready[2]),
    .open_step     (open_step),
    .open_dest     (open_dest),
    .open_src      (open_src),
    .sent_valid    (sent_valid[2]),
    .sent_step     (sent_step[2]),
    .fetch_valid   (fetch_valid[2]),
    .fetch_ready   (fetch_ready[2]),
    .fetch_dest    (fetch_dest[2]),
    .fetch_chunk   (fetch_chunk[2]),
    .fetch_stage   (fetch_stage[2]),
    .staged_valid  (staged_valid[2]),
    .staged_stage  (staged_stage[2]),
    .rwr_valid     (rwr_valid[2]),
    .rwr_parity    (rwr_port[2][0]),
    .rwr_addr      (rwr_addr[2]),
    .rwr_data      (rwr_data[2 * LANE_BITS +: LANE_BITS]),
    .txreq_valid   (txreq_valid[2]),
    .txreq_addr    (txreq_addr[2]),
    .strd_valid    (strd_valid[2]),
    .strd_addr     (strd_addr[2]),
    .strd_data     (strd_data[2]),
    .txlane_data   (txlane_data[2]),
    .rxlane_valid  (rxlane_valid[2]),
    .rxlane_addr   (rxlane_addr[2]),
    .rxlane_data   (rxlane_data[2]),
    .lwr_valid     (lwr_valid[2]),
    .lwr_addr      (lwr_addr[2]),
    .lwr_data      (lwr_data[2]),
    .wrow_valid    (wrow_valid[2]),
    .wrow_ready    (wrow_ready[2]),
    .wrow_stage    (wrow_stage[2]),
    .wrow_row      (wrow_row[2]),
    .wrow_src      (wrow_src[2]),
    .wrow_chunk    (wrow_chunk[2]),
    .wrow_round    (wrow_round[2]),
    .wrow_last     (wrow_last[2]),
    .lrd_valid     (lrd_valid[2]),
    .lrd_parity    (lrd_port[2][0]),
    .lrd_addr      (lrd_addr[2]),
    .lrd_data      (lrd_data[2 * LANE_BITS +: LANE_BITS]),
    .wdone_valid   (wdone_valid[2]),
    .wdone_stage   (wdone_stage[2]),
    .err_crc       (err_crc[2]),
    .err_protocol  (err_protocol[2])
  );

  a2a_port_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_in[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (slice_scan_out[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_index   (3'd3),
    .phase         (slice_phase[3]),
    .link_tx_valid (link_tx_valid[3]),
    .link_tx_ready (link_tx_ready[3]),
    .link_tx_first (link_tx_first[3]),
    .link_tx_data  (link_tx_data[3 * LANE_BITS +: LANE_BITS]),
    .link_rx_valid (link_rx_valid[3]),
    .link_rx_first (link_rx_first[3]),
    .link_rx_data  (link_rx_data[3 * LANE_BITS +: LANE_BITS]),
    .xchg_active   (xchg_active),
    .xchg_number   (xchg_number),
    .xchg_rank     (xchg_rank),
    .xchg_chunks   (xchg_chunks),
    .open_valid    (open_valid[3]),
    .open_ready    (open_ready[3]),
    .open_step     (open_step),
    .open_dest     (open_dest),
    .open_src      (open_src),
    .sent_valid    (sent_valid[3]),
    .sent_step     (sent_step[3]),
    .fetch_valid   (fetch_valid[3]),
    .fetch_ready   (fetch_ready[3]),
    .fetch_dest    (fetch_dest[3]),
    .fetch_chunk   (fetch_chunk[3]),
    .fetch_stage   (fetch_stage[3]),
    .staged_valid  (staged_valid[3]),
    .staged_stage  (staged_stage[3]),
    .rwr_valid     (rwr_valid[3]),
    .rwr_parity    (rwr_port[3][0]),
    .rwr_addr      (rwr_addr[3]),
    .rwr_data      (rwr_data[3 * LANE_BITS +: LANE_BITS]),
    .txreq_valid   (txreq_valid[3]),
    .txreq_addr    (txreq_addr[3]),
    .strd_valid    (strd_valid[3]),
    .strd_addr     (strd_addr[3]),
    .strd_data     (strd_data[3]),
    .txlane_data   (txlane_data[3]),
    .rxlane_valid  (rxlane_valid[3]),
    .rxlane_addr   (rxlane_addr[3]),
    .rxlane_data   (rxlane_data[3]),
    .lwr_valid     (lwr_valid[3]),
    .lwr_addr      (lwr_addr[3]),
    .lwr_data      (lwr_data[3]),
    .wrow_valid    (wrow_valid[3]),
    .wrow_ready    (wrow_ready[3]),
    .wrow_stage    (wrow_stage[3]),
    .wrow_row      (wrow_row[3]),
    .wrow_src      (wrow_src[3]),
    .wrow_chunk    (wrow_chunk[3]),
    .wrow_round    (wrow_round[3]),
    .wrow_last     (wrow_last[3]),
    .lrd_valid     (lrd_valid[3]),
    .lrd_parity    (lrd_port[3][0]),
    .lrd_addr      (lrd_addr[3]),
    .lrd_data      (lrd_data[3 * LANE_BITS +: LANE_BITS]),
    .wdone_valid   (wdone_valid[3]),
    .wdone_stage   (wdone_stage[3]),
    .err_crc       (err_crc[3]),
    .err_protocol  (err_protocol[3])
  );

  a2a_port_slice u_slice4 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_in[4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (slice_scan_out[4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_index   (3'd4),
    .phase         (slice_phase[4]),
    .link_tx_valid (link_tx_valid[4]),
    .link_tx_ready (link_tx_ready[4]),
    .link_tx_first (link_tx_first[4]),
    .link_tx_data  (link_tx_data[4 * LANE_BITS +: LANE_BITS]),
    .link_rx_valid (link_rx_valid[4]),
    .link_rx_first (link_rx_first[4]),
    .link_rx_data  (link_rx_data[4 * LANE_BITS +: LANE_BITS]),
    .xchg_active   (xchg_active),
    .xchg_number   (xchg_number),
    .xchg_rank     (xchg_rank),
    .xchg_chunks   (xchg_chunks),
    .open_valid    (open_valid[4]),
    .open_ready    (open_ready[4]),
    .open_step     (open_step),
    .open_dest     (open_dest),
    .open_src      (open_src),
    .sent_valid    (sent_valid[4]),
    .sent_step     (sent_step[4]),
    .fetch_valid   (fetch_valid[4]),
    .fetch_ready   (fetch_ready[4]),
    .fetch_dest    (fetch_dest[4]),
    .fetch_chunk   (fetch_chunk[4]),
    .fetch_stage   (fetch_stage[4]),
    .staged_valid  (staged_valid[4]),
    .staged_stage  (staged_stage[4]),
    .rwr_valid     (rwr_valid[4]),
    .rwr_parity    (rwr_port[4][0]),
    .rwr_addr      (rwr_addr[4]),
    .rwr_data      (rwr_data[4 * LANE_BITS +: LANE_BITS]),
    .txreq_valid   (txreq_valid[4]),
    .txreq_addr    (txreq_addr[4]),
    .strd_valid    (strd_valid[4]),
    .strd_addr     (strd_addr[4]),
    .strd_data     (strd_data[4]),
    .txlane_data   (txlane_data[4]),
    .rxlane_valid  (rxlane_valid[4]),
    .rxlane_addr   (rxlane_addr[4]),
    .rxlane_data   (rxlane_data[4]),
    .lwr_valid     (lwr_valid[4]),
    .lwr_addr      (lwr_addr[4]),
    .lwr_data      (lwr_data[4]),
    .wrow_valid    (wrow_valid[4]),
    .wrow_ready    (wrow_ready[4]),
    .wrow_stage    (wrow_stage[4]),
    .wrow_row      (wrow_row[4]),
    .wrow_src      (wrow_src[4]),
    .wrow_chunk    (wrow_chunk[4]),
    .wrow_round    (wrow_round[4]),
    .wrow_last     (wrow_last[4]),
    .lrd_valid     (lrd_valid[4]),
    .lrd_parity    (lrd_port[4][0]),
    .lrd_addr      (lrd_addr[4]),
    .lrd_data      (lrd_data[4 * LANE_BITS +: LANE_BITS]),
    .wdone_valid   (wdone_valid[4]),
    .wdone_stage   (wdone_stage[4]),
    .err_crc       (err_crc[4]),
    .err_protocol  (err_protocol[4])
  );

  a2a_port_slice u_slice5 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_in[5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (slice_scan_out[5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_index   (3'd5),
    .phase         (slice_phase[5]),
    .link_tx_valid (link_tx_valid[5]),
    .link_tx_ready (link_tx_ready[5]),
    .link_tx_first (link_tx_first[5]),
    .link_tx_data  (link_tx_data[5 * LANE_BITS +: LANE_BITS]),
    .link_rx_valid (link_rx_valid[5]),
    .link_rx_first (link_rx_first[5]),
    .link_rx_data  (link_rx_data[5 * LANE_BITS +: LANE_BITS]),
    .xchg_active   (xchg_active),
    .xchg_number   (xchg_number),
    .xchg_rank     (xchg_rank),
    .xchg_chunks   (xchg_chunks),
    .open_valid    (open_valid[5]),
    .open_ready    (open_ready[5]),
    .open_step     (open_step),
    .open_dest     (open_dest),
    .open_src      (open_src),
    .sent_valid    (sent_valid[5]),
    .sent_step     (sent_step[5]),
    .fetch_valid   (fetch_valid[5]),
    .fetch_ready   (fetch_ready[5]),
    .fetch_dest    (fetch_dest[5]),
    .fetch_chunk   (fetch_chunk[5]),
    .fetch_stage   (fetch_stage[5]),
    .staged_valid  (staged_valid[5]),
    .staged_stage  (staged_stage[5]),
    .rwr_valid     (rwr_valid[5]),
    .rwr_parity    (rwr_port[5][0]),
    .rwr_addr      (rwr_addr[5]),
    .rwr_data      (rwr_data[5 * LANE_BITS +: LANE_BITS]),
    .txreq_valid   (txreq_valid[5]),
    .txreq_addr    (txreq_addr[5]),
    .strd_valid    (strd_valid[5]),
    .strd_addr     (strd_addr[5]),
    .strd_data     (strd_data[5]),
    .txlane_data   (txlane_data[5]),
    .rxlane_valid  (rxlane_valid[5]),
    .rxlane_addr   (rxlane_addr[5]),
    .rxlane_data   (rxlane_data[5]),
    .lwr_valid     (lwr_valid[5]),
    .lwr_addr      (lwr_addr[5]),
    .lwr_data      (lwr_data[5]),
    .wrow_valid    (wrow_valid[5]),
    .wrow_ready    (wrow_ready[5]),
    .wrow_stage    (wrow_stage[5]),
    .wrow_row      (wrow_row[5]),
    .wrow_src      (wrow_src[5]),
    .wrow_chunk    (wrow_chunk[5]),
    .wrow_round    (wrow_round[5]),
    .wrow_last     (wrow_last[5]),
    .lrd_valid     (lrd_valid[5]),
    .lrd_parity    (lrd_port[5][0]),
    .lrd_addr      (lrd_addr[5]),
    .lrd_data      (lrd_data[5 * LANE_BITS +: LANE_BITS]),
    .wdone_valid   (wdone_valid[5]),
    .wdone_stage   (wdone_stage[5]),
    .err_crc       (err_crc[5]),
    .err_protocol  (err_protocol[5])
  );

  a2a_port_slice u_slice6 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_in[6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (slice_scan_out[6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_index   (3'd6),
    .phase         (slice_phase[6]),
    .link_tx_valid (link_tx_valid[6]),
    .link_tx_ready (link_tx_ready[6]),
    .link_tx_first (link_tx_first[6]),
    .link_tx_data  (link_tx_data[6 * LANE_BITS +: LANE_BITS]),
    .link_rx_valid (link_rx_valid[6]),
    .link_rx_first (link_rx_first[6]),
    .link_rx_data  (link_rx_data[6 * LANE_BITS +: LANE_BITS]),
    .xchg_active   (xchg_active),
    .xchg_number   (xchg_number),
    .xchg_rank     (xchg_rank),
    .xchg_chunks   (xchg_chunks),
    .open_valid    (open_valid[6]),
    .open_ready    (open_ready[6]),
    .open_step     (open_step),
    .open_dest     (open_dest),
    .open_src      (open_src),
    .sent_valid    (sent_valid[6]),
    .sent_step     (sent_step[6]),
    .fetch_valid   (fetch_valid[6]),
    .fetch_ready   (fetch_ready[6]),
    .fetch_dest    (fetch_dest[6]),
    .fetch_chunk   (fetch_chunk[6]),
    .fetch_stage   (fetch_stage[6]),
    .staged_valid  (staged_valid[6]),
    .staged_stage  (staged_stage[6]),
    .rwr_valid     (rwr_valid[6]),
    .rwr_parity    (rwr_port[6][0]),
    .rwr_addr      (rwr_addr[6]),
    .rwr_data      (rwr_data[6 * LANE_BITS +: LANE_BITS]),
    .txreq_valid   (txreq_valid[6]),
    .txreq_addr    (txreq_addr[6]),
    .strd_valid    (strd_valid[6]),
    .strd_addr     (strd_addr[6]),
    .strd_data     (strd_data[6]),
    .txlane_data   (txlane_data[6]),
    .rxlane_valid  (rxlane_valid[6]),
    .rxlane_addr   (rxlane_addr[6]),
    .rxlane_data   (rxlane_data[6]),
    .lwr_valid     (lwr_valid[6]),
    .lwr_addr      (lwr_addr[6]),
    .lwr_data      (lwr_data[6]),
    .wrow_valid    (wrow_valid[6]),
    .wrow_ready    (wrow_ready[6]),
    .wrow_stage    (wrow_stage[6]),
    .wrow_row      (wrow_row[6]),
    .wrow_src      (wrow_src[6]),
    .wrow_chunk    (wrow_chunk[6]),
    .wrow_round    (wrow_round[6]),
    .wrow_last     (wrow_last[6]),
    .lrd_valid     (lrd_valid[6]),
    .lrd_parity    (lrd_port[6][0]),
    .lrd_addr      (lrd_addr[6]),
    .lrd_data      (lrd_data[6 * LANE_BITS +: LANE_BITS]),
    .wdone_valid   (wdone_valid[6]),
    .wdone_stage   (wdone_stage[6]),
    .err_crc       (err_crc[6]),
    .err_protocol  (err_protocol[6])
  );

  a2a_port_slice u_slice7 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_in[7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (slice_scan_out[7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_index   (3'd7),
    .phase         (slice_phase[7]),
    .link_tx_valid (link_tx_valid[7]),
    .link_tx_ready (link_tx_ready[7]),
    .link_tx_first (link_tx_first[7]),
    .link_tx_data  (link_tx_data[7 * LANE_BITS +: LANE_BITS]),
    .link_rx_valid (link_rx_valid[7]),
    .link_rx_first (link_rx_first[7]),
    .link_rx_data  (link_rx_data[7 * LANE_BITS +: LANE_BITS]),
    .xchg_active   (xchg_active),
    .xchg_number   (xchg_number),
    .xchg_rank     (xchg_rank),
    .xchg_chunks   (xchg_chunks),
    .open_valid    (open_valid[7]),
    .open_ready    (open_ready[7]),
    .open_step     (open_step),
    .open_dest     (open_dest),
    .open_src      (open_src),
    .sent_valid    (sent_valid[7]),
    .sent_step     (sent_step[7]),
    .fetch_valid   (fetch_valid[7]),
    .fetch_ready   (fetch_ready[7]),
    .fetch_dest    (fetch_dest[7]),
    .fetch_chunk   (fetch_chunk[7]),
    .fetch_stage   (fetch_stage[7]),
    .staged_valid  (staged_valid[7]),
    .staged_stage  (staged_stage[7]),
    .rwr_valid     (rwr_valid[7]),
    .rwr_parity    (rwr_port[7][0]),
    .rwr_addr      (rwr_addr[7]),
    .rwr_data      (rwr_data[7 * LANE_BITS +: LANE_BITS]),
    .txreq_valid   (txreq_valid[7]),
    .txreq_addr    (txreq_addr[7]),
    .strd_valid    (strd_valid[7]),
    .strd_addr     (strd_addr[7]),
    .strd_data     (strd_data[7]),
    .txlane_data   (txlane_data[7]),
    .rxlane_valid  (rxlane_valid[7]),
    .rxlane_addr   (rxlane_addr[7]),
    .rxlane_data   (rxlane_data[7]),
    .lwr_valid     (lwr_valid[7]),
    .lwr_addr      (lwr_addr[7]),
    .lwr_data      (lwr_data[7]),
    .wrow_valid    (wrow_valid[7]),
    .wrow_ready    (wrow_ready[7]),
    .wrow_stage    (wrow_stage[7]),
    .wrow_row      (wrow_row[7]),
    .wrow_src      (wrow_src[7]),
    .wrow_chunk    (wrow_chunk[7]),
    .wrow_round    (wrow_round[7]),
    .wrow_last     (wrow_last[7]),
    .lrd_valid     (lrd_valid[7]),
    .lrd_parity    (lrd_port[7][0]),
    .lrd_addr      (lrd_addr[7]),
    .lrd_data      (lrd_data[7 * LANE_BITS +: LANE_BITS]),
    .wdone_valid   (wdone_valid[7]),
    .wdone_stage   (wdone_stage[7]),
    .err_crc       (err_crc[7]),
    .err_protocol  (err_protocol[7])
  );

endmodule
