// ============================================================================
// slice_loopback_tb.sv : eight port slices with each link looped back
// ============================================================================

`timescale 1ns/1ps

module slice_loopback_tb;
  import a2a_pkg::*;

  localparam int RANK       = 5;
  localparam int XCHG       = 8'h3C;
  localparam int STEPS      = 40;
  localparam int CHUNKS     = 4;
  localparam int LINK_DELAY = 24;
  localparam int TIMEOUT    = 40000;

  // --------------------------------------------------------------------------
  // Clock, reset and phase
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic active = 1'b0;
  logic [2:0] phase = '0;
  int   cycle = 0;
  int   stall_percent = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    phase <= phase + 3'd1;
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  logic [7:0]                        link_tx_valid, link_tx_ready, link_tx_first;
  logic [7:0][LANE_BITS-1:0]         link_tx_data;
  logic [7:0]                        link_rx_valid, link_rx_first;
  logic [7:0][LANE_BITS-1:0]         link_rx_data;
  logic [7:0]                        open_valid, open_ready;
  logic [7:0][STEP_BITS-1:0]         open_step;
  logic [7:0]                        sent_valid;
  logic [7:0][STEP_BITS-1:0]         sent_step;
  logic [7:0]                        fetch_valid, fetch_ready;
  logic [7:0][RANK_BITS-1:0]         fetch_dest;
  logic [7:0][CHUNK_BITS-1:0]        fetch_chunk;
  logic [7:0][STAGE_BITS-1:0]        fetch_stage;
  logic [7:0]                        staged_valid;
  logic [7:0][STAGE_BITS-1:0]        staged_stage;
  logic                              rwr_valid;
  logic [2:0]                        rwr_port;
  logic [BANK_ADDR_BITS-1:0]         rwr_addr;
  logic [7:0][LANE_BITS-1:0]         rwr_data;
  logic [7:0]                        txreq_valid;
  logic [7:0][BANK_ADDR_BITS-1:0]    txreq_addr;
  logic [7:0]                        strd_valid;
  logic [7:0][BANK_ADDR_BITS-1:0]    strd_addr;
  logic [7:0][LANE_BITS-1:0]         strd_data;
  logic [7:0][LANE_BITS-1:0]         txlane_data;
  logic [7:0]                        rxlane_valid;
  logic [7:0][BANK_ADDR_BITS-1:0]    rxlane_addr;
  logic [7:0][LANE_BITS-1:0]         rxlane_data;
  logic [7:0]                        lwr_valid;
  logic [7:0][BANK_ADDR_BITS-1:0]    lwr_addr;
  logic [7:0][LANE_BITS-1:0]         lwr_data;
  logic [7:0]                        wrow_valid, wrow_ready;
  logic [7:0][STAGE_BITS-1:0]        wrow_stage;
  logic [7:0][ROW_INDEX_BITS-1:0]    wrow_row;
  logic [7:0][RANK_BITS-1:0]         wrow_src;
  logic [7:0][CHUNK_BITS-1:0]        wrow_chunk;
  logic [7:0][STEP_BITS-1:0]         wrow_step;
  logic [7:0]                        wrow_last;
  logic                              lrd_valid;
  logic [2:0]                        lrd_port;
  logic [BANK_ADDR_BITS-1:0]         lrd_addr;
  logic [7:0][LANE_BITS-1:0]         lrd_data;
  logic [7:0]                        wdone_valid;
  logic [7:0][STAGE_BITS-1:0]        wdone_stage;
  logic [7:0]                        err_crc, err_protocol;

  for (genvar p = 0; p < 8; p++) begin : g_slice
    a2a_port_slice u_slice (
      .clk_core      (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       ('0),
      .scan_out      (),
      .slice_index   (3'(p)),
      .phase         (phase),
      .link_tx_valid (link_tx_valid[p]),
      .link_tx_ready (link_tx_ready[p]),
      .link_tx_first (link_tx_first[p]),
      .link_tx_data  (link_tx_data[p]),
      .link_rx_valid (link_rx_valid[p]),
      .link_rx_first (link_rx_first[p]),
      .link_rx_data  (link_rx_data[p]),
      .xchg_active   (active),
      .xchg_number   (8'(XCHG)),
      .xchg_rank     (7'(RANK)),
      .xchg_chunks   (8'(CHUNKS)),
      .open_valid    (open_valid[p]),
      .open_ready    (open_ready[p]),
      .open_step     (open_step[p]),
      .open_dest     (7'(RANK)),
      .open_src      (7'(RANK)),
      .sent_valid    (sent_valid[p]),
      .sent_step     (sent_step[p]),
      .fetch_valid   (fetch_valid[p]),
      .fetch_ready   (fetch_ready[p]),
      .fetch_dest    (fetch_dest[p]),
      .fetch_chunk   (fetch_chunk[p]),
      .fetch_stage   (fetch_stage[p]),
      .staged_valid  (staged_valid[p]),
      .staged_stage  (staged_stage[p]),
      .rwr_valid     (rwr_valid),
      .rwr_port      (rwr_port),
      .rwr_addr      (rwr_addr),
      .rwr_data      (rwr_data[p]),
      .txreq_valid   (txreq_valid[p]),
      .txreq_addr    (txreq_addr[p]),
      .strd_valid    (strd_valid[p]),
      .strd_addr     (strd_addr[p]),
      .strd_data     (strd_data[p]),
      .txlane_data   (txlane_data[p]),
      .rxlane_valid  (rxlane_valid[p]),
      .rxlane_addr   (rxlane_addr[p]),
      .rxlane_data   (rxlane_data[p]),
      .lwr_valid     (lwr_valid[p]),
      .lwr_addr      (lwr_addr[p]),
      .lwr_data      (lwr_data[p]),
      .wrow_valid    (wrow_valid[p]),
      .wrow_ready    (wrow_ready[p]),
      .wrow_stage    (wrow_stage[p]),
      .wrow_row      (wrow_row[p]),
      .wrow_src      (wrow_src[p]),
      .wrow_chunk    (wrow_chunk[p]),
      .wrow_step     (wrow_step[p]),
      .wrow_last     (wrow_last[p]),
      .lrd_valid     (lrd_valid),
      .lrd_port      (lrd_port),
      .lrd_addr      (lrd_addr),
      .lrd_data      (lrd_data[p]),
      .wdone_valid   (wdone_valid[p]),
      .wdone_stage   (wdone_stage[p]),
      .err_crc       (err_crc[p]),
      .err_protocol  (err_protocol[p])
    );
  end

  // --------------------------------------------------------------------------
  // Payload pattern
  // --------------------------------------------------------------------------
  function automatic logic [LANE_BITS-1:0] pattern(int port, int chunk, int row, int lane);
    logic [31:0] seed;
    seed = 32'h9E3779B9 * (port * 4096 + chunk * 64 + row * 8 + lane + 1);
    return {seed, ~seed, seed ^ 32'h5A5A5A5A, 8'(port), 8'(chunk), 8'(row), 8'(lane)};
  endfunction

  // --------------------------------------------------------------------------
  // Rotators
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      strd_valid[(p + phase) % 8] <= txreq_valid[p];
      strd_addr[(p + phase) % 8]  <= txreq_addr[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      txlane_data[p] = strd_data[(p + phase + 4) % 8];
      lwr_valid[p]   = rxlane_valid[(p - phase + 8) % 8];
      lwr_addr[p]    = rxlane_addr[(p - phase + 8) % 8];
      lwr_data[p]    = rxlane_data[(p - phase + 8) % 8];
    end
  end

  // --------------------------------------------------------------------------
  // Links with random backpressure
  // --------------------------------------------------------------------------
  logic [LINK_DELAY-1:0][7:0]                link_delay_valid;
  logic [LINK_DELAY-1:0][7:0]                link_delay_first;
  logic [LINK_DELAY-1:0][7:0][LANE_BITS-1:0] link_delay_data;
  int link_words [8];

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      link_tx_ready[p] <= ($urandom_range(99) >= stall_percent);
      link_delay_valid[0][p] <= link_tx_valid[p] & link_tx_ready[p];
      link_delay_first[0][p] <= link_tx_first[p];
      link_delay_data[0][p]  <= link_tx_data[p];
      if (link_tx_valid[p] && link_tx_ready[p]) begin
        link_words[p]++;
      end
    end
    for (int d = 1; d < LINK_DELAY; d++) begin
      link_delay_valid[d] <= link_delay_valid[d-1];
      link_delay_first[d] <= link_delay_first[d-1];
      link_delay_data[d]  <= link_delay_data[d-1];
    end
  end

  assign link_rx_valid = link_delay_valid[LINK_DELAY-1];
  assign link_rx_first = link_delay_first[LINK_DELAY-1];
  assign link_rx_data  = link_delay_data[LINK_DELAY-1];

  // --------------------------------------------------------------------------
  // Step opening
  // --------------------------------------------------------------------------
  int next_open [8];
  int sent_count = 0;
  bit sent_seen [128];

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (open_valid[p] && open_ready[p]) begin
        next_open[p] += 8;
      end
    end
    for (int p = 0; p < 8; p++) begin
      open_valid[p] <= active && next_open[p] <= STEPS;
      open_step[p]  <= 7'(next_open[p]);
      if (sent_valid[p]) begin
        if (sent_step[p] % 8 != p || sent_seen[sent_step[p]]) begin
          $display("ERROR cycle %0d: bad sent step %0d on port %0d", cycle, sent_step[p], p);
          errors++;
        end
        sent_seen[sent_step[p]] = 1'b1;
        sent_count++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory reads: fetch to R rows, even and odd ports alternating
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0] port;
    logic [2:0] stage;
    logic [2:0] row;
    logic [7:0] chunk;
  } row_t;

  row_t read_queue [2][$];
  int   read_parity = 0;
  logic [5:0][8:0] staged_delay;
  int   fetch_pick = 0;
  int   errors = 0;

  always @(posedge clk) begin
    automatic bit issued = 0;

    // one fetch a cycle, ports in turn
    fetch_ready <= '0;
    for (int n = 0; n < 8; n++) begin
      automatic int p = (fetch_pick + n) % 8;
      if (fetch_valid[p] && !fetch_ready[p] && !issued) begin
        fetch_ready[p] <= 1'b1;
        issued = 1;
        fetch_pick = p + 1;
        if (fetch_dest[p] != RANK) begin
          $display("ERROR cycle %0d: fetch for rank %0d", cycle, fetch_dest[p]);
          errors++;
        end
        for (int w = 0; w < 8; w++) begin
          read_queue[p % 2].push_back('{port: 3'(p), stage: fetch_stage[p], row: 3'(w), chunk: fetch_chunk[p]});
        end
      end
    end

    // R rows
    rwr_valid <= 1'b0;
    staged_delay <= {staged_delay[4:0], 9'd0};
    if (read_queue[read_parity].size() != 0) begin
      automatic row_t r = read_queue[read_parity].pop_front();
      rwr_valid <= 1'b1;
      rwr_port  <= r.port;
      rwr_addr  <= {r.port[2:1], r.stage, r.row};
      for (int k = 0; k < 8; k++) begin
        rwr_data[k] <= pattern(r.port, r.chunk, r.row, k);
      end
      if (r.row == 3'd7) begin
        staged_delay[0] <= {1'b1, 2'd0, r.port, r.stage};
      end
    end
    read_parity = 1 - read_parity;

    staged_valid <= '0;
    if (staged_delay[5][8]) begin
      staged_valid[staged_delay[5][5:3]] <= 1'b1;
      staged_stage[staged_delay[5][5:3]] <= staged_delay[5][2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Memory writes: landing rows to W beats, checked against the pattern
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0] port;
    logic [2:0] stage;
    logic [2:0] row;
    logic [7:0] chunk;
    logic [6:0] step;
    logic       last;
  } land_t;

  land_t write_queue [2][$];
  land_t read_pipe [5];
  logic [4:0] read_pipe_valid;
  int   write_parity = 0;
  int   rows_checked = 0;
  int   steps_landed = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      wrow_ready[p] <= ($urandom_range(99) >= stall_percent);
      if (wrow_valid[p] && wrow_ready[p]) begin
        if (wrow_src[p] != RANK || wrow_step[p] % 8 != p) begin
          $display("ERROR cycle %0d: landing row src %0d step %0d on port %0d", cycle, wrow_src[p], wrow_step[p], p);
          errors++;
        end
        write_queue[p % 2].push_back('{port: 3'(p), stage: wrow_stage[p], row: wrow_row[p],
                                        chunk: wrow_chunk[p], step: wrow_step[p], last: wrow_last[p]});
      end
    end

    lrd_valid <= 1'b0;
    read_pipe_valid <= {read_pipe_valid[3:0], 1'b0};
    for (int i = 4; i > 0; i--) begin
      read_pipe[i] <= read_pipe[i-1];
    end
    if (write_queue[write_parity].size() != 0) begin
      automatic land_t l = write_queue[write_parity].pop_front();
      lrd_valid          <= 1'b1;
      lrd_port           <= l.port;
      lrd_addr           <= {l.port[2:1], l.stage, l.row};
      read_pipe[0]       <= l;
      read_pipe_valid[0] <= 1'b1;
    end
    write_parity = 1 - write_parity;

    // lrd issued in cycle t returns in cycle t+4
    wdone_valid <= '0;
    if (read_pipe_valid[4]) begin
      automatic land_t l = read_pipe[4];
      for (int k = 0; k < 8; k++) begin
        if (lrd_data[k] !== pattern(l.port, l.chunk, l.row, k)) begin
          $display("ERROR cycle %0d: port %0d chunk %0d row %0d lane %0d data %h", cycle, l.port, l.chunk, l.row, k, lrd_data[k]);
          errors++;
        end
      end
      rows_checked++;
      if (l.last) begin
        steps_landed++;
      end
      wdone_valid[l.port] <= 1'b1;
      wdone_stage[l.port] <= l.stage;
    end
  end

  // --------------------------------------------------------------------------
  // Errors from the slices
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst_n && (err_crc[p] || err_protocol[p])) begin
        $display("ERROR cycle %0d: port %0d reports crc %0d protocol %0d", cycle, p, err_crc[p], err_protocol[p]);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int start;
    int words;
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    open_valid    = '0;
    fetch_ready   = '0;
    rwr_valid     = 1'b0;
    lrd_valid     = 1'b0;
    staged_valid  = '0;
    wdone_valid   = '0;
    wrow_ready    = '0;
    link_tx_ready = '0;
    staged_delay  = '0;
    read_pipe_valid = '0;
    link_delay_valid = '0;
    for (int p = 0; p < 8; p++) begin
      next_open[p]  = (p == 0) ? 8 : p;
      link_words[p] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    active <= 1'b1;
    start = cycle;

    while ((sent_count < STEPS || steps_landed < STEPS || rows_checked < STEPS * CHUNKS * 8) &&
           cycle - start < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    words = 0;
    for (int p = 0; p < 8; p++) begin
      words += link_words[p];
    end
    $display("cycles %0d, link words %0d, rows checked %0d of %0d, steps sent %0d landed %0d of %0d",
             cycle - start, words, rows_checked, STEPS * CHUNKS * 8, sent_count, steps_landed, STEPS);
    for (int p = 0; p < 8; p++) begin
      if (open_ready[p] !== 1'b1) begin
        $display("ERROR: port %0d holds a slot after the run", p);
        errors++;
      end
    end
    if (sent_count != STEPS || steps_landed != STEPS || rows_checked != STEPS * CHUNKS * 8) begin
      $display("ERROR: run incomplete");
      errors++;
    end
    if (errors == 0) begin
      $display("slice loopback: 1 passed, 0 failed");
    end else begin
      $display("slice loopback: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
