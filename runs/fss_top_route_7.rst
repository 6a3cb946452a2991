fss_top_route_7, clock leaves bounded at the tree stage
=======================================================

The third attempt at the top's clock items. The top's tree stage of run
fss_top_route_6 was built again at 8 threads, with the stages up to the scan
stitch taken as they were (the same files and stamps), and a step added
between the tree builder and the balance (flow/fss_top/leaves.tcl, doc/flow.rst,
Top clock tree). The trees are judged by routing the tree stage's database
globally in func_hi, as the global route stage does, and reading its
parasitics: at slow for latency, at typical for sign-off's clock-pin slew limit
of 150 ps. The same reading of fss_top_route_6's tree stage is the reference.
The figures count the top's own registers and SRAM clocks only (the heads'
registers are behind their timing views).

Cause
-----

The tree builder clusters a net's sinks only above 200 sinks. Below the top's
clock gates, whose 20 to 110 registers are spread along the strip, it gave
each leaf buffer up to eight registers up to 1.6 mm apart (543 leaf nets over
150 um on fss_top_route_6), and it added 563 dummy loads (sg13g2_inv_1), some
200 um from the registers of their leaf. Its log shows the first::

   [INFO CTS-0027] Generating H-Tree topology for net _11103_.
   [INFO CTS-0023]  Original sink region: [(2674997, 878595), (4445237, 1309515)].
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 905.08 um

Fix
---

After the tree builder, the dummy loads are removed and every leaf whose
registers and driver span more than 150 um is split into groups of at most
eight registers within 100 um, each behind an sg13g2_buf_4 at its centre. The
balance then lifts the new leaves with the others. On this top 693 leaves
were split among 1,438 buffers, and the balance put in 2,506 cells (1,865 on
fss_top_route_6).

The step took four tries on the same placement. The first passed its groups to
get_pins as a list, which finds no name with escaped brackets, so 701 of 715
buffers were not inserted, with only a warning (RSZ-3015). The step now fails
when a buffer does not go in, and was seen to fail so on fss_top_route_6's
tree stage database with each group's pins replaced by a name that matches
nothing ("leaf clknet_5_30_0__16948_: no buffer went in ahead of 2 registers").
The second try left out leaves that carried a dummy load, the third the
lockup latches' GATE_N pins.

========================================= ================= ================= ================
global route of the tree stage, func_hi   fss_top_route_6   split, dummies    this run
                                                            kept
========================================= ================= ================= ================
clock pins over 150 ps at typical         448 of 7,234      77                0
worst clock-pin slew at typical           510.5 ps          286.2 ps          78.6 ps
registers at slow, min / 1% / 99% / max   4.181 / 4.339 /   4.371 / 4.395 /   4.352 / 4.406 /
(ns from clk_hi)                          4.887 / 5.143     4.906 / 5.166     4.948 / 5.133
SRAM clocks at slow                       3.132 to 4.054    3.136 to 3.998    3.422 to 4.031
registers at fast, min / max              1.784 / 2.210     not read          1.849 / 2.210
SRAM clocks at fast                       1.356 to 1.751    not read          1.487 to 1.728
========================================= ================= ================= ================

On these wires no clock pin of the top is over sign-off's limit, against 95
on fss_top_route_6 after its post-route repair had given 119 leaf buffers a
larger size. The latency does not change. The top's registers still spread
by 0.78 ns at slow. The latest (5.09 to 5.13 ns) are u_ring_arb's
bank_rdata registers, behind clock gate _11121_ and four levels of the tree
builder's buffers, to which the split adds a fifth, and the SRAM clocks stay
0.4 to 1.0 ns ahead of the registers. Insertion delay (5.1 ns) and skew (0.6 ns) across the top and the
heads therefore stay open after this attempt.

Global route
------------

The global route stage then ran its three sessions on this tree with no
overflow. Read the same way at its end (after its repairs, the second route of
func_hi and the antenna diodes), the top still has no clock pin over 150 ps at
typical (worst 78.1 ps), and its registers lie from 4.383 to 5.190 ns at slow
(4.419 and 4.989 ns at the 1st and 99th percentile) with the SRAM clocks at
3.394 to 4.085 ns.

============ =============== ================= =================== ==========
session      first route ns  after the second  after repair,       cells
                             route ns          setup / hold ns
============ =============== ================= =================== ==========
func_lo      +0.18 / -0.20   (not run)         +0.636 / +0.044     51,744
scan_shift   +2.40 / -0.05   (not run)         +2.403 / +0.081     52,105
func_hi      -4.07 / +0.09   -1.26 / -0.07     +0.125 / +0.117     52,806
============ =============== ================= =================== ==========

Against fss_top_route_6 (func_hi +0.066 / +0.092 ns, 50,977 cells) setup and
hold are better and the top has 1,829 more cells, most of them the split's
buffers and the larger balance.

SRAM clock lift (trial, dropped)
--------------------------------

A trial in the same attempt also lifted each SRAM clock by delay cells to the
balance target less 0.1 ns (commit 5dc0371, whose leaf split was the first,
broken try above). At the tree stage the SRAM clocks came to 4.17 to 4.28 ns
against registers from 4.21 to 4.54 ns (1st to 99th percentile, estimated
wires). The global route stage's first session (func_lo) then found hold at
-0.37 ns on 2,760 endpoints (-0.28 ns and 2,578 on fss_top_route_6), the worst
an SRAM input (u_ring_arb.g_bank[2].u_sram.u_macro/A_DIN[60]), added about
2,700 cells against 2,300, and its incremental route ended on congestion::

   [ERROR GRT-0116] Global routing finished with congestion.

The lift was dropped (commit 2d5739c). The SRAM inputs' hold time of up to
1 ns at slow is what keeps the SRAM clocks early.

Detailed route
--------------

The detailed route took about 20 minutes at 8 threads. Five passes took the
router from 26,697 markers to none, the antenna round put in 167 diodes for 92
nets, and four more passes ended clean with 5 nets left to the post-route
repair. The stage's own extracted figure in func_hi was setup -1.062 ns (a
clock gate's enable from beat_data[47]), hold +0.096 ns, 52,973 cells.

Post-route repair
-----------------

The func_lo and scan_shift sessions ended at setup +0.534 / +2.620 ns and hold
+0.033 / +0.097 ns. The strengthening in func_lo resized 213 drivers and
buffered 52, and found no clock leaf over 0.2 ns at slow (119 leaf buffers
were resized on fss_top_route_6).

func_hi's session, as on fss_top_route_6, ended at -1.255 ns on its own
routed and extracted wires, though its timing repair had ended at -0.38 ns on
its estimates. The worst path ran from u_ring_writer.join_pending[1] into the
descriptor SRAM (A_DIN[11]) through a buffer that the session's electrical
repair had put in for fanout, an sg13g2_buf_1 on 0.236 pF that read 1.09 ns
once routed::

   8    0.236    1.221    1.089    8.643 v fanout41149/X (sg13g2_buf_1)

Running the same session again on its own output (the flow of commit 7238f3c)
took setup to -0.502, -0.227 and -0.220 ns in three more sessions, and there it
stalled. The path left was word_read into SRAM bank 0's address, behind a
gate that drives a routed wire of about 350 um and that the timing repair
never buffered::

   1    0.078    1.413    1.194    9.708 v _28719_/Y (sg13g2_nand4_1)

The timing repair judges a net that it changes from placement, and that path's
wires had not changed. The main mode's session now first strengthens the
drivers on every path that misses setup by its margin, on the extracted wires,
with lower limits than the func_lo strengthening (a buffer or inverter over
0.4 ns of slew at slow takes a larger size, and a gate over 0.7 ns gets an
sg13g2_buf_4 beside it), and the session repeats until setup is met, at most
six times (flow/fss_top/eco_main.tcl, commit 4dff146). From the same
scan_shift database:

========================= ===================== ==================== ================
func_hi session           strengthened          setup / hold ns,     cells
                                                extracted
========================= ===================== ==================== ================
plain 1                   none                  -1.255 / +0.099      53,122
plain 2                   none                  -0.502 / +0.099      53,143
plain 3                   none                  -0.227 / +0.099      53,166
plain 4                   none                  -0.220 / +0.099      53,166
1                         30 resized, 15        -0.329 / +0.096      53,130
                          buffered
2                         7 resized, 3          +0.130 / +0.088      53,152
                          buffered
========================= ===================== ==================== ================

The plain sessions' databases and reports are kept in the build (eco/plain);
the log of the fourth was overwritten when the first strengthened session
started, and its figures are from its summary.

The sessions were run one at a time with the commands of the stage's recipe
(the func_lo and scan_shift sessions by make at commit fd5d469), each
strengthened session's output and reports kept as the recipe keeps them, and
the second copied to eco.odb. The stage's stamp was then written by make
(make build/fss_top/eco/inputs.sha at commit 4dff146), so that make took the
database as built. A build from an empty folder runs the same sessions in one
go; that has not been done.

Sign-off
--------

The final stage wrote the GDS from the second strengthened session's
database. ``signoff run signoff/fss_top.toml --only
slack,electrical,clocks,antenna,parasitics`` then passed every item but the
pending row of the clock slew, which no longer failed, and the row was
removed (commit 4a33e51). The whole run
``signoff run signoff/fss_top.toml --out build/signoff/fss_top -j 6 --record``,
from a checkout of commit 4a33e51, ends::

   SIGNOFF PASS fss_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.278 ns and hold +0.008 ns, every clock pin within 150 ps at
typical, drc in 3,988 s, lvs, gatesim, mutants, ir (0.11% on VDD) and power
(67.5 mW at sign-off's own activity) passing. The run's figures are in
runs/signoff.csv and its printout in runs/fss_top_route_7.signoff.txt (the
build folder's absolute path shortened to build/). The head's whole run at
commit 7238f3c, on the head of fss_head_route_5c, also ends SIGNOFF PASS (28
checks) with its figures unchanged.

========================= ====================== ======================
figure at sign-off        fss_top_route_6,       fss_top_route_7
                          pass c
========================= ====================== ======================
verdict                   SIGNOFF OPEN (clocks)  SIGNOFF PASS
setup, func_hi slow       +0.076 ns              +0.278 ns
hold, worst mode, fast    +0.010 ns              +0.008 ns
clock pins over 150 ps    95 of 7,221,           none
at typical                worst 294.35 ps
cell area                 966,119 um2            996,165 um2
IR drop on VDD            0.12%                  0.11%
========================= ====================== ======================

The project's own scripts
-------------------------

On the final netlists and per-corner SPEF of this run, make flat-timing meets
every mode and corner across both levels (setup +0.130 ns in func_hi at slow,
hold +0.072 ns in func_hi at fast), make scan-sim-top shifts all twelve chains
clean and make xcheck-netlist-top passes in func_hi and func_lo.

make clock-report misses 8 of its 24 items, as on fss_top_route_6:

=============================== ================= =================
item (slow unless named)        fss_top_route_6   fss_top_route_7
=============================== ================= =================
clk_hi insertion, func_hi       5.188 ns          5.427 ns
clk_hi skew, func_hi            2.010 ns          2.014 ns
lclk skew, func_hi              0.912 ns          1.007 ns
lclk skew, func_lo              2.026 ns          2.014 ns
scan_clk skew, scan_shift       2.010 ns          2.014 ns
clk_hi skew, func_hi, fast      0.759 ns          0.755 ns
=============================== ================= =================

The top's thirteen SRAM clocks lie at 3.41 to 4.36 ns at slow and its 6,744
clk_hi flip-flops at 4.45 to 5.43 ns (4.49 and 5.25 ns at the 1st and 99th
percentile). 125 of them are over 5.1 ns: u_ring_arb's bank_rdata registers
(5.40 to 5.43 ns) and u_coder.u_dct's bank[0] registers (5.25 to 5.28 ns).
The split leaves added one buffer level to many leaves, and the latest
registers came 0.24 ns later than on fss_top_route_6. Insertion delay and skew
stay open after this third attempt, in signoff/pending with these figures.

Cells by kind (make cell-kinds, the leaf split's buffers counted as tree
buffers):

============== ================= =================
kind           fss_top_route_6   fss_top_route_7
============== ================= =================
tree buffers   4,465 (with the   3,425
               delay cells)
tree delays                      2,549
hold cells     4,574             4,892
repair cells   8,114             8,134
all placed     51,262            53,152
============== ================= =================

The tree now has 5,974 cells, 1,509 more than fss_top_route_6, most of them
the split's 1,438 buffers. The top's own clock tree draws 18.1 mW in func_hi at
typical against 16.8 mW (make power-report).
