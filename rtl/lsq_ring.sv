// ---------------------------------------------------------------------------
// lsq_ring.sv  Configuration ring and its clock crossings
// ---------------------------------------------------------------------------

module lsq_ring
  import lsq_pkg::*;
(
  // Ring pins (ring_clk)
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  // Core side (clk)
  input  logic        clk,
  input  logic        reset,
  output logic        config_load,
  output logic [3:0]  config_sample_log2,
  output logic [4:0]  config_update_log2,
  output logic [15:0] config_overflow_threshold,
  output logic [3:0]  config_force_size,
  output logic [7:0]  config_margin,
  input  logic [3:0]  status_live_banks,
  input  logic        status_retiring,
  input  logic [7:0]  status_load_average,
  input  logic [7:0]  status_store_average,
  input  logic [15:0] status_stall_count,
  input  logic [7:0]  status_miss_count,
  input  logic [15:0] status_resize_events,
  input  logic [3:0]  status_applied
);

  // ---------------------------------------------------------------------------
  // Register layout
  // ---------------------------------------------------------------------------

  localparam int CONFIG_W = 37;
  localparam int STATUS_W = 65;
  localparam int RING_W   = CONFIG_W + STATUS_W;

  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {
    8'(MARGIN_RESET),
    4'd0,
    16'(OVERFLOW_RESET),
    5'(UPDATE_LOG2_RESET),
    4'(SAMPLE_LOG2_RESET)
  };

  localparam logic [STATUS_W-1:0] STATUS_RESET = {
    4'd0,
    16'd0,
    8'd0,
    16'd0,
    8'd0,
    8'd0,
    1'b0,
    4'(NUM_BANKS)
  };

  // Bit 0 of the reset value is sample_log2 bit 0, which is zero, so ring_so stays low in reset.
  localparam logic [RING_W-1:0] RING_RESET = {STATUS_RESET, CONFIG_RESET};

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // Neither side resets the synchronizers of the other side's handshake. After a reset of one
  // domain they still show the other side's true state, so no finished handshake looks idle.
  logic config_request;
  logic config_ack;
  logic config_wanted;
  logic config_wanted_ack;
  logic status_request;
  logic status_ack;

  logic config_ack_ring;
  logic config_wanted_ring;
  logic status_request_ring;
  logic config_request_core;
  logic config_wanted_ack_core;
  logic status_ack_core;

  lsq_sync #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .data_in  ({config_ack, config_wanted, status_request}),
    .data_out ({config_ack_ring, config_wanted_ring, status_request_ring})
  );

  lsq_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  ({config_request, config_wanted_ack, status_ack}),
    .data_out ({config_request_core, config_wanted_ack_core, status_ack_core})
  );

  // ===========================================================================
  // Ring clock domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Ring register and shadows
  // ---------------------------------------------------------------------------

  logic [RING_W-1:0]   ring_register;
  logic [CONFIG_W-1:0] config_shadow;
  logic [STATUS_W-1:0] status_shadow;
  logic [STATUS_W-1:0] status_hold;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_register <= RING_RESET;
    end else if (ring_capture) begin
      ring_register <= {status_shadow, config_shadow};
    end else if (ring_shift) begin
      ring_register <= {ring_si, ring_register[RING_W-1:1]};
    end
  end

  assign ring_so = ring_register[0];

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_shadow <= CONFIG_RESET;
    end else if (ring_update & ~ring_shift & ~ring_capture) begin
      config_shadow <= ring_register[CONFIG_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration transfer, sending side
  // ---------------------------------------------------------------------------

  // A core reset raises config_wanted until a transfer reaches the core. The ring drops any
  // transfer in flight when it sees the request, waits for the request to fall and then sends
  // the shadows once, so the core applies exactly one transfer after its reset.
  logic                config_pending;
  logic                config_idle;
  logic                config_launch;
  logic                wanted_rise;
  logic [CONFIG_W-1:0] config_hold;

  assign wanted_rise   = config_wanted_ring & ~config_wanted_ack;
  assign config_idle   = ~config_request & ~config_ack_ring & ~config_wanted_ring & ~config_wanted_ack;
  assign config_launch = config_pending & config_idle;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request    <= 1'b0;
      config_pending    <= 1'b0;
      config_wanted_ack <= 1'b0;
    end else begin
      config_request    <= config_launch | (config_request & ~config_ack_ring & ~config_wanted_ring);
      config_pending    <= (ring_update & ~ring_shift & ~ring_capture) | wanted_rise | (config_pending & ~config_launch);
      config_wanted_ack <= config_wanted_ring;
    end
  end

  // Held for the core while the request is up
  always_ff @(posedge ring_clk) begin
    if (config_launch) begin
      config_hold <= config_shadow;
    end
  end

  // ---------------------------------------------------------------------------
  // Status transfer, receiving side
  // ---------------------------------------------------------------------------

  logic status_take;

  assign status_take = status_request_ring & ~status_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_take | (status_ack & status_request_ring);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_shadow <= STATUS_RESET;
    end else if (status_take) begin
      status_shadow <= status_hold;
    end
  end

  // ===========================================================================
  // Core clock domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Configuration transfer, receiving side
  // ---------------------------------------------------------------------------

  logic config_accept;

  assign config_accept = config_request_core & ~config_ack & ~config_wanted;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_ack    <= 1'b0;
      config_wanted <= 1'b1;
      config_load   <= 1'b0;
    end else begin
      config_ack    <= config_accept | (config_ack & config_request_core);
      config_wanted <= config_wanted & ~(config_wanted_ack_core & ~config_request_core);
      config_load   <= config_accept;
    end
  end

  // The fields come straight from the held register in the ring domain. They are stable from
  // before config_load until the core has acknowledged, and the control unit takes them only
  // while config_load is high.
  assign config_sample_log2        = config_hold[3:0];
  assign config_update_log2        = config_hold[8:4];
  assign config_overflow_threshold = config_hold[24:9];
  assign config_force_size         = config_hold[28:25];
  assign config_margin             = config_hold[36:29];

  // ---------------------------------------------------------------------------
  // Status transfer, sending side
  // ---------------------------------------------------------------------------

  // Snapshots follow one another without a gap. None starts while config_wanted is up, so a
  // snapshot that the ring may still be taking after a core reset holds still.
  logic status_snapshot;

  assign status_snapshot = ~status_request & ~status_ack_core & ~config_wanted;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else begin
      status_request <= status_snapshot | (status_request & ~status_ack_core);
    end
  end

  always_ff @(posedge clk) begin
    if (status_snapshot) begin
      status_hold <= {
        status_applied,
        status_resize_events,
        status_miss_count,
        status_stall_count,
        status_store_average,
        status_load_average,
        status_retiring,
        status_live_banks
      };
    end
  end

endmodule
