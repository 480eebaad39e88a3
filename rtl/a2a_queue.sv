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

  // DEPTH is a power of two. The pointers carry one bit more than the index,
  // so empty and full come from the pointers alone and no count is kept.
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= push_data;
    end
  end

  assign head      = entries[read_pointer[INDEX_BITS-1:0]];
  assign not_empty = (write_pointer != read_pointer);
  assign full      = (write_pointer == {~read_pointer[INDEX_BITS], read_pointer[INDEX_BITS-1:0]});

endmodule
