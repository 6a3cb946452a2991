fss_top_route_16, the electrical repair on fss_top_route_15
===========================================================

fss_top_route_15's sign-off run failed one check, the maximum capacitance at
slow on one net::

   FAIL  electrical   25 of 28 items passed, 3337 s
         fail capacitance/func_hi/slow_1p08V_125C: 1 pins over; worst fanout37000/X 313.5 fF (at most 300)
         note: antenna diodes count as capacitance, and not as fanout

fanout37000 is an sg13g2_buf_1 from the post-route repair's fanout repair,
with ten loads, five of them sg13g2_antennanp diodes. The post-route repair
places its diodes after its own electrical repair, in the main mode's last
rounds, and nothing judged the net's load again once they were in. The
stage's own electrical report listed the net, but the stage did not fail on
it.

Fix
---

Commit 27a3ffd adds a stage between the post-route repair and the final stage
at the top (flow/lib/electrical.tcl, make electrical-top, doc/flow.rst,
Electrical repair). It reads the input's extraction, gives every driver above
90% of its capacitance limit the next stronger cell of its kind, legalises the
resized cells alone, routes their nets again, and fails on an antenna
violation or on any pin over its capacitance or slew limit in its extracted
output. make electrical-fault-top runs the check alone on the post-route
repair's output with 0.4 pF added to net36996 (fanout37000's net) and passes
only because the check failed::

   electrical: planted fault, 0.4 pF more on net36996, driven by fanout37000/X
   Error: electrical.tcl, 87 electrical: 12 pins over their capacitance or slew limit

The stage ran on fss_top_route_15's build (make at 8 threads, every earlier
stage kept, since their inputs' content had not changed), 07:50 to 08:06 UTC::

   electrical: kept, no stronger cell: u_hash_ctl.g_bank[0].u_sram.u_macro/A_DOUT[12] RM_IHPSG13_1P_256x64_c2_bm_bist 60.3 fF, limit 64.0 fF
   electrical: 1 drivers resized
     fanout37000: sg13g2_buf_1 to sg13g2_buf_2, 316.0 fF, limit 300.0 fF
   electrical: 2 nets routed again
   electrical: no pin over its capacitance or slew limit

================================ ========= ========= ========= ======= ==========
stage                            WNS ns    TNS ns    hold ns   cells   area um2
================================ ========= ========= ========= ======= ==========
post-route repair, func_hi       +0.062    0         +0.140    50,433  950,158
electrical repair, func_hi       +0.062    0         +0.140    50,433  950,160
================================ ========= ========= ========= ======= ==========

The router ended with no violation and the antenna check found none. The
stage's report still lists four drivers over the fanout limit of 8 by the
flow's count (strengthen_036512 with 15, fanout37000 with 10 and two with 9),
which counts the diodes; the sign-off command counts diodes as capacitance and
not as fanout, and its fanout items pass. The layout is fss_top_route_15's
but for the one cell and two nets, so its picture stands
(fss_top_route_15_routed.png).

Sign-off
--------

make -j6 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record in the same
checkout and build folder at commit 27a3ffd, from 08:04 UTC. The commit
changes tracked files, so no step kept an earlier result. The head is
fss_head_route_10, its databases unchanged.

==================== ====== ==========================================================
step                 result figures
==================== ====== ==========================================================
signoff-head         pass   SIGNOFF PASS, 28 checks, setup +0.118 ns, hold +0.082 ns
scan-sim-head        pass
xcheck-netlist-head  pass
signoff-top          pass   SIGNOFF PASS, 30 checks (electrical 28 of 28), setup
                            +0.125 ns, hold +0.133 ns, cell area 950,160 um2
scan-sim-top         pass
xcheck-netlist-top   pass
parasitics           pass
flat-timing          pass   12 of 12: setup +0.063 ns, hold +0.090 ns
clock-report         pass   24 of 24 items, scan_clk skew 0.535 ns at slow
sdf-layout           pass
mode-switch-slow     FAIL   pulse checker only: shortest phase 3.565 ns at the top mux,
                            3.559 to 3.560 ns at the heads' muxes, against 3.569 ns
mode-switch-fast     FAIL   pulse checker only: top 3.571 ns (met), heads 3.566 to
                            3.568 ns
both diagnoses       pass   bound lowered by 0.2 ns, no phase under it
==================== ====== ==========================================================

Mode switch
-----------

In all four runs against the requirement's bound (mode_switch and head_switch
at slow and fast) every link stream is exact and the pulse checker is the only
failed check ('BENCH FAIL: 1 failed checks'). The phases at a switch are the
same as each mux's steady-state phases. mode_switch at slow ran to its end at
522,870 ns, past the point where fss_top_route_14's layout gave a wrong link
word. The cause of that failure was not found and was not seen on this layout.

Not run
-------

The sign-off command's ``--release`` runs were started at the top and the head
at commit d31975a and stopped before they ended, since the session ended
first; the head's ``--release`` at 27a3ffd passed, 29 checks
(fss_head_route_10.release.txt). make handoff, make handoff-verify (40 files,
0 differ), make power-report, make integration-tables and make
tree-table-routed ran on this layout (fss_top_route_16.tree_routed.txt: the
SRAM clocks 0.149 ns ahead of the clk_hi band to 0.082 ns behind at slow).
