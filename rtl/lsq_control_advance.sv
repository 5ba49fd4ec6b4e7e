// ---------------------------------------------------------------------------
// lsq_control_advance.sv  Queue position advance with head wrap
// ---------------------------------------------------------------------------

module lsq_control_advance #(
  parameter int PER_BANK = 12,
  parameter int OFFSET_W = 4
) (
  input  logic                lap_in,
  input  logic [3:0]          bank_in,
  input  logic [OFFSET_W-1:0] offset_in,
  input  logic [2:0]          step,
  input  logic                wrap_enable,
  input  logic [3:0]          wrap_bank,
  input  logic [OFFSET_W-1:0] wrap_offset,
  output logic                lap_out,
  output logic [3:0]          bank_out,
  output logic [OFFSET_W-1:0] offset_out
);

  localparam int SUM_W = OFFSET_W + 1;

  logic [SUM_W-1:0]    offset_sum;
  logic                carry;
  logic [3:0]          sum_bank;
  logic [OFFSET_W-1:0] sum_offset;
  logic                reached;
  logic [OFFSET_W-1:0] past_wrap;

  // Sum with one bank carry
  assign offset_sum = SUM_W'(offset_in) + SUM_W'(step);
  assign carry      = offset_sum >= SUM_W'(PER_BANK);
  assign sum_bank   = bank_in + {3'd0, carry};
  assign sum_offset = carry ? OFFSET_W'(offset_sum - SUM_W'(PER_BANK)) : OFFSET_W'(offset_sum);

  // Wrap at the recorded point
  // The step is below PER_BANK, so the distance past the wrap point fits in
  // the offset field and its arithmetic may run modulo the field width.
  assign reached   = wrap_enable && ({sum_bank, sum_offset} >= {wrap_bank, wrap_offset});
  assign past_wrap = (sum_bank == wrap_bank) ? sum_offset - wrap_offset
                                             : sum_offset + OFFSET_W'(PER_BANK) - wrap_offset;

  assign lap_out    = reached ? !lap_in : lap_in;
  assign bank_out   = reached ? 4'd0 : sum_bank;
  assign offset_out = reached ? past_wrap : sum_offset;

endmodule
