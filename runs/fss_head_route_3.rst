fss_head, every mode repaired after global route
================================================

The head was rebuilt from the floorplan at 8 threads with the flow of commit
8d46f31. Against run fss_head_route_2 it has five changes: the scan ports are
bounded like asynchronous pins outside scan_shift, the link root is trimmed
against the mean latencies (the earlier script matched single registers), the
global route stage repairs func_lo, scan_shift and func_hi in turn with
margins, the detailed route stage repairs antennas on the routed wires, and
no run of one root ends on a synchroniser's first stage.

The link root trim now compares means (build/fss_head/cts/latency.rpt)::

   corner   root      before ns     after ns
   slow     core          3.280        3.280
   slow     link          3.135        3.405
   fast     core          1.415        1.415
   fast     link          1.379        1.494

The detailed route found four antenna nets in its first round and none after
the second.

``signoff run signoff/fss_head.toml`` (every check, --record) passed 27
checks, among them drc, lvs, antenna, crossings, equiv, rtl, gatesim, clocks,
electrical, power and ir. slack misses one item, in signoff/pending::

   setup/func_hi/slow_1p08V_125C: -0.48069 ns, commit_dsc[3] to u_dsc_walk.commit_dsc_q[3]$_DFF_PN0_/D; 56 of 5359 endpoints miss

========================= ================== =================
figure                    fss_head_route_2   fss_head_route_3
========================= ================== =================
setup, func_hi slow       +0.071 ns          -0.481 ns
setup, scan_shift slow    -0.075 ns          +0.281 ns
hold, func_lo fast        -0.031 ns          +0.119 ns
hold, scan_shift slow     -0.059 ns          +0.290 ns
antenna nets              0                  0
placed cells              14,793             15,671
========================= ================== =================

The setup miss is on the ring inputs, which have 5.4 ns of input delay in
func_hi. The hold repairs of func_lo and of scan_shift, where the same inputs
have 16 ns of input delay on scan_clk and a minimum of 0, each put a
sg13g2_dlygate4sd3_1 on these paths, and setup repair in func_hi may neither
remove nor swap them. A pass without the hold in func_lo (fss_head_route_3's
first build, hold buffers free) had the opposite result: setup met and hold
in func_lo at -0.055 ns on pay_rdata. A hold repair that takes the func_hi
setup slack into account (one session with both modes' constraints, or a
post-route repair on extracted wires) is still to be done.

After this run the global route stage was changed for the top (repair_design
ahead of each session's global route, commit c8362a8). The head has not been
rebuilt with that change, so its figures here are those of commit 8d46f31's
stage.

The project's own scripts on this head's final netlist all passed: make
clock-report-head (worst insertion 3.552 ns and skew 0.340 ns, func_lo at the
slow corner, against 5.1 and 0.6 ns; scan_clk is reported for information,
skew 1.192 ns in scan_shift at slow), make scan-sim-head (chain 0 of 1,273
registers and chain 1 of 1,274 with its lockup latch, 10 clock mux registers
unscanned) and make xcheck-netlist-head (func_hi and func_lo).
