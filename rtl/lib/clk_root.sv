module clk_root (
  input  logic clk,
  output logic clk_out
);

  logic gclk;

  // the same gate and join cells as a glitch-free mux leg, so that this root
  // starts with the same delay as the core roots
  sg13g2_lgcp_1 u_gate (.CLK(clk), .GATE(1'b1), .GCLK(gclk));

  sg13g2_or2_1 u_join (.A(gclk), .B(1'b0), .X(clk_out));

endmodule
