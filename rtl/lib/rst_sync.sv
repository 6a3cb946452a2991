module rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic hold_n;
  logic meta;
  logic released;

  // resets stay released in test so that scan owns every register
  assign hold_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  assign rst_n = released | test_mode;

endmodule
