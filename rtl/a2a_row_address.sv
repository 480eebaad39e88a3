// ============================================================================
// a2a_row_address.sv : pipelined row address, base plus peer times stride
// ============================================================================

module a2a_row_address #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                advance,

  input  logic                in_valid,
  input  logic [40:0]         in_base,
  input  logic [24:0]         in_stride,
  input  logic [6:0]          in_peer,
  input  logic [10:0]         in_offset,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [40:0]         out_row,
  output logic [TAG_BITS-1:0] out_tag
);

  // Addresses are counted in 128-byte rows, so the peer product and the
  // offset {chunk, row} add without shifts. The sum wraps at 2^41 rows. The
  // whole pipeline holds while advance is low.

  // --------------------------------------------------------------------------
  // Stage 1: partial products in pairs, base plus offset
  // --------------------------------------------------------------------------
  logic                stage1_valid;
  logic [26:0]         stage1_pair0;
  logic [26:0]         stage1_pair1;
  logic [26:0]         stage1_pair2;
  logic [24:0]         stage1_top;
  logic [40:0]         stage1_base;
  logic [TAG_BITS-1:0] stage1_tag;

  function automatic logic [26:0] pair_product(logic [24:0] stride, logic [1:0] bits);
    logic [26:0] low;
    logic [26:0] high;
    low  = bits[0] ? {2'b00, stride} : 27'd0;
    high = bits[1] ? {1'b0, stride, 1'b0} : 27'd0;
    return low + high;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      stage1_pair0 <= pair_product(in_stride, in_peer[1:0]);
      stage1_pair1 <= pair_product(in_stride, in_peer[3:2]);
      stage1_pair2 <= pair_product(in_stride, in_peer[5:4]);
      stage1_top   <= in_peer[6] ? in_stride : 25'd0;
      stage1_base  <= in_base + {30'd0, in_offset};
      stage1_tag   <= in_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: products of four and three peer bits
  // --------------------------------------------------------------------------
  logic                stage2_valid;
  logic [28:0]         stage2_low;
  logic [28:0]         stage2_high;
  logic [40:0]         stage2_base;
  logic [TAG_BITS-1:0] stage2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage1_valid) begin
      stage2_low  <= {2'b00, stage1_pair0} + {stage1_pair1, 2'b00};
      stage2_high <= {2'b00, stage1_pair2} + {2'b00, stage1_top, 2'b00};
      stage2_base <= stage1_base;
      stage2_tag  <= stage1_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: row address
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage2_valid) begin
      out_row <= stage2_base + {12'd0, stage2_low} + {8'd0, stage2_high, 4'd0};
      out_tag <= stage2_tag;
    end
  end

endmodule
