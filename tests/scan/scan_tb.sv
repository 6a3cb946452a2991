`timescale 1ns/1ps

// scan_dut is written per netlist by scan_sim.py and ties every other input
module scan_tb #(
  parameter int CHAINS   = 2,
  parameter int MAX_BITS = 16384
);

  localparam realtime PERIOD_NS = 40.0;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int          length  [CHAINS];
  bit          invert  [CHAINS];
  logic [31:0] state   [CHAINS];
  bit          pattern [CHAINS][MAX_BITS];
  int          errors  [CHAINS];
  int          bits;
  int          cycles;

  scan_dut dut (
    .scan_clk(scan_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  initial scan_clk = 1'b0;
  always #(PERIOD_NS / 2) scan_clk = ~scan_clk;

  // xorshift, one seed a chain
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // settings from the chain trace
  initial begin
    int longest;
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
      state[chain]  = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    bits = longest;
    void'($value$plusargs("bits=%d", bits));
    if (bits < 1 || bits > MAX_BITS) begin
      $display("SCAN error: %0d pattern bits, 1 to %0d allowed", bits, MAX_BITS);
      $finish;
    end
    cycles = longest + bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < bits; index++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain][index] = state[chain][7];
      end
    end
  end

  // Slot k lies 5 ns into the low phase after k rising edges. scan_out is
  // sampled there and then the next bit is driven, so bit j leaves a chain of
  // length L in slot j + L.
  initial begin
    scan_in = '0;
    #5.0;
    for (int slot = 0; slot < cycles; slot++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;

        index = slot - length[chain];
        if (length[chain] > 0 && index >= 0 && index < bits) begin
          if (scan_out[chain] !== (pattern[chain][index] ^ invert[chain])) begin
            if (errors[chain] == 0) begin
              $display("SCAN chain %0d first mismatch at bit %0d of %0d: scan_out %b, expected %b", chain, index, bits,
                       scan_out[chain], pattern[chain][index] ^ invert[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = slot < bits ? pattern[chain][slot] : 1'b0;
      end
      #(PERIOD_NS);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        $display("SCAN chain %0d %s, %0d of %0d bits wrong after %0d cycles", chain, errors[chain] == 0 ? "pass" : "fail",
                 errors[chain], bits, length[chain]);
      end
    end
    $display("SCAN done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
