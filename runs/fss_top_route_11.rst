fss_top_route_11, release 1.1's sign-off run (stopped in the post-route repair)
================================================================================

``make -j4 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
36bca3e with an empty build folder, at 8 threads, started at 19:48 UTC. The
flow is that of fss_top_route_10 (the clock structure's second change) with
two changes from this session: the post-route repair sizes down hold cells on
paths under the setup margin (runs/fss_head_route_8.rst), and the top's clock
nets that clock no register themselves run on Metal4 and Metal5 (doc/flow.rst,
Top clock tree). Its head is run fss_head_route_8, signed off.

Tree stage
----------

make tree-table on the run's tree stage (fss_top_route_11.tree.txt; judged
before routing). Every sink counted, SRAM clocks included, across the top and
the four heads, in ns:

================ ========== ====================== ======================
clock            mode       slow                   fast
================ ========== ====================== ======================
clk_hi           func_hi    3.554 to 3.886 (0.332) 1.558 to 1.697 (0.139)
lclk             func_lo    3.093 to 3.403 (0.310) 1.328 to 1.456 (0.128)
scan_clk         scan_shift 3.308 to 3.685 (0.377) 1.453 to 1.616 (0.163)
mclk             func_hi    1.911 to 2.057 (0.145) 0.744 to 0.804 (0.059)
================ ========== ====================== ======================

Every clock meets the 0.4 ns window, and insertion is at most 3.886 ns. The
thirteen SRAM clocks lie 3.554 to 3.587 ns at slow, 0.115 to 0.148 ns ahead of
clk_hi's register band (3.702 ns), inside the plan's 0.15 ns within 0.05 ns
(five of them were 0.091 to 0.099 ns ahead in fss_top_route_10); the trim put
599 cells on leaves and none on SRAM clocks. The duty cycle at the top's mux
output: fall 0.007 ns behind rise at slow (shorter phase 3.564 ns), 0.002 ns
at fast. Clock cells: 528 gate clones, 2,050 leaf buffers, 568 unit buffers,
87 level buffers, 40 free pairs, 84 core H-tree buffers, 72 trunk and H
inverters, 24 stub inverters, 779 delay or balance cells, 255 SRAM hold cells
(234 of the 1,135 SRAM input nets missed hold at first, none after).
Tree picture: fss_top_route_11_tree.png (make tree-image).

Routing
-------

Global route (the stage's own estimates after its repairs): no overflow in any
of the three sessions (Metal3 43.6%, Metal5 26.6% used in func_lo), setup
-0.071 ns on one endpoint in func_hi (a DCT path through an sg13g2_a221oi_1
on 0.045 pF, left to the post-route repair), hold +0.147 ns, 49,272 cells.
Detailed route: no violation, setup -0.661 ns (TNS -1.587 ns) and hold
+0.092 ns before the post-route repair, 49,473 cells.

The non-default rule's 162 nets (trunks, the H to the heads, the core H-trees)
after detailed routing, from the router's own report (report_wire_length
-detailed_route, GRT-0240 lines summed): Metal5 47,622 um, Metal4 4,131 um,
Metal3 382 um, Metal2 585 um (pin access), against 47,003 um on Metal3 and 927
um on Metal4 and Metal5 in fss_top_route_9. For example::

   [INFO GRT-0240] Net clock_ring_root_net detailed route wire length: 673.51um
           Layer Metal2:  1.11um
           Layer Metal3:  1.11um
           Layer Metal4:  2.05um
           Layer Metal5: 669.24um

Post-route repair: three stops
------------------------------

1. The func_lo session passed (setup +0.374 ns, hold +0.115 ns, 377 hold
   buffers). The scan_shift session stopped with the stage's own check::

      Error: eco.tcl, 303 eco scan_shift: the repair changed clock net clock_unit_352_net

   The hold repair legalises after each buffer that it adds, and beside one
   of its six new buffers it had moved a cell of that clock net. Commit
   2d2c94f locked the cells on clock nets through the repairs, and make was
   started again from the top's post-route repair, with the head's post-route
   stamp kept (``make -o build/fss_head/eco/inputs.sha``), since that commit
   changes the head's stage as well.
2. With the clock cells locked the func_lo session gave the same figures
   (+0.374 / +0.115 ns). In the scan_shift session the hold repair printed a
   legalisation after each move and had not ended after 25 minutes; it was
   stopped, on the reading that the locked cells slowed it, which was not
   shown (see below). Commit ad41777 leaves the clock cells free during the
   repair and puts any that moved back in its place after it; the stage's own
   legalisation then moves the new cells that they overlap. The scan_shift
   and func_hi sessions were run with it by hand, with the Makefile rule's
   commands, on the func_lo session of 2d2c94f, and make signoff was started
   again after them with the top's post-route stamp and database kept
   (``-o``). The scan_shift session's hold repair then took about 33 minutes,
   with the same printing, and added 6 buffers, as in the first attempt; 5
   clock cells were put back, 64 cells added or resized and 222 nets routed
   again. Whether the locked version would have ended as well is not known.
   Commit 9014c80 corrects the comment in flow/lib/eco.tcl that had claimed
   it slower (a comment only).

3. That scan_shift session (ad41777) went on to the router, whose first pass
   ended with DRT-0206 and 'pin not visited' on a dozen ruled clock nets that
   it had ripped up beside the repaired ones, for example::

      Error: scan_clk_h_u_head2_1_net 1 pin not visited #guides = 14
      Error: lclk_h_west_1_net 1 pin not visited #guides = 26
      Error: clock_coder_3_5_net 1 pin not visited #guides = 9

   The stage's own recovery routed the 162 ruled nets again, and the router
   left 113 violations: 109 Recheck, 2 Min Area on Metal5 and 2 Metal Spacing
   on Metal4, all on core H-tree and H nets (clock_ring_root_net 34,
   clock_ring_2_0_net 25, clock_ring_1_1_net 22, clock_ring_3_6_net 9,
   clock_coder_3_6_net 8, ...)::

      Error: eco.tcl, 412 detailed routing left 113 violations, see build/fss_top/eco/drc_scan_shift.rpt

   Commit 0395783 routed them again without the rule instead; the session,
   run once more from the same func_lo database, ended with a byte-identical
   violation report and the same wire lengths per layer. It was reverted
   (b10193d). (The record first concluded from this that the rule is not the
   cause; that was wrong: the trial dropped the rule only for the router's
   second pass, on an input whose ruled wiring was already as described
   under 'The cause' below.) The session had also printed one
   GRT-0304 (routing segments of u_hash_ctl.g_bank[2].u_sram.en not restored
   from their guides). The cause of the unconnected ruled nets is not found;
   the top's post-route repair ends here, and the top has no final layout.

In the main detailed route the same nets routed clean, on Metal5 and Metal4.
Their guides are the same in the detailed route's database and in the func_lo
session's (read back: clock_ring_root_net 14 guides, clock_ring_2_0_net 16,
scan_clk_h_u_head2_1_net 13, ...). A reading not yet tested: the five clock
cells that the scan_shift session put back had been moved during the repair
with the global router in its incremental mode, which then routes the nets of
moved cells again and writes them new guides at the end, while their old
wires, whose pins had come back to their places, were kept; the failing nets
(about a dozen, H-tree and H nets) would be those of the five cells. The
session of 2d2c94f, with the clock cells locked so that none moves, was run
again on the same func_lo database to try this: its hold repair took the same
33 minutes and 6 buffers (so the lock had not slowed it), 212 nets were routed
again (222 with the cells put back), and the router's first pass still ended
with DRT-0206, on the H to the heads among others::

   Error: checkConnectivity break, net scan_clk_h_east_3_net
   Error: checkConnectivity break, net scan_clk_h_u_head2_1_net
   [ERROR DRT-0206] checkConnectivity error.

So that reading does not explain it either; the trial was stopped there.

The cause: the rule's wiring does not read back
-----------------------------------------------

Found after the run, by one ``detailed_route -droute_end_iter 1`` pass, with
nothing changed, over the detailed route's clean database and over the
func_lo session's output (each loaded as the flow loads a stage, 4 threads).
The router's first table on reading back its own clean result::

   detail.odb:
   [INFO DRT-0199]   Number of violations = 297.
   Viol/Layer      Metal4 Metal5
   Metal Spacing        4    293

   func_lo.odb:
   [INFO DRT-0199]   Number of violations = 239.
   Viol/Layer      Metal4 Metal5
   Metal Spacing        3    118
   Min Area             0    118

Every violation of both reports lies on one of the 162 nets under the
clock_double rule, and each names that net alone: same-net spacing across
0.22 um at the rule's 0.4 um wrong-way jogs on Metal5 (for example
clk_hi_trunk_1_net at x 201.9 to 202.3 um, y 700.66 to 700.88 um), and in
func_lo's output Metal5 minimum area at lone Via4 landings of 0.29 by 0.20 um
(clk_hi_trunk_2_net at x 624.8 and 706.4 um). No net without the rule has a
violation on reading back. So the router keeps ruled wiring in its own run
that it does not write out as it holds it; each later pass repairs what it
reads, the func_lo session's pass left the lone landings, and the scan_shift
session's pass, ripping those nets up, left them open (DRT-0206). In the
three attempts of step 3 the input already held that wiring.

The fix (commit 2221f17): the trunks, the H and the core H-trees carry no
non-default rule; their layers are held by the level's clock layers (Metal4
and Metal5, commit 36bca3e), which held them in this run (the ruled nets'
lengths per layer above are the clock layers' doing; the rule alone had held
no layer in fss_top_route_9). The release item asks for the rule, or, where
the router cannot honour it, for the tool's lines and the layers held by other
means: these are those lines.

The run is therefore a clean build of 36bca3e through detailed routing, with
the head signed off and the top stopped in its post-route repair (func_lo of
2d2c94f, scan_shift of ad41777). It is not the one-commit ``make signoff``
that the release asks for, and the top's final stage, sign-off, clock report,
flat timing, scan shift, four-state and mode-switch steps were not reached.

Not done in this run: the top's func_hi repair sessions, final stage and every
sign-off step of the top; ``signoff run --release`` on the top; hand-off,
power and the integration tables.
