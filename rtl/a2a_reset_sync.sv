// ============================================================================
// a2a_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module a2a_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode holds the reset off, so that scan alone sets the registers and
  // the reset pin reaches no logic but the two stages
  assign rst_out_n = stage2 | test_mode;

endmodule
