// ============================================================================
// a2a_tx_rotator.sv : send staging lanes to the builders
// ============================================================================

module a2a_tx_rotator
  import a2a_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic [2:0]                          phase,
  input  logic [PORTS-1:0][LANE_BITS-1:0]     strd_data,
  output logic [PORTS-1:0][LANE_BITS-1:0]     txlane_data
);

  // Slice p takes the lane read four cycles earlier, from slice
  // (p + phase + 4) mod 8. The one-hot selects are registered a cycle ahead
  // so that the path from slice to slice holds one level of multiplexers.
  logic [PORTS-1:0][PORTS-1:0] select;
  logic [2:0]                  phase_next;

  assign phase_next = phase + 3'd1;

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        select[port] <= PORTS'(1) << 3'(port + 4);
      end else begin
        select[port] <= PORTS'(1) << 3'(port + 4 + int'(phase_next));
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      txlane_data[port] = '0;
      for (int slice = 0; slice < PORTS; slice++) begin
        txlane_data[port] = txlane_data[port] | ({LANE_BITS{select[port][slice]}} & strd_data[slice]);
      end
    end
  end

endmodule
