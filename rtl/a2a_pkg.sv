// ============================================================================
// a2a_pkg.sv : sizes and link word fields of the exchange engine
// ============================================================================

package a2a_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PORTS           = 8;
  localparam int LANE_BITS       = 128;
  localparam int ROW_BITS        = 1024;
  localparam int ROW_BYTES       = 128;
  localparam int ADDR_BITS       = 48;
  localparam int RANK_BITS       = 7;
  localparam int STEP_BITS       = 7;
  localparam int XCHG_BITS       = 8;
  localparam int CHUNK_BITS      = 8;
  localparam int STAGE_CHUNKS    = 8;
  localparam int STAGE_BITS      = 3;
  localparam int CHUNK_ROWS      = 8;
  localparam int ROW_INDEX_BITS  = 3;
  localparam int BANK_ADDR_BITS  = 8;
  localparam int AXI_ID_BITS     = 3;
  localparam int STATUS_BITS     = 5;

  // Open step slots per port; set from the first synthesis, 8 to 32 accepted
  localparam int OPEN_SLOTS      = 8;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS   = 16;
  localparam int SCAN_PORTS        = TOP_SCAN_CHAINS + PORTS * SLICE_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Link word fields
  // --------------------------------------------------------------------------
  localparam logic [3:0] WORD_HEADER = 4'd1;
  localparam logic [3:0] WORD_CREDIT = 4'd2;

  localparam int F_CHECK_LO   = 96;
  localparam int F_TYPE_LO    = 92;
  localparam int F_XCHG_LO    = 84;
  localparam int F_DEST_LO    = 77;
  localparam int F_SRC_LO     = 70;
  localparam int F_STEP_LO    = 63;
  localparam int F_CHUNK_LO   = 55;
  localparam int F_CRVALID    = 54;
  localparam int F_CRSTEP_LO  = 47;
  localparam int F_CRCOUNT_LO = 43;

  // --------------------------------------------------------------------------
  // Completion status bits
  // --------------------------------------------------------------------------
  localparam int ST_CRC      = 0;
  localparam int ST_PROTOCOL = 1;
  localparam int ST_TIMEOUT  = 2;
  localparam int ST_CONFIG   = 3;
  localparam int ST_MEMORY   = 4;

endpackage
