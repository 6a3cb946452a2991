  // settings of restart_switch
  real        select_late_ns = 2.0;
  int         restart_changes = 32;
  logic [1:0] late_select = 2'd0;

  initial begin
    void'($value$plusargs("select_late_ns=%f", select_late_ns));
    void'($value$plusargs("restart_changes=%d", restart_changes));
  end

  // late select of head 1. Verilator takes the value of a forced expression once, so the force is
  // applied again at every change.
  always @(dut.hsel[3:2])
    late_select <= #(select_late_ns) dut.hsel[3:2];

  always @(late_select)
    force dut.u_head1.hsel = late_select;

  // last clk_hi edges through each mux, the apply edge and the restart
  real top_hi_edge = 0.0;
  real head_hi_edge = 0.0;
  real apply_ns = 0.0;
  real restart_ns = -1.0;

  always @(posedge dut.core_clk)
    if (dut.u_core_mux.gclk_hi)
      top_hi_edge = $realtime;

  always @(posedge dut.u_head1.core_clk)
    if (dut.u_head1.u_core_mux.gclk_hi)
      head_hi_edge = $realtime;

  always @(negedge dut.top_req_hi)
    apply_ns = $realtime;

  always @(dut.u_head1.link_restart)
    if (restart_ns < 0.0)
      restart_ns = $realtime;

  // figures of the run
  int restart_on_last_edge = 0;
  int restart_exposed = 0;
  int restart_windows_lost = 0;

  // The bench leaves a demand unjudged once a later disturbance meets its next frame, so each change
  // judges its own demand when that frame has been sent.
  task automatic judge_restart_demand(int index, int change);
    demand_t demand;
    demand = demands[index];
    wait_links_quiet(3000.0);
    for (int head = 0; head < 4; head++) begin
      if (!demand.heads[head] || demand.met[head])
        continue;
      if (window_met(head, demand)) begin
        demand.met[head] = 1;
      end else begin
        $display("BENCH FAIL at %0.3f ns: lnk%0d: the window was not sent whole in the frame after the lrst_n at %0.0f ns (change %0d)",
                 $realtime, head, demand.when, change);
        fail_count++;
        demand.heads[head] = 0;
        if (head == 1)
          restart_windows_lost++;
      end
    end
    demands[index] = demand;
  endtask

  task automatic restart_on_switch(int change, output int index);
    real release_ns;
    step($sformatf("restart_switch change %0d: lrst_n asserted", change));
    settle_demands(4'hF, 0);
    reset_fall_ns = $realtime;
    lrst_n = 0;
    disturb(4'hF);
    note_clear();
    #(reset_ns);

    // rate_lo rises, and lrst_n is released in the lclk cycle in which the top turns idle: the
    // sequencer then applies the change on the lclk edge at which the link side comes up, and head 1's
    // link_restart rises on the last clk_hi edge that both muxes pass
    @(posedge lclk);
    #1;
    rate_lo = 1;
    fork
      @(posedge dut.top_idle);
      #5000;
    join_any
    disable fork;
    if (!dut.top_idle)
      bench_fail($sformatf("restart_switch change %0d: the top did not turn idle within 5 us of rate_lo", change));

    // 0.2 ns later, so that the release does not share the time step of a core edge
    #0.2;
    restart_ns = -1.0;
    lrst_n = 1;
    release_ns = $realtime;
    reset_rise_ns = $realtime;
    resets_applied++;
    demand_window(4'hF, "lrst_n");
    index = demands.size() - 1;

    #1000;
    if (restart_ns == top_hi_edge)
      restart_on_last_edge++;
    if (restart_ns == top_hi_edge && head_hi_edge > top_hi_edge)
      restart_exposed++;
    $display("restart_switch change %0d: lrst_n released at %0.3f ns, change applied at %0.3f ns; head 1 link_restart at %0.3f ns, last clk_hi edge of the top %0.3f ns and of head 1 %0.3f ns",
             change, release_ns, apply_ns, restart_ns, top_hi_edge, head_hi_edge);

    @(posedge lclk);
    #1;
    rate_lo = 0;
    settle_and_check_muxes($sformatf("after restart_switch change %0d", change));
  endtask

  task automatic run_restart_switch();
    int passes;
    int change;
    int pending;
    passes = (restart_changes + 3) / 4;
    input_end = passes * beats;
    time_limit_ns = input_end * mclk_ns * 3.0 + 200000.0;

    // A change in frames 2, 4, 6 and 8 of each pass, each judged two frames later. Frame 0 is sent
    // whole after its geometry beat, and a tile sent then could be counted for the frame before, so
    // the last change of a pass is judged in frame 10.
    change = 0;
    pending = -1;
    for (int pass = 0; pass < passes; pass++)
      for (int frame = 2; frame <= 10; frame += 2) begin
        wait_beat(frame_first_beat(pass * frame_beat.size() + frame) + 64);
        if (pending >= 0)
          judge_restart_demand(pending, change - 1);
        else
          wait_links_quiet(3000.0);
        pending = -1;
        if (frame < 10 && change < restart_changes) begin
          restart_on_switch(change, pending);
          change++;
        end
      end

    $display("restart_switch: %0d changes, head 1 link_restart on the top's last clk_hi edge in %0d, with an extra clk_hi edge at head 1 in %0d, window of lnk1 not sent whole after %0d",
             change, restart_on_last_edge, restart_exposed, restart_windows_lost);
    if (restart_on_last_edge * 2 < change)
      bench_fail($sformatf("restart_switch: head 1 link_restart changed on the top's last clk_hi edge in only %0d of %0d changes",
                           restart_on_last_edge, change));
    if (restart_exposed < 2)
      bench_fail($sformatf("restart_switch: only %0d changes gave head 1 a clk_hi edge after its restart that the top did not get",
                           restart_exposed));
  endtask
