// ============================================================================
// a2a_rx_rotator.sv : parser lanes to the landing staging
// ============================================================================

module a2a_rx_rotator
  import a2a_pkg::*;
(
  input  logic                                    clk_core,
  input  logic                                    rst_n,
  input  logic [2:0]                              phase,
  input  logic [PORTS-1:0]                        rxlane_valid,
  input  logic [PORTS-1:0][BANK_ADDR_BITS-1:0]    rxlane_addr,
  input  logic [PORTS-1:0][LANE_BITS-1:0]         rxlane_data,
  output logic [PORTS-1:0]                        lwr_valid,
  output logic [PORTS-1:0][BANK_ADDR_BITS-1:0]    lwr_addr,
  output logic [PORTS-1:0][LANE_BITS-1:0]         lwr_data
);

  // Slice k takes the lane of port (k - phase) mod 8 in the same cycle.
  logic [PORTS-1:0][PORTS-1:0] select;
  logic [2:0]                  phase_next;

  assign phase_next = phase + 3'd1;

  always_ff @(posedge clk_core) begin
    for (int slice = 0; slice < PORTS; slice++) begin
      if (!rst_n) begin
        select[slice] <= PORTS'(1) << 3'(slice);
      end else begin
        select[slice] <= PORTS'(1) << 3'(slice - int'(phase_next));
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < PORTS; slice++) begin
      lwr_valid[slice] = 1'b0;
      lwr_addr[slice]  = '0;
      lwr_data[slice]  = '0;
      for (int port = 0; port < PORTS; port++) begin
        lwr_valid[slice] = lwr_valid[slice] | (select[slice][port] & rxlane_valid[port]);
        lwr_addr[slice]  = lwr_addr[slice] | ({BANK_ADDR_BITS{select[slice][port]}} & rxlane_addr[port]);
        lwr_data[slice]  = lwr_data[slice] | ({LANE_BITS{select[slice][port]}} & rxlane_data[port]);
      end
    end
  end

endmodule
