module sg13g2_lgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_or2_1 (
  output wire X,
  input  wire A,
  input  wire B
);
  assign X = A | B;
endmodule

module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule
