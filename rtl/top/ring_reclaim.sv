module ring_reclaim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic [3:0]  head_on,
  input  logic [43:0] passed_pay,
  input  logic [35:0] passed_dsc,
  input  logic [10:0] write_pay,
  input  logic [8:0]  write_dsc,
  input  logic        pay_grant,
  input  logic        dsc_grant,
  output logic        pay_room,
  output logic        dsc_room
);

  localparam int HEADS = 4;

  logic [HEADS-1:0] counted;
  logic [HEADS-1:0] pay_two;
  logic [HEADS-1:0] pay_one;
  logic [HEADS-1:0] dsc_two;
  logic [HEADS-1:0] dsc_one;
  logic             pay_two_q;
  logic             pay_one_q;
  logic             dsc_two_q;
  logic             dsc_one_q;
  logic             pay_granted;
  logic             dsc_granted;

  // a joining head counts from the drop of quiesce, which waits for its idle,
  // and a head switched off leaves at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= '0;
    end else if (quiesce) begin
      counted <= counted & head_on;
    end else begin
      counted <= head_on;
    end
  end

  // the oldest passed pointer is the tightest bound, so each head is tested on its own;
  // with none counted the commit pointers bound the writer, which never binds
  always_comb begin
    for (int head = 0; head < HEADS; head++) begin
      logic [10:0] pay_ahead;
      logic [8:0]  dsc_ahead;
      pay_ahead     = write_pay - passed_pay[11*head +: 11];
      dsc_ahead     = write_dsc - passed_dsc[9*head +: 9];
      pay_one[head] = ~counted[head] | ~pay_ahead[10];
      pay_two[head] = ~counted[head] | (~pay_ahead[10] & (pay_ahead[9:0] != 10'h3FF));
      dsc_one[head] = ~counted[head] | ~dsc_ahead[8];
      dsc_two[head] = ~counted[head] | (~dsc_ahead[8] & (dsc_ahead[7:0] != 8'hFF));
    end
  end

  // the flags lag the write pointers by a cycle, so a write granted then uses up one place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_two_q   <= 1'b1;
      pay_one_q   <= 1'b1;
      dsc_two_q   <= 1'b1;
      dsc_one_q   <= 1'b1;
      pay_granted <= 1'b0;
      dsc_granted <= 1'b0;
    end else begin
      pay_two_q   <= &pay_two;
      pay_one_q   <= &pay_one;
      dsc_two_q   <= &dsc_two;
      dsc_one_q   <= &dsc_one;
      pay_granted <= pay_grant;
      dsc_granted <= dsc_grant;
    end
  end

  assign pay_room = pay_two_q | (pay_one_q & ~pay_granted);
  assign dsc_room = dsc_two_q | (dsc_one_q & ~dsc_granted);

endmodule
