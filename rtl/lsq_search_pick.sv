// ---------------------------------------------------------------------------
// lsq_search_pick.sv  Cross-bank pick of one search port
// ---------------------------------------------------------------------------

module lsq_search_pick
  import lsq_pkg::*;
#(
  parameter int WIDTH  = 1,
  parameter int RANK_W = BANK_W + 1
) (
  input  logic [NUM_BANKS-1:0]              hit,
  input  logic [NUM_BANKS-1:0][RANK_W-1:0]  rank,
  input  logic [NUM_BANKS-1:0][WIDTH-1:0]   payload,
  output logic                              picked_hit,
  output logic [WIDTH-1:0]                  picked_payload
);

  // Bank b sits in tile row b of the west column or row 7-b of the east column. Every merge keeps
  // the hitting side of higher rank, and the merges follow the rows from north to south, so that
  // one merged result per port runs down the spine.
  localparam int ROWS = NUM_BANKS / 2;

  logic [ROWS-1:0]              row_hit;
  logic [ROWS-1:0][RANK_W-1:0]  row_rank;
  logic [ROWS-1:0][WIDTH-1:0]   row_payload;

  logic [ROWS-1:0]              chain_hit;
  logic [ROWS-1:1][RANK_W-1:0]  chain_rank;
  logic [ROWS-1:0][WIDTH-1:0]   chain_payload;

  // ---------------------------------------------------------------------------
  // Row merges
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int WEST = r;
    localparam int EAST = NUM_BANKS - 1 - r;

    logic take_west;

    assign take_west      = hit[WEST] & (~hit[EAST] | (rank[WEST] > rank[EAST]));
    assign row_hit[r]     = hit[WEST] | hit[EAST];
    assign row_rank[r]    = take_west ? rank[WEST] : rank[EAST];
    assign row_payload[r] = take_west ? payload[WEST] : payload[EAST];
  end

  // ---------------------------------------------------------------------------
  // Spine chain, north to south
  // ---------------------------------------------------------------------------

  assign chain_hit[ROWS-1]     = row_hit[ROWS-1];
  assign chain_rank[ROWS-1]    = row_rank[ROWS-1];
  assign chain_payload[ROWS-1] = row_payload[ROWS-1];

  for (genvar r = 0; r < ROWS - 1; r++) begin : g_chain
    logic take_row;

    assign take_row         = row_hit[r] & (~chain_hit[r+1] | (row_rank[r] > chain_rank[r+1]));
    assign chain_hit[r]     = row_hit[r] | chain_hit[r+1];
    assign chain_payload[r] = take_row ? row_payload[r] : chain_payload[r+1];

    if (r > 0) begin : g_rank
      assign chain_rank[r] = take_row ? row_rank[r] : chain_rank[r+1];
    end
  end

  assign picked_hit     = chain_hit[0];
  assign picked_payload = chain_payload[0];

endmodule
