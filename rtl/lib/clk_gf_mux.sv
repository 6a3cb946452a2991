module clk_gf_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic rst_n,
  input  logic req_hi,
  input  logic req_lo,
  output logic clk_out
);

  logic req_hi_sync;
  logic req_lo_sync;
  logic lo_on_at_hi;
  logic hi_on_at_lo;
  logic hi_on;
  logic lo_on;
  logic gclk_hi;
  logic gclk_lo;

  // hi leg
  sync_2ff u_req_hi (.clk(clk_hi), .rst_n(rst_n), .d(req_hi), .q(req_hi_sync));
  sync_2ff u_lo_on  (.clk(clk_hi), .rst_n(rst_n), .d(lo_on),  .q(lo_on_at_hi));

  always_ff @(posedge clk_hi or negedge rst_n) begin
    if (!rst_n) begin
      hi_on <= 1'b0;
    end else begin
      hi_on <= req_hi_sync & ~lo_on_at_hi;
    end
  end

  // lo leg
  sync_2ff u_req_lo (.clk(clk_lo), .rst_n(rst_n), .d(req_lo), .q(req_lo_sync));
  sync_2ff u_hi_on  (.clk(clk_lo), .rst_n(rst_n), .d(hi_on),  .q(hi_on_at_lo));

  always_ff @(posedge clk_lo or negedge rst_n) begin
    if (!rst_n) begin
      lo_on <= 1'b0;
    end else begin
      lo_on <= req_lo_sync & ~hi_on_at_lo;
    end
  end

  // each enable changes just after a rising edge and the gate's latch holds it
  // through the high phase, so neither leg can be cut short
  sg13g2_lgcp_1 u_gate_hi (.CLK(clk_hi), .GATE(hi_on), .GCLK(gclk_hi));
  sg13g2_lgcp_1 u_gate_lo (.CLK(clk_lo), .GATE(lo_on), .GCLK(gclk_lo));

  sg13g2_or2_1 u_join (.A(gclk_hi), .B(gclk_lo), .X(clk_out));

endmodule
