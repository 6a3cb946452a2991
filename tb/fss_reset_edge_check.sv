package fss_reset_edge_pkg;

  int watched = 0;
  int reported = 0;
  longint falls = 0;
  longint misses = 0;

endpackage

module fss_reset_edge_check #(
  parameter string NET = "",
  parameter string CLOCK = "",
  parameter string DOMAIN = ""
) (
  input logic pin_rst_n,
  input logic clock,
  input logic domain_rst_n,
  input logic fifo_rst_n
);
  import fss_tb_pkg::*;
  import fss_reset_edge_pkg::*;

  string  scope;
  bit     armed = 0;
  real    edge_last = -1.0;
  real    edge_before = -1.0;
  real    domain_fall = -1.0;
  real    fall = 0.0;
  longint own_falls = 0;
  longint own_misses = 0;
  real    first_miss = 0.0;
  real    first_miss_edge = 0.0;

  initial begin
    scope = $sformatf("%m");
    for (int index = scope.len() - 1; index > 0; index--)
      if (scope[index] == ".") begin
        scope = scope.substr(0, index - 1);
        break;
      end
    watched++;
  end

  // the pin's first fall is the bench's first reset, before which the state is the power-up one
  always @(negedge pin_rst_n)
    armed = 1;

  always @(posedge clock) begin
    edge_before = edge_last;
    edge_last = $realtime;
  end

  always @(negedge domain_rst_n)
    domain_fall = $realtime;

  // The fall is judged 1 ps later, when every event of its own time step has run, because a reset
  // driven by a register of the zero-delay RTL falls in the time step of its clock edge.
  always @(negedge fifo_rst_n) begin
    fall = $realtime;
    #0.001;
    if (armed) begin
      own_falls++;
      falls++;
      if (edge_last != fall && edge_before != fall && !(domain_rst_n === 1'b0 && domain_fall <= fall)) begin
        own_misses++;
        misses++;
        if (own_misses == 1) begin
          first_miss = fall;
          first_miss_edge = edge_last;
        end
        $display("RESET EDGE MISS at %0.3f ns: %s.%s fell %0.3f ns after the last rising edge of %s (at %0.3f ns), with %s high",
                 fall, scope, NET, fall - edge_last, CLOCK, edge_last, DOMAIN);
      end
    end
  end

  // end of run
  bit reported_here = 0;

  function automatic void report();
    if (reported_here)
      return;
    reported_here = 1;
    reported++;
    $display("RESET EDGE %s.%s: %0d falls, %0d between edges of %s", scope, NET, own_falls, own_misses, CLOCK);
    if (own_misses > 0) begin
      $display("BENCH FAIL at %0.3f ns: reset edges: %s.%s fell between edges of %s with %s high in %0d of %0d falls, first at %0.3f ns, %0.3f ns after the edge at %0.3f ns",
               $realtime, scope, NET, CLOCK, DOMAIN, own_misses, own_falls, first_miss, first_miss - first_miss_edge,
               first_miss_edge);
      fail_count++;
    end
    if (reported == watched) begin
      if (watched != 9)
        $display("RESET EDGES FAIL: %0d nets watched, expected 9", watched);
      else if (misses > 0)
        $display("RESET EDGES FAIL: %0d of %0d falls between the edges of the logic that keeps running", misses, falls);
      else
        $display("RESET EDGES PASS: %0d falls on 9 nets, each at its own clock edge or while its own reset was low", falls);
    end
  endfunction

  // as in the pulse checker, Verilator runs the bench's final block first, so the report goes out
  // as the run completes
`ifdef VERILATOR
  always @(posedge fss_tb.run_complete)
    report();
`endif

  final
    report();

endmodule

bind fss_top fss_reset_edge_check #(.NET("tin_core_rst_n"), .CLOCK("core_clk"), .DOMAIN("core_rst_n"))
  u_tin_core_rst_edge (
  .pin_rst_n   (rst_n),
  .clock       (core_clk),
  .domain_rst_n(core_rst_n),
  .fifo_rst_n  (tin_core_rst_n)
);

bind fss_head fss_reset_edge_check #(.NET("core_fifo_rst_n"), .CLOCK("core_clk"), .DOMAIN("core_rst_n"))
  u_core_fifo_rst_edge (
  .pin_rst_n   (rst_n),
  .clock       (core_clk),
  .domain_rst_n(core_rst_n),
  .fifo_rst_n  (core_fifo_rst_n)
);

bind fss_head fss_reset_edge_check #(.NET("link_fifo_rst_n"), .CLOCK("link_clk"), .DOMAIN("link_rst_n"))
  u_link_fifo_rst_edge (
  .pin_rst_n   (rst_n),
  .clock       (link_clk),
  .domain_rst_n(link_rst_n),
  .fifo_rst_n  (link_fifo_rst_n)
);
