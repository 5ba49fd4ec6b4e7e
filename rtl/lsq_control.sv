// ---------------------------------------------------------------------------
// lsq_control.sv  Allocation, pointers, drain and resize control
// ---------------------------------------------------------------------------

module lsq_control
  import lsq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,

  // Dispatch pins
  input  logic [ALLOC_SLOTS-1:0]                  disp_valid,
  input  logic [ALLOC_SLOTS-1:0]                  disp_store,
  input  logic [ALLOC_SLOTS-1:0][TAG_W-1:0]       disp_rob_tag,
  output logic                                    disp_ready,
  output logic [ALLOC_SLOTS-1:0]                  disp_alloc_valid,
  output logic [ALLOC_SLOTS-1:0][LQ_INDEX_W:0]    disp_alloc_index,

  // Commit and flush pins
  input  logic [2:0]                              rob_commit_loads,
  input  logic [2:0]                              rob_commit_stores,
  input  logic                                    rob_flush,
  input  logic [TAG_W-1:0]                        rob_flush_tag,
  input  logic                                    rob_flush_load_valid,
  input  logic [LQ_INDEX_W:0]                     rob_flush_load_index,
  input  logic                                    rob_flush_store_valid,
  input  logic [SQ_INDEX_W:0]                     rob_flush_store_index,

  // D-cache pins
  output logic                                    dc_store_valid,
  input  logic                                    dc_store_ready,
  output logic [ADDR_W-1:0]                       dc_store_addr,
  output logic [MASK_W-1:0]                       dc_store_mask,
  output logic [DATA_W-1:0]                       dc_store_data,
  input  logic                                    dc_miss_start,
  input  logic                                    dc_miss_done,

  // Tile allocation bus
  output logic [ALLOC_SLOTS-1:0]                  tile_alloc_valid,
  output logic [ALLOC_SLOTS-1:0]                  tile_alloc_store,
  output logic [ALLOC_SLOTS-1:0][BANK_W-1:0]      tile_alloc_bank,
  output logic [ALLOC_SLOTS-1:0][OFFSET_W-1:0]    tile_alloc_offset,
  output logic [ALLOC_SLOTS-1:0][TAG_W-1:0]       tile_alloc_rob_tag,

  // Tile retire, commit, drain done and flush
  output logic [COMMIT_SLOTS-1:0]                 tile_load_free_valid,
  output logic [COMMIT_SLOTS-1:0][LQ_INDEX_W-1:0] tile_load_free_index,
  output logic [COMMIT_SLOTS-1:0]                 tile_store_commit_valid,
  output logic [COMMIT_SLOTS-1:0][SQ_INDEX_W-1:0] tile_store_commit_index,
  output logic                                    tile_store_free_valid,
  output logic [SQ_INDEX_W-1:0]                   tile_store_free_index,
  output logic                                    tile_flush_valid,
  output logic [TAG_W-1:0]                        tile_flush_rob_tag,

  // Head positions
  output logic [BANK_W-1:0]                       load_head_bank,
  output logic [LQ_OFFSET_W-1:0]                  load_head_offset,
  output logic [BANK_W-1:0]                       store_head_bank,
  output logic [SQ_OFFSET_W-1:0]                  store_head_offset,

  // Drain read
  output logic                                    tile_drain_read_valid,
  output logic [SQ_INDEX_W-1:0]                   tile_drain_read_index,
  input  logic                                    drain_hit,
  input  logic [ADDR_W-1:0]                       drain_addr,
  input  logic [MASK_W-1:0]                       drain_mask,
  input  logic [DATA_W-1:0]                       drain_data,

  // Live banks
  output logic [NUM_BANKS-1:0]                    bank_enable,
  output logic [NUM_BANKS-1:0]                    live_mask,

  // Configuration from the ring
  input  logic                                    config_load,
  input  logic [3:0]                              config_sample_log2,
  input  logic [4:0]                              config_update_log2,
  input  logic [15:0]                             config_overflow_threshold,
  input  logic [3:0]                              config_force_size,
  input  logic [7:0]                              config_margin,

  // Status to the ring
  output logic [3:0]                              status_live_banks,
  output logic                                    status_retiring,
  output logic [7:0]                              status_load_average,
  output logic [7:0]                              status_store_average,
  output logic [15:0]                             status_stall_count,
  output logic [7:0]                              status_miss_count,
  output logic [15:0]                             status_resize_events,
  output logic [3:0]                              status_applied
);

endmodule
