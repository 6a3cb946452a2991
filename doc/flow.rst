Implementation flow
===================

Sabik-FSS is implemented at two levels. The head (fss_head) is synthesised,
placed and abstracted once, and the top (fss_top) places four copies of that
abstract beside its own logic and memories. Both levels run the same Tcl
library under make, with plain Yosys and OpenROAD commands. The library lies in
flow/lib, and each level keeps what is its own in flow/fss_head and flow/fss_top:
its settings (setup.tcl), its outline, macros and pins (floorplan.tcl) and its
power grid (grid.tcl).

Running the flow
----------------

Every command runs from the project's root. ``THREADS`` (default 8) is passed to
every OpenROAD session, and since placement depends on the thread count, the
count is one of each stage's inputs.

========================= ===========================================================
target                    does
========================= ===========================================================
``synth-head``            synthesises the head
``floorplan-head``        head outline, macro, pins, scan flops and power grid
``global-head``           head global placement
``place-head``            head electrical repair and detailed placement
``scan-head``             head scan chains stitched
``cts-head``              head clock tree, link root delay, timing and hold repair
``global-route-head``     head global routing, repair and antenna repair
``route-head``            head fill cells and detailed routing
``final-head``            head final database and GDS
``abstract-head``         head LEF and Liberty for the top, from the final database
``synth-top`` and so on   the same stages for the top, which needs ``abstract-head``,
                          up to ``final-top``
``signoff``               every level to its GDS, then the sign-off command on each
                          level and the scripts below; fails if any step fails
``ci-flow``               the head through global placement, with the checks below
``ci-flow-fault``         plants a fault for each check of ``ci-flow`` and expects it caught
``check-floorplan``       floorplan and scan targets on the head's global placement
``check-floorplan-top``   the same on the top's detailed placement
``check-floorplan-fault`` plants each fault of the floorplan check and expects it caught
``early``                 early sign-off of both levels' constraints
``runs-images``           copies the placed pictures of both levels, and the head's routed
                          picture, into runs/
``antenna-strict-head``   the kit's antenna rules on the head's GDS, a diode or driver
                          counted only from the metal that joins it (section Antenna
                          rules with the macros' layouts); ``antenna-strict-top`` on
                          the top's GDS
``antenna-strict-fault``  the same check on three planted cases, with the kit's deck
                          beside it
========================= ===========================================================

``CHECK_LEVEL`` and ``CHECK_DATABASE`` point ``check-floorplan`` at another level
or database.

Stages and databases
--------------------

========== ==================================== ========================================
stage      database                             contents
========== ==================================== ========================================
synthesis  build/LEVEL/synth/synth.v            flat netlist, synth.log, stat.rpt
floorplan  build/LEVEL/floorplan/floorplan.odb  outline, rows, tracks, macros, keep-outs,
                                                pins, ties; ABC's buffers removed
scan       build/LEVEL/scan/scan.odb            scan flops, test enables on scan_en
grid       build/LEVEL/pdn/pdn.odb              power grid, checked with check_power_grid
global     build/LEVEL/place/global.odb         port buffers, pins placed again,
                                                timing-driven global placement
detail     build/LEVEL/place/detail.odb         diodes at the macros' edges,
                                                repair_design, detailed placement
stitch     build/fss_head/stitch/stitch.odb     scan chains, lockup latch, scan port
                                                buffers
cts        build/fss_head/cts/tree.odb,         clock trees and link root delay, then
           cts.odb                              timing and hold repair
groute     build/fss_head/route/global.odb      global routes, repair, antenna diodes
droute     build/fss_head/route/detail.odb      fill cells, detailed routes
electrical build/fss_top/electrical/            stronger drivers over 90% of their
           electrical.odb                       capacitance limit, at the top only
final      build/fss_head/final/final.odb       final database, final.gds, final.def,
                                                final.v
abstract   build/fss_head/abstract/             fss_head.lef, fss_head_slow.lib,
                                                fss_head_typ.lib, fss_head_fast.lib
========== ==================================== ========================================

Each stage from global placement onwards writes STAGE.setup.rpt (the 20 worst paths of every path
group at the slow corner), STAGE.hold.rpt (the same for hold at every corner),
STAGE.electrical.rpt, STAGE.summary (WNS, TNS, hold WNS, cells, areas,
utilisation) and STAGE.png beside its database. A database is written under a
temporary name and renamed when the stage ends, so a failed stage leaves none.

A stage is rerun only when the content of its inputs changes. Its stamp
(inputs.sha, or global.sha and detail.sha in place/) lists the SHA-256 of every
file it reads, kit views included, the stamp of the stage before it and the
settings, and is rewritten only when that list differs from the last run.
Touching a file therefore reruns nothing.

Constraints
-----------

Each level has one SDC per mode, constraints/LEVEL.MODE.sdc. A mode file holds
what defines the mode (case analysis and the clock that each interface is timed
against) and sources the level's shared parts: LEVEL.clocks.sdc for the clocks,
their uncertainty and the derates, LEVEL.ports.sdc for drive, load, budgets and
asynchronous inputs, and, at the top, fss_top.crossings.sdc for the functional
modes' clock crossings. The flow reads the main mode, func_hi, and stops on any
OpenSTA warning from the SDC, so a constraint that matches nothing fails the
stage.

Every clock is created on its port with the specification's period, and no
clock is generated. Setup uncertainty is 3% of the period and hold uncertainty
50 ps. Cells and nets are derated by 5% early and late.

========== ===================================================================
mode       case analysis
========== ===================================================================
func_hi    test_mode and scan_en 0; GCLK of the lclk gate of the mux held 0
func_lo    test_mode and scan_en 0; GCLK of the clk_hi gate of the mux held 0
scan_shift test_mode and scan_en 1
========== ===================================================================

The gates are found by their wrapper's instance names (``*u_gate_lo``,
``*u_gate_hi``), so each level stops exactly its own glitch-free mux.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers (at_mean_arrival),
which is the clock edge itself until the tree is built. The repair sessions
after the tree source each SDC again with ``::clock_tree_built`` set.

=================================== ========== ==========================================
ports                               clock      input and output delay (max)
=================================== ========== ==========================================
top tin_*                           mclk       4.5 ns
top lnkN_*                          lclk       6.4 ns
head ring inputs                    core clock 5.4 ns
head ring outputs                   core clock 5.7 ns
head lnk_*                          lclk       6.1 ns
head hsel                           lclk       2.4 ns
head head_id                        core clock 40% of the period
head scan_in, scan_out              scan_clk   40% of the period, scan_shift only
top scan_in, scan_out               scan_clk   40% of the period, scan_shift only
data ports in scan_shift            scan_clk   16.0 ns
=================================== ========== ==========================================

The head's ring budget follows from the specification, section Head port
budgets, and the clock window (design review, R13): the clk_hi cycle less its
setup uncertainty leaves 6.93 ns. A ring path between a head and the top
shares almost no clock path, so with every sink between 4.1 and 4.5 ns and 5%
OCV on the whole latency, a late launch (4.5 x 1.05 = 4.73 ns) against an
early capture (4.1 x 0.95 = 3.90 ns) costs 0.83 ns, which neither level's own
timing sees. Of the 6.10 ns left an output keeps 1.2 ns inside the head for
its register's clock-to-output and its wire to the pin, so the ring outputs
carry 5.7 ns, and the top has 4.9 ns for the wire across the ring channel, its
repeaters and the setup of its register. An input keeps 1.5 ns and carries
5.4 ns, because a minimum input delay of 0 ns puts delay cells between the pin
and its register to meet hold at fast with the 0.1 ns repair margin, and those
cells cost about 0.7 ns at slow, where the register's setup takes 0.33 ns more.
With 5.7 ns on the inputs too, the head's post-route repair ended at -0.273 ns
(TNS -14.5 ns) on the ring inputs (run fss_head_route_5a), each path holding
two sg13g2_dlygate4sd2_1 and two buffers between pin and register. The top then
has 4.6 ns for an input's path. The farthest ring route (u_head0's pins to the
middle of the strip, about 2.6 mm) is buffered at placement (Placement). Up to
run fss_head_route_4 both directions carried 5.4 ns. The link ports lose 0.3 ns of
the block's 6.4 ns to the port channel buffers. Minimum delays are 0. Every
input is driven by sg13g2_buf_4 and every output loaded with 20 fF. The head's
budgets stand as [[timing.port]] entries in signoff/fss_head.toml.

The hsel input is registered on lclk at the top and enters the head's core
mux twice: the lclk leg and the head_on register take it as a synchronous
lclk signal, and the clk_hi leg's synchroniser takes it under the 7.0 ns
crossing bound. That bound counts from the link clock's mean arrival, about
3.4 ns after the edge at the slow corner, so the port's 2.4 ns leaves the head
about 1.2 ns to its synchroniser. The top's register and wire must arrive
within 2.4 ns of the mean lclk arrival at the heads.

The scan ports of both levels are timed against scan_clk in scan_shift and are
not budgeted in func_hi and func_lo. Once the chains are stitched, scan_in
reaches a scan flop's SCD and scan_out leaves one, and the Liberty's SCD checks
hold whatever scan_en is. A budget against the core clock in a functional mode
failed at the top, whose core clock arrives about 4.3 ns after clk_hi at the
slow corner: a 40% budget on top of that exceeds the 7.0 ns bound on every path
from a scan_in into a register of another clock (setup -4.2 ns after the first
tree, run fss_top_cts_1). scan_en is held low in both functional modes, so no
scan flop selects SCD and no receiver samples scan_out, and both levels bound
these ports like their asynchronous pins. At the head this also removes a hold
check of -0.031 ns from scan_in[0] to a link FIFO register's SCD in func_lo
(run fss_head_route_2).

Exceptions
~~~~~~~~~~

Every exception bounds a crossing. None is a false path on setup or a
multicycle path.

============================================ ======================================================
exception                                    reason
============================================ ======================================================
7.0 ns from rst_n, mrst_n, lrst_n, rate_lo,  asynchronous pins, each into its own synchroniser
head_en (top), rst_n, lrst_n, quiesce (head)
7.0 ns between clk_hi and lclk               link FIFO, restart flag, sequencer and idle
                                             synchronisers and each mux handshake
7.0 ns between mclk and the core clock       tile input FIFO pointers, words, clear request and
                                             acknowledge
7.0 ns from scan_clk to clk_hi and lclk,     the mux selects, which come from the sequencer or hsel,
scan_shift only                              still enter the synchronisers on the raw clocks
7.0 ns from scan_in and to scan_out,         scan_en is low, so scan_in reaches only SCD pins that
func_hi and func_lo                          are not selected and scan_out is not sampled
============================================ ======================================================

Each bound is a set_max_delay with -ignore_clock_latency and a set_false_path
-hold on the same paths. 7.0 ns is the longest bound that the limits allow and
is shorter than the fastest period.

Head views
~~~~~~~~~~

The head's Liberty is written from constraints/fss_head.views.sdc, which holds
the three clocks alone: no drive (write_timing_model would count it into every
arc), no derates and no uncertainty, which the top applies itself, and no case
analysis, so that the views carry the arcs of every mode. The top then stops at
the head pins each clock that its mode does not run: scan_clk in func_hi,
scan_clk and clk_hi in func_lo, clk_hi and lclk in scan_shift. In func_hi the
ring pins also keep their lclk arcs, which the clk_hi and lclk bound covers.
Each view is written in a session with its corner alone. A view of one mode
alone can be written from that mode's SDC with ``::port_driver`` set to an empty
string, which leaves the driving cell out.

write_abstract_lef gives the pins no antenna figures. flow/lib/abstract.tcl adds
to every input pin of the LEF its gate area (the sum of the kit's
ANTENNAGATEAREA over the cell pins on the port's net) and its diode area (the
port net's sg13g2_antennanp cells, 2.0154 um2 each: the one beside the pin and
one beside each cell input on the net), and fails unless every input pin got
them.

Synthesis
---------

flow/synth.tcl reads the design's file list from its JSON with read_slang, the
kit's cells and memories as black boxes, and at the top the head as a black box.
Clock gates are extracted after fine-grained mapping with
``clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4``, so that
four or more flip-flop bits on one enable share a gate. The scan stage moves
every SCE from its tie to scan_en. Registers are named after their outputs
(``rename -wire``) before dfflibmap. At the top the transform (dct) and the
run-level coder (rl_coder) are kept as modules through mapping and flattened
afterwards, which was 0.5 ns faster than flat mapping (run record fss_top_synth_1). ABC maps for delay at the clk_hi period, and
its buffers are removed at the floorplan. Synthesis uses no tri-state, delay,
fill or pad cell.

The counts of each level's first synthesis are below, with those of the RTL
of the runs recorded in runs/ (the head's RTL had grown by then).

================ ======= ============== ========= =========== ============ =========
level            cells   of them        registers clock gates cell area    planned
                         buffers, ties                        um2          cells
================ ======= ============== ========= =========== ============ =========
head, first      8,881   668            2,199     117         170,335      17,000
head, runs/      9,676   722            2,557     121         192,025      17,000
top, first       29,973  2,365          7,023     157         560,078      15,000
top, runs/       27,598  2,209          7,207     161         545,288      15,000
================ ======= ============== ========= =========== ============ =========

Floorplan sizes against the cell counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was sized for 24 um2 a cell at 52% utilisation. The cells come out
smaller than that (19.8 um2 in both levels), and the counts
miss the estimate in opposite directions. Utilisation is counted over the cells
and memories of every level: cells and memories over the core, each head counted
by its own cells and memory.

===== ============================ ============== ===============================================
level cell area after scan and     utilisation in holds
      detailed placement, um2      the outline
===== ============================ ============== ===============================================
head  250,540                      0.36           no: 52% would need about 0.66 mm2 of core, not
                                                  0.96
top   746,720                      0.46           overall yes, but the coder channel is full and
                                                  its logic spills into the ring channel and
                                                  the west end of row B
===== ============================ ============== ===============================================

The head's outline is therefore about 45% larger than its cells need, while
the top's logic is 1.5 times the estimate, most of it in the coder channel (the
transform alone has about 158,000 um2 of cells). The bands of the floorplan are
kept until the RTL is frozen, when the outline is set from the counts of both
levels. Until then the floorplan check accepts a utilisation of 0.30 to 0.65 in
the head and 0.40 to 0.65 at the top.

Head floorplan
--------------

The die is 1,300 by 630 um, and the rows lie 5 um inside it (core from
(5.28, 7.56) to (1294.56, 623.70) on the row grid). Until RTL freeze the head
stood at 1,300 by 760 um, where its cells filled 36% of the core and three
quarters of the routed head were empty (run fss_head_route_4). At 630 um the
four heads fit the 1,350 um die with the ring and coder channels at the widths
that their wires need (Top floorplan).

============================= ================================================================
object                        place
============================= ================================================================
replay buffer                 south-west corner of the core, MX, so that its pins face north to
                              link_tx; keep-out 20 um to the north and east
link pins, lrst_n             south edge, east of the replay buffer (829 um onwards)
clk_hi, lclk, scan_clk        north edge at x = 645.12, 650.40 and 655.20 um, Metal2, so that
                              the mux, the scan muxes and the tree's root stand at the middle
ring and control pins         north edge, where the ring channel of the top lies
============================= ================================================================

The pins are placed once at the floorplan and again after a first global
placement, within their edges, so that each lands near its logic.

Top floorplan
-------------

The die is 5,400 by 1,350 um (7.29 mm2, 4:1) and the core 30 um inside it,
(30.24, 30.24) to (5369.76, 1319.22) on the row grid. The bands run from
south to north.

=============== ========= ================ ==================================================
band            height um y, um            contents
=============== ========= ================ ==================================================
port channel    20        30 to 50         link port buffers
heads           630       50 to 680        u_head0 to u_head3 at x = 58, 1386, 2714, 4042,
                                           R0, 28 um apart
ring channel    230       680 to 910       queues, arbiters, port and return registers, top
                                           mux, mode sequencer, trunks, the core H-tree
SRAM row B      119       910 to 1029      from the east end: hash bank 3 (MX, pins north),
                                           payload banks 3 and 2, the descriptor bank,
                                           payload banks 1 and 0 (R0, pins south), 150 um
                                           apart; the west end is open from x = 30 to 281
coder channel   172       1029 to 1201     tile input, hash control, coder, ring writer
SRAM row A      119       1201 to 1320     tile buffer banks 0 to 3 from the west, hash banks
                                           0 to 2 from the east, 40 um apart, R0 (pins
                                           south); the 400 um between them for the tile input
=============== ========= ================ ==================================================

The outline follows from the area at RTL freeze: 3.58 mm2 of cells and SRAMs
after scan and the trees at the starting utilisation of 52% gives a core of
6.89 mm2, and a 4:1 strip with the core 30 um inside is 5,400 by 1,350 um.
The first full pass used 5,400 by 1,480 um, because the heads were 760 um tall.
The floorplan check holds the die to 5,400 by 1,350 um, at most 7,300,000 um2
and an aspect between 3.95 and 4.05, and the head to 1,300 by 630 um.

The first placement used a ring channel of 150 um, a coder channel of 122 um
and 40 um gaps in row B, on the plan's 24 um2 a cell. The top came out at
39,000 placed cells, and about 850 nets cross every north-south cut through
the middle of the strip. Its global route overflowed by 17,708 (run
fss_top_cts_1), in the ring channel below row B, in row B's gaps and in the
coder channel. With the channels at 230 and 170 um and five gaps of 150 um,
the same netlist routes globally with no overflow (run fss_top_route_1).

Memories are found by their owner's instance name and master (u_ring_arb,
u_hash_ctl, u_coder.u_tile_buf) and placed in bank order. Keep-outs are hard
placement blockages: 14 um east and west of every memory and head (the 28 um
between heads is closed), 10 um on a memory's north or south side that faces
a channel, 10 um north and 4 um south of each head, none on a side at the core
edge. The rows under the macros are cut.

============ ===================================================================
edge         pins
============ ===================================================================
north        tin_*, mclk, mrst_n, over the gap in row A
south        lnkN_* under the link pins of u_headN; lclk and lrst_n at x = 2690
west         clk_hi, scan_clk, rst_n, rate_lo, head_en, test_mode, scan_en,
             scan_in, scan_out, at the height of the ring channel
============ ===================================================================

Power grid
----------

In the head, Metal1 rails (0.44 um) join Metal4 straps (1.8 um, pitch 50 um),
which join Metal5 straps (2.2 um, pitch 20 um) running east and west over the
whole block, the replay buffer included. The Metal5 straps are the head's supply
pins. A macro grid on the replay buffer holds only the connection from its
Metal4 pins (VDD!, VDDARRAY! and VSS!) to the Metal5 straps that cross it. At a
pitch of 20 um about six straps of each net cross the memory's 119 um.

At the top, Metal1 rails join TopMetal1 straps (2.2 um, pitch 75.6 um) running
north and south by via stacks, and the TopMetal1 straps are the top's supply
pins. Each memory has a macro grid of Metal5 straps (2.2 um, pitch 20 um)
running east and west over it, down to its Metal4 pins and up to TopMetal1, so
that Metal5 in the channels stays free for signals. Each head has a macro grid
that joins its Metal5 pins to the TopMetal1 straps that cross it. TopMetal2 is
not used.

The grid stage fails unless check_power_grid finds every shape of VDD and VSS
connected; after detailed placement the same check includes every cell.
Static drop is not analysed yet.

Scan
----

The scan stage runs scan_replace before the grid is built, with the registers
inside each glitch-free mux held by dont_touch so that they stay unscanned, and
moves the test enable of every scan flop and clock gate onto scan_en. The
global and detailed placement stages release the case analysis on scan_en
while they buffer, since repair leaves constant nets alone, and so give scan_en
its tree.

The head's chains are stitched after detailed placement by
flow/lib/scan_stitch.tcl (execute_dft_plan adds no lockup latch and mixes
clocks). Each scan flop is given the root that its clock pin traces back to
through clock gates and buffers, the core root behind u_core_scan or the link
root behind u_link_scan. The flops of each root are ordered in a serpentine of
40 um bands from south to north. Chain 1 takes every link flop and then the
south of the core, chain 0 the rest of the core, so each chain crosses roots at
most once. Where it does, a sg13g2_dllrq_1 with RESET_B tied high and GATE_N on
the link flop's clock holds the bit for half a cycle. A chain whose last flop
is a synchroniser's first stage (``*.meta``) has it swapped with the flop before.
Each scan port gets a sg13g2_buf_1, and the tie that drove scan_out is removed.

===== ========================================== =========================
chain from                                       length
===== ========================================== =========================
0     scan_in[0], core flops                     1,273 flops
1     scan_in[1], link flops, lockup, core flops 1,274 flops and the latch
===== ========================================== =========================

The top stitches twelve chains of one length at its ports by
flow/fss_top/stitch.tcl. The total of the top's scan flops and the heads'
chains (build/fss_head/stitch/chains.rpt) is divided by twelve. Each head chain
gets a segment of top flops behind it. scan_in[2k+i] reaches u_headk's
scan_in[i] directly, as in the RTL, and the head's scan_out[i] enters the top
segment through a sg13g2_dllrq_1 that is open while the segment's clock is low.
The segment's last flop drives scan_out[2k+i] through a buffer. With the
segment in front of the head, as first built, the head's scan_in was driven by
a top register in functional mode, where the RTL has the port, so sign-off's
equivalence checks failed on the eight head inputs. Ports 8 to 11 carry the
top's own chains. The
core root's flops are ordered in north-south columns of 100 um from west to
east and cut in that order into the pieces of head 0, own chain 8, head 1 and
so on, so that each segment lies north of its head. The 427 mclk flops and the
38 sequencer flops join the own chain nearest to them, each behind a lockup
latch. On the RTL of the last top placement every chain held 1,448 or 1,449
flops with 10 lockup latches. A lockup latch shares the launching flop's clock
net and stands beside that flop, so that the tree builder clocks it from the
launching flop's own branch; its output runs to the capturing flop, on a shift
path of half a scan_clk period. Placed midway between the two flops, as up to
run fss_top_route_13, the latch behind the mclk flops stood 680 um west of its
mclk branch, on a leaf wire that routing made 0.1 ns slower than its estimate
(runs/fss_top_route_14.rst).

Placement
---------

Global placement runs once without timing to place the pins again, then timing
driven with the main mode at every corner loaded. The head also runs it
routability driven. At the top the routability estimate reported two thirds of
its tiles overflowed, most likely over the heads, whose abstracts block Metal1
to Metal5, and detailed placement then left two registers of the transform
without a site, so the top runs it without (run record fss_top_place_1). Detailed placement follows
repair_design and must pass check_placement. It may move a cell 200 by 100 um
in the head and 1,200 by 400 um at the top, where the registers at the memory
pins need that reach to leave the crowded coder channel.

The placement density is 0.55 in the head and 0.42 at the top. The top's
standard cells cover about 0.88 mm2 against 2.15 mm2 of its ring and coder
channels, so at 0.55 they filled the west 70% of the strip and left the east
end empty (run fss_top_cts_2). Global routing then ran out of horizontal tracks
in the filled part and sent long clock nets round by 4 to 6 mm, because those
nets are routed after the short ones. At 0.42 the cells fill the whole strip.

At the top, repair_design at detailed placement also buffers every net longer
than 800 um. The ring buses run up to 2.6 mm, and left to a register they
reached 477 fF and 3.3 ns of slew at slow after routing, against 300 fF and
2.5 ns (run fss_top_route_3). At slow a signal wire has about 2.4 ohm and
0.19 fF a micron (Wire parasitics), so 800 um is 1.9 kohm and 150 fF: an
sg13g2_buf_4 drives it with about 0.7 ns of slew, and a 2.6 mm bus takes three
repeaters, about 1.2 ns in all, inside the top's 4.9 ns of the ring budget.

Checks
------

``ci-flow`` fails on any OpenSTA warning from the SDC, on an endpoint that
check_setup reports unconstrained and that no set_max_delay times (until the
chains are stitched, open scan inputs and scan outputs aside), on a macro that is not fixed,
lies outside the core, is off the manufacturing grid, overlaps another or is
named by check_placement, and on a supply shape or pin that check_power_grid
finds unconnected. ``ci-flow-fault`` plants one fault for each in a build copy
(a constraint on a missing port, a mode without its port budgets, the replay
buffer half outside the core, the grid without the replay buffer's connection)
and fails unless each stops its session with its own message.

flow/check_floorplan.tcl holds a placed database and its level's settings to
the targets of the specification, section Floorplan and section Test, and
prints one line for each.

================= ===============================================================================
check             fails when
================= ===============================================================================
utilisation       the utilisation lies outside the level's band
keep-outs         a macro side away from the core edge has no blockage 2 um deep, or, on a
                  detailed placement, a cell lies in one
pin sides         a port is off the edge that the specification gives it, the head's link pins
                  lie under its memory, a tile input pin lies over row A, a link pin is not
                  under its head, or lclk is more than 2% of the width from the middle
macro orientation a memory's pins face another side than the floorplan gives or than the cells
                  they drive, or a head is not R0
scan              a register outside the muxes is not a scan flop, one inside is, a test enable
                  is not driven from scan_en through buffers, or a chain is partly stitched
routing layers    the signal layers in the settings reach beyond Metal1 to Metal5 or stop
                  below Metal5, a signal pin or wire lies above Metal5, or TopMetal2 is used
================= ===============================================================================

``check-floorplan-fault`` plants one fault for each check in a copy under
build/flow-scratch/fault (a ring pin on the south edge, the replay buffer
turned, the keep-outs removed, a scan flop's test enable cut, TopMetal1 in the
signal layers, a band that the head cannot meet) and fails unless the clean
database passes and every fault fails its own check.

Clock latency budget
--------------------

Every sink of a clock must arrive within 5.1 ns of its port and within 0.6 ns
of every other sink of that clock, across the top and all four heads, at slow
and at fast. At the tree stage, on estimated wires, every clock's sinks, SRAM
clocks included, are held within 0.4 ns and under about 4.5 ns, because routing
widened the top's spread by about 0.2 ns in release 1.0. The segment figures
below are the flow's own at slow, read on the tree stage's estimates (a clk_hi
path to a core register and the H to the heads) and from the head's extracted
views.

====================================== ========== ========== ==========================
segment                                distance   at slow    cells and wire
====================================== ========== ========== ==========================
clk_hi or scan_clk pin to the hub in   2.67 mm    0.80 ns    8 sg13g2_inv_16, one every
the middle of the ring channel                               333 um, 0.09 ns a stage
lclk pin to the hub, through the gap   0.65 mm    0.30 ns    2 sg13g2_inv_16 at the
between u_head1 and u_head2                                  gap's two ends
hub to each head's clock pin           up to      0.57 ns    H of 8 sg13g2_inv_16, the
                                       2.0 mm                branches of a level alike
head pin to the head's registers       up to      2.30 to    port buffer, mux, H-tree,
                                       1.3 mm     2.46 ns    local trees, balance
hub to the top's mux, stub             50 um      0.11 to    2 to 4 inverters, set by
                                                  0.26 ns    the latency below
top mux, OR gate and scan mux                     0.51 ns    lgcp, or2 and mux2 at the
                                                             kit's smallest sizes
core root to a tap                     up to      1.79 ns    11 sg13g2_buf_16, 0.145 to
                                       2.7 mm                0.165 ns a stage
tap to a register                      up to      0.71 ns    level buffer, gate clone,
                                       200 um                sg13g2_buf_16, leaf
====================================== ========== ========== ==========================

The top's registers then arrive about 4.0 ns after clk_hi at slow, and the
heads' about 3.7 to 3.8 ns, so the stub to the top's mux carries only the
difference, in pairs of inverters. The heads need no delay of their own, and no
delay cell stands in front of any glitch-free mux. lclk's registers arrive
about 0.5 ns earlier than clk_hi's, since its trunk is short, and scan_clk's
about 0.35 ns earlier, since it enters below the muxes' gates.

Head clock tree
---------------

The seven root cells from the RTL (the mux's two gates and OR gate, the link
root's gate and OR gate, and both scan muxes) stand at the middle of the north
edge beside the clock pins and are fixed before the tree is built, each scan
mux beside its OR gate. The core root then feeds an H-tree (flow/lib/htree.tcl):
a root sg13g2_buf_16 beside the scan mux, two buffers at the quarter points of
the core and four taps at the eighths, at half the head's height, so that the
branches of a level have equal lengths. Each tap drives the clock gates in its
quarter itself and its free registers through one more sg13g2_buf_16, which
stands for the gate's delay. clock_tree_synthesis then grows a local tree below
every tap net, the link root and every clock gate (-clk_nets), with sg13g2_buf_4,
_8 and _16, leaf clusters of 8 sinks at most within 60 um (the kit's fanout
limit of 8 binds clock nets too) and a buffer every 400 um at most. The port
nets are left out of the tree. Built by the tree builder on the whole clock,
as up to run fss_head_route_4, the tree strung ten buffers on lclk ahead of the
mux to balance the two roots and reached the core registers 3.5 ns after the
pins at slow.

Every net from the clock ports to the register pins is typed as a clock net
(mark_clock_nets), since the nets that the scripts and repair create are
signal nets, and clock nets are routed on Metal3 to Metal5 and estimated with
those layers' mean resistance (Wire parasitics).

The tree builder does not balance the gated branches of a tap against its free
ones. flow/lib/balance.tcl lifts every leaf net of either root (a net that
drives register clock pins only) whose registers' mean lies more than 0.1 ns
before the latest register of both roots at slow. A leaf gets, a round, the
largest delay cell whose estimated delay fits its gap, followed by an
sg13g2_buf_4 that drives the registers, since a delay cell on the registers' net
breaks the clock-pin slew limit. Lifted only to the 90th percentile, as up to
release 1.0, the link root's replay-read registers (u_link_tx.ram_rdata, three
buffers below their clock gate) stood 0.25 ns after the rest, and lclk and
scan_clk spread over 0.362 ns at the tree stage (0.386 ns extracted). Lifted to
the latest, lclk spreads over 0.196 ns in func_lo and scan_clk over 0.230 ns in
scan_shift at the tree stage, for 1,150 balance cells against 370 (make
tree-table). In the head, SRAM clocks count as registers, and one whose net also drives clock gates first
gets an sg13g2_buf_4 of its own: left on such a net, the replay SRAM's clock
arrived 0.33 ns before the earliest link register, and lclk's skew in the head
was 0.705 ns at slow (run fss_head_route_5a). The top's thirteen SRAM clocks
are left where the tree builder puts them, before the registers: lifted to the
registers, the tile buffer's inputs missed their hold time of 0.99 ns at slow
by 0.95 ns at global route (run fss_top_cts_2).
The link root is then delayed towards the core's mean latency, as the
specification's clock structure asks: flow/lib/roots.tcl measures the mean
latency of the registers behind each root at every corner, and inserts delay
cells (sg13g2_dlygate4sd3_1, _sd2_1, _sd1_1, then sg13g2_buf_2) one at a time
after u_link_scan, keeping each only while it lowers the larger of the two
differences at the slow and the fast corner, measured in func_lo. The means
before and after are written to build/fss_head/cts/latency.rpt.

With the port nets out of the tree, the glitch-free mux's registers on raw
lclk run about 2 ns ahead of the tree, and those that take hsel are port
registers that sign-off holds to within 0.5 ns of the clock's mean. They get
delay cells on their own clock pins, the gate staying on the raw clock, while
each cell brings their mean closer to the mean of lclk's other registers at
slow. clk_hi's mux registers take hsel under the crossing bound and are left
on the raw clock.

Every data input of the head except the clock pins gets an sg13g2_antennanp
beside its pin and one beside each cell input that it drives (the port's input
buffer), and the head's abstract carries each input's gate and diode area
(Head views), because the top's router and sign-off otherwise see no gate
behind a hardened block's pin. The diode beside the gate is the one that
counts: a diode protects a gate only from the metal layer that joins the two,
and the router may join the pin's own diode only from a layer above the one
that joins the pin to the gate (section Antenna rules with the macros'
layouts).

The tree is written to build/fss_head/cts/tree.odb. Three sessions of
flow/lib/clock_repair.tcl then read it in turn, func_lo, scan_shift and last
the main mode, each sourcing its mode's SDC with ``::clock_tree_built`` set, so
that the port budgets count from the tree, and each repairs setup, then hold
with a margin of 0.1 ns, at every corner. One session holds one set of
constraints, so repair in one mode alone left hold misses of up to 0.47 ns in
scan_shift (run record fss_head_route_1).

Up to run fss_head_route_2, flow/lib/roots.tcl collected the latencies with
``dict lappend`` on a two-level key, which kept only the last register of each
root and corner, so the link root was trimmed against two single registers.
The latencies are now keyed by root and corner together and the trim uses the
means.

Head routing
------------

Global routing uses the kit's tracks (0.48 um in x, 0.42 um in y on Metal1 to
Metal5, made at the floorplan), signal layers Metal2 to Metal5 and an
adjustment of 0.3 on every layer (route_adjustments in the level's settings).
flow/lib/global_route.tcl routes and repairs one mode a session, func_lo,
scan_shift and then the main mode, each on a new global route, as the tree
stage does. repair_design runs with slew and capacitance margins of 30% and
with the case analysis on scan_en lifted, since scan_en is constant in every
mode and its tree would otherwise be left alone. Setup is repaired with a
margin (0.1 ns in the head, 0.3 ns at the top) and hold with 0.15 ns at the
top and 0.1 ns in the head. The head's hold repair also leaves out the coarsest
delay cell (sg13g2_dlygate4sd3_1, 0.24 ns at fast and 0.65 ns at slow). With
0.15 ns and that cell, func_lo and scan_shift each put one on the same ring
input, and two stood on a 5.4 ns input, so func_hi missed setup by 0.48 ns at
sign-off (run fss_head_route_3) while func_lo's hold there was 0.36 ns over.
The head holds the hold buffers of earlier modes with dont_touch through setup
repair (route_hold_buffers_held), the top does not; the final stage releases
them and ties every cell to the supplies. In run fss_head_route_2, which
repaired hold only in func_hi after routing, scan_shift kept hold misses of
0.059 ns. Antenna repair follows in the main mode (sg13g2_antennanp, up to
five rounds, with a ratio margin of 50%, since at 10% two nets were left at
ratios of 206 and 208, and at 30% one at 208.5). Fill cells (sg13g2_fill_8 down to _1, no decap cells) are placed
before detailed routing. The routed database is written before extraction,
and the stage's summary reads each corner's extraction (Wire parasitics).

The final stage writes final.odb, final.def and final.v, and streams
final.gds with KLayout from run-time copies of the kit's sg13g2.lyt, sg13g2.lyp
and sg13g2.map in build/fss_head/final, with the kit's cell and memory GDS for
every master. A master without a layout stops the stage.

The head's abstract is written from final.odb, with the clocks propagated
through the built tree and the corner's parasitics read back as SPEF, in one
session a corner.

Top clock tree
--------------

The top's clock structure is built by script, not by the tree builder, so
that every sink of a clock reaches the same depth by the same cells. It
replaced the structure of release 1.0 (runs fss_top_route_3 to _8), in which
the tree builder's local trees below the synthesised clock gates (20 to 110
registers spread along the strip, up to 1.6 mm across) were balanced by
lifting early leaves with delay cells (2,549 of them), the SRAM clocks were
left early, and the heads were reached from a spine along the ring channel
with up to 2.1 ns of delay cells in front of u_head0. That top spread clk_hi
over 2.018 ns at slow and reached its last register 5.431 ns after the port.

flow/fss_top/clock.tcl builds the core root's tree (flow/fss_top/tree.tcl).
The top's mux, its scan mux, the sequencer's root and its scan mux are fixed
at the middle of the ring channel, each scan mux beside its OR gate. Every
buffer on the core root's tree is taken out and its sinks disconnected. A root
sg13g2_buf_16 beside the scan mux feeds a split halfway along the path from
the ring channel's middle through the gap in SRAM row B nearest the middle to
the coder channel's middle, and the split drives two H-trees of equal levels:
one along the middle of the ring channel and one along the middle of the coder
channel, each of four levels to sixteen taps 334 um apart, with a repeater
every 400 um or less and the same count on every branch of a level. Every sink
goes to its nearest tap. Below a tap the depth is fixed:

* one level of sg13g2_buf_16, each for at most eight units;
* a unit is a clone of a synthesised clock gate (sg13g2_slgcp_1, its GATE and
  SCE on the original's nets) for the gate's registers in that region, or a
  free pair, the same cell with GATE and SCE tied high, for the region's free
  registers;
* every unit drives a single sg13g2_buf_16 beside it, and that buffer drives at
  most eight leaves, each an sg13g2_buf_4 for at most eight registers within
  60 um;
* an SRAM clock has a free pair of its own and no leaf, which sets it about one
  leaf stage ahead of the registers.

The 143 clock gates of the top's netlist become 526 clones, and the originals
are removed. A trim then lifts the leaves that lie more than 0.05 ns before
the 99th percentile of the core's leaves at slow by one sg13g2_buf_1 or _buf_2
(about 0.1 ns) ahead of the leaf buffer, and an SRAM clock more than 0.05 ns
before its target, 0.15 ns ahead of the earliest register, by the same cells.
Before the trim the core's leaves spread from 3.587 to 3.744 ns (3.601 to
3.710 ns between the 1st and 99th percentiles) after lclk in func_lo, with no
trunk yet, and after it from 3.632 to 3.744 ns, with 547 cells. The SRAM
clocks came out 0.125 to 0.153 ns ahead of the core's registers.

The sequencer's and mclk's roots keep the tree builder's trees, with leaves of
8 within 60 um, and flow/lib/balance.tcl lifts their early leaves to the
latest register within 0.05 ns: the sequencer's registers spread over 0.45 ns
and mclk's over 0.43 ns before it. The balance lifts only nets that drive
registers alone, since a cell on a net that also drives a buffer or a clock
gate would delay the deeper branch too; the tree builder can hang a register
on such a net, where it keeps the branch point's early arrival. So first
every register on such a net below either root gets an sg13g2_buf_4 of its
own at its registers' centre (split_mixed_leaves, flow/fss_top/leaves.tcl),
and becomes a leaf like any other (on fss_top_route_20 one net, with one
register of the sequencer). At the top the balance and the trim read
every register by the clock's rising edge at its pin (flow/lib/arrival.tcl),
as make clock-report judges it; the sign-off command's clock_arrival helper,
which the head's balance reads, takes a register at its active edge, the
falling one at a lockup latch's GATE_N. Where the balance runs (func_lo, before
the trunk stage's drive buffer) mclk's slow edge reached the mclk latch's
falling edge 0.152 ns before its rising one, so balanced by the falling edge
the latch stood after every mclk flip-flop by its rising edge (run
fss_top_route_13).

flow/fss_top/trunk.tcl then builds the distribution from the pins, reading the
clocks alone (constraints/fss_top.clocks.sdc) so that each clock reaches every
head and every leg of every mux. clk_hi and scan_clk run from the west edge
along the ring channel, and lclk from the south edge north through the gap
between u_head1 and u_head2, to a hub at the middle of the ring channel, each
clock at its own height. From the hub an H of paired sg13g2_inv_16 reaches the
four heads' clock pins at the middles of their north edges: a branch point
between each pair of heads, a leaf above each pin, every branch of a level of
the same length and cells, and an even count of inverters from the pin to
every head. A pair of inverters, whose rise and fall delays agree to a few
picoseconds, distorts the clock's duty cycle far less than two buffers: the
heads' clk_hi pins see a falling edge 0.012 ns before the rising one's
latency at slow. The trunks, the H and the core H-trees carry no non-default
rule; the level's clock layers hold them on Metal4 and Metal5 (below). Under
a rule of double width and spacing on those layers (clock_double, runs
fss_top_route_9 to _11) the router did not read back its own clean wiring: a
pass over fss_top_route_11's routed database with nothing changed found 297
violations, 293 of them Metal5 same-net spacing at the rule's wrong-way jogs,
all on the 162 ruled nets, and over the first post-route repair's output 118
Metal5 spacing and 118 Metal5 minimum-area violations (lone Via4 landings);
the second repair session's router then left those nets open (DRT-0206). Nets
without the rule read back with no violation (record fss_top_route_11, 'The
cause').

Stubs from each hub feed the roots' legs: clk_hi the top mux's clk_hi gate and
its registers, lclk its lclk gate and the sequencer's root, scan_clk both scan
muxes, and a longer run through the row B gap to the mclk root's scan mux on
the north edge. Each stub starts as a pair of inverters and takes pairs of
sg13g2_inv_16 or sg13g2_inv_4, whose delays are measured once (0.078 and
0.087 ns at slow, 0.041 and 0.040 ns at fast), in the mix that brings the mean
of the top's registers below it nearest the heads' mean at both corners. The
heads' mean is the arrival at their pins plus the mean latency from the head's
views (build/fss_head/abstract/latency_CORNER.rpt). Delay cells in front of a
stub would stand in front of a glitch-free mux, so the sequencer's registers,
which lie about 0.9 ns below the core's below their scan mux, take their
delay cells after it, and scan_clk's branch to the mclk root takes delay cells
behind its last inverter, to bring mclk's registers to scan_clk's band in
scan_shift. Both use the mix of sg13g2_dlygate4sd3_1, _sd1_1 and sg13g2_buf_2
whose measured delays leave the smallest residual at slow and fast. The stubs'
gaps before and after are written to build/fss_top/cts/trunk.rpt.

make tree-table writes each clock's band by unit and tap, the SRAM clocks,
the insertion, the clock cells by kind and the duty cycle at the top's mux and
the heads' pins, for every mode at slow and fast, on the tree stage's
estimates (build/reports/tree). The structure is judged there before routing.

The top's clock nets that clock no register themselves (the global router's
clock nets: trunks, the H to the heads, the core H-trees and the levels down
to the leaf buffers' inputs) run on Metal4 and Metal5; leaf nets take the
signal layers, Metal2 to Metal5. The router holds a net to the clock layers by
that test alone, and the clock_double rule held no layer: with the clock
layers at Metal2 to Metal5 the ruled nets ran 47,003 um on Metal3 and 927 um on
Metal4 and Metal5 (run fss_top_route_9). Routed globally from
fss_top_route_10's tree stage in func_lo with Metal4 and Metal5, the router had
no overflow, the ruled nets' guides lay 48,708 um on Metal5 and 9,173 um on
Metal4, and setup read +0.16 ns and hold -0.18 ns before repair, against +0.11
and -0.21 ns with Metal2 to Metal5. Release 1.0's tree had needed Metal2: its
leaf and H-tree nets crossed SRAM row B, which held to Metal3 to Metal5 they
could cross only on Metal4 in the gaps, on detours of up to 6 mm (run
fss_top_cts_2); the crossing is now the H-trees' own, in the gap at the middle.
The tree stage's estimates still take the mean of Metal3 to Metal5 for clock
wires. Routed (run fss_top_route_12), the top's clk_hi registers start at
3.866 ns at slow instead of 3.702 ns, the SRAM clocks spread over 0.228 ns
instead of 0.033 ns,
and mclk's band moved 0.37 ns later: the mclk root's scan mux, an
sg13g2_mux2_1, drives 467 um of routed wire with 0.79 ns of slew, which the
estimate underrates. In scan_shift that leaves scan_clk's mclk registers
0.35 ns behind its band (make clock-report: 0.967 ns of skew at slow). The
trunk stage therefore puts an sg13g2_buf_16 beside that mux (mclk_drive), so
that the mux drives only the buffer's input and the buffer the tree's root
net, and balances scan_clk's branch to the mux after it (six delay cells
instead of five on fss_top_route_13's estimates).

SRAM inputs. With the SRAM clocks 0.15 ns ahead of the registers instead of
0.4 to 1.2 ns, the SRAMs' hold times (up to 1.38 ns at slow on the address)
need delay on the input paths. Each repair session of the tree stage first
puts an sg13g2_dlygate4sd3_1 beside the driver of every SRAM input net that
misses hold by the 0.1 ns margin, in front of that net's SRAM pins only, a round
at a time for up to four rounds (flow/lib/sram_hold.tcl), and the stock hold
repair follows. Placed by the stock repair, such cells stood in rows along the
SRAMs' pin edges, where the route congested. Of the top's 1,135 SRAM inputs,
226 nets missed in func_lo, and 246 cells closed them (250 with scan_shift's
four), reported in build/fss_top/cts/sram_hold_MODE.rpt.

Top routing
-----------

The top runs the same global route stage with adjustments of 0.25 on Metal2,
0.15 on Metal3 and 0.05 on Metal4 and Metal5. With 0.5, 0.3 and 0.15 the
router had no overflow, but it had used up the horizontal tracks along the
ring and coder channels by the time it routed the long clock nets, which it
takes after the short ones, and sent them round by up to 4 mm: a 500 um spine
segment carried 0.35 pF, an H-tree branch 0.38 pF and a leaf net 0.87 pF, and
setup in func_hi ended the stage at -2.39 ns (run fss_top_route_4). On that
run's tree stage, halving the adjustments brought hold in func_lo at global
route from -1.25 to -0.43 ns, while holding the clock nets to Metal4 and
Metal5 (-1.24 ns) or repeating them every 250 um (-2.95 ns) did not help.

With the halved adjustments, func_hi's first route found setup at -3.94 ns
and its timing repair ended at -0.82 ns (run fss_top_route_6). The four worst
paths ran through nets of about 200 um by placement that join the two sides of
a stretch of SRAM row B: the router takes them round the row, and each came to
0.14 to 0.21 pF behind a single sg13g2_a221oi_1, with slews up to 4.1 ns, which
the electrical repair on placement estimates had not seen and which timing
repair left alone. The main mode's session therefore repairs slew,
capacitance and fanout once more on the routed wires and routes again before
its timing repair (route_redesign, top only): that put in 120 buffers, the
first estimate went from -3.94 to -1.40 ns, and the stage ended at +0.066 ns
with hold at +0.092 ns. The test_mode net, constant in every mode, is left to
the post-route repair, which lifts its case analysis. The first routed top (run fss_top_route_1) was
repaired in func_hi alone and without margins, and missed setup by 1.19 ns and
hold in scan_shift by 0.35 ns at sign-off.

Both levels' detailed route has a second round: after the first detailed
route, the fill is removed, antenna diodes are placed with a ratio margin of
20%, the fill is placed again and the router runs once more over the changed
nets. In the first routed top the long buses had broken the antenna rule on 23
nets (ratios up to 241 against 200) that the global route's estimate met, and
the head's third pass had three such nets.

Up to run fss_top_route_2 the stage's own slack after extraction (the route
summary) was read with no wires at all, because extract_parasitics does not
annotate the timer in this OpenROAD (Wire parasitics), which is why run
fss_top_route_1 reported +1.19 ns there where sign-off found -1.19 ns.

flow/fss_top/final.tcl is the head's final stage with each head's own GDS
streamed in for the fss_head cell. KLayout writes the GDS without time stamps,
so that the same layout always gives the same file.

Post-route repair
-----------------

flow/lib/eco.tcl repairs one mode a session on the routed database with
extracted wires, with the main mode last. At the top it stands between detailed
routing and the final stage at both levels (make eco-top, make eco-head). In
run fss_head_route_5c it ended the head at +0.059 ns of setup in func_hi.

The input is extracted at every corner in a session of its own
(flow/lib/extract.tcl) and the stage reads only the SPEF. Extraction
re-encodes the database's wires in place, and the router cannot read those
wires back: the earlier stage stopped with DRT-1010 (a non-orthogonal wire) at
port and macro pins, and with DRT-0206 once those nets had lost their wires.

In the main mode the stage repairs slew and capacitance (test_mode and scan_en
with their case analysis lifted, because test_mode alone drives the scan muxes
and the heads' diodes) and then setup with a margin of 0.05 ns. Every mode then
repairs hold with a margin of 0.02 ns. A side mode whose hold is met is written
unchanged. Clock nets are held, hold buffers are held through setup repair, and
a register or clock gate that setup repair resized is put back to its own
master, so that no clock net changes. Ahead of its setup repair, the main
mode sizes down hold cells that stand on paths under the setup margin, one
drive step at a time (sg13g2_dlygate4sd3_1, _sd2_1, _sd1_1, sg13g2_buf_1),
while the worst hold through the cell stays at or above the hold margin in this
mode and, less this mode's loss, in each other mode: the side modes' sessions
write each hold cell's worst hold slack (build/LEVEL/eco/hold_cells_MODE.txt),
and the main mode updates those records with its steps. The route stage's
hold repair chooses those cells on estimated wires; on the second change of
the tree (run fss_head_route_7) the head's ring input commit_dsc[2] kept an
sg13g2_dlygate4sd3_1 of 0.70 ns at slow (0.26 ns at fast) where its hold
slack was at least +0.21 ns in all three modes, and the repair, which holds the
hold cells through setup, ended at -0.040 ns on 23 such inputs. With the steps
(23 of them) the same session ended at +0.050 ns of setup and +0.076 ns of
hold. The repair legalises after each cell that it adds, and may move a cell
on a clock net to make room: in the top's scan_shift session of run
fss_top_route_11 it moved one beside a new hold buffer, and the stage stopped
on clock_unit_352_net. Locked through the repair instead, the session's hold
repair had not ended after 25 minutes and was stopped (whether it would have
ended was not found out); free and put back afterwards, it ended after about
33 minutes with 6 buffers, and 5 clock cells went back to their places. The
cells on clock nets are therefore free during the repair and put back in their
places after it. In that run the same session's router then left 113
violations on the core H-tree nets, which it had ripped up beside the repaired
nets and could not reconnect (DRT-0206, 'pin not visited'). Those were the
nets under the clock_double rule, whose wiring the router does not read back
as it routed it (see the clock structure above); the rule is no longer
applied. Only new and resized cells are
legalised, and only nets whose pins changed or moved lose their wires. A pin
without access (DRT-1231) makes its net lose its wires too, and any other
router failure, or any violation left in the router's report, stops the
stage. In the main mode, antenna diodes are placed at a ratio margin of 20%
for up to two rounds, each with the router run again.

On the routed top of run fss_top_route_2 the stage took sign-off's setup in
func_hi from -1.21 ns (42 endpoints) to -0.275 ns (one endpoint), slew misses
from 46 pins to 12 and capacitance misses from 45 pins to 15, with hold met
(+0.058 ns). In the chain (run fss_top_route_3) it took setup from -0.560 ns
(19 endpoints) to -0.183 ns (5), slew misses from 54 pins to 21 and antenna
nets from 3 to 1, in about 50 minutes at 8 threads. It leaves the clock trees
alone, except as below.

The repair's own passes estimate every net that they change from placement,
so a net that the router took round an SRAM row looks as short to them as its
pins lie apart. On the 4:1 top (run fss_top_route_6) such nets, 200 um by
placement and 0.1 to 0.3 pF as routed, stood behind sg13g2_buf_1 placement
buffers and single gates with slews of 1.0 to 3.2 ns at slow; they carried the
worst setup paths (-0.305 ns at sign-off) and every slew and capacitance miss,
and the repair had left them. The clock leaves had the same fault: the balance
buffers (sg13g2_buf_4 on up to eight registers) reached 0.6 ns at slow where
their registers lie apart, and 439 clock pins missed sign-off's 150 ps at
typical. The top's first session (func_lo) therefore makes drivers stronger
on the extracted slews before it repairs (flow/lib/strengthen.tcl; the top's
eco_strengthen): a buffer or inverter over 0.9 ns at slow takes a larger size,
another cell over 1.5 ns gets an sg13g2_buf_4 beside it that drives the net,
and a clock leaf buffer whose registers see over 0.2 ns at slow (about 0.13 ns
at typical) takes sg13g2_buf_8, or sg13g2_buf_16 over 0.3 ns. In run
fss_top_route_6 that was 229 cells resized, 57 buffers added and 119 clock
leaf buffers resized; the nets are routed and extracted before the next
session reads them. Hold is repaired at the top with a margin of 0.15 ns. With
0.08 ns, the margin of release 1.0, sign-off read +0.008 ns of hold on
fss_top_route_8, whose stage had held every path to 0.08 ns or more on its own
extraction, so the two differed by at least 0.072 ns on the worst path, and the
margin keeps that difference at sign-off. make hold-extraction measures it
directly: it times the worst hold endpoints of each mode at fast and slow once
with the flow's SPEF (flow/lib/corner_rc.tcl) and once with sign-off's own
(build/signoff/LEVEL/parasitics) and lists the difference. On the head of run
fss_head_route_6 the flow read +0.003 ns on the mean of sign-off's 50 worst
endpoints and +0.027 ns at most, and on the top of run fss_top_route_9
+0.005 ns on the mean and +0.012 ns at most at fast, the worst values apart
by up to 0.031 ns, so the extraction alone does not explain the 0.072 ns seen
on release 1.0. With 0.15 ns the top's sign-off hold was +0.156 ns
(fss_top_route_9). With 0.08 ns the stage's own figures in
func_hi went from -0.395 ns of setup and +0.033 ns of hold to +0.010 and
+0.080 ns (fss_top_route_6).

The top's main-mode session has the same fault in its own changes. Its
electrical repair buffers nets over the fanout limit, and a buffer so put in
is judged from placement until it is routed. On the bounded tree of run
fss_top_route_7 the session ended at -1.255 ns on its extracted output behind
an sg13g2_buf_1 of 1.09 ns that its estimates had passed. Repeated on its own
output, the plain session stalled at -0.220 ns after four sessions, behind an
sg13g2_nand4_1 that drives about 350 um of routed wire (1.19 ns) and that the
timing repair left alone. At the top the main mode's session therefore runs
flow/fss_top/eco_main.tcl, which first strengthens the drivers on the worst
path to every endpoint that misses setup by the margin, on the extracted
wires, with lower limits (a buffer or inverter over 0.4 ns at slow takes a
larger size, another cell over 0.7 ns gets an sg13g2_buf_4). The session
repeats on its own routed and extracted output until its setup is met, at most
six times. On fss_top_route_7 two sessions took setup to +0.130 ns with hold
at +0.088 ns (the run record has every session). The drivers on the failing
paths are taken in name order: sorted as OpenSTA pin handles, whose text holds
a memory address, their order changed from run to run, and with it the
result (runs/fss_top_route_8.rst, Correction).

Electrical repair
-----------------

The post-route repair places its antenna diodes after its own electrical
repair, and a diode's pin capacitance counts against the driver's limit. On
run fss_top_route_15 five diodes on the net of fanout37000, an sg13g2_buf_1
with ten loads, gave 313.5 fF against 300 fF at slow, which sign-off's
electrical check failed. flow/lib/electrical.tcl (make electrical-top) therefore
follows the top's post-route repair. It reads the input's extraction, and
every driver whose load is above 90% of its capacitance limit takes the next
stronger cell of its kind until it is below. A macro pin has no stronger
cell, so it is left as it is while within its limit, and over it an
sg13g2_buf_4 is inserted 2 um outside the macro's edge beside the pin and takes
the net's loads. A clock net stops the stage. The incremental global route
is started before these edits, so that a net added by a buffer is routed
too. The resized
cells alone are legalised, their nets are routed again as in the post-route
repair. Nets over the antenna limit, which the post-route repair's last
round can leave, then get up to three rounds of repair_antennas and the
router over the changed nets. These rounds judge each layer's partial and
cumulative area ratios at 95% of their limits, because the kit's deck counts
a gate's metal a little above check_antennas: net31203 of fss_top_route_18
stood at 199.16 by check_antennas and 200.11 by the strict deck (section
Antenna rules with the macros' layouts), against 200. The full limits are
put back before the stage's own antenna check and before the database is
written. On fss_top_route_20 one round put 29 diodes on the 18 nets above
95%, and none was left. The stage stops on any antenna violation left or on
a signal net of two pins or more without wires, which extraction would leave without
parasitics. It then extracts its output and fails if any pin is over its
capacitance or slew limit at any corner. make electrical-fault-top runs that check alone on the post-route
repair's output with 0.4 pF added to the net nearest its driver's limit, and
passes only if the check fails.

On fss_top_route_16 the stage resized fanout37000 to sg13g2_buf_2 and routed
two nets again in about 15 minutes, with the func_hi figures unchanged (setup
+0.062 ns, hold +0.140 ns). One macro pin stayed above 90% of its limit
(u_hash_ctl.g_bank[0].u_sram.u_macro/A_DOUT[12], 60.3 fF against 64 fF).
On fss_top_route_17 it buffered u_ring_arb.g_bank[3].u_sram.u_macro/A_DOUT[11]
(66.4 fF against 64 fF) with one sg13g2_buf_4 and routed two nets again, with
the func_hi figures unchanged (setup +0.079 ns, hold +0.146 ns).

Antenna rules with the macros' layouts
--------------------------------------

The sign-off command's antenna check is check_antennas, which sees no metal or
gate inside a macro beyond the figures of its view, and the kit's antenna deck
(KLayout) gives a gate the diode limit of 20000 wherever any layer joins it to
a diode or a driver. A diode protects a gate only from the metal layer that
joins the two: while the lower layers are etched, the gate carries the metal
already joined to it alone. On the GDS of run fss_top_route_17 the top's
Metal2 wire into head 2's pin pay_rdata[59] reached the head's input buffer at
220 times its gate area, against the limit of 200, with neither a driver nor a
diode joined at Metal2: the head's diode beside the pin was joined to the net
only from a higher layer. Both checks passed that net.

The flow therefore places diodes where a net crosses a macro edge, before the
electrical repair of detailed placement (flow/lib/diodes.tcl, macro_diodes),
at both levels: one just outside the macro edge beside every data input pin of
each SRAM and of each head, and one beside every cell input that an output of
an SRAM or a head drives, since the driver inside the macro also counts only
from the metal that joins it. An SRAM's own wire from its pin to its gates
takes up to 41% of the limit, which its view states only in part. Inside the
head, every data input gets a diode beside its pin and one beside each cell
input on its net (Head clock tree). The clock pins are left out at both
levels: a clock tree leaf drives each of them from beside it.

make antenna-strict-head and make antenna-strict-top (flow/reports/
antenna_strict.sh, steps of make signoff) run the kit's deck on each level's
GDS, the SRAMs' and heads' layouts streamed in, with three edits made at run
time to a copy in the build folder: the deck's diode flag is off, and at each
metal step a layer's area counts as zero where a driver or diode is already
joined to the gate by the metal up to that layer, so that the cumulative ratio
of each step (limit 200) counts every layer below the one that joins a diode.
The script stops unless each edit applies exactly once, and fails when KLayout
writes no report or a report without the rules' categories; its report lists
every marker with its rule, its cumulative ratio and the gate's place. make
antenna-strict-fault (a CI step) writes three planted cases, each a gate of 1
um2 with a Metal2 wire of 500 um2: no diode, a diode joined on Metal1, and a
diode joined only through Metal3. It passes only if the strict deck flags the
first and the third, and the kit's deck, run on the same file, the first
alone.

Wire parasitics
---------------

Placement and global-route estimates use the platform's wire values at the
typical corner for signal nets, and for clock nets the mean of Metal3, Metal4
and Metal5 (0.953 ohm and 0.145 fF a micron), the layers that clock nets are
routed on. With the platform's clock value (2.49 ohm a micron, about Metal2)
repair put two repeaters on every branch of the top's H-tree, and the core
mux's output reached the taps 3.0 ns later on a trial of fss_top_route_3's
placement, against 1.3 ns with the layers' value. Both are scaled at slow and
fast by the extraction's factors below
(wires by the resistance and capacitance factors, cuts by the ratio of the cut
resistances). With the typical values at every corner, global route's
estimate met setup at slow where the extracted top missed it by 1.2 ns.

flow/lib/corner_rc.tcl extracts a database with the kit's OpenRCX rules at
one corner. In this OpenROAD, extract_parasitics alone leaves the timer's nets
unannotated, so every session that times extracted wires (the head's views,
the detailed-route summary, the post-route repair) writes each corner as SPEF
and reads it back, and fails where more than 2% of the drivers stay
unannotated. Before this, the head's views had been written with pin loads
only: the slow view's mean clk_hi latency was 1.94 ns against 2.79 ns on the
SPEF, and lclk's 2.34 against 3.40 ns, so the top's trunk put the heads'
registers about 1 ns after the top's (runs fss_top_route_1 and _2).

Parasitics and flat timing
--------------------------

flow/lib/spef.tcl extracts a level's final database with corner_rc.tcl, one
session a corner, into build/LEVEL/final/LEVEL_CORNER.spef. The rules are the
kit's nominal corner and model no vias, so the slow and fast corners scale the
nominal extraction, and every cut is given its corner's resistance in place of
the database's.

====== ========== =========== ========================================
corner resistance capacitance cut resistance, Via1 to Via4 (TopVia1,
                              TopVia2)
====== ========== =========== ========================================
slow   x 1.17     x 1.11      20 ohm (4.0, 2.2)
typ    x 1.0      x 1.0       9 ohm (2.2, 1.1)
fast   x 0.83     x 0.89      5 ohm (1.0, 0.5)
====== ========== =========== ========================================

The capacitance factors are the spread of the total capacitance of a Metal2 to
Metal5 wire in the kit's max and min rules, and the resistance factors that of
its sheet resistance (103 and 73 against 88 mohm a square). The cut resistances
are the nominal, high and low values of the kit's Magic extraction.

The top is timed flat in OpenSTA. A session reads the kit's and the memories'
Liberty for one corner, the final.v of both levels, links fss_top with the head
as a module under u_head0 to u_head3, and reads the top's SPEF and the head's
under each copy (read_spef -path). It then reads the top's mode SDC with
``::clock_tree_built`` set and propagates the clocks. The top's SDC stops only
its own glitch-free mux, since the heads are timing views there, so the session
applies the pin case analysis of the head's mode SDC in every copy. A session
fails on a missing file, on any warning from reading a netlist, a SPEF or an
SDC, and on a driver with loads that no SPEF annotates.

===================== =============================== ==========================================
target                writes                          fails when
===================== =============================== ==========================================
spef-head, spef-top   LEVEL_slow, _typ, _fast.spef    a session fails
                      beside final.odb
flat-timing           build/reports/flat/             a session fails, or a setup or hold slack
                      MODE_CORNER.rpt, summary.rpt    is negative
clock-report          build/reports/clock/            a session fails, or in func_hi or func_lo
                                                      an insertion delay is over 5.1 ns or a
                                                      skew over 0.6 ns
clock-report-head     build/reports/clock_head/       the same, on the head alone with its own
                                                      SDC
flat-timing-fault,    build/reports/fault/            a planted fault is not caught with its own
clock-report-fault                                    message
===================== =============================== ==========================================

A clock report gives, for each clock and for the top and each head, the number
of registers and the least, mean and greatest latency. Latency is the arrival
of the clock's rising edge at a register's clock pin, midway between early and
late arrival, so the 5% derates are left out. Insertion delay is the greatest
latency of a clock, and skew the spread of its latencies over the top and all
heads. The registers of the glitch-free muxes run on the raw clocks ahead of
every tree, so they are listed apart and count in neither. scan_shift is
reported and not judged. The SDC sets no set_max_transition on clock paths, so
no clock-path slew script is needed.

The scan shift simulation (tests/scan, make scan-sim-head, scan-sim-top) and
the netlist mode of the four-state check (make xcheck-netlist-head,
xcheck-netlist-top) run on the final netlists.

Not yet in the flow
-------------------

The SRAM clocks' offset ahead of the register band is set at the tree stage
by delay cells in front of SRAM clocks that are early; an SRAM clock that is
late against the target gets nothing, and in run fss_top_route_10 five of the
thirteen stood 0.091 to 0.099 ns ahead of the band, under the 0.10 ns that the
plan allows (Top clock tree).
