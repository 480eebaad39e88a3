// ============================================================================
// a2a_slice_staging.sv : send and landing banks of one lane
// ============================================================================

module a2a_slice_staging
  import a2a_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slice_parity,
  input  logic                      phase_parity,

  // send staging write, row-wide
  input  logic                      rwr_valid,
  input  logic                      rwr_port_parity,
  input  logic [BANK_ADDR_BITS-1:0] rwr_addr,
  input  logic [LANE_BITS-1:0]      rwr_data,

  // send staging read, rotated
  input  logic                      strd_valid,
  input  logic [BANK_ADDR_BITS-1:0] strd_addr,
  output logic [LANE_BITS-1:0]      strd_data,

  // landing staging write, rotated
  input  logic                      lwr_valid,
  input  logic [BANK_ADDR_BITS-1:0] lwr_addr,
  input  logic [LANE_BITS-1:0]      lwr_data,

  // landing staging read, row-wide
  input  logic                      lrd_valid,
  input  logic                      lrd_port_parity,
  input  logic [BANK_ADDR_BITS-1:0] lrd_addr,
  output logic [LANE_BITS-1:0]      lrd_data
);

  localparam int QUEUE = 4;

  // --------------------------------------------------------------------------
  // Bank roles for the next cycle
  // --------------------------------------------------------------------------
  // Send bank phase_parity is free for row-wide writes; the other takes the rotated read
  // Landing bank phase_parity takes the rotated write; the other is free for row-wide reads
  logic       send_free_bank;
  logic       land_free_bank;
  logic       lrd_bank;

  assign send_free_bank = phase_parity;
  assign land_free_bank = ~phase_parity;
  assign lrd_bank       = slice_parity ^ lrd_port_parity;

  // --------------------------------------------------------------------------
  // Row-wide write queue
  // --------------------------------------------------------------------------
  // Rows enter in arrival order at a tail chosen from registers, and the head
  // is written when its bank is free. Banks alternate with the rows' port
  // parity, and the queue holds at most two rows.
  logic [QUEUE-1:0]                     queue_valid_q;
  logic [QUEUE-1:0]                     queue_parity_q;
  logic [QUEUE-1:0][BANK_ADDR_BITS-1:0] queue_addr_q;
  logic [QUEUE-1:0][LANE_BITS-1:0]      queue_data;
  logic [QUEUE-1:0]                     queue_load;
  logic [QUEUE-1:0]                     queue_clock;
  logic [1:0]                           queue_head_q;
  logic [1:0]                           queue_tail_q;
  logic                                 queue_pop;

  assign queue_pop = queue_valid_q[queue_head_q] &
                     ((slice_parity ^ queue_parity_q[queue_head_q]) == send_free_bank);

  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    assign queue_load[q] = rwr_valid & (queue_tail_q == 2'(q));

    a2a_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[q])
    );

    always_ff @(posedge queue_clock[q]) begin
      queue_data[q] <= rwr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      queue_parity_q <= '0;
      queue_addr_q  <= '0;
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
    end else begin
      if (queue_pop) begin
        queue_valid_q[queue_head_q] <= 1'b0;
        queue_head_q                <= queue_head_q + 2'd1;
      end
      if (rwr_valid) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      // The empty tail entry loads its address in every cycle, and only its valid waits for a row
      for (int q = 0; q < QUEUE; q++) begin
        if (queue_load[q]) begin
          queue_valid_q[q] <= 1'b1;
        end
        if (queue_tail_q == 2'(q)) begin
          queue_parity_q[q] <= rwr_port_parity;
          queue_addr_q[q]   <= rwr_addr;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Send banks
  // --------------------------------------------------------------------------
  // Both send banks share one data register, since only the free bank takes a row-wide write
  logic [1:0]                     send_enable_q;
  logic [1:0]                     send_write_q;
  logic [1:0][BANK_ADDR_BITS-1:0] send_addr_q;
  logic [LANE_BITS-1:0]           send_wdata_q;
  logic [1:0][LANE_BITS-1:0]      send_rdata;
  logic                           send_data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_enable_q <= '0;
      send_write_q  <= '0;
      send_addr_q   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (send_free_bank == 1'(b)) begin
          send_enable_q[b] <= queue_pop;
          send_write_q[b]  <= 1'b1;
          send_addr_q[b]   <= queue_addr_q[queue_head_q];
        end else begin
          send_enable_q[b] <= strd_valid;
          send_write_q[b]  <= 1'b0;
          send_addr_q[b]   <= strd_addr;
        end
      end
    end
  end

  a2a_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (send_data_clock)
  );

  always_ff @(posedge send_data_clock) begin
    send_wdata_q <= queue_data[queue_head_q];
  end

  for (genvar b = 0; b < 2; b++) begin : g_send
    a2a_sram_256x128 u_bank (
      .clk    (clk),
      .enable (send_enable_q[b]),
      .write  (send_write_q[b]),
      .addr   (send_addr_q[b]),
      .wdata  (send_wdata_q),
      .rdata  (send_rdata[b])
    );
  end

  // Rotated read return
  logic [1:0]           send_read_valid_q;
  logic [1:0]           send_read_bank_q;
  logic [LANE_BITS-1:0] strd_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_read_valid_q <= '0;
      send_read_bank_q  <= '0;
    end else begin
      send_read_valid_q <= {send_read_valid_q[0], strd_valid};
      send_read_bank_q  <= {send_read_bank_q[0], ~send_free_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (send_read_valid_q[1]) begin
      strd_data_q <= send_rdata[send_read_bank_q[1]];
    end
  end

  assign strd_data = strd_data_q;

  // --------------------------------------------------------------------------
  // Landing banks
  // --------------------------------------------------------------------------
  logic                           defer_valid_q;
  logic [BANK_ADDR_BITS-1:0]      defer_addr_q;
  logic                           direct_read;
  logic [1:0]                     land_enable_q;
  logic [1:0]                     land_write_q;
  logic [1:0][BANK_ADDR_BITS-1:0] land_addr_q;
  logic [LANE_BITS-1:0]           land_wdata_q;
  logic                           land_data_clock;
  logic [1:0][LANE_BITS-1:0]      land_rdata;

  // A read for the bank in rotated use waits one cycle, when that bank is free.
  // The port parity that reads at once is formed from registers, and the read
  // request passes two gates before its flops.
  logic direct_parity;

  logic read_if_even;
  logic read_if_odd;

  assign direct_parity = slice_parity ^ land_free_bank;
  assign direct_read   = lrd_valid & (lrd_port_parity == direct_parity);
  assign read_if_even  = defer_valid_q | ~direct_parity;
  assign read_if_odd   = defer_valid_q | direct_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_valid_q <= 1'b0;
      defer_addr_q  <= '0;
      land_enable_q <= '0;
      land_write_q  <= '0;
      land_addr_q   <= '0;
    end else begin
      defer_valid_q <= lrd_valid & ~direct_read;
      defer_addr_q  <= lrd_addr;
      for (int b = 0; b < 2; b++) begin
        if (land_free_bank == 1'(b)) begin
          land_enable_q[b] <= lrd_valid ? (lrd_port_parity ? read_if_odd : read_if_even) : defer_valid_q;
          land_write_q[b]  <= 1'b0;
          land_addr_q[b]   <= defer_valid_q ? defer_addr_q : lrd_addr;
        end else begin
          land_enable_q[b] <= lwr_valid;
          land_write_q[b]  <= 1'b1;
          land_addr_q[b]   <= lwr_addr;
        end
      end
    end
  end

  // Both landing banks share one data register, since only the bank in rotated use is written
  a2a_clock_gate u_land_gate (
    .clk         (clk),
    .enable      (lwr_valid),
    .test_enable (scan_en),
    .gated_clk   (land_data_clock)
  );

  always_ff @(posedge land_data_clock) begin
    land_wdata_q <= lwr_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_land
    a2a_sram_256x128 u_bank (
      .clk    (clk),
      .enable (land_enable_q[b]),
      .write  (land_write_q[b]),
      .addr   (land_addr_q[b]),
      .wdata  (land_wdata_q),
      .rdata  (land_rdata[b])
    );
  end

  // Row-wide read return, fixed at four cycles
  logic [2:0]           land_read_valid_q;
  logic [2:0]           land_read_early_q;
  logic [2:0]           land_read_bank_q;
  logic [LANE_BITS-1:0] land_hold_q;
  logic [LANE_BITS-1:0] lrd_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_read_valid_q <= '0;
      land_read_early_q <= '0;
      land_read_bank_q  <= '0;
    end else begin
      land_read_valid_q <= {land_read_valid_q[1:0], lrd_valid};
      land_read_early_q <= {land_read_early_q[1:0], direct_read};
      land_read_bank_q  <= {land_read_bank_q[1:0], lrd_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (land_read_valid_q[1] && land_read_early_q[1]) begin
      land_hold_q <= land_rdata[land_read_bank_q[1]];
    end
    if (land_read_valid_q[2]) begin
      lrd_data_q <= land_read_early_q[2] ? land_hold_q : land_rdata[land_read_bank_q[2]];
    end
  end

  assign lrd_data = lrd_data_q;

endmodule
