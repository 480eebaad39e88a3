// ============================================================================
// greenling_a2a_tb.sv : self-checking top-level testbench
// ============================================================================

module greenling_a2a_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import a2a_pkg::*;
  import a2a_ref_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                       clk_core;
  logic                       clk_cfg;
  logic                       rst_core_n;
  logic                       rst_cfg_n;
  logic                       scan_en;
  logic                       test_mode;
  logic [SCAN_PORTS-1:0]      scan_in;
  logic [SCAN_PORTS-1:0]      scan_out;

  logic [PORTS-1:0]           link_tx_valid;
  logic [PORTS-1:0]           link_tx_ready;
  logic [PORTS-1:0]           link_tx_first;
  logic [PORTS*LANE_BITS-1:0] link_tx_data;
  logic [PORTS-1:0]           link_rx_valid;
  logic [PORTS-1:0]           link_rx_first;
  logic [PORTS*LANE_BITS-1:0] link_rx_data;

  logic                       axi_arvalid;
  logic                       axi_arready;
  logic [ADDR_BITS-1:0]       axi_araddr;
  logic [AXI_ID_BITS-1:0]     axi_arid;
  logic [7:0]                 axi_arlen;
  logic [2:0]                 axi_arsize;
  logic [1:0]                 axi_arburst;
  logic                       axi_rvalid;
  logic                       axi_rready;
  logic [ROW_BITS-1:0]        axi_rdata;
  logic [AXI_ID_BITS-1:0]     axi_rid;
  logic [1:0]                 axi_rresp;
  logic                       axi_rlast;
  logic                       axi_awvalid;
  logic                       axi_awready;
  logic [ADDR_BITS-1:0]       axi_awaddr;
  logic [AXI_ID_BITS-1:0]     axi_awid;
  logic [7:0]                 axi_awlen;
  logic [2:0]                 axi_awsize;
  logic [1:0]                 axi_awburst;
  logic                       axi_wvalid;
  logic                       axi_wready;
  logic [ROW_BITS-1:0]        axi_wdata;
  logic [ROW_BYTES-1:0]       axi_wstrb;
  logic                       axi_wlast;
  logic                       axi_bvalid;
  logic                       axi_bready;
  logic [AXI_ID_BITS-1:0]     axi_bid;
  logic [1:0]                 axi_bresp;

  logic                       cmd_valid;
  logic                       cmd_ready;
  logic [ADDR_BITS-1:0]       cmd_send_base;
  logic [ADDR_BITS-1:0]       cmd_land_base;
  logic [CHUNK_BITS-1:0]      cmd_chunks;
  logic [XCHG_BITS-1:0]       cmd_tag;
  logic                       cmd_done_valid;
  logic [XCHG_BITS-1:0]       cmd_done_tag;
  logic [STATUS_BITS-1:0]     cmd_done_status;

  logic                       reg_req;
  logic                       reg_write;
  logic [15:0]                reg_addr;
  logic [31:0]                reg_wdata;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;

  greenling_a2a dut (.*);

  // ==========================================================================
  // Run control
  // ==========================================================================
  string           test_name;
  int unsigned     seed;
  real             core_period_ns;
  longint          cycle;
  longint          cycle_limit;
  longint unsigned random_state;

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    $fatal(1, "check failed");
  endfunction

  // A run is a list of parts, and +part=NAME runs one of them alone, named
  // by its test or by one of the test's cases
  string run_part;
  int    parts_run;

  function automatic bit part_on(string test, string name = "");
    return run_part == "" || run_part == test || (name != "" && run_part == name);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (limit == 0) begin
      return 0;
    end
    return random_state[63:32] % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.941;
    end
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The config clock starts off the core clock's grid, so edges drift apart
  localparam realtime CONFIG_PERIOD_NS = 4.0;

  initial begin
    clk_cfg = 1'b0;
    #1.317;
    forever begin
      #(CONFIG_PERIOD_NS / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  // ==========================================================================
  // Handshake outputs as the memory and the host see them
  // ==========================================================================
  // The memory and the command host reach these outputs through 300 ps of
  // wire and logic, within the outside budget of 376 ps, so their flops take
  // at each edge the value that the pin held 300 ps before it. A second copy
  // of cmd_done_valid stands for a host placed 50 ps from the pin.
  logic    seen_axi_rready;
  logic    seen_axi_bready;
  logic    seen_cmd_ready;
  logic    seen_cmd_done_valid;
  logic    near_cmd_done_valid;

  always @(posedge clk_core) begin
    #(core_period_ns - 0.3);
    seen_axi_rready     = axi_rready;
    seen_axi_bready     = axi_bready;
    seen_cmd_ready      = cmd_ready;
    seen_cmd_done_valid = cmd_done_valid;
  end

  always @(posedge clk_core) begin
    #(core_period_ns - 0.05);
    near_cmd_done_valid = cmd_done_valid;
  end

  // Edge times, and the first handshake output that changed between edges
  realtime last_core_edge;
  realtime core_edge_period;
  bit      edge_watch;
  string   off_edge_change;
  bit      seen_done_at_edge;
  bit      near_done_at_edge;

  always @(posedge clk_core) begin
    core_edge_period  = $realtime - last_core_edge;
    last_core_edge    = $realtime;
    seen_done_at_edge = seen_cmd_done_valid;
    near_done_at_edge = near_cmd_done_valid;
  end

  function automatic void note_change(string name, logic value);
    if (edge_watch && off_edge_change == "" && $realtime != last_core_edge) begin
      off_edge_change = $sformatf("%s went to %b at %.3f ns, %.0f ps after a clock edge", name, value,
                                  $realtime, ($realtime - last_core_edge) * 1000.0);
    end
  endfunction

  always @(axi_arvalid)    note_change("axi_arvalid", axi_arvalid);
  always @(axi_rready)     note_change("axi_rready", axi_rready);
  always @(axi_awvalid)    note_change("axi_awvalid", axi_awvalid);
  always @(axi_wvalid)     note_change("axi_wvalid", axi_wvalid);
  always @(axi_bready)     note_change("axi_bready", axi_bready);
  always @(cmd_ready)      note_change("cmd_ready", cmd_ready);
  always @(cmd_done_valid) note_change("cmd_done_valid", cmd_done_valid);

  // ==========================================================================
  // Settings of a run
  // ==========================================================================
  int unsigned memory_latency_min;
  int unsigned memory_latency_max;
  int unsigned ar_ready_pct;
  int unsigned aw_ready_pct;
  int unsigned w_ready_pct;
  int unsigned r_gap_pct;
  int unsigned b_gap_pct;
  int unsigned fabric_latency [PORTS];
  int unsigned tx_stall_mode;
  int unsigned rx_bubble_pct;
  bit          peer_random_order;
  int unsigned credit_hold_cycles;

  // ==========================================================================
  // Exchange state
  // ==========================================================================
  localparam int MAX_STEPS   = 128;
  localparam int MAX_CHUNKS  = 256;
  localparam int MAX_XCHG    = 64;
  localparam int FABRIC_SLOTS = 512;

  xchg_t       contexts [MAX_XCHG];
  int          context_count;
  int          current;
  longint      accept_cycle;
  bit          expect_crc;
  bit          expect_protocol;
  bit          expect_memory;
  bit          expect_timeout;
  bit          expect_config;
  bit          config_race;
  bit          injected_cut;
  bit          late_beats;
  int          done_count;
  int          race_aw_mark;
  longint      last_progress;
  longint      last_activity;

  // Copies that a register write racing the command may have produced
  xchg_t       candidates [4];
  int          candidate_count;

  // Send side, per step of the running exchange
  int          tx_sent [MAX_STEPS];
  int          dut_granted [MAX_STEPS];
  int          header_carried [MAX_STEPS];
  int          dut_granted_port [PORTS];
  int          dut_freed_port [PORTS];
  int          pool_slack [PORTS];
  int          steps_sent;
  string       no_credit_reason;

  // Receive side
  int          rx_chunks_in [MAX_STEPS];
  int          credits_in [2][MAX_STEPS];
  bit [7:0]    read_seen [MAX_STEPS][MAX_CHUNKS];
  bit [7:0]    land_seen [MAX_STEPS][MAX_CHUNKS];
  byte unsigned w_rows [MAX_STEPS][MAX_CHUNKS];
  bit [7:0]    w_row_seen [MAX_STEPS][MAX_CHUNKS];
  bit          last_row_twice [MAX_STEPS][MAX_CHUNKS];
  int          reads_done;
  int          rows_landed;
  int          step_rows_landed [MAX_STEPS];
  int          oldest_step;
  longint      first_header_cycle [MAX_STEPS];

  // TX monitor, per port
  bit           chunk_open [PORTS];
  int           chunk_step [PORTS];
  int           chunk_index [PORTS];
  int           chunk_words [PORTS];
  logic [31:0]  chunk_crc [PORTS];
  logic [1023:0] chunk_row [PORTS];
  bit           tx_waiting [PORTS];
  bit           tx_prev_first [PORTS];
  logic [127:0] tx_prev_data [PORTS];
  longint       tx_gap_cycle [PORTS];
  int           tx_gap_words [PORTS];

  // Throughput record. Streams 0 to 7 are the ports sending, 8 is R, 9 is W
  // and 10 to 17 are the ports receiving. Only the first ten count words.
  localparam int STREAMS       = 18;
  localparam int RX_STREAM     = 10;
  localparam int RECORD_CYCLES = 65536;
  bit          measuring;
  longint      stream_first [STREAMS];
  longint      stream_last [STREAMS];
  int          stream_total [STREAMS];
  int          rx_position [PORTS];
  bit [9:0]    activity [RECORD_CYCLES];

  // Resets, with the edges of each clock counted from the last change of each pin
  localparam realtime SAMPLE_WINDOW = 0.03;
  realtime     core_fall_time;
  realtime     core_rise_time;
  realtime     cfg_fall_time;
  realtime     cfg_rise_time;
  int          core_fall_edges;
  int          core_rise_edges;
  int          core_fall_slack;
  int          core_rise_slack;
  int          cfg_fall_core_edges;
  int          cfg_fall_core_slack;
  int          cfg_fall_edges;
  int          cfg_rise_edges;
  int          cfg_fall_slack;
  int          cfg_rise_slack;
  bit          abort_pending;
  bit          after_core_reset;
  int          ar_held_left;
  int          aw_held_left;
  int          aborted_context;
  int          reset_generation;
  logic [31:0] shadow_before_reset [8];

  // ==========================================================================
  // Peer ranks
  // ==========================================================================
  typedef struct {
    bit           valid;
    bit           first;
    logic [127:0] data;
    bit           real_credit;
    int           credit_parity;
    int           credit_step;
    int           credit_count;
    bit           real_chunk;
    int           chunk_step;
  } link_word_t;

  typedef struct {
    longint due;
    int     parity;
    int     step;
    int     count;
  } peer_event_t;

  typedef struct {
    longint due;
    int     kind;
    int     step;
  } injection_t;

  localparam int KIND_NORMAL    = 0;
  localparam int KIND_BAD_CRC   = 1;
  localparam int KIND_CUT       = 2;
  localparam int KIND_BOGUS     = 3;
  localparam int INJECT_HEADER_FLIP = 1;
  localparam int INJECT_CREDIT_FLIP = 2;
  localparam int INJECT_CLOSED_STEP = 3;
  localparam int INJECT_WRONG_XCHG  = 4;
  localparam int INJECT_BAD_CRC     = 5;
  localparam int INJECT_CUT         = 6;
  localparam int INJECT_WRONG_DEST  = 7;
  localparam int INJECT_FALSE_CREDIT = 8;
  localparam int INJECT_STRAY       = 9;

  link_word_t  fabric [PORTS][FABRIC_SLOTS];
  link_word_t  rx_now [PORTS];
  peer_event_t credit_events [PORTS][$];
  peer_event_t free_events [PORTS][$];
  injection_t  injections [PORTS][$];

  // Receivers, by exchange parity
  bit          peer_armed [2];
  bit          peer_grant_open [2];
  xchg_t       peer_context [2];
  int          pool_free [2][PORTS];
  int          peer_granted [2][MAX_STEPS];
  int          peer_owed [2][MAX_STEPS];
  longint      peer_owed_since [2][MAX_STEPS];
  longint      grant_start [2][MAX_STEPS];

  // Senders, running exchange
  xchg_t       sender_context;
  bit          peers_sending;
  int          sender_credits [MAX_STEPS];
  int          sender_next [MAX_STEPS];
  longint      sender_start [MAX_STEPS];
  int          chunks_left;

  // Launcher, per port
  bit           launch_busy [PORTS];
  int           launch_kind [PORTS];
  int           launch_step [PORTS];
  int           launch_chunk [PORTS];
  int           launch_word [PORTS];
  int           launch_cut_at [PORTS];
  int           launch_salt [PORTS];
  logic [127:0] launch_header [PORTS];
  logic [31:0]  launch_crc [PORTS];
  link_word_t   launch_meta [PORTS];

  // TX backpressure
  int           stall_left [PORTS];
  bit           tx_hold [PORTS];

  // Landing pool frees of the running exchange, per port
  longint       free_cycles [PORTS][$];

  // Credits that a header to the source rank must carry
  localparam int GRANT_MARGIN = 48;
  longint       credit_base_cycle [MAX_STEPS];
  int           credit_base_count [MAX_STEPS];

  // ==========================================================================
  // Memory model state
  // ==========================================================================
  typedef struct {
    longint       due;
    logic [1023:0] data;
    logic [1:0]   resp;
  } read_beat_t;

  typedef struct {
    longint unsigned addr;
    int              id;
    int              context_index;
    int              generation;
  } write_address_t;

  typedef struct {
    logic [1023:0] data;
    logic [127:0]  strobe;
  } write_beat_t;

  typedef struct {
    longint          due;
    row_ref_t        row;
    int              context_index;
    logic [1:0]      resp;
    bit              counts;
  } write_response_t;

  logic [1023:0]   memory [longint unsigned];
  read_beat_t      read_queue [$];
  write_address_t  aw_queue [$];
  write_beat_t     w_queue [$];
  write_response_t b_queue [8][$];
  longint          read_last_due;
  longint          b_last_due [8];
  bit              b_showing;
  int              b_showing_id;
  int              aw_accepted;
  int              w_accepted;
  int              ar_context;
  int              aw_context;
  int              aw_generation;
  int              inject_rresp_beat;
  int              inject_bresp_beat;
  int              b_gate_id;
  int              b_gate_budget;
  longint          b_gate_cycle;

  bit              ar_waiting;
  longint unsigned ar_prev_addr;
  bit              aw_waiting;
  longint unsigned aw_prev_addr;
  int              aw_prev_id;
  bit              w_waiting;
  logic [1023:0]   w_prev_data;
  logic [127:0]    w_prev_strobe;
  bit              ar_prev_valid;
  bit              aw_prev_valid;

  function automatic logic [1023:0] memory_peek(longint unsigned addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return memory_row(addr);
  endfunction

  function automatic bit axi_owed();
    int pending;
    pending = read_queue.size() + aw_queue.size() + w_queue.size();
    for (int id = 0; id < 8; id++) begin
      pending += b_queue[id].size();
    end
    return pending != 0 || b_showing;
  endfunction

  // ==========================================================================
  // Exchange start and finish
  // ==========================================================================
  function automatic int parity_of(int unsigned tag);
    return tag & 1;
  endfunction

  function automatic int first_step(int port);
    return (port == 0) ? 8 : port;
  endfunction

  function automatic void clear_exchange_state();
    for (int step = 0; step < MAX_STEPS; step++) begin
      tx_sent[step]      = 0;
      dut_granted[step]  = 0;
      header_carried[step] = 0;
      rx_chunks_in[step] = 0;
      sender_credits[step] = 0;
      sender_next[step]  = 0;
      sender_start[step] = 0;
      step_rows_landed[step] = 0;
      first_header_cycle[step] = 0;
      credit_base_cycle[step]  = 0;
      credit_base_count[step]  = 0;
      for (int chunk = 0; chunk < MAX_CHUNKS; chunk++) begin
        read_seen[step][chunk] = '0;
        land_seen[step][chunk] = '0;
        w_rows[step][chunk]    = 0;
        w_row_seen[step][chunk]     = '0;
        last_row_twice[step][chunk] = 0;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      dut_granted_port[port] = 0;
      dut_freed_port[port]   = 0;
      free_cycles[port].delete();
      pool_slack[port]       = 0;
      chunk_open[port]       = 0;
      credit_events[port].delete();
    end
    steps_sent      = 0;
    oldest_step     = 1;
    reads_done      = 0;
    rows_landed     = 0;
    expect_crc      = 0;
    expect_protocol = 0;
    expect_memory   = 0;
    injected_cut    = 0;
  endfunction

  function automatic void arm_receivers(xchg_t x, longint start, int unsigned skew);
    int parity;
    parity = parity_of(x.tag);
    peer_armed[parity]      = 1;
    peer_grant_open[parity] = 1;
    peer_context[parity]    = x;
    for (int port = 0; port < PORTS; port++) begin
      pool_free[parity][port] = 8;
    end
    for (int step = 0; step < MAX_STEPS; step++) begin
      peer_granted[parity][step]    = 0;
      peer_owed[parity][step]       = 0;
      peer_owed_since[parity][step] = 0;
      grant_start[parity][step]     = start + random_below(skew + 1) + hold_cycles[step];
      hold_cycles[step]             = 0;
    end
  endfunction

  function automatic void disarm_receivers(int parity);
    peer_armed[parity]      = 0;
    peer_grant_open[parity] = 0;
    for (int step = 0; step < MAX_STEPS; step++) begin
      credits_in[parity][step] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int index = free_events[port].size() - 1; index >= 0; index--) begin
        if (free_events[port][index].parity == parity) begin
          free_events[port].delete(index);
        end
      end
    end
  endfunction

  bit          early_armed;
  int unsigned start_skew;
  longint      hold_cycles [MAX_STEPS];
  bit          tag_known;
  int unsigned last_tag;

  function automatic xchg_t shadow_context(longint unsigned send_base, longint unsigned land_base,
                                          int unsigned chunks, int unsigned tag);
    xchg_t x;
    x.rank        = shadow[1] & 32'h7F;
    x.nranks      = shadow[2] & 32'hFF;
    x.window      = shadow[3] & 32'hFF;
    x.send_stride = shadow[4] & 32'hFFFF_FF80;
    x.land_stride = shadow[5] & 32'hFFFF_FF80;
    x.timeout     = shadow[6];
    x.err_enable  = shadow[7] & 32'h1F;
    x.send_base   = send_base;
    x.land_base   = land_base;
    x.chunks      = chunks;
    x.tag         = tag;
    return x;
  endfunction

  function automatic void accept_command();
    xchg_t x;
    int    parity;
    x = shadow_context(cmd_send_base, cmd_land_base, cmd_chunks, cmd_tag);
    if (tag_known && x.tag != ((last_tag + 1) & 8'hFF)) begin
      fail($sformatf("the bench offers exchange %02h after %02h", x.tag, last_tag));
    end
    tag_known     = 1;
    last_tag      = x.tag;
    current       = context_count;
    contexts[current] = x;
    context_count = (context_count + 1) % MAX_XCHG;
    accept_cycle  = cycle;
    race_aw_mark  = aw_accepted;
    after_core_reset = 0;
    last_progress = cycle;
    clear_exchange_state();
    build_candidates(x);

    // A command taken at the first core edges of a config reset starts a copy that the reset meets
    if (cfg_rise_time < cfg_fall_time && cfg_fall_core_edges < 3 + cfg_fall_core_slack) begin
      expect_config = 1;
    end

    if (expect_config) begin
      return;
    end

    chunks_left = step_count(x) * x.chunks;
    parity      = parity_of(x.tag);
    if (early_armed && peer_armed[parity]) begin
      if (!same_exchange(peer_context[parity], x)) begin
        fail("the command's copy differs from the exchange that the peers started early");
      end
      peer_grant_open[parity] = 1;
    end else begin
      arm_receivers(x, cycle, start_skew);
    end
    early_armed    = 0;
    peers_sending  = 1;
    sender_context = x;
    for (int step = 0; step < MAX_STEPS; step++) begin
      sender_start[step] = cycle + random_below(start_skew + 1);
    end
  endfunction

  // Where zones overlap, a row may hold any of the rows landed at its address
  function automatic bit landed_elsewhere(xchg_t x, longint unsigned addr, logic [1023:0] data);
    if (!zones_overlap(x)) begin
      return 0;
    end
    for (int step = 1; step <= step_count(x); step++) begin
      for (int chunk = 0; chunk < x.chunks; chunk++) begin
        for (int row = 0; row < 8; row++) begin
          if (land_row_addr(x, step, chunk, row) == addr && land_row_data(x, step, chunk, row) == data) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic void check_final_memory(xchg_t x);
    longint unsigned addr;
    logic [1023:0]   data;
    for (int step = 1; step <= step_count(x); step++) begin
      for (int chunk = 0; chunk < x.chunks; chunk++) begin
        for (int row = 0; row < 8; row++) begin
          addr = land_row_addr(x, step, chunk, row);
          data = memory_peek(addr);
          if (data != land_row_data(x, step, chunk, row) && !landed_elsewhere(x, addr, data)) begin
            fail($sformatf("landing row of step %0d chunk %0d row %0d holds wrong data", step, chunk, row));
          end
        end
      end
    end
  endfunction

  function automatic void finish_exchange();
    xchg_t      x;
    logic [4:0] expected;
    longint     quiet;
    x = contexts[current];

    // A config reset near the copy may or may not have met it
    if (config_race && cmd_done_status == 5'b01000) begin
      if (reads_done != 0 || aw_accepted != race_aw_mark || steps_sent != 0) begin
        fail("traffic from an exchange whose configuration copy failed");
      end
      for (int step = 1; step <= step_count(x); step++) begin
        if (tx_sent[step] != 0 || dut_granted[step] != 0) begin
          fail("link words from an exchange whose configuration copy failed");
        end
      end
      expect_config = 1;
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < FABRIC_SLOTS; slot++) begin
          fabric[port][slot].real_credit = 0;
          fabric[port][slot].real_chunk  = 0;
        end
      end
    end
    config_race = 0;
    expected = expected_status(x, expect_crc, expect_protocol, expect_timeout, expect_config,
                               expect_memory);
    if (cmd_done_tag !== x.tag[7:0]) begin
      fail($sformatf("completion tag %0h, expected %0h", cmd_done_tag, x.tag));
    end
    if (cmd_done_status !== expected) begin
      fail($sformatf("completion status %b, expected %b", cmd_done_status, expected));
    end

    if (expect_config) begin
      // no traffic is checked where it would appear
    end else if (expect_timeout && late_beats) begin
      // the completion waited for R beats owed at the time-out
    end else if (expect_timeout) begin
      quiet = cycle - last_progress;
      $display("time-out after %0d quiet cycles, TIMEOUT %0d", quiet, x.timeout);
      if (quiet < longint'(x.timeout) - 2 || quiet > longint'(x.timeout) + 24) begin
        fail($sformatf("time-out after %0d quiet cycles, TIMEOUT is %0d", quiet, x.timeout));
      end
    end else begin
      for (int step = 1; step <= step_count(x); step++) begin
        if (tx_sent[step] != x.chunks) begin
          fail($sformatf("completion with step %0d sent %0d of %0d chunks", step, tx_sent[step], x.chunks));
        end
        if (dut_granted[step] != x.chunks) begin
          fail($sformatf("completion with step %0d granted %0d of %0d credits", step, dut_granted[step], x.chunks));
        end
      end
      if (reads_done != step_count(x) * x.chunks * 8) begin
        fail($sformatf("completion after %0d of %0d row reads", reads_done, step_count(x) * x.chunks * 8));
      end
      if (rows_landed != step_count(x) * x.chunks * 8) begin
        fail($sformatf("completion after %0d of %0d landing responses", rows_landed, step_count(x) * x.chunks * 8));
      end
      for (int port = 0; port < PORTS; port++) begin
        if (chunk_open[port]) begin
          fail($sformatf("completion inside a chunk on port %0d", port));
        end
      end
      check_final_memory(x);
    end

    $display("exchange %02h done at cycle %0d after %0d cycles: N %0d rank %0d chunks %0d status %b, %0d rows read, %0d rows landed",
             x.tag, cycle, cycle - accept_cycle, x.nranks, x.rank, x.chunks, cmd_done_status,
             reads_done, rows_landed);
    disarm_receivers(parity_of(x.tag));
    for (int port = 0; port < PORTS; port++) begin
      launch_busy[port] = 0;
      injections[port].delete();
    end
    peers_sending  = 0;
    current        = -1;
    expect_timeout = 0;
    expect_config  = 0;
    late_beats     = 0;
    done_count++;
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================
  logic [31:0] shadow [8];

  function automatic void shadow_defaults();
    for (int index = 0; index < 8; index++) begin
      shadow[index] = reg_default(16'(index * 4));
    end
  endfunction

  // A send stride written just after the command may or may not be in the copy
  function automatic void build_candidates(xchg_t x);
    candidates[0]   = x;
    candidate_count = 1;
  endfunction

  function automatic void add_candidate(logic [31:0] stride);
    if (current < 0 || expect_config || reads_done != 0 || ar_context == current
        || cycle > accept_cycle + 40 || candidate_count == 4) begin
      return;
    end
    candidates[candidate_count]             = candidates[0];
    candidates[candidate_count].send_stride = stride;
    candidate_count++;
    $display("send stride %h written %0d cycles after the command may be in its copy", stride,
             cycle - accept_cycle);
  endfunction

  // ==========================================================================
  // TX monitor
  // ==========================================================================
  // A step may be open only below the oldest step that is not both sent and landed, plus WINDOW
  function automatic void check_window(int step, string what);
    xchg_t x;
    x = contexts[current];
    while (oldest_step <= step_count(x) && tx_sent[oldest_step] == x.chunks
           && step_rows_landed[oldest_step] == x.chunks * 8) begin
      oldest_step++;
    end
    if (step >= oldest_step + x.window) begin
      fail($sformatf("%s step %0d while step %0d is the oldest open and WINDOW is %0d", what, step,
                     oldest_step, x.window));
    end
  endfunction

  // Once every lower step of the port has all its credits back, each pool
  // chunk freed on the port is granted at once to the lowest step still short
  function automatic void update_credit_base(int port);
    xchg_t x;
    x = contexts[current];
    for (int step = first_step(port); step <= step_count(x); step += 8) begin
      if (dut_granted[step] < x.chunks) begin
        if (dut_granted[step] > 0 && credit_base_cycle[step] == 0) begin
          credit_base_cycle[step] = cycle;
          credit_base_count[step] = dut_granted[step];
        end
        return;
      end
    end
  endfunction

  // A header to the source rank of a step carries every credit owed to it.
  // Owed credits are counted from pool frees at least GRANT_MARGIN cycles old,
  // which covers the grant and the header's wait in the TX buffer.
  function automatic void check_header_credits(int port, logic [127:0] word);
    xchg_t x;
    int    frees;
    int    owed;
    int    carried;
    x = contexts[current];
    if (tx_stall_mode != 0 || tx_hold[port] || injected_cut) begin
      return;
    end
    for (int step = first_step(port); step <= step_count(x); step += 8) begin
      if (step_src(x, step) != word_dest(word) || credit_base_cycle[step] == 0) begin
        continue;
      end
      frees = 0;
      foreach (free_cycles[port][index]) begin
        if (free_cycles[port][index] > credit_base_cycle[step]
            && free_cycles[port][index] <= cycle - GRANT_MARGIN) begin
          frees++;
        end
      end
      owed = credit_base_count[step] + frees;
      if (owed > x.chunks) begin
        owed = x.chunks;
      end
      owed    = owed - dut_granted[step];
      carried = (word_cr_valid(word) && word_cr_step(word) == step) ? word_cr_count(word) : 0;
      if (carried < owed) begin
        fail($sformatf("port %0d header to rank %0d carries %0d credits of step %0d, which is owed %0d",
                       port, word_dest(word), carried, step, owed));
      end
    end
  endfunction

  function automatic void take_credit(int port, logic [127:0] word, bit in_header);
    xchg_t x;
    int    step;
    int    count;
    x     = contexts[current];
    step  = word_cr_step(word);
    count = word_cr_count(word);
    if (count < 1 || count > 8) begin
      fail($sformatf("port %0d returns %0d credits in one word", port, count));
    end
    if (step < 1 || step > step_count(x) || step_port(step) != port) begin
      fail($sformatf("port %0d returns credits for step %0d", port, step));
    end
    if (word_dest(word) != step_src(x, step)) begin
      fail($sformatf("credits for step %0d go to rank %0d, not %0d", step, word_dest(word), step_src(x, step)));
    end
    if (dut_granted[step] + count > x.chunks) begin
      fail($sformatf("step %0d granted %0d credits, more than its %0d chunks", step, dut_granted[step] + count, x.chunks));
    end
    if (dut_granted_port[port] + count - dut_freed_port[port] > 8 + pool_slack[port]) begin
      fail($sformatf("port %0d grants past its landing pool (%0d granted, %0d freed)", port,
                     dut_granted_port[port] + count, dut_freed_port[port]));
    end
    if (!in_header && !injected_cut && count < 3 && dut_granted[step] + count != x.chunks) begin
      fail($sformatf("credit word of %0d for step %0d, which then holds %0d of its %0d credits",
                     count, step, dut_granted[step] + count, x.chunks));
    end
    check_window(step, "credits granted to");
    if (in_header) begin
      header_carried[step]++;
    end
    dut_granted[step]      += count;
    dut_granted_port[port] += count;
    update_credit_base(port);
    credit_events[port].push_back('{cycle + fabric_latency[port], parity_of(x.tag), step, count});
  endfunction

  function automatic void tx_word(int port, bit first, logic [127:0] word);
    xchg_t x;
    int    step;
    int    chunk;
    logic [127:0] expected;
    x = contexts[current];

    if (!chunk_open[port]) begin
      if (!first) begin
        fail($sformatf("port %0d sends a payload word outside a chunk", port));
      end
      if (!word_check_ok(word)) begin
        fail($sformatf("port %0d sends a word with a wrong check field: %h", port, word));
      end
      if (word_exchange(word) != x.tag || word_src(word) != x.rank || word[42:0] != 0) begin
        fail($sformatf("port %0d sends a word with wrong exchange, source or zero field: %h", port, word));
      end
      if (word_type(word) == TYPE_HEADER) begin
        step  = word_step(word);
        chunk = word_chunk(word);
        if (step < 1 || step > step_count(x) || step_port(step) != port) begin
          fail($sformatf("port %0d sends a chunk of step %0d", port, step));
        end
        if (word_dest(word) != step_dest(x, step)) begin
          fail($sformatf("step %0d chunk goes to rank %0d, not %0d", step, word_dest(word), step_dest(x, step)));
        end
        if (chunk != tx_sent[step] || chunk >= x.chunks) begin
          fail($sformatf("step %0d sends chunk %0d, expected %0d", step, chunk, tx_sent[step]));
        end
        check_window(step, "a chunk sent for");
        check_header_credits(port, word);
        if (tx_sent[step] >= credits_in[parity_of(x.tag)][step]) begin
          fail($sformatf("step %0d sends chunk %0d without a credit%s", step, chunk, no_credit_reason));
        end
        if (word_cr_valid(word)) begin
          take_credit(port, word, 1);
        end
        if (chunk == 0) begin
          first_header_cycle[step] = cycle;
        end
        chunk_open[port]  = 1;
        chunk_step[port]  = step;
        chunk_index[port] = chunk;
        chunk_words[port] = 0;
        chunk_crc[port]   = 32'hFFFF_FFFF;
      end else if (word_type(word) == TYPE_CREDIT) begin
        if (word_step(word) != 0 || word_chunk(word) != 0 || !word_cr_valid(word)) begin
          fail($sformatf("port %0d sends a malformed credit word: %h", port, word));
        end
        take_credit(port, word, 0);
      end else begin
        fail($sformatf("port %0d sends a word of type %0d", port, word_type(word)));
      end
      return;
    end

    if (first) begin
      fail($sformatf("port %0d cuts its chunk of step %0d", port, chunk_step[port]));
    end
    step  = chunk_step[port];
    chunk = chunk_index[port];
    if (chunk_words[port] < 64) begin
      if (chunk_words[port] % 8 == 0) begin
        chunk_row[port] = memory_peek(send_row_addr(x, step, chunk, chunk_words[port] / 8));
      end
      expected = chunk_row[port][128 * (chunk_words[port] % 8) +: 128];
      if (word !== expected) begin
        fail($sformatf("step %0d chunk %0d payload word %0d is %h, expected %h", step, chunk,
                       chunk_words[port], word, expected));
      end
      chunk_crc[port] = crc32c_bytes(chunk_crc[port], word, 16);
      chunk_words[port]++;
    end else begin
      if (word !== trailer_word(chunk_crc[port] ^ 32'hFFFF_FFFF)) begin
        fail($sformatf("step %0d chunk %0d trailer is %h, expected CRC %h", step, chunk, word,
                       chunk_crc[port] ^ 32'hFFFF_FFFF));
      end
      chunk_open[port] = 0;
      tx_sent[step]++;
      free_events[port].push_back('{cycle + fabric_latency[port] + random_range(4, 40),
                                    parity_of(x.tag), step, 1});
      if (tx_sent[step] == x.chunks) begin
        steps_sent++;
        last_progress = cycle;
      end
    end
  endfunction

  int idle_cycles [PORTS][2];

  // A chunk of this port holds a credit and waits to be sent
  function automatic bit credit_ready(int port);
    xchg_t x;
    x = contexts[current];
    for (int step = first_step(port); step <= step_count(x); step += 8) begin
      if (tx_sent[step] < x.chunks && tx_sent[step] < credits_in[parity_of(x.tag)][step]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void monitor_tx();
    bit           valid;
    bit           ready;
    bit           first;
    logic [127:0] word;
    for (int port = 0; port < PORTS; port++) begin
      valid = link_tx_valid[port];
      ready = link_tx_ready[port];
      first = link_tx_first[port];
      word  = link_tx_data[128*port +: 128];
      if (valid === 1'bx || valid === 1'bz) begin
        fail($sformatf("link_tx_valid[%0d] is unknown", port));
      end
      if (tx_waiting[port] && !core_closed(6)) begin
        if (!valid || first !== tx_prev_first[port] || word !== tx_prev_data[port]) begin
          fail($sformatf("port %0d changes a word before the link takes it", port));
        end
      end
      if (measuring && current >= 0 && !valid) begin
        idle_cycles[port][credit_ready(port) ? 1 : 0]++;
      end

      // Idle cycles inside a chunk
      // An idle cycle with link_tx_ready 1 is judged when the chunk goes on,
      // because a time-out or a core reset may leave the chunk unfinished.
      if (!chunk_open[port]) begin
        tx_gap_cycle[port] = -1;
      end else if (!valid && ready === 1'b1 && tx_gap_cycle[port] < 0) begin
        tx_gap_cycle[port] = cycle;
        tx_gap_words[port] = chunk_words[port];
      end
      if (valid && ready && chunk_open[port] && !first && tx_gap_cycle[port] >= 0) begin
        fail($sformatf("port %0d idle at cycle %0d with link_tx_ready 1, inside step %0d chunk %0d after %0d payload words, expected the words of a chunk back to back",
                       port, tx_gap_cycle[port], chunk_step[port], chunk_index[port], tx_gap_words[port]));
      end

      tx_waiting[port]    = valid && !ready;
      tx_prev_first[port] = first;
      tx_prev_data[port]  = word;
      if (valid && ready && current < 0 && core_closed(4)) begin
        continue;
      end
      if (valid && ready) begin
        last_activity = cycle;
        if (current < 0 || expect_config) begin
          fail($sformatf("port %0d sends a word while no exchange runs", port));
        end
        record_stream(port, !chunk_open[port] && word_type(word) == TYPE_HEADER,
                      chunk_open[port] && chunk_words[port] == 64);
        record_word(port);
        tx_word(port, first, word);
      end
    end
  endfunction

  // A port sends from its first header to its last trailer, and R and W move from their first beat to their last
  function automatic void record_stream(int stream, bit starts, bit stops);
    if (!measuring) begin
      return;
    end
    if (starts) begin
      if (stream_total[stream] == 0) begin
        stream_first[stream] = cycle;
      end
      stream_total[stream]++;
    end
    if (stops) begin
      stream_last[stream] = cycle;
    end
  endfunction

  function automatic void record_word(int stream);
    if (measuring && cycle < RECORD_CYCLES) begin
      activity[cycle][stream] = 1'b1;
    end
  endfunction

  // A port receives from the first word of its first chunk to its last trailer
  function automatic void record_receive(int port);
    bit header;
    header = rx_now[port].first && word_type(rx_now[port].data) == TYPE_HEADER;
    if (rx_now[port].first) begin
      rx_position[port] = header ? 1 : 0;
    end else if (rx_position[port] > 0) begin
      rx_position[port]++;
    end
    record_stream(RX_STREAM + port, header, rx_position[port] == 66);
    if (rx_position[port] == 66) begin
      rx_position[port] = 0;
    end
  endfunction

  // ==========================================================================
  // Memory model
  // ==========================================================================
  function automatic void check_read_address(longint unsigned addr, int context_index);
    row_ref_t found;
    int       fits;
    if (context_index < 0) begin
      fail($sformatf("read of %h with no exchange running", addr));
    end
    if (context_index == current && expect_config) begin
      fail("read after a configuration error");
    end
    if (context_index == current && candidate_count > 1) begin
      fits = 0;
      for (int index = 0; index < candidate_count; index++) begin
        if (send_row_lookup(candidates[index], addr, found)) begin
          candidates[fits] = candidates[index];
          fits++;
        end
      end
      if (fits == 0) begin
        fail($sformatf("read of %h fits no copy of the configuration", addr));
      end
      if (fits < candidate_count) begin
        $display("the copy holds send stride %h", candidates[0].send_stride);
      end
      candidate_count   = fits;
      contexts[current] = candidates[0];
    end
    if (!send_row_lookup(contexts[context_index], addr, found)) begin
      fail($sformatf("read of %h outside the send slices", addr));
    end
    if (context_index == current) begin
      if (read_seen[found.step][found.chunk][found.row]) begin
        fail($sformatf("row read twice: step %0d chunk %0d row %0d", found.step, found.chunk, found.row));
      end
      read_seen[found.step][found.chunk][found.row] = 1;
      reads_done++;
    end
  endfunction

  function automatic void land_write(write_address_t aw, write_beat_t beat);
    row_ref_t found;
    xchg_t    x;
    int       port;
    longint   due;
    bit       counts;
    x = contexts[aw.context_index];
    if (zones_overlap(x)) begin
      if (!land_row_find(x, aw.addr, aw.id, found)) begin
        fail($sformatf("write of %h with AWID %0d lands no row of that port", aw.addr, aw.id));
      end
    end else if (!land_row_lookup(x, aw.addr, found)) begin
      fail($sformatf("write of %h outside the landing zones", aw.addr));
    end
    port = step_port(found.step);
    if (aw.id != port) begin
      fail($sformatf("write of step %0d has AWID %0d, not %0d", found.step, aw.id, port));
    end
    counts = 0;
    if (beat.strobe == '0) begin
      if (aw.generation == reset_generation) begin
        fail($sformatf("zero-strobe write of %h that no core reset left owed", aw.addr));
      end
    end else if (beat.strobe != '1) begin
      fail($sformatf("write of %h with partial strobes", aw.addr));
    end else begin
      if (beat.data !== land_row_data(x, found.step, found.chunk, found.row)) begin
        fail($sformatf("write of step %0d chunk %0d row %0d carries wrong data", found.step,
                       found.chunk, found.row));
      end
      memory[aw.addr] = beat.data;
      if (aw.context_index == current && aw.generation == reset_generation) begin
        counts = 1;

        // Rows kept from a cut attempt are not written again, but row 7 is
        // written once more when that attempt completed all 8 rows
        if (!zones_overlap(x) && w_row_seen[found.step][found.chunk][found.row]) begin
          if (found.row == 7 && last_row_twice[found.step][found.chunk]) begin
            last_row_twice[found.step][found.chunk] = 0;
          end else begin
            fail($sformatf("row %0d of step %0d chunk %0d written twice", found.row, found.step,
                           found.chunk));
          end
        end
        w_row_seen[found.step][found.chunk][found.row] = 1;
        w_rows[found.step][found.chunk]++;
        if (w_rows[found.step][found.chunk] == 8) begin
          dut_freed_port[port]++;
          free_cycles[port].push_back(cycle);
        end
      end
    end
    due = cycle + random_range(memory_latency_min, memory_latency_max);
    if (due <= b_last_due[aw.id]) begin
      due = b_last_due[aw.id] + 1;
    end
    b_last_due[aw.id] = due;
    b_queue[aw.id].push_back('{due, found, aw.context_index, 2'b00, counts});
  endfunction

  // Requests offered between the closing edge of a core reset and the next
  // command belong to the aborted exchange
  function automatic bit offer_of_aborted();
    return current < 0 && after_core_reset;
  endfunction

  // The AR and AW registers hold up to two requests each at edge 4 of a core
  // reset, and the first of them shows at edge 5. Only the one behind it may
  // be offered later, so a register empty at edge 5 offers nothing more.
  function automatic void held_request(string channel, bit valid, bit fresh, inout int left);
    if (!after_core_reset || current >= 0 || core_fall_edges < 5 + core_fall_slack) begin
      return;
    end
    if (core_fall_edges == 5 + core_fall_slack) begin
      left = valid ? 1 : 0;
    end else if (valid && fresh) begin
      if (left == 0) begin
        fail($sformatf("%s offered at edge %0d of a core reset, beyond the requests that its register held at edge %0d",
                       channel, core_fall_edges, 4 + core_fall_slack));
      end
      left--;
    end
  endfunction

  function automatic void memory_cycle();
    read_beat_t     beat;
    write_address_t aw;
    write_beat_t    w;
    write_response_t b;
    row_ref_t       found;
    int             ready_ids [$];
    longint         due;

    // read address
    if (axi_arvalid === 1'bx) begin
      fail("axi_arvalid is unknown");
    end
    if (ar_waiting && (!axi_arvalid || axi_araddr != ar_prev_addr)) begin
      fail($sformatf("AR changes before it is accepted (axi_arvalid %b)", axi_arvalid));
    end
    held_request("AR", axi_arvalid, !ar_waiting, ar_held_left);
    if (axi_arvalid) begin
      if (!ar_prev_valid || !ar_waiting) begin
        ar_context = offer_of_aborted() ? aborted_context : current;
      end
      if (axi_arid != 0 || axi_arlen != 0 || axi_arsize != 7 || axi_arburst != 1 || axi_araddr[6:0] != 0) begin
        fail($sformatf("AR with id %0d len %0d size %0d burst %0d addr %h", axi_arid, axi_arlen,
                       axi_arsize, axi_arburst, axi_araddr));
      end
      if (axi_arready) begin
        check_read_address(axi_araddr, ar_context);
        due = cycle + random_range(memory_latency_min, memory_latency_max);
        if (due <= read_last_due) begin
          due = read_last_due + 1;
        end
        read_last_due = due;
        beat.due  = due;
        beat.data = memory_peek(axi_araddr);
        beat.resp = 2'b00;
        if (inject_rresp_beat == 0) begin
          beat.resp = 2'b10;
          if (ar_context == current) begin
            expect_memory = 1;
          end
        end
        inject_rresp_beat--;
        read_queue.push_back(beat);
      end
    end
    ar_waiting    = axi_arvalid && !axi_arready;
    ar_prev_valid = axi_arvalid;
    ar_prev_addr  = axi_araddr;

    // read data
    if (axi_rvalid && seen_axi_rready) begin
      void'(read_queue.pop_front());
      last_progress = cycle;
      last_activity = cycle;
      record_stream(8, 1, 1);
      record_word(8);
    end

    // write address
    if (axi_awvalid === 1'bx || axi_wvalid === 1'bx) begin
      fail("axi_awvalid or axi_wvalid is unknown");
    end
    if (aw_waiting && (!axi_awvalid || axi_awaddr != aw_prev_addr || axi_awid != aw_prev_id)) begin
      fail($sformatf("AW changes before it is accepted (axi_awvalid %b)", axi_awvalid));
    end
    held_request("AW", axi_awvalid, !aw_waiting, aw_held_left);
    if (axi_awvalid) begin
      if (!aw_prev_valid || !aw_waiting) begin
        aw_context    = current;
        aw_generation = reset_generation;
        if (offer_of_aborted()) begin
          aw_context    = aborted_context;
          aw_generation = reset_generation - 1;
        end else if (current < 0 || expect_config) begin
          fail("AW offered with no exchange running");
        end
      end
      if (axi_awlen != 0 || axi_awsize != 7 || axi_awburst != 1 || axi_awaddr[6:0] != 0) begin
        fail($sformatf("AW with len %0d size %0d burst %0d addr %h", axi_awlen, axi_awsize,
                       axi_awburst, axi_awaddr));
      end
    end

    // write data
    if (w_waiting && (!axi_wvalid || axi_wdata !== w_prev_data || axi_wstrb !== w_prev_strobe)) begin
      fail($sformatf("W changes before it is accepted (axi_wvalid %b)", axi_wvalid));
    end
    if (axi_wvalid) begin
      if (w_accepted >= aw_accepted + (axi_awvalid ? 1 : 0)) begin
        fail("W beat offered before its AW");
      end
      if (!w_waiting && axi_wstrb == '0 && core_fall_edges <= 5 + core_fall_slack) begin
        fail($sformatf("W beat with zero strobes at edge %0d of a core reset, loaded before edge %0d cleared the core logic",
                       core_fall_edges, 4 + core_fall_slack));
      end
      if (axi_wlast !== 1'b1) begin
        fail("W beat without WLAST");
      end
    end
    if (axi_awvalid && axi_awready) begin
      aw_queue.push_back('{axi_awaddr, axi_awid, aw_context, aw_generation});
      aw_accepted++;
    end
    if (axi_wvalid && axi_wready) begin
      w_queue.push_back('{axi_wdata, axi_wstrb});
      w_accepted++;
      last_progress = cycle;
      last_activity = cycle;
      record_stream(9, 1, 1);
      record_word(9);
    end
    aw_waiting    = axi_awvalid && !axi_awready;
    aw_prev_valid = axi_awvalid;
    aw_prev_addr  = axi_awaddr;
    aw_prev_id    = axi_awid;
    w_waiting     = axi_wvalid && !axi_wready;
    w_prev_data   = axi_wdata;
    w_prev_strobe = axi_wstrb;
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      land_write(aw_queue.pop_front(), w_queue.pop_front());
    end

    // write response
    if (axi_bvalid && seen_axi_bready) begin
      b = b_queue[b_showing_id].pop_front();
      b_showing = 0;
      if (b_showing_id == b_gate_id) begin
        b_gate_cycle = cycle;
      end
      last_progress = cycle;
      last_activity = cycle;
      if (b.counts && b.context_index == current) begin
        found = b.row;
        if (!land_seen[found.step][found.chunk][found.row]) begin
          land_seen[found.step][found.chunk][found.row] = 1;
          rows_landed++;
          step_rows_landed[found.step]++;
        end
      end
    end

    // next responses
    if (!(axi_rvalid && !seen_axi_rready)) begin
      if (read_queue.size() > 0 && read_queue[0].due <= cycle && !chance(r_gap_pct)) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= read_queue[0].data;
        axi_rresp  <= read_queue[0].resp;
      end else begin
        axi_rvalid <= 1'b0;
        axi_rdata  <= {32{random_state[31:0]}};
        axi_rresp  <= 2'b00;
      end
    end
    if (!b_showing) begin
      for (int id = 0; id < 8; id++) begin
        if (b_queue[id].size() > 0 && b_queue[id][0].due <= cycle
            && !(id == b_gate_id && b_gate_budget <= 0)) begin
          ready_ids.push_back(id);
        end
      end
      if (ready_ids.size() > 0 && !chance(b_gap_pct)) begin
        b_showing_id = ready_ids[random_below(ready_ids.size())];
        b_showing    = 1;
        if (b_showing_id == b_gate_id) begin
          b_gate_budget--;
        end
        if (inject_bresp_beat == 0) begin
          b_queue[b_showing_id][0].resp = 2'b10;
          if (b_queue[b_showing_id][0].context_index == current) begin
            expect_memory = 1;
          end
        end
        inject_bresp_beat--;
        axi_bvalid <= 1'b1;
        axi_bid    <= 3'(b_showing_id);
        axi_bresp  <= b_queue[b_showing_id][0].resp;
      end else begin
        axi_bvalid <= 1'b0;
        axi_bid    <= 3'(random_below(8));
        axi_bresp  <= 2'b00;
      end
    end

    axi_arready <= chance(ar_ready_pct);
    axi_awready <= chance(aw_ready_pct);
    axi_wready  <= chance(w_ready_pct);
  endfunction

  // ==========================================================================
  // Peer receivers: credits for the engine's sends
  // ==========================================================================
  function automatic void peers_grant();
    xchg_t x;
    for (int parity = 0; parity < 2; parity++) begin
      if (!peer_armed[parity] || !peer_grant_open[parity]) begin
        continue;
      end
      x = peer_context[parity];
      for (int port = 0; port < PORTS; port++) begin
        if (pool_free[parity][port] == 0) begin
          continue;
        end
        for (int step = first_step(port); step <= step_count(x); step += 8) begin
          if (cycle >= grant_start[parity][step] && peer_granted[parity][step] < x.chunks) begin
            pool_free[parity][port]--;
            peer_granted[parity][step]++;
            if (peer_owed[parity][step] == 0) begin
              peer_owed_since[parity][step] = cycle;
            end
            peer_owed[parity][step]++;
            break;
          end
        end
      end
    end
  endfunction

  // Peers return credits by the rule of the interface specification, section 2.4,
  // with a hold time after which owed credits go out anyway.
  function automatic bit credit_word_due(int port, output link_word_t word);
    xchg_t x;
    int    count;
    int    parity;
    for (int turn = 0; turn < 2; turn++) begin
      parity = (current >= 0) ? (parity_of(contexts[current].tag) ^ turn) : turn;
      if (!peer_armed[parity]) begin
        continue;
      end
      x = peer_context[parity];
      for (int step = first_step(port); step <= step_count(x); step += 8) begin
        if (peer_owed[parity][step] > 0
            && (peer_owed[parity][step] >= 3 || peer_granted[parity][step] == x.chunks
                || cycle - peer_owed_since[parity][step] >= credit_hold_cycles)) begin
          count = (peer_owed[parity][step] > 8) ? 8 : peer_owed[parity][step];
          peer_owed[parity][step] -= count;
          peer_owed_since[parity][step] = cycle;
          word = '{1, 1, control_word(TYPE_CREDIT, x.tag, x.rank, step_dest(x, step), 0, 0, 1, step, count),
                   1, parity, step, count, 0, 0};
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Peer senders: chunks for the engine's landing zones
  // ==========================================================================
  function automatic void start_chunk(int port, int step, int kind, int salt);
    xchg_t x;
    int    parity;
    int    back_step;
    int    count;
    bit    carry;
    x      = sender_context;
    parity = parity_of(x.tag);
    launch_busy[port]  = 1;
    launch_kind[port]  = kind;
    launch_step[port]  = step;
    launch_chunk[port] = sender_next[step];
    launch_word[port]  = 0;
    launch_salt[port]  = salt;
    launch_crc[port]   = payload_crc(x.tag ^ salt, step_src(x, step), step, sender_next[step]);
    launch_meta[port]  = '{1, 1, '0, 0, parity, 0, 0, kind != KIND_BOGUS, step};

    // Credits ride in the header when its source also receives from the engine on this port
    back_step = (x.nranks - step) % x.nranks;
    carry     = 0;
    count     = 0;
    if (kind != KIND_BOGUS && back_step >= 1 && step_port(back_step) == port && peer_armed[parity]
        && peer_owed[parity][back_step] > 0 && chance(80)) begin
      carry = 1;
      count = (peer_owed[parity][back_step] > 8) ? 8 : peer_owed[parity][back_step];
      peer_owed[parity][back_step] -= count;
      peer_owed_since[parity][back_step] = cycle;
      launch_meta[port].real_credit  = 1;
      launch_meta[port].credit_step  = back_step;
      launch_meta[port].credit_count = count;
    end
    launch_header[port] = control_word(TYPE_HEADER, x.tag, x.rank, step_src(x, step), step,
                                       sender_next[step], carry, carry ? back_step : 0, count);
    if (kind == KIND_CUT) begin
      launch_cut_at[port] = random_range(1, 63);
    end
    if (kind != KIND_BOGUS && kind != KIND_CUT) begin
      sender_next[step]++;
      chunks_left--;
    end
  endfunction

  function automatic link_word_t chunk_word(int port);
    xchg_t      x;
    link_word_t word;
    int         index;
    x     = sender_context;
    index = launch_word[port];
    word  = '{1, 0, '0, 0, 0, 0, 0, 0, 0};
    if (index == 0) begin
      word = launch_meta[port];
      word.data = launch_header[port];
    end else if (index <= 64) begin
      word.data = payload_word(x.tag ^ launch_salt[port], step_src(x, launch_step[port]),
                               launch_step[port], launch_chunk[port], index - 1);
    end else begin
      word.data = trailer_word(launch_crc[port] ^ (launch_kind[port] == KIND_BAD_CRC ? 32'h1 : 32'h0));
    end
    launch_word[port]++;
    if (launch_word[port] == 66) begin
      launch_busy[port] = 0;
    end
    if (launch_kind[port] == KIND_CUT && index == launch_cut_at[port]) begin
      // The same chunk starts again at once; its header cuts the partial one
      launch_kind[port]   = KIND_NORMAL;
      launch_word[port]   = 0;
      launch_header[port] = control_word(TYPE_HEADER, x.tag, x.rank, step_src(x, launch_step[port]),
                                         launch_step[port], launch_chunk[port], 0, 0, 0);
      launch_meta[port].real_credit = 0;
      sender_next[launch_step[port]]++;
      chunks_left--;
    end
    return word;
  endfunction

  function automatic int pick_step(int port);
    xchg_t x;
    int    choices [$];
    x = sender_context;
    for (int step = first_step(port); step <= step_count(x); step += 8) begin
      if (cycle >= sender_start[step] && sender_next[step] < x.chunks
          && sender_credits[step] > sender_next[step]) begin
        choices.push_back(step);
        if (!peer_random_order) begin
          break;
        end
      end
    end
    if (choices.size() == 0) begin
      return 0;
    end
    return choices[random_below(choices.size())];
  endfunction

  function automatic bit start_injection(int port, injection_t item, output link_word_t word);
    xchg_t x;
    int    step;
    int    flip;
    x    = sender_context;
    step = item.step;
    word = '{1, 1, '0, 0, 0, 0, 0, 0, 0};
    case (item.kind)
      INJECT_HEADER_FLIP: begin
        start_chunk(port, step, KIND_BOGUS, 8'h5A);
        flip = random_below(128);
        launch_header[port][flip] = ~launch_header[port][flip];
      end
      INJECT_WRONG_XCHG: begin
        start_chunk(port, step, KIND_BOGUS, 8'h02);
        launch_header[port] = control_word(TYPE_HEADER, (x.tag + 2) & 8'hFF, x.rank,
                                           step_src(x, step), step, sender_next[step], 0, 0, 0);
      end
      INJECT_WRONG_DEST: begin
        start_chunk(port, step, KIND_BOGUS, 8'h44);
        launch_header[port] = control_word(TYPE_HEADER, x.tag, (x.rank + 1) % 128,
                                           step_src(x, step), step, sender_next[step], 0, 0, 0);
      end
      // payload words between chunks; the next header must still be taken
      INJECT_STRAY: begin
        word.first = 0;
        word.data  = {4{random_state[63:32]}};
        return 1;
      end
      INJECT_FALSE_CREDIT: begin
        word.data = control_word(TYPE_CREDIT, x.tag, (x.rank + 1) % 128, step_dest(x, step), 0, 0, 1,
                                 step, 2);
        expect_protocol = 1;
        return 1;
      end
      INJECT_CLOSED_STEP: begin
        if (sender_next[step] != x.chunks) begin
          return 0;
        end
        start_chunk(port, step, KIND_BOGUS, 8'h33);
        launch_header[port] = control_word(TYPE_HEADER, x.tag, x.rank, step_src(x, step), step,
                                           0, 0, 0, 0);
        launch_chunk[port] = 0;
        launch_crc[port]   = payload_crc(x.tag ^ 8'h33, step_src(x, step), step, 0);
      end
      INJECT_CREDIT_FLIP: begin
        word.data = control_word(TYPE_CREDIT, x.tag, x.rank, step_dest(x, step), 0, 0, 1, step, 1);
        flip = random_below(128);
        word.data[flip] = ~word.data[flip];
        expect_protocol = 1;
        return 1;
      end
      INJECT_BAD_CRC: begin
        if (!(sender_next[step] < x.chunks && sender_credits[step] > sender_next[step])) begin
          return 0;
        end
        start_chunk(port, step, KIND_BAD_CRC, 0);
        expect_crc = 1;
      end
      INJECT_CUT: begin
        if (!(sender_next[step] < x.chunks && sender_credits[step] > sender_next[step])) begin
          return 0;
        end
        start_chunk(port, step, KIND_CUT, 0);
        injected_cut = 1;
        pool_slack[port]++;
      end
      default: begin
        fail("unknown injection");
      end
    endcase
    if (item.kind != INJECT_BAD_CRC) begin
      expect_protocol = 1;
    end
    word = chunk_word(port);
    return 1;
  endfunction

  function automatic void peers_launch();
    link_word_t word;
    int         step;
    bit         have;
    for (int port = 0; port < PORTS; port++) begin
      have = 0;
      if (fabric[port][(cycle + fabric_latency[port]) % FABRIC_SLOTS].valid) begin
        continue;
      end
      if (launch_busy[port]) begin
        if (launch_word[port] == 0 || !chance(rx_bubble_pct)) begin
          word = chunk_word(port);
          have = 1;
        end
      end else if (peers_sending || peer_armed[0] || peer_armed[1]) begin
        if (peers_sending && injections[port].size() > 0 && injections[port][0].due <= cycle) begin
          if (start_injection(port, injections[port][0], word)) begin
            void'(injections[port].pop_front());
            have = 1;
          end else if (cycle > injections[port][0].due + 20000) begin
            fail("an injection found no chunk to use");
          end
        end
        if (!have) begin
          have = credit_word_due(port, word);
        end
        if (!have && peers_sending) begin
          step = pick_step(port);
          if (step != 0) begin
            start_chunk(port, step, KIND_NORMAL, 0);
            word = chunk_word(port);
            have = 1;
          end
        end
      end
      if (have) begin
        fabric[port][(cycle + fabric_latency[port]) % FABRIC_SLOTS] = word;
      end
    end
    if (chunks_left <= 0) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (current >= 0 && peer_armed[parity] && parity != parity_of(contexts[current].tag)) begin
          peer_grant_open[parity] = 0;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Link words reaching the engine
  // ==========================================================================
  function automatic void record_rx();
    for (int port = 0; port < PORTS; port++) begin
      if (!rx_now[port].valid) begin
        continue;
      end
      last_activity = cycle;
      if (core_closed(6) || (core_rise_time > core_fall_time && core_rise_edges < 6 + core_rise_slack)) begin
        continue;
      end
      record_receive(port);
      if (rx_now[port].real_credit) begin
        credits_in[rx_now[port].credit_parity][rx_now[port].credit_step] += rx_now[port].credit_count;
      end
      if (rx_now[port].real_chunk) begin
        rx_chunks_in[rx_now[port].chunk_step]++;
      end
    end
  endfunction

  function automatic void process_events();
    peer_event_t item;
    for (int port = 0; port < PORTS; port++) begin
      while (credit_events[port].size() > 0 && credit_events[port][0].due <= cycle) begin
        item = credit_events[port].pop_front();
        if (current >= 0 && item.parity == parity_of(contexts[current].tag)) begin
          sender_credits[item.step] += item.count;
        end
      end
      while (free_events[port].size() > 0 && free_events[port][0].due <= cycle) begin
        item = free_events[port].pop_front();
        pool_free[item.parity][port]++;
      end
    end
  endfunction

  function automatic void drive_links();
    int slot;
    slot = (cycle + 1) % FABRIC_SLOTS;
    for (int port = 0; port < PORTS; port++) begin
      rx_now[port] = fabric[port][slot];
      fabric[port][slot].valid = 0;
      link_rx_valid[port] <= rx_now[port].valid;
      link_rx_first[port] <= rx_now[port].valid ? rx_now[port].first : random_state[port];
      link_rx_data[128*port +: 128] <= rx_now[port].valid ? rx_now[port].data : {4{random_state[63:32]}};

      if (tx_hold[port]) begin
        link_tx_ready[port] <= 1'b0;
        continue;
      end
      case (tx_stall_mode)
        0: link_tx_ready[port] <= 1'b1;
        1: link_tx_ready[port] <= !chance(15);
        default: begin
          if (stall_left[port] > 0) begin
            stall_left[port]--;
            link_tx_ready[port] <= 1'b0;
          end else if (chance(1)) begin
            stall_left[port] = random_range(20, 300);
            link_tx_ready[port] <= 1'b0;
          end else begin
            link_tx_ready[port] <= !chance(10);
          end
        end
      endcase
    end
  endfunction

  // The slot of the next edge may already have been read, so words go two edges ahead or more
  function automatic void fabric_put(int port, longint arrive, link_word_t word);
    if (arrive < cycle + 2 || arrive >= cycle + FABRIC_SLOTS) begin
      fail($sformatf("bench places a word on port %0d for cycle %0d", port, arrive));
    end
    if (fabric[port][arrive % FABRIC_SLOTS].valid) begin
      fail($sformatf("bench places two words on port %0d for cycle %0d", port, arrive));
    end
    fabric[port][arrive % FABRIC_SLOTS] = word;
  endfunction

  // A credit word from the rank that receives this step. A word that is not
  // real must never be used, so it counts for no sender.
  function automatic link_word_t credit_word(xchg_t x, int step, int count, bit real_credit);
    return '{1, 1, control_word(TYPE_CREDIT, x.tag, x.rank, step_dest(x, step), 0, 0, 1, step, count),
             real_credit, parity_of(x.tag), step, count, 0, 0};
  endfunction

  function automatic void place_credit(xchg_t x, int step, int count, longint arrive, bit real_credit);
    link_word_t word;
    int         parity;
    parity = parity_of(x.tag);
    word   = credit_word(x, step, count, real_credit);
    if (real_credit) begin
      peer_granted[parity][step]         += count;
      pool_free[parity][step_port(step)] -= count;
    end
    fabric_put(step_port(step), arrive, word);
  endfunction

  // Old words in the fabric no longer count once the engine is reset
  function automatic void forget_fabric();
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < FABRIC_SLOTS; slot++) begin
        fabric[port][slot].real_credit = 0;
        fabric[port][slot].real_chunk  = 0;
      end
      rx_now[port].real_credit = 0;
      rx_now[port].real_chunk  = 0;
      launch_busy[port] = 0;
      chunk_open[port]  = 0;
      credit_events[port].delete();
      free_events[port].delete();
      injections[port].delete();
    end
    disarm_receivers(0);
    disarm_receivers(1);
    peers_sending = 0;
  endfunction

  // ==========================================================================
  // Command port
  // ==========================================================================
  bit              command_request;
  longint unsigned request_send_base;
  longint unsigned request_land_base;
  int unsigned     request_chunks;
  int unsigned     request_tag;

  function automatic void check_command();
    if (cmd_done_valid === 1'bx || cmd_ready === 1'bx) begin
      fail("cmd_done_valid or cmd_ready is unknown");
    end
    if (seen_cmd_done_valid) begin
      if (current < 0) begin
        fail("completion with no exchange running");
      end
      finish_exchange();
    end
    if (seen_cmd_ready) begin
      if (current >= 0) begin
        fail($sformatf("cmd_ready while exchange %02h runs: it was taken at cycle %0d and has not completed",
                       contexts[current].tag, accept_cycle));
      end
      if (config_closed_core()) begin
        fail($sformatf("cmd_ready at core edge %0d of a config reset", cfg_fall_core_edges));
      end
      if (axi_owed() || axi_arvalid || axi_awvalid || axi_wvalid) begin
        fail("cmd_ready while AXI transfers are owed");
      end
    end
    if (cmd_valid && seen_cmd_ready) begin
      accept_command();
      command_request = 0;
    end
  endfunction

  function automatic void drive_command();
    if (command_request) begin
      cmd_valid     <= 1'b1;
      cmd_send_base <= request_send_base;
      cmd_land_base <= request_land_base;
      cmd_chunks    <= request_chunks;
      cmd_tag       <= request_tag;
    end else begin
      cmd_valid     <= 1'b0;
      cmd_send_base <= {random_state[47:0]};
      cmd_land_base <= {random_state[63:16]};
      cmd_chunks    <= random_state[7:0];
      cmd_tag       <= random_state[15:8];
    end
  endfunction

  // A pin change within SAMPLE_WINDOW before an edge may be taken there or
  // at the next edge, so every edge of that reset may come one later
  always @(negedge rst_core_n) begin
    core_fall_time  = $realtime;
    core_fall_edges = 0;
    if (checks_on) begin
      $display("core reset at cycle %0d", cycle);
      abort_pending   = 1;
      command_request = 0;
    end
  end

  // Every reset is held low for at least 8 cycles of its own clock
  localparam int RESET_MIN_CYCLES = 8;

  always @(posedge rst_core_n) begin
    core_rise_time  = $realtime;
    core_rise_edges = 0;
    if (core_rise_time - core_fall_time < RESET_MIN_CYCLES * core_period_ns) begin
      fail($sformatf("the bench held rst_core_n low for %.3f ns, less than %0d core cycles",
                     core_rise_time - core_fall_time, RESET_MIN_CYCLES));
    end
  end

  always @(negedge rst_cfg_n) begin
    cfg_fall_time       = $realtime;
    cfg_fall_core_edges = 0;
    cfg_fall_edges      = 0;
    shadow_before_reset = shadow;
    shadow_defaults();
  end

  always @(posedge rst_cfg_n) begin
    cfg_rise_time  = $realtime;
    cfg_rise_edges = 0;
    if (cfg_rise_time - cfg_fall_time < RESET_MIN_CYCLES * CONFIG_PERIOD_NS) begin
      fail($sformatf("the bench held rst_cfg_n low for %.3f ns, less than %0d config cycles",
                     cfg_rise_time - cfg_fall_time, RESET_MIN_CYCLES));
    end
  end

  function automatic void count_core_edges();
    core_fall_edges++;
    core_rise_edges++;
    cfg_fall_core_edges++;
    if (core_fall_edges == 1) begin
      core_fall_slack = ($realtime - core_fall_time < SAMPLE_WINDOW) ? 1 : 0;
    end
    if (core_rise_edges == 1) begin
      core_rise_slack = ($realtime - core_rise_time < SAMPLE_WINDOW) ? 1 : 0;
    end
    if (cfg_fall_core_edges == 1) begin
      cfg_fall_core_slack = ($realtime - cfg_fall_time < SAMPLE_WINDOW) ? 1 : 0;
    end
  endfunction

  // The top closes its handshakes from edge 4 of a core reset, and the
  // slices close the link from edge 6. Both are judged while the pin is low.
  function automatic bit core_closed(int edge_number);
    return core_fall_edges >= edge_number + core_fall_slack && core_rise_time < core_fall_time;
  endfunction

  // An edge after the release of a core reset before which the logic is still held
  function automatic bit core_waking(int edge_number);
    return core_rise_time > core_fall_time && core_rise_edges < edge_number;
  endfunction

  function automatic bit config_closed_core();
    return cfg_rise_time < cfg_fall_time && cfg_fall_core_edges >= 3 + cfg_fall_core_slack;
  endfunction

  function automatic void check_reset_quiet();
    if (core_closed(4) && (axi_rready || axi_bready || cmd_ready || cmd_done_valid)) begin
      fail($sformatf("a core handshake is open at edge %0d of a core reset: rready %b bready %b cmd_ready %b done %b",
                     core_fall_edges, axi_rready, axi_bready, cmd_ready, cmd_done_valid));
    end
    if (core_closed(6) && link_tx_valid != 0) begin
      fail($sformatf("link_tx_valid is %b at edge %0d of a core reset", link_tx_valid, core_fall_edges));
    end

    // After the release the top runs from edge 4 and the slices from edge 6
    if (core_waking(4) && (axi_rready || axi_bready || cmd_ready || cmd_done_valid)) begin
      fail($sformatf("a core handshake is open at edge %0d after a core reset: rready %b bready %b cmd_ready %b done %b",
                     core_rise_edges, axi_rready, axi_bready, cmd_ready, cmd_done_valid));
    end
    if (core_waking(6) && link_tx_valid != 0) begin
      fail($sformatf("link_tx_valid is %b at edge %0d after a core reset", link_tx_valid, core_rise_edges));
    end
  endfunction

  // Where each step stands, printed before a watchdog failure
  function automatic void report_steps();
    xchg_t x;
    int    landed;
    x = contexts[current];
    for (int step = 1; step <= step_count(x); step++) begin
      landed = 0;
      for (int chunk = 0; chunk < x.chunks; chunk++) begin
        landed += $countones(land_seen[step][chunk]);
      end
      $display("step %0d: sent %0d/%0d with %0d credits in; granted %0d, received %0d, peer sent %0d with %0d credits; %0d rows landed",
               step, tx_sent[step], x.chunks, credits_in[parity_of(x.tag)][step], dut_granted[step],
               rx_chunks_in[step], sender_next[step], sender_credits[step], landed);
    end
  endfunction

  // ==========================================================================
  // Core clock process
  // ==========================================================================
  bit checks_on;
  int waiting_cycles;

  always @(posedge clk_core) begin
    cycle++;
    count_core_edges();
    if (checks_on) begin
      check_reset_quiet();
      if (abort_pending && core_fall_edges >= 4 + core_fall_slack) begin
        abort_for_core_reset();
      end
      check_command();
      monitor_tx();
      memory_cycle();
      record_rx();
      monitor_flow();
      process_events();
      peers_grant();
      peers_launch();
      drive_links();
      drive_command();
      if (cycle > cycle_limit) begin
        fail("watchdog: the run did not finish");
      end
      if (command_request || reg_busy) begin
        waiting_cycles++;
      end else begin
        waiting_cycles = 0;
      end
      if (waiting_cycles > 20000) begin
        fail("watchdog: a command or register access waits for its handshake");
      end
      if (current >= 0 && cycle - last_activity > 10000) begin
        report_steps();
        fail("watchdog: the exchange stopped moving");
      end
    end
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
  } reg_access_t;

  reg_access_t reg_queue [$];
  reg_access_t reg_current;
  bit          reg_busy;
  int          reg_wait;
  int          reg_done_count;

  function automatic void reg_complete();
    int          index;
    logic [31:0] expected;
    index = reg_current.addr[4:2];

    // An access acknowledged at the first edges of a config reset completes
    // on the registers before they return to their defaults
    if (cfg_rise_time < cfg_fall_time && cfg_fall_edges < 3 + cfg_fall_slack) begin
      expected = reg_mapped(reg_current.addr) ? shadow_before_reset[index] : 32'd0;
      if (!reg_current.write && reg_rdata !== expected) begin
        fail($sformatf("register %h reads %h at edge %0d of a config reset, expected %h", reg_current.addr,
                       reg_rdata, cfg_fall_edges, expected));
      end
      reg_busy = 0;
      reg_done_count++;
      return;
    end
    if (reg_current.write) begin
      if (reg_mapped(reg_current.addr) && reg_current.addr != REG_ID) begin
        shadow[index]          = reg_current.data & reg_mask(reg_current.addr);
        if (reg_current.addr == REG_SEND_STRIDE) begin
          add_candidate(shadow[index]);
        end
      end
    end else begin
      if (reg_rdata !== (reg_mapped(reg_current.addr) ? shadow[index] : 32'd0)) begin
        fail($sformatf("register %h reads %h, expected %h", reg_current.addr, reg_rdata,
                       reg_mapped(reg_current.addr) ? shadow[index] : 32'd0));
      end
    end
    reg_busy = 0;
    reg_done_count++;
  endfunction

  function automatic void reg_present();
    if (reg_queue.size() > 0) begin
      reg_current = reg_queue.pop_front();
      reg_busy    = 1;
      reg_wait    = 0;
      reg_req   <= 1'b1;
      reg_write <= reg_current.write;
      reg_addr  <= reg_current.addr;
      reg_wdata <= reg_current.data;
    end else begin
      reg_req   <= 1'b0;
      reg_write <= random_state[3];
      reg_addr  <= random_state[23:8];
      reg_wdata <= random_state[63:32];
    end
  endfunction

  // reg_ack closes from edge 3 of a config reset. After the reset the first
  // request is sampled at the third or fourth edge, so its reg_ack may come
  // as late as the fifth.
  function automatic bit config_closed();
    return cfg_fall_edges >= 3 + cfg_fall_slack && cfg_rise_time < cfg_fall_time;
  endfunction

  function automatic bit config_waking();
    return cfg_rise_time > cfg_fall_time && cfg_rise_edges < 5 + cfg_rise_slack;
  endfunction

  always @(posedge clk_cfg) begin
    cfg_fall_edges++;
    cfg_rise_edges++;
    if (cfg_fall_edges == 1) begin
      cfg_fall_slack = ($realtime - cfg_fall_time < SAMPLE_WINDOW) ? 1 : 0;
    end
    if (cfg_rise_edges == 1) begin
      cfg_rise_slack = ($realtime - cfg_rise_time < SAMPLE_WINDOW) ? 1 : 0;
    end
    if (checks_on) begin
      if (reg_ack === 1'bx) begin
        fail("reg_ack is unknown");
      end
      if (config_closed() && reg_ack) begin
        fail($sformatf("reg_ack at edge %0d of a config reset", cfg_fall_edges));
      end

      // The first request after the release is sampled at edge 3 at the earliest
      if (cfg_rise_time > cfg_fall_time && cfg_rise_edges < 4 && reg_ack) begin
        fail($sformatf("reg_ack at edge %0d after a config reset", cfg_rise_edges));
      end
      if (reg_ack) begin
        if (!reg_busy || reg_wait == 0) begin
          fail("reg_ack with no request sampled");
        end
        reg_complete();
      end else if (reg_busy && reg_wait >= 1 && !config_closed() && !config_waking()) begin
        fail($sformatf("no reg_ack in the cycle after the request to %h", reg_current.addr));
      end
      if (reg_busy) begin
        reg_wait++;
      end else if (rst_cfg_n) begin
        reg_present();
      end else begin
        reg_req <= 1'b0;
      end
    end
  end

  task automatic wait_registers();
    while (reg_queue.size() > 0 || reg_busy) begin
      @(posedge clk_core);
    end
  endtask

  task automatic reg_write_one(logic [15:0] addr, logic [31:0] data);
    reg_queue.push_back('{1, addr, data});
    wait_registers();
  endtask

  task automatic reg_read_one(logic [15:0] addr);
    reg_queue.push_back('{0, addr, 32'd0});
    wait_registers();
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic void queue_configuration(int unsigned rank, int unsigned nranks,
                                              int unsigned window, longint unsigned send_stride,
                                              longint unsigned land_stride, int unsigned timeout,
                                              int unsigned err_enable);
    reg_queue.push_back('{1, REG_RANK, rank});
    reg_queue.push_back('{1, REG_NRANKS, nranks});
    reg_queue.push_back('{1, REG_WINDOW, window});
    reg_queue.push_back('{1, REG_SEND_STRIDE, send_stride[31:0]});
    reg_queue.push_back('{1, REG_LAND_STRIDE, land_stride[31:0]});
    reg_queue.push_back('{1, REG_TIMEOUT, timeout});
    reg_queue.push_back('{1, REG_ERR_ENABLE, err_enable});
    for (int index = 0; index < 8; index++) begin
      reg_queue.push_back('{0, 16'(index * 4), 32'd0});
    end
  endfunction

  task automatic configure(int unsigned rank, int unsigned nranks, int unsigned window,
                           longint unsigned send_stride, longint unsigned land_stride,
                           int unsigned timeout, int unsigned err_enable);
    queue_configuration(rank, nranks, window, send_stride, land_stride, timeout, err_enable);
    wait_registers();
  endtask

  task automatic start_exchange(longint unsigned send_base, longint unsigned land_base,
                                int unsigned chunks, int unsigned tag);
    request_send_base = send_base;
    request_land_base = land_base;
    request_chunks    = chunks;
    request_tag       = tag;
    command_request   = 1;
    while (command_request) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_done();
    while (current >= 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic run_exchange(longint unsigned send_base, longint unsigned land_base,
                              int unsigned chunks, int unsigned tag);
    start_exchange(send_base, land_base, chunks, tag);
    wait_done();
  endtask

  task automatic wait_idle();
    while (current >= 0 || axi_owed()) begin
      @(posedge clk_core);
    end
    wait_cycles(8);
  endtask

  // Every part after the first starts idle and with the default settings
  task automatic enter_part();
    if (parts_run > 0) begin
      wait_idle();
      wait_fabric_empty();
      default_settings();
    end
    parts_run++;
  endtask

  function automatic void default_settings();
    memory_latency_min = 200;
    memory_latency_max = 260;
    ar_ready_pct       = 100;
    aw_ready_pct       = 100;
    w_ready_pct        = 100;
    r_gap_pct          = 0;
    b_gap_pct          = 0;
    tx_stall_mode      = 0;
    rx_bubble_pct      = 0;
    peer_random_order  = 0;
    credit_hold_cycles = 200;
    start_skew         = 0;
    // Eight landing chunks cover a fabric latency of about 120 cycles each way
    for (int port = 0; port < PORTS; port++) begin
      fabric_latency[port] = random_range(100, 119);
    end
  endfunction

  function automatic void stress_settings();
    memory_latency_min = 200;
    memory_latency_max = 420;
    ar_ready_pct       = 70;
    aw_ready_pct       = 60;
    w_ready_pct        = 60;
    r_gap_pct          = 20;
    b_gap_pct          = 20;
    peer_random_order  = 1;
    credit_hold_cycles = random_range(0, 60);
  endfunction

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    wait_cycles(8);
    checks_on = 1;
    repeat (RESET_MIN_CYCLES + 2) @(posedge clk_cfg);
    #0.3;
    rst_cfg_n = 1'b1;
    wait_cycles(3);
    #0.2;
    rst_core_n = 1'b1;
    wait_cycles(8);
  endtask

  // The exchange running at a core reset is aborted without completion
  // The host stops offering its command when it asserts the reset. The
  // exchange is aborted where the handshakes close, because a completion
  // or an accepted command at an earlier edge is taken as in normal operation.
  function automatic void abort_for_core_reset();
    abort_pending    = 0;
    after_core_reset = 1;
    reset_generation++;
    aborted_context  = current;
    current          = -1;
    expect_timeout   = 0;
    expect_config    = 0;
    forget_fabric();
  endfunction

  task automatic core_reset(int length);
    #0.27;
    rst_core_n = 1'b0;
    wait_cycles(length);
    #0.4;
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // Beat figures and the least busy port over the window in which every
  // port sends and receives chunks and R and W move beats, from the last of
  // these to start to the first to stop
  function automatic void busy_figures(output real figure [3], output longint window_start,
                                       output longint window_end);
    int count;
    int least;
    window_start = 0;
    window_end   = cycle;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_total[stream] == 0) begin
        fail($sformatf("stream %0d never moved in the workload", stream));
      end
      if (stream_first[stream] > window_start) window_start = stream_first[stream];
      if (stream_last[stream] < window_end) window_end = stream_last[stream];
    end
    if (window_end - window_start < 1000) begin
      fail($sformatf("the window with all ports busy is only %0d cycles", window_end - window_start));
    end
    least = -1;
    for (int stream = 0; stream < 10; stream++) begin
      count = 0;
      for (longint index = window_start; index <= window_end && index < RECORD_CYCLES; index++) begin
        count += activity[index][stream];
      end
      if (stream < 8) begin
        if (least < 0 || count < least) least = count;
      end else begin
        figure[stream - 8] = 100.0 * count / (window_end - window_start + 1);
      end
    end
    figure[2] = 100.0 * least / (window_end - window_start + 1);
  endfunction

  task automatic test_workload();
    int unsigned chunks;
    real figure [3];
    longint window_start;
    longint window_end;
    int unsigned w_low_pct;
    if (!$value$plusargs("chunks=%d", chunks)) begin
      chunks = 8;
    end

    // W back-pressure, outside the sign-off bench
    if (!$value$plusargs("w_ready_low_pct=%d", w_low_pct)) begin
      w_low_pct = 0;
    end
    if (w_low_pct > 100) begin
      fail($sformatf("w_ready_low_pct %0d is above 100", w_low_pct));
    end
    w_ready_pct = 100 - w_low_pct;

    configure(37, 128, 127, 64'h0001_0000, 64'h0001_0000, 0, 5'h1F);
    measuring = 1;
    run_exchange(48'h0100_0000_0000, 48'h0200_0000_0000, chunks, 8'h21);
    measuring = 0;

    busy_figures(figure, window_start, window_end);
    // Activity is recorded for the first RECORD_CYCLES cycles only, so a
    // window past them would read low
    if (w_low_pct > 0 && window_end >= RECORD_CYCLES) begin
      fail($sformatf("the window ends at cycle %0d, past the %0d cycles recorded", window_end, RECORD_CYCLES));
    end
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d idle %0d cycles with a credited chunk waiting, %0d without", port,
               idle_cycles[port][1], idle_cycles[port][0]);
    end
    $display("workload window %0d to %0d (%0d cycles)", window_start, window_end, window_end - window_start + 1);
    $display("FIGURE read_beat_pct %.1f", figure[0]);
    $display("FIGURE write_beat_pct %.1f", figure[1]);
    $display("FIGURE link_word_pct %.1f", figure[2]);

    // Goals of the specification, which hold from three chunks a slice and
    // a memory that accepts every W beat offered
    if (w_low_pct > 0) begin
      $display("goals not checked: axi_wready low in %0d%% of cycles", w_low_pct);
    end else if (chunks >= 3) begin
      if (figure[0] < 95.0 || figure[1] < 95.0) begin
        fail($sformatf("beats at %.1f%% read and %.1f%% write, below the 95%% goal", figure[0], figure[1]));
      end
      if (figure[2] < 97.0) begin
        fail($sformatf("the least busy port sends %.1f%% of cycles, below the 97%% goal", figure[2]));
      end
    end
  endtask

  task automatic test_small();
    configure(1, 2, 16, 64'h4000, 64'h4000, 0, 5'h1F);
    run_exchange(48'h0000_1000_0000, 48'h0000_2000_0000, 3, 8'hFA);
    configure(4, 9, 16, 64'h8000, 64'h8000, 0, 5'h1F);
    run_exchange(48'h0000_3000_0000, 48'h0000_4000_0000, 2, 8'hFB);
    configure(10, 12, 1, 64'h2000, 64'h2000, 0, 5'h1F);
    run_exchange(48'h0000_5000_0000, 48'h0000_6000_0000, 1, 8'hFC);
    configure(3, 5, 4, 64'h2000, 64'h2000, 0, 5'h1F);
    run_exchange(48'h0000_7000_0000, 48'h0000_8000_0000, 0, 8'hFD);
    configure(0, 1, 16, 64'h2000, 64'h2000, 0, 5'h1F);
    run_exchange(48'h0000_9000_0000, 48'h0000_A000_0000, 5, 8'hFE);
    configure(127, 128, 16, 64'h0400, 64'h0400, 0, 5'h1F);
    run_exchange(48'hFFFF_FFFF_C000, 48'h0000_B000_0000, 1, 8'hFF);
    configure(6, 17, 3, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    run_exchange(48'h0000_C000_0000, 48'hFFFF_FFFF_0000, 9, 8'h00);
    configure(1, 2, 1, 64'h0, 64'h0, 0, 5'h1F);
    run_exchange(48'h0000_D000_0000, 48'h0000_E000_0000, 2, 8'h01);

    // landing zones that overlap, at the reset LAND_STRIDE of 0
    configure(2, 5, 4, 64'h1_0000, 64'h0, 0, 5'h1F);
    run_exchange(48'h0000_F000_0000, 48'h0001_0000_0000, 2, 8'h02);
    configure(1, 4, 4, 64'h1_0000, 64'h200, 0, 5'h1F);
    run_exchange(48'h0001_1000_0000, 48'h0001_2000_0000, 3, 8'h03);

    // At N = 18 a header of step 5 goes to the source of step 13, so it
    // carries credits of a slot other than its own. Steps 1 and 17 of port 1
    // pair in the same way.
    configure(3, 18, 18, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    run_exchange(48'h0001_3000_0000, 48'h0001_4000_0000, 12, 8'h04);
  endtask

  task automatic test_stalls();
    stress_settings();
    tx_stall_mode = 1;
    rx_bubble_pct = 5;
    configure(5, 24, 24, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    run_exchange(48'h0010_0000_0000, 48'h0020_0000_0000, 3, 8'h40);
    tx_stall_mode = 2;
    configure(19, 20, 8, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    run_exchange(48'h0030_0000_0000, 48'h0040_0000_0000, 4, 8'h41);

    // Each port stops taking words just after its first header, so the
    // landing frees behind it owe the peer a whole pool of credits
    tx_stall_mode = 0;
    configure(2, 12, 12, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(48'h0044_0000_0000, 48'h0048_0000_0000, 20, 8'h42);
    hold_each_port(1500);
    wait_done();
  endtask

  task automatic hold_each_port(int cycles);
    longint release_at [PORTS];
    int     released;
    for (int port = 0; port < PORTS; port++) begin
      release_at[port] = 0;
    end
    released = 0;
    while (released < PORTS) begin
      @(posedge clk_core);
      if (current < 0) begin
        fail("the exchange ended before every port had been held");
      end
      released = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (release_at[port] == 0 && chunk_open[port]) begin
          tx_hold[port]    = 1;
          release_at[port] = cycle + cycles;
        end else if (release_at[port] != 0 && cycle >= release_at[port]) begin
          tx_hold[port] = 0;
          released++;
        end
      end
    end
  endtask

  task automatic test_withhold();
    // an early step gets no credit for a long time while later steps run
    peer_random_order = 1;
    configure(9, 40, 40, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    hold_cycles[1] = 3000;
    hold_cycles[2] = 2000;
    run_exchange(48'h0050_0000_0000, 48'h0060_0000_0000, 4, 8'h51);
    hold_cycles[random_range(1, 8)] = 2500;
    run_exchange(48'h0070_0000_0000, 48'h0080_0000_0000, 6, 8'h52);

    // every send is held until all slots of every port are open, so headers
    // reach every slot of the landing side
    configure(3, 70, 127, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    for (int step = 1; step < 70; step++) begin
      hold_cycles[step] = 1200;
    end
    run_exchange(48'h0090_0000_0000, 48'h00A0_0000_0000, 1, 8'h53);

    // The second to eighth steps of every port are held, so the first step
    // hands its slot to a later step while the held ones wait, staged and
    // without credit
    configure(3, 80, 127, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    for (int step = 9; step <= 64; step++) begin
      hold_cycles[step] = 3000;
    end
    run_exchange(48'h00B0_0000_0000, 48'h00C0_0000_0000, 1, 8'h54);

    // Only the first step of every port is held, so the chunk of the second
    // step is fetched behind it and gets its credit long before its data
    configure(3, 24, 127, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    for (int step = 1; step <= 8; step++) begin
      hold_cycles[step] = 1500;
    end
    run_exchange(48'h00D0_0000_0000, 48'h00E0_0000_0000, 1, 8'h55);
    test_credit_cases();
  endtask

  // ==========================================================================
  // Credit cases of the protocol models
  // ==========================================================================
  // One engine runs against scripted peers, with short latencies so that the
  // arrival of each scripted word can be placed to the cycle.
  localparam longint NEVER = 64'h0FFF_FFFF_FFFF;

  function automatic void quick_settings();
    memory_latency_min = 30;
    memory_latency_max = 40;
    credit_hold_cycles = 40;
    for (int port = 0; port < PORTS; port++) begin
      fabric_latency[port] = 24;
    end
  endfunction

  // Latencies change only while no word is in flight, to keep words in order
  task automatic wait_fabric_empty();
    bit busy;
    busy = 1;
    while (busy) begin
      @(posedge clk_core);
      busy = 0;
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < FABRIC_SLOTS; slot++) begin
          busy |= fabric[port][slot].valid;
        end
      end
    end
  endtask

  function automatic int unsigned next_tag();
    return (last_tag + 1) & 8'hFF;
  endfunction

  // Rank 1 grants the step-1 credit before the engine has the command
  task automatic credit_before_command(longint unsigned send_base, longint unsigned land_base);
    xchg_t x;
    x = shadow_context(send_base, land_base, 1, next_tag());
    hold_cycles[1] = NEVER;
    arm_receivers(x, cycle, 0);
    early_armed = 1;
    place_credit(x, 1, 1, cycle + 20, 1);
    wait_cycles(60);
    run_exchange(send_base, land_base, 1, x.tag);
  endtask

  // The same credit in the header of a chunk that the engine drops, because
  // no exchange runs when it arrives
  task automatic header_credit_before_command(longint unsigned send_base, longint unsigned land_base);
    xchg_t      x;
    link_word_t word;
    longint     arrive;
    int         parity;
    int         salt;
    x      = shadow_context(send_base, land_base, 1, next_tag());
    parity = parity_of(x.tag);
    salt   = 8'h3C;
    hold_cycles[1] = NEVER;
    hold_cycles[9] = 200;
    arm_receivers(x, cycle, 0);
    early_armed = 1;
    arrive = cycle + 20;
    word   = '{1, 1, control_word(TYPE_HEADER, x.tag, x.rank, step_dest(x, 1), 9, 0, 1, 1, 1),
               1, parity, 1, 1, 0, 0};
    peer_granted[parity][1]++;
    pool_free[parity][1]--;
    fabric_put(1, arrive, word);
    for (int index = 0; index < 64; index++) begin
      word = '{1, 0, payload_word(x.tag ^ salt, step_src(x, 9), 9, 0, index), 0, 0, 0, 0, 0, 0};
      fabric_put(1, arrive + 1 + index, word);
    end
    word = '{1, 0, trailer_word(payload_crc(x.tag ^ salt, step_src(x, 9), 9, 0)), 0, 0, 0, 0, 0, 0};
    fabric_put(1, arrive + 65, word);
    wait_cycles(120);
    run_exchange(send_base, land_base, 1, x.tag);
  endtask

  // Step 2 opens when the last B of step 1 returns; its credit arrives offset from that
  task automatic credit_at_open(int offset);
    xchg_t  x;
    longint release_at;
    hold_cycles[2] = NEVER;
    b_gate_id      = 1;
    b_gate_budget  = 7;
    start_exchange(48'h0400_0000_0000, 48'h0410_0000_0000 + 48'h1_0000_0000 * (offset + 4), 1, next_tag());
    x = contexts[current];
    while (!(tx_sent[1] == 1 && step_rows_landed[1] == 7 && b_queue[1].size() == 1
             && b_queue[1][0].due <= cycle)) begin
      if (current < 0) begin
        fail("the exchange ended before step 1 had landed");
      end
      @(posedge clk_core);
    end
    release_at = cycle + 20;
    place_credit(x, 2, 1, release_at + 2 + offset, 1);
    while (cycle < release_at) begin
      @(posedge clk_core);
    end
    b_gate_budget = 1;
    wait_done();
    $display("step 2 credit arrived %0d cycles after the last B of step 1", release_at + 2 + offset - b_gate_cycle);
    b_gate_id = -1;
  endtask

  // Rank 1 grants one credit of step 1, then two more near the decrement of the first
  task automatic credit_at_decrement(int offset, bit calibrate, inout longint lead);
    xchg_t  x;
    longint first;
    longint second;
    hold_cycles[1] = NEVER;
    start_exchange(48'h0420_0000_0000, 48'h0430_0000_0000 + 48'h1_0000_0000 * (offset + 12), 3, next_tag());
    x = contexts[current];
    sender_start[1] = NEVER;
    first  = cycle + 200;
    first  = first + (8 - first % 8) % 8;
    second = calibrate ? first + 200 : first + lead + offset;
    if (second == first) begin
      second = first + 1;
    end
    place_credit(x, 1, 1, first, 1);
    place_credit(x, 1, 2, second, 1);
    while (cycle < first + 300) begin
      @(posedge clk_core);
    end
    sender_start[1] = cycle;
    wait_done();
    if (calibrate) begin
      lead = first_header_cycle[1] - first;
    end
    $display("second credit of step 1 arrived %0d cycles from the first header", second - first_header_cycle[1]);
  endtask

  // A credit of the exchange two ahead, for a step that is not open yet
  task automatic credit_two_ahead();
    xchg_t x;
    xchg_t ahead;
    hold_cycles[2] = NEVER;
    b_gate_id      = 1;
    b_gate_budget  = 0;
    start_exchange(48'h0440_0000_0000, 48'h0450_0000_0000, 1, next_tag());
    x         = contexts[current];
    ahead     = x;
    ahead.tag = (x.tag + 2) & 8'hFF;
    place_credit(ahead, 2, 1, cycle + 30, 0);
    wait_cycles(60);
    b_gate_budget = 8;
    while (b_gate_budget > 0) begin
      @(posedge clk_core);
    end
    wait_cycles(200);
    b_gate_id = -1;
    place_credit(x, 2, 1, cycle + 10, 1);
    wait_done();

    // the entry was dropped when step 2 opened, so exchange T + 2 waits too
    run_exchange(48'h0440_0000_0000, 48'h0460_0000_0000, 1, next_tag());
    hold_cycles[2] = 300;
    run_exchange(48'h0440_0000_0000, 48'h0470_0000_0000, 1, next_tag());
  endtask

  task automatic test_credit_cases();
    longint lead;
    wait_idle();
    wait_fabric_empty();
    quick_settings();

    // The first credit comes before any exchange at this RANK and NRANKS, so
    // it is judged against the registers of the command that it precedes
    configure(0, 3, 127, 64'h1_0000, 64'h1_0000, 2000, 5'h1F);
    credit_before_command(48'h0380_0000_0000, 48'h0390_0000_0000);
    credit_before_command(48'h0380_0000_0000, 48'h03A0_0000_0000);
    configure(0, 10, 127, 64'h1_0000, 64'h1_0000, 2000, 5'h1D);
    header_credit_before_command(48'h03B0_0000_0000, 48'h03C0_0000_0000);

    configure(0, 3, 1, 64'h1_0000, 64'h1_0000, 2000, 5'h1F);
    for (int offset = -4; offset <= 12; offset++) begin
      credit_at_open(offset);
    end

    configure(0, 3, 127, 64'h1_0000, 64'h1_0000, 2000, 5'h1F);
    lead = 0;
    credit_at_decrement(0, 1, lead);
    $display("first header of step 1 leaves %0d cycles after its credit", lead);
    for (int offset = -12; offset <= 4; offset++) begin
      credit_at_decrement(offset, 0, lead);
    end

    configure(1, 3, 1, 64'h1_0000, 64'h1_0000, 2000, 5'h1F);
    credit_two_ahead();
  endtask

  task automatic inject(int port, int delay, int kind, int step);
    injections[port].push_back('{cycle + delay, kind, step});
  endtask

  task automatic test_errors();
    configure(3, 16, 16, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    hold_cycles[9] = 1500;
    start_exchange(48'h0090_0000_0000, 48'h00A0_0000_0000, 4, 8'h61);
    inject(1, 130, INJECT_FALSE_CREDIT, 9);
    inject(5, 135, INJECT_STRAY, 5);
    inject(5, 136, INJECT_STRAY, 5);
    inject(0, 140, INJECT_WRONG_DEST, 8);
    inject(1, 150, INJECT_HEADER_FLIP, 1);
    inject(2, 160, INJECT_CREDIT_FLIP, 2);
    inject(3, 170, INJECT_WRONG_XCHG, 3);
    inject(4, 180, INJECT_BAD_CRC, 4);
    inject(6, 200, INJECT_CLOSED_STEP, 6);
    wait_done();

    // each error alone, with the status bits checked against their enables
    configure(8, 10, 10, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(48'h00B0_0000_0000, 48'h00C0_0000_0000, 2, 8'h62);
    inject(4, 150, INJECT_BAD_CRC, 4);
    wait_done();
    configure(8, 10, 10, 64'h1_0000, 64'h1_0000, 0, 5'h1D);
    start_exchange(48'h00B0_0000_0000, 48'h00C0_0000_0000, 2, 8'h63);
    inject(3, 150, INJECT_HEADER_FLIP, 3);
    inject(1, 100, INJECT_CLOSED_STEP, 1);
    wait_done();
    configure(8, 10, 10, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(48'h00B0_0000_0000, 48'h00C0_0000_0000, 2, 8'h64);
    inject(6, 150, INJECT_CREDIT_FLIP, 6);
    wait_done();
    configure(8, 10, 10, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(48'h00B0_0000_0000, 48'h00C0_0000_0000, 2, 8'h65);
    inject(2, 120, INJECT_WRONG_XCHG, 2);
    wait_done();
    configure(8, 10, 10, 64'h1_0000, 64'h1_0000, 0, 5'h0F);
    inject_rresp_beat = 37;
    run_exchange(48'h00B0_0000_0000, 48'h00C0_0000_0000, 2, 8'h66);
    configure(8, 10, 10, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    inject_rresp_beat = 11;
    inject_bresp_beat = 60;
    run_exchange(48'h00B0_0000_0000, 48'h00C0_0000_0000, 2, 8'h67);
    configure(8, 10, 10, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    run_exchange(48'h00B0_0000_0000, 48'h00D0_0000_0000, 2, 8'h68);

    // cut chunks, each sent again whole at once
    configure(3, 16, 16, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(48'h0090_0000_0000, 48'h00E0_0000_0000, 4, 8'h69);
    inject(5, 190, INJECT_CUT, 5);
    inject(7, 210, INJECT_CUT, 15);
    wait_done();
  endtask

  task automatic test_timeout();
    configure(2, 16, 16, 64'h1_0000, 64'h1_0000, 600, 5'h1F);
    hold_cycles[5] = 64'h0FFF_FFFF_FFFF;
    expect_timeout = 1;
    run_exchange(48'h00E0_0000_0000, 48'h00F0_0000_0000, 2, 8'h71);
    wait_idle();
    configure(2, 16, 16, 64'h1_0000, 64'h1_0000, 500, 5'h1F);
    run_exchange(48'h00E0_0000_0000, 48'h0110_0000_0000, 3, 8'h72);

    // a time-out is reported whatever ERR_ENABLE holds
    configure(2, 16, 16, 64'h1_0000, 64'h1_0000, 300, 5'h1B);
    hold_cycles[3] = 64'h0FFF_FFFF_FFFF;
    expect_timeout = 1;
    run_exchange(48'h00E0_0000_0000, 48'h0100_0000_0000, 2, 8'h73);
    wait_idle();

    // a time-out while R beats are owed; cmd_ready waits for them
    configure(2, 16, 16, 64'h1_0000, 64'h1_0000, 400, 5'h1F);
    expect_timeout = 1;
    start_exchange(48'h00E0_0000_0000, 48'h0120_0000_0000, 2, 8'h74);
    while (read_queue.size() < 8) begin
      @(posedge clk_core);
    end
    r_gap_pct = 100;
    while (current >= 0 && cycle < last_progress + 500) begin
      @(posedge clk_core);
    end
    late_beats = current >= 0;
    r_gap_pct  = 0;
    wait_done();
    run_exchange(48'h00E0_0000_0000, 48'h0130_0000_0000, 2, 8'h75);
  endtask

  // A stale credit of exchange FF reaches the table of exchange 01, which has its parity
  task automatic stale_credit_across_reset();
    xchg_t old;
    quick_settings();
    configure(0, 3, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
    start_exchange(48'h0100_0000_0000, 48'h0108_0000_0000, 1, 8'hFF);
    old = contexts[current];
    while (w_accepted < 4) begin
      @(posedge clk_core);
    end
    core_reset(9);
    wait_fabric_empty();
    place_credit(old, 1, 1, cycle + 10, 0);
    wait_cycles(60);
    run_exchange(48'h0100_0000_0000, 48'h0110_0000_0000, 1, 8'h00);
    hold_cycles[1] = 250;
    run_exchange(48'h0100_0000_0000, 48'h0118_0000_0000, 1, 8'h01);
    wait_idle();
    wait_fabric_empty();
    default_settings();
  endtask

  task automatic test_core_reset();
    int    waited;
    int    length;
    xchg_t next;
    stale_credit_across_reset();
    stress_settings();
    aw_ready_pct = 100;
    configure(11, 32, 32, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(48'h0120_0000_0000, 48'h0130_0000_0000, 4, 8'h02);
    while (w_accepted < 20) begin
      @(posedge clk_core);
    end

    // hold W back so an AW waits for its beat, with reads in flight
    w_ready_pct = 0;
    waited      = 0;
    while (!(aw_accepted > w_accepted && read_queue.size() > 4)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 5000) begin
        fail("the core reset run never had an AW and reads outstanding");
      end
    end
    wait_cycles(random_range(0, 3));

    // Credits of the next exchange on the first, third and last edges of the
    // reset, and on the first, third and fifth edges after it, must be
    // dropped, and those steps get their own credits late. They replace
    // whatever the aborted exchange had in flight there. The wait past the
    // edge puts the bench's cycle count on the edge just taken.
    #0.1;
    length = 10;
    next   = shadow_context(48'h0140_0000_0000, 48'h0150_0000_0000, 3, 8'h03);
    fabric[1][(cycle + 2) % FABRIC_SLOTS]          = credit_word(next, 1, 3, 0);
    fabric[2][(cycle + 4) % FABRIC_SLOTS]          = credit_word(next, 2, 3, 0);
    fabric[3][(cycle + 1 + length) % FABRIC_SLOTS] = credit_word(next, 3, 3, 0);
    fabric[4][(cycle + 2 + length) % FABRIC_SLOTS] = credit_word(next, 4, 3, 0);
    fabric[5][(cycle + 4 + length) % FABRIC_SLOTS] = credit_word(next, 5, 3, 0);
    fabric[6][(cycle + 6 + length) % FABRIC_SLOTS] = credit_word(next, 6, 3, 0);
    @(posedge clk_core);
    core_reset(length);
    for (int step = 1; step <= 6; step++) begin
      hold_cycles[step] = 1500;
    end
    w_ready_pct = 60;
    command_now(next.send_base, next.land_base, 3, next.tag);
    wait_done();
    if (w_accepted != aw_accepted) begin
      fail("AWs left without W beats after a core reset");
    end

    // a reset with no exchange running, and a command at once after it
    wait_idle();
    core_reset(8);
    command_now(48'h0160_0000_0000, 48'h0170_0000_0000, 2, 8'h04);
    wait_done();
  endtask

  // Offer a command from the first cycle after a reset ends
  task automatic command_now(longint unsigned send_base, longint unsigned land_base,
                             int unsigned chunks, int unsigned tag);
    request_send_base = send_base;
    request_land_base = land_base;
    request_chunks    = chunks;
    request_tag       = tag;
    command_request   = 1;
    cmd_valid     <= 1'b1;
    cmd_send_base <= send_base;
    cmd_land_base <= land_base;
    cmd_chunks    <= chunks;
    cmd_tag       <= tag;
    while (command_request) begin
      @(posedge clk_core);
    end
  endtask

  // Offer a register read from the first cycle after a config reset ends
  task automatic reg_read_now(logic [15:0] addr);
    int ticket;
    ticket      = reg_done_count + 1;
    reg_current = '{0, addr, 32'd0};
    reg_busy    = 1;
    reg_wait    = 0;
    reg_req   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= addr;
    while (reg_done_count < ticket) begin
      @(posedge clk_core);
    end
  endtask

  task automatic cfg_reset(int length);
    rst_cfg_n = 1'b0;
    repeat (length) @(posedge clk_cfg);
    #1.1;
    rst_cfg_n = 1'b1;
  endtask

  task automatic test_cfg_reset();
    stress_settings();
    configure(7, 20, 20, 64'h1_0000, 64'h1_0000, 0, 5'h15);
    start_exchange(48'h0180_0000_0000, 48'h0190_0000_0000, 3, 8'h91);
    while (w_accepted < 40) begin
      @(posedge clk_core);
    end
    @(posedge clk_cfg);
    #0.9;
    cfg_reset(9);
    reg_read_now(REG_NRANKS);
    reg_read_one(REG_ERR_ENABLE);
    reg_read_one(REG_ID);
    wait_done();

    // defaults are in force for the next exchange
    run_exchange(48'h01A0_0000_0000, 48'h01B0_0000_0000, 2, 8'h92);

    // a config reset that meets the configuration copy
    configure(7, 20, 20, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    wait_idle();
    expect_config = 1;
    fork
      start_exchange(48'h01C0_0000_0000, 48'h01D0_0000_0000, 3, 8'h93);
      begin
        while (!command_request) begin
          @(posedge clk_core);
        end
        while (command_request) begin
          @(posedge clk_core);
        end
        #0.2;
        cfg_reset(11);
      end
    join
    wait_done();
    reg_read_one(REG_RANK);
    reg_read_one(REG_NRANKS);
    configure(7, 20, 20, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    run_exchange(48'h01C0_0000_0000, 48'h01E0_0000_0000, 2, 8'h94);

    // config resets at later points of the copy
    for (int delay = 1; delay <= 31; delay++) begin
      configure(1, 4, 4, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
      wait_idle();
      config_race = 1;
      start_exchange(48'h01F0_0000_0000, 48'h01F8_0000_0000 + 48'h1_0000_0000 * delay, 1,
                     8'h94 + delay);
      wait_cycles(delay);
      #0.3;
      cfg_reset(9 + delay % 4);
      wait_done();
    end
  endtask

  task automatic test_skew();
    xchg_t next;
    stress_settings();
    start_skew = 600;
    configure(20, 48, 48, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(48'h0200_0000_0000, 48'h0210_0000_0000, 3, 8'hA1);

    // the next exchange's receivers start before this one ends
    while (chunks_left > 70) begin
      @(posedge clk_core);
    end
    next           = contexts[current];
    next.send_base = 48'h0220_0000_0000;
    next.land_base = 48'h0230_0000_0000;
    next.tag       = 8'hA2;
    arm_receivers(next, cycle, 200);
    early_armed = 1;
    wait_done();
    run_exchange(next.send_base, next.land_base, 3, next.tag);

    // again, with credits of the next exchange arriving near the end
    start_exchange(48'h0260_0000_0000, 48'h0270_0000_0000, 3, 8'hA3);
    while (chunks_left > 30) begin
      @(posedge clk_core);
    end
    next           = contexts[current];
    next.send_base = 48'h0240_0000_0000;
    next.land_base = 48'h0250_0000_0000;
    next.tag       = 8'hA4;
    arm_receivers(next, cycle, 100);
    early_armed = 1;
    wait_done();
    run_exchange(next.send_base, next.land_base, 3, next.tag);

    // core reset in mid-exchange, then a new exchange number while old words still arrive
    fabric_latency[3] = 400;
    start_exchange(48'h0280_0000_0000, 48'h0290_0000_0000, 3, 8'hA5);
    while (chunks_left > 60) begin
      @(posedge clk_core);
    end
    core_reset(12);
    configure(20, 48, 48, 64'h1_0000, 64'h1_0000, 0, 5'h1D);
    run_exchange(48'h02A0_0000_0000, 48'h02B0_0000_0000, 3, 8'hA6);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int unsigned stride_primes [5] = '{13, 17, 19, 23, 29};
    stress_settings();
    for (int index = 0; index < 8; index++) begin
      reg_read_one(16'(index * 4));
    end
    reg_write_one(REG_ID, 32'hFFFF_FFFF);
    reg_read_one(REG_ID);
    reg_write_one(16'h0020, 32'h1234_5678);
    reg_read_one(16'h0020);
    reg_write_one(16'h0005, 32'h1234_5678);
    reg_read_one(16'h0005);
    reg_read_one(16'h8004);
    reg_write_one(REG_SEND_STRIDE, 32'hFFFF_FFFF);
    reg_write_one(REG_RANK, 32'hFFFF_FFFF);
    reg_write_one(REG_NRANKS, 32'hFFFF_FFFF);
    reg_write_one(REG_WINDOW, 32'hFFFF_FFFF);
    reg_write_one(REG_LAND_STRIDE, 32'hFFFF_FFFF);
    reg_write_one(REG_TIMEOUT, 32'hFFFF_FFFF);
    reg_write_one(REG_ERR_ENABLE, 32'hFFFF_FFFF);
    for (int index = 0; index < 8; index++) begin
      reg_read_one(16'(index * 4));
    end

    configure(random_range(0, 11), 12, random_range(1, 12), 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    for (int round = 0; round < 5; round++) begin
      wait_idle();
      fork
        start_exchange(48'h0300_0000_0000 + 48'h10_0000_0000 * round,
                       48'h0380_0000_0000 + 48'h10_0000_0000 * round, 2, next_tag());
        begin
          // send stride writes race the command's copy; the prime multiples keep the copies apart
          wait_cycles(random_range(0, 12));
          repeat (random_range(2, 5)) begin
            value = 32'h1_0000 * stride_primes[random_below(5)];
            reg_write_one(REG_SEND_STRIDE, value);
            wait_cycles(random_range(0, 6));
          end
        end
      join
      // writes while the exchange runs apply to the next one only
      wait_cycles(40);
      reg_write_one(REG_RANK, random_range(0, 11));
      reg_write_one(REG_WINDOW, random_range(1, 12));
      reg_write_one(REG_LAND_STRIDE, 32'h1_0000 * random_range(1, 3));
      reg_write_one(REG_ERR_ENABLE, random_range(0, 31));
      reg_write_one(REG_SEND_STRIDE, 32'h1_0000);
      reg_read_one(REG_RANK);
      reg_read_one(REG_SEND_STRIDE);
      wait_done();
    end
  endtask

  // ==========================================================================
  // Slot cases
  // ==========================================================================
  // Headers of step s go to the source of step N - s. At N = 58 both steps of
  // such a pair use one port on ports 1 and 5, which hold eight and seven
  // steps, one a slot. The engine grants its steps in order, so each of its
  // sends waits for the partner step's first credit (the partner of a port's
  // first step sends at once), and the peer's chunks of a step wait for the
  // partner's first header. Every slot is then owed credits while headers go
  // to its source. A step takes up to 8 credits from the free pool as it
  // opens, so slices of 12 chunks leave the first steps credits to carry.
  task automatic header_credits_every_slot();
    xchg_t x;
    int    parity;
    int    partner;
    int    nranks;
    nranks = 58;
    configure(21, nranks, 127, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    for (int step = 1; step < nranks; step++) begin
      if (step_port(nranks - step) == step_port(step) && nranks - step != first_step(step_port(step))) begin
        hold_cycles[step] = NEVER;
      end
    end
    start_exchange(48'h0500_0000_0000, 48'h0510_0000_0000, 12, next_tag());
    x      = contexts[current];
    parity = parity_of(x.tag);
    for (int step = 1; step <= step_count(x); step++) begin
      if (step_port(x.nranks - step) == step_port(step)) begin
        sender_start[step] = NEVER;
      end
    end
    while (current >= 0) begin
      @(posedge clk_core);
      for (int step = 1; step <= step_count(x); step++) begin
        partner = x.nranks - step;
        if (step_port(partner) != step_port(step)) begin
          continue;
        end
        if (dut_granted[partner] > 0 && grant_start[parity][step] > cycle) begin
          grant_start[parity][step] = cycle;
        end
        if (first_header_cycle[partner] != 0 && sender_start[step] > cycle) begin
          sender_start[step] = cycle;
        end
      end
    end
    for (int step = 1; step <= step_count(x); step++) begin
      if (step_port(x.nranks - step) == step_port(step) && header_carried[step] == 0) begin
        fail($sformatf("no header to rank %0d carried credits of step %0d", step_src(x, step), step));
      end
    end
  endtask

  // Steps 29 to 32 are the fourth steps of ports 5, 6, 7 and 0, and open only
  // once step 1 is done, because WINDOW is 28. Until then the ports' second
  // and third steps keep their slots with every landing chunk granted and
  // freed, because their own sends are held. The first step is held as well
  // on the even ports, so the fourth step takes the fourth slot there, and
  // runs to its end on the odd ports, so the fourth step reuses the first
  // slot. Each port's link is held inside a chunk while the fourth step opens,
  // and that step's slot is then owed the whole landing pool, which must
  // leave before the port's next chunk.
  task automatic pool_to_late_slot();
    xchg_t  x;
    int     parity;
    int     chunks;
    int     port;
    int     held;
    int     first;
    bit     ready;
    longint release_at;
    bit     ended [PORTS];
    chunks = 8;
    configure(9, 34, 28, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    for (int step = 29; step <= 32; step++) begin
      first = step_port(step) % 2 == 1 ? step - 16 : step - 24;
      for (int earlier = first; earlier <= step; earlier += 8) begin
        hold_cycles[earlier] = NEVER;
      end
    end
    hold_cycles[1] = NEVER;
    start_exchange(48'h0520_0000_0000, 48'h0530_0000_0000, chunks, next_tag());
    x      = contexts[current];
    parity = parity_of(x.tag);

    // landing pools back in full, and the odd ports' first steps done
    ready = 0;
    while (!ready) begin
      @(posedge clk_core);
      ready = 1;
      for (int step = 29; step <= 32; step++) begin
        port  = step_port(step);
        ready &= dut_freed_port[port] == 3 * chunks && dut_granted[step - 8] == chunks;
        if (port % 2 == 1) begin
          ready &= tx_sent[step - 24] == chunks && step_rows_landed[step - 24] == 8 * chunks;
        end
      end
    end
    wait_cycles(50);

    // a held step of each port sends, and its link is held inside the first chunk
    for (int step = 29; step <= 32; step++) begin
      first = step_port(step) % 2 == 1 ? step - 16 : step - 24;
      grant_start[parity][first] = cycle;
    end
    held = 0;
    while (held < 4) begin
      @(posedge clk_core);
      for (int step = 29; step <= 32; step++) begin
        port = step_port(step);
        if (!tx_hold[port] && chunk_open[port]) begin
          tx_hold[port] = 1;
          held++;
        end
      end
    end

    // step 1 moves the window, and the fourth steps open
    grant_start[parity][1] = cycle;
    ready = 0;
    while (!ready) begin
      @(posedge clk_core);
      ready = 1;
      for (int step = 1; step <= 4; step++) begin
        ready &= tx_sent[step] == chunks && step_rows_landed[step] == 8 * chunks;
      end
    end
    wait_cycles(200);

    // the held chunk ends, and the owed pool leaves before the next chunk
    for (int step = 29; step <= 32; step++) begin
      port          = step_port(step);
      tx_hold[port] = 0;
      ended[port]   = 0;
    end
    release_at = cycle;
    while (cycle < release_at + 300) begin
      @(posedge clk_core);
      for (int step = 29; step <= 32; step++) begin
        port = step_port(step);
        if (!chunk_open[port]) begin
          ended[port] = 1;
        end else if (ended[port] && dut_granted[step] < 8) begin
          fail($sformatf("port %0d starts a chunk while step %0d has %0d of the 8 credits of its pool",
                         port, step, dut_granted[step]));
        end
      end
    end
    for (int step = 29; step <= 32; step++) begin
      if (dut_granted[step] != 8) begin
        fail($sformatf("step %0d was granted %0d credits in the %0d cycles after its link was released",
                       step, dut_granted[step], cycle - release_at));
      end
    end
    for (int step = 29; step <= 32; step++) begin
      for (int later = step - 16; later <= step; later += 8) begin
        grant_start[parity][later] = cycle;
      end
    end
    wait_done();
  endtask

  task automatic test_slots();
    quick_settings();
    header_credits_every_slot();
    pool_to_late_slot();
  endtask

  // ==========================================================================
  // Early credits at a new rank
  // ==========================================================================
  // Step 1 has one chunk, and its one credit is placed by the test, so the
  // chunk leaves only if the engine kept that credit
  task automatic await_step_one(string label);
    while (current >= 0 && tx_sent[1] == 0) begin
      if (cycle > accept_cycle + 1500) begin
        report_steps();
        fail($sformatf("%s: expected step 1 to send its chunk on the peer's credit, saw no chunk in the 1500 cycles after the command",
                       label));
      end
      @(posedge clk_core);
    end
    wait_done();
    wait_idle();
    wait_fabric_empty();
  endtask

  function automatic void arm_early_peer(xchg_t x);
    hold_cycles[1] = NEVER;
    arm_receivers(x, cycle, 0);
    early_armed = 1;
  endfunction

  // The peer grants the credit 10 cycles before the command is offered
  task automatic credit_ahead_of_command(string label, longint unsigned send_base,
                                         longint unsigned land_base, int unsigned tag);
    xchg_t  x;
    longint arrive;
    x = shadow_context(send_base, land_base, 1, tag);
    arm_early_peer(x);
    arrive = cycle + 20;
    place_credit(x, 1, 1, arrive, 1);
    while (cycle < arrive + 10) begin
      @(posedge clk_core);
    end
    start_exchange(send_base, land_base, 1, tag);
    $display("%s: credit arrived %0d cycles before the command was accepted", label, accept_cycle - arrive);
    await_step_one(label);
  endtask

  task automatic test_early_rank();
    // first command after power-on, at rank 1
    if (part_on("early_rank", "early_power_on")) begin
      enter_part();
      quick_settings();
      configure(1, 2, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
      credit_ahead_of_command("power-on at rank 1", 48'h0600_0000_0000, 48'h0610_0000_0000, 8'hFF);
    end

    // one exchange at rank 0, then RANK changes and the peer starts first
    if (part_on("early_rank", "early_rank_change")) begin
      enter_part();
      quick_settings();
      configure(0, 2, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
      run_exchange(48'h0600_0000_0000, 48'h0620_0000_0000, 1, next_tag());
      wait_idle();
      reg_write_one(REG_RANK, 1);
      credit_ahead_of_command("RANK changed from 0 to 1", 48'h0600_0000_0000, 48'h0630_0000_0000,
                              next_tag());
    end

    // credits that arrive while the configuration copy is taken
    if (part_on("early_rank", "early_copy")) begin
      enter_part();
      quick_settings();
      configure(1, 2, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
      early_credits_during_copy();
    end

    // A core reset leaves the registers as they are, so the next exchange
    // runs at the same RANK, here 3 of 4 after an idle reset and 1 of 2
    // after a reset in mid-exchange
    if (part_on("early_rank", "early_core_reset")) begin
      enter_part();
      quick_settings();
      configure(3, 4, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
      core_reset(8);
      wait_idle();
      credit_ahead_of_command("core reset while idle, at rank 3", 48'h0600_0000_0000,
                              48'h0660_0000_0000, next_tag());
      configure(1, 2, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
      start_exchange(48'h0600_0000_0000, 48'h0670_0000_0000, 4, next_tag());
      while (w_accepted < race_aw_mark + 6) begin
        @(posedge clk_core);
      end
      core_reset(11);
      wait_idle();
      wait_fabric_empty();
      credit_ahead_of_command("core reset in mid-exchange, at rank 1", 48'h0600_0000_0000,
                              48'h0680_0000_0000, next_tag());
    end

    // RANK changes from 2 to 3, and a credit of the next exchange still
    // addressed to rank 2 comes ahead of rank 3's own
    if (part_on("early_rank", "early_dest_stale")) begin
      enter_part();
      quick_settings();
      configure(2, 10, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
      run_exchange(48'h0600_0000_0000, 48'h0690_0000_0000, 1, next_tag());
      wait_idle();
      wait_fabric_empty();
      reg_write_one(REG_RANK, 3);
      early_dest_stale();
    end

    // RANK changes from 2 to 3, and the first credit to rank 3 of one parity
    // comes while the other parity holds an early credit
    if (part_on("early_rank", "early_dest_lost")) begin
      enter_part();
      quick_settings();
      configure(2, 10, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
      run_exchange(48'h0600_0000_0000, 48'h06B0_0000_0000, 1, next_tag());
      wait_idle();
      wait_fabric_empty();
      configure(3, 10, 8, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
      early_dest_lost();
    end
  endtask

  // Steps 1 and 9 share port 1 and the exchange parity. The credit for step
  // 9 addressed to rank 2 is not real, and the peer grants step 9 its own
  // credit 600 cycles later, so a chunk of step 9 before then was sent on
  // the stale credit that rank 3's credit for step 1 should have cleared.
  task automatic early_dest_stale();
    xchg_t  x;
    xchg_t  stale;
    longint arrive;
    longint granted_at;
    x          = shadow_context(48'h0600_0000_0000, 48'h06A0_0000_0000, 1, next_tag());
    stale      = x;
    stale.rank = 2;
    hold_cycles[9] = 600;
    arm_early_peer(x);
    granted_at = grant_start[parity_of(x.tag)][9];
    arrive     = cycle + 20;
    place_credit(stale, 9, 1, arrive, 0);
    place_credit(x, 1, 1, arrive + 4, 1);
    no_credit_reason = $sformatf(", and its only credit word before then was addressed to rank 2 at cycle %0d, ahead of rank 3's credit for step 1 at cycle %0d, which clears it",
                                 arrive, arrive + 4);
    while (cycle < arrive + 14) begin
      @(posedge clk_core);
    end
    start_exchange(x.send_base, x.land_base, 1, x.tag);
    await_step_one("rank 3 after a stale credit to rank 2");
    no_credit_reason = "";
    $display("step 9 sent at cycle %0d, after its peer granted the credit at cycle %0d",
             first_header_cycle[9], granted_at);
  endtask

  // The first exchange holds an early credit for step 9, which opens only
  // once step 1 has landed, because WINDOW is 8. Rank 4 receives step 1 of
  // the first exchange and then grants step 1 of the second, the first
  // credit to rank 3 of the second exchange's parity. That credit clears the
  // entries of its own parity alone, so step 9 must still send on its early
  // credit.
  task automatic early_dest_lost();
    xchg_t  first;
    xchg_t  second;
    longint early_arrive;
    longint second_arrive;
    longint landed_at;
    string  label;
    first = shadow_context(48'h0600_0000_0000, 48'h06C0_0000_0000, 1, next_tag());
    hold_cycles[9] = NEVER;
    arm_receivers(first, cycle, 0);
    early_armed  = 1;
    early_arrive = cycle + 20;
    place_credit(first, 9, 1, early_arrive, 1);
    while (cycle < early_arrive + 10) begin
      @(posedge clk_core);
    end
    start_exchange(first.send_base, first.land_base, 1, first.tag);
    sender_start[1] = NEVER;

    while (tx_sent[1] == 0) begin
      if (current < 0 || cycle > accept_cycle + 1500) begin
        fail($sformatf("exchange %02h: step 1 sent no chunk in the 1500 cycles after the command", first.tag));
      end
      @(posedge clk_core);
    end

    // The second exchange's credit comes a round trip after step 1's chunk, in a cycle free on port 1
    second = shadow_context(48'h0600_0000_0000, 48'h06D0_0000_0000, 1, next_tag());
    hold_cycles[1] = NEVER;
    hold_cycles[9] = NEVER;
    arm_receivers(second, cycle, 0);
    early_armed   = 1;
    second_arrive = cycle + 60;
    while (fabric[1][second_arrive % FABRIC_SLOTS].valid) begin
      second_arrive++;
    end
    place_credit(second, 1, 1, second_arrive, 1);
    label = $sformatf("exchange %02h step 9 credited at cycle %0d, exchange %02h step 1 credited to rank 3 at cycle %0d",
                      first.tag, early_arrive, second.tag, second_arrive);
    $display("%s", label);
    while (cycle < second_arrive + 10) begin
      @(posedge clk_core);
    end

    // Step 1 lands and step 9 opens
    sender_start[1] = cycle;
    while (step_rows_landed[1] < 8) begin
      if (current < 0 || cycle > second_arrive + 1500) begin
        fail($sformatf("%s: step 1 did not land", label));
      end
      @(posedge clk_core);
    end
    landed_at = cycle;
    while (tx_sent[9] == 0) begin
      if (current < 0 || cycle > landed_at + 600) begin
        report_steps();
        fail($sformatf("%s: expected step 9 of exchange %02h to send on its early credit once step 1 landed at cycle %0d, saw no chunk in 600 cycles",
                       label, first.tag, landed_at));
      end
      @(posedge clk_core);
    end
    $display("step 9 sent %0d cycles after step 1 landed", first_header_cycle[9] - landed_at);
    wait_done();

    // Second exchange, whose step 1 has only the credit that came during the first
    grant_start[parity_of(second.tag)][9] = cycle;
    start_exchange(second.send_base, second.land_base, 1, second.tag);
    await_step_one(label);
  endtask

  task automatic early_credits_during_copy();
    xchg_t           x;
    longint          arrive;
    int unsigned     rank;
    longint unsigned land_base;
    string           label;
    rank = 1;
    for (int offset = 0; offset <= 30; offset++) begin
      rank = 1 - rank;
      reg_write_one(REG_RANK, rank);
      land_base = 48'h0640_0000_0000 + 48'h1_0000_0000 * offset;
      x = shadow_context(48'h0600_0000_0000, land_base, 1, next_tag());
      arm_early_peer(x);
      arrive = cycle + 3 + offset;
      place_credit(x, 1, 1, arrive, 1);
      start_exchange(x.send_base, x.land_base, 1, x.tag);
      label = $sformatf("rank %0d, credit %0d cycles after the command", rank, arrive - accept_cycle);
      $display("%s", label);
      await_step_one(label);
    end
  endtask

  // ==========================================================================
  // Cut chunks sent again
  // ==========================================================================
  // Header and the first payload words of a chunk from the step's source,
  // with its trailer when asked
  function automatic void put_chunk(xchg_t x, int step, int chunk, int payload, bit trailer,
                                    longint arrive);
    int         port;
    int         src;
    link_word_t word;
    port = step_port(step);
    src  = step_src(x, step);
    if (payload == 64 && !trailer) begin
      last_row_twice[step][chunk] = 1;
    end
    word = '{1, 1, control_word(TYPE_HEADER, x.tag, x.rank, src, step, chunk, 0, 0, 0),
             0, 0, 0, 0, trailer, step};
    fabric_put(port, arrive, word);
    for (int index = 0; index < payload; index++) begin
      word = '{1, 0, payload_word(x.tag, src, step, chunk, index), 0, 0, 0, 0, 0, 0};
      fabric_put(port, arrive + 1 + index, word);
    end
    if (trailer) begin
      word = '{1, 0, trailer_word(payload_crc(x.tag, src, step, chunk)), 0, 0, 0, 0, 0, 0};
      fabric_put(port, arrive + 65, word);
    end
  endfunction

  // A lost chunk shows as rows missing while nothing lands for 1000 cycles,
  // which comes well before the time-out of 3000
  task automatic await_landing(string label);
    xchg_t  x;
    int     rows;
    int     seen;
    longint moved;
    x     = contexts[current];
    seen  = rows_landed;
    moved = cycle;
    while (current >= 0 && rows_landed < step_count(x) * x.chunks * 8) begin
      if (rows_landed != seen) begin
        seen  = rows_landed;
        moved = cycle;
      end
      if (cycle > moved + 1000) begin
        report_steps();
        for (int step = 1; step <= step_count(x); step++) begin
          for (int chunk = 0; chunk < x.chunks; chunk++) begin
            rows = $countones(land_seen[step][chunk]);
            if (rows < 8) begin
              fail($sformatf("%s: expected every row of every delivered chunk to land, saw %0d of 8 rows of step %0d chunk %0d and no row landing for 1000 cycles",
                             label, rows, step, chunk));
            end
          end
        end
      end
      @(posedge clk_core);
    end
  endtask

  // With 17 ranks every port carries two steps, first_step(port) and that
  // step plus 8, and all of them are scripted. The source's credits for the
  // second step are held, so that the cutting credit word is the first of
  // them. On every port the cut comes after payload words of chunk 1 of the
  // first step, and that chunk is sent again 400 cycles later or never. With
  // W running, the complete rows of the cut attempt are written before the
  // chunk comes again.
  task automatic cut_on_every_port(int payload, bit resend, bit hold_w, string label);
    xchg_t  x;
    int     parity;
    int     low;
    int     high;
    longint start;
    longint cut;
    longint restart;
    configure(0, 17, 127, 64'h1_0000, 64'h1_0000, resend ? 3000 : 1500, 5'h1F);
    for (int port = 0; port < PORTS; port++) begin
      hold_cycles[first_step(port) + 8] = NEVER;
    end
    w_ready_pct = hold_w ? 0 : 100;
    start_exchange(48'h0700_0000_0000, 48'h0710_0000_0000 + 48'h1_0000_0000 * payload, 4, next_tag());
    x      = contexts[current];
    parity = parity_of(x.tag);
    for (int port = 0; port < PORTS; port++) begin
      sender_start[first_step(port)]     = NEVER;
      sender_start[first_step(port) + 8] = NEVER;
    end

    // whole landing pool of every port granted
    for (int port = 0; port < PORTS; port++) begin
      low  = first_step(port);
      high = low + 8;
      while (sender_credits[low] < 4 || sender_credits[high] < 4) begin
        if (cycle > accept_cycle + 1000) begin
          fail($sformatf("port %0d granted %0d credits of step %0d and %0d of step %0d, expected 4 of each",
                         port, sender_credits[low], low, sender_credits[high], high));
        end
        @(posedge clk_core);
      end
    end

    // chunk 0 whole, then chunk 1 cut after its payload words
    start = cycle + 32;
    cut   = start + 67 + payload;
    for (int port = 0; port < PORTS; port++) begin
      low  = first_step(port);
      high = low + 8;
      put_chunk(x, low, 0, 64, 1, start);
      put_chunk(x, low, 1, payload, 0, start + 66);
      place_credit(x, high, 1, cut, 1);

      // second step whole behind the cut
      for (int chunk = 0; chunk < 4; chunk++) begin
        put_chunk(x, high, chunk, 64, 1, cut + 1 + 66 * chunk);
      end
      sender_next[low]  = 1;
      sender_next[high] = 4;
      chunks_left      -= 5;
    end
    expect_protocol = 1;
    injected_cut    = 1;
    while (cycle < cut) begin
      @(posedge clk_core);
    end
    for (int port = 0; port < PORTS; port++) begin
      grant_start[parity][first_step(port) + 8] = cycle;
    end

    // cut chunks again 400 cycles on, then chunks 2 and 3
    restart = cut + 400;
    while (cycle < cut + 100) begin
      @(posedge clk_core);
    end
    if (resend) begin
      for (int port = 0; port < PORTS; port++) begin
        low = first_step(port);
        for (int chunk = 1; chunk < 4; chunk++) begin
          put_chunk(x, low, chunk, 64, 1, restart + 66 * (chunk - 1));
        end
        sender_next[low] = 4;
        chunks_left     -= 3;
      end
    end
    while (cycle < restart + 3 * 66 + 20) begin
      @(posedge clk_core);
    end

    w_ready_pct = 100;
    if (resend) begin
      await_landing(label);
    end else begin
      await_lost_chunk(label, payload / 8);
    end
    wait_done();
    wait_idle();
    wait_fabric_empty();
  endtask

  // No first step can complete without its chunk 1, so the exchange ends
  // with the time-out. The complete rows of every cut chunk, and every
  // chunk of the other steps, must still reach memory well before the
  // time-out of 1500.
  task automatic await_lost_chunk(string label, int rows);
    bit     done;
    int     low;
    int     landed;
    int     short_port;
    longint start;
    expect_timeout = 1;
    start          = cycle;
    done           = 0;
    while (!done) begin
      done       = 1;
      short_port = -1;
      for (int port = 0; port < PORTS; port++) begin
        low    = first_step(port);
        landed = $countones(land_seen[low][0]);
        for (int chunk = 0; chunk < 4; chunk++) begin
          landed += $countones(land_seen[low + 8][chunk]);
        end
        if (w_rows[low][1] != rows || landed != 5 * 8) begin
          done = 0;
          if (short_port < 0) begin
            short_port = port;
          end
        end
      end
      if (!done && (current < 0 || cycle > start + 2000)) begin
        report_steps();
        low    = first_step(short_port);
        landed = $countones(land_seen[low][0]);
        for (int chunk = 0; chunk < 4; chunk++) begin
          landed += $countones(land_seen[low + 8][chunk]);
        end
        fail($sformatf("%s: expected on port %0d the %0d complete rows of step %0d chunk 1 written and 40 rows of step %0d chunk 0 and step %0d landed, saw %0d rows written and %0d landed",
                       label, short_port, rows, low, low, low + 8, w_rows[low][1], landed));
      end
      @(posedge clk_core);
    end
  endtask

  // The peer sends the 12 chunks of each step as fast as landing stages
  // free. Each round cuts chunk 10 of the first step of another port and
  // sends it again at once, while the cut stage waits behind rows that W
  // drains slowly.
  task automatic cut_with_w_slow();
    string label;
    int    port;
    int    step;
    configure(3, 10, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
    for (int round = 0; round < 5; round++) begin
      port        = (1 + 3 * round) % PORTS;
      step        = first_step(port);
      w_ready_pct = 60 + 10 * round;
      label       = $sformatf("chunk of port %0d cut and sent again at once, axi_wready in %0d%% of cycles",
                              port, w_ready_pct);
      $display("%s", label);
      start_exchange(48'h0720_0000_0000, 48'h0730_0000_0000 + 48'h1_0000_0000 * round, 12, next_tag());
      while (sender_next[step] < 10) begin
        if (current < 0) begin
          fail($sformatf("%s: the exchange ended before the cut", label));
        end
        @(posedge clk_core);
      end
      inject(port, 0, INJECT_CUT, step);
      await_landing(label);
      wait_done();
      w_ready_pct = 100;
      wait_idle();
    end
  endtask

  // With 65 ranks every port carries eight steps of one chunk, which take
  // the whole landing pool. Each chunk is cut by the header of the next, and
  // the last by a header that fails its check, so all eight cut chunks wait
  // at once, each with its own complete rows. The arrival order and the rows
  // kept turn with the port. The chunks come again whole, in order of arrival
  // on even ports and in reverse on odd ones, either once their kept rows are
  // written or while axi_wready is held low.
  task automatic cut_in_every_stage(bit w_low, string label);
    xchg_t      x;
    int         step;
    int         rows;
    int         payload;
    int         order [PORTS][8];
    int         kept [MAX_STEPS];
    longint     start;
    longint     arrive;
    link_word_t word;
    configure(0, 65, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
    w_ready_pct = w_low ? 0 : 100;
    start_exchange(48'h0740_0000_0000, 48'h0750_0000_0000 + 48'h1_0000_0000 * w_low, 1, next_tag());
    x = contexts[current];
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 8; index++) begin
        order[port][index]  = first_step(port) + 8 * ((index + port) % 8);
        sender_start[order[port][index]] = NEVER;
      end
    end

    // one credit for each of the 64 steps
    for (step = 1; step <= step_count(x); step++) begin
      while (sender_credits[step] < 1) begin
        if (cycle > accept_cycle + 1000) begin
          fail($sformatf("%s: step %0d granted no credit", label, step));
        end
        @(posedge clk_core);
      end
    end

    // eight cut chunks back to back on every port
    expect_protocol = 1;
    injected_cut    = 1;
    start           = cycle + 8;
    for (int port = 0; port < PORTS; port++) begin
      arrive = start;
      for (int index = 0; index < 8; index++) begin
        step       = order[port][index];
        rows       = (index + 3 * port) % 9;
        payload    = (rows == 8) ? 64 : 8 * rows + 5;
        kept[step] = rows;
        put_chunk(x, step, 0, payload, 0, arrive);
        arrive += 1 + payload;
      end
      word = '{1, 1, control_word(TYPE_HEADER, x.tag, x.rank, step_src(x, step), step, 0, 0, 0, 0),
               0, 0, 0, 0, 0, 0};
      word.data[127:96] = ~word.data[127:96];
      fabric_put(port, arrive, word);
    end
    while (cycle < start + 8 * 70) begin
      @(posedge clk_core);
    end

    // the complete rows of every cut chunk are written first
    if (!w_low) begin
      for (step = 1; step <= step_count(x); step++) begin
        while (w_rows[step][0] < kept[step]) begin
          if (cycle > start + 3000) begin
            report_steps();
            fail($sformatf("%s: %0d of the %0d complete rows of the cut chunk of step %0d written",
                           label, w_rows[step][0], kept[step], step));
          end
          @(posedge clk_core);
        end
      end
      wait_cycles(20);
    end

    // every chunk again whole
    start = cycle + 100;
    for (int index = 0; index < 8; index++) begin
      while (cycle + 100 < start + 66 * index) begin
        @(posedge clk_core);
      end
      for (int port = 0; port < PORTS; port++) begin
        step = order[port][(port % 2 == 0) ? index : 7 - index];
        put_chunk(x, step, 0, 64, 1, start + 66 * index);
        sender_next[step] = 1;
      end
    end
    chunks_left -= 64;
    while (cycle < start + 8 * 66 + 20) begin
      @(posedge clk_core);
    end
    w_ready_pct = 100;
    await_landing(label);
    for (step = 1; step <= step_count(x); step++) begin
      if (w_rows[step][0] != 8 + (kept[step] == 8 ? 1 : 0)) begin
        fail($sformatf("%s: step %0d, cut after %0d complete rows, had %0d rows written, expected %0d",
                       label, step, kept[step], w_rows[step][0], 8 + (kept[step] == 8 ? 1 : 0)));
      end
    end
    wait_done();
    wait_idle();
    wait_fabric_empty();
  endtask

  // With 17 ranks every port lands two steps of four chunks, the whole
  // landing pool. The first chunk of every port is cut by a credit word at a
  // row boundary and sent again in the next cycle, while its last complete
  // row still waits to be offered, and the other seven chunks follow with W
  // held. All eight landing stages of every port are then taken behind the
  // resumed one.
  task automatic cut_at_order_head();
    string  label;
    xchg_t  x;
    int     parity;
    int     low;
    int     high;
    longint start;
    longint cut;
    label = "first chunk of every port cut at a row boundary and sent again at once, W held";
    configure(0, 17, 127, 64'h1_0000, 64'h1_0000, 3000, 5'h1F);
    for (int port = 0; port < PORTS; port++) begin
      hold_cycles[first_step(port) + 8] = NEVER;
    end
    w_ready_pct = 0;
    start_exchange(48'h0760_0000_0000, 48'h0770_0000_0000, 4, next_tag());
    x      = contexts[current];
    parity = parity_of(x.tag);
    for (int port = 0; port < PORTS; port++) begin
      sender_start[first_step(port)]     = NEVER;
      sender_start[first_step(port) + 8] = NEVER;
    end

    // whole landing pool of every port granted
    for (int port = 0; port < PORTS; port++) begin
      low  = first_step(port);
      high = low + 8;
      while (sender_credits[low] < 4 || sender_credits[high] < 4) begin
        if (cycle > accept_cycle + 1000) begin
          fail($sformatf("%s: port %0d granted %0d credits of step %0d and %0d of step %0d, expected 4 of each",
                         label, port, sender_credits[low], low, sender_credits[high], high));
        end
        @(posedge clk_core);
      end
    end

    // three complete rows, the cut, then eight whole chunks back to back
    start = cycle + 32;
    cut   = start + 1 + 24;
    for (int port = 0; port < PORTS; port++) begin
      low  = first_step(port);
      high = low + 8;
      put_chunk(x, low, 0, 24, 0, start);
      place_credit(x, high, 1, cut, 1);
      for (int chunk = 0; chunk < 4; chunk++) begin
        put_chunk(x, low, chunk, 64, 1, cut + 1 + 66 * chunk);
      end
      sender_next[low] = 4;
      chunks_left     -= 4;
    end
    expect_protocol = 1;
    injected_cut    = 1;
    while (cycle < cut) begin
      @(posedge clk_core);
    end
    for (int port = 0; port < PORTS; port++) begin
      grant_start[parity][first_step(port) + 8] = cycle;
    end
    while (cycle < cut + 100) begin
      @(posedge clk_core);
    end
    for (int port = 0; port < PORTS; port++) begin
      high = first_step(port) + 8;
      for (int chunk = 0; chunk < 4; chunk++) begin
        put_chunk(x, high, chunk, 64, 1, cut + 1 + 66 * (chunk + 4));
      end
      sender_next[high] = 4;
      chunks_left      -= 4;
    end
    while (cycle < cut + 8 * 66 + 20) begin
      @(posedge clk_core);
    end

    w_ready_pct = 100;
    await_landing(label);
    wait_done();
    wait_idle();
    wait_fabric_empty();
  endtask

  task automatic test_cut_resend();
    if (part_on("cut_resend", "cut_early")) begin
      enter_part();
      quick_settings();
      cut_on_every_port(4, 1, 1, "chunk cut by a credit word, sent again 400 cycles later with W held");
    end
    if (part_on("cut_resend", "cut_slow")) begin
      enter_part();
      quick_settings();
      cut_with_w_slow();
    end
    if (part_on("cut_resend", "cut_whole_resent")) begin
      enter_part();
      quick_settings();
      cut_on_every_port(64, 1, 1, "chunk cut before its trailer, sent again 400 cycles later with W held");
    end
    if (part_on("cut_resend", "cut_rows_written")) begin
      enter_part();
      quick_settings();
      cut_on_every_port(20, 1, 0, "chunk cut after two rows, which are written before it is sent again 400 cycles later");
    end
    if (part_on("cut_resend", "cut_whole_lost")) begin
      enter_part();
      quick_settings();
      cut_on_every_port(64, 0, 1, "chunk cut before its trailer and never sent again, with W held");
    end
    if (part_on("cut_resend", "cut_every_stage")) begin
      enter_part();
      quick_settings();
      cut_in_every_stage(0, "eight cut chunks on every port, sent again once their complete rows are written");
    end
    if (part_on("cut_resend", "cut_every_stage_w_low")) begin
      enter_part();
      quick_settings();
      cut_in_every_stage(1, "eight cut chunks on every port, sent again with W held");
    end
    if (part_on("cut_resend", "cut_order_head")) begin
      enter_part();
      quick_settings();
      cut_at_order_head();
    end
  endtask

  // ==========================================================================
  // Chunk flow on the link
  // ==========================================================================
  // The monitor reads the ports alone, so it runs on netlists as well as RTL
  bit              flow_on;
  bit              flow_bubble_check;
  longint unsigned flow_reads [$];
  int              flow_rows [MAX_STEPS][MAX_CHUNKS];
  longint          flow_staged [MAX_STEPS][MAX_CHUNKS];
  int              flow_credits [MAX_STEPS];
  longint          flow_credit_cycle [MAX_STEPS][MAX_CHUNKS];
  int              flow_sent [MAX_STEPS];
  int              flow_position [PORTS];
  int              flow_step [PORTS];
  int              flow_chunk [PORTS];
  longint          flow_header_cycle [PORTS];
  bit              flow_must_send [PORTS];
  string           flow_waiting [PORTS];
  int              flow_credit_words;
  int              flow_chunks;
  int              flow_followed;
  int              flow_bubbles;
  string           flow_first_bubble;

  function automatic void flow_clear();
    flow_reads.delete();
    for (int step = 0; step < MAX_STEPS; step++) begin
      flow_credits[step] = 0;
      flow_sent[step]    = 0;
      for (int chunk = 0; chunk < MAX_CHUNKS; chunk++) begin
        flow_rows[step][chunk]         = 0;
        flow_staged[step][chunk]       = 0;
        flow_credit_cycle[step][chunk] = 0;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      flow_position[port]     = 0;
      flow_step[port]         = 0;
      flow_chunk[port]        = 0;
      flow_header_cycle[port] = 0;
      flow_must_send[port]    = 0;
      flow_waiting[port]      = "";
    end
    flow_credit_words = 0;
    flow_chunks       = 0;
  endfunction

  // Every chunk of the exchange must have passed the monitor, so that no check is left out
  function automatic void flow_count_check(int expected);
    if (flow_chunks != expected) begin
      fail($sformatf("the chunk flow monitor saw %0d chunks, expected %0d", flow_chunks, expected));
    end
  endfunction

  // The next chunk of a step on this port whose credit and rows were both in before a cycle
  function automatic bit flow_ready(int port, longint cutoff, output int ready_step,
                                    output int ready_chunk);
    xchg_t x;
    int    chunk;
    x           = contexts[current];
    ready_step  = 0;
    ready_chunk = 0;
    for (int step = first_step(port); step <= step_count(x); step += 8) begin
      chunk = flow_sent[step];
      if (chunk < x.chunks && flow_credits[step] > chunk && flow_credit_cycle[step][chunk] < cutoff
          && flow_rows[step][chunk] == 8 && flow_staged[step][chunk] < cutoff) begin
        ready_step  = step;
        ready_chunk = chunk;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void monitor_flow();
    xchg_t           x;
    row_ref_t        found;
    longint unsigned addr;
    int              parity;
    int              step;
    int              ready_step;
    int              ready_chunk;
    logic [127:0]    word;
    string           text;
    if (!flow_on) begin
      return;
    end

    // rows read, matched to their addresses in issue order
    if (axi_arvalid && axi_arready) begin
      flow_reads.push_back(axi_araddr);
    end
    if (axi_rvalid && axi_rready && flow_reads.size() > 0) begin
      addr = flow_reads.pop_front();
      if (current >= 0 && send_row_lookup(contexts[current], addr, found)) begin
        flow_rows[found.step][found.chunk]++;
        if (flow_rows[found.step][found.chunk] == 8) begin
          flow_staged[found.step][found.chunk] = cycle;
        end
      end
    end
    if (current < 0) begin
      return;
    end
    x      = contexts[current];
    parity = parity_of(x.tag);

    // credits reaching the link pins
    for (int port = 0; port < PORTS; port++) begin
      if (rx_now[port].valid && rx_now[port].real_credit && rx_now[port].credit_parity == parity) begin
        step = rx_now[port].credit_step;
        repeat (rx_now[port].credit_count) begin
          if (flow_credits[step] < MAX_CHUNKS) begin
            flow_credit_cycle[step][flow_credits[step]] = cycle;
          end
          flow_credits[step]++;
        end
      end
    end

    // words leaving
    for (int port = 0; port < PORTS; port++) begin
      if (flow_must_send[port] && !link_tx_valid[port]) begin
        text = $sformatf("port %0d idle at cycle %0d %s", port, cycle, flow_waiting[port]);
        flow_bubbles++;
        if (flow_bubbles == 1) begin
          flow_first_bubble = text;
        end
        if (flow_bubbles <= 10) begin
          $display("%s", text);
        end
        flow_must_send[port] = 0;
      end
      if (!(link_tx_valid[port] && link_tx_ready[port])) begin
        continue;
      end
      word = link_tx_data[128*port +: 128];
      if (link_tx_first[port]) begin
        if (word_type(word) == TYPE_CREDIT) begin
          flow_credit_words++;
        end else begin
          flow_must_send[port]    = 0;
          flow_position[port]     = 1;
          flow_step[port]         = word_step(word);
          flow_chunk[port]        = word_chunk(word);
          flow_header_cycle[port] = cycle;
        end
        continue;
      end
      flow_position[port]++;
      if (flow_position[port] != 66) begin
        continue;
      end

      // A chunk that was credited and staged before this chunk's header must follow
      // its trailer without an idle cycle. The header bound leaves the engine a
      // whole chunk time for its parser and staging pipelines.
      step = flow_step[port];
      flow_sent[step]++;
      flow_chunks++;
      if (flow_bubble_check && flow_ready(port, flow_header_cycle[port], ready_step, ready_chunk)) begin
        flow_followed++;
        flow_must_send[port] = 1;
        flow_waiting[port]   = $sformatf("after the trailer of step %0d chunk %0d, with step %0d chunk %0d credited at cycle %0d and its rows read by cycle %0d",
                                         step, flow_chunk[port], ready_step, ready_chunk,
                                         flow_credit_cycle[ready_step][ready_chunk],
                                         flow_staged[ready_step][ready_chunk]);
      end
    end
  endfunction

  // ==========================================================================
  // Chunk flow tests
  // ==========================================================================
  // Short latencies and prompt credits keep the next chunk of every port
  // credited and staged long before the trailer ahead of it. The memory
  // model gives B the read latency; with every step inside WINDOW it sets
  // no timing on the link.
  task automatic test_bubbles();
    memory_latency_min = 20;
    memory_latency_max = 40;
    credit_hold_cycles = 0;
    flow_on            = 1;
    flow_bubble_check  = 1;
    flow_followed      = 0;
    flow_bubbles       = 0;
    configure(0, 16, 16, 64'h4000, 64'h4000, 0, 5'h1F);
    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        fabric_latency[port] = random_range(5, 10);
      end
      flow_clear();
      run_exchange(48'h0300_0000_0000 + 48'h0010_0000_0000 * round,
                   48'h0380_0000_0000 + 48'h0010_0000_0000 * round, 12, next_tag());
      flow_count_check(15 * 12);
      wait_idle();
      wait_fabric_empty();
    end
    flow_on = 0;
    $display("%0d trailers were followed by a chunk credited and staged before their header",
             flow_followed);
    $display("%0d idle cycles between a trailer and a chunk that was credited and staged",
             flow_bubbles);
    // A run in which few chunks stood ready would judge little
    if (flow_followed < 100) begin
      fail($sformatf("only %0d trailers had a credited and staged chunk behind them", flow_followed));
    end
    if (flow_bubbles != 0) begin
      fail($sformatf("%0d idle cycles on link_tx_valid before a credited and staged chunk, expected none; first: %s",
                     flow_bubbles, flow_first_bubble));
    end
  endtask

  // With 25 ranks and one chunk a step, every port opens three steps and
  // sends a credit word for each, so its first header takes entry 3 of an
  // empty TX buffer. The credit for that chunk is placed one cycle later
  // against the rotation in each exchange, so the first payload words of a
  // port are requested at all eight phases.
  task automatic test_starts();
    xchg_t  x;
    int     parity;
    longint credit_cycle;
    quick_settings();
    configure(0, 25, 127, 64'h4000, 64'h4000, 0, 5'h1F);
    for (int offset = 0; offset < 8; offset++) begin
      for (int step = 1; step < 25; step++) begin
        hold_cycles[step] = NEVER;
      end
      start_exchange(48'h0500_0000_0000 + 48'h0010_0000_0000 * offset,
                     48'h0580_0000_0000 + 48'h0010_0000_0000 * offset, 1, next_tag());
      x      = contexts[current];
      parity = parity_of(x.tag);

      // The peers send only after the placed credit words, which would cut
      // a chunk of theirs. Rows and credit words are long done by then.
      for (int step = 1; step < 25; step++) begin
        sender_start[step] = NEVER;
      end
      credit_cycle = accept_cycle + 200;
      credit_cycle = credit_cycle - credit_cycle % 8 + offset;
      while (cycle < credit_cycle - 100) begin
        @(posedge clk_core);
      end
      for (int port = 0; port < PORTS; port++) begin
        place_credit(x, first_step(port), 1, credit_cycle, 1);
        grant_start[parity][first_step(port) + 8]  = credit_cycle;
        grant_start[parity][first_step(port) + 16] = credit_cycle;
      end
      for (int step = 1; step < 25; step++) begin
        sender_start[step] = credit_cycle;
      end
      wait_done();
      wait_idle();
      wait_fabric_empty();
    end
  endtask

  // Credit words and the write goal at three chunks a slice, on the workload
  // of the specification with new fabric latencies for each exchange
  task automatic test_framing();
    real    credit_words_limit;
    real    write_goal;
    real    figure [3];
    real    least [3];
    real    per_chunk;
    longint window_start;
    longint window_end;
    int     credit_words;
    int     chunks;

    // Credit words per chunk at cmd_chunks 3 in the framing table of the
    // specification, section 5.1, and the write goal of its section 14
    credit_words_limit = 1.0 / 3.0;
    write_goal         = 95.0;

    flow_on      = 1;
    credit_words = 0;
    chunks       = 0;
    for (int index = 0; index < 3; index++) begin
      least[index] = 100.0;
    end
    configure(37, 128, 127, 64'h0001_0000, 64'h0001_0000, 0, 5'h1F);
    for (int round = 0; round < 3; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        fabric_latency[port] = random_range(100, 119);
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        stream_first[stream] = 0;
        stream_last[stream]  = 0;
        stream_total[stream] = 0;
      end
      flow_clear();

      measuring = 1;
      run_exchange(48'h0400_0000_0000 + 48'h0010_0000_0000 * round,
                   48'h0480_0000_0000 + 48'h0010_0000_0000 * round, 3, next_tag());
      measuring = 0;
      flow_count_check(127 * 3);

      busy_figures(figure, window_start, window_end);
      if (window_end >= RECORD_CYCLES) begin
        fail($sformatf("the window ends at cycle %0d, past the %0d cycles recorded", window_end, RECORD_CYCLES));
      end
      per_chunk = real'(flow_credit_words) / flow_chunks;
      $display("exchange %02h: %0d credit words for %0d chunks (%.3f a chunk), read %.1f%%, write %.1f%%, link %.1f%%, window %0d cycles",
               last_tag, flow_credit_words, flow_chunks, per_chunk, figure[0], figure[1],
               figure[2], window_end - window_start + 1);
      credit_words += flow_credit_words;
      chunks       += flow_chunks;
      for (int index = 0; index < 3; index++) begin
        if (figure[index] < least[index]) least[index] = figure[index];
      end
      wait_idle();
      wait_fabric_empty();
    end
    flow_on = 0;

    per_chunk = real'(credit_words) / chunks;
    $display("lowest figures of the three exchanges follow");
    $display("FIGURE credit_words_per_chunk %.3f", per_chunk);
    $display("FIGURE read_beat_pct %.1f", least[0]);
    $display("FIGURE write_beat_pct %.1f", least[1]);
    $display("FIGURE link_word_pct %.1f", least[2]);
    if (real'(credit_words) > credit_words_limit * chunks + 1.0e-6) begin
      fail($sformatf("%0d credit words for %0d chunks at cmd_chunks 3 (%.3f a chunk), expected at most %.3f a chunk",
                     credit_words, chunks, per_chunk, credit_words_limit));
    end
    if (least[1] < write_goal) begin
      fail($sformatf("write_beat_pct %.2f at cmd_chunks 3, expected at least %.1f", least[1], write_goal));
    end
  endtask

  // ==========================================================================
  // Resets between clock edges
  // ==========================================================================
  localparam int AT_RESPONSE   = 0;
  localparam int AT_READ_BEAT  = 1;
  localparam int AT_COMPLETION = 2;

  function automatic int responses_owed();
    int count;
    count = 0;
    for (int id = 0; id < 8; id++) begin
      count += b_queue[id].size();
    end
    return count;
  endfunction

  // Returns 200 ps before the first edge at which the pins will move the
  // chosen transfer
  task automatic before_edge_with(int kind, string what);
    bit     found;
    longint start;
    found = 0;
    start = cycle;
    while (!found) begin
      @(posedge clk_core);
      #0.1;
      case (kind)
        AT_RESPONSE:  found = axi_bvalid && axi_bready && !(axi_rvalid && axi_rready);
        AT_READ_BEAT: found = axi_rvalid && axi_rready && !axi_bvalid;
        default:      found = cmd_done_valid;
      endcase
      if (!found && cycle - start > 20000) begin
        fail($sformatf("the run never reached an edge at which %s", what));
      end
    end
    #(last_core_edge + core_edge_period - 0.2 - $realtime);
  endtask

  // Once the memory is owed nothing, cmd_ready must rise
  task automatic expect_ready_after_reset(string what);
    longint start;
    start = cycle;
    while (axi_owed() || axi_arvalid || axi_awvalid || axi_wvalid) begin
      @(posedge clk_core);
      #0.1;
      if (cycle - start > 5000) begin
        fail($sformatf("AXI transfers are still owed 5000 cycles after %s", what));
      end
    end
    start = cycle;
    while (!seen_cmd_ready) begin
      @(posedge clk_core);
      #0.1;
      if (cycle - start > 200) begin
        fail($sformatf("cmd_ready is still 0 200 cycles after the memory was last owed a transfer, after %s",
                       what));
      end
    end
  endtask

  task automatic wait_completion(int unsigned tag, longint since);
    while (current >= 0) begin
      @(posedge clk_core);
      if (cycle - since > 5000) begin
        fail($sformatf("no completion of exchange %02h, which the host saw taken at cycle %0d", tag, since));
      end
    end
  endtask

  // Core reset 200 ps before an edge that moves a B response or an R beat
  task automatic reset_at_transfer(int kind, string what, longint unsigned send_base,
                                   longint unsigned land_base);
    longint reset_edge;
    configure(6, 32, 32, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(send_base, land_base, 4, next_tag());
    while (rows_landed < 16) begin
      @(posedge clk_core);
    end

    before_edge_with(kind, what);
    reset_edge = cycle + 1;
    rst_core_n = 1'b0;
    wait_cycles(9);
    #0.4;
    rst_core_n = 1'b1;

    // The next exchange reads other rows, so a stale beat cannot pass for one of them
    expect_ready_after_reset($sformatf("a core reset 200 ps before the edge of cycle %0d, at which %s",
                                       reset_edge, what));
    run_exchange(send_base + 48'h0008_0000_0000, land_base + 48'h0008_0000_0000, 3, next_tag());
    wait_idle();
  endtask

  // Config reset 200 ps before the edge at which a command is taken
  task automatic reset_at_command();
    longint taken_edge;
    int     tag;
    configure(3, 8, 8, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    wait_idle();
    taken_edge = cycle;
    while (!seen_cmd_ready) begin
      @(posedge clk_core);
      if (cycle - taken_edge > 200) begin
        fail("cmd_ready is still 0 200 cycles after the engine fell idle");
      end
    end

    @(posedge clk_core);
    #0.1;
    if (!cmd_ready) begin
      fail("cmd_ready fell with no command offered");
    end
    taken_edge        = cycle + 1;
    tag               = next_tag();
    request_send_base = 48'h0220_0000_0000;
    request_land_base = 48'h0228_0000_0000;
    request_chunks    = 2;
    request_tag       = tag;
    command_request   = 1;
    cmd_valid     <= 1'b1;
    cmd_send_base <= request_send_base;
    cmd_land_base <= request_land_base;
    cmd_chunks    <= request_chunks;
    cmd_tag       <= request_tag;
    #(last_core_edge + core_edge_period - 0.2 - $realtime);
    rst_cfg_n = 1'b0;

    // The copy meets the reset, so the command completes with the config bit
    expect_config = 1;
    repeat (10) @(posedge clk_cfg);
    #1.1;
    rst_cfg_n = 1'b1;
    if (command_request) begin
      fail($sformatf("the host did not see exchange %02h taken at the edge of cycle %0d", tag, taken_edge));
    end
    wait_completion(tag, taken_edge);

    configure(3, 8, 8, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    run_exchange(48'h0220_0000_0000, 48'h0230_0000_0000, 2, next_tag());
    wait_idle();
  endtask

  // Core reset 200 ps before the edge at which the host takes a completion
  task automatic reset_at_completion();
    longint reset_edge;
    int     tag;
    configure(1, 4, 4, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(48'h0240_0000_0000, 48'h0248_0000_0000, 1, next_tag());
    tag = contexts[current].tag;

    before_edge_with(AT_COMPLETION, "the engine shows a completion");
    reset_edge = cycle + 1;
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #0.1;
    if (seen_done_at_edge != near_done_at_edge) begin
      fail($sformatf("completion of exchange %02h at the edge of cycle %0d, 200 ps into a core reset: a host 300 ps from the pin sees cmd_done_valid %b, one 50 ps from it sees %b",
                     tag, reset_edge, seen_done_at_edge, near_done_at_edge));
    end
    wait_cycles(8);
    #0.4;
    rst_core_n = 1'b1;

    expect_ready_after_reset($sformatf("a core reset 200 ps before the edge of cycle %0d", reset_edge));
    run_exchange(48'h0250_0000_0000, 48'h0258_0000_0000, 2, next_tag());
    wait_idle();
  endtask

  function automatic void check_edge_changes();
    if (off_edge_change != "") begin
      fail($sformatf("a handshake output changed between clock edges: %s", off_edge_change));
    end
  endfunction

  task automatic test_reset_edges_core();
    if (part_on("reset_edges", "edge_response")) begin
      enter_part();
      reset_at_transfer(AT_RESPONSE, "the memory offered a B response with axi_bready at 1",
                        48'h0200_0000_0000, 48'h0204_0000_0000);
      check_edge_changes();
    end
    if (part_on("reset_edges", "edge_read_beat")) begin
      enter_part();
      reset_at_transfer(AT_READ_BEAT, "the memory offered an R beat with axi_rready at 1",
                        48'h0210_0000_0000, 48'h0214_0000_0000);
      check_edge_changes();
    end
    if (part_on("reset_edges", "edge_completion")) begin
      enter_part();
      reset_at_completion();
      check_edge_changes();
    end
  endtask

  task automatic test_reset_edges_config();
    if (part_on("reset_edges", "edge_command")) begin
      enter_part();
      reset_at_command();
      check_edge_changes();
    end
  endtask

  // ==========================================================================
  // Reset handover
  // ==========================================================================
  // A config reset alone ends as a core reset alone begins: rst_core_n falls
  // after_edge past a clock edge, and rst_cfg_n rises overlap later.
  task automatic handover(realtime after_edge, realtime overlap, int length, longint unsigned send_base,
                          longint unsigned land_base);
    int    waited;
    string what;
    what = $sformatf("a config reset that ended %.0f ps after a core reset began", overlap * 1000.0);
    configure(5, 16, 16, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(send_base, land_base, 4, next_tag());
    while (rows_landed < 8) begin
      @(posedge clk_core);
    end

    // hold every channel, so that requests wait and responses are owed
    ar_ready_pct = 0;
    aw_ready_pct = 0;
    w_ready_pct  = 0;
    r_gap_pct    = 100;
    b_gap_pct    = 100;
    waited       = 0;
    while (!(ar_waiting && aw_waiting && read_queue.size() > 0 && responses_owed() > 0)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 5000) begin
        fail("the handover run never had an AR and an AW waiting with R beats and B responses owed");
      end
    end
    $display("handover with %0d R beats and %0d B responses owed", read_queue.size(), responses_owed());

    // config reset alone
    rst_cfg_n = 1'b0;
    repeat (9) @(posedge clk_cfg);

    // Core reset alone. The memory answers again from the next edge, so
    // that the waiting AR and AW are taken at the second edge of the reset
    // and the engine loads the requests behind them before edge 4.
    @(posedge clk_core);
    #(after_edge);
    rst_core_n = 1'b0;
    ar_ready_pct = 100;
    aw_ready_pct = 100;
    w_ready_pct  = 100;
    r_gap_pct    = 0;
    b_gap_pct    = 0;
    #(overlap);
    rst_cfg_n = 1'b1;
    wait_cycles(length);
    #0.4;
    rst_core_n = 1'b1;

    expect_ready_after_reset(what);
    configure(5, 16, 16, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    run_exchange(send_base + 48'h0008_0000_0000, land_base + 48'h0008_0000_0000, 3, next_tag());
    wait_idle();
  endtask

  task automatic test_handover();
    if (part_on("handover", "handover_5ps")) begin
      enter_part();
      handover(0.3, 0.005, 9, 48'h0300_0000_0000, 48'h0304_0000_0000);
    end
    if (part_on("handover", "handover_800ps")) begin
      enter_part();
      handover(0.5, 0.8, 10, 48'h0310_0000_0000, 48'h0314_0000_0000);
    end
  endtask

  // Every port stops taking words inside a chunk, so its output queue is
  // full when the core reset begins, and link_tx_ready stays 0 until well
  // after the slices leave reset. The aborted exchange's words are cleared
  // with the staging, so none may leave once the link is taken again.
  task automatic reset_with_link_held();
    int held;
    quick_settings();
    configure(3, 9, 127, 64'h1_0000, 64'h1_0000, 0, 5'h1F);
    start_exchange(48'h0780_0000_0000, 48'h0790_0000_0000, 4, next_tag());
    held = 0;
    while (held < PORTS) begin
      @(posedge clk_core);
      if (current < 0) begin
        fail($sformatf("the exchange ended with %0d of %0d ports held inside a chunk", held, PORTS));
      end
      for (int port = 0; port < PORTS; port++) begin
        if (!tx_hold[port] && chunk_open[port]) begin
          tx_hold[port] = 1;
          held++;
        end
      end
    end
    wait_cycles(4);
    core_reset(RESET_MIN_CYCLES);

    // link taken again once the slices are awake
    wait_cycles(12);
    for (int port = 0; port < PORTS; port++) begin
      tx_hold[port] = 0;
    end
    wait_cycles(40);
    expect_ready_after_reset("a core reset with link_tx_ready 0 on every port");
    run_exchange(48'h07A0_0000_0000, 48'h07B0_0000_0000, 2, next_tag());
  endtask

  // ==========================================================================
  // Bench state at time zero
  // ==========================================================================
  // Every variable is set here, because gate-level runs start the bench's
  // own variables from random values.
  function automatic void initialize_bench();
    link_word_t empty_word;
    empty_word = '{0, 0, '0, 0, 0, 0, 0, 0, 0};
    edge_watch         = 0;
    off_edge_change    = "";
    after_core_reset   = 0;
    abort_pending      = 0;
    ar_held_left       = 0;
    aw_held_left       = 0;
    core_fall_time     = 0;
    core_rise_time     = -1;
    cfg_fall_time      = 0;
    cfg_rise_time      = -1;
    core_fall_edges    = 0;
    core_rise_edges    = 0;
    core_fall_slack    = 0;
    core_rise_slack    = 0;
    cfg_fall_core_edges = 0;
    cfg_fall_core_slack = 0;
    cfg_fall_edges     = 0;
    cfg_rise_edges     = 0;
    cfg_fall_slack     = 0;
    cfg_rise_slack     = 0;
    last_core_edge     = 0;
    core_edge_period   = 0;
    seen_done_at_edge  = 0;
    near_done_at_edge  = 0;
    cycle              = 0;
    checks_on          = 0;
    waiting_cycles     = 0;
    context_count      = 0;
    current            = -1;
    accept_cycle       = 0;
    done_count         = 0;
    expect_timeout     = 0;
    expect_config      = 0;
    config_race        = 0;
    late_beats         = 0;
    race_aw_mark       = 0;
    candidate_count    = 1;
    last_progress      = 0;
    last_activity      = 0;
    measuring          = 0;
    no_credit_reason   = "";
    reset_generation   = 0;
    aborted_context    = -1;
    early_armed        = 0;
    start_skew         = 0;
    tag_known          = 0;
    last_tag           = 0;
    peers_sending      = 0;
    chunks_left        = 0;
    command_request    = 0;
    request_send_base  = 0;
    request_land_base  = 0;
    request_chunks     = 0;
    request_tag        = 0;
    reg_busy           = 0;
    reg_wait           = 0;
    reg_done_count     = 0;
    read_last_due      = 0;
    b_showing          = 0;
    b_showing_id       = 0;
    aw_accepted        = 0;
    w_accepted         = 0;
    ar_context         = -1;
    aw_context         = -1;
    aw_generation      = 0;
    ar_waiting         = 0;
    aw_waiting         = 0;
    w_waiting          = 0;
    ar_prev_valid      = 0;
    aw_prev_valid      = 0;
    ar_prev_addr       = 0;
    aw_prev_addr       = 0;
    aw_prev_id         = 0;
    w_prev_data        = '0;
    w_prev_strobe      = '0;
    flow_on            = 0;
    flow_bubble_check  = 0;
    flow_followed      = 0;
    flow_bubbles       = 0;
    flow_first_bubble  = "";
    flow_clear();
    clear_exchange_state();
    for (int step = 0; step < MAX_STEPS; step++) begin
      hold_cycles[step] = 0;
      for (int parity = 0; parity < 2; parity++) begin
        credits_in[parity][step]      = 0;
        peer_granted[parity][step]    = 0;
        peer_owed[parity][step]       = 0;
          peer_owed_since[parity][step] = 0;
        grant_start[parity][step]     = 0;
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      peer_armed[parity]      = 0;
      peer_grant_open[parity] = 0;
      for (int port = 0; port < PORTS; port++) begin
        pool_free[parity][port] = 0;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < FABRIC_SLOTS; slot++) begin
        fabric[port][slot] = empty_word;
      end
      rx_now[port]         = empty_word;
      launch_meta[port]    = empty_word;
      launch_busy[port]    = 0;
      launch_kind[port]    = 0;
      launch_step[port]    = 0;
      launch_chunk[port]   = 0;
      launch_word[port]    = 0;
      launch_cut_at[port]  = 0;
      launch_salt[port]    = 0;
      launch_header[port]  = '0;
      launch_crc[port]     = '0;
      stall_left[port]     = 0;
      tx_hold[port]        = 0;
      tx_waiting[port]     = 0;
      tx_prev_first[port]  = 0;
      tx_prev_data[port]   = '0;
      tx_gap_cycle[port]   = -1;
      tx_gap_words[port]   = 0;
      chunk_step[port]     = 0;
      chunk_index[port]    = 0;
      chunk_words[port]    = 0;
      chunk_crc[port]      = '0;
      chunk_row[port]      = '0;
      idle_cycles[port][0] = 0;
      idle_cycles[port][1] = 0;
    end
    for (int id = 0; id < 8; id++) begin
      b_last_due[id] = 0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_first[stream] = 0;
      stream_last[stream]  = 0;
      stream_total[stream] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      rx_position[port] = 0;
    end
    for (int index = 0; index < RECORD_CYCLES; index++) begin
      activity[index] = '0;
    end
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 20) ^ 64'(seed);
    void'(random_below(2));
    cycle_limit = 120000;
    initialize_bench();
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    cmd_valid   = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    link_rx_valid = '0;
    link_rx_first = '0;
    link_rx_data  = '0;
    link_tx_ready = '1;
    axi_arready = 1'b0;
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rdata   = '0;
    axi_rid     = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b1;
    axi_bvalid  = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;
    inject_rresp_beat = -1;
    inject_bresp_beat = -1;
    b_gate_id         = -1;
    b_gate_budget     = 0;
    b_gate_cycle      = 0;
    shadow_defaults();
    default_settings();

    if (crc32c_string("123456789") != 32'hE306_9283) begin
      fail("the model's CRC-32C check value is wrong");
    end

    if (!$value$plusargs("part=%s", run_part)) begin
      run_part = "";
    end
    parts_run = 0;

    power_on_reset();
    edge_watch = 1;
    case (test_name)
      "workload":   test_workload();
      "small":      test_small();
      "stalls":     test_stalls();
      "withhold":   test_withhold();
      "errors": begin
        if (part_on("errors")) begin
          enter_part();
          test_errors();
        end
        test_cut_resend();
      end
      "timeout":    test_timeout();
      "core_reset": begin
        if (part_on("core_reset")) begin
          enter_part();
          test_core_reset();
        end
        test_reset_edges_core();
        test_handover();
        if (part_on("link_held")) begin
          enter_part();
          reset_with_link_held();
        end
      end
      "cfg_reset": begin
        if (part_on("cfg_reset")) begin
          enter_part();
          test_cfg_reset();
        end
        test_reset_edges_config();
      end
      "skew":       test_skew();

      // The first case of early_rank is the first command after power-on
      "registers": begin
        test_early_rank();
        if (part_on("registers")) begin
          enter_part();
          test_registers();
        end
      end
      "slots":      test_slots();
      "flow": begin
        if (part_on("bubbles")) begin
          enter_part();
          test_bubbles();
        end
        if (part_on("framing")) begin
          enter_part();
          test_framing();
        end
        if (part_on("starts")) begin
          enter_part();
          test_starts();
        end
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (run_part != "" && parts_run == 0) begin
      fail($sformatf("run %s has no part %s", test_name, run_part));
    end
    wait_idle();
    if (done_count == 0) begin
      fail("no exchange completed");
    end
    if (off_edge_change != "") begin
      fail($sformatf("a handshake output changed between clock edges: %s", off_edge_change));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
