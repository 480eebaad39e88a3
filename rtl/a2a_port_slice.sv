// ============================================================================
// a2a_port_slice.sv : one link port and one lane of staging
// ============================================================================

module a2a_port_slice
  import a2a_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // identity and rotation
  input  logic [2:0]                slice_index,
  input  logic [2:0]                phase,

  // link port
  output logic                      link_tx_valid,
  input  logic                      link_tx_ready,
  output logic                      link_tx_first,
  output logic [LANE_BITS-1:0]      link_tx_data,
  input  logic                      link_rx_valid,
  input  logic                      link_rx_first,
  input  logic [LANE_BITS-1:0]      link_rx_data,

  // exchange settings, steady while xchg_active
  input  logic                      xchg_active,
  input  logic [XCHG_BITS-1:0]      xchg_number,
  input  logic [RANK_BITS-1:0]      xchg_rank,
  input  logic [CHUNK_BITS-1:0]     xchg_chunks,

  // step open
  input  logic                      open_valid,
  output logic                      open_ready,
  input  logic [STEP_BITS-1:0]      open_step,
  input  logic [RANK_BITS-1:0]      open_dest,
  input  logic [RANK_BITS-1:0]      open_src,

  // step sent
  output logic                      sent_valid,
  output logic [STEP_BITS-1:0]      sent_step,

  // chunk fetch
  output logic                      fetch_valid,
  input  logic                      fetch_ready,
  output logic [RANK_BITS-1:0]      fetch_dest,
  output logic [CHUNK_BITS-1:0]     fetch_chunk,
  output logic [STAGE_BITS-1:0]     fetch_stage,
  input  logic                      staged_valid,
  input  logic [STAGE_BITS-1:0]     staged_stage,

  // send staging write, row-wide
  input  logic                      rwr_valid,
  input  logic [2:0]                rwr_port,
  input  logic [BANK_ADDR_BITS-1:0] rwr_addr,
  input  logic [LANE_BITS-1:0]      rwr_data,

  // send staging read, rotated
  output logic                      txreq_valid,
  output logic [BANK_ADDR_BITS-1:0] txreq_addr,
  input  logic                      strd_valid,
  input  logic [BANK_ADDR_BITS-1:0] strd_addr,
  output logic [LANE_BITS-1:0]      strd_data,
  input  logic [LANE_BITS-1:0]      txlane_data,

  // landing staging write, rotated
  output logic                      rxlane_valid,
  output logic [BANK_ADDR_BITS-1:0] rxlane_addr,
  output logic [LANE_BITS-1:0]      rxlane_data,
  input  logic                      lwr_valid,
  input  logic [BANK_ADDR_BITS-1:0] lwr_addr,
  input  logic [LANE_BITS-1:0]      lwr_data,

  // landing row ready for memory
  output logic                      wrow_valid,
  input  logic                      wrow_ready,
  output logic [STAGE_BITS-1:0]     wrow_stage,
  output logic [ROW_INDEX_BITS-1:0] wrow_row,
  output logic [RANK_BITS-1:0]      wrow_src,
  output logic [CHUNK_BITS-1:0]     wrow_chunk,
  output logic [STEP_BITS-1:0]      wrow_step,
  output logic                      wrow_last,

  // landing staging read, row-wide
  input  logic                      lrd_valid,
  input  logic [2:0]                lrd_port,
  input  logic [BANK_ADDR_BITS-1:0] lrd_addr,
  output logic [LANE_BITS-1:0]      lrd_data,

  // W beat accepted for a landing row of this port
  input  logic                      wdone_valid,
  input  logic [STAGE_BITS-1:0]     wdone_stage,

  // errors
  output logic                      err_crc,
  output logic                      err_protocol
);

endmodule
