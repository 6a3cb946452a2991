module fss_ring_port #(
  parameter int    PORT = 0,
  parameter string KIND = "payload",
  parameter int    ADDR_BITS = 10,
  parameter int    CREDITS = 4
) (
  input logic [1:0]           head_id,
  input logic                 core_clk,
  input logic                 rst_n,
  input logic                 head_on,
  input logic                 at_rest,
  input logic                 quiesce,
  input logic                 req,
  input logic [ADDR_BITS-1:0] addr,
  input logic                 rvalid,
  input logic [ADDR_BITS:0]   commit,
  input logic [ADDR_BITS:0]   passed
);
  import fss_tb_pkg::*;

  localparam int RING = 1 << ADDR_BITS;
  localparam int DEPTH = 16;

  typedef logic [ADDR_BITS:0] pointer_t;

  string    name;
  string    fault = "";
  bit       fault_done = 0;
  bit       reset_seen = 0;
  bit       armed = 0;
  bit       joined = 0;
  int       waited = 0;
  longint   cycle = 0;
  int       held = 0;
  longint   issued [DEPTH];
  int       ahead [DEPTH];
  pointer_t word [DEPTH];
  pointer_t passed_last;

  initial
    void'($value$plusargs("ring_fault=%s", fault));

  function automatic int bound(int reads_ahead);
    return 10 + 5 * reads_ahead;
  endfunction

  // a request is seen at the edge after its launch and read data at the edge before it enters the head,
  // so two cycles are added to the distance between the two samples
  function automatic int latency(int entry);
    return int'(cycle - issued[entry]) + 2;
  endfunction

  function automatic void pop();
    for (int entry = 1; entry < held; entry++) begin
      issued[entry - 1] = issued[entry];
      ahead[entry - 1] = ahead[entry];
      word[entry - 1] = word[entry];
    end
    held--;
  endfunction

  function automatic bit planted(string which);
    if (fault != which || fault_done || (KIND == "descriptor") != (which == "extra_descriptor_read"))
      return 0;
    fault_done = 1;
    $display("planted ring fault %s on %s at %0.3f ns", which, name, $realtime);
    return 1;
  endfunction

  task automatic sample();
    logic     rvalid_seen;
    pointer_t passed_seen;
    pointer_t commit_seen;
    pointer_t offset;
    int       requests;
    int       shift;

    if (name == "")
      name = $sformatf("head %0d %s", head_id, KIND);
    rvalid_seen = rvalid;
    passed_seen = passed;
    commit_seen = commit;
    requests = int'(req);
    shift = 0;

    // planted faults
    if (joined && held == 0 && !rvalid && planted("stray_return"))
      rvalid_seen = 1;
    if (req && held == CREDITS - 1 && (planted("extra_read") || planted("extra_descriptor_read")))
      requests = 2;
    if (req && held == 0 && planted("late_return"))
      shift = 5;
    if (joined && req && planted("commit_behind"))
      commit_seen = passed;
    if (joined && passed != passed_last && planted("passed_back"))
      passed_seen = passed_last - 1'b1;
    if (joined && held > 0 && !rvalid && planted("passed_ahead"))
      passed_seen = word[0] + 1'b1;

    // returns, oldest first
    if (rvalid_seen) begin
      if (held == 0)
        bench_fail($sformatf("%s: read data returned with no read outstanding", name));
      else begin
        if (latency(0) > bound(ahead[0]))
          bench_fail($sformatf("%s: read of word %0d returned after %0d cycles, over the %0d allowed with %0d reads ahead",
                               name, word[0], latency(0), bound(ahead[0]), ahead[0]));
        ring_reads[head_id][PORT]++;
        if (ring_latency_min[head_id][PORT] == 0 || latency(0) < ring_latency_min[head_id][PORT])
          ring_latency_min[head_id][PORT] = latency(0);
        if (latency(0) > ring_latency_max[head_id][PORT])
          ring_latency_max[head_id][PORT] = latency(0);
        pop();
      end
    end

    // new reads
    for (int request = 0; request < requests; request++) begin
      if (held >= CREDITS)
        bench_fail($sformatf("%s: read of address %0d sent with %0d reads outstanding, beyond its %0d credits",
                             name, addr, held, CREDITS));
      offset = pointer_t'(ADDR_BITS'(addr - passed_seen[ADDR_BITS-1:0]));
      if (joined && offset >= pointer_t'(commit_seen - passed_seen))
        bench_fail($sformatf("%s: read of word %0d at or past the commit pointer %0d (passed %0d)",
                             name, pointer_t'(passed_seen + offset), commit_seen, passed_seen));
      if (held < DEPTH) begin
        issued[held] = cycle - shift;
        ahead[held] = held;
        word[held] = passed_seen + offset;
        held++;
      end
      if (held > ring_held_max[head_id][PORT])
        ring_held_max[head_id][PORT] = held;
    end

    // reads that are still out past their bound
    for (int entry = 0; entry < held; entry++)
      if (latency(entry) > bound(ahead[entry]))
        bench_fail($sformatf("%s: read of word %0d not returned within the %0d cycles allowed with %0d reads ahead",
                             name, word[entry], bound(ahead[entry]), ahead[entry]));

    // passed pointer, from the first cycle with quiesce low
    if (joined) begin
      if (pointer_t'(passed_seen - passed_last) > pointer_t'(commit_seen - passed_last))
        bench_fail($sformatf("%s: passed pointer moved from %0d to %0d, outside the committed words up to %0d",
                             name, passed_last, passed_seen, commit_seen));
      for (int entry = 0; entry < held; entry++)
        if (pointer_t'(passed_seen - word[entry]) != 0 && pointer_t'(passed_seen - word[entry]) <= RING)
          bench_fail($sformatf("%s: passed pointer %0d passes word %0d, whose read has not returned",
                               name, passed_seen, word[entry]));
      passed_last = passed_seen;
    end else if (!quiesce) begin
      joined = 1;
      passed_last = passed;
    end
  endtask

  // A head is off or in reset here, with no read in flight. Until its clock runs and its reset has
  // taken effect its ports can still hold the power-up state, so checks start at the first cycle that
  // shows the state it leaves reset in. The passed pointers are followed once it has seen quiesce low.
  always @(posedge core_clk or negedge rst_n or negedge head_on)
    if (!rst_n || !head_on) begin
      reset_seen = reset_seen | !rst_n;
      held = 0;
      armed = 0;
      joined = 0;
      waited = 0;
    end else if (reset_seen && (armed || at_rest)) begin
      armed = 1;
      cycle++;
      sample();
    end else if (reset_seen) begin
      // the mux starts within the sequencer's 16 lclk cycles and the reset releases 3 cycles later,
      // under 40 cycles of clk_hi
      waited++;
      if (waited > 40 && (req || rvalid))
        bench_fail($sformatf("%s: reads before the ports showed the state that the head leaves reset in", name));
    end

endmodule

// ring ports of one head, on the core clock that hsel selects
module fss_ring_monitor (
  input logic        clk_hi,
  input logic        lclk,
  input logic [1:0]  hsel,
  input logic        rst_n,
  input logic [1:0]  head_id,
  input logic        quiesce,
  input logic        pay_req,
  input logic [9:0]  pay_addr,
  input logic        pay_rvalid,
  input logic        dsc_req,
  input logic [7:0]  dsc_addr,
  input logic        dsc_rvalid,
  input logic [10:0] commit_pay,
  input logic [8:0]  commit_dsc,
  input logic [10:0] passed_pay,
  input logic [8:0]  passed_dsc
);
  import fss_tb_pkg::*;

  wire head_on = (hsel == 2'd1) || (hsel == 2'd2);
  wire core_clk = (hsel == 2'd1) ? clk_hi : (hsel == 2'd2) ? lclk : 1'b0;

  // no request, and both passed pointers at the commit pointers, as after rst_n or a switch-on
  wire at_rest = !pay_req && !dsc_req && passed_pay == commit_pay && passed_dsc == commit_dsc;

  initial
    ring_watched++;

  fss_ring_port #(.PORT(0), .KIND("payload"), .ADDR_BITS(10), .CREDITS(4)) u_payload (
    .head_id(head_id), .core_clk(core_clk), .rst_n(rst_n), .head_on(head_on), .at_rest(at_rest), .quiesce(quiesce),
    .req(pay_req), .addr(pay_addr), .rvalid(pay_rvalid), .commit(commit_pay), .passed(passed_pay));

  fss_ring_port #(.PORT(1), .KIND("descriptor"), .ADDR_BITS(8), .CREDITS(2)) u_descriptor (
    .head_id(head_id), .core_clk(core_clk), .rst_n(rst_n), .head_on(head_on), .at_rest(at_rest), .quiesce(quiesce),
    .req(dsc_req), .addr(dsc_addr), .rvalid(dsc_rvalid), .commit(commit_dsc), .passed(passed_dsc));

endmodule

// Bound by module rather than reached by path, because the gate-level builds of sign-off rename the
// head instances. Only the head's ports are connected.
bind fss_head fss_ring_monitor u_ring_monitor (
  .clk_hi(clk_hi), .lclk(lclk), .hsel(hsel), .rst_n(rst_n), .head_id(head_id), .quiesce(quiesce),
  .pay_req(pay_req), .pay_addr(pay_addr), .pay_rvalid(pay_rvalid), .dsc_req(dsc_req), .dsc_addr(dsc_addr),
  .dsc_rvalid(dsc_rvalid), .commit_pay(commit_pay), .commit_dsc(commit_dsc), .passed_pay(passed_pay),
  .passed_dsc(passed_dsc));
