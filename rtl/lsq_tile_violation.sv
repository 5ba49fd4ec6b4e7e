// ---------------------------------------------------------------------------
// lsq_tile_violation.sv  Store search of the bank's load entries
// ---------------------------------------------------------------------------

module lsq_tile_violation
  import lsq_pkg::*;
(
  // Search
  input  logic                                  search_valid,
  input  logic [ADDR_W-1:0]                     search_addr,
  input  logic [MASK_W-1:0]                     search_mask,
  input  logic [TAG_W-1:0]                      search_rob_tag,

  // Entries below the head offset in the head's bank
  input  logic [LQ_PER_BANK-1:0]                young_part,

  // Load entries
  input  logic [LQ_PER_BANK-1:0]                entry_valid,
  input  logic [LQ_PER_BANK-1:0]                entry_executed,
  input  logic [LQ_PER_BANK-1:0][ADDR_W-1:0]    entry_addr,
  input  logic [LQ_PER_BANK-1:0][MASK_W-1:0]    entry_mask,
  input  logic [LQ_PER_BANK-1:0][TAG_W-1:0]     entry_rob_tag,

  // Result
  output logic                                  hit,
  output logic                                  young,
  output logic [TAG_W-1:0]                      rob_tag
);

  logic [LQ_PER_BANK-1:0] match;
  logic [LQ_PER_BANK-1:0] young_match;
  logic [LQ_PER_BANK-1:0] old_match;
  logic [LQ_PER_BANK-1:0] select;

  // Compare and age qualification
  for (genvar j = 0; j < LQ_PER_BANK; j++) begin : g_match
    logic address_equal;
    logic overlap;
    logic younger;

    assign address_equal  = (entry_addr[j] == search_addr);
    assign overlap        = |(entry_mask[j] & search_mask);
    assign younger        = tag_older(search_rob_tag, entry_rob_tag[j]);
    assign match[j]       = search_valid & entry_valid[j] & entry_executed[j] & address_equal & overlap & younger;
    assign young_match[j] = match[j] & young_part[j];
    assign old_match[j]   = match[j] & ~young_part[j];
  end

  // Oldest match by position
  // Entries at or above the head offset in the head's bank rank oldest.
  for (genvar j = 0; j < LQ_PER_BANK; j++) begin : g_pick
    localparam logic [LQ_PER_BANK-1:0] BELOW = ~({LQ_PER_BANK{1'b1}} << j);

    logic old_first;
    logic young_first;

    assign old_first   = old_match[j] & ~|(old_match & BELOW);
    assign young_first = young_match[j] & ~|(young_match & BELOW) & ~|old_match;
    assign select[j]   = old_first | young_first;
  end

  // Result select
  assign hit   = |match;
  assign young = ~|old_match & |young_match;

  always_comb begin
    rob_tag = '0;
    for (int j = 0; j < LQ_PER_BANK; j++) begin
      rob_tag = rob_tag | ({TAG_W{select[j]}} & entry_rob_tag[j]);
    end
  end

endmodule
