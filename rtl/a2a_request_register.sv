// ============================================================================
// a2a_request_register.sv : AXI request register with one spare entry
// ============================================================================

module a2a_request_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_load
);

  // The output register drives the pins. A request pushed while it waits
  // goes to the spare entry, and space comes from the spare's flop alone, so
  // the ready input reaches only these registers.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;

  assign space    = !spare_valid;
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (spare_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid   <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= spare_valid ? spare_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !out_free) begin
      spare_data <= push_data;
    end
  end

endmodule
