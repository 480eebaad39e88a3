// ============================================================================
// a2a_step_scheduler.sv : step opening and sent and landed bitmaps
// ============================================================================

module a2a_step_scheduler
  import a2a_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,

  input  logic                                start,
  input  logic                                active,
  input  logic [RANK_BITS-1:0]                rank,
  input  logic [7:0]                          nranks,
  input  logic [7:0]                          window,

  // step open
  output logic [PORTS-1:0]                    open_valid,
  input  logic [PORTS-1:0]                    open_ready,
  output logic [STEP_BITS-1:0]                open_step,
  output logic [RANK_BITS-1:0]                open_dest,
  output logic [RANK_BITS-1:0]                open_src,

  // step sent and landed
  input  logic [PORTS-1:0]                    sent_valid,
  input  logic [PORTS-1:0][STEP_BITS-1:0]     sent_step,
  input  logic                                landed_valid,
  input  logic [STEP_BITS-1:0]                landed_step,

  output logic                                complete,
  output logic                                progress
);

  localparam int STEPS = 1 << STEP_BITS;

  function automatic logic [3:0] first_zero(logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (!bits[i]) begin
        index = i[3:0];
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Next step, destination and source
  // --------------------------------------------------------------------------
  logic [7:0]           step;
  logic [7:0]           rank_next;
  logic [7:0]           dest_next;
  logic [RANK_BITS-1:0] first_dest;
  logic [RANK_BITS-1:0] first_src;
  logic [RANK_BITS-1:0] following_dest;
  logic [RANK_BITS-1:0] following_src;
  logic [RANK_BITS-1:0] last_rank;
  logic [8:0]           limit;
  logic                 may_open;
  logic                 fire;

  assign last_rank      = nranks[RANK_BITS-1:0] - 1'b1;
  assign rank_next      = {1'b0, rank} + 8'd1;
  assign first_dest     = (rank_next >= nranks) ? RANK_BITS'(rank_next - nranks) : rank_next[RANK_BITS-1:0];
  assign first_src      = (rank == '0) ? last_rank : rank - 1'b1;
  assign dest_next      = {1'b0, open_dest} + 8'd1;
  assign following_dest = (dest_next >= nranks) ? '0 : dest_next[RANK_BITS-1:0];
  assign following_src  = (open_src == '0) ? last_rank : open_src - 1'b1;

  assign fire      = |(open_valid & open_ready);
  assign may_open  = (step < nranks) && ({1'b0, step} < limit);
  assign open_step = step[STEP_BITS-1:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      step       <= '0;
      open_dest  <= '0;
      open_src   <= '0;
      open_valid <= '0;
    end else if (start) begin
      step       <= 8'd1;
      open_dest  <= first_dest;
      open_src   <= first_src;
      open_valid <= '0;
    end else if (fire) begin
      step       <= step + 8'd1;
      open_dest  <= following_dest;
      open_src   <= following_src;
      open_valid <= '0;
    end else if ((open_valid == '0) && may_open) begin
      open_valid <= PORTS'(1) << step[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Sent and landed bitmaps
  // --------------------------------------------------------------------------
  // Step s lives in slice s mod 8, so a slice only sets bits of its own port.
  logic [PORTS-1:0]                sent_seen;
  logic [PORTS-1:0][STEP_BITS-1:0] sent_seen_step;
  logic                            landed_seen;
  logic [STEP_BITS-1:0]            landed_seen_step;
  logic [STEPS-1:0]                sent;
  logic [STEPS-1:0]                landed;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !active) begin
      sent_seen   <= '0;
      landed_seen <= 1'b0;
    end else begin
      sent_seen   <= sent_valid;
      landed_seen <= landed_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    sent_seen_step   <= sent_step;
    landed_seen_step <= landed_step;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || start) begin
      sent   <= '0;
      landed <= '0;
    end else begin
      for (int group = 0; group < STEPS / PORTS; group++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (sent_seen[port] && (sent_seen_step[port] == STEP_BITS'(group * PORTS + port))) begin
            sent[group * PORTS + port] <= 1'b1;
          end
        end
      end
      for (int index = 0; index < STEPS; index++) begin
        if (landed_seen && (landed_seen_step == STEP_BITS'(index))) begin
          landed[index] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Oldest incomplete step
  // --------------------------------------------------------------------------
  // Three registered stages. A stale value is never above the true one, so
  // the window only opens late and completion is only seen late.
  logic [STEPS-1:0] finished;
  logic [7:0]       group_has_zero;
  logic [7:0][3:0]  group_first;
  logic [7:0]       oldest;
  logic [7:0]       oldest_found;

  assign finished = (sent & landed) | STEPS'(1);

  always_ff @(posedge clk_core) begin
    if (!rst_n || start) begin
      group_has_zero <= 8'h01;
      group_first    <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        group_has_zero[group] <= !(&finished[group * 16 +: 16]);
        group_first[group]    <= first_zero(finished[group * 16 +: 16]);
      end
    end
  end

  always_comb begin
    oldest_found = 8'd128;
    for (int group = 7; group >= 0; group--) begin
      if (group_has_zero[group]) begin
        oldest_found = {1'b0, 3'(group), group_first[group]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || start) begin
      oldest   <= '0;
      limit    <= '0;
      complete <= 1'b0;
    end else begin
      oldest   <= oldest_found;
      limit    <= {1'b0, oldest} + {1'b0, window};
      complete <= active && (oldest >= nranks);
    end
  end

  // --------------------------------------------------------------------------
  // Progress
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      progress <= 1'b0;
    end else begin
      progress <= fire || (|sent_seen) || landed_seen;
    end
  end

endmodule
