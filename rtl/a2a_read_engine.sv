// ============================================================================
// a2a_read_engine.sv : chunk fetches, AXI reads and send staging writes
// ============================================================================

module a2a_read_engine
  import a2a_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  active,
  input  logic [40:0]                           send_base,
  input  logic [24:0]                           send_stride,

  // chunk fetch
  input  logic [PORTS-1:0]                      fetch_valid,
  output logic [PORTS-1:0]                      fetch_ready,
  input  logic [PORTS-1:0][RANK_BITS-1:0]       fetch_dest,
  input  logic [PORTS-1:0][CHUNK_BITS-1:0]      fetch_chunk,
  input  logic [PORTS-1:0][STAGE_BITS-1:0]      fetch_stage,
  output logic [PORTS-1:0]                      staged_valid,
  output logic [PORTS-1:0][STAGE_BITS-1:0]      staged_stage,

  // read address, loaded by the tracker
  output logic                                  ar_request,
  output logic [40:0]                           ar_row,
  input  logic                                  ar_taken,

  // read data
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [ROW_BITS-1:0]                   axi_rdata,
  input  logic [1:0]                            axi_rresp,
  input  logic [9:0]                            read_owed,
  output logic                                  read_accepted,

  // send staging write
  output logic [PORTS-1:0]                      rwr_valid,
  output logic [PORTS-1:0][2:0]                 rwr_port,
  output logic [PORTS-1:0][BANK_ADDR_BITS-1:0]  rwr_addr,
  output logic [ROW_BITS-1:0]                   rwr_data,

  output logic                                  memory_error,
  output logic                                  progress
);

  // Even and odd ports are handled as two parities. Port k is pair k/2 of
  // parity k mod 2. Each parity holds a fetch whose rows are being read and
  // a next fetch whose first row address is being built.
  localparam int PAIRS        = PORTS / 2;
  localparam int PARITY_DEPTH = 512;
  localparam int CHUNK_DEPTH  = 32;
  localparam int STAGED_DELAY = 4;

  function automatic logic [PAIRS-1:0] round_robin(logic [PAIRS-1:0] requests, logic [1:0] last);
    logic [PAIRS-1:0] grant;
    logic [1:0]       index;
    grant = '0;
    for (int offset = PAIRS; offset >= 1; offset--) begin
      index = last + 2'(offset);
      if (requests[index]) begin
        grant        = '0;
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(logic [PAIRS-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (one_hot[pair]) begin
        index = 2'(pair);
      end
    end
    return index;
  endfunction

  logic [1:0]        current_valid;
  logic [1:0][40:0]  current_row_address;
  logic [1:0][2:0]   current_row;
  logic [1:0]        row_taken;
  logic [1:0][4:0]   chunk_head;
  logic [1:0]        chunk_pop;
  logic              ar_parity;

  for (genvar parity = 0; parity < 2; parity++) begin : g_fetch
    logic [PAIRS-1:0] requests;
    logic [PAIRS-1:0] ready_pairs;
    logic [PAIRS-1:0] taken_pairs;
    logic [PAIRS-1:0] grant;
    logic [1:0]       last_grant;
    logic             may_grant;
    logic             captured;
    logic [2:0]       captured_port;
    logic             chunks_full;
    logic             building;
    logic             next_valid;
    logic             take_next;
    logic [2:0]       build_step;
    logic [40:0]      accumulator;
    logic [40:0]      addend;
    logic [31:0]      multiplicand;
    logic [6:0]       dest_bits;
    logic [7:0]       chunk;

    // ------------------------------------------------------------------------
    // Fetch grant
    // ------------------------------------------------------------------------
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign requests[pair]    = fetch_valid[2 * pair + parity];
      assign ready_pairs[pair] = fetch_ready[2 * pair + parity];
      assign taken_pairs[pair] = fetch_ready[2 * pair + parity] && fetch_valid[2 * pair + parity];
    end

    assign may_grant     = active && !building && !next_valid && !chunks_full && !(|ready_pairs);
    assign grant         = may_grant ? round_robin(requests, last_grant) : '0;
    assign captured      = |taken_pairs;
    assign captured_port = {encode(taken_pairs), 1'(parity)};

    always_ff @(posedge clk_core) begin
      if (!rst_n || !active) begin
        last_grant <= '0;
      end else if (|grant) begin
        last_grant <= encode(grant);
      end
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_ready
      always_ff @(posedge clk_core) begin
        if (!rst_n || !active) begin
          fetch_ready[2 * pair + parity] <= 1'b0;
        end else begin
          fetch_ready[2 * pair + parity] <= grant[pair];
        end
      end
    end

    // ------------------------------------------------------------------------
    // First row address of the next fetch
    // ------------------------------------------------------------------------
    // Built in eight cycles by one adder: base plus chunk offset, then the
    // stride shifted once a cycle and added for each set destination bit.

    assign addend = (build_step == 3'd0) ? {30'd0, chunk, 3'd0}
                  : (dest_bits[0] ? {9'd0, multiplicand} : 41'd0);

    always_ff @(posedge clk_core) begin
      if (!rst_n || !active) begin
        building   <= 1'b0;
        next_valid <= 1'b0;
        build_step <= '0;
      end else begin
        if (captured) begin
          building   <= 1'b1;
          build_step <= '0;
        end else if (building) begin
          build_step <= build_step + 3'd1;
          if (build_step == 3'd7) begin
            building   <= 1'b0;
            next_valid <= 1'b1;
          end
        end
        if (take_next) begin
          next_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (captured) begin
        dest_bits    <= fetch_dest[captured_port];
        chunk        <= fetch_chunk[captured_port];
        multiplicand <= {7'd0, send_stride};
        accumulator  <= send_base;
      end else if (building) begin
        accumulator <= accumulator + addend;
        if (build_step != 3'd0) begin
          multiplicand <= {multiplicand[30:0], 1'b0};
          dest_bits    <= {1'b0, dest_bits[6:1]};
        end
      end
    end

    // ------------------------------------------------------------------------
    // Fetch whose rows are being read
    // ------------------------------------------------------------------------
    assign take_next = next_valid
                    && (!current_valid[parity] || (row_taken[parity] && (current_row[parity] == 3'd7)));

    always_ff @(posedge clk_core) begin
      if (!rst_n || !active) begin
        current_valid[parity] <= 1'b0;
        current_row[parity]   <= '0;
      end else if (take_next) begin
        current_valid[parity] <= 1'b1;
        current_row[parity]   <= '0;
      end else if (row_taken[parity]) begin
        current_valid[parity] <= (current_row[parity] != 3'd7);
        current_row[parity]   <= current_row[parity] + 3'd1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (take_next) begin
        current_row_address[parity] <= accumulator;
      end else if (row_taken[parity]) begin
        current_row_address[parity] <= current_row_address[parity] + 41'd1;
      end
    end

    assign row_taken[parity] = ar_taken && (ar_parity == 1'(parity));

    // ------------------------------------------------------------------------
    // Chunk tags in read order of this parity
    // ------------------------------------------------------------------------
    a2a_queue #(
      .WIDTH (5),
      .DEPTH (CHUNK_DEPTH)
    ) u_chunk_tags (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .clear     (!active),
      .push      (captured),
      .push_data ({captured_port[2:1], fetch_stage[captured_port]}),
      .pop       (chunk_pop[parity]),
      .head      (chunk_head[parity]),
      .not_empty (),
      .full      (chunks_full)
    );
  end

  // --------------------------------------------------------------------------
  // Read address issue
  // --------------------------------------------------------------------------
  // The parities alternate while both have rows, and two reads of one parity
  // never issue in consecutive cycles, so the slices' bank queues never fill.
  logic ar_loaded_last;
  logic ar_last_parity;

  assign ar_parity  = (current_valid == 2'b11) ? !ar_last_parity : current_valid[1];
  assign ar_row     = current_row_address[ar_parity];
  assign ar_request = active && current_valid[ar_parity]
                   && !(ar_loaded_last && (ar_parity == ar_last_parity));

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      ar_loaded_last <= 1'b0;
      ar_last_parity <= 1'b0;
    end else begin
      ar_loaded_last <= ar_taken;
      if (ar_taken) begin
        ar_last_parity <= ar_parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Parity of every read in issue order
  // --------------------------------------------------------------------------
  // At most 32 chunks of each parity are in flight, which bounds the reads
  // owed to the depth of this record. The parity of the oldest read is
  // kept in a register, so that the R handshake only selects between held
  // values.
  logic [PARITY_DEPTH-1:0] parity_bits;
  logic [8:0]              parity_write;
  logic [8:0]              parity_read;
  logic [8:0]              parity_read_next;
  logic [9:0]              parity_count;
  logic                    head_parity;
  logic                    head_parity_next;
  logic                    beat_taken;
  logic                    count_zero;
  logic                    count_one;
  logic                    count_many;

  assign read_accepted = axi_rvalid && axi_rready;
  assign beat_taken    = read_accepted && active;
  assign count_zero    = (parity_count == 10'd0);
  assign count_one     = (parity_count == 10'd1);
  assign count_many    = !count_zero && !count_one;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      parity_write     <= '0;
      parity_read      <= '0;
      parity_read_next <= 9'd1;
      parity_count     <= '0;
    end else begin
      if (ar_taken) begin
        parity_write <= parity_write + 9'd1;
      end
      if (beat_taken) begin
        parity_read      <= parity_read_next;
        parity_read_next <= parity_read_next + 9'd1;
      end
      case ({ar_taken, beat_taken})
        2'b10:   parity_count <= parity_count + 10'd1;
        2'b01:   parity_count <= parity_count - 10'd1;
        default: parity_count <= parity_count;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (ar_taken) begin
      parity_bits[parity_write] <= ar_parity;
    end
  end

  // The next head is already in the record when more than one read is owed,
  // and otherwise it is the read being issued in this cycle.
  always_comb begin
    if (beat_taken) begin
      head_parity_next = count_many ? parity_bits[parity_read_next] : ar_parity;
    end else if (count_zero) begin
      head_parity_next = ar_parity;
    end else begin
      head_parity_next = head_parity;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_parity <= 1'b0;
    end else begin
      head_parity <= head_parity_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read data ready
  // --------------------------------------------------------------------------
  // Beats of one parity are never taken in consecutive cycles. Outside an
  // exchange every beat still owed is taken and dropped. The registered core
  // reset closes the port at the edge at which the engine is cleared.
  logic ready_next;
  logic ready;
  logic owed_many;
  logic owed_one;

  assign owed_many = (read_owed[9:1] != '0);
  assign owed_one  = (read_owed == 10'd1);

  always_comb begin
    if (active) begin
      ready_next = (count_many || (count_one && !beat_taken))
                && !(beat_taken && (head_parity_next == head_parity));
    end else begin
      ready_next = owed_many || (owed_one && !read_accepted);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign axi_rready = ready && rst_n;

  // --------------------------------------------------------------------------
  // Beat tags
  // --------------------------------------------------------------------------
  logic [1:0][2:0]            beat_row;
  logic [1:0]                 beat_pair;
  logic [STAGE_BITS-1:0]      beat_stage;
  logic [2:0]                 beat_port;
  logic [BANK_ADDR_BITS-1:0]  beat_addr;

  assign beat_pair  = chunk_head[head_parity][4:3];
  assign beat_stage = chunk_head[head_parity][2:0];
  assign beat_port  = {beat_pair, head_parity};
  assign beat_addr  = {beat_pair, beat_stage, beat_row[head_parity]};

  for (genvar parity = 0; parity < 2; parity++) begin : g_rows
    assign chunk_pop[parity] = beat_taken && (head_parity == 1'(parity)) && (beat_row[parity] == 3'd7);

    always_ff @(posedge clk_core) begin
      if (!rst_n || !active) begin
        beat_row[parity] <= '0;
      end else if (beat_taken && (head_parity == 1'(parity))) begin
        beat_row[parity] <= beat_row[parity] + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data registers and send staging write
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
    logic lane_clk;

    a2a_clock_gate u_data_gate (
      .clk         (clk_core),
      .enable      (read_accepted),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [LANE_BITS-1:0] lane_data;

    always_ff @(posedge lane_clk) begin
      lane_data <= axi_rdata[lane * LANE_BITS +: LANE_BITS];
    end

    assign rwr_data[lane * LANE_BITS +: LANE_BITS] = lane_data;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        rwr_valid[lane] <= 1'b0;
      end else begin
        rwr_valid[lane] <= beat_taken;
      end
    end

    always_ff @(posedge clk_core) begin
      if (beat_taken) begin
        rwr_port[lane] <= beat_port;
        rwr_addr[lane] <= beat_addr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage ready for the builder
  // --------------------------------------------------------------------------
  // The staged pulse leaves STAGED_DELAY cycles after the last row was
  // offered, so every slice has written it, deferred or not.
  logic [STAGED_DELAY-1:0]                 delay_valid;
  logic [STAGED_DELAY-1:0][2:0]            delay_port;
  logic [STAGED_DELAY-1:0][STAGE_BITS-1:0] delay_stage;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[STAGED_DELAY-2:0], |chunk_pop};
    end
  end

  always_ff @(posedge clk_core) begin
    delay_port  <= {delay_port[STAGED_DELAY-2:0], beat_port};
    delay_stage <= {delay_stage[STAGED_DELAY-2:0], beat_stage};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      staged_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        staged_valid[port] <= delay_valid[STAGED_DELAY-1] && (delay_port[STAGED_DELAY-1] == 3'(port));
      end
    end
  end

  // One stage register serves every port, since one stage completes a cycle
  logic [STAGE_BITS-1:0] staged_stage_shared;

  always_ff @(posedge clk_core) begin
    staged_stage_shared <= delay_stage[STAGED_DELAY-1];
  end

  assign staged_stage = {PORTS{staged_stage_shared}};

  // --------------------------------------------------------------------------
  // Errors and progress
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      memory_error <= 1'b0;
      progress     <= 1'b0;
    end else begin
      memory_error <= beat_taken && (axi_rresp != 2'b00);
      progress     <= beat_taken;
    end
  end

endmodule
