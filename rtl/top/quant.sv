module quant (
  input  logic [14:0] coef,
  input  logic [3:0]  step,
  output logic [9:0]  level
);

  logic [3:0]  amount;
  logic [9:0]  floor_level;
  logic [14:0] dropped;

  // the arithmetic shift rounds toward minus infinity, so a negative value
  // that loses a set bit is moved up by one to give sign(c) * (|c| >> s);
  // the step is at least 5, so the low five bits never reach the level
  assign amount      = step - 4'd5;
  assign floor_level = 10'(signed'(coef[14:5]) >>> amount);
  assign dropped     = coef & 15'((16'd1 << step) - 16'd1);
  assign level       = floor_level + 10'(coef[14] && dropped != 15'd0);

endmodule
