// ============================================================================
// a2a_slice_rx.sv : link RX registers, flit parser and landing rows
// ============================================================================

module a2a_slice_rx
  import a2a_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   active,
  input  logic [2:0]                             slice_index,
  input  logic [2:0]                             phase,
  input  logic [XCHG_BITS-1:0]                   xchg_number,
  input  logic [RANK_BITS-1:0]                   xchg_rank,
  input  logic [CHUNK_BITS-1:0]                  xchg_chunks,

  // link
  input  logic                                   link_rx_valid,
  input  logic                                   link_rx_first,
  input  logic [LANE_BITS-1:0]                   link_rx_data,

  // slots
  input  logic [OPEN_SLOTS-1:0]                  slot_valid,
  input  logic [OPEN_SLOTS-1:0][STEP_BITS-1:0]   slot_step,
  input  logic [OPEN_SLOTS-1:0][RANK_BITS-1:0]   slot_src,
  input  logic [OPEN_SLOTS-1:0][CHUNK_BITS-1:0]  slot_next_chunk,
  input  logic [OPEN_SLOTS-1:0]                  slot_has_credit,
  output logic                                   header_accept,
  output logic [OPEN_SLOTS-1:0]                  header_slot,
  output logic                                   chunk_done,
  output logic                                   chunk_cut,
  output logic [OPEN_SLOTS-1:0]                  chunk_slot,
  output logic                                   credit_valid,
  output logic                                   credit_current,
  output logic [XCHG_BITS-1:0]                   credit_xchg,
  output logic [STEP_BITS-1:0]                   credit_step,
  output logic [RANK_BITS-1:0]                   credit_src,
  output logic [RANK_BITS-1:0]                   credit_dest,
  output logic [3:0]                             credit_count,
  output logic                                   landing_free,
  output logic [OPEN_SLOTS-1:0]                  landing_busy,

  // landing staging write
  output logic                                   rxlane_valid,
  output logic [BANK_ADDR_BITS-1:0]              rxlane_addr,
  output logic [LANE_BITS-1:0]                   rxlane_data,

  // landing rows
  output logic                                   wrow_valid,
  input  logic                                   wrow_ready,
  output logic [STAGE_BITS-1:0]                  wrow_stage,
  output logic [ROW_INDEX_BITS-1:0]              wrow_row,
  output logic [RANK_BITS-1:0]                   wrow_src,
  output logic [CHUNK_BITS-1:0]                  wrow_chunk,
  output logic [STEP_BITS-1:0]                   wrow_step,
  output logic                                   wrow_last,
  input  logic                                   wdone_valid,
  input  logic [STAGE_BITS-1:0]                  wdone_stage,

  // errors
  output logic                                   err_crc,
  output logic                                   err_protocol
);

  localparam int S         = OPEN_SLOTS;

  // A row event waits this long, so that every lane of the row has been driven on rxlane three cycles before the row is offered
  localparam int ROW_DELAY = 10;

  localparam logic [31:0] CRC_SEED = 32'hFFFFFFFF;

  localparam logic [1:0] MODE_IDLE  = 2'd0;
  localparam logic [1:0] MODE_SINK  = 2'd1;
  localparam logic [1:0] MODE_CHUNK = 2'd2;

  // --------------------------------------------------------------------------
  // Link RX registers
  // --------------------------------------------------------------------------
  logic                 pin_valid_q;
  logic                 pin_first_q;
  logic [LANE_BITS-1:0] pin_data_q;

  // Words are dropped from the first edge of a reset by the word check's own
  // reset, which samples the reset pin in the same cycle as these registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_first_q <= 1'b0;
    end else begin
      pin_valid_q <= link_rx_valid;
      pin_first_q <= link_rx_first;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= link_rx_data;
  end

  // --------------------------------------------------------------------------
  // Word check
  // --------------------------------------------------------------------------
  logic [31:0]          pin_crc;
  logic                 word_valid_q;
  logic                 word_first_q;
  logic [LANE_BITS-1:0] word_data_q;
  logic                 word_good_q;
  logic                 word_form_q;
  logic                 word_credit_q;
  logic                 word_header_q;
  logic                 word_current_q;
  logic [S-1:0]         word_slot_q;

  a2a_crc32c #(
    .DATA_BITS (96)
  ) u_check_crc (
    .crc_in  (CRC_SEED),
    .data    (pin_data_q[95:0]),
    .crc_out (pin_crc)
  );

  logic pin_form;
  logic pin_dest;
  logic pin_current;

  assign pin_form    = (~pin_crc == pin_data_q[127:96]) &
                       ((pin_data_q[95:92] == WORD_HEADER) | (pin_data_q[95:92] == WORD_CREDIT));
  assign pin_dest    = (pin_data_q[F_DEST_LO +: RANK_BITS] == xchg_rank);
  assign pin_current = (pin_data_q[F_XCHG_LO +: XCHG_BITS] == xchg_number);

  // The rank is known only once the copy is loaded, so credits of another
  // exchange keep their dest for the early-credit table to judge at open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q   <= 1'b0;
      word_first_q   <= 1'b0;
      word_good_q    <= 1'b0;
      word_form_q    <= 1'b0;
      word_credit_q  <= 1'b0;
      word_header_q  <= 1'b0;
      word_current_q <= 1'b0;
    end else begin
      word_valid_q   <= pin_valid_q;
      word_first_q   <= pin_first_q;
      word_good_q    <= pin_form & pin_dest;
      word_form_q    <= pin_form;
      word_credit_q  <= pin_form & (pin_dest | ~pin_current);
      word_header_q  <= (pin_data_q[95:92] == WORD_HEADER);
      word_current_q <= pin_current;
    end
  end

  // Step and source are compared a cycle early; a slot's step and source hold while it is open, and no header can reach a slot in the cycle it opens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_slot_q <= '0;
    end else begin
      for (int i = 0; i < S; i++) begin
        word_slot_q[i] <= (slot_step[i] == pin_data_q[F_STEP_LO +: STEP_BITS]) &
                          (slot_src[i] == pin_data_q[F_SRC_LO +: RANK_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data_q <= pin_data_q;
  end

  // --------------------------------------------------------------------------
  // Framing and header lookup
  // --------------------------------------------------------------------------
  logic [1:0]            mode_q;
  logic [6:0]            word_index_q;
  logic [S-1:0]          chunk_slot_q;
  logic [STAGE_BITS-1:0] chunk_stage_q;
  logic [31:0]           chunk_crc_q;
  logic [31:0]           chunk_crc_next;
  logic [3:0]            chunk_skip_q;
  logic                  skipping_q;

  logic [RANK_BITS-1:0]  word_src;
  logic [CHUNK_BITS-1:0] word_chunk;
  logic [S-1:0]          header_match;
  logic [7:0]            stage_busy_q;
  logic [7:0]            free_pick;
  logic [7:0]            stage_pick;
  logic                  stage_available;
  logic [7:0]            stage_hold_q;
  logic [7:0][S-1:0]     stage_slot_q;
  logic [7:0][3:0]       stage_rows_q;
  logic [7:0]            stage_popped_q;
  logic [S-1:0]          held_slot;
  logic [S-1:0]          slot_room;
  logic [7:0]            held_pick;
  logic [7:0]            chunk_stage_onehot;
  logic                  resume_now;
  logic                  resume;
  logic [7:0]            resume_stage;
  logic [3:0]            resume_rows;
  logic                  resume_popped;
  logic [3:0]            cut_rows;
  logic [STAGE_BITS-1:0] offer_stage;
  logic                  offer_pop;

  logic                  control_word;
  logic                  payload_word;
  logic                  trailer_word;
  logic                  stray_word;
  logic                  cut_chunk;
  logic                  header_ok;
  logic                  accept;
  logic                  reject;
  logic                  trailer_bad;

  assign word_src   = word_data_q[F_SRC_LO +: RANK_BITS];
  assign word_chunk = word_data_q[F_CHUNK_LO +: CHUNK_BITS];

  // A cut gives its credit back in the same cycle, so the header that cuts a
  // chunk may be that chunk sent again. A cut chunk keeps its stage for that
  // chunk, so its slot always has room while any other slot needs a free stage.
  always_comb begin
    for (int i = 0; i < S; i++) begin
      held_slot[i] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        held_slot[i] = held_slot[i] | (stage_hold_q[s] & stage_slot_q[s][i]);
      end
      slot_room[i]    = stage_available | held_slot[i] | (cut_chunk & chunk_slot_q[i]);
      header_match[i] = slot_valid[i] & (slot_has_credit[i] | (cut_chunk & chunk_slot_q[i])) &
                        word_slot_q[i] & (slot_next_chunk[i] == word_chunk) & slot_room[i];
    end
  end

  always_comb begin
    logic found;
    free_pick = '0;
    found     = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (!stage_busy_q[s] && !found) begin
        free_pick[s] = 1'b1;
        found        = 1'b1;
      end
    end
  end

  assign stage_available = ~&stage_busy_q;

  // Resume, decided from the slot compare of the previous cycle
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      held_pick[s]          = stage_hold_q[s] & |(stage_slot_q[s] & word_slot_q);
      chunk_stage_onehot[s] = (chunk_stage_q == 3'(s));
    end
  end

  assign resume_now   = cut_chunk & |(word_slot_q & chunk_slot_q);
  assign resume       = resume_now | |(word_slot_q & held_slot);
  assign resume_stage = resume_now ? chunk_stage_onehot : held_pick;
  assign stage_pick   = resume ? resume_stage : free_pick;

  // A held stage that leaves the order in the cycle it resumes is queued
  // again, or its remaining rows would never be offered
  always_comb begin
    resume_rows   = resume_now ? cut_rows : 4'd0;
    resume_popped = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (!resume_now && held_pick[s]) begin
        resume_rows   = resume_rows | stage_rows_q[s];
        resume_popped = resume_popped | stage_popped_q[s] | (offer_pop & (offer_stage == 3'(s)));
      end
    end
  end

  assign control_word = active & word_valid_q & word_first_q;
  assign payload_word = active & word_valid_q & ~word_first_q & (mode_q == MODE_CHUNK) & ~word_index_q[6];
  assign trailer_word = active & word_valid_q & ~word_first_q & (mode_q == MODE_CHUNK) & word_index_q[6];
  assign stray_word   = active & word_valid_q & ~word_first_q & (mode_q == MODE_IDLE);
  assign cut_chunk    = control_word & (mode_q == MODE_CHUNK);
  assign header_ok    = word_good_q & word_header_q & word_current_q;
  assign accept       = control_word & header_ok & (|header_match);
  assign reject       = control_word & ~(word_credit_q & ~word_header_q) & ~accept;
  assign trailer_bad  = trailer_word & ((chunk_crc_q ^ CRC_SEED) != word_data_q[31:0]);

  // Credit fields of any good word, also while idle, go to the slots or the early table.
  // While an exchange runs, a credit of that exchange must name this rank at once.
  assign credit_valid   = word_valid_q & word_first_q & word_data_q[F_CRVALID] &
                          (active ? word_credit_q : word_form_q);
  assign credit_current = active & word_current_q;
  assign credit_xchg    = word_data_q[F_XCHG_LO +: XCHG_BITS];
  assign credit_step    = word_data_q[F_CRSTEP_LO +: STEP_BITS];
  assign credit_src     = word_src;
  assign credit_dest    = word_data_q[F_DEST_LO +: RANK_BITS];
  assign credit_count   = word_data_q[F_CRCOUNT_LO +: 4];

  assign header_accept = accept;
  assign header_slot   = header_match;
  assign chunk_done    = trailer_word;
  assign chunk_cut     = cut_chunk;
  assign chunk_slot    = chunk_slot_q;

  a2a_crc32c #(
    .DATA_BITS (LANE_BITS)
  ) u_chunk_crc (
    .crc_in  (chunk_crc_q),
    .data    (word_data_q),
    .crc_out (chunk_crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      mode_q        <= MODE_SINK;
      word_index_q  <= '0;
      chunk_slot_q  <= '0;
      chunk_stage_q <= '0;
      chunk_crc_q   <= CRC_SEED;
      chunk_skip_q  <= '0;
      skipping_q    <= 1'b0;
    end else begin
      if (control_word) begin
        if (accept) begin
          mode_q        <= MODE_CHUNK;
          word_index_q  <= '0;
          chunk_slot_q  <= header_match;
          chunk_stage_q <= 3'(stage_index(stage_pick));
          chunk_crc_q   <= CRC_SEED;
          chunk_skip_q  <= resume_rows;
          skipping_q    <= (resume_rows != 4'd0);
        end else if (word_credit_q && !word_header_q) begin
          mode_q <= MODE_IDLE;
        end else begin
          mode_q <= MODE_SINK;
        end
      end else if (payload_word) begin
        word_index_q <= word_index_q + 7'd1;
        chunk_crc_q  <= chunk_crc_next;
        if (word_index_q[2:0] == 3'd7) begin
          skipping_q <= ({1'b0, word_index_q[5:3]} + 4'd1 < chunk_skip_q);
        end
      end else if (trailer_word) begin
        mode_q <= MODE_IDLE;
      end else if (stray_word) begin
        mode_q <= MODE_SINK;
      end
    end
  end

  function automatic logic [2:0] stage_index(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Lane buffer
  // --------------------------------------------------------------------------
  logic [7:0][LANE_BITS-1:0]      lane_data;
  logic [7:0][BANK_ADDR_BITS-1:0] lane_addr_q;
  logic [7:0]                     lane_full_q;
  logic [7:0]                     lane_write;
  logic [7:0]                     lane_clock;
  logic [2:0]                     drive_lane;
  logic                           rxlane_valid_q;
  logic [BANK_ADDR_BITS-1:0]      rxlane_addr_q;
  logic [LANE_BITS-1:0]           rxlane_data_q;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign lane_write[k] = payload_word & (word_index_q[2:0] == 3'(k)) & ~skipping_q;

    a2a_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_write[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[k])
    );

    logic [LANE_BITS-1:0] data_q;

    always_ff @(posedge lane_clock[k]) begin
      data_q <= word_data_q;
    end

    assign lane_data[k] = data_q;
  end

  // The lane this slice drives on rxlane in the next cycle, formed a cycle early
  logic [2:0] drive_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drive_lane_q <= '0;
    end else begin
      drive_lane_q <= slice_index + phase + 3'd2;
    end
  end

  assign drive_lane = drive_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      lane_full_q    <= '0;
      lane_addr_q    <= '0;
      rxlane_valid_q <= 1'b0;
      rxlane_addr_q  <= '0;
    end else begin
      rxlane_valid_q <= lane_full_q[drive_lane];
      rxlane_addr_q  <= lane_addr_q[drive_lane];
      if (lane_full_q[drive_lane]) begin
        lane_full_q[drive_lane] <= 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        if (lane_write[k]) begin
          lane_full_q[k] <= 1'b1;
          lane_addr_q[k] <= {slice_index[2:1], chunk_stage_q, word_index_q[5:3]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_full_q[drive_lane]) begin
      rxlane_data_q <= lane_data[drive_lane];
    end
  end

  // --------------------------------------------------------------------------
  // Landing stages
  // --------------------------------------------------------------------------
  logic [7:0][CHUNK_BITS-1:0]   stage_chunk_q;
  logic [7:0][3:0]              stage_ready_q;
  logic [7:0][3:0]              stage_offered_q;
  logic [7:0][3:0]              stage_written_q;
  logic [7:0]                   stage_finished_q;
  logic [7:0]                   stage_cut_q;
  logic [7:0]                   stage_release;
  logic [7:0]                   release_pick;

  logic [ROW_DELAY-1:0]                 row_delay_valid_q;
  logic [ROW_DELAY-1:0][STAGE_BITS-1:0] row_delay_stage_q;
  logic                                 row_event;
  logic                                 row_ready;
  logic [STAGE_BITS-1:0]                row_ready_stage;

  // Rows kept from a cut attempt of the same chunk are not landed again. When
  // all 8 were kept, the trailer adds a second offer of row 7, because the
  // first was made without wrow_last.
  assign row_event       = (payload_word & (word_index_q[2:0] == 3'd7) & ~skipping_q) |
                           (trailer_word & chunk_skip_q[3]);
  assign row_ready       = row_delay_valid_q[ROW_DELAY-1];
  assign row_ready_stage = row_delay_stage_q[ROW_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      row_delay_valid_q <= '0;
      row_delay_stage_q <= '0;
    end else begin
      row_delay_valid_q <= {row_delay_valid_q[ROW_DELAY-2:0], row_event};
      row_delay_stage_q <= {row_delay_stage_q[ROW_DELAY-2:0], chunk_stage_q};
    end
  end

  // Offer order follows arrival order
  logic [7:0][STAGE_BITS-1:0] order_q;
  logic [3:0]                 order_head_q;
  logic [3:0]                 order_tail_q;
  logic                       order_any;
  logic                       offer_row;
  logic                       offer_load;
  logic                       finish_now;
  logic [3:0]                 finish_rows;

  // Every stage is compared first, and the head stage picks its result
  logic [7:0] stage_pending;
  logic [7:0] stage_drained;
  logic [7:0] stage_closing;

  // Row 7 waits until the chunk has ended, because only a trailer lets it
  // carry wrow_last. A stage resumed with all 8 rows kept offers its first
  // row 7 at once, and a ninth offer, of row 7 again, closes the chunk.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stage_pending[s] = (stage_offered_q[s] != stage_ready_q[s]) &
                         ((stage_offered_q[s][2:0] != 3'd7) | stage_finished_q[s] | stage_rows_q[s][3]);
      stage_drained[s] = stage_finished_q[s] & (stage_offered_q[s] == stage_rows_q[s]);
      stage_closing[s] = stage_finished_q[s] & ~stage_cut_q[s] &
                         (stage_offered_q[s] + 4'd1 == stage_rows_q[s]);
    end
  end

  assign order_any   = (order_head_q != order_tail_q);
  assign offer_stage = order_q[order_head_q[2:0]];
  assign offer_row   = order_any & stage_pending[offer_stage];
  assign offer_pop   = order_any & stage_drained[offer_stage];

  // The chunk ends at its trailer or is cut by a control word; a cut keeps only its complete rows
  assign finish_now  = trailer_word | cut_chunk;
  assign cut_rows    = skipping_q ? chunk_skip_q : word_index_q[6:3];
  assign finish_rows = trailer_word ? 4'd8 + 4'(chunk_skip_q[3]) : cut_rows;

  always_comb begin
    logic found;
    release_pick = '0;
    found        = 1'b0;
    for (int s = 0; s < 8; s++) begin
      stage_release[s] = stage_busy_q[s] & stage_finished_q[s] & stage_popped_q[s] & ~stage_hold_q[s] &
                         (stage_written_q[s] == stage_rows_q[s]);
      if (stage_release[s] && !found) begin
        release_pick[s] = 1'b1;
        found           = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      stage_busy_q     <= '0;
      stage_slot_q     <= '0;
      stage_chunk_q    <= '0;
      stage_ready_q    <= '0;
      stage_offered_q  <= '0;
      stage_written_q  <= '0;
      stage_rows_q     <= '0;
      stage_finished_q <= '0;
      stage_cut_q      <= '0;
      stage_popped_q   <= '0;
      stage_hold_q     <= '0;
      order_q          <= '0;
      order_head_q     <= '0;
      order_tail_q     <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (release_pick[s]) begin
          stage_busy_q[s] <= 1'b0;
        end
        if (row_ready && row_ready_stage == 3'(s)) begin
          stage_ready_q[s] <= stage_ready_q[s] + 4'd1;
        end
        if (offer_load && offer_stage == 3'(s)) begin
          stage_offered_q[s] <= stage_offered_q[s] + 4'd1;
        end
        if (wdone_valid && wdone_stage == 3'(s)) begin
          stage_written_q[s] <= stage_written_q[s] + 4'd1;
        end
        if (finish_now && chunk_stage_q == 3'(s)) begin
          stage_finished_q[s] <= 1'b1;
          stage_cut_q[s]      <= cut_chunk;
          stage_hold_q[s]     <= cut_chunk;
          stage_rows_q[s]     <= finish_rows;
        end
        if (offer_pop && offer_stage == 3'(s)) begin
          stage_popped_q[s] <= 1'b1;
        end
        // A resumed stage keeps its rows and counts
        if (accept && stage_pick[s]) begin
          stage_finished_q[s] <= 1'b0;
          stage_cut_q[s]      <= 1'b0;
          stage_hold_q[s]     <= 1'b0;
          stage_popped_q[s]   <= 1'b0;
          if (!resume) begin
            stage_busy_q[s]    <= 1'b1;
            stage_slot_q[s]    <= header_match;
            stage_chunk_q[s]   <= word_chunk;
            stage_ready_q[s]   <= '0;
            stage_offered_q[s] <= '0;
            stage_written_q[s] <= '0;
            stage_rows_q[s]    <= '0;
          end
        end
      end
      // A resumed stage that still has its place in the order keeps it
      if (accept && !(resume && !resume_popped)) begin
        order_q[order_tail_q[2:0]] <= stage_index(stage_pick);
        order_tail_q               <= order_tail_q + 4'd1;
      end
      if (offer_pop) begin
        order_head_q <= order_head_q + 4'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < S; i++) begin
      landing_busy[i] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        landing_busy[i] = landing_busy[i] | (stage_busy_q[s] & stage_slot_q[s][i]);
      end
    end
  end

  assign landing_free = |release_pick;

  // --------------------------------------------------------------------------
  // Landing row offer
  // --------------------------------------------------------------------------
  logic                      wrow_valid_q;
  logic [STAGE_BITS-1:0]     wrow_stage_q;
  logic [ROW_INDEX_BITS-1:0] wrow_row_q;
  logic [RANK_BITS-1:0]      wrow_src_q;
  logic [CHUNK_BITS-1:0]     wrow_chunk_q;
  logic [STEP_BITS-1:0]      wrow_step_q;
  logic                      wrow_last_q;
  logic [S-1:0]              offer_slot;
  logic [RANK_BITS-1:0]      offer_src;
  logic [STEP_BITS-1:0]      offer_step;
  logic [ROW_INDEX_BITS-1:0] offer_row_index;

  // A row loads only into an empty offer register, which keeps wrow_ready one gate from its flop.
  // Rows of a port come at most one in eight cycles, and the idle cycle after each costs nothing.
  assign offer_load      = offer_row & ~wrow_valid_q;
  assign offer_slot      = stage_slot_q[offer_stage];
  assign offer_row_index = stage_offered_q[offer_stage][2:0] | {3{stage_offered_q[offer_stage][3]}};

  // The slot fields are picked by the one-hot slot of the stage, without an index
  always_comb begin
    offer_src  = '0;
    offer_step = '0;
    for (int i = 0; i < S; i++) begin
      offer_src  = offer_src | (offer_slot[i] ? slot_src[i] : '0);
      offer_step = offer_step | (offer_slot[i] ? slot_step[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      wrow_valid_q <= 1'b0;
      wrow_stage_q <= '0;
      wrow_row_q   <= '0;
      wrow_src_q   <= '0;
      wrow_chunk_q <= '0;
      wrow_step_q  <= '0;
      wrow_last_q  <= 1'b0;
    end else if (offer_load) begin
      wrow_valid_q <= 1'b1;
      wrow_stage_q <= offer_stage;
      wrow_row_q   <= offer_row_index;
      wrow_src_q   <= offer_src;
      wrow_chunk_q <= stage_chunk_q[offer_stage];
      wrow_step_q  <= offer_step;
      wrow_last_q  <= stage_closing[offer_stage] & (stage_chunk_q[offer_stage] == xchg_chunks - 8'd1);
    end else if (wrow_ready) begin
      wrow_valid_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  logic err_crc_q;
  logic err_protocol_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_crc_q      <= 1'b0;
      err_protocol_q <= 1'b0;
    end else begin
      err_crc_q      <= trailer_bad;
      err_protocol_q <= reject | cut_chunk | stray_word;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign rxlane_valid = rxlane_valid_q;
  assign rxlane_addr  = rxlane_addr_q;
  assign rxlane_data  = rxlane_data_q;
  assign wrow_valid   = wrow_valid_q;
  assign wrow_stage   = wrow_stage_q;
  assign wrow_row     = wrow_row_q;
  assign wrow_src     = wrow_src_q;
  assign wrow_chunk   = wrow_chunk_q;
  assign wrow_step    = wrow_step_q;
  assign wrow_last    = wrow_last_q;
  assign err_crc      = err_crc_q;
  assign err_protocol = err_protocol_q;

endmodule
