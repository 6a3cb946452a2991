module clk_scan_mux (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .A0(clk_func),
    .A1(scan_clk),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
