module sram_256x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        read_q;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (en),
    .A_WEN      (we),
    .A_REN      (~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (wmask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // the macro's clock-to-output takes most of the cycle, so read data is
  // registered right at its pins and reaches the logic one cycle later
  always_ff @(posedge clk) begin
    read_q <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
