module ycocg (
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
  logic [8:0] left;
  logic [8:0] right;
  logic [8:0] total;

  assign red   = pixel[23:16];
  assign green = pixel[15:8];
  assign blue  = pixel[7:0];

  // t = B + (Co >>> 1) is (R + B) >> 1, and Y = t + (Cg >>> 1) is (G + t) >> 1
  assign temp = 8'((9'(red) + 9'(blue)) >> 1);

  always_comb begin
    left  = channel == CH_CO ? 9'(red) : 9'(green);
    right = channel == CH_CO ? 9'(blue) : 9'(temp);
    total = channel == CH_Y ? left + right : left - right;
    case (channel)
      CH_Y:    sample = {~total[8], ~total[8], total[7:1]};
      default: sample = total[8:0];
    endcase
  end

endmodule
