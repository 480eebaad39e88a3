// ============================================================================
// slice_loopback_tb.sv : eight port slices with each link looped back
// ============================================================================

`timescale 1ns/1ps

module slice_loopback_tb;
  import a2a_pkg::*;

  localparam int RANK       = 5;
  localparam int NRANKS     = 128;
  localparam int STEPS      = 40;
  localparam int LINK_DELAY = 24;
  localparam int TIMEOUT    = 40000;
  localparam int WATCHDOG   = 400000;
  localparam int UNCOVERED  = 6;
  localparam int RESET_MIN  = 8;

  // The link turns the loopback into traffic with peers: step s sends to
  // rank RANK + s and lands from rank RANK - s, so every header and credit
  // word has its ranks rewritten and its check made again on the way back.
  function automatic logic [RANK_BITS-1:0] dest_of(int step);
    return 7'((RANK + step) % NRANKS);
  endfunction

  function automatic logic [RANK_BITS-1:0] src_of(int step);
    return 7'((RANK - step + NRANKS) % NRANKS);
  endfunction

  function automatic logic [31:0] check_of(logic [95:0] fields);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < 96; i++) begin
      if (state[0] ^ fields[i]) begin
        state = (state >> 1) ^ 32'h82F63B78;
      end else begin
        state = state >> 1;
      end
    end
    return ~state;
  endfunction

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string test_name = "base";
  logic [7:0] xchg = 8'h3C;
  int   chunks     = 4;
  int   errors     = 0;

  // --------------------------------------------------------------------------
  // Clock, reset and phase
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic active = 1'b0;
  logic [2:0] phase = '0;
  int   cycle = 0;
  int   stall_percent = 0;
  int   stall_longest = 1;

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
  logic [7:0][STEP_BITS-4:0]         wrow_round;
  logic [7:0]                        wrow_last;
  logic                              lrd_valid;
  logic [2:0]                        lrd_port;
  logic [BANK_ADDR_BITS-1:0]         lrd_addr;
  logic [7:0][LANE_BITS-1:0]         lrd_data;
  logic [7:0]                        wdone_valid;
  logic [7:0][STAGE_BITS-1:0]        wdone_stage;
  logic [7:0]                        err_crc, err_protocol;

  for (genvar p = 0; p < 8; p++) begin : g_slice
    assign wrow_step[p] = {wrow_round[p], 3'(p)};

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
      .xchg_number   (xchg),
      .xchg_rank     (7'(RANK)),
      .xchg_chunks   (8'(chunks)),
      .open_valid    (open_valid[p]),
      .open_ready    (open_ready[p]),
      .open_step     (open_step[p]),
      .open_dest     (dest_of(open_step[p])),
      .open_src      (src_of(open_step[p])),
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
      .rwr_parity    (rwr_port[0]),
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
      .wrow_round    (wrow_round[p]),
      .wrow_last     (wrow_last[p]),
      .lrd_valid     (lrd_valid),
      .lrd_parity    (lrd_port[0]),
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
  // Links with random backpressure, rank rewrite and faults
  // --------------------------------------------------------------------------
  typedef enum int {FAULT_NONE, FAULT_HEADER, FAULT_CREDIT, FAULT_TRAILER, FAULT_CUT} fault_t;

  logic [LINK_DELAY-1:0][7:0]                link_delay_valid;
  logic [LINK_DELAY-1:0][7:0]                link_delay_first;
  logic [LINK_DELAY-1:0][7:0][LANE_BITS-1:0] link_delay_data;
  int       link_words [8];
  int       tx_word_index [8];
  int       tx_chunk [8];
  bit       tx_in_chunk [8];
  fault_t   fault_kind = FAULT_NONE;
  int       fault_port = 0;
  bit       fault_armed = 0;
  bit       fault_done = 0;
  int       cut_after = 20;
  bit       cut_last = 0;
  bit       cut_dropping = 0;
  int       cut_chunk = 0;
  int       withhold_port = -1;
  int       withhold_step = -1;
  int       withheld_count = 0;
  int       withheld_by_step [128];
  logic [LANE_BITS-1:0] inject_word [8][$];
  logic [LANE_BITS-1:0] replay_word [8][$];
  int       credited [128];
  int       granted [128];
  int       stall_left [8];

  function automatic logic [LANE_BITS-1:0] reflect(logic [LANE_BITS-1:0] word);
    logic [95:0] fields;
    int          step;
    fields = word[95:0];
    if (fields[F_TYPE_LO +: 4] == WORD_HEADER) begin
      step = int'(fields[F_STEP_LO +: STEP_BITS]);
      fields[F_DEST_LO +: RANK_BITS] = 7'(RANK);
      fields[F_SRC_LO +: RANK_BITS]  = src_of(step);
    end else begin
      step = int'(fields[F_CRSTEP_LO +: STEP_BITS]);
      fields[F_DEST_LO +: RANK_BITS] = 7'(RANK);
      fields[F_SRC_LO +: RANK_BITS]  = dest_of(step);
    end
    return {check_of(fields), fields};
  endfunction

  function automatic logic [LANE_BITS-1:0] credit_word(int step, int count);
    logic [95:0] fields;
    fields = '0;
    fields[F_TYPE_LO +: 4]          = WORD_CREDIT;
    fields[F_XCHG_LO +: XCHG_BITS]  = xchg;
    fields[F_DEST_LO +: RANK_BITS]  = 7'(RANK);
    fields[F_SRC_LO +: RANK_BITS]   = dest_of(step);
    fields[F_CRVALID]               = 1'b1;
    fields[F_CRSTEP_LO +: STEP_BITS] = 7'(step);
    fields[F_CRCOUNT_LO +: 4]       = 4'(count);
    return {check_of(fields), fields};
  endfunction

  function automatic logic [LANE_BITS-1:0] payload_word(int port, int chunk, int index);
    return pattern(port, chunk, index / 8, index % 8);
  endfunction

  function automatic logic [31:0] chunk_crc(int port, int chunk);
    logic [31:0]          state;
    logic [LANE_BITS-1:0] word;
    state = 32'hFFFFFFFF;
    for (int index = 0; index < 64; index++) begin
      word = payload_word(port, chunk, index);
      for (int i = 0; i < LANE_BITS; i++) begin
        if (state[0] ^ word[i]) begin
          state = (state >> 1) ^ 32'h82F63B78;
        end else begin
          state = state >> 1;
        end
      end
    end
    return ~state;
  endfunction

  // The cut chunk is sent again whole, with the credit fields of its header
  // cleared so that no credit arrives twice
  task automatic queue_resend(int port, logic [LANE_BITS-1:0] header, int chunk);
    logic [95:0] fields;
    fields = header[95:0];
    fields[F_CRVALID]                = 1'b0;
    fields[F_CRSTEP_LO +: STEP_BITS] = '0;
    fields[F_CRCOUNT_LO +: 4]        = '0;
    replay_word[port].push_back({check_of(fields), fields});
    for (int index = 0; index < 64; index++) begin
      replay_word[port].push_back(payload_word(port, chunk, index));
    end
    replay_word[port].push_back({96'd0, chunk_crc(port, chunk)});
  endtask

  logic [LANE_BITS-1:0] cut_header;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      automatic bit                   moved = link_tx_valid[p] && link_tx_ready[p];
      automatic bit                   keep  = moved;
      automatic logic                 first = link_tx_first[p];
      automatic logic [LANE_BITS-1:0] word  = link_tx_data[p];

      // a stall starts with the given chance and lasts 1 to stall_longest cycles
      if (stall_left[p] > 0) begin
        link_tx_ready[p] <= 1'b0;
        stall_left[p]--;
      end else if ($urandom_range(99) < stall_percent) begin
        link_tx_ready[p] <= 1'b0;
        stall_left[p] = $urandom_range(stall_longest - 1);
      end else begin
        link_tx_ready[p] <= 1'b1;
      end

      if (moved) begin
        link_words[p]++;
        if (first) begin
          tx_in_chunk[p]   = (word[F_TYPE_LO +: 4] == WORD_HEADER);
          tx_word_index[p] = 0;
          tx_chunk[p]      = int'(word[F_CHUNK_LO +: CHUNK_BITS]);
        end else if (tx_in_chunk[p]) begin
          tx_word_index[p]++;
          if (tx_word_index[p] == 65) begin
            tx_in_chunk[p] = 0;
          end
          // the resend of a cut chunk is built from the pattern, so the words sent must match it
          if (!errors_allowed &&
              (tx_word_index[p] <= 64 ? word !== payload_word(p, tx_chunk[p], tx_word_index[p] - 1)
                                      : word !== {96'd0, chunk_crc(p, tx_chunk[p])})) begin
            $display("ERROR cycle %0d: port %0d chunk %0d word %0d differs from the pattern", cycle, p,
                     tx_chunk[p], tx_word_index[p]);
            errors++;
          end
        end
        if (first) begin
          word = reflect(word);
        end

        // A credit word goes out once 3 credits of its step are owed, or with
        // the step's last grant, and a step is granted cmd_chunks credits at most
        if (first && word[F_TYPE_LO +: 4] == WORD_CREDIT && word[F_XCHG_LO +: XCHG_BITS] == xchg &&
            !errors_allowed) begin
          automatic int step  = int'(word[F_CRSTEP_LO +: STEP_BITS]);
          automatic int count = int'(word[F_CRCOUNT_LO +: 4]);
          granted[step] += count;
          if (count == 0 || count > 8 || granted[step] > chunks || (count < 3 && granted[step] != chunks)) begin
            $display("ERROR cycle %0d: port %0d credit word of %0d for step %0d, %0d of %0d granted",
                     cycle, p, count, step, granted[step], chunks);
            errors++;
          end
        end

        // credits of one step, or of every step with withhold_step < 0, held back at the peer
        if (first && word[F_TYPE_LO +: 4] == WORD_CREDIT && p == withhold_port &&
            (withhold_step < 0 || int'(word[F_CRSTEP_LO +: STEP_BITS]) == withhold_step)) begin
          withheld_count += int'(word[F_CRCOUNT_LO +: 4]);
          withheld_by_step[word[F_CRSTEP_LO +: STEP_BITS]] += int'(word[F_CRCOUNT_LO +: 4]);
          keep = 0;
        end
        if (first && word[F_TYPE_LO +: 4] == WORD_CREDIT && keep) begin
          credited[word[F_CRSTEP_LO +: STEP_BITS]] += int'(word[F_CRCOUNT_LO +: 4]);
        end

        // one fault on the armed port
        if (fault_armed && p == fault_port) begin
          case (fault_kind)
            // a bit of the zero field, which only the check can catch
            FAULT_HEADER: if (first && word[F_TYPE_LO +: 4] == WORD_HEADER) begin
              word[0] = ~word[0];
              fault_armed = 0;
              fault_done  = 1;
            end
            FAULT_CREDIT: if (first && word[F_TYPE_LO +: 4] == WORD_CREDIT) begin
              word[F_CRSTEP_LO] = ~word[F_CRSTEP_LO];
              fault_armed = 0;
              fault_done  = 1;
            end
            FAULT_TRAILER: if (!first && tx_word_index[p] == 65) begin
              word[7] = ~word[7];
              fault_armed = 0;
              fault_done  = 1;
            end
            FAULT_CUT: begin
              if (first && word[F_TYPE_LO +: 4] == WORD_HEADER) begin
                cut_header = word;
                cut_chunk  = int'(word[F_CHUNK_LO +: CHUNK_BITS]);
              end
              if (tx_in_chunk[p] && tx_word_index[p] == cut_after &&
                  (!cut_last || cut_chunk == chunks - 1)) begin
                cut_dropping = 1;
                fault_armed  = 0;
                fault_done   = 1;
                queue_resend(p, cut_header, cut_chunk);
              end
            end
            default: ;
          endcase
        end
        // the rest of the cut chunk is dropped
        if (p == fault_port && cut_dropping && tx_word_index[p] > cut_after) begin
          keep = 0;
          if (!tx_in_chunk[p]) begin
            cut_dropping = 0;
          end
        end
      end

      // a resend takes every cycle that carries no kept word
      if (!keep && replay_word[p].size() != 0) begin
        keep  = 1;
        first = (replay_word[p].size() == 66);
        word  = replay_word[p].pop_front();
      end else if (!moved && !tx_in_chunk[p] && inject_word[p].size() != 0) begin
        keep  = 1;
        first = 1'b1;
        word  = inject_word[p].pop_front();
      end

      // TX waits while a resend is still to go out after the cut chunk
      if (replay_word[p].size() != 0 && !cut_dropping) begin
        link_tx_ready[p] <= 1'b0;
      end

      link_delay_valid[0][p] <= keep;
      link_delay_first[0][p] <= first;
      link_delay_data[0][p]  <= word;
    end
    for (int d = 1; d < LINK_DELAY; d++) begin
      link_delay_valid[d] <= link_delay_valid[d-1];
      link_delay_first[d] <= link_delay_first[d-1];
      link_delay_data[d]  <= link_delay_data[d-1];
    end
  end

  // Control words placed straight at the RX pins at a chosen cycle, on a port
  // whose link carries nothing then
  typedef struct {
    int                   at;
    logic [LANE_BITS-1:0] word;
  } timed_word_t;

  timed_word_t               rx_timed [8][$];
  logic [7:0]                rx_force_valid = '0;
  logic [7:0][LANE_BITS-1:0] rx_force_data;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      rx_force_valid[p] <= 1'b0;
      if (rx_timed[p].size() != 0 && rx_timed[p][0].at <= cycle + 1) begin
        rx_force_valid[p] <= 1'b1;
        rx_force_data[p]  <= rx_timed[p].pop_front().word;
      end
      if (rx_force_valid[p] && link_delay_valid[LINK_DELAY-1][p]) begin
        $display("ERROR cycle %0d: a placed word meets link traffic on port %0d", cycle, p);
        errors++;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      link_rx_valid[p] = link_delay_valid[LINK_DELAY-1][p] | rx_force_valid[p];
      link_rx_first[p] = rx_force_valid[p] | link_delay_first[LINK_DELAY-1][p];
      link_rx_data[p]  = rx_force_valid[p] ? rx_force_data[p] : link_delay_data[LINK_DELAY-1][p];
    end
  end

  // --------------------------------------------------------------------------
  // Link TX rule
  // --------------------------------------------------------------------------
  // A word offered and not taken must stay, with its first flag, until it moves
  logic [7:0]                tx_waiting = '0;
  logic [7:0]                tx_wait_first;
  logic [7:0][LANE_BITS-1:0] tx_wait_data;
  int                        tx_stalls_seen = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (tx_waiting[p]) begin
        tx_stalls_seen++;
        if (link_tx_valid[p] !== 1'b1 || link_tx_first[p] !== tx_wait_first[p] ||
            link_tx_data[p] !== tx_wait_data[p]) begin
          $display("ERROR cycle %0d: port %0d changed a TX word before it moved", cycle, p);
          errors++;
        end
      end
      tx_waiting[p]    <= rst_n && link_tx_valid[p] === 1'b1 && !link_tx_ready[p];
      tx_wait_first[p] <= link_tx_first[p];
      tx_wait_data[p]  <= link_tx_data[p];
    end
  end

  // --------------------------------------------------------------------------
  // Known control outputs
  // --------------------------------------------------------------------------
  // From the second cycle after a reset no control output may be unknown
  int out_of_reset = 0;

  always @(posedge clk) begin
    out_of_reset <= rst_n ? out_of_reset + 1 : 0;
    if (out_of_reset >= 2) begin
      if ($isunknown({link_tx_valid, link_tx_first, open_ready, sent_valid, fetch_valid, txreq_valid,
                      rxlane_valid, wrow_valid, wrow_last, err_crc, err_protocol})) begin
        $display("ERROR cycle %0d: a control output is unknown after reset", cycle);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ports closed in reset
  // --------------------------------------------------------------------------
  // The link valid falls from the first edge of a reset and the rest of the
  // slice is cleared at the second, so nothing is offered or accepted after it
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 1 && link_tx_valid !== '0) begin
      $display("ERROR cycle %0d: link_tx_valid %b in reset", cycle, link_tx_valid);
      errors++;
    end
    if (reset_edges >= 2 &&
        {open_ready, sent_valid, fetch_valid, txreq_valid, rxlane_valid, wrow_valid, err_crc, err_protocol} !== '0) begin
      $display("ERROR cycle %0d: a slice offers or accepts a transfer in reset", cycle);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (cycle == WATCHDOG) begin
      $display("ERROR: the run passed %0d cycles", WATCHDOG);
      $display("slice loopback: 0 passed, 1 failed (watchdog)");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Step opening
  // --------------------------------------------------------------------------
  int next_open [8];
  int hold_step = -1;
  int hold_until = 0;
  int opened_at [128];
  int sent_count = 0;
  bit sent_seen [128];

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (open_valid[p] && open_ready[p]) begin
        opened_at[next_open[p]] = cycle;
        next_open[p] += 8;
      end
    end
    for (int p = 0; p < 8; p++) begin
      open_valid[p] <= active && next_open[p] <= STEPS && !(next_open[p] == hold_step && cycle < hold_until);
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
  int   fetched [128];
  int   uncovered_most [8];

  // Chunks fetched beyond the credits seen on the link, summed over the steps of a port
  function automatic int uncovered(int port);
    int total;
    total = 0;
    for (int step = port; step < 128; step += 8) begin
      if (fetched[step] > credited[step]) begin
        total += fetched[step] - credited[step];
      end
    end
    return total;
  endfunction

  always @(posedge clk) begin
    automatic bit issued = 0;

    // one fetch a cycle, ports in turn
    fetch_ready <= '0;
    for (int n = 0; n < 8; n++) begin
      automatic int p = (fetch_pick + n) % 8;
      if (fetch_valid[p] && !fetch_ready[p] && !issued) begin
        automatic int step = (fetch_dest[p] - RANK + NRANKS) % NRANKS;
        fetch_ready[p] <= 1'b1;
        issued = 1;
        fetch_pick = p + 1;
        if (step % 8 != p || int'(fetch_chunk[p]) != fetched[step]) begin
          $display("ERROR cycle %0d: port %0d fetches chunk %0d for rank %0d", cycle, p, fetch_chunk[p], fetch_dest[p]);
          errors++;
        end
        fetched[step]++;
        if (uncovered(p) > uncovered_most[p]) begin
          uncovered_most[p] = uncovered(p);
        end
        if (uncovered(p) > UNCOVERED) begin
          $display("ERROR cycle %0d: port %0d holds %0d uncovered chunks", cycle, p, uncovered(p));
          errors++;
        end
        for (int w = 0; w < 8; w++) begin
          read_queue[p % 2].push_back('{port: 3'(p), stage: fetch_stage[p], row: 3'(w), chunk: fetch_chunk[p]});
        end
      end
    end

    // R rows; an idle bus carries noise, which no slice may take
    rwr_valid <= 1'b0;
    rwr_port  <= 3'($urandom);
    rwr_addr  <= 8'($urandom);
    for (int k = 0; k < 8; k++) begin
      rwr_data[k] <= {$urandom, $urandom, $urandom, $urandom};
    end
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
  int   rows_repeated = 0;
  int   steps_landed = 0;
  bit   row_seen [128][8][8];

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      wrow_ready[p] <= ($urandom_range(99) >= stall_percent);
      if (wrow_valid[p] && wrow_ready[p]) begin
        if (wrow_step[p] % 8 != p || wrow_src[p] != src_of(wrow_step[p])) begin
          $display("ERROR cycle %0d: landing row src %0d step %0d on port %0d", cycle, wrow_src[p], wrow_step[p], p);
          errors++;
        end
        write_queue[p % 2].push_back('{port: 3'(p), stage: wrow_stage[p], row: wrow_row[p],
                                        chunk: wrow_chunk[p], step: wrow_step[p], last: wrow_last[p]});
      end
    end

    lrd_valid <= 1'b0;
    lrd_port  <= 3'($urandom);
    lrd_addr  <= 8'($urandom);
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
      // rows of a cut chunk are written again by its resend
      if (row_seen[l.step][l.chunk][l.row]) begin
        rows_repeated++;
      end else begin
        rows_checked++;
      end
      row_seen[l.step][l.chunk][l.row] = 1'b1;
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
  // Errors are expected only on the faulted port, of the faulted kind, and
  // on any port while an abandoned exchange drains
  int  crc_seen [8];
  int  protocol_seen [8];
  bit  errors_allowed = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst_n && err_crc[p] === 1'b1) begin
        crc_seen[p]++;
      end
      if (rst_n && err_protocol[p] === 1'b1) begin
        protocol_seen[p]++;
      end
      if (rst_n && !errors_allowed && (err_crc[p] !== 1'b0 || err_protocol[p] !== 1'b0)) begin
        if (!(fault_done && p == fault_port &&
              (fault_kind == FAULT_TRAILER ? err_crc[p] === 1'b1 && err_protocol[p] === 1'b0
                                           : err_protocol[p] === 1'b1 && err_crc[p] === 1'b0))) begin
          $display("ERROR cycle %0d: port %0d reports crc %b protocol %b", cycle, p, err_crc[p], err_protocol[p]);
          errors++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Exchanges
  // --------------------------------------------------------------------------
  function automatic bit finished();
    return sent_count == STEPS && steps_landed == STEPS && rows_checked == STEPS * chunks * 8;
  endfunction

  // Clear the models for an exchange with a new number
  task automatic clear_exchange(logic [7:0] number, int chunk_count);
    xchg         = number;
    chunks       = chunk_count;
    sent_count    = 0;
    steps_landed  = 0;
    rows_checked  = 0;
    rows_repeated = 0;
    foreach (row_seen[step, chunk, row]) begin
      row_seen[step][chunk][row] = 1'b0;
    end
    for (int step = 0; step < 128; step++) begin
      sent_seen[step]        = 1'b0;
      fetched[step]          = 0;
      credited[step]         = 0;
      granted[step]          = 0;
      withheld_by_step[step] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      next_open[p]      = (p == 0) ? 8 : p;
      uncovered_most[p] = 0;
      crc_seen[p]       = 0;
      protocol_seen[p]  = 0;
    end
  endtask

  task automatic start_exchange(logic [7:0] number, int chunk_count);
    clear_exchange(number, chunk_count);
    @(posedge clk);
    active <= 1'b1;
  endtask

  // Run until the exchange finishes or stops moving for a while
  task automatic run_exchange(output int cycles);
    int start;
    int idle;
    int last_words;
    start      = cycle;
    idle       = 0;
    last_words = -1;
    while (!finished() && cycle - start < TIMEOUT && idle < 3000) begin
      @(posedge clk);
      if (rows_checked + sent_count == last_words) begin
        idle++;
      end else begin
        idle = 0;
      end
      last_words = rows_checked + sent_count;
    end
    cycles = cycle - start;
  endtask

  task automatic drop_model_traffic();
    read_queue[0].delete();
    read_queue[1].delete();
    write_queue[0].delete();
    write_queue[1].delete();
    staged_delay    = '0;
    read_pipe_valid = '0;
    for (int p = 0; p < 8; p++) begin
      inject_word[p].delete();
      replay_word[p].delete();
      rx_timed[p].delete();
      tx_in_chunk[p] = 0;
    end
    cut_dropping = 0;
  endtask

  // Drop xchg_active and all traffic the models hold, and let the link drain
  task automatic abandon();
    errors_allowed = 1;
    active <= 1'b0;
    repeat (4) @(posedge clk);
    drop_model_traffic();
    repeat (LINK_DELAY + 20) @(posedge clk);
    fault_done     = 0;
    fault_armed    = 0;
    fault_kind     = FAULT_NONE;
    errors_allowed = 0;
  endtask

  // Reset the slices in mid-traffic and start the next exchange in the cycle
  // the reset ends. The reset is held until every word in flight has reached
  // the RX pins, so each of them must be dropped there.
  int released_at = 0;

  task automatic reset_and_start(logic [7:0] number, int chunk_count);
    errors_allowed = 1;
    active <= 1'b0;
    rst_n  <= 1'b0;
    repeat (4) @(posedge clk);
    drop_model_traffic();
    repeat (LINK_DELAY + RESET_MIN) @(posedge clk);
    clear_exchange(number, chunk_count);
    errors_allowed = 0;
    rst_n  <= 1'b1;
    active <= 1'b1;
    released_at = cycle;
  endtask

  task automatic expect_complete(string name);
    int cycles;
    run_exchange(cycles);
    repeat (20) @(posedge clk);
    $display("%s: %0d cycles, rows checked %0d of %0d, steps sent %0d landed %0d of %0d",
             name, cycles, rows_checked, STEPS * chunks * 8, sent_count, steps_landed, STEPS);
    if (!finished()) begin
      $display("ERROR: %s incomplete", name);
      errors++;
    end
    for (int p = 0; p < 8; p++) begin
      if (open_ready[p] !== 1'b1) begin
        $display("ERROR: port %0d holds a slot after %s", p, name);
        errors++;
      end
    end
  endtask

  // Run an exchange with one fault, check its error and end it by an abort
  task automatic faulted_exchange(logic [7:0] number, fault_t kind, int port, bit completes);
    int cycles;
    int repeats_expected;

    // Rows that a cut completed are written once. Only when the cut left just
    // the trailer out is the last row written again, by the trailer of the
    // chunk sent again.
    repeats_expected = (kind == FAULT_CUT && cut_after == 64) ? 1 : 0;
    start_exchange(number, 4);
    fault_kind  = kind;
    fault_port  = port;
    fault_armed = 1;
    run_exchange(cycles);
    repeat (LINK_DELAY + 20) @(posedge clk);
    $display("fault %0d on port %0d: done %0d, crc %0d, protocol %0d, rows %0d, finished %0d",
             kind, port, fault_done, crc_seen[port], protocol_seen[port], rows_checked, finished());
    if (!fault_done) begin
      $display("ERROR: fault %0d was never injected", kind);
      errors++;
    end
    if (kind == FAULT_TRAILER ? crc_seen[port] == 0 : protocol_seen[port] == 0) begin
      $display("ERROR: fault %0d on port %0d raised no error", kind, port);
      errors++;
    end
    if (finished() != completes) begin
      $display("ERROR: fault %0d exchange finished %0d, expected %0d", kind, finished(), completes);
      errors++;
    end
    if (rows_repeated != repeats_expected) begin
      $display("ERROR: fault %0d wrote %0d rows twice, not %0d", kind, rows_repeated, repeats_expected);
      errors++;
    end
    abandon();
  endtask

  // Withhold every credit word of a port, then end the exchange with the
  // credits the test placed and those the port itself granted
  task automatic close_exchange(string name, int port, int placed_step);
    withhold_port = -1;
    for (int step = port; step < 128; step += 8) begin
      if (step != placed_step && withheld_by_step[step] != 0) begin
        inject_word[port].push_back(credit_word(step, withheld_by_step[step]));
        credited[step] += withheld_by_step[step];
      end
    end
    expect_complete(name);
    active <= 1'b0;
    repeat (LINK_DELAY + 20) @(posedge clk);
  endtask

  // A credit word placed at the RX pins, counted as if it came over the link
  task automatic place_credit(int port, int step, int count, int at);
    rx_timed[port].push_back('{at, credit_word(step, count)});
    credited[step] += count;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int cycles;
    int words;
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("stall_longest=%d", stall_longest)) begin
      stall_longest = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "base";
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
      link_words[p]    = 0;
      stall_left[p]    = 0;
      tx_in_chunk[p]   = 0;
      tx_word_index[p] = 0;
    end
    repeat (RESET_MIN) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    case (test_name)
      "base": begin
        start_exchange(8'h3C, 4);
        expect_complete("exchange");
      end

      // xchg_active falls in mid-traffic and the credits in flight go to the
      // early-credit table. The next exchange has the other parity, and the
      // one after it the parity of the abandoned exchange, so it must discard
      // those entries by their exchange number.
      "abort": begin
        start_exchange(8'h3C, 4);
        repeat (700) @(posedge clk);
        if (rows_checked == 0 || finished()) begin
          $display("ERROR: abort came outside the traffic");
          errors++;
        end
        abandon();
        start_exchange(8'h3D, 4);
        expect_complete("exchange after the abandoned one");
        active <= 1'b0;
        repeat (LINK_DELAY + 20) @(posedge clk);
        start_exchange(8'h3E, 4);
        expect_complete("exchange of the abandoned parity");
      end

      // The slices are reset in mid-traffic, and the next exchange offers its
      // first steps from the first cycle after the reset. The slice logic
      // runs from the second edge after release, registers xchg_active there
      // and raises open_ready from it, so each first open is taken by the
      // fourth edge.
      "reset": begin
        start_exchange(8'h3C, 4);
        repeat (700) @(posedge clk);
        if (rows_checked == 0 || finished()) begin
          $display("ERROR: reset came outside the traffic");
          errors++;
        end
        reset_and_start(8'h3D, 4);
        repeat (8) @(posedge clk);
        for (int p = 0; p < 8; p++) begin
          automatic int step = (p == 0) ? 8 : p;
          if (opened_at[step] < released_at + 2 || opened_at[step] > released_at + 4) begin
            $display("ERROR: step %0d opened at cycle %0d, reset released at %0d", step, opened_at[step], released_at);
            errors++;
          end
        end
        expect_complete("exchange from the end of the reset");
      end

      // A cut chunk is sent again at once, and its own header cuts it: after
      // 20 payload words, after its header alone, and as the last chunk of
      // its step with only the trailer missing
      "errors": begin
        faulted_exchange(8'h40, FAULT_HEADER, 2, 0);
        faulted_exchange(8'h41, FAULT_CREDIT, 3, 0);
        faulted_exchange(8'h42, FAULT_TRAILER, 4, 1);
        cut_after = 20;
        faulted_exchange(8'h43, FAULT_CUT, 5, 1);
        cut_after = 0;
        faulted_exchange(8'h44, FAULT_CUT, 6, 1);
        cut_after = 64;
        cut_last  = 1;
        faulted_exchange(8'h45, FAULT_CUT, 3, 1);
        cut_last  = 0;
        start_exchange(8'h46, 4);
        expect_complete("exchange after the faults");
      end

      // Step 2 holds all 4 of its chunks staged and no credit. A peer sends a
      // credit word once 3 credits are owed and another with the last grant
      // of the step, so 3 credits arrive and the fourth follows 1 to 12
      // cycles later, where the second word meets each of the builder's
      // first two takes.
      "bypass_take": begin
        for (int gap = 1; gap <= 12; gap++) begin
          start_exchange(8'(8'h50 + gap), 4);
          withhold_port = 2;
          withhold_step = -1;
          repeat (600) @(posedge clk);
          if (uncovered_most[2] != UNCOVERED) begin
            $display("ERROR: port 2 fetched %0d chunks ahead of its credits, not %0d", uncovered_most[2], UNCOVERED);
            errors++;
          end
          place_credit(2, 2, 3, cycle + 2);
          place_credit(2, 2, 1, cycle + 2 + gap);
          repeat (40) @(posedge clk);
          close_exchange($sformatf("exchange with credits %0d cycles apart", gap), 2, 2);
        end
      end

      // Step 10 opens late, and a word of 3 of its credits arrives from 8
      // cycles before its opening to 8 cycles after it; the last grant comes
      // later in a word of its own
      "bypass_open": begin
        for (int offset = -8; offset <= 8; offset++) begin
          hold_step  = 10;
          hold_until = cycle + 900;
          start_exchange(8'(8'h70 + offset), 4);
          withhold_port = 2;
          withhold_step = -1;
          while (cycle < hold_until - 20) begin
            @(posedge clk);
          end
          place_credit(2, 10, 3, hold_until + offset);
          repeat (60) @(posedge clk);
          if (opened_at[10] < hold_until - 1 || opened_at[10] > hold_until + 2) begin
            $display("ERROR: step 10 opened at %0d, not at %0d", opened_at[10], hold_until);
            errors++;
          end
          place_credit(2, 10, 1, cycle + 2);
          hold_step = -1;
          close_exchange($sformatf("exchange with credits %0d cycles from the opening", offset), 2, 10);
        end
      end

      // The peer of port 1 holds back the credits of step 1 until the later
      // steps of that port have been sent
      "withhold": begin
        start_exchange(8'h3C, 4);
        withhold_port = 1;
        withhold_step = 1;
        while (!(sent_seen[9] && sent_seen[17] && sent_seen[25] && sent_seen[33]) && cycle < TIMEOUT) begin
          @(posedge clk);
        end
        $display("withheld %0d credits of step 1, most uncovered on port 1: %0d, step 1 sent %0d",
                 withheld_count, uncovered_most[1], sent_seen[1]);
        if (sent_seen[1] || withheld_count == 0 || uncovered_most[1] != UNCOVERED) begin
          $display("ERROR: the withheld step did not hold the uncovered limit at %0d", UNCOVERED);
          errors++;
        end
        withhold_port = -1;
        inject_word[1].push_back(credit_word(1, withheld_count));
        credited[1] += withheld_count;
        expect_complete("exchange with withheld credits");
      end

      default: begin
        $display("ERROR: no test %s", test_name);
        errors++;
      end
    endcase

    words = 0;
    for (int p = 0; p < 8; p++) begin
      words += link_words[p];
    end
    $display("test %s, stall %0d%% up to %0d cycles, link words %0d, stalled TX words %0d",
             test_name, stall_percent, stall_longest, words, tx_stalls_seen);
    if (stall_percent > 0 && tx_stalls_seen == 0) begin
      $display("ERROR: stalls were asked for and no TX word waited");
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
