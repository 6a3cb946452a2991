`timescale 1ns/1ps

// clocks, resets and the rate pin
module xcheck_drive (
  output logic clk_hi,
  output logic lclk,
  output logic mclk,
  output logic scan_clk,
  output logic rst_n,
  output logic mrst_n,
  output logic lrst_n,
  output logic rate_lo,
  output logic armed
);

  realtime reset_ns;
  realtime settle_ns;
  realtime watch_ns;

  initial begin
    clk_hi   = 1'b0;
    lclk     = 1'b0;
    mclk     = 1'b0;
    scan_clk = 1'b0;
  end

  always #(7.142 / 2) clk_hi   = ~clk_hi;
  always #(16.0 / 2)  lclk     = ~lclk;
  always #(10.0 / 2)  mclk     = ~mclk;
  always #(40.0 / 2)  scan_clk = ~scan_clk;

  // The resets start high so that their fall is a clean edge with every
  // register still unknown from time 0.
  initial begin
    reset_ns  = 64.0;
    settle_ns = 2000.0;
    watch_ns  = 4000.0;
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("watch_ns=%f", watch_ns));
    rate_lo = $test$plusargs("rate_lo");
    armed   = 1'b0;
    rst_n   = 1'b1;
    mrst_n  = 1'b1;
    lrst_n  = 1'b1;

    #20.0;
    rst_n  = 1'b0;
    mrst_n = 1'b0;
    lrst_n = 1'b0;

    #(reset_ns);
    rst_n  = 1'b1;
    mrst_n = 1'b1;
    lrst_n = 1'b1;
    $display("XCHECK reset released at %0.3f ns", $realtime);

    #(settle_ns);
    armed = 1'b1;
  end

endmodule

// an output that is X or Z at any time while armed
module xcheck_watch #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic [WIDTH-1:0] value,
  input logic             armed
);

  int      events   = 0;
  realtime known_ns = -1.0;

  always @(value) begin
    if ($isunknown(value)) begin
      known_ns = -1.0;
    end else if (known_ns < 0.0) begin
      known_ns = $realtime;
    end
  end

  always @(value or posedge armed) begin
    if (armed && $isunknown(value)) begin
      if (events == 0) begin
        $display("XCHECK unknown %s = %b at %0.3f ns", NAME, value, $realtime);
      end
      events++;
    end
  end

  function automatic int report();
    if (events == 0) begin
      $display("XCHECK known %s from %0.3f ns", NAME, known_ns);
    end else begin
      $display("XCHECK unknown %s in %0d events", NAME, events);
    end
    return events;
  endfunction

endmodule

// A clock root that never started would leave every output at its reset
// value, so each root must run at its period through the whole watch.
module xcheck_clock #(
  parameter string NAME = ""
) (
  input logic    clk,
  input logic    armed,
  input realtime period_ns,
  input realtime watch_ns
);

  int edges = 0;

  always @(posedge clk) begin
    if (armed) begin
      edges++;
    end
  end

  function automatic int report();
    int expected;

    expected = $rtoi(watch_ns / period_ns);
    if (edges >= expected - 1 && edges <= expected + 1) begin
      $display("XCHECK clock %s ran %0d edges at %0.3f ns", NAME, edges, period_ns);
      return 0;
    end
    $display("XCHECK clock %s ran %0d edges where %0.3f ns gives %0d", NAME, edges, period_ns, expected);
    return 1;
  endfunction

endmodule

// a reset that still holds its domain at the end of the watch
module xcheck_reset #(
  parameter string NAME = ""
) (
  input logic rst_n
);

  function automatic int report();
    if (rst_n === 1'b1) begin
      $display("XCHECK released %s", NAME);
      return 0;
    end
    $display("XCHECK held %s = %b", NAME, rst_n);
    return 1;
  endfunction

endmodule

module xcheck_tb;

  logic        clk_hi;
  logic        lclk;
  logic        mclk;
  logic        scan_clk;
  logic        rst_n;
  logic        mrst_n;
  logic        lrst_n;
  logic        rate_lo;
  logic        armed;

  logic        tin_ready;
  logic [11:0] scan_out;
  logic [15:0] lnk_data [4];
  logic [3:0]  lnk_valid;

  realtime     core_ns;

  xcheck_drive u_drive (
    .clk_hi  (clk_hi),
    .lclk    (lclk),
    .mclk    (mclk),
    .scan_clk(scan_clk),
    .rst_n   (rst_n),
    .mrst_n  (mrst_n),
    .lrst_n  (lrst_n),
    .rate_lo (rate_lo),
    .armed   (armed)
  );

  fss_top dut (
    .clk_hi        (clk_hi),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .rate_lo       (rate_lo),
    .head_en       (4'b1111),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out),
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .tin_data      (48'd0),
    .tin_valid     (1'b0),
    .tin_first     (1'b0),
    .tin_last      (1'b0),
    .tin_cfg       (1'b0),
    .tin_ready     (tin_ready),
    .lclk          (lclk),
    .lrst_n        (lrst_n),
    .lnk0_data     (lnk_data[0]),
    .lnk0_valid    (lnk_valid[0]),
    .lnk0_ready    (1'b0),
    .lnk0_ack_valid(1'b0),
    .lnk0_ack_nak  (1'b0),
    .lnk0_ack_seq  (8'd0),
    .lnk1_data     (lnk_data[1]),
    .lnk1_valid    (lnk_valid[1]),
    .lnk1_ready    (1'b0),
    .lnk1_ack_valid(1'b0),
    .lnk1_ack_nak  (1'b0),
    .lnk1_ack_seq  (8'd0),
    .lnk2_data     (lnk_data[2]),
    .lnk2_valid    (lnk_valid[2]),
    .lnk2_ready    (1'b0),
    .lnk2_ack_valid(1'b0),
    .lnk2_ack_nak  (1'b0),
    .lnk2_ack_seq  (8'd0),
    .lnk3_data     (lnk_data[3]),
    .lnk3_valid    (lnk_valid[3]),
    .lnk3_ready    (1'b0),
    .lnk3_ack_valid(1'b0),
    .lnk3_ack_nak  (1'b0),
    .lnk3_ack_seq  (8'd0)
  );

  // control outputs, link data not judged
  xcheck_watch #(.NAME("tin_ready"))  w_tin_ready  (.value(tin_ready),    .armed(armed));
  xcheck_watch #(.NAME("lnk0_valid")) w_lnk0_valid (.value(lnk_valid[0]), .armed(armed));
  xcheck_watch #(.NAME("lnk1_valid")) w_lnk1_valid (.value(lnk_valid[1]), .armed(armed));
  xcheck_watch #(.NAME("lnk2_valid")) w_lnk2_valid (.value(lnk_valid[2]), .armed(armed));
  xcheck_watch #(.NAME("lnk3_valid")) w_lnk3_valid (.value(lnk_valid[3]), .armed(armed));

  // clock roots, the core ones at the period of the mode
  assign core_ns = rate_lo ? 16.0 : 7.142;

`ifdef NETLIST
  // a netlist keeps the scan mux cells by name, but not every clock net behind them
  xcheck_clock #(.NAME("core_clk"))         c_core  (.clk(dut.\u_core_scan_mux.u_cell .X),         .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("seq_clk"))          c_seq   (.clk(dut.\u_seq_scan_mux.u_cell .X),          .armed(armed), .period_ns(16.0),    .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("mclk_root"))        c_mclk  (.clk(dut.\u_mclk_scan_mux.u_cell .X),         .armed(armed), .period_ns(10.0),    .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head0.core_clk")) c_head0 (.clk(dut.u_head0.\u_core_scan.u_cell .X), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head1.core_clk")) c_head1 (.clk(dut.u_head1.\u_core_scan.u_cell .X), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head2.core_clk")) c_head2 (.clk(dut.u_head2.\u_core_scan.u_cell .X), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head3.core_clk")) c_head3 (.clk(dut.u_head3.\u_core_scan.u_cell .X), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head0.link_clk")) c_link0 (.clk(dut.u_head0.\u_link_scan.u_cell .X), .armed(armed), .period_ns(16.0),    .watch_ns(u_drive.watch_ns));
`else
  xcheck_clock #(.NAME("core_clk"))         c_core  (.clk(dut.core_clk),         .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("seq_clk"))          c_seq   (.clk(dut.seq_clk),          .armed(armed), .period_ns(16.0),    .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("mclk_root"))        c_mclk  (.clk(dut.mclk_root),        .armed(armed), .period_ns(10.0),    .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head0.core_clk")) c_head0 (.clk(dut.u_head0.core_clk), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head1.core_clk")) c_head1 (.clk(dut.u_head1.core_clk), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head2.core_clk")) c_head2 (.clk(dut.u_head2.core_clk), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head3.core_clk")) c_head3 (.clk(dut.u_head3.core_clk), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("u_head0.link_clk")) c_link0 (.clk(dut.u_head0.link_clk), .armed(armed), .period_ns(16.0),    .watch_ns(u_drive.watch_ns));
`endif

  // reset synchronisers, each head's fifo resets covering its core reset
  xcheck_reset #(.NAME("core_rst_n"))     r_core     (.rst_n(dut.core_rst_n));
  xcheck_reset #(.NAME("seq_rst_n"))      r_seq      (.rst_n(dut.seq_rst_n));
  xcheck_reset #(.NAME("tin_core_rst_n")) r_tin_core (.rst_n(dut.tin_core_rst_n));
  xcheck_reset #(.NAME("tin_mclk_rst_n")) r_tin_mclk (.rst_n(dut.tin_mclk_rst_n));
  xcheck_reset #(.NAME("u_head0 resets")) r_head0    (.rst_n(dut.u_head0.core_fifo_rst_n & dut.u_head0.link_fifo_rst_n & dut.u_head0.link_rst_n));
  xcheck_reset #(.NAME("u_head1 resets")) r_head1    (.rst_n(dut.u_head1.core_fifo_rst_n & dut.u_head1.link_fifo_rst_n & dut.u_head1.link_rst_n));
  xcheck_reset #(.NAME("u_head2 resets")) r_head2    (.rst_n(dut.u_head2.core_fifo_rst_n & dut.u_head2.link_fifo_rst_n & dut.u_head2.link_rst_n));
  xcheck_reset #(.NAME("u_head3 resets")) r_head3    (.rst_n(dut.u_head3.core_fifo_rst_n & dut.u_head3.link_fifo_rst_n & dut.u_head3.link_rst_n));

  // verdict at the end of the watch
  initial begin
    int errors;

    wait (armed);
    #(u_drive.watch_ns);
    errors = 0;
    errors += w_tin_ready.report();
    errors += w_lnk0_valid.report();
    errors += w_lnk1_valid.report();
    errors += w_lnk2_valid.report();
    errors += w_lnk3_valid.report();
    errors += c_core.report();
    errors += c_seq.report();
    errors += c_mclk.report();
    errors += c_head0.report();
    errors += c_head1.report();
    errors += c_head2.report();
    errors += c_head3.report();
    errors += c_link0.report();
    errors += r_core.report();
    errors += r_seq.report();
    errors += r_tin_core.report();
    errors += r_tin_mclk.report();
    errors += r_head0.report();
    errors += r_head1.report();
    errors += r_head2.report();
    errors += r_head3.report();
    $display("XCHECK %s fss_top rate_lo=%0d", errors == 0 ? "PASS" : "FAIL", rate_lo);
    $finish;
  end

endmodule

module xcheck_head_tb;

  logic        clk_hi;
  logic        lclk;
  logic        mclk;
  logic        scan_clk;
  logic        rst_n;
  logic        mrst_n;
  logic        lrst_n;
  logic        rate_lo;
  logic        armed;

  logic [1:0]  scan_out;
  logic        pay_req;
  logic [9:0]  pay_addr;
  logic        dsc_req;
  logic [7:0]  dsc_addr;
  logic [8:0]  passed_dsc;
  logic [10:0] passed_pay;
  logic        idle;
  logic        link_restart;
  logic [15:0] lnk_data;
  logic        lnk_valid;

  realtime     core_ns;

  xcheck_drive u_drive (
    .clk_hi  (clk_hi),
    .lclk    (lclk),
    .mclk    (mclk),
    .scan_clk(scan_clk),
    .rst_n   (rst_n),
    .mrst_n  (mrst_n),
    .lrst_n  (lrst_n),
    .rate_lo (rate_lo),
    .armed   (armed)
  );

  // hsel as the mode sequencer drives it for an enabled head
  fss_head dut (
    .clk_hi       (clk_hi),
    .lclk         (lclk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .lrst_n       (lrst_n),
    .hsel         (rate_lo ? 2'd2 : 2'd1),
    .head_id      (2'd0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (2'd0),
    .scan_out     (scan_out),
    .pay_req      (pay_req),
    .pay_addr     (pay_addr),
    .pay_rvalid   (1'b0),
    .pay_rdata    (64'd0),
    .dsc_req      (dsc_req),
    .dsc_addr     (dsc_addr),
    .dsc_rvalid   (1'b0),
    .dsc_rdata    (32'd0),
    .commit_dsc   (9'd0),
    .commit_pay   (11'd0),
    .quiesce      (1'b0),
    .passed_dsc   (passed_dsc),
    .passed_pay   (passed_pay),
    .idle         (idle),
    .link_restart (link_restart),
    .lnk_data     (lnk_data),
    .lnk_valid    (lnk_valid),
    .lnk_ready    (1'b0),
    .lnk_ack_valid(1'b0),
    .lnk_ack_nak  (1'b0),
    .lnk_ack_seq  (8'd0)
  );

  // control outputs, addresses and link data not judged
  xcheck_watch #(.NAME("pay_req"))                w_pay_req      (.value(pay_req),      .armed(armed));
  xcheck_watch #(.NAME("dsc_req"))                w_dsc_req      (.value(dsc_req),      .armed(armed));
  xcheck_watch #(.NAME("idle"))                   w_idle         (.value(idle),         .armed(armed));
  xcheck_watch #(.NAME("link_restart"))           w_link_restart (.value(link_restart), .armed(armed));
  xcheck_watch #(.NAME("passed_dsc"), .WIDTH(9))  w_passed_dsc   (.value(passed_dsc),   .armed(armed));
  xcheck_watch #(.NAME("passed_pay"), .WIDTH(11)) w_passed_pay   (.value(passed_pay),   .armed(armed));
  xcheck_watch #(.NAME("lnk_valid"))              w_lnk_valid    (.value(lnk_valid),    .armed(armed));

  // clock roots and resets
  assign core_ns = rate_lo ? 16.0 : 7.142;

`ifdef NETLIST
  xcheck_clock #(.NAME("core_clk")) c_core (.clk(dut.\u_core_scan.u_cell .X), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("link_clk")) c_link (.clk(dut.\u_link_scan.u_cell .X), .armed(armed), .period_ns(16.0),    .watch_ns(u_drive.watch_ns));
`else
  xcheck_clock #(.NAME("core_clk")) c_core (.clk(dut.core_clk), .armed(armed), .period_ns(core_ns), .watch_ns(u_drive.watch_ns));
  xcheck_clock #(.NAME("link_clk")) c_link (.clk(dut.link_clk), .armed(armed), .period_ns(16.0),    .watch_ns(u_drive.watch_ns));
`endif

  xcheck_reset #(.NAME("core_fifo_rst_n")) r_core_fifo (.rst_n(dut.core_fifo_rst_n));
  xcheck_reset #(.NAME("link_rst_n"))      r_link      (.rst_n(dut.link_rst_n));
  xcheck_reset #(.NAME("link_fifo_rst_n")) r_link_fifo (.rst_n(dut.link_fifo_rst_n));

  // verdict at the end of the watch
  initial begin
    int errors;

    wait (armed);
    #(u_drive.watch_ns);
    errors = 0;
    errors += w_pay_req.report();
    errors += w_dsc_req.report();
    errors += w_idle.report();
    errors += w_link_restart.report();
    errors += w_passed_dsc.report();
    errors += w_passed_pay.report();
    errors += w_lnk_valid.report();
    errors += c_core.report();
    errors += c_link.report();
    errors += r_core_fifo.report();
    errors += r_link.report();
    errors += r_link_fifo.report();
    $display("XCHECK %s fss_head rate_lo=%0d", errors == 0 ? "PASS" : "FAIL", rate_lo);
    $finish;
  end

endmodule
