// ============================================================================
// a2a_rotation_control.sv : send staging read requests to the slices
// ============================================================================

module a2a_rotation_control
  import a2a_pkg::*;
(
  input  logic                                    clk_core,
  input  logic                                    rst_n,
  input  logic [2:0]                              phase,
  input  logic [PORTS-1:0]                        txreq_valid,
  input  logic [PORTS-1:0][BANK_ADDR_BITS-1:0]    txreq_addr,
  output logic [PORTS-1:0]                        strd_valid,
  output logic [PORTS-1:0][BANK_ADDR_BITS-1:0]    strd_addr
);

  // The request of port p in this cycle goes to slice (p + phase) mod 8,
  // which reads its bank in the next cycle.
  logic [PORTS-1:0][PORTS-1:0] select;
  logic [2:0]                  phase_next;
  logic [PORTS-1:0]            routed_valid;
  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] routed_addr;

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
      routed_valid[slice] = 1'b0;
      routed_addr[slice]  = '0;
      for (int port = 0; port < PORTS; port++) begin
        routed_valid[slice] = routed_valid[slice] | (select[slice][port] & txreq_valid[port]);
        routed_addr[slice]  = routed_addr[slice] | ({BANK_ADDR_BITS{select[slice][port]}} & txreq_addr[port]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      strd_valid <= '0;
    end else begin
      strd_valid <= routed_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    strd_addr <= routed_addr;
  end

endmodule
