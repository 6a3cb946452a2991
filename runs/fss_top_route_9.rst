fss_top_route_9, the clock structure by design
=============================================

Release 1.0 (fss_top_route_8) missed the insertion and skew targets at the
top: clk_hi reached its last sink 5.431 ns after the port and spread over
2.018 ns at slow. Its three attempts (fss_top_route_3, _6 and _7) all built
the top's tree the same way, with the tree builder's local trees below the
synthesised clock gates, balanced afterwards by delay cells, the SRAM clocks
left early, and the heads reached from a spine with up to 2.1 ns of delay
cells in front of u_head0. This run builds the structure of doc/flow.rst
(Clock latency budget, Top clock tree) instead, on both levels rebuilt from
an empty build folder at 8 threads: the head (run fss_head_route_6) from
synthesis to its views and the top from synthesis to the scan stitch by make,
and the tree stage by make, with its trunk step and three repair sessions
run again by hand with the Makefile rule's commands while the trunk script
was corrected, and the stage's stamp then written by make. Global route ran
by make. The later stages ran by hand with the Makefile rules' commands,
because the flow files of the second change (commit 7537d34, below) would
have made make rebuild the tree stage.

Head (fss_head_route_6)
-----------------------

The head's leaves are lifted to its latest register instead of the 90th
percentile. At the 90th percentile the link root's replay-read registers
(u_link_tx.ram_rdata, three buffers below their clock gate) stood 0.25 ns
after the rest. From make tree-table on the head's tree stage, at slow:

============ ========== =============== ====================== ===============
clock        mode       release 1.0     this run               balance cells
============ ========== =============== ====================== ===============
lclk         func_lo    2.101 to 2.463  2.315 to 2.510 (0.196)  370 to 1,150
                        (0.362)
scan_clk     scan_shift                 2.044 to 2.274 (0.230)
clk_hi       func_hi                    2.372 to 2.548 (0.176)
============ ========== =============== ====================== ===============

On the head's extracted views the spreads are 0.163 ns (clk_hi), 0.234 ns
(lclk) and 0.267 ns (scan_clk) at slow (latency_slow.rpt), so lclk stays
above the 0.2 ns that the plan gives the head, by 0.034 ns. The head passes
sign-off (28 checks; setup +0.067 ns, hold +0.076 ns) except the record, whose
cell area, power and wire length rose with the 780 balance cells (4.8%, 5.8%
and 2.9%); it was run again with --record.

Top tree stage
--------------

flow/fss_top/clock.tcl found 143 clock gates and 534 free sinks on the core
root, and built 32 taps, 85 level buffers, 564 units (526 gate clones and 38
free pairs, 13 of them for the SRAM clocks), 564 unit buffers and 2,065
leaves. Before the trim the core's leaves spread from 3.587 to 3.744 ns after
lclk (func_lo, no trunk yet), 3.601 to 3.710 ns between the 1st and 99th
percentiles. The trim put 547 cells of about 0.1 ns ahead of early leaves
(3.632 to 3.744 ns after it). The thirteen SRAM clocks came out 0.125 to
0.153 ns ahead of the core's earliest register, with no trim cell.

Four runs of the trunk script were needed:

* The first measured the stub pairs' delays by adding two probe pairs to
  clk_hi's stub and left them in, which made the top 0.043 ns later than the
  heads. The pairs now come out after they are measured.
* The sequencer's delay cells were chosen one at a time, the largest first,
  and stopped 0.19 ns short; the mclk branch overshot by 0.133 ns. Both now
  take the mix of cells whose measured delays leave the smallest residual at
  slow and fast.
* In front of the tree builder's root buffers, a dlygate4sd3_1 took 1.15 ns
  alone and far less in a chain, so the sum of measured delays missed. A
  buffer after the sequencer's scan mux now drives its tree, and the delay
  cells go ahead of it, each into one light input; a second round of small
  cells follows. The sequencer's gap went from 0.885 ns (slow) to -0.011 ns.

trunk.rpt of the last run (slow and fast gap in ns, the heads' mean less the
top's below each stub, before and after the pairs):

========= ====== ========= ========= ========== ========== ===============
clock     stub   slow gap  fast gap  slow after fast after pairs or cells
========= ====== ========= ========= ========== ========== ===============
clk_hi    core   0.120     0.053     0.033      0.013      one inv_4 pair
lclk      core   0.043     0.007     -0.034     -0.033     one inv_16 pair
scan_clk  core   0.099     0.029     0.027      -0.004     one inv_4 pair
scan_clk  mclk   -0.050    -0.021                          5 delay cells
========= ====== ========= ========= ========== ========== ===============

make tree-table on the stage's database (build/fss_top/cts/cts.odb, after its
repair), latency from the port in ns on estimated wires, the heads' registers
from their pins' arrival and the head's extracted views:

========== ========= ====== ============== ============== ========== =========
mode       clock     corner registers      SRAM clocks    all sinks  insertion
========== ========= ====== ============== ============== ========== =========
func_hi    clk_hi    slow   3.647 to 3.824 3.495 to 3.528 0.329      3.824
func_hi    clk_hi    fast   1.591 to 1.679 1.529 to 1.542 0.150      1.679
func_lo    lclk      slow   3.079 to 3.409 3.015 to 3.048 0.394      3.409
func_lo    lclk      fast   1.286 to 1.437 1.301 to 1.313 0.151      1.437
scan_shift scan_clk  slow   3.322 to 3.699 3.240 to 3.273 0.459      3.699
scan_shift scan_clk  fast   1.422 to 1.596 1.430 to 1.443 0.174      1.596
func_hi    mclk      slow   1.614 to 1.802                0.188      1.802
func_hi    mclk      fast   0.625 to 0.703                0.078      0.703
========== ========= ====== ============== ============== ========== =========

clk_hi and lclk meet the tree stage's window (0.4 ns, about 4.5 ns), and the
SRAM clocks lie 0.119 to 0.152 ns ahead of clk_hi's registers. scan_clk misses
the window by 0.059 ns at slow: the heads' own scan_clk spread (0.267 ns on
their views) and the mclk root's registers (3.469 to 3.699 ns) set its band,
and the SRAM clocks lie 0.05 to 0.08 ns ahead of it. In lclk the heads' wider
band (3.088 to 3.322 ns) leaves the SRAM clocks only 0.03 to 0.06 ns ahead of
the band's start, though 0.15 ns ahead of the top's own registers. The tree
was routed with the scan_clk miss standing, so that the routed spread and the
congestion of the new structure are known; the miss is listed.

Duty cycle. At the top's mux output clk_hi's falling edge arrives 0.010 ns
after its rising edge at slow (0.003 ns at fast), so its shorter phase is
3.561 ns. At the heads' clk_hi pins the falling edge leads by 0.012 ns at
slow, and inside the head the mux chain adds 0.025 ns, about 0.013 ns at the
heads' mux outputs. Both stay under the specification's bound of half a
period, by the mux cells' own rise and fall difference.

Clock cells on the top at the tree stage: 84 core H-tree buffers, 85 level
buffers, 526 gate clones, 38 free pairs and their ties, 564 unit buffers,
2,065 leaf buffers, 72 trunk and H inverters, 16 stub inverters, 98 tree
builder buffers below the sequencer and mclk roots, 614 delay and balance
cells (547 of them the trim), 13 clock gates left of synthesis (the roots'
own and mclk's), and 250 SRAM hold cells (flow/lib/sram_hold.tcl: of 1,135
SRAM inputs, 226 nets missed hold by the 0.1 ns margin in func_lo and 4 in
scan_shift, none after). Release 1.0 had 3,425 tree buffers and 2,549 delay
cells.

Global route
------------

The three sessions took 55 minutes (68 in release 1.0) and ended with no
overflow on any layer (Metal2 21.8%, Metal3 44.2%, Metal4 3.9%, Metal5 25.4%
of the derated tracks). The first route of func_lo found setup -0.18 ns and
hold -0.20 ns (2,283 hold endpoints, the worst on tile buffer bank 2's
A_DIN[10]); the session repaired both, scan_shift added 213 hold buffers for
160 endpoints, and 196 antenna diodes went in.

=================== ============== ============== ============== ==========
stage summary       setup WNS ns   hold WNS ns    cells          area um2
=================== ============== ============== ============== ==========
func_lo session     +0.273         +0.109         48,787         928,648
scan_shift session  +2.872         +0.131         49,004         932,177
func_hi (global)    +0.148         +0.131         49,393         937,063
release 1.0 (route  +0.125         +0.117         52,806         991,698
_7), same stage
=================== ============== ============== ============== ==========

Detailed route
--------------

Detailed routing took 27 minutes (19.4 in release 1.0, here beside another
build) and left no violation; the stage reads setup -0.799 ns and hold
+0.107 ns on its own extraction, with 49,537 cells, before the post-route
repair.

The non-default rule did not hold the trunks, the H to the heads and the
core H-trees to Metal4 and Metal5. The 162 nets that carry it were routed
with 47,003 um on Metal3, 4,181 um on Metal2, 259 um on Metal4 and 668 um on
Metal5 (a count over the routed wires of build/fss_top/route/detail.odb). The
router's own line for one trunk segment:

::

   [INFO GRT-0240] Net clk_hi_trunk_3_net detailed route wire length: 335.24um
           Layer Metal2:  0.74um
           Layer Metal3: 334.50um

The rule sets width and spacing on the layers it names and leaves the choice
of layer to the router, and the flow gives clock nets Metal2 to Metal5. The
layers must be held another way: typing only these nets as clock nets for
global routing, with clock nets on Metal4 and Metal5, is the next change; it
was not made in this run.

Post-route repair
-----------------

The func_lo session took 11 minutes: it strengthened 321 drivers over 0.9 ns
at slow (272 resized, 49 buffers) and only two clock leaf buffers (119 on
release 1.0's tree), and ended at setup +0.431 ns and hold +0.132 ns in
func_lo with 49,819 cells. The scan_shift session's detailed route then
stopped:

::

   Error: lclk_h_u_head1_1_net 1 pin not visited #guides = 25
   Error: checkConnectivity break, net lclk_h_u_head1_1_net
   [ERROR DRT-0206] checkConnectivity error.
   Error: eco.tcl, 267 detailed routing failed: DRT-0206

The net is a segment of lclk's H to the heads, under the clock_double rule.
The repair's routing step already took the wires off a net whose pin had no
access point and routed again; it now does the same for a net that ends
unconnected (commit b3aa520), and the scan_shift session was run again from
the func_lo session's output.

Run again, the router ended the scan_shift session on DRT-0206 once more, the
net's name printed outside the log that the script reads, so a failure on
DRT-0206 now routes again every net under the rule (162 nets), which
completed the session (setup +2.215 ns, hold +0.148 ns in scan_shift). One
func_hi session then met setup: it strengthened 17 drivers on the failing
paths (12 resized, 5 buffered), and ended at setup +0.068 ns and hold
+0.149 ns on its own extraction, with one antenna net left to sign-off's
check. The final stage wrote the GDS at 18:47 (UTC).

Cells of the final top by kind (make cell-kinds), against fss_top_route_8:

============== ================ ================
kind           fss_top_route_9  fss_top_route_8
============== ================ ================
all placed     49,974           53,155
gate clones    602 (526 clones,
               38 free pairs
               and their ties)
tree buffers   2,988            5,974
tree delays    615              2,549
hold cells     3,363            4,892
repair cells   8,442            8,134
diodes         433              439
============== ================ ================

Checks on the final layout
--------------------------

make clock-report, on the per-corner SPEF of both levels (fss_top_route_9.clock.txt):
24 items, none missed.

========== ========= ======== ============== =========== ==============
mode       clock     corner   insertion ns   skew ns     release 1.0
========== ========= ======== ============== =========== ==============
func_hi    clk_hi    slow     4.010          0.357       5.431, 2.018
func_hi    clk_hi    fast     1.665          0.152       0.757 skew
func_hi    lclk      slow     3.306          0.184       1.019 skew
func_lo    lclk      slow     3.428          0.357       2.018 skew
func_lo    lclk      fast     1.411          0.149       0.757 skew
scan_shift scan_clk  slow     3.780          0.408       2.018 skew
scan_shift scan_clk  fast     1.570          0.164       0.757 skew
func_hi    mclk      slow     1.875          0.318       0.520 skew
========== ========= ======== ============== =========== ==============

Routing widened the spans of the tree stage by 0.03 ns (clk_hi) and less
than nothing for lclk, whose tree-stage figure counted the SRAM clocks
against the heads' band; scan_clk went from 0.459 to 0.408 ns.

The sign-off command was run with --only parasitics,slack,clocks,electrical,
equiv on this layout: parasitics, slack (60 of 60 items, every mode and
corner; setup +0.149 ns, hold +0.156 ns), electrical (28 of 28) and equiv
(6 of 6, the netlist with its 526 clock gate clones against the RTL) pass.
clocks fails 3 of its 15 items, on clock slew at typical:

::

   FAIL  clocks       12 of 15 items passed, 412 s
           fail slew/func_hi/typ_1p20V_25C: 178.44 ps (at most 150), g_head_on_sync[1].u_sync.d$_DFF_PN0_/CLK; 3 of 7221 pins over

The pin is one of the sequencer's registers, on the leaf that held registers
1.2 mm apart (fss_top_route_10.rst); the second change splits such leaves.
Hold at sign-off is +0.156 ns with the post-route repair's margin of
0.15 ns, against +0.008 ns with 0.08 ns on release 1.0. make xcheck-netlist-top passes.
make scan-sim-top was started on the final netlists and had not ended after
27 minutes when this record was first written (about 11 minutes on release
1.0's netlist). Read afterwards, its log ends after 28 minutes with 13 passed,
0 failed: twelve chains of 1,449 or 1,450 registers (seven with one or two
lockup latches) shift clean, and 17,389 registers lie on chains with 50 in the
5 clock muxes unscanned. make xcheck-netlist-top passes.

make flat-timing, both levels flat on their SPEF, meets all 12 items: setup
+0.068 ns in func_hi at slow and hold +0.082 ns at fast
(fss_top_route_9.flat.txt).
Its other checks (DRC, LVS, gate-level simulation, IR drop, antennas and the
rest), make signoff and the mode-switch runs on this layout were not run in
this session.

Hold margin. make hold-extraction times the worst hold endpoints of each mode
with the flow's SPEF and with sign-off's (fss_top_route_9.hold.txt). On the
endpoints that both lists hold, the flow reads at most 0.012 ns more slack
than sign-off at fast (0.005 ns on the mean) and 0.001 ns at slow; the worst
values differ by up to 0.031 ns (scan_shift at fast, 0.149 against
0.118 ns, on endpoints outside the flow's worst 50). The repair's margin of
0.15 ns keeps more than that difference: sign-off's hold is +0.156 ns
overall. The extraction alone does not account for the 0.072 ns seen on
release 1.0, whose cause was not traced further.
