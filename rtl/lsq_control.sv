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


  // -------------------------------------------------------------------------
  // Reset release
  // -------------------------------------------------------------------------

  // Inputs of the last cycle in reset reach the registers at the release
  // edge, so events without a handshake are masked until the first cycle out.
  logic running;

  always_ff @(posedge clk) begin
    if (reset)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Dispatch
  // -------------------------------------------------------------------------

  // Requests are taken at the pins in their own cycle. Slot positions and the
  // ready flags for every request size come from registered state, so only a
  // popcount and a small select follow the dispatch inputs.
  logic                                    accept_now;
  logic [ALLOC_SLOTS-1:0]                  load_slots;
  logic [ALLOC_SLOTS-1:0]                  store_slots;
  logic [ALLOC_SLOTS-1:0]                  load_slot_lap;
  logic [ALLOC_SLOTS-1:0][BANK_W-1:0]      load_slot_bank;
  logic [ALLOC_SLOTS-1:0][LQ_OFFSET_W-1:0] load_slot_offset;
  logic [ALLOC_SLOTS-1:0]                  store_slot_lap;
  logic [ALLOC_SLOTS-1:0][BANK_W-1:0]      store_slot_bank;
  logic [ALLOC_SLOTS-1:0][SQ_OFFSET_W-1:0] store_slot_offset;
  logic                                    load_room;
  logic                                    store_room;

  // A flush drops the request of its own cycle. The slots are formed without
  // it and the flush acts only on the last selects, because rob_flush
  // arrives 640 ps into the cycle.
  assign accept_now  = disp_ready;
  assign load_slots  = disp_valid & ~disp_store & {ALLOC_SLOTS{accept_now}};
  assign store_slots = disp_valid & disp_store & {ALLOC_SLOTS{accept_now}};

  always_ff @(posedge clk) begin
    if (reset)
      disp_ready <= 1'b0;
    else
      disp_ready <= load_room && store_room;
  end

  // Tile allocation bus
  logic [ALLOC_SLOTS-1:0] alloc_lap;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_alloc_valid  <= '0;
      tile_alloc_store  <= '0;
      tile_alloc_bank   <= '0;
      tile_alloc_offset <= '0;
      alloc_lap         <= '0;
    end else begin
      tile_alloc_valid <= (load_slots | store_slots) & {ALLOC_SLOTS{!rob_flush}};
      tile_alloc_store <= store_slots;
      for (int i = 0; i < ALLOC_SLOTS; i++) begin
        tile_alloc_bank[i]   <= load_slot_bank[i] | store_slot_bank[i];
        tile_alloc_offset[i] <= load_slot_offset[i] | OFFSET_W'(store_slot_offset[i]);
        alloc_lap[i]         <= load_slot_lap[i] | store_slot_lap[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    tile_alloc_rob_tag <= disp_rob_tag;
  end

  // Indices back to dispatch
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_alloc_valid <= '0;
      disp_alloc_index <= '0;
    end else begin
      disp_alloc_valid <= tile_alloc_valid;
      for (int i = 0; i < ALLOC_SLOTS; i++) begin
        if (!tile_alloc_valid[i])
          disp_alloc_index[i] <= '0;
        else if (tile_alloc_store[i])
          disp_alloc_index[i] <= (LQ_INDEX_W+1)'({alloc_lap[i], tile_alloc_bank[i], SQ_OFFSET_W'(tile_alloc_offset[i])});
        else
          disp_alloc_index[i] <= {alloc_lap[i], tile_alloc_bank[i], LQ_OFFSET_W'(tile_alloc_offset[i])};
      end
    end
  end

  // Stall for the resize controller
  logic request_stalled;

  always_ff @(posedge clk) begin
    if (reset)
      request_stalled <= 1'b0;
    else
      request_stalled <= running && (|disp_valid) && !disp_ready;
  end

  // -------------------------------------------------------------------------
  // Commit and flush
  // -------------------------------------------------------------------------

  // The valid bits are the commit counts in thermometer code
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_load_free_valid    <= '0;
      tile_store_commit_valid <= '0;
      tile_flush_valid        <= 1'b0;
    end else begin
      for (int i = 0; i < COMMIT_SLOTS; i++) begin
        tile_load_free_valid[i]    <= running && (rob_commit_loads > 3'(i));
        tile_store_commit_valid[i] <= running && (rob_commit_stores > 3'(i));
      end
      tile_flush_valid <= running && rob_flush;
    end
  end

  always_ff @(posedge clk) begin
    tile_flush_rob_tag <= rob_flush_tag;
  end

  logic [2:0] load_free_count;
  logic [2:0] store_commit_count;

  assign load_free_count    = 3'($countones(tile_load_free_valid));
  assign store_commit_count = 3'($countones(tile_store_commit_valid));

  // -------------------------------------------------------------------------
  // Queues
  // -------------------------------------------------------------------------

  logic [3:0]                               wrap_ready;
  logic [3:0]                               wrap_alloc;
  logic [3:0]                               retire_bank;
  logic [COMMIT_SLOTS-1:0][3:0]             load_next_bank;
  logic [COMMIT_SLOTS-1:0][LQ_OFFSET_W-1:0] load_next_offset;
  logic [0:0][3:0]                          store_next_bank;
  logic [0:0][SQ_OFFSET_W-1:0]              store_next_offset;
  logic                                     store_tail_lap;
  logic [3:0]                               store_record_bank;
  logic [SQ_OFFSET_W-1:0]                   store_record_offset;
  logic [$clog2(LQ_SIZE+1)-1:0]             load_occupancy;
  logic [$clog2(SQ_SIZE+1)-1:0]             store_occupancy;
  logic                                     load_drained;
  logic                                     store_drained;
  logic                                     load_lap_ahead;
  logic                                     store_lap_ahead;

  // Retirement indices carry no lap, and the load queue's wrap state has no
  // follower beyond its own head
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COMMIT_SLOTS-1:0] load_next_lap;
  logic [0:0]              store_next_lap;
  logic                    load_tail_lap;
  logic [3:0]              load_record_bank;
  logic [LQ_OFFSET_W-1:0]  load_record_offset;
  /* verilator lint_on UNUSEDSIGNAL */

  lsq_control_queue #(
    .PER_BANK    (LQ_PER_BANK),
    .OFFSET_BITS (LQ_OFFSET_W),
    .FREE_PORTS  (COMMIT_SLOTS)
  ) u_load_queue (
    .clk            (clk),
    .reset          (reset),
    .alloc_slots    (load_slots),
    .alloc_drop     (rob_flush),
    .slot_lap       (load_slot_lap),
    .slot_bank      (load_slot_bank),
    .slot_offset    (load_slot_offset),
    .room           (load_room),
    .restore_valid  (running && rob_flush && rob_flush_load_valid),
    .restore_lap    (rob_flush_load_index[LQ_INDEX_W]),
    .restore_bank   (rob_flush_load_index[LQ_INDEX_W-1:LQ_OFFSET_W]),
    .restore_offset (rob_flush_load_index[LQ_OFFSET_W-1:0]),
    .free_count     (load_free_count),
    .head_bank      (load_head_bank),
    .head_offset    (load_head_offset),
    .next_lap       (load_next_lap),
    .next_bank      (load_next_bank),
    .next_offset    (load_next_offset),
    .wrap_ready     (wrap_ready),
    .wrap_alloc     (wrap_alloc),
    .retire_bank    (retire_bank),
    .tail_lap       (load_tail_lap),
    .record_bank    (load_record_bank),
    .record_offset  (load_record_offset),
    .occupancy      (load_occupancy),
    .drained        (load_drained),
    .lap_ahead      (load_lap_ahead)
  );

  lsq_control_queue #(
    .PER_BANK    (SQ_PER_BANK),
    .OFFSET_BITS (SQ_OFFSET_W),
    .FREE_PORTS  (1)
  ) u_store_queue (
    .clk            (clk),
    .reset          (reset),
    .alloc_slots    (store_slots),
    .alloc_drop     (rob_flush),
    .slot_lap       (store_slot_lap),
    .slot_bank      (store_slot_bank),
    .slot_offset    (store_slot_offset),
    .room           (store_room),
    .restore_valid  (running && rob_flush && rob_flush_store_valid),
    .restore_lap    (rob_flush_store_index[SQ_INDEX_W]),
    .restore_bank   (rob_flush_store_index[SQ_INDEX_W-1:SQ_OFFSET_W]),
    .restore_offset (rob_flush_store_index[SQ_OFFSET_W-1:0]),
    .free_count     ({2'd0, tile_store_free_valid}),
    .head_bank      (store_head_bank),
    .head_offset    (store_head_offset),
    .next_lap       (store_next_lap),
    .next_bank      (store_next_bank),
    .next_offset    (store_next_offset),
    .wrap_ready     (wrap_ready),
    .wrap_alloc     (wrap_alloc),
    .retire_bank    (retire_bank),
    .tail_lap       (store_tail_lap),
    .record_bank    (store_record_bank),
    .record_offset  (store_record_offset),
    .occupancy      (store_occupancy),
    .drained        (store_drained),
    .lap_ahead      (store_lap_ahead)
  );

  // Oldest loads for retirement
  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMIT_SLOTS; i++)
      tile_load_free_index[i] <= {BANK_W'(load_next_bank[i]), load_next_offset[i]};
  end

  // -------------------------------------------------------------------------
  // Store commit and drain
  // -------------------------------------------------------------------------

  logic [COMMIT_SLOTS-1:0][BANK_W-1:0]      commit_bank;
  logic [COMMIT_SLOTS-1:0][SQ_OFFSET_W-1:0] commit_offset;
  logic                                     store_accept;

  lsq_control_drain u_drain (
    .clk           (clk),
    .reset         (reset),
    .commit_count  (store_commit_count),
    .tail_lap      (store_tail_lap),
    .record_bank   (store_record_bank),
    .record_offset (store_record_offset),
    .commit_bank   (commit_bank),
    .commit_offset (commit_offset),
    .read_valid    (tile_drain_read_valid),
    .read_index    (tile_drain_read_index),
    .drain_hit     (drain_hit),
    .read_addr     (drain_addr),
    .read_mask     (drain_mask),
    .read_data     (drain_data),
    .store_valid   (dc_store_valid),
    .store_ready   (dc_store_ready),
    .store_addr    (dc_store_addr),
    .store_mask    (dc_store_mask),
    .store_data    (dc_store_data),
    .accept        (store_accept)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMIT_SLOTS; i++)
      tile_store_commit_index[i] <= {commit_bank[i], commit_offset[i]};
  end

  // The accepted store is freed with the same alignment as a commit
  always_ff @(posedge clk) begin
    if (reset)
      tile_store_free_valid <= 1'b0;
    else
      tile_store_free_valid <= store_accept;
  end

  always_ff @(posedge clk) begin
    tile_store_free_index <= {BANK_W'(store_next_bank[0]), store_next_offset[0]};
  end

  // -------------------------------------------------------------------------
  // Resize
  // -------------------------------------------------------------------------

  lsq_resize u_resize (
    .clk                       (clk),
    .reset                     (reset),
    .load_occupancy            (load_occupancy),
    .store_occupancy           (store_occupancy),
    .load_drained              (load_drained),
    .store_drained             (store_drained),
    .lap_ahead                 (load_lap_ahead || store_lap_ahead),
    .stall                     (request_stalled),
    .miss_start                (running && dc_miss_start),
    .miss_done                 (running && dc_miss_done),
    .config_load               (config_load),
    .config_sample_log2        (config_sample_log2),
    .config_update_log2        (config_update_log2),
    .config_overflow_threshold (config_overflow_threshold),
    .config_force_size         (config_force_size),
    .config_margin             (config_margin),
    .wrap_ready                (wrap_ready),
    .wrap_alloc                (wrap_alloc),
    .retire_bank               (retire_bank),
    .live_mask                 (live_mask),
    .bank_enable               (bank_enable),
    .status_live_banks         (status_live_banks),
    .status_retiring           (status_retiring),
    .status_load_average       (status_load_average),
    .status_store_average      (status_store_average),
    .status_stall_count        (status_stall_count),
    .status_miss_count         (status_miss_count),
    .status_resize_events      (status_resize_events),
    .status_applied            (status_applied)
  );

endmodule
