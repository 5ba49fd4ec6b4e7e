// ---------------------------------------------------------------------------
// lsq_pkg.sv  Okavango-LSQ sizes, types and age rule
// ---------------------------------------------------------------------------

package lsq_pkg;

  // Queue sizes
  localparam int NUM_BANKS    = 8;
  localparam int LQ_PER_BANK  = 12;
  localparam int SQ_PER_BANK  = (2 * LQ_PER_BANK) / 3;
  localparam int LQ_SIZE      = NUM_BANKS * LQ_PER_BANK;
  localparam int SQ_SIZE      = NUM_BANKS * SQ_PER_BANK;

  // Index fields
  localparam int BANK_W       = 3;
  localparam int LQ_OFFSET_W  = $clog2(LQ_PER_BANK);
  localparam int SQ_OFFSET_W  = $clog2(SQ_PER_BANK);
  localparam int OFFSET_W     = LQ_OFFSET_W;
  localparam int LQ_INDEX_W   = BANK_W + LQ_OFFSET_W;
  localparam int SQ_INDEX_W   = BANK_W + SQ_OFFSET_W;

  // Ports and widths
  localparam int LOAD_PORTS   = 3;
  localparam int STORE_PORTS  = 2;
  localparam int ALLOC_SLOTS  = 4;
  localparam int COMMIT_SLOTS = 4;
  localparam int ADDR_W       = 45;
  localparam int MASK_W       = 8;
  localparam int DATA_W       = 64;
  localparam int TAG_W        = 9;

  // Scan chains
  localparam int TILE_CHAINS  = 2;
  localparam int TOP_CHAINS   = 7;

  // Resize control defaults
  localparam int SAMPLE_LOG2_RESET  = 4;
  localparam int UPDATE_LOG2_RESET  = 10;
  localparam int OVERFLOW_RESET     = 64;
  localparam int MARGIN_RESET       = 4;

  // ROB tag age: a is older than b
  function automatic logic tag_older(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic same_wrap;
    same_wrap = (a[TAG_W-1] == b[TAG_W-1]);
    if (same_wrap)
      tag_older = (a[TAG_W-2:0] < b[TAG_W-2:0]);
    else
      tag_older = (a[TAG_W-2:0] > b[TAG_W-2:0]);
  endfunction

endpackage
