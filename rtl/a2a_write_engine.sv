// ============================================================================
// a2a_write_engine.sv : landing rows to AXI writes and landed steps
// ============================================================================

module a2a_write_engine
  import a2a_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_n,
  input  logic                                  active,
  input  logic [40:0]                           land_base,
  input  logic [24:0]                           land_stride,

  // landing rows offered by the slices
  input  logic [PORTS-1:0]                      wrow_valid,
  output logic [PORTS-1:0]                      wrow_ready,
  input  logic [PORTS-1:0][STAGE_BITS-1:0]      wrow_stage,
  input  logic [PORTS-1:0][ROW_INDEX_BITS-1:0]  wrow_row,
  input  logic [PORTS-1:0][RANK_BITS-1:0]       wrow_src,
  input  logic [PORTS-1:0][CHUNK_BITS-1:0]      wrow_chunk,
  input  logic [PORTS-1:0][STEP_BITS-1:0]       wrow_step,
  input  logic [PORTS-1:0]                      wrow_last,

  // landing staging read
  output logic [PORTS-1:0]                      lrd_valid,
  output logic [PORTS-1:0][2:0]                 lrd_port,
  output logic [PORTS-1:0][BANK_ADDR_BITS-1:0]  lrd_addr,
  input  logic [ROW_BITS-1:0]                   lrd_data,

  // W beat accepted
  output logic [PORTS-1:0]                      wdone_valid,
  output logic [PORTS-1:0][STAGE_BITS-1:0]      wdone_stage,

  // write address and data, loaded by the tracker
  output logic                                  aw_request,
  output logic [40:0]                           aw_row,
  output logic [AXI_ID_BITS-1:0]                aw_id,
  input  logic                                  aw_taken,
  output logic                                  w_request,
  output logic [ROW_BITS-1:0]                   w_data,
  input  logic                                  w_taken,
  input  logic                                  w_accepted,

  // write response
  input  logic                                  axi_bvalid,
  input  logic                                  axi_bready,
  input  logic [AXI_ID_BITS-1:0]                axi_bid,
  input  logic [1:0]                            axi_bresp,
  input  logic [9:0]                            response_owed,

  output logic                                  landed_valid,
  output logic [STEP_BITS-1:0]                  landed_step,
  output logic                                  memory_error,
  output logic                                  progress
);

  // Accepted rows wait in a ring until their W beat is loaded. The landing
  // reads are issued from the ring, and a row whose data arrives while the W
  // register cannot take it is read again, with every row after it, so that
  // no buffer is needed for the rows in flight. A row stays in the ring for
  // about nine cycles from its grant, so the ring holds 16 to keep W at full
  // rate. It is filled to one entry less than its depth, so that a full ring
  // never looks fully issued.
  localparam int PAIRS            = PORTS / 2;
  localparam int RING_DEPTH       = 16;
  localparam int RING_BITS        = $clog2(RING_DEPTH);
  localparam int READ_LATENCY     = 5;
  localparam int LANDED_DEPTH     = 4;
  localparam logic [9:0] RESPONSE_LIMIT = 10'd384;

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

  function automatic logic [1:0] encode_pair(logic [PAIRS-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (one_hot[pair]) begin
        index = 2'(pair);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] encode_port(logic [PORTS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (one_hot[port]) begin
        index = 3'(port);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Row acceptance
  // --------------------------------------------------------------------------
  // Grants alternate between even and odd ports where both have rows, so
  // that the landing reads can follow each other without a gap.
  logic [PORTS-1:0]      accept_hot;
  logic                  accepted;
  logic [2:0]            accept_port;
  logic [RING_BITS:0]    ring_count;
  logic                  room;
  logic [PORTS-1:0]      landed_full;
  logic [PORTS-1:0]      eligible;
  logic [1:0][PAIRS-1:0] parity_requests;
  logic [1:0][PAIRS-1:0] parity_grant;
  logic [1:0][1:0]       last_pair;
  logic                  granting;
  logic                  granted_parity;
  logic                  last_parity;
  logic                  grant_parity;
  logic                  grant_any;
  logic [PORTS-1:0]      grant;

  assign accept_hot      = wrow_ready & wrow_valid;
  assign accepted        = |accept_hot;
  assign accept_port     = encode_port(accept_hot);
  // Room is judged on the registered count, leaving space for the row
  // accepted in this cycle and the one granted now.
  assign room            = (ring_count < (RING_BITS + 1)'(RING_DEPTH - 2));
  assign granting        = |wrow_ready;
  assign granted_parity  = |(wrow_ready & 8'hAA);

  for (genvar port = 0; port < PORTS; port++) begin : g_eligible
    assign eligible[port] = active && room && (response_owed < RESPONSE_LIMIT)
                         && wrow_valid[port] && !wrow_ready[port]
                         && !(wrow_last[port] && landed_full[port]);
    assign parity_requests[port % 2][port / 2] = eligible[port];
    assign grant[port] = grant_any && (grant_parity == 1'(port % 2)) && parity_grant[port % 2][port / 2];
  end

  always_comb begin
    if (granting) begin
      grant_parity = !granted_parity;
    end else if (|parity_requests[!last_parity]) begin
      grant_parity = !last_parity;
    end else begin
      grant_parity = last_parity;
    end
  end

  assign parity_grant[0] = round_robin(parity_requests[0], last_pair[0]);
  assign parity_grant[1] = round_robin(parity_requests[1], last_pair[1]);
  assign grant_any       = |parity_requests[grant_parity];

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      wrow_ready  <= '0;
      last_parity <= 1'b0;
      last_pair   <= '0;
    end else begin
      wrow_ready <= grant;
      if (grant_any) begin
        last_parity             <= grant_parity;
        last_pair[grant_parity] <= encode_pair(parity_grant[grant_parity]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row ring
  // --------------------------------------------------------------------------
  // An entry holds the port, stage, row, source and chunk of a row. Three
  // pointers walk the ring: the write address, the landing read and the
  // W load, which frees the entry.
  localparam int ENTRY_BITS = 3 + STAGE_BITS + ROW_INDEX_BITS + RANK_BITS + CHUNK_BITS;

  logic [ENTRY_BITS-1:0] ring [RING_DEPTH];
  logic [RING_BITS-1:0]  ring_tail;
  logic [RING_BITS-1:0]  ring_head;
  logic [RING_BITS-1:0]  ring_issue;
  logic [RING_BITS-1:0]  ring_address;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic [2:0]            address_port;
  logic [ROW_INDEX_BITS-1:0] address_index;
  logic [RANK_BITS-1:0]  address_peer;
  logic [CHUNK_BITS-1:0] address_chunk;
  logic [5:0]            head_tag;
  logic                  issue;
  logic                  issued_last;
  logic                  issued_parity;
  logic                  epoch;
  logic                  arrived;
  logic                  rewind;

  assign issue_entry   = ring[ring_issue];
  assign address_port  = ring[ring_address][ENTRY_BITS-1 -: 3];
  assign address_index = ring[ring_address][ENTRY_BITS-7 -: ROW_INDEX_BITS];
  assign address_peer  = ring[ring_address][CHUNK_BITS +: RANK_BITS];
  assign address_chunk = ring[ring_address][CHUNK_BITS-1:0];
  assign head_tag      = ring[ring_head][ENTRY_BITS-1 -: 6];

  always_ff @(posedge clk_core) begin
    if (accepted) begin
      ring[ring_tail] <= {accept_port, wrow_stage[accept_port], wrow_row[accept_port],
                          wrow_src[accept_port], wrow_chunk[accept_port]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      ring_tail  <= '0;
      ring_head  <= '0;
      ring_count <= '0;
    end else begin
      if (accepted) begin
        ring_tail <= ring_tail + 1'b1;
      end
      if (w_taken) begin
        ring_head <= ring_head + 1'b1;
      end
      case ({accepted, w_taken})
        2'b10:   ring_count <= ring_count + 1'b1;
        2'b01:   ring_count <= ring_count - 1'b1;
        default: ring_count <= ring_count;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write address
  // --------------------------------------------------------------------------
  // The address pipeline never holds. Its rows wait in a queue for the AW
  // register, which takes the pipeline output directly when the queue is
  // empty, so axi_awready only moves the queue pointers. Rows in the
  // pipeline and the queue are counted against the queue depth.
  localparam int AW_DEPTH = 8;

  logic                   address_pending;
  logic                   address_enter;
  logic                   address_valid;
  logic [40:0]            address_row;
  logic [2:0]             address_id;
  logic [3:0]             address_count;
  logic                   queue_waiting;
  logic [40:0]            queue_row;
  logic [2:0]             queue_id;

  assign address_pending = (ring_address != ring_tail);
  assign address_enter   = address_pending && (address_count < 4'(AW_DEPTH));

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      ring_address  <= '0;
      address_count <= '0;
    end else begin
      if (address_enter) begin
        ring_address <= ring_address + 1'b1;
      end
      case ({address_enter, aw_taken})
        2'b10:   address_count <= address_count + 4'd1;
        2'b01:   address_count <= address_count - 4'd1;
        default: address_count <= address_count;
      endcase
    end
  end

  a2a_row_address #(
    .TAG_BITS (3)
  ) u_row_address (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .clear     (!active),
    .advance   (1'b1),
    .in_valid  (address_enter),
    .in_base   (land_base),
    .in_stride (land_stride),
    .in_peer   (address_peer),
    .in_offset ({address_chunk, address_index}),
    .in_tag    (address_port),
    .out_valid (address_valid),
    .out_row   (address_row),
    .out_tag   (address_id)
  );

  a2a_queue #(
    .WIDTH (44),
    .DEPTH (AW_DEPTH)
  ) u_address_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .clear     (!active),
    .push      (address_valid && (queue_waiting || !aw_taken)),
    .push_data ({address_id, address_row}),
    .pop       (aw_taken && queue_waiting),
    .head      ({queue_id, queue_row}),
    .not_empty (queue_waiting),
    .full      ()
  );

  assign aw_request = queue_waiting || address_valid;
  assign aw_row     = queue_waiting ? queue_row : address_row;
  assign aw_id      = queue_waiting ? queue_id : address_id;

  // --------------------------------------------------------------------------
  // Landing staging read
  // --------------------------------------------------------------------------
  // Two reads of one parity never issue in consecutive cycles. A rewind
  // restarts at the ring head and flips the epoch, so that the data of reads
  // already in flight is dropped on arrival.
  assign issue = active && (ring_issue != ring_tail) && !rewind
              && !(issued_last && (issue_entry[ENTRY_BITS-3] == issued_parity));

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      ring_issue    <= '0;
      issued_last   <= 1'b0;
      issued_parity <= 1'b0;
      epoch         <= 1'b0;
    end else begin
      issued_last <= issue;
      if (issue) begin
        issued_parity <= issue_entry[ENTRY_BITS-3];
      end
      if (rewind) begin
        ring_issue <= ring_head;
        epoch      <= !epoch;
      end else if (issue) begin
        ring_issue <= ring_issue + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      lrd_valid <= '0;
    end else begin
      lrd_valid <= {PORTS{issue}};
    end
  end

  // The read fields load every cycle and count only with lrd_valid
  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      lrd_port[lane] <= issue_entry[ENTRY_BITS-1 -: 3];
      lrd_addr[lane] <= {issue_entry[ENTRY_BITS-1 -: 2], issue_entry[ENTRY_BITS-4 -: 6]};
    end
  end

  // --------------------------------------------------------------------------
  // Landing data arrival
  // --------------------------------------------------------------------------
  logic [READ_LATENCY-1:0] arrival_valid;
  logic [READ_LATENCY-1:0] arrival_epoch;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= {arrival_valid[READ_LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge clk_core) begin
    arrival_epoch <= {arrival_epoch[READ_LATENCY-2:0], epoch};
  end

  // The arriving row is always the ring head, and its data goes straight
  // from the slices' read registers to the W register.
  assign arrived   = arrival_valid[READ_LATENCY-1] && (arrival_epoch[READ_LATENCY-1] == epoch) && !rewind;
  assign w_request = active && arrived;
  assign w_data    = lrd_data;

  // A rewind takes effect a cycle after the arrival that was not taken, so
  // that axi_wready reaches one flop here and not the read issue. The arrival
  // in the rewind cycle is dropped with the rest.
  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      rewind <= 1'b0;
    end else begin
      rewind <= arrived && !w_taken;
    end
  end

  // --------------------------------------------------------------------------
  // W beat accepted
  // --------------------------------------------------------------------------
  logic                  beat_valid;
  logic [2:0]            beat_port;
  logic [STAGE_BITS-1:0] beat_stage;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      beat_valid <= 1'b0;
    end else if (w_taken) begin
      beat_valid <= 1'b1;
    end else if (w_accepted) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (w_taken) begin
      beat_port  <= head_tag[5:3];
      beat_stage <= head_tag[2:0];
    end
  end

  // The acceptance is registered once near the W pins before it is sent to
  // the slices, so axi_wready stays off the long wires
  logic                  done_valid;
  logic [2:0]            done_port;
  logic [STAGE_BITS-1:0] done_stage;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= w_accepted && beat_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    done_port  <= beat_port;
    done_stage <= beat_stage;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      wdone_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        wdone_valid[port] <= done_valid && (done_port == 3'(port));
      end
    end
  end

  // One stage register serves every port, since one beat is accepted a cycle
  logic [STAGE_BITS-1:0] wdone_stage_shared;

  always_ff @(posedge clk_core) begin
    wdone_stage_shared <= done_stage;
  end

  assign wdone_stage = {PORTS{wdone_stage_shared}};

  // --------------------------------------------------------------------------
  // Write responses and landed steps
  // --------------------------------------------------------------------------
  // B responses return in order for each AWID. Every port numbers its rows
  // from 1 and queues the number of each step's last row, so the step has
  // landed when the response count reaches the queue head. Row numbers wrap
  // at 512, which the response limit keeps unambiguous.
  logic                         response_seen;
  logic [AXI_ID_BITS-1:0]       response_id;
  logic [1:0]                   response_code;
  logic [PORTS-1:0][8:0]        row_number;
  logic [PORTS-1:0][8:0]        response_number;
  logic [PORTS-1:0][12:0]       landed_head;
  logic [PORTS-1:0]             landed_pending;
  logic [PORTS-1:0]             landed_match;
  logic [PORTS-1:0]             landed_pop;

  // Responses are taken whenever the core is out of reset, also those owed
  // from before a reset, which are dropped.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      response_seen <= 1'b0;
    end else begin
      response_seen <= axi_bvalid && axi_bready && active;
    end
  end

  always_ff @(posedge clk_core) begin
    response_id   <= axi_bid;
    response_code <= axi_bresp;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_landed
    logic push_last;

    assign push_last         = accept_hot[port] && wrow_last[port];
    assign landed_match[port] = landed_pending[port] && (landed_head[port][8:0] == response_number[port]);
    assign landed_pop[port]   = response_seen && (response_id == 3'(port)) && landed_match[port];

    always_ff @(posedge clk_core) begin
      if (!rst_n || !active) begin
        row_number[port]      <= 9'd1;
        response_number[port] <= 9'd1;
      end else begin
        if (accept_hot[port]) begin
          row_number[port] <= row_number[port] + 9'd1;
        end
        if (response_seen && (response_id == 3'(port))) begin
          response_number[port] <= response_number[port] + 9'd1;
        end
      end
    end

    a2a_queue #(
      .WIDTH (13),
      .DEPTH (LANDED_DEPTH)
    ) u_landed_steps (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .clear     (!active),
      .push      (push_last),
      .push_data ({wrow_step[port][STEP_BITS-1:3], row_number[port]}),
      .pop       (landed_pop[port]),
      .head      (landed_head[port]),
      .not_empty (landed_pending[port]),
      .full      (landed_full[port])
    );
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= |landed_pop;
    end
  end

  always_ff @(posedge clk_core) begin
    landed_step <= {landed_head[response_id][12:9], response_id};
  end

  // --------------------------------------------------------------------------
  // Errors and progress
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      memory_error <= 1'b0;
      progress     <= 1'b0;
    end else begin
      memory_error <= response_seen && (response_code != 2'b00);
      progress     <= response_seen || done_valid;
    end
  end

endmodule
