module ycocg (
  input  logic        clk,
  input  logic        load,
  input  logic [23:0] pixel,
  input  logic [1:0]  channel,
  output logic [8:0]  sample
);

  localparam logic [1:0] CH_Y  = 2'd0;
  localparam logic [1:0] CH_CO = 2'd1;

  logic [7:0] red;
  logic [7:0] green;
  logic [7:0] blue;
  logic [7:0] temp;
  logic [7:0] left;
  logic [7:0] right;
  logic [1:0] channel_q;
  logic [8:0] total;

  assign red   = pixel[23:16];
  assign green = pixel[15:8];
  assign blue  = pixel[7:0];

  // t = B + (Co >>> 1) is (R + B) >> 1, and Y = t + (Cg >>> 1) is (G + t) >> 1
  assign temp = 8'((9'(red) + 9'(blue)) >> 1);

  // operands are registered between the two additions, because the read data
  // arrive late over the long wires from the tile buffer
  always_ff @(posedge clk) begin
    if (load) begin
      left      <= channel == CH_CO ? red : green;
      right     <= channel == CH_CO ? blue : temp;
      channel_q <= channel;
    end
  end

  always_comb begin
    total = channel_q == CH_Y ? 9'(left) + 9'(right) : 9'(left) - 9'(right);
    case (channel_q)
      CH_Y:    sample = {~total[8], ~total[8], total[7:1]};
      default: sample = total[8:0];
    endcase
  end

endmodule
