module rst_edge_sync (
  input  logic clk,
  input  logic pin_n,
  input  logic arst_n,
  input  logic hold,
  input  logic test_mode,
  output logic taken_n
);

  logic hold_n;
  logic set_n;
  logic caught_n;
  logic meta_n;
  logic last_n;

  // The pin clears only the catching stage, so that a pulse is kept even while the
  // clock pauses, and the output falls and rises at clock edges.
  assign hold_n = pin_n | test_mode;
  assign set_n  = arst_n | test_mode;

  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      caught_n <= 1'b0;
    end else begin
      caught_n <= 1'b1;
    end
  end

  // arst_n and then hold keep the output released until the catching stage has
  // taken a pin that rose during the reset of the whole domain
  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n) begin
      meta_n <= 1'b1;
      last_n <= 1'b1;
    end else begin
      meta_n <= caught_n | hold;
      last_n <= meta_n;
    end
  end

  assign taken_n = last_n | test_mode;

endmodule
