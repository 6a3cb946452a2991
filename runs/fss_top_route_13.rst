fss_top_route_13, a drive buffer at the mclk root's scan mux
============================================================

The third change to the clock structure of release 1.1, against the one
missed item of fss_top_route_12's clock report (scan_clk's skew in
scan_shift at slow, 0.967 ns against 0.6 ns).

The cause, from fss_top_route_12 (runs/fss_top_route_12.rst, Checks on the
final layout): the mclk root's scan mux, an sg13g2_mux2_1, drove the net to
the tree's root buffers itself, 467 um of routed wire and 0.125 pF, with
0.79 ns of slew at slow. The mux and the buffer after it took about 0.37 ns
more than the tree stage's estimate, against which scan_clk's branch to that
mux had been balanced, so the top's 428 mclk registers sat about 0.35 ns
behind every other register in scan_shift.

The change (commit 6ed8686, flow/fss_top/trunk.tcl): an sg13g2_buf_16
(mclk_drive) beside the mux drives that net, and the mux only the buffer's
input, as the sequencer's root already had (seq_drive); scan_clk's branch to
the mux is balanced after it. make cell-kinds counts the buffer among the
tree buffers.

How it was built
----------------

Not a clean checkout. A checkout of 6ed8686 with a copy of the clean build
of 43ee389 (release 1.1, fss_top_route_12) as its build folder, at 8 threads:
make's stamps hash each stage's inputs by content, so it kept the head
(fss_head_route_9, unchanged) and the top up to its placement and scan
stitching, and rebuilt the top from the tree stage on (``make cts-top``,
``make tree-table``, ``make final-top``), 07:28 to 10:44 UTC beside the
release runs of fss_top_route_12 and the mode-switch runs (load average 10
to 15). Two builds of one commit at 8 threads have given byte for byte the
same layout (fss_top_route_12, both builds), but this run is not a
make signoff from a clean checkout, and its layout is not a release.

The flow ran from the tree stage to GDS without stopping at the tree table,
so the structure was not judged there before routing; the table below shows
that scan_clk misses the 0.4 ns window at the tree stage by 0.035 ns.

Tree stage
----------

The trunk stage's own lines (build/fss_top/cts/trunk.log)::

   mclk root: mclk_drive32730 (sg13g2_buf_16) after its scan mux
   scan_clk_mclk_delay: gap 0.9678909609349162 0.3774240575646519, ... 6 cells, gap now 0.009823058145066454 -0.021816610738228492

Six delay cells stand behind scan_clk's last inverter pair ahead of the mux's
scan input, against five in fss_top_route_12: with the buffer the mclk leg
is shorter on estimates, so more delay is needed to meet scan_clk's band.

make tree-table (the top's own sinks, estimated wires, fss_top_route_13.tree.txt):

========== ========== ======================== ========================
clock      mode       fss_top_route_13, slow   fss_top_route_12, slow
========== ========== ======================== ========================
clk_hi     func_hi    3.554 to 3.886 (0.332)   3.554 to 3.886 (0.332)
lclk       func_lo    3.093 to 3.403 (0.310)   3.093 to 3.403 (0.310)
mclk       func_hi    1.691 to 1.837 (0.145)   1.911 to 2.057 (0.145)
scan_clk   scan_shift 3.308 to 3.743 (0.435)   3.308 to 3.685 (0.377)
========== ========== ======================== ========================

(SRAM clocks included.) mclk's band moved 0.22 ns earlier on estimates, and
the clk_hi, lclk and sequencer figures are unchanged. scan_clk's latest sink
at the tree stage is the lockup latch scan_lockup_6 below the mclk root, at
3.743 ns against 3.685 ns in fss_top_route_12, where it was the latest too;
the mclk group spans 3.507 to 3.743 ns in scan_shift. scan_clk's 0.435 ns is
over the 0.4 ns window.

Routing and post-route repair
-----------------------------

Global route: no overflow (Metal3 43.5%, Metal5 26.0% used in func_hi),
setup +0.054 ns, hold +0.147 ns, 49,281 cells (fss_top_route_12: +0.166 ns,
+0.148 ns, 49,312). Detailed route: no violation, setup -0.180 ns (TNS
-0.568 ns), hold +0.093 ns, 49,466 cells.

============ ======== ======= ======= ========================================
session      setup    hold    cells   the stage's own lines
============ ======== ======= ======= ========================================
func_lo      +0.105   +0.133  49,906  328 drivers over 0.9 ns, 290 resized, 38
                                      buffers added; router 0 violations
scan_shift   +2.817   +0.149  49,958  router 0 violations
func_hi 1    -0.166   +0.149  50,040  5 drivers strengthened; 0 violations
func_hi 2    +0.087   +0.150  50,051  3 drivers strengthened; 0 violations
============ ======== ======= ======= ========================================

No clock cell was moved in any session ('0 cells on clock nets put back').

Cells of the final top (make cell-kinds), against fss_top_route_12: 50,051
placed cells outside fill (50,127); synthesis 33,487 (the same), gate clones
608, tree buffers 3,160 (3,159: the drive buffer), tree delays 780 (779: the
sixth delay cell), hold cells 3,111 (3,096), repair cells 8,461 (8,494),
diodes 400 (460), lockups 20, scan 24.

Checks on the final layout
--------------------------

make clock-report (fss_top_route_13.clock.txt): 24 items, 23 met, one
missed, as in fss_top_route_12 but smaller:

========== ========= ======== ============== =========== ====================
mode       clock     corner   insertion ns   skew ns     fss_top_route_12
========== ========= ======== ============== =========== ====================
func_hi    clk_hi    slow     4.228          0.540       4.239, 0.523
func_hi    clk_hi    fast     1.736          0.203       1.737, 0.199
func_lo    lclk      slow     3.538          0.498       3.550, 0.499
func_hi    mclk      slow     2.141          0.335       2.629, 0.343
scan_shift scan_clk  slow     4.080          0.688 over  4.349, 0.967 over
scan_shift scan_clk  fast     1.656          0.246       1.714, 0.305
========== ========= ======== ============== =========== ====================

The mux now takes 0.23 ns and the drive buffer 0.18 ns at slow (0.62 and
0.34 ns for the mux and the buffer after it in fss_top_route_12), and the
mclk registers lie at 3.745 to 3.925 ns in scan_shift at slow, inside the
heads' 3.710 to 3.958 ns. What is left of the 0.688 ns are its two ends:

- the latest sink is the lockup latch scan_lockup_6 below the mclk root, at
  4.077 ns, 0.15 ns after every other mclk register. Its clock comes from
  clkbuf_2_2__f_mclk_root_regs (fanout 4, 0.35 pF, 0.30 ns), a leaf split
  buffer (0.26 ns) and three balance buffers that the tree stage's leaf
  balance put in (0.10 to 0.11 ns each). It is mclk's latest sink in func_hi
  too: read the clock report's way (midway between early and late arrival,
  in sta on the routed SPEF), it lies 0.20 ns after the flip-flop
  u_tin_fifo.wbin[0] that feeds it in both modes (2.141 against 1.940 ns in
  func_hi, 4.080 against 3.879 ns in scan_shift), and it sets mclk's
  insertion in func_hi (2.141 ns) and its skew there (0.335 ns), inside
  mclk's own window;
- the earliest sink is an SRAM clock at 3.391 ns (the SRAM clocks spread
  over 3.391 to 3.625 ns routed, against 3.308 to 3.340 ns at the tree
  stage).

Without the latch the span would be 3.958 - 3.391 = 0.567 ns. Both ends
point to the next change: the latch's leaf and balance cells, and the SRAM
clocks' routed spread (item 3 of the plan, open since fss_top_route_12).

Why the balance made the latch late. The tree stage's leaf balance
(flow/lib/balance.tcl) and make tree-table read latencies through the
sign-off command's clock_arrival helper, which takes each register at its
active edge: for the negative-level lockup latch that is the falling edge at
GATE_N, the edge that opens it. make clock-report takes every register at the
rising edge. Read in sta on the routed SPEF at slow, midway between early and
late arrival:

========== ====================== ============ ============
mode       pin                    rising edge  falling edge
========== ====================== ============ ============
func_hi    scan_lockup_6/GATE_N   2.141        1.993
func_hi    u_tin_fifo.wbin[0]/CLK 1.940        1.877
scan_shift scan_lockup_6/GATE_N   4.080        4.077
========== ====================== ============ ============

On mclk's path, which starts at the port with a slow edge (0.33 ns rising,
0.27 ns falling at the port, through the mux), the latch's chain of small
buffers lets its falling edge through 0.148 ns sooner than its rising one.
The balance runs in func_lo, where the latch is on mclk, and lifted it by its
falling edge to the mclk band; by its rising edge it then stands about
0.15 ns behind. In scan_shift scan_clk reaches the mux through the trunk's
inverter pairs and delay cells, and the two edges agree, so the rising edge
that the clock report judges is the late one. make tree-table-routed,
through the same helper, therefore shows the latch at 1.993 ns in func_hi and
4.077 ns in scan_shift. The next change follows: balance the latches by the
edge that the report judges.

Correction (read on this run's databases for fss_top_route_14): the edge is
one of two causes. At the tree stage, where the balance runs, the latch's
falling edge was 0.152 ns ahead of its rising edge (1.964 against 2.116 ns
after the balance, in func_lo), and the balance left it 0.05 ns after the
mclk flip-flops by the rising edge; the other 0.1 ns came from its place,
680 um west of its mclk branch, where the routed leaf wire was slower than
its estimate. Routed, in scan_shift, its two edges differ by 0.006 ns only
(runs/fss_top_route_14.rst, The cause).

make tree-table-routed's other figures: clk_hi 3.851 to 4.205 ns
in func_hi at slow with the SRAM clocks at 3.689 to 3.922 ns (0.162 ns ahead
to 0.071 ns behind the band); lclk 3.202 to 3.536 ns in func_lo; scan_clk
3.554 to 4.077 ns with the SRAM clocks at 3.391 to 3.625 ns.

make flat-timing (fss_top_route_13.flat.txt): all 12 items met, setup
+0.080 ns (func_hi, slow), hold +0.085 ns (fast).

make scan-sim-top on the final netlists: 13 passed, 0 failed (twelve chains
of 1,449 or 1,450 registers shift clean, 17,389 registers on chains, 50 in
the 5 clock muxes unscanned); make xcheck-netlist-top: 2 passed, 0 failed.

``signoff run signoff/fss_top.toml --release`` with its own output folder on
this layout, in a checkout whose runs/signoff.csv holds release 1.1's
figures (fss_top_route_13.release.txt): 30 checks pass, DRC, LVS, gate-level
simulation, mutants, IR drop and clock slew among them; 'record' fails on one
figure::

   fail excepted_endpoints: 1870, recorded as 1874 (within 0.02)
   SIGNOFF FAIL fss_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The count of endpoints under the timing exceptions is compared exactly, and
this layout has four fewer than release 1.1 (timed endpoints 51,755 against
51,757). Sign-off's audit of the exceptions (timing/MODE/CORNER/audit.tsv in
its output folder, compared with release 1.1's) places them: in func_hi and
func_lo the set_max_delay and the set_false_path -hold from the scan_in ports
(constraints/fss_top.ports.sdc, the functional modes' scan_in exceptions)
each cover 13 endpoints against 14; every other exception covers the same
count. Which register pin left their reach was not traced at the time; it is
an antenna diode, not a register: this layout has one sg13g2_antennanp on
the scan_in nets where release 1.1 has two (runs/fss_top_route_14.rst). Its figures: setup
+0.136 ns, hold +0.157 ns, cell area 946,550 um2, wire length 5,278,300 um.
A release of this layout would record its own figures first (--record), as
release 1.1's did.

Not done on this layout: the mode-switch runs (the change is below the mclk
root and leaves clk_hi's and lclk's paths to the glitch-free muxes as they
were), power and the hand-off views.
