// ---------------------------------------------------------------------------
// lsq_tile.sv  Load-store queue bank tile
// ---------------------------------------------------------------------------

module lsq_tile
  import lsq_pkg::*;
(
  // Clock, reset, test
  input  logic                                    clk,
  input  logic                                    reset_in,
  input  logic [BANK_W-1:0]                       bank_id,
  input  logic                                    bank_enable_in,
  input  logic                                    scan_en,
  input  logic                                    test_mode,
  input  logic [TILE_CHAINS-1:0]                  scan_in,
  output logic [TILE_CHAINS-1:0]                  scan_out,

  // Allocation
  input  logic [ALLOC_SLOTS-1:0]                  alloc_valid,
  input  logic [ALLOC_SLOTS-1:0]                  alloc_store,
  input  logic [ALLOC_SLOTS-1:0][BANK_W-1:0]      alloc_bank,
  input  logic [ALLOC_SLOTS-1:0][OFFSET_W-1:0]    alloc_offset,
  input  logic [ALLOC_SLOTS-1:0][TAG_W-1:0]       alloc_rob_tag,

  // Load retire, store commit, store drain done
  input  logic [COMMIT_SLOTS-1:0]                 load_free_valid,
  input  logic [COMMIT_SLOTS-1:0][LQ_INDEX_W-1:0] load_free_index,
  input  logic [COMMIT_SLOTS-1:0]                 store_commit_valid,
  input  logic [COMMIT_SLOTS-1:0][SQ_INDEX_W-1:0] store_commit_index,
  input  logic                                    store_free_valid,
  input  logic [SQ_INDEX_W-1:0]                   store_free_index,

  // Flush
  input  logic                                    flush_valid,
  input  logic [TAG_W-1:0]                        flush_rob_tag,

  // Head positions for the age split
  input  logic                                    load_head_here,
  input  logic [LQ_OFFSET_W-1:0]                  load_head_offset,
  input  logic                                    store_head_here,
  input  logic [SQ_OFFSET_W-1:0]                  store_head_offset,

  // Load searches
  input  logic [LOAD_PORTS-1:0]                   load_valid,
  input  logic [LOAD_PORTS-1:0][LQ_INDEX_W-1:0]   load_index,
  input  logic [LOAD_PORTS-1:0][ADDR_W-1:0]       load_addr,
  input  logic [LOAD_PORTS-1:0][MASK_W-1:0]       load_mask,
  input  logic [LOAD_PORTS-1:0][TAG_W-1:0]        load_rob_tag,

  // Store searches
  input  logic [STORE_PORTS-1:0]                  store_valid,
  input  logic [STORE_PORTS-1:0][SQ_INDEX_W-1:0]  store_index,
  input  logic [STORE_PORTS-1:0][ADDR_W-1:0]      store_addr,
  input  logic [STORE_PORTS-1:0][MASK_W-1:0]      store_mask,
  input  logic [STORE_PORTS-1:0][DATA_W-1:0]      store_data,
  input  logic [STORE_PORTS-1:0][TAG_W-1:0]       store_rob_tag,

  // Drain read request
  input  logic                                    drain_read_valid,
  input  logic [SQ_INDEX_W-1:0]                   drain_read_index,

  // Load search results
  output logic [LOAD_PORTS-1:0]                   fwd_hit,
  output logic [LOAD_PORTS-1:0]                   fwd_young,
  output logic [LOAD_PORTS-1:0]                   fwd_cover,
  output logic [LOAD_PORTS-1:0][DATA_W-1:0]       fwd_data,

  // Store search results
  output logic [STORE_PORTS-1:0]                  viol_hit,
  output logic [STORE_PORTS-1:0]                  viol_young,
  output logic [STORE_PORTS-1:0][TAG_W-1:0]       viol_rob_tag,

  // Drain read data
  output logic                                    drain_hit,
  output logic [ADDR_W-1:0]                       drain_addr,
  output logic [MASK_W-1:0]                       drain_mask,
  output logic [DATA_W-1:0]                       drain_data
);

endmodule
