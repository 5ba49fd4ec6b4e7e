// ---------------------------------------------------------------------------
// lsq_top.sv  Okavango-LSQ load-store queue
// ---------------------------------------------------------------------------

module lsq_top
  import lsq_pkg::*;
(
  // Clocks, resets, test
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    ring_clk,
  input  logic                                    ring_rst_n,
  input  logic                                    scan_en,
  input  logic                                    test_mode,
  input  logic [TOP_CHAINS-1:0]                   scan_in,
  output logic [TOP_CHAINS-1:0]                   scan_out,

  // Dispatch
  input  logic [ALLOC_SLOTS-1:0]                  disp_valid,
  input  logic [ALLOC_SLOTS-1:0]                  disp_store,
  input  logic [ALLOC_SLOTS-1:0][TAG_W-1:0]       disp_rob_tag,
  output logic                                    disp_ready,
  output logic [ALLOC_SLOTS-1:0]                  disp_alloc_valid,
  output logic [ALLOC_SLOTS-1:0][LQ_INDEX_W:0]    disp_alloc_index,

  // Commit and flush
  input  logic [2:0]                              rob_commit_loads,
  input  logic [2:0]                              rob_commit_stores,
  input  logic                                    rob_flush,
  input  logic [TAG_W-1:0]                        rob_flush_tag,
  input  logic                                    rob_flush_load_valid,
  input  logic [LQ_INDEX_W:0]                     rob_flush_load_index,
  input  logic                                    rob_flush_store_valid,
  input  logic [SQ_INDEX_W:0]                     rob_flush_store_index,

  // Load searches
  input  logic [LOAD_PORTS-1:0]                   agu_load_valid,
  input  logic [LOAD_PORTS-1:0][LQ_INDEX_W-1:0]   agu_load_index,
  input  logic [LOAD_PORTS-1:0][ADDR_W-1:0]       agu_load_addr,
  input  logic [LOAD_PORTS-1:0][MASK_W-1:0]       agu_load_mask,
  input  logic [LOAD_PORTS-1:0][TAG_W-1:0]        agu_load_rob_tag,

  // Store searches
  input  logic [STORE_PORTS-1:0]                  agu_store_valid,
  input  logic [STORE_PORTS-1:0][SQ_INDEX_W-1:0]  agu_store_index,
  input  logic [STORE_PORTS-1:0][ADDR_W-1:0]      agu_store_addr,
  input  logic [STORE_PORTS-1:0][MASK_W-1:0]      agu_store_mask,
  input  logic [STORE_PORTS-1:0][DATA_W-1:0]      agu_store_data,
  input  logic [STORE_PORTS-1:0][TAG_W-1:0]       agu_store_rob_tag,

  // Forward results
  output logic [LOAD_PORTS-1:0]                   fwd_valid,
  output logic [LOAD_PORTS-1:0]                   fwd_hit,
  output logic [LOAD_PORTS-1:0]                   fwd_retry,
  output logic [LOAD_PORTS-1:0][DATA_W-1:0]       fwd_data,

  // Ordering violations
  output logic [STORE_PORTS-1:0]                  viol_valid,
  output logic [STORE_PORTS-1:0]                  viol_hit,
  output logic [STORE_PORTS-1:0][TAG_W-1:0]       viol_rob_tag,

  // D-cache store drain and miss events
  output logic                                    dc_store_valid,
  input  logic                                    dc_store_ready,
  output logic [ADDR_W-1:0]                       dc_store_addr,
  output logic [MASK_W-1:0]                       dc_store_mask,
  output logic [DATA_W-1:0]                       dc_store_data,
  input  logic                                    dc_miss_start,
  input  logic                                    dc_miss_done,

  // Configuration ring
  input  logic                                    ring_si,
  output logic                                    ring_so,
  input  logic                                    ring_shift,
  input  logic                                    ring_capture,
  input  logic                                    ring_update
);

endmodule
