// ---------------------------------------------------------------------------
// lsq_control_drain.sv  Store commit pointer and in-order D-cache drain
// ---------------------------------------------------------------------------

module lsq_control_drain
  import lsq_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,

  // Store queue state
  input  logic [2:0]                               commit_count,
  input  logic                                     tail_lap,
  input  logic [3:0]                               record_bank,
  input  logic [SQ_OFFSET_W-1:0]                   record_offset,

  // Oldest uncommitted stores
  output logic [COMMIT_SLOTS-1:0][BANK_W-1:0]      commit_bank,
  output logic [COMMIT_SLOTS-1:0][SQ_OFFSET_W-1:0] commit_offset,

  // Drain read through the tiles
  output logic                                     read_valid,
  output logic [SQ_INDEX_W-1:0]                    read_index,
  input  logic                                     drain_hit,
  input  logic [ADDR_W-1:0]                        read_addr,
  input  logic [MASK_W-1:0]                        read_mask,
  input  logic [DATA_W-1:0]                        read_data,

  // D-cache handshake
  output logic                                     store_valid,
  input  logic                                     store_ready,
  output logic [ADDR_W-1:0]                        store_addr,
  output logic [MASK_W-1:0]                        store_mask,
  output logic [DATA_W-1:0]                        store_data,
  output logic                                     accept
);

  // -------------------------------------------------------------------------
  // Commit pointer
  // -------------------------------------------------------------------------

  logic                   commit_lap_q;
  logic [3:0]             commit_bank_q;
  logic [SQ_OFFSET_W-1:0] commit_offset_q;
  // Commit indices carry no lap beyond the pointer's own
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COMMIT_SLOTS-1:0] next_lap;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COMMIT_SLOTS-1:0][3:0]             next_bank;
  logic [COMMIT_SLOTS-1:0][SQ_OFFSET_W-1:0] next_offset;

  lsq_control_advance #(
    .PER_BANK (SQ_PER_BANK),
    .OFFSET_W (SQ_OFFSET_W)
  ) u_commit (
    .lap_in      (commit_lap_q),
    .bank_in     (commit_bank_q),
    .offset_in   (commit_offset_q),
    .step        (commit_count),
    .wrap_enable (commit_lap_q != tail_lap),
    .wrap_bank   (record_bank),
    .wrap_offset (record_offset),
    .lap_out     (next_lap[0]),
    .bank_out    (next_bank[0]),
    .offset_out  (next_offset[0])
  );

  for (genvar i = 1; i < COMMIT_SLOTS; i++) begin : g_commit_next
    lsq_control_advance #(
      .PER_BANK (SQ_PER_BANK),
      .OFFSET_W (SQ_OFFSET_W)
    ) u_next (
      .lap_in      (next_lap[0]),
      .bank_in     (next_bank[0]),
      .offset_in   (next_offset[0]),
      .step        (3'(i)),
      .wrap_enable (next_lap[0] != tail_lap),
      .wrap_bank   (record_bank),
      .wrap_offset (record_offset),
      .lap_out     (next_lap[i]),
      .bank_out    (next_bank[i]),
      .offset_out  (next_offset[i])
    );
  end

  for (genvar i = 0; i < COMMIT_SLOTS; i++) begin : g_commit_index
    assign commit_bank[i]   = BANK_W'(next_bank[i]);
    assign commit_offset[i] = next_offset[i];
  end

  // -------------------------------------------------------------------------
  // Read ahead
  // -------------------------------------------------------------------------

  // A read returns three cycles after it is issued and a returned store
  // waits in the output register or the buffer behind it. The issue does not
  // look at this cycle's acceptance, because dc_store_ready arrives 530 ps
  // into the cycle, so five stores are held between issue and acceptance:
  // four cover the return time and the fifth the acceptance not seen.
  localparam int HELD = 5;

  logic                   read_lap_q;
  logic [3:0]             read_bank_q;
  logic [SQ_OFFSET_W-1:0] read_offset_q;
  logic                   step_lap;
  logic [3:0]             step_bank;
  logic [SQ_OFFSET_W-1:0] step_offset;
  logic [2:0]             held_q;
  logic                   issue;

  assign accept = store_valid && store_ready;
  assign issue  = ({read_lap_q, read_bank_q, read_offset_q} != {commit_lap_q, commit_bank_q, commit_offset_q})
                  && (held_q != 3'(HELD));

  // A zero step still moves a pointer left on the old tail across its wrap
  lsq_control_advance #(
    .PER_BANK (SQ_PER_BANK),
    .OFFSET_W (SQ_OFFSET_W)
  ) u_read (
    .lap_in      (read_lap_q),
    .bank_in     (read_bank_q),
    .offset_in   (read_offset_q),
    .step        ({2'd0, issue}),
    .wrap_enable (read_lap_q != tail_lap),
    .wrap_bank   (record_bank),
    .wrap_offset (record_offset),
    .lap_out     (step_lap),
    .bank_out    (step_bank),
    .offset_out  (step_offset)
  );

  // -------------------------------------------------------------------------
  // Store buffer
  // -------------------------------------------------------------------------

  // Entry 0 is the D-cache output register and entries fill from 0 without
  // gaps. Only entry 0 is reset and it takes a following entry's fields only
  // when that entry is valid, so the output idles at zero whatever the empty
  // entries behind it hold.
  logic [HELD-1:0]             entry_valid;
  logic [HELD-1:0][ADDR_W-1:0] entry_addr;
  logic [HELD-1:0][MASK_W-1:0] entry_mask;
  logic [HELD-1:0][DATA_W-1:0] entry_data;
  logic [HELD-1:0]             kept_valid;
  logic [HELD-1:0][ADDR_W-1:0] kept_addr;
  logic [HELD-1:0][MASK_W-1:0] kept_mask;
  logic [HELD-1:0][DATA_W-1:0] kept_data;
  logic [HELD-1:0]             fill;

  for (genvar i = 0; i < HELD; i++) begin : g_entry
    if (i == 0) begin : g_output
      assign kept_valid[i] = accept ? entry_valid[i+1] : entry_valid[i];
      assign kept_addr[i]  = accept ? (entry_valid[i+1] ? entry_addr[i+1] : '0) : entry_addr[i];
      assign kept_mask[i]  = accept ? (entry_valid[i+1] ? entry_mask[i+1] : '0) : entry_mask[i];
      assign kept_data[i]  = accept ? (entry_valid[i+1] ? entry_data[i+1] : '0) : entry_data[i];
      assign fill[i]       = drain_hit && !kept_valid[i];
    end else if (i < HELD - 1) begin : g_middle
      assign kept_valid[i] = accept ? entry_valid[i+1] : entry_valid[i];
      assign kept_addr[i]  = accept ? entry_addr[i+1] : entry_addr[i];
      assign kept_mask[i]  = accept ? entry_mask[i+1] : entry_mask[i];
      assign kept_data[i]  = accept ? entry_data[i+1] : entry_data[i];
      assign fill[i]       = drain_hit && !kept_valid[i] && kept_valid[i-1];
    end else begin : g_last
      assign kept_valid[i] = !accept && entry_valid[i];
      assign kept_addr[i]  = entry_addr[i];
      assign kept_mask[i]  = entry_mask[i];
      assign kept_data[i]  = entry_data[i];
      assign fill[i]       = drain_hit && !kept_valid[i] && kept_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= '0;
      entry_addr[0] <= '0;
      entry_mask[0] <= '0;
      entry_data[0] <= '0;
    end else begin
      entry_valid   <= kept_valid | fill;
      entry_addr[0] <= fill[0] ? read_addr : kept_addr[0];
      entry_mask[0] <= fill[0] ? read_mask : kept_mask[0];
      entry_data[0] <= fill[0] ? read_data : kept_data[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < HELD; i++) begin
      entry_addr[i] <= fill[i] ? read_addr : kept_addr[i];
      entry_mask[i] <= fill[i] ? read_mask : kept_mask[i];
      entry_data[i] <= fill[i] ? read_data : kept_data[i];
    end
  end

  assign store_valid = entry_valid[0];
  assign store_addr  = entry_addr[0];
  assign store_mask  = entry_mask[0];
  assign store_data  = entry_data[0];

  // -------------------------------------------------------------------------
  // Pointers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_lap_q    <= 1'b0;
      commit_bank_q   <= 4'd0;
      commit_offset_q <= '0;
      read_lap_q      <= 1'b0;
      read_bank_q     <= 4'd0;
      read_offset_q   <= '0;
      held_q          <= 3'd0;
      read_valid      <= 1'b0;
      read_index      <= '0;
    end else begin
      commit_lap_q    <= next_lap[0];
      commit_bank_q   <= next_bank[0];
      commit_offset_q <= next_offset[0];
      read_lap_q      <= step_lap;
      read_bank_q     <= step_bank;
      read_offset_q   <= step_offset;
      held_q          <= held_q + {2'd0, issue} - {2'd0, accept};
      read_valid      <= issue;
      read_index      <= {BANK_W'(read_bank_q), read_offset_q};
    end
  end

endmodule
