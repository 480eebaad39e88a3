// ============================================================================
// a2a_crc32c.sv : CRC-32C update over a data word
// ============================================================================

// Bytes are taken in increasing order and bits least significant first, as
// the reflected form of the Castagnoli polynomial requires. The caller keeps
// the initial value and the final inversion. Each output bit is the parity of
// fixed input masks, so synthesis builds balanced trees instead of a chain.
module a2a_crc32c #(
  parameter int DATA_BITS = 128
) (
  input  logic [31:0]          crc_in,
  input  logic [DATA_BITS-1:0] data,
  output logic [31:0]          crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // --------------------------------------------------------------------------
  // Bit-serial reference, used only to build the masks
  // --------------------------------------------------------------------------
  function automatic logic [31:0] serial(input logic [31:0]          seed,
                                         input logic [DATA_BITS-1:0] word);
    logic [31:0] state;
    logic        feedback;
    state = seed;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      feedback = state[0] ^ word[bit_index];
      state    = state >> 1;
      if (feedback) begin
        state = state ^ POLYNOMIAL;
      end
    end
    return state;
  endfunction

  function automatic logic [DATA_BITS-1:0] data_mask(input logic [4:0] out_bit);
    logic [DATA_BITS-1:0] mask;
    logic [DATA_BITS-1:0] unit;
    logic [31:0]          result;
    for (int in_bit = 0; in_bit < DATA_BITS; in_bit++) begin
      unit         = '0;
      unit[in_bit] = 1'b1;
      result       = serial(32'd0, unit);
      mask[in_bit] = result[out_bit];
    end
    return mask;
  endfunction

  function automatic logic [31:0] state_mask(input logic [4:0] out_bit);
    logic [31:0] mask;
    logic [31:0] result;
    for (int in_bit = 0; in_bit < 32; in_bit++) begin
      result       = serial(32'd1 << in_bit, '0);
      mask[in_bit] = result[out_bit];
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Parity trees
  // --------------------------------------------------------------------------
  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_bit
    localparam logic [DATA_BITS-1:0] DATA_MASK  = data_mask(5'(out_bit));
    localparam logic [31:0]          STATE_MASK = state_mask(5'(out_bit));

    assign crc_out[out_bit] = (^(data & DATA_MASK)) ^ (^(crc_in & STATE_MASK));
  end

endmodule
