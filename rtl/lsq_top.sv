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


  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each tile registers its reset input once more, so the tiles leave reset one cycle after the
  // spine. Every tile input passes a spine register first, so nothing reaches a tile earlier.
  logic core_reset;
  logic ring_reset;

  lsq_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_reset (core_reset),
    .ring_reset (ring_reset)
  );

  // ---------------------------------------------------------------------------
  // Control unit
  // ---------------------------------------------------------------------------

  logic [ALLOC_SLOTS-1:0]                  tile_alloc_valid;
  logic [ALLOC_SLOTS-1:0]                  tile_alloc_store;
  logic [ALLOC_SLOTS-1:0][BANK_W-1:0]      tile_alloc_bank;
  logic [ALLOC_SLOTS-1:0][OFFSET_W-1:0]    tile_alloc_offset;
  logic [ALLOC_SLOTS-1:0][TAG_W-1:0]       tile_alloc_rob_tag;
  logic [COMMIT_SLOTS-1:0]                 tile_load_free_valid;
  logic [COMMIT_SLOTS-1:0][LQ_INDEX_W-1:0] tile_load_free_index;
  logic [COMMIT_SLOTS-1:0]                 tile_store_commit_valid;
  logic [COMMIT_SLOTS-1:0][SQ_INDEX_W-1:0] tile_store_commit_index;
  logic                                    tile_store_free_valid;
  logic [SQ_INDEX_W-1:0]                   tile_store_free_index;
  logic                                    tile_flush_valid;
  logic [TAG_W-1:0]                        tile_flush_rob_tag;
  logic [BANK_W-1:0]                       load_head_bank;
  logic [LQ_OFFSET_W-1:0]                  load_head_offset;
  logic [BANK_W-1:0]                       store_head_bank;
  logic [SQ_OFFSET_W-1:0]                  store_head_offset;
  logic                                    tile_drain_read_valid;
  logic [SQ_INDEX_W-1:0]                   tile_drain_read_index;
  logic                                    drain_hit;
  logic [ADDR_W-1:0]                       drain_addr;
  logic [MASK_W-1:0]                       drain_mask;
  logic [DATA_W-1:0]                       drain_data;
  logic [NUM_BANKS-1:0]                    bank_enable;
  logic [NUM_BANKS-1:0]                    live_mask;

  logic                                    config_load;
  logic [3:0]                              config_sample_log2;
  logic [4:0]                              config_update_log2;
  logic [15:0]                             config_overflow_threshold;
  logic [3:0]                              config_force_size;
  logic [7:0]                              config_margin;
  logic [3:0]                              status_live_banks;
  logic                                    status_retiring;
  logic [7:0]                              status_load_average;
  logic [7:0]                              status_store_average;
  logic [15:0]                             status_stall_count;
  logic [7:0]                              status_miss_count;
  logic [15:0]                             status_resize_events;
  logic [3:0]                              status_applied;

  lsq_control u_control (
    .clk                       (clk),
    .reset                     (core_reset),
    .disp_valid                (disp_valid),
    .disp_store                (disp_store),
    .disp_rob_tag              (disp_rob_tag),
    .disp_ready                (disp_ready),
    .disp_alloc_valid          (disp_alloc_valid),
    .disp_alloc_index          (disp_alloc_index),
    .rob_commit_loads          (rob_commit_loads),
    .rob_commit_stores         (rob_commit_stores),
    .rob_flush                 (rob_flush),
    .rob_flush_tag             (rob_flush_tag),
    .rob_flush_load_valid      (rob_flush_load_valid),
    .rob_flush_load_index      (rob_flush_load_index),
    .rob_flush_store_valid     (rob_flush_store_valid),
    .rob_flush_store_index     (rob_flush_store_index),
    .dc_store_valid            (dc_store_valid),
    .dc_store_ready            (dc_store_ready),
    .dc_store_addr             (dc_store_addr),
    .dc_store_mask             (dc_store_mask),
    .dc_store_data             (dc_store_data),
    .dc_miss_start             (dc_miss_start),
    .dc_miss_done              (dc_miss_done),
    .tile_alloc_valid          (tile_alloc_valid),
    .tile_alloc_store          (tile_alloc_store),
    .tile_alloc_bank           (tile_alloc_bank),
    .tile_alloc_offset         (tile_alloc_offset),
    .tile_alloc_rob_tag        (tile_alloc_rob_tag),
    .tile_load_free_valid      (tile_load_free_valid),
    .tile_load_free_index      (tile_load_free_index),
    .tile_store_commit_valid   (tile_store_commit_valid),
    .tile_store_commit_index   (tile_store_commit_index),
    .tile_store_free_valid     (tile_store_free_valid),
    .tile_store_free_index     (tile_store_free_index),
    .tile_flush_valid          (tile_flush_valid),
    .tile_flush_rob_tag        (tile_flush_rob_tag),
    .load_head_bank            (load_head_bank),
    .load_head_offset          (load_head_offset),
    .store_head_bank           (store_head_bank),
    .store_head_offset         (store_head_offset),
    .tile_drain_read_valid     (tile_drain_read_valid),
    .tile_drain_read_index     (tile_drain_read_index),
    .drain_hit                 (drain_hit),
    .drain_addr                (drain_addr),
    .drain_mask                (drain_mask),
    .drain_data                (drain_data),
    .bank_enable               (bank_enable),
    .live_mask                 (live_mask),
    .config_load               (config_load),
    .config_sample_log2        (config_sample_log2),
    .config_update_log2        (config_update_log2),
    .config_overflow_threshold (config_overflow_threshold),
    .config_force_size         (config_force_size),
    .config_margin             (config_margin),
    .status_live_banks         (status_live_banks),
    .status_retiring           (status_retiring),
    .status_load_average       (status_load_average),
    .status_store_average      (status_store_average),
    .status_stall_count        (status_stall_count),
    .status_miss_count         (status_miss_count),
    .status_resize_events      (status_resize_events),
    .status_applied            (status_applied)
  );

  // ---------------------------------------------------------------------------
  // Search ports and cross-bank pick
  // ---------------------------------------------------------------------------

  logic [LOAD_PORTS-1:0]                                search_load_valid;
  logic [LOAD_PORTS-1:0][LQ_INDEX_W-1:0]                search_load_index;
  logic [LOAD_PORTS-1:0][ADDR_W-1:0]                    search_load_addr;
  logic [LOAD_PORTS-1:0][MASK_W-1:0]                    search_load_mask;
  logic [LOAD_PORTS-1:0][TAG_W-1:0]                     search_load_rob_tag;
  logic [STORE_PORTS-1:0]                               search_store_valid;
  logic [STORE_PORTS-1:0][SQ_INDEX_W-1:0]               search_store_index;
  logic [STORE_PORTS-1:0][ADDR_W-1:0]                   search_store_addr;
  logic [STORE_PORTS-1:0][MASK_W-1:0]                   search_store_mask;
  logic [STORE_PORTS-1:0][DATA_W-1:0]                   search_store_data;
  logic [STORE_PORTS-1:0][TAG_W-1:0]                    search_store_rob_tag;

  logic [NUM_BANKS-1:0][LOAD_PORTS-1:0]                 tile_fwd_hit;
  logic [NUM_BANKS-1:0][LOAD_PORTS-1:0]                 tile_fwd_young;
  logic [NUM_BANKS-1:0][LOAD_PORTS-1:0]                 tile_fwd_cover;
  logic [NUM_BANKS-1:0][LOAD_PORTS-1:0][DATA_W-1:0]     tile_fwd_data;
  logic [NUM_BANKS-1:0][STORE_PORTS-1:0]                tile_viol_hit;
  logic [NUM_BANKS-1:0][STORE_PORTS-1:0]                tile_viol_young;
  logic [NUM_BANKS-1:0][STORE_PORTS-1:0][TAG_W-1:0]     tile_viol_rob_tag;

  lsq_search u_search (
    .clk                (clk),
    .reset              (core_reset),
    .agu_load_valid     (agu_load_valid),
    .agu_load_index     (agu_load_index),
    .agu_load_addr      (agu_load_addr),
    .agu_load_mask      (agu_load_mask),
    .agu_load_rob_tag   (agu_load_rob_tag),
    .agu_store_valid    (agu_store_valid),
    .agu_store_index    (agu_store_index),
    .agu_store_addr     (agu_store_addr),
    .agu_store_mask     (agu_store_mask),
    .agu_store_data     (agu_store_data),
    .agu_store_rob_tag  (agu_store_rob_tag),
    .load_head_bank     (load_head_bank),
    .store_head_bank    (store_head_bank),
    .live_mask          (live_mask),
    .tile_load_valid    (search_load_valid),
    .tile_load_index    (search_load_index),
    .tile_load_addr     (search_load_addr),
    .tile_load_mask     (search_load_mask),
    .tile_load_rob_tag  (search_load_rob_tag),
    .tile_store_valid   (search_store_valid),
    .tile_store_index   (search_store_index),
    .tile_store_addr    (search_store_addr),
    .tile_store_mask    (search_store_mask),
    .tile_store_data    (search_store_data),
    .tile_store_rob_tag (search_store_rob_tag),
    .tile_fwd_hit       (tile_fwd_hit),
    .tile_fwd_young     (tile_fwd_young),
    .tile_fwd_cover     (tile_fwd_cover),
    .tile_fwd_data      (tile_fwd_data),
    .tile_viol_hit      (tile_viol_hit),
    .tile_viol_young    (tile_viol_young),
    .tile_viol_rob_tag  (tile_viol_rob_tag),
    .fwd_valid          (fwd_valid),
    .fwd_hit            (fwd_hit),
    .fwd_retry          (fwd_retry),
    .fwd_data           (fwd_data),
    .viol_valid         (viol_valid),
    .viol_hit           (viol_hit),
    .viol_rob_tag       (viol_rob_tag)
  );

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------

  lsq_ring u_ring (
    .ring_clk                  (ring_clk),
    .ring_reset                (ring_reset),
    .ring_si                   (ring_si),
    .ring_so                   (ring_so),
    .ring_shift                (ring_shift),
    .ring_capture              (ring_capture),
    .ring_update               (ring_update),
    .clk                       (clk),
    .reset                     (core_reset),
    .config_load               (config_load),
    .config_sample_log2        (config_sample_log2),
    .config_update_log2        (config_update_log2),
    .config_overflow_threshold (config_overflow_threshold),
    .config_force_size         (config_force_size),
    .config_margin             (config_margin),
    .status_live_banks         (status_live_banks),
    .status_retiring           (status_retiring),
    .status_load_average       (status_load_average),
    .status_store_average      (status_store_average),
    .status_stall_count        (status_stall_count),
    .status_miss_count         (status_miss_count),
    .status_resize_events      (status_resize_events),
    .status_applied            (status_applied)
  );

  // ---------------------------------------------------------------------------
  // Head decode
  // ---------------------------------------------------------------------------

  // Left unregistered, so each tile takes its head flags on the same edge as the search unit
  // takes the head banks for the ranks.
  logic [NUM_BANKS-1:0] load_head_here;
  logic [NUM_BANKS-1:0] store_head_here;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_head
    assign load_head_here[b]  = (load_head_bank == BANK_W'(b));
    assign store_head_here[b] = (store_head_bank == BANK_W'(b));
  end

  // ---------------------------------------------------------------------------
  // Drain read return
  // ---------------------------------------------------------------------------

  // Only the bank that holds the read index returns nonzero drain outputs.
  logic [NUM_BANKS-1:0]              tile_drain_hit;
  logic [NUM_BANKS-1:0][ADDR_W-1:0]  tile_drain_addr;
  logic [NUM_BANKS-1:0][MASK_W-1:0]  tile_drain_mask;
  logic [NUM_BANKS-1:0][DATA_W-1:0]  tile_drain_data;

  always_comb begin
    drain_hit  = 1'b0;
    drain_addr = '0;
    drain_mask = '0;
    drain_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      drain_hit  = drain_hit | tile_drain_hit[b];
      drain_addr = drain_addr | tile_drain_addr[b];
      drain_mask = drain_mask | tile_drain_mask[b];
      drain_data = drain_data | tile_drain_data[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains 0 and 1 run up the west column (tiles 0 to 3) and chains 2 and 3 up the east column
  // (tiles 7 to 4). Chains 4 to 6 pass through the spine's own registers and are stitched after
  // synthesis, so their pins are tied here.
  logic [NUM_BANKS-1:0][TILE_CHAINS-1:0] tile_scan_in;
  logic [NUM_BANKS-1:0][TILE_CHAINS-1:0] tile_scan_out;
  logic [2:0]                            unused_scan_in;

  assign tile_scan_in[0] = scan_in[1:0];
  assign tile_scan_in[1] = tile_scan_out[0];
  assign tile_scan_in[2] = tile_scan_out[1];
  assign tile_scan_in[3] = tile_scan_out[2];
  assign tile_scan_in[7] = scan_in[3:2];
  assign tile_scan_in[6] = tile_scan_out[7];
  assign tile_scan_in[5] = tile_scan_out[6];
  assign tile_scan_in[4] = tile_scan_out[5];

  assign scan_out[1:0]  = tile_scan_out[3];
  assign scan_out[3:2]  = tile_scan_out[4];
  assign scan_out[6:4]  = '0;
  assign unused_scan_in = scan_in[6:4];

  // ---------------------------------------------------------------------------
  // Bank tiles
  // ---------------------------------------------------------------------------

  // West column, south to north
  lsq_tile u_tile0 (
    .clk                (clk),
    .reset_in           (core_reset),
    .bank_id            (BANK_W'(0)),
    .bank_enable_in     (bank_enable[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_in[0]),
    .scan_out           (tile_scan_out[0]),
    .alloc_valid        (tile_alloc_valid),
    .alloc_store        (tile_alloc_store),
    .alloc_bank         (tile_alloc_bank),
    .alloc_offset       (tile_alloc_offset),
    .alloc_rob_tag      (tile_alloc_rob_tag),
    .load_free_valid    (tile_load_free_valid),
    .load_free_index    (tile_load_free_index),
    .store_commit_valid (tile_store_commit_valid),
    .store_commit_index (tile_store_commit_index),
    .store_free_valid   (tile_store_free_valid),
    .store_free_index   (tile_store_free_index),
    .flush_valid        (tile_flush_valid),
    .flush_rob_tag      (tile_flush_rob_tag),
    .load_head_here     (load_head_here[0]),
    .load_head_offset   (load_head_offset),
    .store_head_here    (store_head_here[0]),
    .store_head_offset  (store_head_offset),
    .load_valid         (search_load_valid),
    .load_index         (search_load_index),
    .load_addr          (search_load_addr),
    .load_mask          (search_load_mask),
    .load_rob_tag       (search_load_rob_tag),
    .store_valid        (search_store_valid),
    .store_index        (search_store_index),
    .store_addr         (search_store_addr),
    .store_mask         (search_store_mask),
    .store_data         (search_store_data),
    .store_rob_tag      (search_store_rob_tag),
    .drain_read_valid   (tile_drain_read_valid),
    .drain_read_index   (tile_drain_read_index),
    .fwd_hit            (tile_fwd_hit[0]),
    .fwd_young          (tile_fwd_young[0]),
    .fwd_cover          (tile_fwd_cover[0]),
    .fwd_data           (tile_fwd_data[0]),
    .viol_hit           (tile_viol_hit[0]),
    .viol_young         (tile_viol_young[0]),
    .viol_rob_tag       (tile_viol_rob_tag[0]),
    .drain_hit          (tile_drain_hit[0]),
    .drain_addr         (tile_drain_addr[0]),
    .drain_mask         (tile_drain_mask[0]),
    .drain_data         (tile_drain_data[0])
  );

  lsq_tile u_tile1 (
    .clk                (clk),
    .reset_in           (core_reset),
    .bank_id            (BANK_W'(1)),
    .bank_enable_in     (bank_enable[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_in[1]),
    .scan_out           (tile_scan_out[1]),
    .alloc_valid        (tile_alloc_valid),
    .alloc_store        (tile_alloc_store),
    .alloc_bank         (tile_alloc_bank),
    .alloc_offset       (tile_alloc_offset),
    .alloc_rob_tag      (tile_alloc_rob_tag),
    .load_free_valid    (tile_load_free_valid),
    .load_free_index    (tile_load_free_index),
    .store_commit_valid (tile_store_commit_valid),
    .store_commit_index (tile_store_commit_index),
    .store_free_valid   (tile_store_free_valid),
    .store_free_index   (tile_store_free_index),
    .flush_valid        (tile_flush_valid),
    .flush_rob_tag      (tile_flush_rob_tag),
    .load_head_here     (load_head_here[1]),
    .load_head_offset   (load_head_offset),
    .store_head_here    (store_head_here[1]),
    .store_head_offset  (store_head_offset),
    .load_valid         (search_load_valid),
    .load_index         (search_load_index),
    .load_addr          (search_load_addr),
    .load_mask          (search_load_mask),
    .load_rob_tag       (search_load_rob_tag),
    .store_valid        (search_store_valid),
    .store_index        (search_store_index),
    .store_addr         (search_store_addr),
    .store_mask         (search_store_mask),
    .store_data         (search_store_data),
    .store_rob_tag      (search_store_rob_tag),
    .drain_read_valid   (tile_drain_read_valid),
    .drain_read_index   (tile_drain_read_index),
    .fwd_hit            (tile_fwd_hit[1]),
    .fwd_young          (tile_fwd_young[1]),
    .fwd_cover          (tile_fwd_cover[1]),
    .fwd_data           (tile_fwd_data[1]),
    .viol_hit           (tile_viol_hit[1]),
    .viol_young         (tile_viol_young[1]),
    .viol_rob_tag       (tile_viol_rob_tag[1]),
    .drain_hit          (tile_drain_hit[1]),
    .drain_addr         (tile_drain_addr[1]),
    .drain_mask         (tile_drain_mask[1]),
    .drain_data         (tile_drain_data[1])
  );

  lsq_tile u_tile2 (
    .clk                (clk),
    .reset_in           (core_reset),
    .bank_id            (BANK_W'(2)),
    .bank_enable_in     (bank_enable[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_in[2]),
    .scan_out           (tile_scan_out[2]),
    .alloc_valid        (tile_alloc_valid),
    .alloc_store        (tile_alloc_store),
    .alloc_bank         (tile_alloc_bank),
    .alloc_offset       (tile_alloc_offset),
    .alloc_rob_tag      (tile_alloc_rob_tag),
    .load_free_valid    (tile_load_free_valid),
    .load_free_index    (tile_load_free_index),
    .store_commit_valid (tile_store_commit_valid),
    .store_commit_index (tile_store_commit_index),
    .store_free_valid   (tile_store_free_valid),
    .store_free_index   (tile_store_free_index),
    .flush_valid        (tile_flush_valid),
    .flush_rob_tag      (tile_flush_rob_tag),
    .load_head_here     (load_head_here[2]),
    .load_head_offset   (load_head_offset),
    .store_head_here    (store_head_here[2]),
    .store_head_offset  (store_head_offset),
    .load_valid         (search_load_valid),
    .load_index         (search_load_index),
    .load_addr          (search_load_addr),
    .load_mask          (search_load_mask),
    .load_rob_tag       (search_load_rob_tag),
    .store_valid        (search_store_valid),
    .store_index        (search_store_index),
    .store_addr         (search_store_addr),
    .store_mask         (search_store_mask),
    .store_data         (search_store_data),
    .store_rob_tag      (search_store_rob_tag),
    .drain_read_valid   (tile_drain_read_valid),
    .drain_read_index   (tile_drain_read_index),
    .fwd_hit            (tile_fwd_hit[2]),
    .fwd_young          (tile_fwd_young[2]),
    .fwd_cover          (tile_fwd_cover[2]),
    .fwd_data           (tile_fwd_data[2]),
    .viol_hit           (tile_viol_hit[2]),
    .viol_young         (tile_viol_young[2]),
    .viol_rob_tag       (tile_viol_rob_tag[2]),
    .drain_hit          (tile_drain_hit[2]),
    .drain_addr         (tile_drain_addr[2]),
    .drain_mask         (tile_drain_mask[2]),
    .drain_data         (tile_drain_data[2])
  );

  lsq_tile u_tile3 (
    .clk                (clk),
    .reset_in           (core_reset),
    .bank_id            (BANK_W'(3)),
    .bank_enable_in     (bank_enable[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_in[3]),
    .scan_out           (tile_scan_out[3]),
    .alloc_valid        (tile_alloc_valid),
    .alloc_store        (tile_alloc_store),
    .alloc_bank         (tile_alloc_bank),
    .alloc_offset       (tile_alloc_offset),
    .alloc_rob_tag      (tile_alloc_rob_tag),
    .load_free_valid    (tile_load_free_valid),
    .load_free_index    (tile_load_free_index),
    .store_commit_valid (tile_store_commit_valid),
    .store_commit_index (tile_store_commit_index),
    .store_free_valid   (tile_store_free_valid),
    .store_free_index   (tile_store_free_index),
    .flush_valid        (tile_flush_valid),
    .flush_rob_tag      (tile_flush_rob_tag),
    .load_head_here     (load_head_here[3]),
    .load_head_offset   (load_head_offset),
    .store_head_here    (store_head_here[3]),
    .store_head_offset  (store_head_offset),
    .load_valid         (search_load_valid),
    .load_index         (search_load_index),
    .load_addr          (search_load_addr),
    .load_mask          (search_load_mask),
    .load_rob_tag       (search_load_rob_tag),
    .store_valid        (search_store_valid),
    .store_index        (search_store_index),
    .store_addr         (search_store_addr),
    .store_mask         (search_store_mask),
    .store_data         (search_store_data),
    .store_rob_tag      (search_store_rob_tag),
    .drain_read_valid   (tile_drain_read_valid),
    .drain_read_index   (tile_drain_read_index),
    .fwd_hit            (tile_fwd_hit[3]),
    .fwd_young          (tile_fwd_young[3]),
    .fwd_cover          (tile_fwd_cover[3]),
    .fwd_data           (tile_fwd_data[3]),
    .viol_hit           (tile_viol_hit[3]),
    .viol_young         (tile_viol_young[3]),
    .viol_rob_tag       (tile_viol_rob_tag[3]),
    .drain_hit          (tile_drain_hit[3]),
    .drain_addr         (tile_drain_addr[3]),
    .drain_mask         (tile_drain_mask[3]),
    .drain_data         (tile_drain_data[3])
  );

  // East column, north to south
  lsq_tile u_tile4 (
    .clk                (clk),
    .reset_in           (core_reset),
    .bank_id            (BANK_W'(4)),
    .bank_enable_in     (bank_enable[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_in[4]),
    .scan_out           (tile_scan_out[4]),
    .alloc_valid        (tile_alloc_valid),
    .alloc_store        (tile_alloc_store),
    .alloc_bank         (tile_alloc_bank),
    .alloc_offset       (tile_alloc_offset),
    .alloc_rob_tag      (tile_alloc_rob_tag),
    .load_free_valid    (tile_load_free_valid),
    .load_free_index    (tile_load_free_index),
    .store_commit_valid (tile_store_commit_valid),
    .store_commit_index (tile_store_commit_index),
    .store_free_valid   (tile_store_free_valid),
    .store_free_index   (tile_store_free_index),
    .flush_valid        (tile_flush_valid),
    .flush_rob_tag      (tile_flush_rob_tag),
    .load_head_here     (load_head_here[4]),
    .load_head_offset   (load_head_offset),
    .store_head_here    (store_head_here[4]),
    .store_head_offset  (store_head_offset),
    .load_valid         (search_load_valid),
    .load_index         (search_load_index),
    .load_addr          (search_load_addr),
    .load_mask          (search_load_mask),
    .load_rob_tag       (search_load_rob_tag),
    .store_valid        (search_store_valid),
    .store_index        (search_store_index),
    .store_addr         (search_store_addr),
    .store_mask         (search_store_mask),
    .store_data         (search_store_data),
    .store_rob_tag      (search_store_rob_tag),
    .drain_read_valid   (tile_drain_read_valid),
    .drain_read_index   (tile_drain_read_index),
    .fwd_hit            (tile_fwd_hit[4]),
    .fwd_young          (tile_fwd_young[4]),
    .fwd_cover          (tile_fwd_cover[4]),
    .fwd_data           (tile_fwd_data[4]),
    .viol_hit           (tile_viol_hit[4]),
    .viol_young         (tile_viol_young[4]),
    .viol_rob_tag       (tile_viol_rob_tag[4]),
    .drain_hit          (tile_drain_hit[4]),
    .drain_addr         (tile_drain_addr[4]),
    .drain_mask         (tile_drain_mask[4]),
    .drain_data         (tile_drain_data[4])
  );

  lsq_tile u_tile5 (
    .clk                (clk),
    .reset_in           (core_reset),
    .bank_id            (BANK_W'(5)),
    .bank_enable_in     (bank_enable[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_in[5]),
    .scan_out           (tile_scan_out[5]),
    .alloc_valid        (tile_alloc_valid),
    .alloc_store        (tile_alloc_store),
    .alloc_bank         (tile_alloc_bank),
    .alloc_offset       (tile_alloc_offset),
    .alloc_rob_tag      (tile_alloc_rob_tag),
    .load_free_valid    (tile_load_free_valid),
    .load_free_index    (tile_load_free_index),
    .store_commit_valid (tile_store_commit_valid),
    .store_commit_index (tile_store_commit_index),
    .store_free_valid   (tile_store_free_valid),
    .store_free_index   (tile_store_free_index),
    .flush_valid        (tile_flush_valid),
    .flush_rob_tag      (tile_flush_rob_tag),
    .load_head_here     (load_head_here[5]),
    .load_head_offset   (load_head_offset),
    .store_head_here    (store_head_here[5]),
    .store_head_offset  (store_head_offset),
    .load_valid         (search_load_valid),
    .load_index         (search_load_index),
    .load_addr          (search_load_addr),
    .load_mask          (search_load_mask),
    .load_rob_tag       (search_load_rob_tag),
    .store_valid        (search_store_valid),
    .store_index        (search_store_index),
    .store_addr         (search_store_addr),
    .store_mask         (search_store_mask),
    .store_data         (search_store_data),
    .store_rob_tag      (search_store_rob_tag),
    .drain_read_valid   (tile_drain_read_valid),
    .drain_read_index   (tile_drain_read_index),
    .fwd_hit            (tile_fwd_hit[5]),
    .fwd_young          (tile_fwd_young[5]),
    .fwd_cover          (tile_fwd_cover[5]),
    .fwd_data           (tile_fwd_data[5]),
    .viol_hit           (tile_viol_hit[5]),
    .viol_young         (tile_viol_young[5]),
    .viol_rob_tag       (tile_viol_rob_tag[5]),
    .drain_hit          (tile_drain_hit[5]),
    .drain_addr         (tile_drain_addr[5]),
    .drain_mask         (tile_drain_mask[5]),
    .drain_data         (tile_drain_data[5])
  );

  lsq_tile u_tile6 (
    .clk                (clk),
    .reset_in           (core_reset),
    .bank_id            (BANK_W'(6)),
    .bank_enable_in     (bank_enable[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_in[6]),
    .scan_out           (tile_scan_out[6]),
    .alloc_valid        (tile_alloc_valid),
    .alloc_store        (tile_alloc_store),
    .alloc_bank         (tile_alloc_bank),
    .alloc_offset       (tile_alloc_offset),
    .alloc_rob_tag      (tile_alloc_rob_tag),
    .load_free_valid    (tile_load_free_valid),
    .load_free_index    (tile_load_free_index),
    .store_commit_valid (tile_store_commit_valid),
    .store_commit_index (tile_store_commit_index),
    .store_free_valid   (tile_store_free_valid),
    .store_free_index   (tile_store_free_index),
    .flush_valid        (tile_flush_valid),
    .flush_rob_tag      (tile_flush_rob_tag),
    .load_head_here     (load_head_here[6]),
    .load_head_offset   (load_head_offset),
    .store_head_here    (store_head_here[6]),
    .store_head_offset  (store_head_offset),
    .load_valid         (search_load_valid),
    .load_index         (search_load_index),
    .load_addr          (search_load_addr),
    .load_mask          (search_load_mask),
    .load_rob_tag       (search_load_rob_tag),
    .store_valid        (search_store_valid),
    .store_index        (search_store_index),
    .store_addr         (search_store_addr),
    .store_mask         (search_store_mask),
    .store_data         (search_store_data),
    .store_rob_tag      (search_store_rob_tag),
    .drain_read_valid   (tile_drain_read_valid),
    .drain_read_index   (tile_drain_read_index),
    .fwd_hit            (tile_fwd_hit[6]),
    .fwd_young          (tile_fwd_young[6]),
    .fwd_cover          (tile_fwd_cover[6]),
    .fwd_data           (tile_fwd_data[6]),
    .viol_hit           (tile_viol_hit[6]),
    .viol_young         (tile_viol_young[6]),
    .viol_rob_tag       (tile_viol_rob_tag[6]),
    .drain_hit          (tile_drain_hit[6]),
    .drain_addr         (tile_drain_addr[6]),
    .drain_mask         (tile_drain_mask[6]),
    .drain_data         (tile_drain_data[6])
  );

  lsq_tile u_tile7 (
    .clk                (clk),
    .reset_in           (core_reset),
    .bank_id            (BANK_W'(7)),
    .bank_enable_in     (bank_enable[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_in[7]),
    .scan_out           (tile_scan_out[7]),
    .alloc_valid        (tile_alloc_valid),
    .alloc_store        (tile_alloc_store),
    .alloc_bank         (tile_alloc_bank),
    .alloc_offset       (tile_alloc_offset),
    .alloc_rob_tag      (tile_alloc_rob_tag),
    .load_free_valid    (tile_load_free_valid),
    .load_free_index    (tile_load_free_index),
    .store_commit_valid (tile_store_commit_valid),
    .store_commit_index (tile_store_commit_index),
    .store_free_valid   (tile_store_free_valid),
    .store_free_index   (tile_store_free_index),
    .flush_valid        (tile_flush_valid),
    .flush_rob_tag      (tile_flush_rob_tag),
    .load_head_here     (load_head_here[7]),
    .load_head_offset   (load_head_offset),
    .store_head_here    (store_head_here[7]),
    .store_head_offset  (store_head_offset),
    .load_valid         (search_load_valid),
    .load_index         (search_load_index),
    .load_addr          (search_load_addr),
    .load_mask          (search_load_mask),
    .load_rob_tag       (search_load_rob_tag),
    .store_valid        (search_store_valid),
    .store_index        (search_store_index),
    .store_addr         (search_store_addr),
    .store_mask         (search_store_mask),
    .store_data         (search_store_data),
    .store_rob_tag      (search_store_rob_tag),
    .drain_read_valid   (tile_drain_read_valid),
    .drain_read_index   (tile_drain_read_index),
    .fwd_hit            (tile_fwd_hit[7]),
    .fwd_young          (tile_fwd_young[7]),
    .fwd_cover          (tile_fwd_cover[7]),
    .fwd_data           (tile_fwd_data[7]),
    .viol_hit           (tile_viol_hit[7]),
    .viol_young         (tile_viol_young[7]),
    .viol_rob_tag       (tile_viol_rob_tag[7]),
    .drain_hit          (tile_drain_hit[7]),
    .drain_addr         (tile_drain_addr[7]),
    .drain_mask         (tile_drain_mask[7]),
    .drain_data         (tile_drain_data[7])
  );

endmodule
