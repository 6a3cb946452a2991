fss_top_route_20, sequencer register on a leaf of its own
=========================================================

fss_top_route_19 missed the skew target of the insertion and skew report at
slow by one register. This layout mends it in the flow. The RTL and the head
are unchanged: the head stays run fss_head_route_11.

The miss
--------

On fss_top_route_19 make clock-report gave 21 of 24 items::

   func_hi/slow         lclk_skew                 0.735        0.6  over
   func_lo/slow         lclk_skew                 0.776        0.6  over
   scan_shift/slow      scan_clk_skew             0.827        0.6  over

all from u_mode_seq.g_enable_sync[1].u_sync.q, clocked at 2.759 ns in
func_hi while the sequencer's next register was at 3.165 ns. The tree
builder had hung its clock pin on clknet_2_0__leaf_seq_clk_regs, a net that
also drives the next buffer of its branch. The leaf balance
(flow/lib/balance.tcl, root_leaves) leaves such a net out, since a cell on
it would delay the deeper branch too, so the register kept the branch
point's arrival.

In the final database of fss_top_route_19, three clock nets drove both
registers and a buffer: that sequencer net (1 register, 1 buffer) and two
stub nets of the core root (clk_hi_stub_core_p3b_net, 5 registers;
lclk_stub_core_p2b_net, 5 registers), which the mend does not touch, since
the core root is trimmed by its own step and met its skew.

The mend
--------

Commit 236ca0c adds split_mixed_leaves (flow/fss_top/leaves.tcl), called in
flow/fss_top/clock.tcl before the balance of the sequencer and mclk roots:
the registers of every net below those roots that also drives a buffer, a
delay cell or a clock gate are put behind an sg13g2_buf_4 at their centre,
and the balance then lifts that leaf like any other. The head's flow is
unchanged (its clock report met every item).

Build
-----

``make final-top THREADS=8`` at commit 236ca0c on the build of
fss_top_route_19 (02:43 to 05:05 UTC), which reran the top from the clock
tree stage; synthesis, placement and stitching were kept.

=============================== ====================================================
stage                           figures
=============================== ====================================================
top clock trees                 1 net split ('mixed leaf: 1 registers of
                                clknet_2_0__leaf_seq_clk_regs'); the sequencer's 39
                                registers 2.478 to 2.824 ns before its balance,
                                2.775 to 2.897 ns after (27 cells); mclk's 433
                                registers 2.343 to 2.465 ns (119 cells)
top global route, func_hi       no overflow (Metal2 21.4%, Metal3 44.4%, Metal4
                                4.5%, Metal5 25.9% used); setup +0.111 ns, hold
                                +0.121 ns after repair; 55,934 cells
top detailed route              89 antenna nets after the first pass, 167 diodes;
                                0 router violations; setup -0.661 ns, hold
                                +0.105 ns
top post-route repair           func_lo, scan_shift, func_hi sessions: func_hi
                                setup +0.068 ns, hold +0.146 ns, 56,665 cells; 0
                                antenna nets left
top electrical stage            0 drivers resized; 18 nets above 95% of the
                                antenna limits, 29 diodes in one round; no pin
                                over its capacitance or slew limit; 56,694 cells
=============================== ====================================================

fss_top_route_20_routed.png is the top after detailed routing.

Checks
------

The head's four steps of make signoff (signoff-head, scan-sim-head,
xcheck-netlist-head, antenna-strict-head) were run as make targets at
commit 236ca0c while the top was built (02:44 to 03:01 UTC); ``make -j6
signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` at the same commit
then kept them (same inputs and tracked files) and ran the top's steps from
05:05 UTC. Every step had started before any tracked file of the checkout
was edited, so every step holds the key of commit 236ca0c.

=========================== ========================================================
step                        result
=========================== ========================================================
signoff-head                SIGNOFF PASS, 28 checks (setup +0.127 ns, hold +0.074
                            ns; the figures of fss_head_route_11)
signoff-top                 SIGNOFF PASS, 30 checks (setup +0.141 ns, hold
                            +0.148 ns, cell area 1,000,520 um2, power 67.2 mW);
                            mutant survivors 14 and 94, as before
scan-sim-head, -top         pass
xcheck-netlist-head, -top   pass
antenna-strict-head, -top   pass, 0 markers on each level
parasitics, flat-timing     pass, 12 of 12 items (func_hi slow setup +0.068 ns,
                            hold +0.090 ns at fast)
clock-report                pass, 24 of 24 items
sdf-layout                  pass
mode-switch-slow, -fast     FAIL on the pulse checker alone (below)
diagnosis runs              pass (bound lowered by 0.2 ns: a diagnosis)
=========================== ========================================================

The insertion and skew report at slow (the figures of fss_top_route_19 in
brackets)::

   clock    insertion ns  skew ns (func_hi)   skew ns (func_lo)
   clk_hi          4.288  0.416 (0.422)       -
   lclk            3.503  0.258 (0.735)       0.441 (0.776)
   mclk            2.191  0.202 (0.197)       0.202
   scan_clk        3.971  0.475 (0.827) in scan_shift

The top's 39 lclk registers, the mode sequencer's, lie from 3.331 to 3.478
ns in func_hi; at fast every skew is at most 0.185 ns.

make signoff ended at 06:53 UTC, failing on its two mode-switch steps only.
The four runs (mode_switch and head_switch at slow and fast) each fail on
the pulse checker alone; their diagnosis runs, the same runs with the bound
lowered by 0.2 ns, pass, which needs every link stream exact. The shortest
phases, all low phases in steady state:

====== ========= ======================
corner top mux   heads' muxes
====== ========= ======================
slow   3.564 ns  3.554 to 3.556 ns
fast   3.568 ns  3.566 to 3.568 ns
====== ========= ======================

against the bound of 3.569 ns (signoff/pending, mode-switch-layout/pulse;
fss_top_route_19: 3.564 and 3.570 ns at the top, 3.557 to 3.559 and 3.566 to
3.568 ns at the heads). head_switch simulated for 5,824 s at slow and 5,371
s at fast.

Hand-off and reports from this layout, in the same checkout after every step
of make signoff had started: make handoff (40 files, its manifest at commit
331a1c1) and make handoff-verify (0 differ), make power-report (88.0 mW in
func_hi, 51.5 mW in func_lo at typical; the top's logic 15.9 mW), make
integration-tables (doc/integration_pins.rst, doc/integration_clocks.rst,
doc/power_table.rst) and make tree-table-routed (SRAM clocks 0.119 ns ahead
to 0.042 ns behind the register band in func_hi at slow;
fss_top_route_20.tree_routed.txt). The head's --release run at commit
236ca0c passed, 29 checks (fss_head_route_11.release.txt). The top's
--release run was not made: it takes about 80 minutes and was not started
early enough to end before these records were written.
