fss_top_route_14, the lockup latches beside their launching flops
=================================================================

The fourth change to the clock structure of release 1.1, against the one
item of the clock report that fss_top_route_13 still missed: scan_clk's skew
in scan_shift at slow, 0.688 ns against 0.6 ns, set at its late end by the
lockup latch scan_lockup_6 below the mclk root, 0.15 ns after every other
mclk register (runs/fss_top_route_13.rst).

The cause, read on fss_top_route_13's own databases
---------------------------------------------------

fss_top_route_13's record put the latch's lateness on the edge by which the
tree stage's leaf balance reads it. Read again on that run's databases in
OpenROAD (tree stage, func_lo, estimated wires, slow; each register midway
between early and late arrival) and in sta on its routed SPEF, two causes
add up:

- the edge. The balance (flow/fss_top/clock.tcl, func_lo, after the split
  of wide leaves and before the trunk stage puts mclk_drive after the mux)
  reads a register through the sign-off command's clock_arrival helper, by
  its active edge, which for the negative-level latch is the falling edge at
  GATE_N; make clock-report judges the rising edge. After the balance, which
  gave the latch three sg13g2_buf_4, its falling edge arrived at 1.964 ns,
  0.10 ns before the latest of mclk's 427 flip-flops (1.936 to 2.064 ns),
  and its rising edge at 2.116 ns, 0.05 ns after them. At the end of the tree stage (the same
  reading in scan_shift) it stood at 3.709 ns rising, 3.743 ns falling,
  against 3.507 to 3.653 ns for the flip-flops;
- the place. The scan stitching placed each lockup latch midway between its
  launching and capturing flops. scan_lockup_6 stood at x = 2,947 um, 680 um
  west of clkbuf_2_2__f_mclk_root_regs (x = 3,629 um), the mclk tree buffer
  whose leaf reached it, while mclk's other registers lie east of
  x = 3,297 um. That leaf wire, routed, was slower than its estimate: in sta
  on the routed SPEF at slow in scan_shift (late arrivals, with the 5%
  derate), clkbuf_2_2__f and its wire to the latch's leaf buffer took
  0.40 ns, the leaf buffer 0.27 ns, and each of the three balance buffers
  0.13 to 0.15 ns; the latch ended at 4.077 ns against 3.925 ns for the
  latest flip-flop (make clock-report). The two edges there differ by
  0.006 ns (rise 4.412, fall 4.406 ns, late arrival).

The SRAM clocks, at the other end of the span, follow their H-tree taps: on
the routed top, in sta at slow in scan_shift, the clock reaches the level
buffers below the thirteen taps that feed them between 2.914 and 3.117 ns,
and each SRAM clock then comes 0.48 to 0.51 ns later, through the level
buffer, a free pair and an sg13g2_buf_16 on 23 to 26 um of wire to the pin. The SRAM clocks' routed
spread (3.391 to 3.625 ns) is the taps' spread; it is not changed here.

The change
----------

Commit 0275b52:

- flow/fss_top/stitch.tcl: a lockup latch and its tie cell stand beside the
  launching flop, whose clock net the latch shares, so that the tree builder
  clocks it from that flop's own branch; its output runs to the capturing
  flop, on a shift path of half a scan_clk period;
- flow/lib/arrival.tcl: rising_latencies, make clock-report's reading (the
  clock's rising edge at the source, at either transition of the pin, midway
  between early and late arrival) in the shape of the helper's latencies;
- flow/fss_top/leaves.tcl: the top's balance reads its leaves by it;
  flow/fss_top/tree.tcl: so does the core root's trim; flip-flops read the
  same either way, so only the ten latches' leaves move. The head's flow and
  its one latch keep the helper's reading (the head is not rebuilt);
- flow/reports/tree_table.tcl: make tree-table reads the same.

How it was built
----------------

Not a clean checkout. A checkout of 0275b52 with a copy of fss_top_route_13's
build as its build folder, at 8 threads: make's stamps, which hash each
stage's inputs by content, kept the head (fss_head_route_9) and the top up to
its placement, and rebuilt the top from the scan stitching on (make scan-top,
make cts-top, make tree-table, make final-top), from 12:14 UTC. Its layout is
not a release.

Tree stage
----------

The stitching placed the ten latches beside their launching flops (chains as
before: twelve of 1,449 or 1,450 registers, 10 lockup latches). The mclk
root's balance found its leaves at 1.566 to 2.221 ns and lifted them to
2.221 ns with 146 cells (fss_top_route_13: 1.553 to 1.986 ns, 146 cells);
scan_lockup_6 now shares a leaf with four tin_fifo registers. The trunk
stage put seven delay cells behind scan_clk's last inverter pair ahead of
the mclk root's scan mux (six in fss_top_route_13).

make tree-table (the top's own sinks with the heads' bands, SRAM clocks
included, estimated wires; fss_top_route_14.tree.txt):

========== ========== ======================== ========================
clock      mode       fss_top_route_14, slow   fss_top_route_13, slow
========== ========== ======================== ========================
clk_hi     func_hi    3.554 to 3.886 (0.332)   3.554 to 3.886 (0.332)
lclk       func_lo    3.093 to 3.403 (0.310)   3.093 to 3.403 (0.310)
mclk       func_hi    1.727 to 1.872 (0.145)   1.691 to 1.837 (0.145)
scan_clk   scan_shift 3.308 to 3.686 (0.378)   3.308 to 3.743 (0.435)
========== ========== ======================== ========================

Every clock is within the 0.4 ns window at slow, and at fast (scan_clk
0.169 ns); insertion at most 3.886 ns. scan_clk's latest sinks are tin_fifo
registers at 3.686 ns; the latch is no longer among them. The cells of the
structure are those of fss_top_route_13 but two (782 delay and balance cells
against 780). The duty-cycle distortion at the top mux's output is 0.007 ns
at slow (rise 1.251, fall 1.258 ns) and at the heads' clock pins -0.012 ns,
as before. The tree met the table, and the flow went on to route.

Routing and post-route repair
-----------------------------

Global route: no overflow (Metal3 43.4%, Metal5 26.0% used in func_hi);
scan_shift's hold repair 45 buffers (fss_top_route_13: 47). The stage's own
setup at slow, -0.871 ns (TNS -1.100 ns, two endpoints), is one path of
fss_top_route_11's kind: u_coder.u_dct.col_pick[0] to v_sample[8] through an
sg13g2_a221oi_1 (_36244_) that drives 0.088 pF with 1.76 ns of slew; the
stage's repair did not mend it, and the post-route repair's strengthening of
slow drivers is what mends such a driver (fss_top_route_13: +0.054 ns). Hold
+0.144 ns, 49,263 cells. Detailed route: no violation, setup -1.586 ns on
the same path (0.119 pF, 2.34 ns of slew; TNS -4.855 ns), hold +0.084 ns,
49,422 cells.

============ ======== ======= ======= ========================================
session      setup    hold    cells   the stage's own lines
============ ======== ======= ======= ========================================
func_lo      +0.369   +0.130  49,853  322 drivers over 0.9 ns, 283 resized, 39
                                      buffers added; 351 hold buffers
scan_shift   +2.697   +0.128  49,911  26 hold buffers
func_hi 1    -0.168   +0.147  49,994  108 driver pins on paths under 0.05 ns;
                                      12 drivers strengthened
func_hi 2    -0.002   +0.149  50,012  41 driver pins; 3 drivers strengthened
func_hi 3    +0.086   +0.150  50,013  19 driver pins; none strengthened
============ ======== ======= ======= ========================================

(func_lo's and scan_shift's setup figures are of their own modes.) Every
session's detailed route ended with no violation, and no clock cell was
moved in any session ('0 cells on clock nets put back'). The func_hi repair
needed three sessions against two in fss_top_route_13.

Cells of the final top (make cell-kinds), against fss_top_route_13: gate
clones 608 (608), tree buffers 3,156 (3,160), tree delays 782 (780), hold
cells 3,086 (3,111), repair cells 8,466 (8,461), diodes 384 (400), lockups
20, scan 24; 50,013 placed cells outside fill and the heads (50,051).

Checks on the final layout
--------------------------

make clock-report (fss_top_route_14.clock.txt): all 24 items met, at slow and
fast, in func_hi, func_lo and scan_shift.

========== ========= ======== ============== =========== ====================
mode       clock     corner   insertion ns   skew ns     fss_top_route_13
========== ========= ======== ============== =========== ====================
func_hi    clk_hi    slow     4.185          0.525       4.228, 0.540
func_hi    clk_hi    fast     1.713          0.192       1.736, 0.203
func_lo    lclk      slow     3.560          0.525       3.538, 0.498
func_hi    mclk      slow     2.002          0.179       2.141, 0.335
scan_shift scan_clk  slow     3.935          0.559       4.080, 0.688 over
scan_shift scan_clk  fast     1.629          0.223       1.656, 0.246
========== ========= ======== ============== =========== ====================

scan_clk in scan_shift at slow now spans 3.376 to 3.935 ns: the top's sinks
3.376 to 3.935 ns (the earliest an SRAM clock, the latest the synchroniser
flip-flops u_tin_mclk_rst.released and .meta below the mclk root), the heads
3.727 to 3.935 ns. The ten lockup latches lie at 3.658 to 3.843 ns (in sta on
the routed SPEF, read as the report reads them), scan_lockup_6 at 3.836 ns,
against 4.077 ns in fss_top_route_13; mclk's own skew fell from 0.335 to
0.179 ns in func_hi, where the latch had been its latest sink too.

make tree-table-routed (fss_top_route_14.tree.txt): clk_hi 3.817 to
4.185 ns in func_hi at slow with the SRAM clocks at 3.660 to 3.930 ns (0.157
ns ahead of the band to 0.113 ns behind its low end; fss_top_route_13: 0.162
ahead to 0.071 behind); lclk 3.191 to 3.560 ns in func_lo with the SRAM
clocks at 3.035 to 3.305 ns; scan_clk 3.533 to 3.935 ns with the SRAM clocks
at 3.376 to 3.646 ns. The SRAM clocks' routed spread (0.27 ns in func_hi) is
that of their taps (above); it is not met.

make flat-timing (fss_top_route_14.flat.txt): all 12 items met, setup
+0.086 ns (func_hi, slow), hold +0.085 ns (fast).

make scan-sim-top on the final netlists: 13 passed, 0 failed (twelve chains
of 1,449 or 1,450 registers shift clean through the latches in their new
places, 17,389 registers on chains, 50 in the 5 clock muxes unscanned).

``signoff run signoff/fss_top.toml --release`` with its own output folder on
this layout, in a checkout whose runs/signoff.csv holds release 1.1's figures
(fss_top_route_14.release.txt): 30 checks pass, DRC, LVS, equivalence on the
netlist with the latches in their new places, gate-level simulation, mutants,
IR drop and clock slew among them; 'record' fails on one figure::

   fail excepted_endpoints: 1878, recorded as 1874 (within 0.02)
   SIGNOFF FAIL fss_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Sign-off's audit of the exceptions, compared with release 1.1's as for
fss_top_route_13: in func_hi and func_lo the set_max_delay and the
set_false_path -hold from the scan_in ports (the functional modes' scan_in
exceptions) each cover 15 endpoints, against 14 in release 1.1 and 13 in
fss_top_route_13; every other exception covers the same count. The pins
that move the count are antenna diodes: in sta on each layout (func_hi,
slow, the paths from the scan_in ports to every endpoint), the top-level
endpoints reached from scan_in are the same flip-flop SCD pins in the three
layouts plus the input pins of the sg13g2_antennanp cells that the flow's
antenna repair put on the scan_in nets: two in release 1.1 (ANTENNA_51,
ANTENNA_315), one in fss_top_route_13 (ANTENNA_52) and three here
(ANTENNA_51, ANTENNA_279, ANTENNA_381). The figure follows the antenna
repair, not the design's timing. Its figures: setup +0.181 ns, hold
+0.151 ns, cell area 946,040 um2, wire length 5,279,200 um, power 66.9 mW
(the command's own estimate). A release of this flow records its own figures
first (--record).

Mode switch on this layout: a link word corrupted at slow
---------------------------------------------------------

make mode-switch-layout with mode_switch alone (LAYOUT_TESTS=mode_switch), at
slow and at fast, at the requirement's bound (fss_top_route_14.mode_switch.txt,
15:40 to 16:19 UTC; head_switch and the runs with the bound lowered were not
made):

- at slow the run stops at 171,892 ns on a wrong link word::

     BENCH FAIL at 171892.033 ns: lnk3: word 9 of link3.hex (word 9 of packet seq 0) is dc0d, expected dc4d

  one bit (0x0040) of the ninth word of head 3's first packet. Started again
  from another random start state (+start_seed=2) it stops at the same time
  on the same word, so the failure does not follow the registers' power-up
  values. Up to there the top mux meets the pulse bound at slow (shortest
  phase 3.570 ns, 4 switches) and the heads' muxes miss it as before (3.558
  to 3.565 ns);
- at fast the run ends with every link stream exact (lnk0 to lnk3: 13, 17,
  17 and 13 packets, no cut, nak or drop, as on release 1.1's layout) and
  fails on the pulse checker alone (shortest low phase 3.568 ns at the top
  mux and 3.563 to 3.565 ns at the heads').

The same bench at slow on fss_top_route_13's layout (the same commit's bench,
started at the same time) was past that point of simulated time with no
failure when this was written, and release 1.1's slow runs had every stream
exact. The failure therefore comes with this layout, at slow only, while
make flat-timing meets setup (+0.086 ns) and hold on both levels and the
sign-off command's slack and gate-level checks pass. Its cause is not found.
Read so far: in sta (func_hi, slow) the worst paths between mclk and
clk_hi and between clk_hi and lclk keep 3.1 ns or more against their 7.0 ns
bounds on this layout and on fss_top_route_13's alike (mclk to clk_hi: the
tile FIFO's beat_data at 3.732 ns here, 3.142 ns there). Places to look
next: the paths that the constraints bound by set_max_delay
-ignore_clock_latency rather than time as synchronous (the crossings between
mclk, clk_hi and lclk, among them the tile input FIFO, where the latch below
the mclk root now stands beside its launching flop), and the bench's tile
input timing against the layout's input paths. Until the cause is found this
flow is not to be released: a make signoff from a clean checkout of it would
fail its slow mode-switch step on a link stream, not on the pulse bound alone.

What this run did not reach
---------------------------

It is not a make signoff from a clean checkout, and its layout is not a
release. head_switch, the mode-switch runs with the bound lowered, power,
the hand-off views and the head's sign-off were not run on it (the head is release 1.1's, unchanged; the
change is below the mclk root and the scan stitching, and leaves clk_hi's
and lclk's paths to the glitch-free muxes as they were: at the tree stage
the top mux's rise and fall differ by 0.007 ns at slow, as in
fss_top_route_13). The next step is make signoff from a clean checkout of
this flow, once the slow mode-switch failure above is explained; the
scan_clk row in signoff/pending stays until it has run.
