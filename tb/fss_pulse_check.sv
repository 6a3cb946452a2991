module fss_pulse_check (
  input logic clk_hi,
  input logic clk_out
);
  import fss_tb_pkg::*;

  int  id = 0;
  real hi_last_rise = 0.0;
  real hi_period = 0.0;
  real last_edge = 0.0;
  bit  seen = 0;
  real phase = 0.0;

  initial begin
    id = mux_count;
    mux_count++;
    if (id < MUX_MAX) begin
      mux_name[id] = $sformatf("%m");
      mux_shortest[id] = 1.0e9;
    end
  end

  always @(posedge clk_hi) begin
    if (hi_last_rise > 0.0)
      hi_period = $realtime - hi_last_rise;
    hi_last_rise = $realtime;
  end

  function automatic string edge_name(logic value);
    if (value)
      return "rising";
    return "falling";
  endfunction

  // every high and low phase of the mux output
  always @(clk_out) begin
    if (mux_armed && seen && hi_period > 0.0 && id < MUX_MAX) begin
      phase = $realtime - last_edge;
      if (phase < mux_shortest[id])
        mux_shortest[id] = phase;
      // 2 ps of slack for the rounding of the clock's half periods
      if (phase < hi_period / 2.0 - 0.002)
        bench_fail($sformatf("%s: a phase of %0.3f ns ending at this %s edge, under half the clk_hi period of %0.3f ns",
                             mux_name[id], phase, edge_name(clk_out), hi_period));
    end
    seen = mux_armed;
    last_edge = $realtime;
    if (clk_out === 1'b1 && id < MUX_MAX) begin
      if (mux_last_rise[id] > 0.0)
        mux_period[id] = $realtime - mux_last_rise[id];
      mux_last_rise[id] = $realtime;
      mux_edges[id]++;
    end
  end

endmodule

bind clk_gf_mux fss_pulse_check u_pulse_check (.clk_hi(clk_hi), .clk_out(clk_out));
