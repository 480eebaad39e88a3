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

  localparam int QUEUE = 2;

  // --------------------------------------------------------------------------
  // Bank roles for the next cycle
  // --------------------------------------------------------------------------
  // Send bank phase_parity is free for row-wide writes; the other takes the rotated read
  // Landing bank phase_parity takes the rotated write; the other is free for row-wide reads
  logic       send_free_bank;
  logic       land_free_bank;
  logic       rwr_bank;
  logic       lrd_bank;

  assign send_free_bank = phase_parity;
  assign land_free_bank = ~phase_parity;
  assign rwr_bank       = slice_parity ^ rwr_port_parity;
  assign lrd_bank       = slice_parity ^ lrd_port_parity;

  // --------------------------------------------------------------------------
  // Row-wide write queues, one per send bank
  // --------------------------------------------------------------------------
  logic [1:0][QUEUE-1:0]                     queue_valid_q;
  logic [1:0][QUEUE-1:0][BANK_ADDR_BITS-1:0] queue_addr_q;
  logic [1:0][QUEUE-1:0][LANE_BITS-1:0]      queue_data;
  logic [1:0]                                queue_pop;
  logic [1:0]                                direct_write;
  logic [1:0]                                queue_push;
  logic [1:0][QUEUE-1:0]                     queue_load;
  logic [1:0][QUEUE-1:0]                     queue_clock;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      queue_pop[b]    = queue_valid_q[b][0] & (send_free_bank == 1'(b));
      direct_write[b] = rwr_valid & (rwr_bank == 1'(b)) & (send_free_bank == 1'(b)) & ~queue_valid_q[b][0];
      queue_push[b]   = rwr_valid & (rwr_bank == 1'(b)) & ~direct_write[b];
      // entry 0 is the head; a push lands behind whatever stays
      queue_load[b][0] = queue_push[b] & (queue_pop[b] ? ~queue_valid_q[b][1] : ~queue_valid_q[b][0]);
      queue_load[b][1] = queue_push[b] & ~queue_load[b][0];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_queue
    for (genvar q = 0; q < QUEUE; q++) begin : g_entry
      logic shift_in;
      if (q == 0) begin : g_head
        assign shift_in = queue_pop[b] & queue_valid_q[b][1];
      end else begin : g_tail
        assign shift_in = 1'b0;
      end

      a2a_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_load[b][q] | shift_in),
        .test_enable (scan_en),
        .gated_clk   (queue_clock[b][q])
      );

      always_ff @(posedge queue_clock[b][q]) begin
        if (shift_in) begin
          queue_data[b][q] <= queue_data[b][QUEUE-1];
        end else begin
          queue_data[b][q] <= rwr_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      queue_addr_q  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (queue_pop[b]) begin
          queue_valid_q[b][0] <= queue_valid_q[b][1];
          queue_addr_q[b][0]  <= queue_addr_q[b][1];
          queue_valid_q[b][1] <= 1'b0;
        end
        for (int q = 0; q < QUEUE; q++) begin
          if (queue_load[b][q]) begin
            queue_valid_q[b][q] <= 1'b1;
            queue_addr_q[b][q]  <= rwr_addr;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Send banks
  // --------------------------------------------------------------------------
  logic [1:0]                     send_enable_q;
  logic [1:0]                     send_write_q;
  logic [1:0][BANK_ADDR_BITS-1:0] send_addr_q;
  logic [1:0][LANE_BITS-1:0]      send_wdata;
  logic [1:0][LANE_BITS-1:0]      send_rdata;
  logic [1:0]                     send_data_clock;
  logic [1:0]                     send_write;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      send_write[b] = queue_pop[b] | direct_write[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_enable_q <= '0;
      send_write_q  <= '0;
      send_addr_q   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (send_free_bank == 1'(b)) begin
          send_enable_q[b] <= send_write[b];
          send_write_q[b]  <= 1'b1;
          send_addr_q[b]   <= queue_valid_q[b][0] ? queue_addr_q[b][0] : rwr_addr;
        end else begin
          send_enable_q[b] <= strd_valid;
          send_write_q[b]  <= 1'b0;
          send_addr_q[b]   <= strd_addr;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_send
    a2a_clock_gate u_gate (
      .clk         (clk),
      .enable      (send_write[b]),
      .test_enable (scan_en),
      .gated_clk   (send_data_clock[b])
    );

    always_ff @(posedge send_data_clock[b]) begin
      send_wdata[b] <= queue_valid_q[b][0] ? queue_data[b][0] : rwr_data;
    end

    a2a_sram_256x128 u_bank (
      .clk    (clk),
      .enable (send_enable_q[b]),
      .write  (send_write_q[b]),
      .addr   (send_addr_q[b]),
      .wdata  (send_wdata[b]),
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
  logic [1:0][LANE_BITS-1:0]      land_wdata_q;
  logic [1:0][LANE_BITS-1:0]      land_rdata;

  // A read for the bank in rotated use waits one cycle, when that bank is free
  assign direct_read = lrd_valid & (lrd_bank == land_free_bank);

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
          land_enable_q[b] <= defer_valid_q | direct_read;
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

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (land_free_bank != 1'(b) && lwr_valid) begin
        land_wdata_q[b] <= lwr_data;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_land
    a2a_sram_256x128 u_bank (
      .clk    (clk),
      .enable (land_enable_q[b]),
      .write  (land_write_q[b]),
      .addr   (land_addr_q[b]),
      .wdata  (land_wdata_q[b]),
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
