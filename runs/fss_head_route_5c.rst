fss_head, signed off on the 1,300 x 630 um outline
==================================================

The head was rebuilt from its tree stage at 8 threads with the flow of commit
a7d0e9d: the layout of run fss_head_route_5b with an sg13g2_buf_8 on each
clock pin and the tree builder's clock nets split to 8 loads at most (28
buffers). The post-route repair ended at +0.059 ns of setup and +0.084 ns of
hold in func_hi on extracted wires. The mean latency from the pins at slow is
2.09 ns for clk_hi and 2.05 ns for lclk (build/fss_head/abstract/latency_slow.rpt).

``signoff run signoff/fss_head.toml -j 4 --record`` ended::

   SIGNOFF PASS fss_head: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: bench_cycles_per_tile=919 synth_cells=9675 die_area_um2=8.19e+05 core_area_um2=7.9438e+05 cell_area_um2=2.8269e+05 wire_length_um=5.9747e+05 power_mw=5.2066 period_ns=7.142 setup_slack_ns=0.12494 hold_slack_ns=0.087514 timed_endpoints=17089 exceptions=17 excepted_endpoints=440 max_delays_ns=7

Every check passed, among them slack (60 items), clocks (18), electrical (28),
drc, lvs, antenna, crossings, equiv, gatesim and mutants. The run took 16.7
minutes and wrote the figures above to runs/signoff.csv. The mutant run lists
seven survivors: 4, 9, 16, 19, 100, 104 and 107. Survivor 104 (pkt_build's
drop never reset) is not in the test plan's table of survivors.

make scan-sim-head shifted both chains of the final netlist clean ("3 passed,
0 failed").

========================= ================== ================== ==================
figure                    fss_head_route_4   fss_head_route_5b  fss_head_route_5c
========================= ================== ================== ==================
outline                   1,300 x 760 um     1,300 x 630 um     1,300 x 630 um
verdict                   OPEN               FAIL               PASS
setup, func_hi slow       -0.015 ns          +0.115 ns          +0.125 ns
hold, worst               +0.058 ns          +0.088 ns          +0.088 ns
clock fanout over 8       0                  14 pins            0
mean latency, clk_hi slow 2.82 ns            1.98 ns            2.09 ns
cell area                 288,787 um2        283,980 um2        282,690 um2
wire length               639,090 um         596,610 um         597,470 um
power (sign-off, typical) 5.54 mW            5.12 mW            5.21 mW
========================= ================== ================== ==================

make clock-report-head on this layout (the head alone, from its pins, on extracted wires) met every item::

   where                item                         ns   limit ns  status
   func_hi/slow         clk_hi_insertion          2.224        5.1  met
   func_hi/slow         clk_hi_skew               0.155        0.6  met
   func_hi/slow         lclk_insertion            2.343        5.1  met
   func_hi/slow         lclk_skew                 0.386        0.6  met
   func_hi/fast         clk_hi_insertion          0.920        5.1  met
   func_hi/fast         clk_hi_skew               0.072        0.6  met
   func_hi/fast         lclk_insertion            0.924        5.1  met
   func_hi/fast         lclk_skew                 0.153        0.6  met
   func_lo/slow         lclk_insertion            2.343        5.1  met
   func_lo/slow         lclk_skew                 0.386        0.6  met
   func_lo/fast         lclk_insertion            0.924        5.1  met
   func_lo/fast         lclk_skew                 0.153        0.6  met
   scan_shift/slow      scan_clk_insertion        2.101        5.1  info
   scan_shift/slow      scan_clk_skew             0.386        0.6  met
   scan_shift/fast      scan_clk_insertion        0.822        5.1  info
   scan_shift/fast      scan_clk_skew             0.153        0.6  met
   
   6 reports, 16 items, 0 missed

make xcheck-netlist-head passed in func_hi and func_lo ("2 passed, 0 failed").

The whole sign-off run was made again on the same layout with the test cases of
commit 2416649 (a frame of 17 tiles added to the steps case), without
--record, and ended::

   SIGNOFF PASS fss_head: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

with the record check passing against the figures above. Its mutant run caught
27 of 30 over all modules and 18 of 20 in control logic (one and two others
proved equivalent by the tool); the survivors are 4, 9, 19, 100 and 107, so
16 is caught by the new frame and 104 was proved equivalent this time. The
check lines of that run are in fss_head_route_5c.signoff.txt.

Release bars
------------

On the same layout, ``signoff run signoff/fss_head.toml --record`` from a checkout of commit
7238f3c ended SIGNOFF PASS with 28 checks and left runs/signoff.csv unchanged, and
``signoff run signoff/fss_head.toml --release`` ended SIGNOFF PASS with 29 checks, at that commit
and again from a checkout of commit ac0869a, after the bench changes for the ring port monitor.
The printout of the second is in fss_head_route_5c.release.txt.
