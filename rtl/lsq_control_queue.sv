// ---------------------------------------------------------------------------
// lsq_control_queue.sv  Head, tail and wrap points of one queue
// ---------------------------------------------------------------------------

module lsq_control_queue
  import lsq_pkg::*;
#(
  parameter int PER_BANK    = 12,
  parameter int OFFSET_BITS = 4,
  parameter int FREE_PORTS  = 4,
  parameter int POSITION_W  = $clog2(NUM_BANKS * PER_BANK + 1)
) (
  input  logic                                    clk,
  input  logic                                    reset,

  // Allocation from the dispatch pins
  input  logic [ALLOC_SLOTS-1:0]                  alloc_slots,
  input  logic                                    alloc_drop,
  output logic [ALLOC_SLOTS-1:0]                  slot_lap,
  output logic [ALLOC_SLOTS-1:0][BANK_W-1:0]      slot_bank,
  output logic [ALLOC_SLOTS-1:0][OFFSET_BITS-1:0] slot_offset,
  output logic                                    room,

  // Flush from the pins
  input  logic                                    restore_valid,
  input  logic                                    restore_lap,
  input  logic [BANK_W-1:0]                       restore_bank,
  input  logic [OFFSET_BITS-1:0]                  restore_offset,

  // Head
  input  logic [2:0]                              free_count,
  output logic [BANK_W-1:0]                       head_bank,
  output logic [OFFSET_BITS-1:0]                  head_offset,
  output logic [FREE_PORTS-1:0]                   next_lap,
  output logic [FREE_PORTS-1:0][3:0]              next_bank,
  output logic [FREE_PORTS-1:0][OFFSET_BITS-1:0]  next_offset,

  // Wrap points
  input  logic [3:0]                              wrap_ready,
  input  logic [3:0]                              wrap_alloc,
  input  logic [3:0]                              retire_bank,
  output logic                                    tail_lap,
  output logic [3:0]                              record_bank,
  output logic [OFFSET_BITS-1:0]                  record_offset,

  // Resize inputs
  output logic [POSITION_W-1:0]                   occupancy,
  output logic                                    drained,
  output logic                                    lap_ahead
);

  localparam int FREE_W = POSITION_W + 1;

  // -------------------------------------------------------------------------
  // Pointer registers
  // -------------------------------------------------------------------------

  logic                   head_lap_q;
  logic [3:0]             head_bank_q;
  logic [OFFSET_BITS-1:0] head_offset_q;
  logic                   tail_lap_q;
  logic [3:0]             tail_bank_q;
  logic [OFFSET_BITS-1:0] tail_offset_q;
  logic [3:0]             record_bank_q;
  logic [OFFSET_BITS-1:0] record_offset_q;

  logic                   head_lap_d;
  logic [3:0]             head_bank_d;
  logic [OFFSET_BITS-1:0] head_offset_d;
  logic                   tail_lap_d;
  logic [3:0]             tail_bank_d;
  logic [OFFSET_BITS-1:0] tail_offset_d;
  logic [3:0]             record_bank_d;
  logic [OFFSET_BITS-1:0] record_offset_d;

  logic laps_equal;

  assign laps_equal = (head_lap_q == tail_lap_q);

  // -------------------------------------------------------------------------
  // Allocation
  // -------------------------------------------------------------------------

  // Tail plus j, before any wrap
  logic [ALLOC_SLOTS:0]                  sum_lap;
  logic [ALLOC_SLOTS:0][3:0]             sum_bank;
  logic [ALLOC_SLOTS:0][OFFSET_BITS-1:0] sum_offset;

  for (genvar j = 0; j <= ALLOC_SLOTS; j++) begin : g_tail_sum
    lsq_control_advance #(
      .PER_BANK (PER_BANK),
      .OFFSET_W (OFFSET_BITS)
    ) u_sum (
      .lap_in      (tail_lap_q),
      .bank_in     (tail_bank_q),
      .offset_in   (tail_offset_q),
      .step        (3'(j)),
      .wrap_enable (1'b0),
      .wrap_bank   (4'd0),
      .offset_out  (sum_offset[j]),
      .wrap_offset ('0),
      .lap_out     (sum_lap[j]),
      .bank_out    (sum_bank[j])
    );
  end

  // Position of the j-th allocation of this cycle
  // Allocation j wraps when the laps are equal and tail plus j is at or past
  // the wrap point. Its new offset is j when the tail already stood past the
  // point, else the distance beyond it, which lies within the wrap bank.
  logic                                  tail_past;
  logic [ALLOC_SLOTS:0]                  wraps;
  logic [ALLOC_SLOTS:0][OFFSET_BITS-1:0] wrapped_offset;
  logic [ALLOC_SLOTS:0]                  position_lap;
  logic [ALLOC_SLOTS:0][3:0]             position_bank;
  logic [ALLOC_SLOTS:0][OFFSET_BITS-1:0] position_offset;

  assign tail_past = (tail_bank_q >= wrap_alloc);

  for (genvar j = 0; j <= ALLOC_SLOTS; j++) begin : g_position
    assign wraps[j]           = laps_equal && (sum_bank[j] >= wrap_alloc);
    assign wrapped_offset[j]  = tail_past ? OFFSET_BITS'(j) : sum_offset[j];
    assign position_lap[j]    = wraps[j] ? !tail_lap_q : sum_lap[j];
    assign position_bank[j]   = wraps[j] ? 4'd0 : sum_bank[j];
    assign position_offset[j] = wraps[j] ? wrapped_offset[j] : sum_offset[j];
  end

  // Slot order within the request
  logic [ALLOC_SLOTS-1:0][2:0] slot_order;

  always_comb begin
    slot_order[0] = 3'd0;
    for (int i = 1; i < ALLOC_SLOTS; i++) begin
      slot_order[i] = slot_order[i-1] + {2'd0, alloc_slots[i-1]};
    end
  end

  // Number of allocations, one-hot
  // Decoded from the slot pattern rather than counted, because the dispatch
  // valids arrive late and the tail, wrap and room selects all follow them.
  logic [ALLOC_SLOTS:0] count_is;

  for (genvar n = 0; n <= ALLOC_SLOTS; n++) begin : g_count
    logic [2**ALLOC_SLOTS-1:0] pattern;

    for (genvar v = 0; v < 2**ALLOC_SLOTS; v++) begin : g_pattern
      if ($countones(v) == n) begin : g_match
        assign pattern[v] = (alloc_slots == ALLOC_SLOTS'(v));
      end else begin : g_other
        assign pattern[v] = 1'b0;
      end
    end

    assign count_is[n] = |pattern;
  end

  logic [3:0]             count_bank;
  logic [OFFSET_BITS-1:0] count_offset;
  logic [OFFSET_BITS-1:0] count_wrapped_offset;

  always_comb begin
    count_bank           = '0;
    count_offset         = '0;
    count_wrapped_offset = '0;
    for (int n = 0; n <= ALLOC_SLOTS; n++) begin
      count_bank           = count_bank | ({4{count_is[n]}} & sum_bank[n]);
      count_offset         = count_offset | ({OFFSET_BITS{count_is[n]}} & sum_offset[n]);
      count_wrapped_offset = count_wrapped_offset | ({OFFSET_BITS{count_is[n]}} & wrapped_offset[n]);
    end
  end

  for (genvar i = 0; i < ALLOC_SLOTS; i++) begin : g_slot
    assign slot_lap[i]    = alloc_slots[i] && position_lap[slot_order[i]];
    assign slot_bank[i]   = alloc_slots[i] ? BANK_W'(position_bank[slot_order[i]]) : '0;
    assign slot_offset[i] = alloc_slots[i] ? position_offset[slot_order[i]] : '0;
  end

  // Tail and head wrap point after the request
  // The tail after n allocations is the position of a further one, except
  // that a tail reaching the wrap point without a wrap stays there.
  logic last_wraps;

  assign last_wraps = |(count_is[ALLOC_SLOTS:1] & wraps[ALLOC_SLOTS-1:0]);

  always_comb begin
    tail_lap_d      = tail_lap_q;
    tail_bank_d     = count_bank;
    tail_offset_d   = count_offset;
    record_bank_d   = record_bank_q;
    record_offset_d = record_offset_q;
    if (last_wraps) begin
      tail_lap_d    = !tail_lap_q;
      tail_bank_d   = 4'd0;
      tail_offset_d = count_wrapped_offset;
      if (tail_past) begin
        record_bank_d   = tail_bank_q;
        record_offset_d = tail_offset_q;
      end else begin
        record_bank_d   = wrap_alloc;
        record_offset_d = '0;
      end
    end
    if (alloc_drop) begin
      tail_lap_d      = tail_lap_q;
      tail_bank_d     = tail_bank_q;
      tail_offset_d   = tail_offset_q;
      record_bank_d   = record_bank_q;
      record_offset_d = record_offset_q;
    end
    if (restore_valid) begin
      tail_lap_d    = restore_lap;
      tail_bank_d   = {1'b0, restore_bank};
      tail_offset_d = restore_offset;
    end
  end

  // -------------------------------------------------------------------------
  // Head
  // -------------------------------------------------------------------------

  lsq_control_advance #(
    .PER_BANK (PER_BANK),
    .OFFSET_W (OFFSET_BITS)
  ) u_head (
    .lap_in      (head_lap_q),
    .bank_in     (head_bank_q),
    .offset_in   (head_offset_q),
    .step        (free_count),
    .wrap_enable (head_lap_q != tail_lap_q),
    .wrap_bank   (record_bank_q),
    .wrap_offset (record_offset_q),
    .lap_out     (head_lap_d),
    .bank_out    (head_bank_d),
    .offset_out  (head_offset_d)
  );

  // Entries following the new head
  assign next_lap[0]    = head_lap_d;
  assign next_bank[0]   = head_bank_d;
  assign next_offset[0] = head_offset_d;

  for (genvar i = 1; i < FREE_PORTS; i++) begin : g_next
    lsq_control_advance #(
      .PER_BANK (PER_BANK),
      .OFFSET_W (OFFSET_BITS)
    ) u_next (
      .lap_in      (head_lap_d),
      .bank_in     (head_bank_d),
      .offset_in   (head_offset_d),
      .step        (3'(i)),
      .wrap_enable (head_lap_d != tail_lap_q),
      .wrap_bank   (record_bank_q),
      .wrap_offset (record_offset_q),
      .lap_out     (next_lap[i]),
      .bank_out    (next_bank[i]),
      .offset_out  (next_offset[i])
    );
  end

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      head_lap_q      <= 1'b0;
      head_bank_q     <= 4'd0;
      head_offset_q   <= '0;
      tail_lap_q      <= 1'b0;
      tail_bank_q     <= 4'd0;
      tail_offset_q   <= '0;
      record_bank_q   <= 4'(NUM_BANKS);
      record_offset_q <= '0;
    end else begin
      head_lap_q      <= head_lap_d;
      head_bank_q     <= head_bank_d;
      head_offset_q   <= head_offset_d;
      tail_lap_q      <= tail_lap_d;
      tail_bank_q     <= tail_bank_d;
      tail_offset_q   <= tail_offset_d;
      record_bank_q   <= record_bank_d;
      record_offset_q <= record_offset_d;
    end
  end

  assign head_bank     = BANK_W'(head_bank_q);
  assign head_offset   = head_offset_q;
  assign tail_lap      = tail_lap_q;
  assign record_bank   = record_bank_q;
  assign record_offset = record_offset_q;

  // -------------------------------------------------------------------------
  // Free entries and occupancy
  // -------------------------------------------------------------------------

  logic [POSITION_W-1:0] head_position;
  logic [POSITION_W-1:0] tail_position;
  logic [POSITION_W-1:0] record_position;
  logic [POSITION_W-1:0] wrap_position;
  logic [POSITION_W-1:0] alloc_position;
  logic [POSITION_W-1:0] head_reach;

  assign head_position   = POSITION_W'(head_bank_q) * POSITION_W'(PER_BANK) + POSITION_W'(head_offset_q);
  assign tail_position   = POSITION_W'(tail_bank_q) * POSITION_W'(PER_BANK) + POSITION_W'(tail_offset_q);
  assign record_position = POSITION_W'(record_bank_q) * POSITION_W'(PER_BANK) + POSITION_W'(record_offset_q);
  assign wrap_position   = POSITION_W'(wrap_ready) * POSITION_W'(PER_BANK);
  assign alloc_position  = POSITION_W'(wrap_alloc) * POSITION_W'(PER_BANK);

  // After a wrap the tail can reach neither the head nor the wrap point
  assign head_reach = (head_position < wrap_position) ? head_position : wrap_position;

  // Room for four more after this cycle's request
  // Free entries are counted from the tail that each request size leaves.
  // In the cycle after a wrap point moves down the allocation still wraps
  // at the old point, above wrap_ready's, so its entries are not taken from
  // the free count under wrap_ready.
  logic [ALLOC_SLOTS:0] room_after;

  for (genvar k = 0; k <= ALLOC_SLOTS; k++) begin : g_room
    logic                  after_wrapped;
    logic [POSITION_W-1:0] after_position;
    logic [FREE_W-1:0]     after_free;

    if (k == 0) begin : g_none
      assign after_wrapped = 1'b0;
    end else begin : g_some
      assign after_wrapped = wraps[k-1];
    end

    always_comb begin
      after_position = tail_position + POSITION_W'(k);
      if (after_wrapped)
        after_position = tail_past ? POSITION_W'(k) : tail_position + POSITION_W'(k) - alloc_position;

      after_free = '0;
      if (laps_equal && !after_wrapped) begin
        if (after_position < wrap_position)
          after_free = FREE_W'(wrap_position - after_position);
        after_free = after_free + FREE_W'(head_reach);
      end else if (head_reach > after_position) begin
        after_free = FREE_W'(head_reach - after_position);
      end
    end

    assign room_after[k] = (after_free >= FREE_W'(ALLOC_SLOTS));
  end

  assign room = alloc_drop ? room_after[0] : |(count_is & room_after);

  assign occupancy = laps_equal ? tail_position - head_position
                                : record_position - head_position + tail_position;

  // -------------------------------------------------------------------------
  // Retirement check
  // -------------------------------------------------------------------------

  // An empty queue holds nothing in the bank wherever its pointers stand.
  // Once the wrap point is below them its next allocation wraps to 0.
  logic queue_empty;

  assign queue_empty = laps_equal && ({head_bank_q, head_offset_q} == {tail_bank_q, tail_offset_q});

  assign drained   = laps_equal ? (queue_empty || ({tail_bank_q, tail_offset_q} <= {retire_bank, OFFSET_BITS'(0)}))
                                : ({record_bank_q, record_offset_q} <= {retire_bank, OFFSET_BITS'(0)});
  assign lap_ahead = !laps_equal;

endmodule
