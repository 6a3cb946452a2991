module quant (
  input  logic [14:0] coef,
  input  logic [3:0]  shift,
  input  logic [9:0]  below,
  output logic [9:0]  level,
  output logic        round_up
);

  logic [14:0] dropped;

  // shift is the step less 5, and below marks the bits from bit 5 up that lie
  // under the step (the step is at least 5). the arithmetic shift rounds toward
  // minus infinity, so a negative value that loses a set bit must be moved up
  // by one to give sign(c) * (|c| >> s), which round_up asks the user to do
  assign level    = 10'(signed'(coef[14:5]) >>> shift);
  assign dropped  = coef & {below, 5'b11111};
  assign round_up = coef[14] && dropped != 15'd0;

endmodule
