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
  // Bank roles
  // --------------------------------------------------------------------------
  // Each kind of access has its own registers, and the phase parity of the
  // cycle in which they drive the banks sends each to its bank. In that cycle
  // the rotated send read uses send bank phase_parity and the landing row
  // read uses landing bank phase_parity. Seen a cycle ahead, the send bank
  // free for row writes is therefore phase_parity.
  logic send_free_bank;

  assign send_free_bank = phase_parity;

  // --------------------------------------------------------------------------
  // Row-wide offer registers
  // --------------------------------------------------------------------------
  // The offer is registered at the pins on the free clock, one load a bit.
  // Queue entries loaded straight from the pins sat behind their clock gates
  // and missed setup at SS and hold at FF within the slice's 15% of the cycle.
  logic                      offer_valid_q;
  logic                      offer_parity_q;
  logic [BANK_ADDR_BITS-1:0] offer_addr_q;
  logic [LANE_BITS-1:0]      offer_data_q;

  always_ff @(posedge clk) begin
    offer_valid_q  <= rst_n & rwr_valid;
    offer_parity_q <= rwr_port_parity;
    offer_addr_q   <= rwr_addr;
    offer_data_q   <= rwr_data;
  end

  // --------------------------------------------------------------------------
  // Row-wide write queue
  // --------------------------------------------------------------------------
  // Rows enter in arrival order and the head is written when its bank is
  // free. Banks alternate with the rows' port parity, so the queue holds at
  // most two rows and the entry next in line is always empty. That entry
  // loads the offer registers in every cycle, and their valid only goes into
  // one flop, which makes the loaded entry valid in the next cycle.
  logic [QUEUE-1:0]                     queue_valid_q;
  logic [QUEUE-1:0]                     queue_parity_q;
  logic [QUEUE-1:0][BANK_ADDR_BITS-1:0] queue_addr_q;
  logic [QUEUE-1:0][LANE_BITS-1:0]      queue_data;
  logic [QUEUE-1:0]                     queue_clock;
  logic                                 row_valid_q;
  logic [QUEUE-1:0]                     loaded_q;
  logic [QUEUE-1:0]                     next_load;
  logic [QUEUE-1:0]                     queue_full;
  logic [1:0]                           queue_head_q;
  logic                                 queue_pop;

  assign next_load  = row_valid_q ? {loaded_q[QUEUE-2:0], loaded_q[QUEUE-1]} : loaded_q;
  assign queue_full = queue_valid_q | (row_valid_q ? loaded_q : '0);
  assign queue_pop  = queue_full[queue_head_q] &
                      ((slice_parity ^ queue_parity_q[queue_head_q]) == send_free_bank);

  always_ff @(posedge clk) begin
    row_valid_q <= rst_n & offer_valid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      loaded_q      <= 4'b0001;
      queue_head_q  <= '0;
    end else begin
      queue_valid_q <= queue_full;
      if (queue_pop) begin
        queue_valid_q[queue_head_q] <= 1'b0;
        queue_head_q                <= queue_head_q + 2'd1;
      end
      loaded_q <= next_load;
    end
  end

  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    a2a_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_load[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[q])
    );

    logic                      parity_q;
    logic [BANK_ADDR_BITS-1:0] addr_q;
    logic [LANE_BITS-1:0]      data_q;

    always_ff @(posedge queue_clock[q]) begin
      parity_q <= offer_parity_q;
      addr_q   <= offer_addr_q;
      data_q   <= offer_data_q;
    end

    assign queue_parity_q[q] = parity_q;
    assign queue_addr_q[q]   = addr_q;
    assign queue_data[q]     = data_q;
  end

  // --------------------------------------------------------------------------
  // Send banks
  // --------------------------------------------------------------------------
  logic                           rotated_enable_q;
  logic [BANK_ADDR_BITS-1:0]      rotated_addr_q;
  logic                           wide_enable_q;
  logic [BANK_ADDR_BITS-1:0]      wide_addr_q;
  logic [LANE_BITS-1:0]           send_wdata_q;
  logic                           send_data_clock;
  logic [1:0]                     send_enable;
  logic [1:0]                     send_write;
  logic [1:0][BANK_ADDR_BITS-1:0] send_addr;
  logic [1:0][LANE_BITS-1:0]      send_rdata;

  always_ff @(posedge clk) begin
    rotated_enable_q <= rst_n & strd_valid;
    rotated_addr_q   <= strd_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_enable_q <= 1'b0;
    end else begin
      wide_enable_q <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    wide_addr_q <= queue_addr_q[queue_head_q];
  end

  // Both send banks share one data register, since only one bank takes a row-wide write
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
    assign send_enable[b] = (phase_parity == 1'(b)) ? rotated_enable_q : wide_enable_q;
    assign send_write[b]  = (phase_parity != 1'(b));
    assign send_addr[b]   = (phase_parity == 1'(b)) ? rotated_addr_q : wide_addr_q;

    a2a_sram_256x128 u_bank (
      .clk    (clk),
      .enable (send_enable[b]),
      .write  (send_write[b]),
      .addr   (send_addr[b]),
      .wdata  (send_wdata_q),
      .rdata  (send_rdata[b])
    );
  end

  // Rotated read return
  logic                 send_return_q;
  logic                 send_return_bank_q;
  logic [LANE_BITS-1:0] strd_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_return_q      <= 1'b0;
      send_return_bank_q <= 1'b0;
    end else begin
      send_return_q      <= rotated_enable_q;
      send_return_bank_q <= phase_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (send_return_q) begin
      strd_data_q <= send_rdata[send_return_bank_q];
    end
  end

  assign strd_data = strd_data_q;

  // --------------------------------------------------------------------------
  // Landing banks
  // --------------------------------------------------------------------------
  // The request is registered as it comes, and decoded in the next cycle on
  // its way to the bank pins. A row read for the bank in rotated use waits
  // one cycle, when that bank is free. The top never reads one port parity in
  // consecutive cycles, so a waiting read never meets one that goes at once.
  logic                           request_valid_q;
  logic                           request_parity_q;
  logic [BANK_ADDR_BITS-1:0]      request_addr_q;
  logic                           request_direct;
  logic                           defer_valid_q;
  logic [BANK_ADDR_BITS-1:0]      defer_addr_q;
  logic                           read_enable;
  logic [BANK_ADDR_BITS-1:0]      read_addr;
  logic                           write_enable_q;
  logic [BANK_ADDR_BITS-1:0]      write_addr_q;
  logic [LANE_BITS-1:0]           land_wdata_q;
  logic [1:0]                     land_enable;
  logic [1:0]                     land_write;
  logic [1:0][BANK_ADDR_BITS-1:0] land_addr;
  logic [1:0][LANE_BITS-1:0]      land_rdata;

  always_ff @(posedge clk) begin
    request_valid_q  <= rst_n & lrd_valid;
    request_parity_q <= lrd_port_parity;
    request_addr_q   <= lrd_addr;
    write_enable_q   <= rst_n & lwr_valid;
    write_addr_q     <= lwr_addr;
  end

  assign request_direct = request_valid_q & ((slice_parity ^ request_parity_q) == phase_parity);
  assign read_enable    = request_direct | defer_valid_q;
  assign read_addr      = defer_valid_q ? defer_addr_q : request_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_valid_q <= 1'b0;
    end else begin
      defer_valid_q <= request_valid_q & ~request_direct;
    end
  end

  always_ff @(posedge clk) begin
    defer_addr_q <= request_addr_q;
  end

  // Both landing banks share one data register, since only the bank in
  // rotated use is written. It loads in every cycle, because a clock gate
  // enabled from the lwr_valid pin would meet the gate's early clock inside
  // the slice's 15% of the cycle.
  always_ff @(posedge clk) begin
    land_wdata_q <= lwr_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_land
    assign land_enable[b] = (phase_parity == 1'(b)) ? read_enable : write_enable_q;
    assign land_write[b]  = (phase_parity != 1'(b));
    assign land_addr[b]   = (phase_parity == 1'(b)) ? read_addr : write_addr_q;

    a2a_sram_256x128 u_bank (
      .clk    (clk),
      .enable (land_enable[b]),
      .write  (land_write[b]),
      .addr   (land_addr[b]),
      .wdata  (land_wdata_q),
      .rdata  (land_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Row-wide read return, fixed at four cycles
  // --------------------------------------------------------------------------
  // A read that went at once is parked for a cycle in the hold register. The
  // sources of lrd_data are chosen by one-hot registers, so the bank data
  // passes one AND-OR gate.
  logic                 read_valid_q;
  logic                 read_early_q;
  logic                 read_bank_q;
  logic                 hold_load;
  logic                 hold_clock;
  logic                 return_load_q;
  logic                 return_hold_q;
  logic [1:0]           return_bank_q;
  logic                 return_clock;
  logic [LANE_BITS-1:0] land_hold_q;
  logic [LANE_BITS-1:0] lrd_data_q;

  assign hold_load = read_valid_q & read_early_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      read_early_q  <= 1'b0;
      read_bank_q   <= 1'b0;
      return_load_q <= 1'b0;
      return_hold_q <= 1'b0;
      return_bank_q <= '0;
    end else begin
      read_valid_q     <= request_valid_q;
      read_early_q     <= request_direct;
      read_bank_q      <= slice_parity ^ request_parity_q;
      return_load_q    <= read_valid_q;
      return_hold_q    <= read_valid_q & read_early_q;
      return_bank_q[0] <= read_valid_q & ~read_early_q & ~read_bank_q;
      return_bank_q[1] <= read_valid_q & ~read_early_q & read_bank_q;
    end
  end

  a2a_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    land_hold_q <= land_rdata[read_bank_q];
  end

  a2a_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load_q),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    lrd_data_q <= ({LANE_BITS{return_hold_q}} & land_hold_q) |
                  ({LANE_BITS{return_bank_q[0]}} & land_rdata[0]) |
                  ({LANE_BITS{return_bank_q[1]}} & land_rdata[1]);
  end

  assign lrd_data = lrd_data_q;

endmodule
