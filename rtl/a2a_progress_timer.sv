// ============================================================================
// a2a_progress_timer.sv : exchange time-out without progress
// ============================================================================

module a2a_progress_timer (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        run,
  input  logic        progress,
  input  logic [31:0] timeout,
  output logic        expired
);

  logic [31:0] idle_cycles;
  logic        enabled;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !run || progress) begin
      idle_cycles <= '0;
    end else begin
      idle_cycles <= idle_cycles + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= (timeout != '0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !run) begin
      expired <= 1'b0;
    end else begin
      expired <= enabled && (idle_cycles == timeout);
    end
  end

endmodule
