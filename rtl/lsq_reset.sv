// ---------------------------------------------------------------------------
// lsq_reset.sv  Core and ring reset synchronizers
// ---------------------------------------------------------------------------

module lsq_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_reset,
  output logic ring_reset
);

  // The pins reach only the data inputs of the synchronizers, because no scan flip-flop of the
  // kit has an asynchronous reset. The second stage drives the synchronous resets directly, so the
  // logic of each domain runs normally from the third rising edge after its pin rises.
  logic core_release;
  logic ring_release;

  // ---------------------------------------------------------------------------
  // Core clock
  // ---------------------------------------------------------------------------

  lsq_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (core_release)
  );

  assign core_reset = ~core_release;

  // ---------------------------------------------------------------------------
  // Ring clock
  // ---------------------------------------------------------------------------

  lsq_sync #(
    .WIDTH (1)
  ) u_ring_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .data_in  (ring_rst_n),
    .data_out (ring_release)
  );

  assign ring_reset = ~ring_release;

endmodule
