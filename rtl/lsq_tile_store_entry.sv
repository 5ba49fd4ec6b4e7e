// ---------------------------------------------------------------------------
// lsq_tile_store_entry.sv  Store queue entry
// ---------------------------------------------------------------------------

module lsq_tile_store_entry
  import lsq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  test_mode,

  // Allocation
  input  logic [ALLOC_SLOTS-1:0]                alloc_select,
  input  logic [ALLOC_SLOTS-1:0][TAG_W-1:0]     alloc_rob_tag,
  input  logic [ALLOC_SLOTS-1:0]                alloc_flushed,

  // Commit, drain done and flush
  input  logic                                  commit,
  input  logic                                  free,
  input  logic                                  flush_valid,
  input  logic [TAG_W-1:0]                      flush_rob_tag,

  // Search writes
  input  logic [STORE_PORTS-1:0]                write_select,
  input  logic [STORE_PORTS-1:0][TAG_W-1:0]     write_rob_tag,
  input  logic [STORE_PORTS-1:0][ADDR_W-1:0]    write_addr,
  input  logic [STORE_PORTS-1:0][MASK_W-1:0]    write_mask,
  input  logic [STORE_PORTS-1:0][DATA_W-1:0]    write_data,

  // Entry state
  output logic                                  valid,
  output logic                                  executed,
  output logic                                  committed,
  output logic [ADDR_W-1:0]                     addr,
  output logic [MASK_W-1:0]                     mask,
  output logic [DATA_W-1:0]                     data,
  output logic [TAG_W-1:0]                      rob_tag
);

  logic                   alloc;
  logic                   alloc_killed;
  logic [TAG_W-1:0]       alloc_tag;
  logic                   committed_next;
  logic                   squash;
  logic [STORE_PORTS-1:0] write;
  logic                   write_any;
  logic [ADDR_W-1:0]      write_addr_sel;
  logic [MASK_W-1:0]      write_mask_sel;
  logic [DATA_W-1:0]      write_data_sel;
  logic                   payload_enable;
  logic                   payload_clk;

  // Allocation slot merge
  always_comb begin
    alloc_tag = '0;
    for (int s = 0; s < ALLOC_SLOTS; s++) begin
      alloc_tag = alloc_tag | ({TAG_W{alloc_select[s]}} & alloc_rob_tag[s]);
    end
  end

  assign alloc        = |alloc_select;
  assign alloc_killed = |(alloc_select & alloc_flushed);

  // Commit
  assign committed_next = ~alloc & (committed | commit);

  // Flush squash, new allocation included
  // A store committed in this cycle is already out of the flush's reach.
  assign squash = ~committed_next & (alloc ? alloc_killed : (flush_valid & ~tag_older(rob_tag, flush_rob_tag)));

  // Own search write
  for (genvar p = 0; p < STORE_PORTS; p++) begin : g_write
    assign write[p] = write_select[p] & valid & (rob_tag == write_rob_tag[p]);
  end

  assign write_any = |write;

  always_comb begin
    write_addr_sel = '0;
    write_mask_sel = '0;
    write_data_sel = '0;
    for (int p = 0; p < STORE_PORTS; p++) begin
      write_addr_sel = write_addr_sel | ({ADDR_W{write[p]}} & write_addr[p]);
      write_mask_sel = write_mask_sel | ({MASK_W{write[p]}} & write_mask[p]);
      write_data_sel = write_data_sel | ({DATA_W{write[p]}} & write_data[p]);
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (reset) begin
      valid     <= 1'b0;
      executed  <= 1'b0;
      committed <= 1'b0;
    end else begin
      valid     <= ~squash & (alloc | (valid & ~free));
      executed  <= ~alloc & (executed | write_any);
      committed <= committed_next;
    end
  end

  // Payload clock gate
  assign payload_enable = alloc | write_any | test_mode;

  lsq_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // Payload
  // An allocation shares this gate and loads the write data, zero unless a search writes the
  // entry in the same cycle, so a new entry reads as zero until it executes.
  always_ff @(posedge payload_clk) begin
    addr <= write_addr_sel;
    mask <= write_mask_sel;
    data <= write_data_sel;
  end

  always_ff @(posedge payload_clk) begin
    if (alloc) begin
      rob_tag <= alloc_tag;
    end
  end

endmodule
