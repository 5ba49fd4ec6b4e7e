// ---------------------------------------------------------------------------
// lsq_tile_forward.sv  Load search of the bank's store entries
// ---------------------------------------------------------------------------

module lsq_tile_forward
  import lsq_pkg::*;
(
  // Search
  input  logic                                  search_valid,
  input  logic [ADDR_W-1:0]                     search_addr,
  input  logic [MASK_W-1:0]                     search_mask,
  input  logic [TAG_W-1:0]                      search_rob_tag,

  // Entries below the head offset in the head's bank
  input  logic [SQ_PER_BANK-1:0]                young_part,

  // Store entries
  input  logic [SQ_PER_BANK-1:0]                entry_valid,
  input  logic [SQ_PER_BANK-1:0]                entry_executed,
  input  logic [SQ_PER_BANK-1:0]                entry_committed,
  input  logic [SQ_PER_BANK-1:0][ADDR_W-1:0]    entry_addr,
  input  logic [SQ_PER_BANK-1:0][MASK_W-1:0]    entry_mask,
  input  logic [SQ_PER_BANK-1:0][DATA_W-1:0]    entry_data,
  input  logic [SQ_PER_BANK-1:0][TAG_W-1:0]     entry_rob_tag,

  // Result
  output logic                                  hit,
  output logic                                  young,
  output logic                                  covered,
  output logic [DATA_W-1:0]                     data
);

  logic [SQ_PER_BANK-1:0] match;
  logic [SQ_PER_BANK-1:0] entry_covers;
  logic [SQ_PER_BANK-1:0] young_match;
  logic [SQ_PER_BANK-1:0] old_match;
  logic [SQ_PER_BANK-1:0] select;

  // Compare and age qualification
  // A committed store is older than any search, whatever its tag says.
  for (genvar j = 0; j < SQ_PER_BANK; j++) begin : g_match
    logic address_equal;
    logic overlap;
    logic older;

    assign address_equal  = (entry_addr[j] == search_addr);
    assign overlap        = |(entry_mask[j] & search_mask);
    assign older          = entry_committed[j] | tag_older(entry_rob_tag[j], search_rob_tag);
    assign match[j]       = search_valid & entry_valid[j] & entry_executed[j] & address_equal & overlap & older;
    assign entry_covers[j] = ~|(search_mask & ~entry_mask[j]);
    assign young_match[j] = match[j] & young_part[j];
    assign old_match[j]   = match[j] & ~young_part[j];
  end

  // Youngest match by position
  // Below the head offset in the head's bank the queue has wrapped, so those entries rank youngest.
  for (genvar j = 0; j < SQ_PER_BANK; j++) begin : g_pick
    localparam logic [SQ_PER_BANK-1:0] ABOVE = {SQ_PER_BANK{1'b1}} << (j + 1);

    logic young_first;
    logic old_first;

    assign young_first = young_match[j] & ~|(young_match & ABOVE);
    assign old_first   = old_match[j] & ~|(old_match & ABOVE) & ~|young_match;
    assign select[j]   = young_first | old_first;
  end

  // Result select
  assign hit   = |match;
  assign young = |young_match;
  assign covered = |(select & entry_covers);

  always_comb begin
    data = '0;
    for (int j = 0; j < SQ_PER_BANK; j++) begin
      data = data | ({DATA_W{select[j]}} & entry_data[j]);
    end
  end

endmodule
