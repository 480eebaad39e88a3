// ============================================================================
// a2a_reset_sync.sv : reset synchronizer, assertion and release at an edge
// ============================================================================

module a2a_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // The pin is sampled like any other asynchronous input, with no clear on
  // the stages, so the reset asserts at a clock edge as well as releasing at
  // one. Handshakes gated with it then change only at edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Test mode holds the reset off, so that scan alone sets the registers and
  // the reset pin reaches no logic but the two stages
  assign rst_out_n = stage2 | test_mode;

endmodule
