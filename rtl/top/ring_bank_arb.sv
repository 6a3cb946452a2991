module ring_bank_arb #(
  parameter int REQUESTERS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] req,
  output logic [REQUESTERS-1:0] grant
);

  // requesters after the one last granted
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] after_grant;
  logic [REQUESTERS-1:0] late;
  logic [REQUESTERS-1:0] pick;

  assign late = req & after_last;
  assign pick = (late != '0) ? late : req;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      grant[index] = pick[index] & ~taken;
      taken        = taken | pick[index];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      after_grant[index] = seen;
      seen               = seen | grant[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (req != '0) begin
      after_last <= after_grant;
    end
  end

endmodule
