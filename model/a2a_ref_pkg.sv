// ============================================================================
// a2a_ref_pkg.sv : reference model of the exchange engine
// ============================================================================

package a2a_ref_pkg;

  // --------------------------------------------------------------------------
  // Exchange setup
  // --------------------------------------------------------------------------
  typedef struct {
    int unsigned     rank;
    int unsigned     nranks;
    int unsigned     window;
    longint unsigned send_stride;
    longint unsigned land_stride;
    int unsigned     timeout;
    int unsigned     err_enable;
    longint unsigned send_base;
    longint unsigned land_base;
    int unsigned     chunks;
    int unsigned     tag;
  } xchg_t;

  typedef struct {
    int unsigned step;
    int unsigned chunk;
    int unsigned row;
  } row_ref_t;

  localparam longint unsigned ADDR_MASK = 64'h0000_FFFF_FFFF_FFFF;

  localparam int STATUS_CRC      = 0;
  localparam int STATUS_PROTOCOL = 1;
  localparam int STATUS_TIMEOUT  = 2;
  localparam int STATUS_CONFIG   = 3;
  localparam int STATUS_MEMORY   = 4;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_RANK        = 16'h0004;
  localparam logic [15:0] REG_NRANKS      = 16'h0008;
  localparam logic [15:0] REG_WINDOW      = 16'h000C;
  localparam logic [15:0] REG_SEND_STRIDE = 16'h0010;
  localparam logic [15:0] REG_LAND_STRIDE = 16'h0014;
  localparam logic [15:0] REG_TIMEOUT     = 16'h0018;
  localparam logic [15:0] REG_ERR_ENABLE  = 16'h001C;

  localparam logic [31:0] ID_VALUE        = 32'h47A2_0001;

  function automatic bit reg_mapped(logic [15:0] addr);
    return addr inside {REG_ID, REG_RANK, REG_NRANKS, REG_WINDOW, REG_SEND_STRIDE,
                        REG_LAND_STRIDE, REG_TIMEOUT, REG_ERR_ENABLE};
  endfunction

  function automatic logic [31:0] reg_default(logic [15:0] addr);
    case (addr)
      REG_ID:         return ID_VALUE;
      REG_NRANKS:     return 32'd2;
      REG_WINDOW:     return 32'd127;
      REG_TIMEOUT:    return 32'h0010_0000;
      REG_ERR_ENABLE: return 32'h1F;
      default:        return 32'd0;
    endcase
  endfunction

  // Bits that a write keeps and a read returns
  function automatic logic [31:0] reg_mask(logic [15:0] addr);
    case (addr)
      REG_RANK:        return 32'h0000_007F;
      REG_NRANKS:      return 32'h0000_00FF;
      REG_WINDOW:      return 32'h0000_00FF;
      REG_SEND_STRIDE: return 32'hFFFF_FF80;
      REG_LAND_STRIDE: return 32'hFFFF_FF80;
      REG_TIMEOUT:     return 32'hFFFF_FFFF;
      REG_ERR_ENABLE:  return 32'h0000_001F;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Checksums and data patterns
  // --------------------------------------------------------------------------
  // Kept as class methods so a simulator compiles each body once instead of
  // unrolling it at every call site.
  class ref_math;

    // CRC-32C, reflected, bytes in increasing order
    static function logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
      logic [31:0] value;
      value = crc ^ {24'd0, data};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
      end
      return value;
    endfunction

    static function logic [31:0] crc32c_bytes(logic [31:0] crc, logic [127:0] data, int count);
      logic [31:0] value;
      value = crc;
      for (int byte_index = 0; byte_index < count; byte_index++) begin
        value = crc32c_byte(value, data[8*byte_index +: 8]);
      end
      return value;
    endfunction

    static function logic [31:0] header_check(logic [95:0] fields);
      return crc32c_bytes(32'hFFFF_FFFF, {32'd0, fields}, 12) ^ 32'hFFFF_FFFF;
    endfunction

    // data patterns
    static function longint unsigned mix64(longint unsigned seed);
      longint unsigned value;
      value = seed + 64'h9E37_79B9_7F4A_7C15;
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    // Memory that was never written reads as a function of its address
    static function logic [127:0] memory_lane(longint unsigned row_addr, int lane);
      longint unsigned key;
      key = ((row_addr >> 7) << 4) | longint'(lane);
      return {mix64(key ^ 64'h5A5A_0000_0000_0001), mix64(key ^ 64'hC3C3_0000_0000_0002)};
    endfunction

    static function logic [1023:0] memory_row(longint unsigned row_addr);
      logic [1023:0] row;
      for (int lane = 0; lane < 8; lane++) begin
        row[128*lane +: 128] = memory_lane(row_addr, lane);
      end
      return row;
    endfunction

    // Payload that a peer sends, a function of (exchange, source, step, chunk, word)
    static function logic [127:0] payload_word(int unsigned exchange, int unsigned src,
                                                  int unsigned step, int unsigned chunk,
                                                  int unsigned word);
      longint unsigned key;
      key = (longint'(exchange) << 40) | (longint'(src) << 32) | (longint'(step) << 24)
          | (longint'(chunk) << 8) | longint'(word);
      return {mix64(key ^ 64'h0F0F_0000_0000_0003), mix64(key ^ 64'hF0F0_0000_0000_0004)};
    endfunction

    static function logic [31:0] payload_crc(int unsigned exchange, int unsigned src,
                                                int unsigned step, int unsigned chunk);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int word = 0; word < 64; word++) begin
        crc = crc32c_bytes(crc, payload_word(exchange, src, step, chunk, word), 16);
      end
      return crc ^ 32'hFFFF_FFFF;
    endfunction

    // landing rows
    static function logic [1023:0] land_row_data(xchg_t x, int unsigned step,
                                                    int unsigned chunk, int unsigned row);
      logic [1023:0] data;
      for (int lane = 0; lane < 8; lane++) begin
        data[128*lane +: 128] = payload_word(x.tag, step_src(x, step), step, chunk, 8*row + lane);
      end
      return data;
    endfunction

  endclass

  function automatic logic [31:0] crc32c_bytes(logic [31:0] crc, logic [127:0] data, int count);
    return ref_math::crc32c_bytes(crc, data, count);
  endfunction

  function automatic logic [31:0] header_check(logic [95:0] fields);
    return ref_math::header_check(fields);
  endfunction

  function automatic logic [1023:0] memory_row(longint unsigned row_addr);
    return ref_math::memory_row(row_addr);
  endfunction

  function automatic logic [127:0] payload_word(int unsigned exchange, int unsigned src,
                                                int unsigned step, int unsigned chunk,
                                                int unsigned word);
    return ref_math::payload_word(exchange, src, step, chunk, word);
  endfunction

  function automatic logic [31:0] payload_crc(int unsigned exchange, int unsigned src,
                                              int unsigned step, int unsigned chunk);
    return ref_math::payload_crc(exchange, src, step, chunk);
  endfunction

  function automatic logic [1023:0] land_row_data(xchg_t x, int unsigned step,
                                                  int unsigned chunk, int unsigned row);
    return ref_math::land_row_data(x, step, chunk, row);
  endfunction

  function automatic logic [31:0] crc32c_string(string text);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int index = 0; index < text.len(); index++) begin
      value = ref_math::crc32c_byte(value, text[index]);
    end
    return value ^ 32'hFFFF_FFFF;
  endfunction

  // --------------------------------------------------------------------------
  // Link words
  // --------------------------------------------------------------------------
  localparam int TYPE_HEADER = 1;
  localparam int TYPE_CREDIT = 2;

  function automatic logic [127:0] control_word(int unsigned word_type, int unsigned exchange,
                                                int unsigned dest, int unsigned src,
                                                int unsigned step, int unsigned chunk,
                                                bit cr_valid, int unsigned cr_step,
                                                int unsigned cr_count);
    logic [95:0] fields;
    fields        = '0;
    fields[95:92] = word_type[3:0];
    fields[91:84] = exchange[7:0];
    fields[83:77] = dest[6:0];
    fields[76:70] = src[6:0];
    fields[69:63] = step[6:0];
    fields[62:55] = chunk[7:0];
    fields[54]    = cr_valid;
    fields[53:47] = cr_step[6:0];
    fields[46:43] = cr_count[3:0];
    return {header_check(fields), fields};
  endfunction

  function automatic bit word_check_ok(logic [127:0] word);
    return word[127:96] == header_check(word[95:0]);
  endfunction

  function automatic int unsigned word_type(logic [127:0] word);
    return int'(word[95:92]);
  endfunction

  function automatic int unsigned word_exchange(logic [127:0] word);
    return int'(word[91:84]);
  endfunction

  function automatic int unsigned word_dest(logic [127:0] word);
    return int'(word[83:77]);
  endfunction

  function automatic int unsigned word_src(logic [127:0] word);
    return int'(word[76:70]);
  endfunction

  function automatic int unsigned word_step(logic [127:0] word);
    return int'(word[69:63]);
  endfunction

  function automatic int unsigned word_chunk(logic [127:0] word);
    return int'(word[62:55]);
  endfunction

  function automatic bit word_cr_valid(logic [127:0] word);
    return word[54];
  endfunction

  function automatic int unsigned word_cr_step(logic [127:0] word);
    return int'(word[53:47]);
  endfunction

  function automatic int unsigned word_cr_count(logic [127:0] word);
    return int'(word[46:43]);
  endfunction

  function automatic logic [127:0] trailer_word(logic [31:0] crc);
    return {96'd0, crc};
  endfunction

  // --------------------------------------------------------------------------
  // Steps and addresses
  // --------------------------------------------------------------------------
  function automatic int unsigned step_port(int unsigned step);
    return step % 8;
  endfunction

  function automatic int unsigned step_dest(xchg_t x, int unsigned step);
    return (x.rank + step) % x.nranks;
  endfunction

  function automatic int unsigned step_src(xchg_t x, int unsigned step);
    return (x.rank + x.nranks - step) % x.nranks;
  endfunction

  function automatic longint unsigned send_row_addr(xchg_t x, int unsigned step,
                                                    int unsigned chunk, int unsigned row);
    return (x.send_base + longint'(step_dest(x, step)) * x.send_stride
            + 1024 * longint'(chunk) + 128 * longint'(row)) & ADDR_MASK;
  endfunction

  function automatic longint unsigned land_row_addr(xchg_t x, int unsigned step,
                                                    int unsigned chunk, int unsigned row);
    return (x.land_base + longint'(step_src(x, step)) * x.land_stride
            + 1024 * longint'(chunk) + 128 * longint'(row)) & ADDR_MASK;
  endfunction


  // Row of the exchange at a memory address, or 0 when the address has none
  function automatic bit send_row_lookup(xchg_t x, longint unsigned addr, output row_ref_t found);
    longint unsigned offset;
    longint unsigned rest;
    int unsigned     dest;
    found  = '{0, 0, 0};
    offset = (addr - x.send_base) & ADDR_MASK;
    if (offset[6:0] != 0 || (x.send_stride == 0 && x.nranks != 2)) begin
      return 0;
    end
    if (x.send_stride == 0) begin
      dest = (x.rank + 1) % 2;
      rest = offset;
    end else begin
      dest = int'(offset / x.send_stride);
      rest = offset % x.send_stride;
    end
    if (dest >= x.nranks || dest == x.rank || rest >= 1024 * longint'(x.chunks)) begin
      return 0;
    end
    found.step  = (dest + x.nranks - x.rank) % x.nranks;
    found.chunk = int'(rest / 1024);
    found.row   = int'((rest % 1024) / 128);
    return 1;
  endfunction

  function automatic bit land_row_lookup(xchg_t x, longint unsigned addr, output row_ref_t found);
    longint unsigned offset;
    longint unsigned rest;
    int unsigned     src;
    found  = '{0, 0, 0};
    offset = (addr - x.land_base) & ADDR_MASK;
    if (offset[6:0] != 0 || (x.land_stride == 0 && x.nranks != 2)) begin
      return 0;
    end
    if (x.land_stride == 0) begin
      src  = (x.rank + 1) % 2;
      rest = offset;
    end else begin
      src  = int'(offset / x.land_stride);
      rest = offset % x.land_stride;
    end
    if (src >= x.nranks || src == x.rank || rest >= 1024 * longint'(x.chunks)) begin
      return 0;
    end
    found.step  = (x.rank + x.nranks - src) % x.nranks;
    found.chunk = int'(rest / 1024);
    found.row   = int'((rest % 1024) / 128);
    return 1;
  endfunction

  function automatic bit same_exchange(xchg_t a, xchg_t b);
    return a.rank == b.rank && a.nranks == b.nranks && a.window == b.window
        && a.send_stride == b.send_stride && a.land_stride == b.land_stride
        && a.timeout == b.timeout && a.err_enable == b.err_enable
        && a.send_base == b.send_base && a.land_base == b.land_base
        && a.chunks == b.chunks && a.tag == b.tag;
  endfunction

  // Steps that move data; none when N is 1 or the slices are empty
  function automatic int unsigned step_count(xchg_t x);
    if (x.nranks <= 1 || x.chunks == 0) begin
      return 0;
    end
    return x.nranks - 1;
  endfunction

  // Row that a write of this port lands, for zones that may overlap
  function automatic bit land_row_find(xchg_t x, longint unsigned addr, int unsigned port,
                                       output row_ref_t found);
    longint unsigned offset;
    found = '{0, 0, 0};
    for (int unsigned step = (port == 0) ? 8 : port; step <= step_count(x); step += 8) begin
      offset = (addr - x.land_base - longint'(step_src(x, step)) * x.land_stride) & ADDR_MASK;
      if (offset[6:0] == 0 && offset < 1024 * longint'(x.chunks)) begin
        found.step  = step;
        found.chunk = int'(offset / 1024);
        found.row   = int'((offset % 1024) / 128);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit zones_overlap(xchg_t x);
    return step_count(x) > 1 && x.land_stride < 1024 * longint'(x.chunks);
  endfunction

  // --------------------------------------------------------------------------
  // Completion status
  // --------------------------------------------------------------------------
  function automatic logic [4:0] expected_status(xchg_t x, bit crc_error, bit protocol_error,
                                                 bit timeout, bit config_error,
                                                 bit memory_error);
    logic [4:0] status;
    status                  = '0;
    status[STATUS_CRC]      = crc_error && x.err_enable[STATUS_CRC];
    status[STATUS_PROTOCOL] = protocol_error && x.err_enable[STATUS_PROTOCOL];
    status[STATUS_TIMEOUT]  = timeout;
    status[STATUS_CONFIG]   = config_error;
    status[STATUS_MEMORY]   = memory_error && x.err_enable[STATUS_MEMORY];
    return status;
  endfunction

endpackage
