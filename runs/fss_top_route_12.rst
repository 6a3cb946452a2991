fss_top_route_12, release 1.1's sign-off run
============================================

``make -j4 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
43ee389 with an empty build folder, at 8 threads, started at 01:55 UTC. The
flow is that of fss_top_route_11 with one change: the trunks, the H to the
heads and the core H-trees carry no non-default rule (commit 2221f17; the
cause is in runs/fss_top_route_11.rst, 'The cause'); the level's clock layers,
Metal4 and Metal5, hold them as before. Its head is run fss_head_route_9.

A second build of the same commit ran beside it: the release-check checkout
of fss_top_route_11, moved to 43ee389 and made with the same command, so that
make kept that build's stages whose inputs had not changed by content (the
head up to its detailed route, the top up to its placement) and rebuilt the
rest. It reached each stage about half an hour earlier and was used to read
the results first. Where both builds reached a file, it is compared below.

Timeline of the clean build (UTC, database times): head GDS 02:29, top
placement 02:40, tree stage 03:13, global route 03:46, detailed route 04:16,
post-route repair func_lo 04:30, scan_shift 04:47, func_hi (two sessions)
05:34, top GDS 05:35; the sign-off steps from there.

Head: fss_head_route_9
----------------------

The head's flow differs from fss_head_route_8's only in the post-route
repair's handling of clock cells (commit ad41777), which moved none in any
session ('0 cells on clock nets put back'). Its synthesis, global and
detailed route databases are byte for byte those of fss_head_route_8's build,
its final GDS is byte for byte the same in the two builds of this commit, and
sign-off's figures are those of fss_head_route_8: ``--record`` left
runs/signoff.csv unchanged. SIGNOFF PASS with 28 checks in make signoff
(fss_head_route_9.make_signoff.txt), and ``signoff run --release`` in the
clean checkout: SIGNOFF PASS, 29 checks, the lock compared
(fss_head_route_9.release.txt). Setup +0.120 ns, hold +0.087 ns, cell area
301,630 um2, 5.64 mW.

Tree stage
----------

make tree-table on the tree stage gives the same summary, duty-cycle and
cell-kind lines as fss_top_route_11 (runs/fss_top_route_11.tree.txt, compared
line by line; the rule does not enter the stage's estimates): clk_hi 0.332,
lclk 0.310, scan_clk 0.377 and mclk 0.145 ns at slow, at most 0.163 ns at
fast, insertion at most 3.886 ns, the SRAM clocks 0.115 to 0.148 ns ahead of
clk_hi's register band, 528 gate clones, 599 trim cells, 255 SRAM hold cells.

Routing
-------

Global route: no overflow in any of its three sessions (func_hi: Metal3 43.5%,
Metal5 26.0% used); the stage's own figures after its repairs: setup
+0.166 ns, hold +0.148 ns, 49,312 cells (fss_top_route_11: -0.071 ns,
+0.147 ns, 49,272 cells).

Detailed route: no violation, setup -0.583 ns (TNS -2.974 ns) and hold
+0.080 ns before the post-route repair, 49,498 cells.

The trunk, H and core H-tree nets after detailed routing (make clock-layers on
the detailed route's database; 161 nets, one unloaded tap without wires):

======== ================ ================
layer    fss_top_route_12 fss_top_route_11
======== ================ ================
Metal5   47,519 um        47,622 um
Metal4   4,143 um         4,131 um
Metal3   308 um           382 um
Metal2   567 um           585 um
======== ================ ================

So the clock layers hold the nets without the rule as they did with it.

Post-route repair
-----------------

Every session ended with a clean router report; no clock cell moved in any
of them ('0 cells on clock nets put back'). The stage's own figures on each
session's output (extracted wires, slow for setup, fast for hold):

============ ======== ======= ======= ========== ============ ==============
session      setup    hold    cells   hold cells cells added  nets routed
                                      at start   or resized   again
============ ======== ======= ======= ========== ============ ==============
func_lo      +0.483   +0.146  49,938  2,392      717          1,397
scan_shift   +2.675   +0.147  49,974  2,795      36           117
func_hi 1    -0.090   +0.145  50,104  2,831      57           96
func_hi 2    +0.122   +0.147  50,127  2,835      21           40
============ ======== ======= ======= ========== ============ ==============

(setup in func_lo and scan_shift is that mode's own.) The first func_hi
session stepped 6 hold cells down on paths under the setup margin and
strengthened 10 drivers; the second met setup, and make's loop stopped after
it ('eco: func_hi setup 0.122 ns after 2 sessions'). The scan_shift session,
where fss_top_route_11 had stopped, routed again 117 nets; its router's
first table held 218 violations, none of them the Metal5 same-net spacing or
minimum-area kind, and ended with none. Antenna nets left after the last
session: none.

The two builds' databases are byte for byte the same through the func_lo
session of the post-route repair (cts.odb, global.odb, detail.odb,
func_lo.odb compared by SHA-256).

Cells of the final top by kind (make cell-kinds), against fss_top_route_11's
tree stage and release 1.0's fss_top_route_8:

============== ================ ================
kind           fss_top_route_12 fss_top_route_8
============== ================ ================
all placed     50,127           53,155
synthesis      33,487           33,630
gate clones    608 (528 clones  none
               and free pairs
               with their ties)
tree buffers   3,159            3,425
tree delays    779              2,549
hold cells     3,096            4,892
repair cells   8,494            8,134
diodes         460              439
============== ================ ================

The hold cells include the 255 SRAM input cells that the tree stage placed at
the launching side; the tree delays are the tree stage's 779 delay or balance
cells (599 of them the trim), unchanged by the later stages.

Checks on the final layout
--------------------------

The figures in this section were read first on the continued build, whose
final GDS the clean build's is compared with below.

make clock-report, on the per-corner SPEF of both levels (run inside make
handoff on the continued build; the clean build's own step is below): 24
items, 23 met, one missed.

========== ========= ======== ============== =========== ====================
mode       clock     corner   insertion ns   skew ns     fss_top_route_9
========== ========= ======== ============== =========== ====================
func_hi    clk_hi    slow     4.239          0.523       4.010, 0.357
func_hi    clk_hi    fast     1.737          0.199       0.152 skew
func_hi    lclk      slow     3.550          0.246       0.184 skew
func_lo    lclk      slow     3.550          0.499       0.357 skew
func_lo    lclk      fast     1.459          0.187       0.149 skew
scan_shift scan_clk  slow     4.349          0.967 over  0.408 skew
scan_shift scan_clk  fast     1.714          0.305       0.164 skew
func_hi    mclk      slow     2.629          0.343       0.318 skew
========== ========= ======== ============== =========== ====================

The miss. In scan_shift the top's 428 mclk registers, which scan_clk reaches
through the mclk root's scan mux on the north edge, lie at 4.005 to 4.238 ns
at slow, against 3.53 to 3.90 ns for every other register of the top and
heads. Expanded on the routed SPEF (capture path of
u_tin_fifo.mem[176]$_DFF_P_ in scan_shift at slow)::

   1    0.004    0.032    0.095   41.894 ^ scan_clk_mclk_delay_432737/X (sg13g2_buf_2)
   2    0.125    0.793    0.621   42.515 ^ u_mclk_scan_mux.u_cell/X (sg13g2_mux2_1)
   2    0.020    0.071    0.339   42.854 ^ clkbuf_0_mclk_root/X (sg13g2_buf_8)

The scan mux's own cell, an sg13g2_mux2_1, drives mclk_root: 467 um of routed
wire (301 um on Metal5, 163 um on Metal4) to two buffers up to 340 um away,
0.125 pF, with 0.79 ns of slew, and the buffer after it takes 0.34 ns on that
slew. The tree stage had balanced this leg to scan_clk's band with five delay
cells on its estimates; routed, mclk's band sits about 0.37 ns later at slow
(2.285 to 2.469 ns in func_hi against 1.911 to 2.057 ns at the tree stage).
mclk alone meets its own window in func_hi (0.343 ns). The cause is a weak
root cell on a long net, which the tree stage's estimate underrates; a
buffer of the tree beside the mux output, sized for the net, is the change
that it points to. Not made in this run.

The routed clock tree with the same table as the tree stage (make
tree-table-routed, the final top with its SPEF, fss_top_route_12.tree_routed.txt):

================ ========== ====================== ======================
clock            mode       slow                   fast
================ ========== ====================== ======================
clk_hi           func_hi    3.866 to 4.216 (0.350) 1.602 to 1.731 (0.129)
lclk             func_lo    3.202 to 3.547 (0.344) 1.319 to 1.453 (0.133)
scan_clk         scan_shift 3.533 to 4.238 (0.705) 1.468 to 1.678 (0.210)
mclk             func_hi    2.285 to 2.469 (0.184) 0.846 to 0.918 (0.072)
================ ========== ====================== ======================

(the top's registers only; the clock report above counts the heads' too.)
The SRAM clocks, planned 0.15 ns ahead of the register band, lie at 3.715 to
3.943 ns in func_hi at slow, from 0.151 ns ahead of clk_hi's band to 0.077 ns
behind its first register (0.115 to 0.148 ns ahead at the tree stage); in
func_lo 0.150 ns ahead to 0.078 ns behind. Routing spread them over 0.228 ns
where the tree stage had 0.033 ns; hold at their inputs is met at sign-off
(below). The plan's offset is therefore met at the tree stage and missed on
the routed layout by up to 0.23 ns.

Flat timing (make flat-timing in make signoff, fss_top_route_12.flat.txt):
all 12 items met, setup +0.122 ns in func_hi at slow, hold +0.083 ns at fast
(scan_shift). Scan shift (make scan-sim-top): 13 passed, 0 failed; twelve
chains of 1,449 or 1,450 registers shift clean, 17,389 registers on chains, 50
in the 5 clock muxes unscanned. The four-state check of both final netlists
(make xcheck-netlist-top, -head) passes.

The clean and the continued build's final GDS of the top are byte for byte
the same (SHA-256 5c4f39df...), and so are their post-route databases
(eco.odb) and the head's GDS.

Sign-off
--------

make signoff's own sign-off step of the top had passed every check up to
mutants when the session stop ended it in the kit's extra DRC decks. The
same step, with the same command, was run again in the clean checkout
(``signoff run signoff/fss_top.toml --out build/signoff/fss_top -j 6
--record``, 07:27 to 09:01 UTC, fss_top_route_12.signoff.txt)::

   PASS  drc          3 of 3 items passed, 5620 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fss_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are in runs/signoff.csv: setup +0.200 ns, hold +0.155 ns, 51,757
timed endpoints, cell area 947,050 um2, wire length 5,283,800 um, power
67.0 mW (the command's own estimate). The DRC check took 94 minutes of the
run beside other jobs (load average about 11).

``signoff run signoff/fss_top.toml --release --out build/signoff-release/fss_top
-j 4`` in the clean checkout after that (09:09 to 09:45 UTC,
fss_top_route_12.release.txt), the lock compared::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fss_top: 31 passed; not applicable: frozen, rebuilt, faults

with the head's ``--release`` run (SIGNOFF PASS, 29 checks,
fss_head_route_9.release.txt), both levels of release 1.1 pass the sign-off
command with the release bars.

An earlier ``--release`` run, started at 06:30 UTC before the figures had been
recorded, failed only on 'record', which compared the new layout with
release 1.0's figures (cell area 947,050 against 996,180 um2, hold +0.155
against +0.008 ns, wire length 5.28 against 5.45 m, timed and excepted
endpoints; fss_top_route_12.release_first.txt)::

   FAIL  record       12 of 17 items passed, 0 s
   SIGNOFF FAIL fss_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Mode switch
-----------

In make signoff the four mode-switch steps (slow and fast, at the bound and
with the bound lowered by 0.2 ns) failed before simulating, on the layout
simulation's own bench copy::

   mode_switch, slow: bench copy exit status 1, see build/layout_sim/slow_mode_switch/bench_copy.log
   tb/fss_tb.sv: 4 string cases where 3 were expected

The copy rewrites each case statement on the test name for Icarus and counts
them; the timing cases of commit 0654182 added a fourth, and no layout
simulation had run since. Commit 88ccbe0 expects four. The four runs were
then made on the continued build (the same final GDS, netlists and SPEF,
with the clean build's SDF) at 88ccbe0, each with two tests side by side,
from 05:51 UTC.

The eight runs (mode_switch and head_switch, slow and fast, at the bound and
with the bound lowered by 0.2 ns) were made again, at 88ccbe0 on the same
layout, from 07:27 and 07:54 UTC of the next session beside other runs, and
all ended; each simulated 1.4 to 2.7 hours (fss_top_route_12.mode_switch.txt,
printed lines and each log's link and verdict lines).

At the bound every run fails on the pulse checker alone ('BENCH FAIL: 1
failed checks'), with every link stream exact: no cut, nak, drop or copy on
any link, 13 to 17 packets a link in mode_switch and 51 to 103 in
head_switch. The shortest phases of each glitch-free mux output, the same in
both tests:

====== ============== ============== ============== ============== ==================
mux    slow, steady   slow, at a     fast, steady   fast, at a     release 1.0, slow
       (high / low)   switch, low    (high / low)   switch, low    (shortest)
====== ============== ============== ============== ============== ==================
top    3.579 / 3.563  3.563          3.575 / 3.567  3.567          3.544
head0  3.588 / 3.554  3.554          3.576 / 3.566  3.566          3.421
head1  3.590 / 3.552  3.552          3.574 / 3.568  3.568          -
head2  3.584 / 3.558  3.558          3.578 / 3.564  3.564          -
head3  3.584 / 3.558  3.558          3.579 / 3.563  3.563          -
====== ============== ============== ============== ============== ==================

The bound is half a clk_hi period, 3.569 ns. Every mux misses it in steady
state, from its first low phase at about 316 ns, by 0.006 ns (top, slow) to
0.017 ns (head 1, slow); the phases at a switch are never shorter than the
same mux's steady-state phases, so the switch itself cuts no pulse. What is
left is the rise and fall difference of each mux's own cells and the paired
inverters after it (high phases 3.574 to 3.590 ns, low 3.552 to 3.568 ns);
no delay cell stands in front of any mux.

With the bound lowered by 0.2 ns (3.371 ns, a diagnosis, not a pass of the
requirement) all four runs end BENCH PASS, with no phase under the lowered
bound and the same exact link streams.

Release 1.1
-----------

This run is release 1.1: both levels pass the sign-off command with the
release bars, and the make signoff's own scripts pass but for the two items
in signoff/pending (scan_clk's skew in scan_shift, 0.967 ns, and the pulse
bound of the mode switch). Against the plan of make signoff, three steps ran
outside it: the top's sign-off step, run again with the same command in the
same checkout after the session stop had ended the first; the eight
mode-switch runs, made at 88ccbe0 on the same layout because the make
signoff's own steps stopped on the layout simulation's bench copy; and the
release runs, which make signoff does not make.

The change against scan_clk's skew (a drive buffer at the mclk root's scan
mux output) is run fss_top_route_13. The routed SRAM offsets are not changed.
