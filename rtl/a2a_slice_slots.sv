// ============================================================================
// a2a_slice_slots.sv : open step slots, credits and send stages
// ============================================================================

module a2a_slice_slots
  import a2a_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   active,
  input  logic [2:0]                             slice_index,
  input  logic [XCHG_BITS-1:0]                   xchg_number,
  input  logic [RANK_BITS-1:0]                   xchg_rank,
  input  logic [CHUNK_BITS-1:0]                  xchg_chunks,

  // step open and sent
  input  logic                                   open_valid,
  output logic                                   open_ready,
  input  logic [STEP_BITS-1:0]                   open_step,
  input  logic [RANK_BITS-1:0]                   open_dest,
  input  logic [RANK_BITS-1:0]                   open_src,
  output logic                                   sent_valid,
  output logic [STEP_BITS-1:0]                   sent_step,

  // chunk fetch
  output logic                                   fetch_valid,
  input  logic                                   fetch_ready,
  output logic [RANK_BITS-1:0]                   fetch_dest,
  output logic [CHUNK_BITS-1:0]                  fetch_chunk,
  output logic [STAGE_BITS-1:0]                  fetch_stage,
  input  logic                                   staged_valid,
  input  logic [STAGE_BITS-1:0]                  staged_stage,

  // builder
  output logic                                   next_valid,
  output logic [STAGE_BITS-1:0]                  next_stage,
  output logic [STEP_BITS-1:0]                   next_step,
  output logic [RANK_BITS-1:0]                   next_dest,
  output logic [CHUNK_BITS-1:0]                  next_chunk,
  input  logic                                   next_take,
  output logic                                   header_credit_valid,
  output logic [STEP_BITS-1:0]                   header_credit_step,
  output logic [3:0]                             header_credit_count,
  output logic                                   credit_word_valid,
  output logic [RANK_BITS-1:0]                   credit_word_dest,
  output logic [STEP_BITS-1:0]                   credit_word_step,
  output logic [3:0]                             credit_word_count,
  input  logic                                   credit_word_take,
  input  logic                                   trailer_left,
  input  logic [STAGE_BITS-1:0]                  trailer_stage,

  // parser
  output logic [OPEN_SLOTS-1:0]                  slot_valid,
  output logic [OPEN_SLOTS-1:0][STEP_BITS-1:0]   slot_step,
  output logic [OPEN_SLOTS-1:0][RANK_BITS-1:0]   slot_src,
  output logic [OPEN_SLOTS-1:0][CHUNK_BITS-1:0]  slot_next_chunk,
  output logic [OPEN_SLOTS-1:0]                  slot_has_credit,
  input  logic                                   header_accept,
  input  logic [OPEN_SLOTS-1:0]                  header_slot,
  input  logic                                   chunk_done,
  input  logic                                   chunk_cut,
  input  logic [OPEN_SLOTS-1:0]                  chunk_slot,
  input  logic                                   credit_valid,
  input  logic                                   credit_current,
  input  logic [XCHG_BITS-1:0]                   credit_xchg,
  input  logic [STEP_BITS-1:0]                   credit_step,
  input  logic [RANK_BITS-1:0]                   credit_src,
  input  logic [RANK_BITS-1:0]                   credit_dest,
  input  logic [3:0]                             credit_count,
  input  logic                                   landing_free,
  input  logic [OPEN_SLOTS-1:0]                  landing_busy
);

  localparam int S           = OPEN_SLOTS;
  localparam int SLOT_BITS   = $clog2(OPEN_SLOTS);
  localparam int EARLY       = 32;
  localparam int UNCOVERED   = 6;
  localparam int PAIRS       = S * (S - 1) / 2;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Index of the pair i < j in the age triangle
  function automatic int pair(input int i, input int j);
    return i * S - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Pick the oldest requester; order[pair(i, j)] is 1 when slot i opened before slot j
  function automatic logic [S-1:0] oldest(input logic [S-1:0]     request,
                                          input logic [PAIRS-1:0] order);
    logic [S-1:0] grant;
    for (int i = 0; i < S; i++) begin
      grant[i] = request[i];
      for (int j = 0; j < S; j++) begin
        if (j > i && request[j] && !order[pair(i, j)]) begin
          grant[i] = 1'b0;
        end
        if (j < i && request[j] && order[pair(j, i)]) begin
          grant[i] = 1'b0;
        end
      end
    end
    return grant;
  endfunction

  function automatic logic [3:0] select4(input logic [S-1:0]      onehot,
                                         input logic [S-1:0][3:0] values);
    logic [3:0] value;
    value = '0;
    for (int i = 0; i < S; i++) begin
      value = value | (onehot[i] ? values[i] : 4'd0);
    end
    return value;
  endfunction

  function automatic logic at_least_two(input logic [S-1:0] request);
    logic seen;
    logic two;
    seen = 1'b0;
    two  = 1'b0;
    for (int i = 0; i < S; i++) begin
      two  = two | (seen & request[i]);
      seen = seen | request[i];
    end
    return two;
  endfunction

  function automatic logic [S-1:0] lowest(input logic [S-1:0] request);
    logic [S-1:0] grant;
    logic         found;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < S; i++) begin
      if (request[i] && !found) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_index(input logic [S-1:0] onehot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < S; i++) begin
      if (onehot[i]) begin
        index = index | SLOT_BITS'(i);
      end
    end
    return index;
  endfunction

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

  function automatic logic [7:0] lowest8(input logic [7:0] request);
    logic [7:0] grant;
    logic       found;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (request[i] && !found) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
    return grant;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // slots
  logic [S-1:0]                  valid_q;
  logic [S-1:0][STEP_BITS-1:0]   step_q;
  logic [S-1:0][RANK_BITS-1:0]   dest_q;
  logic [S-1:0][RANK_BITS-1:0]   src_q;
  logic [PAIRS-1:0]              before_q;
  logic [S-1:0][CHUNK_BITS-1:0]  fetch_next_q;
  logic [S-1:0][3:0]             credits_q;
  logic [S-1:0][4:0]             balance_q;
  logic [S-1:0]                  send_done_q;
  logic [S-1:0]                  sent_pending_q;
  logic [S-1:0][CHUNK_BITS-1:0]  grant_left_q;
  logic [S-1:0][3:0]             owed_q;
  logic [S-1:0][3:0]             outstanding_q;
  logic [S-1:0][CHUNK_BITS-1:0]  receive_next_q;

  // send stages
  logic [7:0]                    stage_busy_q;
  logic [7:0]                    stage_staged_q;
  logic [7:0]                    stage_queued_q;
  logic [7:0]                    stage_head_q;
  logic [7:0]                    stage_last_q;
  logic [7:0][S-1:0]             stage_slot_q;
  logic [7:0][CHUNK_BITS-1:0]    stage_chunk_q;

  // early credits
  logic [EARLY-1:0]              early_valid_q;
  logic [EARLY-1:0][XCHG_BITS-1:0] early_xchg_q;
  logic [EARLY-1:0][3:0]         early_count_q;
  logic [1:0][RANK_BITS-1:0]     early_dest_q;
  logic                          early_rank_ok_q;

  // shared counters and pipelines
  logic [4:0]                    pool_free_q;
  logic [2:0]                    uncovered_total_q;
  logic [S-1:0]                  fetch_mask_q;
  logic                          fetch_go_q;
  logic [S-1:0]                  fetch_slot_q;
  logic [1:0]                    fetch_wait_q;
  logic [S-1:0]                  pick_mask_q;
  logic                          pick_hold_q;
  logic [S-1:0]                  due_q;
  logic                          ready_after_take_q;
  logic                          ready_after_none_q;
  logic                          open_ready_now;
  logic                          fetch_valid_q;
  logic [RANK_BITS-1:0]          fetch_dest_q;
  logic [CHUNK_BITS-1:0]         fetch_chunk_q;
  logic [STAGE_BITS-1:0]         fetch_stage_q;
  logic                          next_valid_q;
  logic [STAGE_BITS-1:0]         next_stage_q;
  logic [STEP_BITS-1:0]          next_step_q;
  logic [RANK_BITS-1:0]          next_dest_q;
  logic [CHUNK_BITS-1:0]         next_chunk_q;
  logic                          sent_valid_q;
  logic [STEP_BITS-1:0]          sent_step_q;

  // --------------------------------------------------------------------------
  // Step open
  // --------------------------------------------------------------------------
  logic                  open_accept;
  logic [S-1:0]          open_slot;
  logic [4:0]            open_entry;
  logic [3:0]            open_credits;
  logic [4:0]            credit_entry;
  logic                  credit_port_ok;
  logic [S-1:0]          credit_lookup;
  logic [S-1:0]          credit_select;
  logic [S-1:0]          credit_match;
  logic                  credit_late_open;
  logic                  credit_to_slot;
  logic                  credit_to_table;
  logic                  credit_bypass;

  // The open request is registered first and opens its slot in the next cycle
  logic                  open_hold_q;
  logic [STEP_BITS-1:0]  open_step_q;
  logic [RANK_BITS-1:0]  open_dest_q;
  logic [RANK_BITS-1:0]  open_src_q;

  // The reset, the exchange and the ready fold into one term of registers, so open_valid meets one gate
  logic open_taken;

  assign open_ready_now = open_hold_q ? ready_after_take_q : ready_after_none_q;
  assign open_taken     = rst_n & active & open_ready_now;

  always_ff @(posedge clk) begin
    open_hold_q <= open_valid & open_taken;
  end

  // The fields load in every cycle because they are read only in the cycle after a capture
  always_ff @(posedge clk) begin
    open_step_q <= open_step;
    open_dest_q <= open_dest;
    open_src_q  <= open_src;
  end

  assign open_accept = open_hold_q;
  assign open_slot   = lowest(~valid_q);
  assign open_entry  = {xchg_number[0], open_step_q[6:3]};

  // Credits are looked up in one cycle and applied in the next
  logic                  credit_valid_q;
  logic [XCHG_BITS-1:0]  credit_xchg_q;
  logic [3:0]            credit_group_q;
  logic [3:0]            credit_count_q;
  logic [RANK_BITS-1:0]  credit_dest_q;
  logic [S-1:0]          credit_lookup_q;
  logic                  credit_port_ok_q;
  logic                  credit_same_q;
  logic                  credit_late_q;
  logic [S-1:0]          opened_slot_q;
  logic                  credit_port_ok_now;
  logic                  credit_late_now;

  always_comb begin
    for (int i = 0; i < S; i++) begin
      credit_lookup[i] = credit_valid & credit_current & valid_q[i] &
                         (step_q[i] == credit_step) & (dest_q[i] == credit_src) &
                         (credit_count != 4'd0);
    end
  end

  assign credit_entry       = {credit_xchg_q[0], credit_group_q};
  assign credit_port_ok_now = (credit_step[2:0] == slice_index) & (credit_count != 4'd0);
  assign credit_port_ok     = credit_port_ok_q;

  // A slot that opens while its credit is looked up is matched in the next cycle, and a slot that opens then never takes a stale match
  assign credit_late_now  = credit_valid & credit_current & ~|credit_lookup & credit_port_ok_now &
                            open_accept & ({credit_xchg[0], credit_step[6:3]} == open_entry) &
                            (credit_xchg == xchg_number) & (credit_src == open_dest_q);
  assign credit_late_open = credit_late_q;

  assign credit_select   = credit_lookup_q | (credit_late_open ? opened_slot_q : '0);
  assign credit_match    = credit_select & ~(open_accept ? open_slot : '0);
  assign credit_to_slot  = |credit_match;
  assign credit_to_table = credit_valid_q & ~credit_to_slot & credit_port_ok;

  // A credit that reaches the table in the cycle its step opens is handed to the new slot, because the table read and write meet in that cycle
  assign credit_bypass = credit_to_table & open_accept & (credit_entry == open_entry) & credit_same_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid_q   <= 1'b0;
      credit_xchg_q    <= '0;
      credit_group_q   <= '0;
      credit_count_q   <= '0;
      credit_dest_q    <= '0;
      credit_lookup_q  <= '0;
      credit_port_ok_q <= 1'b0;
      credit_same_q    <= 1'b0;
      credit_late_q    <= 1'b0;
      opened_slot_q    <= '0;
    end else begin
      credit_valid_q   <= credit_valid;
      credit_xchg_q    <= credit_xchg;
      credit_group_q   <= credit_step[6:3];
      credit_count_q   <= credit_count;
      credit_dest_q    <= credit_dest;
      credit_lookup_q  <= credit_lookup;
      credit_port_ok_q <= credit_port_ok_now;
      credit_same_q    <= (credit_xchg == xchg_number);
      credit_late_q    <= credit_late_now;
      opened_slot_q    <= open_slot;
    end
  end

  // The rank check gates the count, which settles before the exchange compare
  always_comb begin
    open_credits = '0;
    if (early_valid_q[open_entry] && early_xchg_q[open_entry] == xchg_number) begin
      open_credits = early_count_q[open_entry] & {4{early_rank_ok_q}};
    end
    if (credit_bypass) begin
      open_credits = open_credits + credit_count_q;
    end
  end

  // --------------------------------------------------------------------------
  // Builder pick
  // --------------------------------------------------------------------------
  logic [S-1:0] head_staged;
  logic [S-1:0] credit_ready;
  logic         pick_now;
  logic [S-1:0] pick_slot;
  logic [7:0]   pick_stage;
  logic [7:0]   pick_follow;
  logic [2:0]   pick_stage_index;
  logic [CHUNK_BITS-1:0] pick_chunk;

  always_comb begin
    for (int i = 0; i < S; i++) begin
      credit_ready[i] = (credits_q[i] != 4'd0);
      head_staged[i]  = 1'b0;
      for (int s = 0; s < 8; s++) begin
        head_staged[i] = head_staged[i] |
                         (stage_queued_q[s] & stage_head_q[s] & stage_slot_q[s][i] &
                          (stage_staged_q[s] | (staged_valid & (staged_stage == 3'(s)))));
      end
    end
  end

  assign pick_now  = active & ~next_valid_q & ~pick_hold_q & (|pick_mask_q);
  assign pick_slot = oldest(pick_mask_q, before_q);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pick_stage[s] = stage_queued_q[s] & stage_head_q[s] & |(stage_slot_q[s] & pick_slot);
    end
  end

  assign pick_stage_index = stage_index(pick_stage);

  // The chunk is picked by the one-hot stage, without an index
  always_comb begin
    pick_chunk = '0;
    for (int s = 0; s < 8; s++) begin
      pick_chunk = pick_chunk | (pick_stage[s] ? stage_chunk_q[s] : '0);
    end
  end

  // The next chunk of the picked slot becomes its head one cycle after the pick
  logic                  picked_q;
  logic [S-1:0]          picked_slot_q;
  logic [CHUNK_BITS-1:0] picked_chunk_q;
  logic [CHUNK_BITS-1:0] picked_follow;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      picked_q       <= 1'b0;
      picked_slot_q  <= '0;
      picked_chunk_q <= '0;
    end else begin
      picked_q       <= pick_now;
      picked_slot_q  <= pick_slot;
      picked_chunk_q <= pick_chunk;
    end
  end

  assign picked_follow = picked_chunk_q + 8'd1;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pick_follow[s] = picked_q & stage_queued_q[s] & |(stage_slot_q[s] & picked_slot_q) &
                       (stage_chunk_q[s] == picked_follow);
    end
  end

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------
  // A fetch is chosen in one cycle and applied in the next. The next choice
  // waits until the uncovered total has seen the applied one.
  logic [S-1:0] fetch_candidate;
  logic         fetch_now;
  logic [S-1:0] fetch_slot;
  logic [SLOT_BITS-1:0] fetch_slot_index;
  logic [7:0]   fetch_free_stage;
  logic         fetch_head;
  logic         fetch_stage_free;
  logic [2:0]   uncovered_sum;

  always_comb begin
    uncovered_sum = '0;
    for (int i = 0; i < S; i++) begin
      fetch_candidate[i] = valid_q[i] & (fetch_next_q[i] != xchg_chunks) &
                           (~balance_q[i][4] & (balance_q[i] != '0) | (uncovered_total_q < 3'(UNCOVERED)));
      if (valid_q[i] && balance_q[i][4]) begin
        uncovered_sum = uncovered_sum - balance_q[i][2:0];
      end
    end
  end

  assign fetch_free_stage = lowest8(~stage_busy_q);
  assign fetch_stage_free = ~&stage_busy_q;
  assign fetch_now        = active & ~fetch_valid_q & ~fetch_go_q & ~|fetch_wait_q & fetch_stage_free & (|fetch_mask_q);
  assign fetch_slot       = fetch_slot_q;
  assign fetch_slot_index = slot_index(fetch_slot_q);

  // The new stage heads its slot when no queued stage of the slot remains after this cycle's pick
  always_comb begin
    fetch_head = 1'b1;
    for (int s = 0; s < 8; s++) begin
      if (stage_queued_q[s] && |(stage_slot_q[s] & fetch_slot_q) && !(pick_now && pick_stage[s])) begin
        fetch_head = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit grant and return
  // --------------------------------------------------------------------------
  logic [S-1:0] grant_need;
  logic         grant_now;
  logic [S-1:0] grant_slot;
  logic [S-1:0] due_now;
  logic [S-1:0] word_slot;
  logic [SLOT_BITS-1:0] word_slot_index;
  logic [S-1:0] header_match;
  logic [S-1:0] header_next;
  logic [S-1:0][S-1:0] header_pair;
  logic [S-1:0] header_slot_pick;
  logic [SLOT_BITS-1:0] header_slot_index;

  // Only the lowest step still short of credits can hold fewer than three,
  // and only while the pool is empty, so a chunk that is already credited
  // always frees the pool chunk that completes its word
  always_comb begin
    for (int i = 0; i < S; i++) begin
      grant_need[i] = valid_q[i] & (grant_left_q[i] != '0);
      due_now[i]    = valid_q[i] & (owed_q[i] != 4'd0) & ((owed_q[i] >= 4'd3) | (grant_left_q[i] == '0));
      header_match[i] = valid_q[i] & (owed_q[i] != 4'd0) & header_next[i];
    end
  end

  assign grant_now  = active & ~pool_free_q[4] & (pool_free_q != 5'd0) & (|grant_need);
  assign grant_slot = oldest(grant_need, before_q);

  logic [S-1:0] word_slot_q;
  logic         word_valid_q;

  // The credit word's slot is chosen a cycle ahead; its count is read when the word is built
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      word_valid_q <= 1'b0;
      word_slot_q  <= '0;
    end else begin
      word_valid_q <= |(due_q & valid_q & ~return_slot);
      word_slot_q  <= lowest(due_q & valid_q & ~return_slot);
    end
  end

  assign word_slot       = word_slot_q;
  assign word_slot_index = slot_index(word_slot);
  assign credit_word_valid = active & word_valid_q;
  assign credit_word_dest  = src_q[word_slot_index];
  assign credit_word_step  = step_q[word_slot_index];
  assign credit_word_count = owed_q[word_slot_index];

  // The header's credit slot is chosen a cycle ahead, against the destination
  // that the builder's chunk has in the next cycle, so a chunk can be taken in
  // the first cycle it is offered. Every source is compared with every
  // destination beside the pick, which then only selects a row.
  logic [S-1:0] header_slot_q;
  logic         header_found_q;

  always_comb begin
    for (int i = 0; i < S; i++) begin
      header_next[i] = (src_q[i] == next_dest_q);
      for (int j = 0; j < S; j++) begin
        header_pair[i][j] = (src_q[i] == dest_q[j]);
      end
      if (pick_now) begin
        header_next[i] = |(header_pair[i] & pick_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      header_slot_q  <= '0;
      header_found_q <= 1'b0;
    end else begin
      header_slot_q  <= lowest(header_match & ~return_slot);
      header_found_q <= |(header_match & ~return_slot);
    end
  end

  assign header_slot_pick    = header_slot_q;
  assign header_slot_index   = slot_index(header_slot_q);
  assign header_credit_valid = next_valid_q & header_found_q;
  assign header_credit_step  = step_q[header_slot_index];
  assign header_credit_count = owed_q[header_slot_index];

  // --------------------------------------------------------------------------
  // Slot release and sent report
  // --------------------------------------------------------------------------
  logic [S-1:0] release_now;
  logic [S-1:0] sent_pick;
  logic [S-1:0] trailer_slot;
  logic         trailer_last;

  always_comb begin
    for (int i = 0; i < S; i++) begin
      release_now[i] = valid_q[i] & send_done_q[i] & ~sent_pending_q[i] &
                       (receive_next_q[i] == xchg_chunks) & (owed_q[i] == 4'd0) & ~landing_busy[i];
    end
  end

  assign sent_pick    = lowest(sent_pending_q);
  assign trailer_slot = stage_slot_q[trailer_stage];
  assign trailer_last = trailer_left & stage_busy_q[trailer_stage] & stage_last_q[trailer_stage];

  // --------------------------------------------------------------------------
  // Slot next state
  // --------------------------------------------------------------------------
  logic [S-1:0]                  valid_d;
  logic [PAIRS-1:0]              before_d;
  logic [S-1:0][CHUNK_BITS-1:0]  fetch_next_d;
  logic [S-1:0][3:0]             credits_d;
  logic [S-1:0][4:0]             balance_d;
  logic [S-1:0]                  send_done_d;
  logic [S-1:0]                  sent_pending_d;
  logic [S-1:0][CHUNK_BITS-1:0]  grant_left_d;
  logic [S-1:0][3:0]             owed_d;
  logic [S-1:0][3:0]             outstanding_d;
  logic [S-1:0][CHUNK_BITS-1:0]  receive_next_d;
  logic [4:0]                    pool_free_d;

  // A credit and a fetch each reach one slot a cycle, and their sums are formed once.
  // The sums take the credit's slot before the mask of a slot that opens now,
  // whose counts the open overwrites, so that the open pick stays off the adders.
  logic [3:0] match_credits;
  logic [4:0] match_balance;
  logic [4:0] fetch_balance;
  logic       fetch_matched;
  logic [3:0] credit_credits;
  logic [4:0] credit_balance;
  logic [4:0] credit_adjust;
  logic [S-1:0] return_slot;
  logic [3:0] return_outstanding;
  logic [3:0] word_outstanding;
  logic [3:0] header_outstanding;

  always_comb begin
    match_credits = '0;
    match_balance = '0;
    fetch_balance = '0;
    for (int i = 0; i < S; i++) begin
      return_slot[i] = (credit_word_take & word_slot[i]) |
                       (next_take & header_credit_valid & header_slot_pick[i]);
      if (credit_select[i]) begin
        match_credits = match_credits | credits_q[i];
        match_balance = match_balance | balance_q[i];
      end
      if (fetch_slot_q[i]) begin
        fetch_balance = fetch_balance | balance_q[i];
      end
    end
    fetch_matched = fetch_go_q & |(fetch_slot_q & credit_select);
    word_outstanding   = select4(word_slot_q, outstanding_q) + select4(word_slot_q, owed_q);
    header_outstanding = select4(header_slot_q, outstanding_q) + select4(header_slot_q, owed_q);
    return_outstanding = credit_word_take ? word_outstanding : header_outstanding;
    credit_credits = match_credits + credit_count_q;
    credit_adjust  = 5'(credit_count_q) - 5'(fetch_matched);
    credit_balance = match_balance + credit_adjust;
    fetch_balance  = fetch_balance - 5'd1;
  end

  always_comb begin
    valid_d           = valid_q;
    before_d          = before_q;
    fetch_next_d      = fetch_next_q;
    credits_d         = credits_q;
    balance_d         = balance_q;
    send_done_d       = send_done_q;
    sent_pending_d    = sent_pending_q;
    grant_left_d      = grant_left_q;
    owed_d            = owed_q;
    outstanding_d     = outstanding_q;
    receive_next_d    = receive_next_q;
    pool_free_d       = pool_free_q;

    for (int i = 0; i < S; i++) begin

      // credits arriving
      if (credit_match[i]) begin
        credits_d[i] = credit_credits;
        balance_d[i] = credit_balance;
      end

      // chunk picked by the builder
      if (pick_now && pick_slot[i]) begin
        credits_d[i] = credits_d[i] - 4'd1;
      end

      // chunk fetched; a negative balance counts chunks that no credit covers yet
      if (fetch_go_q && fetch_slot_q[i]) begin
        fetch_next_d[i] = fetch_next_q[i] + 8'd1;
        if (!credit_match[i]) begin
          balance_d[i] = fetch_balance;
        end
      end

      // last trailer left
      if (trailer_last && trailer_slot[i]) begin
        send_done_d[i]    = 1'b1;
        sent_pending_d[i] = 1'b1;
      end
      if (sent_pick[i]) begin
        sent_pending_d[i] = 1'b0;
      end

      // credits granted and returned
      if (grant_now && grant_slot[i]) begin
        grant_left_d[i] = grant_left_q[i] - 8'd1;
      end
      // a returned word carries every credit owed to its slot
      owed_d[i] = (return_slot[i] ? 4'd0 : owed_q[i]) + ((grant_now && grant_slot[i]) ? 4'd1 : 4'd0);
      outstanding_d[i] = (return_slot[i] ? return_outstanding : outstanding_q[i]) -
                         ((header_accept && header_slot[i]) ? 4'd1 : 4'd0) +
                         ((chunk_cut && chunk_slot[i]) ? 4'd1 : 4'd0);

      // chunk landed and checked
      if (chunk_done && chunk_slot[i]) begin
        receive_next_d[i] = receive_next_q[i] + 8'd1;
      end

      // slot released
      if (release_now[i]) begin
        valid_d[i] = 1'b0;
      end

      // step opened
      if (open_accept && open_slot[i]) begin
        valid_d[i]        = 1'b1;
        fetch_next_d[i]   = '0;
        credits_d[i]      = open_credits;
        balance_d[i]      = 5'(open_credits);
        send_done_d[i]    = (xchg_chunks == '0);
        sent_pending_d[i] = (xchg_chunks == '0);
        grant_left_d[i]   = xchg_chunks;
        owed_d[i]         = '0;
        outstanding_d[i]  = '0;
        receive_next_d[i] = '0;
      end
    end

    // age order
    if (open_accept) begin
      for (int i = 0; i < S; i++) begin
        for (int j = i + 1; j < S; j++) begin
          if (open_slot[i]) begin
            before_d[pair(i, j)] = 1'b0;
          end else if (open_slot[j]) begin
            before_d[pair(i, j)] = 1'b1;
          end
        end
      end
    end

    // landing pool; the credit that a cut returns is covered by the cut
    // stage, which waits for the same chunk sent again
    pool_free_d = pool_free_q + (landing_free ? 5'd1 : 5'd0) - (grant_now ? 5'd1 : 5'd0);
  end

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      valid_q           <= '0;
      send_done_q       <= '0;
      sent_pending_q    <= '0;
      uncovered_total_q <= '0;
      pool_free_q       <= 5'(STAGE_CHUNKS);
      fetch_mask_q      <= '0;
      fetch_go_q        <= 1'b0;
      fetch_slot_q      <= '0;
      fetch_wait_q      <= '0;
      pick_mask_q       <= '0;
      pick_hold_q       <= 1'b0;
      due_q             <= '0;
    end else begin
      valid_q           <= valid_d;
      send_done_q       <= send_done_d;
      sent_pending_q    <= sent_pending_d;
      uncovered_total_q <= uncovered_sum;
      pool_free_q       <= pool_free_d;
      fetch_mask_q      <= fetch_candidate;
      fetch_go_q        <= fetch_now;
      fetch_slot_q      <= oldest(fetch_mask_q, before_q);
      fetch_wait_q      <= {fetch_wait_q[0], fetch_go_q};
      pick_mask_q       <= valid_q & head_staged & credit_ready;
      pick_hold_q       <= pick_now;
      due_q             <= due_now & ~return_slot;
    end
  end

  // Ready is kept for both outcomes of the offer, and the capture flop picks
  // one, so that open_valid meets only that flop
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      ready_after_take_q <= 1'b0;
      ready_after_none_q <= 1'b0;
    end else begin
      ready_after_take_q <= at_least_two(~valid_d);
      ready_after_none_q <= ~&valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q         <= '0;
      dest_q         <= '0;
      src_q          <= '0;
      before_q       <= '0;
      fetch_next_q   <= '0;
      credits_q      <= '0;
      balance_q      <= '0;
      grant_left_q   <= '0;
      owed_q         <= '0;
      outstanding_q  <= '0;
      receive_next_q <= '0;
    end else begin
      before_q       <= before_d;
      fetch_next_q   <= fetch_next_d;
      credits_q      <= credits_d;
      balance_q      <= balance_d;
      grant_left_q   <= grant_left_d;
      owed_q         <= owed_d;
      outstanding_q  <= outstanding_d;
      receive_next_q <= receive_next_d;
      for (int i = 0; i < S; i++) begin
        if (open_accept && open_slot[i]) begin
          step_q[i] <= open_step_q;
          dest_q[i] <= open_dest_q;
          src_q[i]  <= open_src_q;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Send stages
  // --------------------------------------------------------------------------
  // Each slot compares its next fetch with the last chunk index, and the
  // fetch pick only selects the result
  logic [CHUNK_BITS-1:0] last_chunk_q;
  logic [S-1:0]          fetch_last;

  always_ff @(posedge clk) begin
    last_chunk_q <= xchg_chunks - 8'd1;
  end

  always_comb begin
    for (int i = 0; i < S; i++) begin
      fetch_last[i] = (fetch_next_q[i] == last_chunk_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      stage_busy_q   <= '0;
      stage_staged_q <= '0;
      stage_queued_q <= '0;
      stage_head_q   <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (staged_valid && staged_stage == 3'(s)) begin
          stage_staged_q[s] <= 1'b1;
        end
        if (pick_now && pick_stage[s]) begin
          stage_queued_q[s] <= 1'b0;
          stage_head_q[s]   <= 1'b0;
        end
        if (pick_follow[s]) begin
          stage_head_q[s] <= 1'b1;
        end
        if (trailer_left && trailer_stage == 3'(s)) begin
          stage_busy_q[s] <= 1'b0;
        end
        if (fetch_go_q && fetch_free_stage[s]) begin
          stage_busy_q[s]   <= 1'b1;
          stage_staged_q[s] <= 1'b0;
          stage_queued_q[s] <= 1'b1;
          stage_head_q[s]   <= fetch_head;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_last_q  <= '0;
      stage_slot_q  <= '0;
      stage_chunk_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (fetch_go_q && fetch_free_stage[s]) begin
          stage_last_q[s]  <= |(fetch_slot_q & fetch_last);
          stage_slot_q[s]  <= fetch_slot;
          stage_chunk_q[s] <= fetch_next_q[fetch_slot_index];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Early credits
  // --------------------------------------------------------------------------
  // Every entry of one parity holds credits for the same dest, which is kept
  // once for the parity. A credit with another dest drops the parity's other
  // entries, and the dest is judged against the rank of the exchange that
  // opens the step.
  logic                          credit_seen;
  logic                          credit_dest_new;
  logic [1:0][RANK_BITS-1:0]     early_dest_d;

  assign credit_seen     = credit_valid_q & credit_port_ok;
  assign credit_dest_new = credit_seen & (credit_dest_q != early_dest_q[credit_xchg_q[0]]);

  always_comb begin
    early_dest_d = early_dest_q;
    if (credit_seen) begin
      early_dest_d[credit_xchg_q[0]] = credit_dest_q;
    end
  end

  // Kept across exchanges and cleared only by reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid_q   <= '0;
      early_xchg_q    <= '0;
      early_count_q   <= '0;
      early_dest_q    <= '0;
      early_rank_ok_q <= 1'b0;
    end else begin
      early_dest_q    <= early_dest_d;
      early_rank_ok_q <= (early_dest_d[xchg_number[0]] == xchg_rank);
      if (credit_dest_new) begin
        for (int e = 0; e < EARLY; e++) begin
          if (e / 16 == 32'(credit_xchg_q[0])) begin
            early_valid_q[e] <= 1'b0;
          end
        end
      end
      if (open_accept) begin
        early_valid_q[open_entry] <= 1'b0;
      end
      if (credit_to_table && !credit_bypass) begin
        early_valid_q[credit_entry] <= 1'b1;
        early_xchg_q[credit_entry]  <= credit_xchg_q;
        if (early_valid_q[credit_entry] && early_xchg_q[credit_entry] == credit_xchg_q && !credit_dest_new) begin
          early_count_q[credit_entry] <= early_count_q[credit_entry] + credit_count_q;
        end else begin
          early_count_q[credit_entry] <= credit_count_q;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fetch request, builder choice and sent report
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      fetch_valid_q <= 1'b0;
      next_valid_q  <= 1'b0;
      sent_valid_q  <= 1'b0;
    end else begin
      if (fetch_go_q) begin
        fetch_valid_q <= 1'b1;
      end else if (fetch_ready) begin
        fetch_valid_q <= 1'b0;
      end
      if (pick_now) begin
        next_valid_q <= 1'b1;
      end else if (next_take) begin
        next_valid_q <= 1'b0;
      end
      sent_valid_q <= |sent_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_dest_q  <= '0;
      fetch_chunk_q <= '0;
      fetch_stage_q <= '0;
      next_stage_q  <= '0;
      next_step_q   <= '0;
      next_dest_q   <= '0;
      next_chunk_q  <= '0;
      sent_step_q   <= '0;
    end else begin
      if (fetch_go_q) begin
        fetch_dest_q  <= dest_q[fetch_slot_index];
        fetch_chunk_q <= fetch_next_q[fetch_slot_index];
        fetch_stage_q <= stage_index(fetch_free_stage);
      end
      if (pick_now) begin
        next_stage_q <= pick_stage_index;
        next_step_q  <= step_q[slot_index(pick_slot)];
        next_dest_q  <= dest_q[slot_index(pick_slot)];
        next_chunk_q <= pick_chunk;
      end
      if (|sent_pending_q) begin
        sent_step_q <= step_q[slot_index(sent_pick)];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign open_ready  = open_ready_now;
  assign sent_valid  = sent_valid_q;
  assign sent_step   = sent_step_q;
  assign fetch_valid = fetch_valid_q;
  assign fetch_dest  = fetch_dest_q;
  assign fetch_chunk = fetch_chunk_q;
  assign fetch_stage = fetch_stage_q;
  assign next_valid  = next_valid_q;
  assign next_stage  = next_stage_q;
  assign next_step   = next_step_q;
  assign next_dest   = next_dest_q;
  assign next_chunk  = next_chunk_q;

  assign slot_valid  = valid_q;
  assign slot_step   = step_q;
  assign slot_src    = src_q;
  assign slot_next_chunk = receive_next_q;

  always_comb begin
    for (int i = 0; i < S; i++) begin
      slot_has_credit[i] = (outstanding_q[i] != 4'd0);
    end
  end

endmodule
