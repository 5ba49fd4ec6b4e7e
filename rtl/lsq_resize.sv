// ---------------------------------------------------------------------------
// lsq_resize.sv  Bank resize controller and miss monitor
// ---------------------------------------------------------------------------

module lsq_resize
  import lsq_pkg::*;
#(
  parameter int LOAD_COUNT_W  = $clog2(LQ_SIZE + 1),
  parameter int STORE_COUNT_W = $clog2(SQ_SIZE + 1)
) (
  input  logic                     clk,
  input  logic                     reset,

  // Queue state
  input  logic [LOAD_COUNT_W-1:0]  load_occupancy,
  input  logic [STORE_COUNT_W-1:0] store_occupancy,
  input  logic                     load_drained,
  input  logic                     store_drained,
  input  logic                     lap_ahead,
  input  logic                     stall,

  // D-cache miss events
  input  logic                     miss_start,
  input  logic                     miss_done,

  // Configuration from the ring
  input  logic                     config_load,
  input  logic [3:0]               config_sample_log2,
  input  logic [4:0]               config_update_log2,
  input  logic [15:0]              config_overflow_threshold,
  input  logic [3:0]               config_force_size,
  input  logic [7:0]               config_margin,

  // Bank control
  output logic [3:0]               wrap_ready,
  output logic [3:0]               wrap_alloc,
  output logic [3:0]               retire_bank,
  output logic [NUM_BANKS-1:0]     live_mask,
  output logic [NUM_BANKS-1:0]     bank_enable,

  // Status
  output logic [3:0]               status_live_banks,
  output logic                     status_retiring,
  output logic [7:0]               status_load_average,
  output logic [7:0]               status_store_average,
  output logic [15:0]              status_stall_count,
  output logic [7:0]               status_miss_count,
  output logic [15:0]              status_resize_events,
  output logic [3:0]               status_applied
);

  localparam int LOAD_SUM_W  = LOAD_COUNT_W + 16;
  localparam int STORE_SUM_W = STORE_COUNT_W + 16;

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------

  logic [3:0]  sample_log2_q;
  logic [4:0]  update_log2_q;
  logic [15:0] threshold_q;
  logic [3:0]  force_size_q;
  logic [7:0]  margin_q;
  logic [3:0]  sample_log2_d;
  logic [4:0]  update_log2_d;
  logic [4:0]  update_low;
  logic        restart;

  assign sample_log2_d = (config_sample_log2 > 4'd8) ? 4'd8 : config_sample_log2;
  assign update_low    = {1'b0, sample_log2_d} + 5'd1;

  always_comb begin
    update_log2_d = config_update_log2;
    if (config_update_log2 < update_low)
      update_log2_d = update_low;
    else if (config_update_log2 > 5'd16)
      update_log2_d = 5'd16;
  end

  // A changed period restarts the counters and clears the sums
  assign restart = config_load && ((sample_log2_d != sample_log2_q) || (update_log2_d != update_log2_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_log2_q  <= 4'(SAMPLE_LOG2_RESET);
      update_log2_q  <= 5'(UPDATE_LOG2_RESET);
      threshold_q    <= 16'(OVERFLOW_RESET);
      force_size_q   <= 4'd0;
      margin_q       <= 8'(MARGIN_RESET);
      status_applied <= 4'd0;
    end else if (config_load) begin
      sample_log2_q  <= sample_log2_d;
      update_log2_q  <= update_log2_d;
      threshold_q    <= (config_overflow_threshold == 16'd0) ? 16'd1 : config_overflow_threshold;
      force_size_q   <= (config_force_size > 4'd8) ? 4'd8 : config_force_size;
      margin_q       <= config_margin;
      status_applied <= status_applied + 4'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Sampling and averages
  // -------------------------------------------------------------------------

  logic [15:0]            phase_q;
  logic [15:0]            sample_mask;
  logic [15:0]            update_mask;
  logic                   sample_now;
  logic                   period_end;
  logic [4:0]             average_shift;
  logic [LOAD_SUM_W-1:0]  load_sum_q;
  logic [STORE_SUM_W-1:0] store_sum_q;
  logic [LOAD_SUM_W-1:0]  load_total;
  logic [STORE_SUM_W-1:0] store_total;
  logic [7:0]             load_average;
  logic [7:0]             store_average;
  logic                   decide_q;

  assign sample_mask   = 16'((17'd1 << sample_log2_q) - 17'd1);
  assign update_mask   = 16'((17'd1 << update_log2_q) - 17'd1);
  assign sample_now    = ((phase_q & sample_mask) == 16'd0);
  assign period_end    = ((phase_q & update_mask) == update_mask);
  assign average_shift = update_log2_q - {1'b0, sample_log2_q};

  assign load_total    = load_sum_q + (sample_now ? LOAD_SUM_W'(load_occupancy) : '0);
  assign store_total   = store_sum_q + (sample_now ? STORE_SUM_W'(store_occupancy) : '0);
  assign load_average  = 8'(load_total >> average_shift);
  assign store_average = 8'(store_total >> average_shift);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      phase_q     <= 16'd0;
      load_sum_q  <= '0;
      store_sum_q <= '0;
      decide_q    <= 1'b0;
    end else begin
      phase_q  <= phase_q + 16'd1;
      decide_q <= period_end;
      if (period_end) begin
        load_sum_q  <= '0;
        store_sum_q <= '0;
      end else begin
        load_sum_q  <= load_total;
        store_sum_q <= store_total;
      end
    end
  end

  // The averages never exceed the queue sizes, so eight bits hold them
  always_ff @(posedge clk) begin
    if (reset) begin
      status_load_average  <= 8'd0;
      status_store_average <= 8'd0;
    end else if (period_end && !restart) begin
      status_load_average  <= load_average;
      status_store_average <= store_average;
    end
  end

  // -------------------------------------------------------------------------
  // Miss monitor
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      status_miss_count <= 8'd0;
    else if (miss_start && !miss_done && status_miss_count != 8'd255)
      status_miss_count <= status_miss_count + 8'd1;
    else if (miss_done && !miss_start && status_miss_count != 8'd0)
      status_miss_count <= status_miss_count - 8'd1;
  end

  // -------------------------------------------------------------------------
  // Decisions
  // -------------------------------------------------------------------------

  logic [3:0] live_q;
  logic       retiring_q;
  logic [3:0] live_d;
  logic       forced;
  logic       misses_clear;
  logic       add_request;
  logic       load_fits;
  logic       store_fits;
  logic       retire_request;
  logic       settled;
  logic       grow;
  logic       cancel;
  logic       start;
  logic       disable_bank;
  logic       hold_q;

  assign retire_bank = live_q - 4'd1;
  assign forced      = (force_size_q != 4'd0);

  // Averages plus margin within N-1 banks
  assign load_fits  = ({2'd0, status_load_average} + {2'd0, margin_q}) <= (10'(retire_bank) * 10'(LQ_PER_BANK));
  assign store_fits = ({2'd0, status_store_average} + {2'd0, margin_q}) <= (10'(retire_bank) * 10'(SQ_PER_BANK));

  // The size holds while misses are outstanding, so neither an add nor a
  // retirement is decided then.
  assign misses_clear   = (status_miss_count == 8'd0);
  assign add_request    = misses_clear
                          && (forced ? (decide_q && live_q < force_size_q) : (status_stall_count > threshold_q));
  assign retire_request = decide_q && !retiring_q && misses_clear
                          && (forced ? (live_q > force_size_q) : (live_q > 4'd1 && load_fits && store_fits));

  // Disable only once allocation can no longer reach the bank
  assign settled = (wrap_ready == retire_bank) && (wrap_alloc == retire_bank);

  assign cancel       = add_request && retiring_q;
  assign grow         = add_request && !retiring_q && live_q < 4'(NUM_BANKS);
  assign start        = retire_request && !grow;
  assign disable_bank = retiring_q && !cancel && settled && load_drained && store_drained;

  always_comb begin
    live_d = live_q;
    if (grow)
      live_d = live_q + 4'd1;
    else if (disable_bank)
      live_d = live_q - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_q               <= 4'(NUM_BANKS);
      retiring_q           <= 1'b0;
      hold_q               <= 1'b0;
      status_resize_events <= 16'd0;
    end else begin
      live_q     <= live_d;
      retiring_q <= start || (retiring_q && !cancel && !disable_bank);
      hold_q     <= grow || cancel || (hold_q && lap_ahead);
      if (grow || cancel || disable_bank)
        status_resize_events <= status_resize_events + 16'd1;
    end
  end

  assign status_live_banks = live_q;
  assign status_retiring   = retiring_q;

  // -------------------------------------------------------------------------
  // Stall count
  // -------------------------------------------------------------------------

  // The new wrap points reach disp_ready three cycles after an add or a
  // cancel, and requests refused in those cycles would count toward a
  // second add, so the count stays clear until then.
  logic [2:0] added_q;

  always_ff @(posedge clk) begin
    if (reset)
      added_q <= '0;
    else
      added_q <= {added_q[1:0], grow || cancel};
  end

  always_ff @(posedge clk) begin
    if (reset || grow || cancel || (|added_q) || decide_q)
      status_stall_count <= 16'd0;
    else if (stall && !(hold_q && lap_ahead) && status_stall_count != 16'hffff)
      status_stall_count <= status_stall_count + 16'd1;
  end

  // -------------------------------------------------------------------------
  // Wrap points and bank enables
  // -------------------------------------------------------------------------

  // Admission counts free entries with wrap_ready one cycle before the
  // allocation uses wrap_alloc, so wrap_alloc takes the larger of the
  // current and the previous wrap_ready and a smaller point never meets
  // entries admitted under a larger one.
  logic [3:0]           wrap_target;
  logic [NUM_BANKS-1:0] live_delay1;
  logic [NUM_BANKS-1:0] live_delay2;
  logic [NUM_BANKS-1:0] enable_target;

  assign wrap_target = live_q - {3'd0, retiring_q};

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_enable
    assign enable_target[b] = (4'(b) < live_d);
  end

  // The enable leads the wrap point by a cycle on an add and trails the live
  // mask by three on a disable, so the tile sees its clock before its first
  // entry and keeps it until the last free has landed.
  always_ff @(posedge clk) begin
    if (reset) begin
      wrap_ready  <= 4'(NUM_BANKS);
      wrap_alloc  <= 4'(NUM_BANKS);
      live_mask   <= '1;
      live_delay1 <= '1;
      live_delay2 <= '1;
      bank_enable <= '1;
    end else begin
      wrap_ready  <= wrap_target;
      wrap_alloc  <= (wrap_target > wrap_ready) ? wrap_target : wrap_ready;
      for (int b = 0; b < NUM_BANKS; b++)
        live_mask[b] <= (4'(b) < live_q);
      live_delay1 <= live_mask;
      live_delay2 <= live_delay1;
      bank_enable <= enable_target | live_mask | live_delay1 | live_delay2;
    end
  end

endmodule
