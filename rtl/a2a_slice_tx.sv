// ============================================================================
// a2a_slice_tx.sv : flit builder, TX word buffer and link TX registers
// ============================================================================

module a2a_slice_tx
  import a2a_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_rst_n,
  input  logic                      scan_en,
  input  logic                      active,
  input  logic [2:0]                slice_index,
  input  logic [2:0]                phase,
  input  logic [XCHG_BITS-1:0]      xchg_number,
  input  logic [RANK_BITS-1:0]      xchg_rank,

  // link
  output logic                      link_tx_valid,
  input  logic                      link_tx_ready,
  output logic                      link_tx_first,
  output logic [LANE_BITS-1:0]      link_tx_data,

  // next chunk and credits from the slots
  input  logic                      next_valid,
  input  logic [STAGE_BITS-1:0]     next_stage,
  input  logic [STEP_BITS-1:0]      next_step,
  input  logic [RANK_BITS-1:0]      next_dest,
  input  logic [CHUNK_BITS-1:0]     next_chunk,
  output logic                      next_take,
  input  logic                      header_credit_valid,
  input  logic [STEP_BITS-1:0]      header_credit_step,
  input  logic [3:0]                header_credit_count,
  input  logic                      credit_word_valid,
  input  logic [RANK_BITS-1:0]      credit_word_dest,
  input  logic [STEP_BITS-1:0]      credit_word_step,
  input  logic [3:0]                credit_word_count,
  output logic                      credit_word_take,
  output logic                      trailer_left,
  output logic [STAGE_BITS-1:0]     trailer_stage,

  // send staging read
  output logic                      txreq_valid,
  output logic [BANK_ADDR_BITS-1:0] txreq_addr,
  input  logic [LANE_BITS-1:0]      txlane_data
);

  localparam int ENTRIES      = 16;
  localparam int READ_LATENCY = 5;

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_CREDIT  = 2'd3;

  localparam logic [31:0] CRC_SEED = 32'hFFFFFFFF;

  // --------------------------------------------------------------------------
  // Word buffer state
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][LANE_BITS-1:0]      entry_data;
  logic [ENTRIES-1:0][1:0]                entry_kind_q;
  logic [ENTRIES-1:0]                     entry_filled_q;
  logic [ENTRIES-1:0]                     entry_word_q;
  logic [ENTRIES-1:0]                     entry_wanted_q;
  logic [ENTRIES-1:0][2:0]                entry_lane_q;
  logic [ENTRIES-1:0][BANK_ADDR_BITS-1:0] entry_addr_q;

  // Pointers carry a wrap bit
  logic [4:0]              write_ptr_q;
  logic [4:0]              read_ptr_q;

  logic                    chunk_active_q;
  logic [6:0]              word_index_q;
  logic [STAGE_BITS-1:0]   chunk_stage_q;
  logic [STAGE_BITS-1:0]   trailer_stage_q;

  // --------------------------------------------------------------------------
  // Position allocation
  // --------------------------------------------------------------------------
  logic       buffer_full;
  logic [4:0] buffer_used_q;
  logic       allocate;
  logic       allocate_pair;
  logic [3:0] pair_entry;
  logic [6:0] pair_index;
  logic       allocate_payload;
  logic       allocate_trailer;
  logic       allocate_credit;
  logic       allocate_header;
  logic [3:0] allocate_entry;
  logic [1:0] allocate_kind;
  logic       word_free;
  logic       word_slot;
  logic [1:0] word_busy_q;

  // Header and credit words are held apart from the lane data, two at a time
  assign word_free = ~&word_busy_q;
  assign word_slot = word_busy_q[0];

  assign buffer_full      = buffer_used_q[4];
  assign allocate_entry   = write_ptr_q[3:0];
  assign allocate_payload = chunk_active_q & ~word_index_q[6];
  assign allocate_trailer = chunk_active_q & word_index_q[6];
  assign allocate_credit  = ~chunk_active_q & word_free & credit_word_valid;
  assign allocate_header  = ~chunk_active_q & word_free & ~credit_word_valid & next_valid;
  assign allocate         = active & ~buffer_full &
                            (allocate_payload | allocate_trailer | allocate_credit | allocate_header);

  always_comb begin
    if (allocate_payload) begin
      allocate_kind = KIND_PAYLOAD;
    end else if (allocate_trailer) begin
      allocate_kind = KIND_TRAILER;
    end else if (allocate_header) begin
      allocate_kind = KIND_HEADER;
    end else begin
      allocate_kind = KIND_CREDIT;
    end
  end

  // Payload positions are reserved two a cycle while there is room, so the
  // buffer runs ahead of the link by up to 16 words soon after a chunk starts.
  // A lane is reachable once in 8 cycles, and the next chunk's lanes must be
  // requested that far ahead of their turn.
  assign allocate_pair = allocate & allocate_payload & (word_index_q[5:0] != 6'd63) & (buffer_used_q < 5'd15);
  assign pair_entry    = allocate_entry + 4'd1;
  assign pair_index    = word_index_q + 7'd1;

  assign next_take        = allocate & allocate_header;
  assign credit_word_take = allocate & allocate_credit;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      chunk_active_q  <= 1'b0;
      word_index_q    <= '0;
      chunk_stage_q   <= '0;
      trailer_stage_q <= '0;
    end else if (allocate) begin
      if (allocate_header) begin
        chunk_active_q <= 1'b1;
        word_index_q   <= '0;
        chunk_stage_q  <= next_stage;
      end
      if (allocate_payload) begin
        word_index_q <= word_index_q + (allocate_pair ? 7'd2 : 7'd1);
      end
      if (allocate_trailer) begin
        chunk_active_q  <= 1'b0;
        trailer_stage_q <= chunk_stage_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header and credit words
  // --------------------------------------------------------------------------
  logic                       generate_valid_q;
  logic [3:0]                 generate_entry_q;
  logic                       generate_slot_q;
  logic [95:0]                generate_fields_q;
  logic [95:0]                header_fields;
  logic [95:0]                credit_fields;
  logic [31:0]                generate_crc;
  logic [1:0][LANE_BITS-1:0]  word_data_q;
  logic                       word_release;

  assign header_fields = {WORD_HEADER, xchg_number, next_dest, xchg_rank, next_step, next_chunk,
                          header_credit_valid, header_credit_step,
                          header_credit_valid ? header_credit_count : 4'd0, 43'd0};
  assign credit_fields = {WORD_CREDIT, xchg_number, credit_word_dest, xchg_rank, 7'd0, 8'd0,
                          1'b1, credit_word_step, credit_word_count, 43'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      generate_valid_q <= 1'b0;
      word_busy_q      <= '0;
    end else begin
      generate_valid_q <= allocate & (allocate_header | allocate_credit);
      if (word_release) begin
        word_busy_q[entry_word_q[head_entry]] <= 1'b0;
      end
      if (allocate && (allocate_header || allocate_credit)) begin
        word_busy_q[word_slot] <= 1'b1;
      end
    end
  end

  // The word fields load in every cycle and are used only behind generate_valid_q
  always_ff @(posedge clk) begin
    generate_entry_q  <= allocate_entry;
    generate_slot_q   <= word_slot;
    generate_fields_q <= allocate_header ? header_fields : credit_fields;
  end

  always_ff @(posedge clk) begin
    if (generate_valid_q) begin
      word_data_q[generate_slot_q] <= {~generate_crc, generate_fields_q};
    end
  end

  a2a_crc32c #(
    .DATA_BITS (96)
  ) u_header_crc (
    .crc_in  (CRC_SEED),
    .data    (generate_fields_q),
    .crc_out (generate_crc)
  );

  // --------------------------------------------------------------------------
  // Lane requests in rotation order
  // --------------------------------------------------------------------------
  logic [2:0]               request_lane;
  logic [ENTRIES-1:0]       request_candidate;
  logic [ENTRIES-1:0]       request_pick;
  logic                     request_now;
  logic [BANK_ADDR_BITS-1:0] request_addr;
  logic                     txreq_valid_q;
  logic [BANK_ADDR_BITS-1:0] txreq_addr_q;
  logic [READ_LATENCY:0]    pipe_valid_q;
  logic [ENTRIES-1:0]       pipe_pick_q;
  logic [3:0]               picked_entry;
  logic [READ_LATENCY:1][3:0] pipe_entry_q;

  // Each entry is matched against the lane of the next cycle a cycle early,
  // and the pick starts from that register
  logic [ENTRIES-1:0] lane_match_q;
  logic [2:0]         lane_ahead_q;

  // Lane of the next cycle, formed from the phase of the cycle before
  always_ff @(posedge clk) begin
    lane_ahead_q <= slice_index + phase + 3'd3;
  end

  assign request_lane = lane_ahead_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_match_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && allocate_entry == 4'(e)) begin
          lane_match_q[e] <= (word_index_q[2:0] == request_lane);
        end else if (allocate_pair && pair_entry == 4'(e)) begin
          lane_match_q[e] <= (pair_index[2:0] == request_lane);
        end else begin
          lane_match_q[e] <= (entry_lane_q[e] == request_lane);
        end
      end
    end
  end

  // Entries from the read pointer on, registered with the pointer itself
  logic [ENTRIES-1:0] after_read_q;
  logic [ENTRIES-1:0] after_read_stay;
  logic [ENTRIES-1:0] after_read_step;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      after_read_stay[e] = (4'(e) >= read_ptr_q[3:0]);
      after_read_step[e] = (4'(e) >= read_ptr_q[3:0] + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      after_read_q <= '1;
    end else begin
      after_read_q <= head_take ? after_read_step : after_read_stay;
    end
  end

  // The oldest candidate wins: first those from the read pointer on, then
  // those that wrapped. Each bit of the doubled vector checks all lower bits
  // at once, so the pick is a tree rather than a chain.
  always_comb begin
    logic [2*ENTRIES-1:0] ordered;
    logic [2*ENTRIES-1:0] first;
    for (int e = 0; e < ENTRIES; e++) begin
      request_candidate[e] = entry_wanted_q[e] & lane_match_q[e];
    end
    ordered = {request_candidate, request_candidate & after_read_q};
    for (int i = 0; i < 2 * ENTRIES; i++) begin
      first[i] = ordered[i] & ~|(ordered & ~({(2*ENTRIES){1'b1}} << i));
    end
    request_addr = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      request_pick[e] = first[e] | first[e+ENTRIES];
      if (request_pick[e]) begin
        request_addr = request_addr | entry_addr_q[e];
      end
    end
  end

  assign request_now = active & (|request_candidate);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      txreq_valid_q <= 1'b0;
      pipe_valid_q  <= '0;
    end else begin
      txreq_valid_q <= request_now;
      pipe_valid_q  <= {pipe_valid_q[READ_LATENCY-1:0], request_now};
    end
  end

  // The pick enters the read pipeline one-hot and is numbered a cycle later
  always_comb begin
    picked_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pipe_pick_q[e]) begin
        picked_entry = picked_entry | 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txreq_addr_q <= '0;
      pipe_pick_q  <= '0;
      pipe_entry_q <= '0;
    end else begin
      if (request_now) begin
        txreq_addr_q <= request_addr;
      end
      pipe_pick_q  <= request_pick;
      pipe_entry_q <= {pipe_entry_q[READ_LATENCY-1:1], picked_entry};
    end
  end

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] lane_write;
  logic [ENTRIES-1:0] generate_write;
  logic [ENTRIES-1:0] entry_clock;

  // The lane is registered at the pins and reaches the 16 entries a cycle
  // later, because the slice keeps only 15% of the cycle on its inputs
  logic                 lane_clock;
  logic [LANE_BITS-1:0] lane_data_q;

  a2a_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (pipe_valid_q[READ_LATENCY-1]),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_data_q <= txlane_data;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign lane_write[e]     = pipe_valid_q[READ_LATENCY] & (pipe_entry_q[READ_LATENCY] == 4'(e));
    assign generate_write[e] = generate_valid_q & (generate_entry_q == 4'(e));

    a2a_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [LANE_BITS-1:0] data_q;

    always_ff @(posedge entry_clock[e]) begin
      data_q <= lane_data_q;
    end

    assign entry_data[e] = data_q;
  end

  // Entries whose lane is written in this cycle
  logic [ENTRIES-1:0] lane_write_ahead;
  logic [ENTRIES-1:0] entry_arriving_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_ahead
    assign lane_write_ahead[e] = pipe_valid_q[READ_LATENCY-1] & (pipe_entry_q[READ_LATENCY-1] == 4'(e));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      entry_arriving_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (lane_write_ahead[e]) begin
          entry_arriving_q[e] <= 1'b1;
        end
      end
      if (allocate) begin
        entry_arriving_q[allocate_entry] <= 1'b0;
      end
      if (allocate_pair) begin
        entry_arriving_q[pair_entry] <= 1'b0;
      end
    end
  end

  logic head_take;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      entry_kind_q    <= '0;
      entry_filled_q  <= '0;
      entry_word_q    <= '0;
      entry_wanted_q  <= '0;
      entry_lane_q    <= '0;
      entry_addr_q    <= '0;
      write_ptr_q     <= '0;
      read_ptr_q      <= '0;
      buffer_used_q   <= '0;
    end else begin
      buffer_used_q <= buffer_used_q + (allocate_pair ? 5'd2 : (allocate ? 5'd1 : 5'd0)) - (head_take ? 5'd1 : 5'd0);
      for (int e = 0; e < ENTRIES; e++) begin
        if (lane_write[e] || generate_write[e]) begin
          entry_filled_q[e] <= 1'b1;
        end
        if (request_pick[e] && request_now) begin
          entry_wanted_q[e] <= 1'b0;
        end
      end
      if (allocate) begin
        entry_filled_q[allocate_entry]  <= allocate_trailer;
        entry_word_q[allocate_entry]    <= word_slot;
        entry_wanted_q[allocate_entry]  <= allocate_payload;
        entry_lane_q[allocate_entry]    <= word_index_q[2:0];
        entry_addr_q[allocate_entry]    <= {slice_index[2:1], chunk_stage_q, word_index_q[5:3]};
        entry_kind_q[allocate_entry]    <= allocate_kind;
        write_ptr_q <= write_ptr_q + (allocate_pair ? 5'd2 : 5'd1);
      end
      if (allocate_pair) begin
        entry_filled_q[pair_entry] <= 1'b0;
        entry_wanted_q[pair_entry] <= 1'b1;
        entry_lane_q[pair_entry]   <= pair_index[2:0];
        entry_addr_q[pair_entry]   <= {slice_index[2:1], chunk_stage_q, pair_index[5:3]};
        entry_kind_q[pair_entry]   <= KIND_PAYLOAD;
      end
      if (head_take) begin
        read_ptr_q <= read_ptr_q + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head of the buffer
  // --------------------------------------------------------------------------
  logic [3:0]           head_entry;
  logic [1:0]           head_kind_q;
  logic                 head_ready;
  logic                 head_first;
  logic                 head_trailer;
  logic                 head_payload;
  logic [LANE_BITS-1:0] head_word;
  logic [31:0]          chunk_crc_q;
  logic [31:0]          chunk_crc_next;

  // A header waits for the first payload word of its chunk, so that a chunk
  // started from an empty buffer leaves no gap behind its header. It leaves
  // in the cycle in which that word is written, as the word reaches the head
  // one cycle later. Waiting for entry_filled_q instead would leave the link
  // idle for a cycle between back-to-back chunks whenever the word's lane
  // comes last in the rotation.
  logic next_arriving;

  assign head_entry    = read_ptr_q[3:0];
  assign next_arriving = entry_arriving_q[head_entry + 4'd1] & (buffer_used_q > 5'd1);
  assign head_ready    = active & (read_ptr_q != write_ptr_q) & entry_filled_q[head_entry] &
                         ((head_kind_q != KIND_HEADER) | next_arriving);
  assign head_payload  = (head_kind_q == KIND_PAYLOAD);
  assign head_trailer  = (head_kind_q == KIND_TRAILER);
  assign head_first    = ~head_payload & ~head_trailer;

  always_comb begin
    if (head_payload) begin
      head_word = entry_data[head_entry];
    end else if (head_trailer) begin
      head_word = {96'd0, ~chunk_crc_next};
    end else begin
      head_word = word_data_q[entry_word_q[head_entry]];
    end
  end

  // The head's kind is kept in a register of its own, because it steers the
  // word multiplexers of both output registers. It follows the read pointer
  // and an allocation into the head entry of an empty buffer.
  logic [3:0] next_entry;
  logic [1:0] kind_stay;
  logic [1:0] kind_step;

  assign next_entry = head_entry + 4'd1;
  assign kind_stay  = (allocate && allocate_entry == head_entry) ? allocate_kind : entry_kind_q[head_entry];
  assign kind_step  = (allocate && allocate_entry == next_entry) ? allocate_kind :
                      (allocate_pair && pair_entry == next_entry) ? KIND_PAYLOAD : entry_kind_q[next_entry];

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      head_kind_q <= KIND_PAYLOAD;
    end else begin
      head_kind_q <= head_take ? kind_step : kind_stay;
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------
  // The output register and a skid register form a queue of two words. The
  // head leaves the buffer on register state alone, while there is room
  // whether or not the link takes a word in this cycle. link_tx_ready reaches
  // only the clock gate of the output word, the two valid flops and the
  // trailer flop, one gate from the pin each.
  logic                 out_valid_q;
  logic                 out_first_q;
  logic                 out_trailer_q;
  logic [LANE_BITS-1:0] out_data_q;
  logic                 skid_valid_q;
  logic                 skid_first_q;
  logic                 skid_trailer_q;
  logic                 skid_payload_q;
  logic [LANE_BITS-1:0] skid_data_q;
  logic                 trailer_left_q;
  logic [STAGE_BITS-1:0] trailer_left_stage_q;

  assign head_take    = head_ready & ~(out_valid_q & skid_valid_q);
  assign word_release = head_take & head_first;

  // The output register takes the skid word if there is one, else the head
  logic                 take_valid;
  logic                 hold_valid;
  logic                 skid_after_move;
  logic                 skid_after_hold;
  logic                 trailer_out;
  logic                 out_load;
  logic                 out_clock;

  assign take_valid      = skid_valid_q | head_take;
  assign hold_valid      = out_valid_q | head_take;
  assign skid_after_move = rst_n & active & skid_valid_q & head_take;
  assign skid_after_hold = rst_n & active & (skid_valid_q | (out_valid_q & head_take));
  assign trailer_out     = rst_n & active & out_valid_q & out_trailer_q;
  assign out_load        = link_tx_ready | ~out_valid_q;

  always_ff @(posedge clk) begin
    out_valid_q    <= rst_n & (link_tx_ready ? take_valid : hold_valid);
    skid_valid_q   <= link_tx_ready ? skid_after_move : skid_after_hold;
    trailer_left_q <= link_tx_ready & trailer_out;
  end

  // The link valid is also masked by a register of the reset pin, to be low
  // from the first edge of a reset. The register is its own so that it can
  // stand at the reset pin, 200 um south of the link pins.
  logic link_reset_q;

  always_ff @(posedge clk) begin
    link_reset_q <= link_rst_n;
  end

  a2a_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (skid_valid_q) begin
      out_first_q   <= skid_first_q;
      out_trailer_q <= skid_trailer_q;
      out_data_q    <= skid_data_q;
    end else begin
      out_first_q   <= head_first;
      out_trailer_q <= head_trailer;
      out_data_q    <= head_word;
    end
  end

  // The skid register keeps the last word that left the buffer, also after it moves on
  logic skid_clock;

  a2a_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_first_q   <= head_first;
    skid_trailer_q <= head_trailer;
    skid_data_q    <= head_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_left_stage_q <= '0;
    end else begin
      trailer_left_stage_q <= trailer_stage_q;
    end
  end

  // Each payload word enters the chunk CRC when the next word leaves the buffer behind it, and the trailer takes the last one in directly
  a2a_crc32c #(
    .DATA_BITS (LANE_BITS)
  ) u_chunk_crc (
    .crc_in  (chunk_crc_q),
    .data    (skid_data_q),
    .crc_out (chunk_crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      chunk_crc_q    <= CRC_SEED;
      skid_payload_q <= 1'b0;
    end else if (head_take) begin
      skid_payload_q <= head_payload;
      if (head_trailer) begin
        chunk_crc_q <= CRC_SEED;
      end else if (skid_payload_q) begin
        chunk_crc_q <= chunk_crc_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign link_tx_valid = out_valid_q & link_reset_q;
  assign link_tx_first = out_first_q;
  assign link_tx_data  = out_data_q;
  assign trailer_left  = trailer_left_q;
  assign trailer_stage = trailer_left_stage_q;
  assign txreq_valid   = txreq_valid_q;
  assign txreq_addr    = txreq_addr_q;

endmodule
