fss_top, balanced core tree and post-route repair
=================================================

The top was rebuilt from the floorplan at 8 threads on the head of run
fss_head_route_4, with the flow of commit fdfeed9, and then taken through the
post-route repair stage as committed in c280289, whose other stages are
fdfeed9's. Against run fss_top_route_2 it has
four changes: the head views carry wires (the trunk had been balanced about
1 ns short), estimates are scaled per corner, the core tree's early leaves are
lifted after the tree is built, and the routed database is repaired on
extracted wires before the final stage.

Clock tree
----------

The leaf balancing (build/fss_top/cts/below.log)::

   balance: 1336 leaves, 6723 registers, 3.637 to 4.494 ns, target 4.318 ns
   balance round 0: sg13g2_dlygate4sd1_1 gained 0.361 ns on 160 leaves
   balance round 0: sg13g2_buf_4 gained 0.155 ns on 630 leaves
   balance round 0: sg13g2_dlygate4sd2_1 gained 0.447 ns on 68 leaves
   balance round 1: sg13g2_buf_4 gained 0.125 ns on 274 leaves
   balance: 1360 cells, registers now 4.161 to 4.498 ns

The trunk then delayed each tap to the latest tap's mean at slow, now with
the head's true latency below its pins (build/fss_top/cts/trunk.rpt, slow)::

   clock     tap          slow ns    fast ns slow after fast after  cells
   clk_hi    top            5.092      2.242      5.092      2.242      0
   clk_hi    u_head0        3.113      1.242      4.959      2.036      3
   lclk      u_head0        5.100      2.156      5.100      2.156      0
   lclk      u_head3        4.701      1.973      5.456      2.290      1
   lclk      top            4.058      1.773      4.924      2.142      2

Routing and repair
------------------

Global route ended with no overflow (Metal3 at 44.7% and Metal5 at 34.3% of
their resources) and an estimated setup of -0.034 ns. Detailed routing ended
with no violation; its antenna round went from 27 nets to none by the
router's check. The post-route repair found hold met in func_lo, added one
cell in scan_shift, and in func_hi resized 44 cells, added 7 buffers and
re-routed 188 nets, then placed diodes in two rounds. Its own extracted
estimate was setup -0.233 ns and hold +0.083 ns.

Sign-off
--------

``signoff run signoff/fss_top.toml --record`` was run on the layout before the
repair and again after it.

============================= =============== =============== ===============
figure                        fss_top_route_2 route_3, before route_3, after
                                              the repair      the repair
============================= =============== =============== ===============
setup, func_hi slow           -1.210 ns (42)  -0.560 ns (19)  -0.183 ns (5)
hold, worst                   +0.026 ns       -0.026 ns       -0.022 ns
                                              (scan_shift,    (same)
                                              u_head0
                                              scan_out)
slew misses at slow           46 pins, 4.67   54 pins, 4.69   21 pins, 3.31
capacitance misses at slow    45 pins         19 pins, 630 fF 14 pins, 477 fF
clock slew, typical           856 ps, 43 pins 457 ps, 109     455 ps, 109
antenna nets                  3               3               1
placed cells                  47,018          48,849          48,929
IR drop                       0.086%          0.148%          0.148%
============================= =============== =============== ===============

The run before the repair ended SIGNOFF FAIL with 25 checks passed (drc in
4,066 s, lvs, gatesim, mutants, equiv, crossings and the rest), because its
hold miss was not listed; levels is open on the head's open run. Its figures
were replaced in runs/signoff.csv by the run after the repair.

The run after the repair (--record) ended SIGNOFF OPEN with 25 checks passed,
drc among them (4,290 s, no violation), lvs, gatesim, mutants, equiv,
crossings, macros, ir and power. antenna, slack, clocks and electrical are open
with the items of signoff/pending, and levels with the head's open run. Its
figures are the top's row in runs/signoff.csv (48,929 cells, 948,193 um2,
67.5 mW, hold in func_lo at fast +0.011 ns).

The setup misses that remain start at the heads' ring outputs (u_head0
passed_dsc into the top's ring registers), and the hold miss is a head's
scan_out into the first lockup latch in scan_shift at fast, which the repair's
own timing found met. The clock-slew misses sit at the ends of long leaf nets,
the worst a 0.4 pF net from a buf_16 to u_coder.u_dct.c_tag[6].

The project's scripts
---------------------

On the repaired layout, flat timing in sta (make flat-timing, both levels'
final netlists and per-corner SPEF) misses only setup in func_hi at slow, by
0.051 ns, and meets hold in every mode and corner (worst +0.059 ns); on
fss_top_route_2 it had missed setup by 1.291 ns and hold by up to 0.448 ns.
The head views now agree with flat timing to within 0.13 ns on setup, where
before the trunk and the top's repairs had worked against views without
wires. The clock report (make clock-report) finds, at slow, insertion delays
of 5.591 ns (clk_hi) and 5.709 ns (lclk, func_lo) and skews of 1.482 ns
(clk_hi) and 1.558 ns (lclk, func_lo), against 5.1 and 0.6 ns; at fast, lclk's
skew in func_lo is 0.690 ns and the rest are met. make xcheck-netlist-top passes
in func_hi and func_lo, and make scan-sim-top shifts all twelve chains clean
(1,449 or 1,450 registers each, 14 lockup latches, 50 clock mux registers
unscanned).

The check that a session's corners are annotated was seen to fail on a
planted fault: with read_spef made a no-op on the head's final database,
annotate_corners stopped with "parasitic annotation: 14951 drivers
unannotated, more than 1234.32".
