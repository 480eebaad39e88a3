// ============================================================================
// a2a_port_slice.sv : one link port and one lane of staging
// ============================================================================

module a2a_port_slice
  import a2a_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // identity and rotation
  input  logic [2:0]                slice_index,
  input  logic [2:0]                phase,

  // link port
  output logic                      link_tx_valid,
  input  logic                      link_tx_ready,
  output logic                      link_tx_first,
  output logic [LANE_BITS-1:0]      link_tx_data,
  input  logic                      link_rx_valid,
  input  logic                      link_rx_first,
  input  logic [LANE_BITS-1:0]      link_rx_data,

  // exchange settings, steady while xchg_active
  input  logic                      xchg_active,
  input  logic [XCHG_BITS-1:0]      xchg_number,
  input  logic [RANK_BITS-1:0]      xchg_rank,
  input  logic [CHUNK_BITS-1:0]     xchg_chunks,

  // step open
  input  logic                      open_valid,
  output logic                      open_ready,
  input  logic [STEP_BITS-1:0]      open_step,
  input  logic [RANK_BITS-1:0]      open_dest,
  input  logic [RANK_BITS-1:0]      open_src,

  // step sent
  output logic                      sent_valid,
  output logic [STEP_BITS-1:0]      sent_step,

  // chunk fetch
  output logic                      fetch_valid,
  input  logic                      fetch_ready,
  output logic [RANK_BITS-1:0]      fetch_dest,
  output logic [CHUNK_BITS-1:0]     fetch_chunk,
  output logic [STAGE_BITS-1:0]     fetch_stage,
  input  logic                      staged_valid,
  input  logic [STAGE_BITS-1:0]     staged_stage,

  // send staging write, row-wide
  input  logic                      rwr_valid,
  input  logic                      rwr_parity,
  input  logic [BANK_ADDR_BITS-1:0] rwr_addr,
  input  logic [LANE_BITS-1:0]      rwr_data,

  // send staging read, rotated
  output logic                      txreq_valid,
  output logic [BANK_ADDR_BITS-1:0] txreq_addr,
  input  logic                      strd_valid,
  input  logic [BANK_ADDR_BITS-1:0] strd_addr,
  output logic [LANE_BITS-1:0]      strd_data,
  input  logic [LANE_BITS-1:0]      txlane_data,

  // landing staging write, rotated
  output logic                      rxlane_valid,
  output logic [BANK_ADDR_BITS-1:0] rxlane_addr,
  output logic [LANE_BITS-1:0]      rxlane_data,
  input  logic                      lwr_valid,
  input  logic [BANK_ADDR_BITS-1:0] lwr_addr,
  input  logic [LANE_BITS-1:0]      lwr_data,

  // landing row ready for memory
  output logic                      wrow_valid,
  input  logic                      wrow_ready,
  output logic [STAGE_BITS-1:0]     wrow_stage,
  output logic [ROW_INDEX_BITS-1:0] wrow_row,
  output logic [RANK_BITS-1:0]      wrow_src,
  output logic [CHUNK_BITS-1:0]     wrow_chunk,
  output logic [STEP_BITS-4:0]      wrow_round,
  output logic                      wrow_last,

  // landing staging read, row-wide
  input  logic                      lrd_valid,
  input  logic                      lrd_parity,
  input  logic [BANK_ADDR_BITS-1:0] lrd_addr,
  output logic [LANE_BITS-1:0]      lrd_data,

  // W beat accepted for a landing row of this port
  input  logic                      wdone_valid,
  input  logic [STAGE_BITS-1:0]     wdone_stage,

  // errors
  output logic                      err_crc,
  output logic                      err_protocol
);

  localparam int S = OPEN_SLOTS;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------
  // Settings and events from the top are registered before any use, because
  // the slice keeps only 15% of the cycle on its inputs.
  logic                      rst_q;
  logic [2:0]                index_q;
  logic [2:0]                phase_in_q;
  logic [2:0]                phase_q;
  logic                      active_q;
  logic [XCHG_BITS-1:0]      number_q;
  logic [RANK_BITS-1:0]      rank_q;
  logic [CHUNK_BITS-1:0]     chunks_q;
  logic                      staged_valid_q;
  logic [STAGE_BITS-1:0]     staged_stage_q;
  logic                      wdone_valid_q;
  logic [STAGE_BITS-1:0]     wdone_stage_q;

  // The reset tree of the slice starts here
  always_ff @(posedge clk_core) begin
    rst_q <= rst_n;
  end

  // The phase pin is registered as it comes, also in reset, and phase_q, two
  // ahead of that register, holds the phase of the current cycle
  always_ff @(posedge clk_core) begin
    phase_in_q <= phase;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      index_q        <= '0;
      phase_q        <= '0;
      active_q       <= 1'b0;
      number_q       <= '0;
      rank_q         <= '0;
      chunks_q       <= '0;
      staged_valid_q <= 1'b0;
      staged_stage_q <= '0;
      wdone_valid_q  <= 1'b0;
      wdone_stage_q  <= '0;
    end else begin
      index_q        <= slice_index;
      phase_q        <= phase_in_q + 3'd2;
      active_q       <= xchg_active;
      number_q       <= xchg_number;
      rank_q         <= xchg_rank;
      chunks_q       <= xchg_chunks;
      staged_valid_q <= staged_valid;
      staged_stage_q <= staged_stage;
      wdone_valid_q  <= wdone_valid;
      wdone_stage_q  <= wdone_stage;
    end
  end

  // --------------------------------------------------------------------------
  // Slots and credits
  // --------------------------------------------------------------------------
  logic                          next_valid;
  logic [STAGE_BITS-1:0]         next_stage;
  logic [STEP_BITS-1:0]          next_step;
  logic [RANK_BITS-1:0]          next_dest;
  logic [CHUNK_BITS-1:0]         next_chunk;
  logic                          next_take;
  logic                          header_credit_valid;
  logic [STEP_BITS-1:0]          header_credit_step;
  logic [3:0]                    header_credit_count;
  logic                          credit_word_valid;
  logic [RANK_BITS-1:0]          credit_word_dest;
  logic [STEP_BITS-1:0]          credit_word_step;
  logic [3:0]                    credit_word_count;
  logic                          credit_word_take;
  logic                          trailer_left;
  logic [STAGE_BITS-1:0]         trailer_stage;

  logic [S-1:0]                  slot_valid;
  logic [S-1:0][STEP_BITS-1:0]   slot_step;
  logic [S-1:0][RANK_BITS-1:0]   slot_src;
  logic [S-1:0][CHUNK_BITS-1:0]  slot_next_chunk;
  logic [S-1:0]                  slot_has_credit;
  logic                          header_accept;
  logic [S-1:0]                  header_slot;
  logic                          chunk_done;
  logic                          chunk_cut;
  logic [S-1:0]                  chunk_slot;
  logic                          credit_valid;
  logic                          credit_current;
  logic [XCHG_BITS-1:0]          credit_xchg;
  logic [STEP_BITS-1:0]          credit_step;
  logic [RANK_BITS-1:0]          credit_src;
  logic [RANK_BITS-1:0]          credit_dest;
  logic [3:0]                    credit_count;
  logic                          landing_free;
  logic [S-1:0]                  landing_busy;

  a2a_slice_slots u_slots (
    .clk                 (clk_core),
    .rst_n               (rst_q),
    .active              (active_q),
    .slice_index         (index_q),
    .xchg_number         (number_q),
    .xchg_rank           (rank_q),
    .xchg_chunks         (chunks_q),
    .open_valid          (open_valid),
    .open_ready          (open_ready),
    .open_step           (open_step),
    .open_dest           (open_dest),
    .open_src            (open_src),
    .sent_valid          (sent_valid),
    .sent_step           (sent_step),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_dest          (fetch_dest),
    .fetch_chunk         (fetch_chunk),
    .fetch_stage         (fetch_stage),
    .staged_valid        (staged_valid_q),
    .staged_stage        (staged_stage_q),
    .next_valid          (next_valid),
    .next_stage          (next_stage),
    .next_step           (next_step),
    .next_dest           (next_dest),
    .next_chunk          (next_chunk),
    .next_take           (next_take),
    .header_credit_valid (header_credit_valid),
    .header_credit_step  (header_credit_step),
    .header_credit_count (header_credit_count),
    .credit_word_valid   (credit_word_valid),
    .credit_word_dest    (credit_word_dest),
    .credit_word_step    (credit_word_step),
    .credit_word_count   (credit_word_count),
    .credit_word_take    (credit_word_take),
    .trailer_left        (trailer_left),
    .trailer_stage       (trailer_stage),
    .slot_valid          (slot_valid),
    .slot_step           (slot_step),
    .slot_src            (slot_src),
    .slot_next_chunk     (slot_next_chunk),
    .slot_has_credit     (slot_has_credit),
    .header_accept       (header_accept),
    .header_slot         (header_slot),
    .chunk_done          (chunk_done),
    .chunk_cut           (chunk_cut),
    .chunk_slot          (chunk_slot),
    .credit_valid        (credit_valid),
    .credit_current      (credit_current),
    .credit_xchg         (credit_xchg),
    .credit_step         (credit_step),
    .credit_src          (credit_src),
    .credit_dest         (credit_dest),
    .credit_count        (credit_count),
    .landing_free        (landing_free),
    .landing_busy        (landing_busy)
  );

  // --------------------------------------------------------------------------
  // Flit builder
  // --------------------------------------------------------------------------
  a2a_slice_tx u_tx (
    .clk                 (clk_core),
    .rst_n               (rst_q),
    .link_rst_n          (rst_n),
    .scan_en             (scan_en),
    .active              (active_q),
    .slice_index         (index_q),
    .phase               (phase_q),
    .xchg_number         (number_q),
    .xchg_rank           (rank_q),
    .link_tx_valid       (link_tx_valid),
    .link_tx_ready       (link_tx_ready),
    .link_tx_first       (link_tx_first),
    .link_tx_data        (link_tx_data),
    .next_valid          (next_valid),
    .next_stage          (next_stage),
    .next_step           (next_step),
    .next_dest           (next_dest),
    .next_chunk          (next_chunk),
    .next_take           (next_take),
    .header_credit_valid (header_credit_valid),
    .header_credit_step  (header_credit_step),
    .header_credit_count (header_credit_count),
    .credit_word_valid   (credit_word_valid),
    .credit_word_dest    (credit_word_dest),
    .credit_word_step    (credit_word_step),
    .credit_word_count   (credit_word_count),
    .credit_word_take    (credit_word_take),
    .trailer_left        (trailer_left),
    .trailer_stage       (trailer_stage),
    .txreq_valid         (txreq_valid),
    .txreq_addr          (txreq_addr),
    .txlane_data         (txlane_data)
  );

  // --------------------------------------------------------------------------
  // Flit parser
  // --------------------------------------------------------------------------
  // The low step bits equal the port number, so only the round leaves the slice
  logic [STEP_BITS-1:0] wrow_step;

  assign wrow_round = wrow_step[STEP_BITS-1:3];

  a2a_slice_rx u_rx (
    .clk             (clk_core),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .active          (active_q),
    .slice_index     (index_q),
    .phase           (phase_q),
    .xchg_number     (number_q),
    .xchg_rank       (rank_q),
    .xchg_chunks     (chunks_q),
    .link_rx_valid   (link_rx_valid),
    .link_rx_first   (link_rx_first),
    .link_rx_data    (link_rx_data),
    .slot_valid      (slot_valid),
    .slot_step       (slot_step),
    .slot_src        (slot_src),
    .slot_next_chunk (slot_next_chunk),
    .slot_has_credit (slot_has_credit),
    .header_accept   (header_accept),
    .header_slot     (header_slot),
    .chunk_done      (chunk_done),
    .chunk_cut       (chunk_cut),
    .chunk_slot      (chunk_slot),
    .credit_valid    (credit_valid),
    .credit_current  (credit_current),
    .credit_xchg     (credit_xchg),
    .credit_step     (credit_step),
    .credit_src      (credit_src),
    .credit_dest     (credit_dest),
    .credit_count    (credit_count),
    .landing_free    (landing_free),
    .landing_busy    (landing_busy),
    .rxlane_valid    (rxlane_valid),
    .rxlane_addr     (rxlane_addr),
    .rxlane_data     (rxlane_data),
    .wrow_valid      (wrow_valid),
    .wrow_ready      (wrow_ready),
    .wrow_stage      (wrow_stage),
    .wrow_row        (wrow_row),
    .wrow_src        (wrow_src),
    .wrow_chunk      (wrow_chunk),
    .wrow_step       (wrow_step),
    .wrow_last       (wrow_last),
    .wdone_valid     (wdone_valid_q),
    .wdone_stage     (wdone_stage_q),
    .err_crc         (err_crc),
    .err_protocol    (err_protocol)
  );

  // --------------------------------------------------------------------------
  // Staging banks
  // --------------------------------------------------------------------------
  a2a_slice_staging u_staging (
    .clk             (clk_core),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .slice_parity    (index_q[0]),
    .phase_parity    (phase_q[0]),
    .rwr_valid       (rwr_valid),
    .rwr_port_parity (rwr_parity),
    .rwr_addr        (rwr_addr),
    .rwr_data        (rwr_data),
    .strd_valid      (strd_valid),
    .strd_addr       (strd_addr),
    .strd_data       (strd_data),
    .lwr_valid       (lwr_valid),
    .lwr_addr        (lwr_addr),
    .lwr_data        (lwr_data),
    .lrd_valid       (lrd_valid),
    .lrd_port_parity (lrd_parity),
    .lrd_addr        (lrd_addr),
    .lrd_data        (lrd_data)
  );

endmodule
