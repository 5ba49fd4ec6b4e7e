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

  // ---------------------------------------------------------------------------
  // Reset, bank enable and bank clock gate
  // ---------------------------------------------------------------------------

  logic reset;
  logic bank_enable;
  logic bank_gate_enable;
  logic bank_clk;

  // Free-running clock
  always_ff @(posedge clk) begin
    reset       <= reset_in;
    bank_enable <= bank_enable_in;
  end

  assign bank_gate_enable = bank_enable | reset | test_mode;

  lsq_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Scan is stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers (S1)
  // ---------------------------------------------------------------------------

  logic [BANK_W-1:0]                       bank_id_s1;

  logic [ALLOC_SLOTS-1:0]                  alloc_valid_s1;
  logic [ALLOC_SLOTS-1:0]                  alloc_store_s1;
  logic [ALLOC_SLOTS-1:0][BANK_W-1:0]      alloc_bank_s1;
  logic [ALLOC_SLOTS-1:0][OFFSET_W-1:0]    alloc_offset_s1;
  logic [ALLOC_SLOTS-1:0][TAG_W-1:0]       alloc_rob_tag_s1;

  logic [COMMIT_SLOTS-1:0]                 load_free_valid_s1;
  logic [COMMIT_SLOTS-1:0][LQ_INDEX_W-1:0] load_free_index_s1;
  logic [COMMIT_SLOTS-1:0]                 store_commit_valid_s1;
  logic [COMMIT_SLOTS-1:0][SQ_INDEX_W-1:0] store_commit_index_s1;
  logic                                    store_free_valid_s1;
  logic [SQ_INDEX_W-1:0]                   store_free_index_s1;

  logic                                    flush_valid_s1;
  logic [TAG_W-1:0]                        flush_rob_tag_s1;

  logic                                    load_head_here_s1;
  logic [LQ_OFFSET_W-1:0]                  load_head_offset_s1;
  logic                                    store_head_here_s1;
  logic [SQ_OFFSET_W-1:0]                  store_head_offset_s1;

  logic [LOAD_PORTS-1:0]                   load_valid_s1;
  logic [LOAD_PORTS-1:0][LQ_INDEX_W-1:0]   load_index_s1;
  logic [LOAD_PORTS-1:0][ADDR_W-1:0]       load_addr_s1;
  logic [LOAD_PORTS-1:0][MASK_W-1:0]       load_mask_s1;
  logic [LOAD_PORTS-1:0][TAG_W-1:0]        load_rob_tag_s1;

  logic [STORE_PORTS-1:0]                  store_valid_s1;
  logic [STORE_PORTS-1:0][SQ_INDEX_W-1:0]  store_index_s1;
  logic [STORE_PORTS-1:0][ADDR_W-1:0]      store_addr_s1;
  logic [STORE_PORTS-1:0][MASK_W-1:0]      store_mask_s1;
  logic [STORE_PORTS-1:0][DATA_W-1:0]      store_data_s1;
  logic [STORE_PORTS-1:0][TAG_W-1:0]       store_rob_tag_s1;

  logic                                    drain_read_valid_s1;
  logic [SQ_INDEX_W-1:0]                   drain_read_index_s1;

  // Event valids
  // While the bank is gated these registers hold their last value, and the first cycle after the
  // gate opens again would act on it. They load zero whenever bank_enable_in is low, so the last
  // edge before the gate closes leaves them clear.
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      alloc_valid_s1        <= '0;
      load_free_valid_s1    <= '0;
      store_commit_valid_s1 <= '0;
      store_free_valid_s1   <= 1'b0;
      flush_valid_s1        <= 1'b0;
      load_valid_s1         <= '0;
      store_valid_s1        <= '0;
      drain_read_valid_s1   <= 1'b0;
    end else begin
      alloc_valid_s1        <= alloc_valid & {ALLOC_SLOTS{bank_enable_in}};
      load_free_valid_s1    <= load_free_valid & {COMMIT_SLOTS{bank_enable_in}};
      store_commit_valid_s1 <= store_commit_valid & {COMMIT_SLOTS{bank_enable_in}};
      store_free_valid_s1   <= store_free_valid & bank_enable_in;
      flush_valid_s1        <= flush_valid & bank_enable_in;
      load_valid_s1         <= load_valid & {LOAD_PORTS{bank_enable_in}};
      store_valid_s1        <= store_valid & {STORE_PORTS{bank_enable_in}};
      drain_read_valid_s1   <= drain_read_valid & bank_enable_in;
    end
  end

  // Event fields
  always_ff @(posedge bank_clk) begin
    bank_id_s1            <= bank_id;
    alloc_store_s1        <= alloc_store;
    alloc_bank_s1         <= alloc_bank;
    alloc_offset_s1       <= alloc_offset;
    alloc_rob_tag_s1      <= alloc_rob_tag;
    load_free_index_s1    <= load_free_index;
    store_commit_index_s1 <= store_commit_index;
    store_free_index_s1   <= store_free_index;
    flush_rob_tag_s1      <= flush_rob_tag;
    load_head_here_s1     <= load_head_here;
    load_head_offset_s1   <= load_head_offset;
    store_head_here_s1    <= store_head_here;
    store_head_offset_s1  <= store_head_offset;
    drain_read_index_s1   <= drain_read_index;
  end

  // Load search fields
  // An idle port holds its fields through a mux. A clock gate would take its
  // enable from load_valid, which arrives 941 ps into the cycle, too late for
  // the gate's setup ahead of the clock.
  for (genvar p = 0; p < LOAD_PORTS; p++) begin : g_load_input
    logic [LQ_INDEX_W-1:0] index;
    logic [ADDR_W-1:0]     addr;
    logic [MASK_W-1:0]     mask;
    logic [TAG_W-1:0]      rob_tag;

    always_ff @(posedge bank_clk) begin
      if (load_valid[p]) begin
        index   <= load_index[p];
        addr    <= load_addr[p];
        mask    <= load_mask[p];
        rob_tag <= load_rob_tag[p];
      end
    end

    assign load_index_s1[p]   = index;
    assign load_addr_s1[p]    = addr;
    assign load_mask_s1[p]    = mask;
    assign load_rob_tag_s1[p] = rob_tag;
  end

  // Store search fields
  for (genvar p = 0; p < STORE_PORTS; p++) begin : g_store_input
    logic [SQ_INDEX_W-1:0] index;
    logic [ADDR_W-1:0]     addr;
    logic [MASK_W-1:0]     mask;
    logic [DATA_W-1:0]     data;
    logic [TAG_W-1:0]      rob_tag;

    always_ff @(posedge bank_clk) begin
      if (store_valid[p]) begin
        index   <= store_index[p];
        addr    <= store_addr[p];
        mask    <= store_mask[p];
        data    <= store_data[p];
        rob_tag <= store_rob_tag[p];
      end
    end

    assign store_index_s1[p]   = index;
    assign store_addr_s1[p]    = addr;
    assign store_mask_s1[p]    = mask;
    assign store_data_s1[p]    = data;
    assign store_rob_tag_s1[p] = rob_tag;
  end

  // ---------------------------------------------------------------------------
  // Bank decode
  // ---------------------------------------------------------------------------

  logic [ALLOC_SLOTS-1:0]  alloc_load_here;
  logic [ALLOC_SLOTS-1:0]  alloc_store_here;
  logic [ALLOC_SLOTS-1:0]  alloc_flushed;
  logic [COMMIT_SLOTS-1:0] load_free_here;
  logic [COMMIT_SLOTS-1:0] store_commit_here;
  logic                    store_free_here;
  logic [LOAD_PORTS-1:0]   load_here;
  logic [STORE_PORTS-1:0]  store_here;
  logic                    drain_here;

  // Allocation slots
  for (genvar s = 0; s < ALLOC_SLOTS; s++) begin : g_alloc_decode
    logic bank_match;

    assign bank_match          = alloc_valid_s1[s] & (alloc_bank_s1[s] == bank_id_s1);
    assign alloc_load_here[s]  = bank_match & ~alloc_store_s1[s];
    assign alloc_store_here[s] = bank_match & alloc_store_s1[s];
    assign alloc_flushed[s]    = flush_valid_s1 & ~tag_older(alloc_rob_tag_s1[s], flush_rob_tag_s1);
  end

  // Retire and commit slots
  for (genvar s = 0; s < COMMIT_SLOTS; s++) begin : g_commit_decode
    assign load_free_here[s]    = load_free_valid_s1[s] & (load_free_index_s1[s][LQ_INDEX_W-1 -: BANK_W] == bank_id_s1);
    assign store_commit_here[s] = store_commit_valid_s1[s] & (store_commit_index_s1[s][SQ_INDEX_W-1 -: BANK_W] == bank_id_s1);
  end

  assign store_free_here = store_free_valid_s1 & (store_free_index_s1[SQ_INDEX_W-1 -: BANK_W] == bank_id_s1);
  assign drain_here      = drain_read_valid_s1 & (drain_read_index_s1[SQ_INDEX_W-1 -: BANK_W] == bank_id_s1);

  // Wrapped part of the head's bank
  logic [LQ_PER_BANK-1:0] load_young_part;
  logic [SQ_PER_BANK-1:0] store_young_part;

  assign load_young_part  = {LQ_PER_BANK{load_head_here_s1}} & ~({LQ_PER_BANK{1'b1}} << load_head_offset_s1);
  assign store_young_part = {SQ_PER_BANK{store_head_here_s1}} & ~({SQ_PER_BANK{1'b1}} << store_head_offset_s1);

  // Search ports
  for (genvar p = 0; p < LOAD_PORTS; p++) begin : g_load_decode
    assign load_here[p] = load_valid_s1[p] & (load_index_s1[p][LQ_INDEX_W-1 -: BANK_W] == bank_id_s1);
  end

  for (genvar p = 0; p < STORE_PORTS; p++) begin : g_store_decode
    assign store_here[p] = store_valid_s1[p] & (store_index_s1[p][SQ_INDEX_W-1 -: BANK_W] == bank_id_s1);
  end

  // ---------------------------------------------------------------------------
  // Load entries
  // ---------------------------------------------------------------------------

  logic [LQ_PER_BANK-1:0]              load_entry_valid;
  logic [LQ_PER_BANK-1:0]              load_entry_executed;
  logic [LQ_PER_BANK-1:0][ADDR_W-1:0]  load_entry_addr;
  logic [LQ_PER_BANK-1:0][MASK_W-1:0]  load_entry_mask;
  logic [LQ_PER_BANK-1:0][TAG_W-1:0]   load_entry_rob_tag;

  for (genvar j = 0; j < LQ_PER_BANK; j++) begin : g_load_entry
    logic [ALLOC_SLOTS-1:0]  alloc_select;
    logic [COMMIT_SLOTS-1:0] free_select;
    logic [LOAD_PORTS-1:0]   write_select;

    for (genvar s = 0; s < ALLOC_SLOTS; s++) begin : g_alloc
      assign alloc_select[s] = alloc_load_here[s] & (alloc_offset_s1[s] == OFFSET_W'(j));
    end

    for (genvar s = 0; s < COMMIT_SLOTS; s++) begin : g_free
      assign free_select[s] = load_free_here[s] & (load_free_index_s1[s][LQ_OFFSET_W-1:0] == LQ_OFFSET_W'(j));
    end

    for (genvar p = 0; p < LOAD_PORTS; p++) begin : g_write
      assign write_select[p] = load_here[p] & (load_index_s1[p][LQ_OFFSET_W-1:0] == LQ_OFFSET_W'(j));
    end

    lsq_tile_load_entry u_entry (
      .clk           (bank_clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .alloc_select  (alloc_select),
      .alloc_rob_tag (alloc_rob_tag_s1),
      .alloc_flushed (alloc_flushed),
      .free          (|free_select),
      .flush_valid   (flush_valid_s1),
      .flush_rob_tag (flush_rob_tag_s1),
      .write_select  (write_select),
      .write_rob_tag (load_rob_tag_s1),
      .write_addr    (load_addr_s1),
      .write_mask    (load_mask_s1),
      .valid         (load_entry_valid[j]),
      .executed      (load_entry_executed[j]),
      .addr          (load_entry_addr[j]),
      .mask          (load_entry_mask[j]),
      .rob_tag       (load_entry_rob_tag[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Store entries
  // ---------------------------------------------------------------------------

  logic [SQ_PER_BANK-1:0]              store_entry_valid;
  logic [SQ_PER_BANK-1:0]              store_entry_executed;
  logic [SQ_PER_BANK-1:0]              store_entry_committed;
  logic [SQ_PER_BANK-1:0][ADDR_W-1:0]  store_entry_addr;
  logic [SQ_PER_BANK-1:0][MASK_W-1:0]  store_entry_mask;
  logic [SQ_PER_BANK-1:0][DATA_W-1:0]  store_entry_data;
  logic [SQ_PER_BANK-1:0][TAG_W-1:0]   store_entry_rob_tag;

  for (genvar j = 0; j < SQ_PER_BANK; j++) begin : g_store_entry
    logic [ALLOC_SLOTS-1:0]  alloc_select;
    logic [COMMIT_SLOTS-1:0] commit_select;
    logic                    free_select;
    logic [STORE_PORTS-1:0]  write_select;

    for (genvar s = 0; s < ALLOC_SLOTS; s++) begin : g_alloc
      assign alloc_select[s] = alloc_store_here[s] & (alloc_offset_s1[s] == OFFSET_W'(j));
    end

    for (genvar s = 0; s < COMMIT_SLOTS; s++) begin : g_commit
      assign commit_select[s] = store_commit_here[s] & (store_commit_index_s1[s][SQ_OFFSET_W-1:0] == SQ_OFFSET_W'(j));
    end

    assign free_select = store_free_here & (store_free_index_s1[SQ_OFFSET_W-1:0] == SQ_OFFSET_W'(j));

    for (genvar p = 0; p < STORE_PORTS; p++) begin : g_write
      assign write_select[p] = store_here[p] & (store_index_s1[p][SQ_OFFSET_W-1:0] == SQ_OFFSET_W'(j));
    end

    lsq_tile_store_entry u_entry (
      .clk           (bank_clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .alloc_select  (alloc_select),
      .alloc_rob_tag (alloc_rob_tag_s1),
      .alloc_flushed (alloc_flushed),
      .commit        (|commit_select),
      .free          (free_select),
      .flush_valid   (flush_valid_s1),
      .flush_rob_tag (flush_rob_tag_s1),
      .write_select  (write_select),
      .write_rob_tag (store_rob_tag_s1),
      .write_addr    (store_addr_s1),
      .write_mask    (store_mask_s1),
      .write_data    (store_data_s1),
      .valid         (store_entry_valid[j]),
      .executed      (store_entry_executed[j]),
      .committed     (store_entry_committed[j]),
      .addr          (store_entry_addr[j]),
      .mask          (store_entry_mask[j]),
      .data          (store_entry_data[j]),
      .rob_tag       (store_entry_rob_tag[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Searches (S1 to S2)
  // ---------------------------------------------------------------------------

  logic [LOAD_PORTS-1:0]              fwd_hit_next;
  logic [LOAD_PORTS-1:0]              fwd_young_next;
  logic [LOAD_PORTS-1:0]              fwd_cover_next;
  logic [LOAD_PORTS-1:0][DATA_W-1:0]  fwd_data_next;
  logic [STORE_PORTS-1:0]             viol_hit_next;
  logic [STORE_PORTS-1:0]             viol_young_next;
  logic [STORE_PORTS-1:0][TAG_W-1:0]  viol_rob_tag_next;

  // Load searches of the store entries
  for (genvar p = 0; p < LOAD_PORTS; p++) begin : g_forward
    lsq_tile_forward u_forward (
      .search_valid    (load_valid_s1[p]),
      .search_addr     (load_addr_s1[p]),
      .search_mask     (load_mask_s1[p]),
      .search_rob_tag  (load_rob_tag_s1[p]),
      .young_part      (store_young_part),
      .entry_valid     (store_entry_valid),
      .entry_executed  (store_entry_executed),
      .entry_committed (store_entry_committed),
      .entry_addr      (store_entry_addr),
      .entry_mask      (store_entry_mask),
      .entry_data      (store_entry_data),
      .entry_rob_tag   (store_entry_rob_tag),
      .hit             (fwd_hit_next[p]),
      .young           (fwd_young_next[p]),
      .covered         (fwd_cover_next[p]),
      .data            (fwd_data_next[p])
    );
  end

  // Store searches of the load entries
  for (genvar p = 0; p < STORE_PORTS; p++) begin : g_violation
    lsq_tile_violation u_violation (
      .search_valid   (store_valid_s1[p]),
      .search_addr    (store_addr_s1[p]),
      .search_mask    (store_mask_s1[p]),
      .search_rob_tag (store_rob_tag_s1[p]),
      .young_part     (load_young_part),
      .entry_valid    (load_entry_valid),
      .entry_executed (load_entry_executed),
      .entry_addr     (load_entry_addr),
      .entry_mask     (load_entry_mask),
      .entry_rob_tag  (load_entry_rob_tag),
      .hit            (viol_hit_next[p]),
      .young          (viol_young_next[p]),
      .rob_tag        (viol_rob_tag_next[p])
    );
  end

  // Drain read
  logic [SQ_PER_BANK-1:0] drain_select;
  logic [ADDR_W-1:0]      drain_addr_next;
  logic [MASK_W-1:0]      drain_mask_next;
  logic [DATA_W-1:0]      drain_data_next;

  for (genvar j = 0; j < SQ_PER_BANK; j++) begin : g_drain
    assign drain_select[j] = drain_here & (drain_read_index_s1[SQ_OFFSET_W-1:0] == SQ_OFFSET_W'(j));
  end

  always_comb begin
    drain_addr_next = '0;
    drain_mask_next = '0;
    drain_data_next = '0;
    for (int j = 0; j < SQ_PER_BANK; j++) begin
      drain_addr_next = drain_addr_next | ({ADDR_W{drain_select[j]}} & store_entry_addr[j]);
      drain_mask_next = drain_mask_next | ({MASK_W{drain_select[j]}} & store_entry_mask[j]);
      drain_data_next = drain_data_next | ({DATA_W{drain_select[j]}} & store_entry_data[j]);
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers (S2)
  // ---------------------------------------------------------------------------

  // Result flags
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      fwd_hit    <= '0;
      fwd_young  <= '0;
      fwd_cover  <= '0;
      viol_hit   <= '0;
      viol_young <= '0;
      drain_hit  <= 1'b0;
    end else begin
      fwd_hit    <= fwd_hit_next;
      fwd_young  <= fwd_young_next;
      fwd_cover  <= fwd_cover_next;
      viol_hit   <= viol_hit_next;
      viol_young <= viol_young_next;
      drain_hit  <= drain_here;
    end
  end

  // Result data
  always_ff @(posedge bank_clk) begin
    fwd_data     <= fwd_data_next;
    viol_rob_tag <= viol_rob_tag_next;
    drain_addr   <= drain_addr_next;
    drain_mask   <= drain_mask_next;
    drain_data   <= drain_data_next;
  end

endmodule
