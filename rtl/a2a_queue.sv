// ============================================================================
// a2a_queue.sv : small first-in first-out queue
// ============================================================================

module a2a_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  assign head      = entries[read_index];
  assign not_empty = (count != '0);
  assign full      = (count == DEPTH[INDEX_BITS:0]);

endmodule
