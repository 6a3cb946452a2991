fss_top_route_6, the 4:1 top routed to GDS
==========================================

The top on the 5,400 x 1,350 um die, taken from the tree stage of run
fss_top_route_4 through global route, detailed route, post-route repair and
the final stage at 8 threads, on the head of run fss_head_route_5c. The stages
up to the tree are those of commit b8cdc50. The later commits change, for
those stages, only settings that they do not read (the route adjustments and
the post-route repair's settings), and the stages' stamps were rewritten by
hand after each such change so that make did not rebuild them; a build from
an empty build folder runs them again. The global route stage's func_lo and scan_shift sessions are those of
run fss_top_route_5 (the same flow); func_hi's session and everything after it
ran here.

Global route
------------

func_hi's first route, before repair, was at -3.94 ns, as in run
fss_top_route_5. Its timing repair then ended at -0.822 ns (7 endpoints), and
the four worst paths all ran through a net of about 200 um by placement that
joins the two sides of a stretch of SRAM row B, which the router takes round
the row (build/fss_top/route/global.setup.rpt, slow)::

   1    0.211    4.104    2.602    9.383 ^ _35562_/Y (sg13g2_a221oi_1)
   1    0.176    3.423    2.320    9.504 ^ _36244_/Y (sg13g2_a221oi_1)
   1    0.143    2.799    1.927    8.971 ^ _35337_/Y (sg13g2_a221oi_1)
   1    0.149    2.908    1.970    9.416 ^ _34887_/Y (sg13g2_a221oi_1)

The electrical repair before the route had seen these nets on placement
estimates, and timing repair left them. With commit 6a5bc76 func_hi's session
repairs slew, capacitance and fanout once more on the routed wires and routes
again before its timing repair (120 buffers, 136 nets):

============ =============== ================= =================== ==========
session      first route ns  after the second  after repair,       cells
                             route ns          setup / hold ns
============ =============== ================= =================== ==========
func_lo      +0.32 / -0.28   (not run)         +0.305 / +0.084     49,890
scan_shift   +2.42 / -0.24   (not run)         +2.419 / +0.135     50,346
func_hi      -3.94 / +0.01   -1.40 / +0.04     +0.066 / +0.092     50,977
============ =============== ================= =================== ==========

No overflow; Metal2 22.5%, Metal3 44.6%, Metal4 4.7%, Metal5 26.6% of their
resources.

Detailed route
--------------

Five passes took the router from 22,153 markers at half of the first pass to
none in about 43 minutes; its antenna round went from 86 nets to 5 by the
router's check, and the post-route repair's diode rounds took those to none. The stage's own extracted figure in func_hi was
setup -1.047 ns (a nand4_1 on 0.136 pF into an SRAM address), hold +0.012 ns,
51,108 cells.

Post-route repair and sign-off, by pass
---------------------------------------

Each pass ran the post-route repair stage (make eco-top) on the same routed
database, then the final stage, and sign-off on the result (build/signoff).

========================= ================== ================== ==================
figure at sign-off        pass a: repair of  pass c: stronger    pass d: leaves
                          commit b7be5dc     drivers (eda6f31)   split (dropped)
========================= ================== ================== ==================
repair's own figure,      -0.395 / +0.033    +0.010 / +0.080    func_lo hold
func_hi setup / hold ns                                          -0.413, stopped
setup, func_hi slow       -0.305 ns (9)      +0.076 ns          not run
hold, every mode, fast    -0.015 ns (2)      +0.010 ns          not run
slew / capacitance        3 / 2 pins over    none               not run
fanout, antenna           pass               pass               not run
clock slew at typical     439 pins, 392.7 ps 95 pins, 294.4 ps  not run
lvs, gatesim, mutants     pass               pass               not run
========================= ================== ================== ==================

Pass a is the post-route repair as committed before this run: repair_design
and repair_timing on the extracted wires, hold with 0.02 ns of margin. Its
slew, capacitance and setup misses were all long routed nets, most of them
joining the two sides of SRAM row B, behind sg13g2_buf_1 placement buffers (0.16 to 0.30 pF) or
single gates (a nand4_1 on 0.10 pF into an SRAM address, slew 1.7 ns, and an
o21ai_1 on a net with 3.2 ns of slew): the repair estimates a net it changes
from placement, where those nets look short, and left them. Its hold miss was
on a scan path inside u_dct, 0.05 ns worse at sign-off than the repair's own
figure. The clock slew misses were leaf nets of the balance step's
sg13g2_buf_4 on up to eight registers that lie apart (0.6 ns at slow).

Pass c (commit eda6f31) adds, in the repair's first session, stronger drivers
on the extracted slews (flow/lib/strengthen.tcl): 229 buffers and inverters
over 0.9 ns took a larger size, 57 other cells over 1.5 ns got an
sg13g2_buf_4 beside them, and 119 clock leaf buffers whose registers saw over
0.2 ns at slow took sg13g2_buf_8 or sg13g2_buf_16. Hold is repaired with
0.08 ns of margin. Every timing and electrical check then passed; 95 clock pins
stay over 150 ps at typical, behind sg13g2_buf_16 leaf buffers whose registers
lie 150 to 1,400 um apart, where the wire and not the driver sets the slew.

A pass b, the stronger drivers without the clock leaves, was stopped in its
second session when the clock leaves were added; its first session had ended
func_lo at +0.598 / +0.019 ns.

Pass d also resized leaves down to 0.16 ns and split every leaf whose
registers lie more than 100 um apart among copies of its buffer fed from the
buffer's input (217 leaf buffers resized, 279 copies). The copies and the
larger buffers loaded the balance step's delay cells ahead of them: one
sg13g2_dlygate4sd1_1 took 1.28 ns instead of about 0.3 ns, the leaf's
registers came about 1 ns later, and func_lo's hold fell to -0.413 ns in the
repair's first session. It was stopped there and the change dropped; the
flow stands at pass c. A split that leaves the delay cells' loads as they
were (copying the delay cell with the buffer), or a tree stage whose leaves
are clustered to a small diameter, is left open.

Pass a's figures are from a whole sign-off run on its layout, which also
passed drc (4,833 s), lvs, gatesim and mutants and ended SIGNOFF FAIL on the
misses above and on pending rows that no longer failed, and pass c's first
figures from a run of the timing, electrical and antenna checks alone. The
pending rows were then brought to pass c (commit af39aba).

Sign-off of pass c
------------------

``signoff run signoff/fss_top.toml --out build/signoff/fss_top -j 6 --record``
on the final files of pass c, from a checkout of commit af39aba, ends::

   SIGNOFF OPEN fss_top (not signed off): 29 passed; open: clocks; not
   applicable: frozen, rebuilt, faults, record

with setup +0.076 ns and hold +0.010 ns, drc in 4,463 s, lvs, gatesim,
mutants, ir (0.12% on VDD) and power (66.3 mW at sign-off's own activity)
passing; clocks is open on its pending row, the clock slew at typical. The
run's figures are in runs/signoff.csv and its printout in
runs/fss_top_route_6.signoff.txt.

Flat timing and the clock report (pass c)
-----------------------------------------

make flat-timing (both netlists, per-corner SPEF, one sta session a mode and
corner) meets every mode and corner: setup +0.010 ns in func_hi at slow,
+0.593 ns in func_lo and +2.589 ns in scan_shift; hold +0.080 ns at fast in
every mode (build/reports/flat/summary.rpt).

make clock-report misses 8 of its 24 items (build/reports/clock/summary.rpt,
slow corner, latency midway between early and late arrival)::

   clock     place     sinks   min ns  mean ns   max ns
   clk_hi    top        6757    3.178    4.635    5.188
   clk_hi    u_head0    1417    4.406    4.468    4.561
   clk_hi    u_head3    1417    4.345    4.407    4.500
   lclk      top          39    4.115    4.287    4.538   (func_hi)
   lclk      u_head0    1132    3.651    3.782    4.037   (func_hi)

   clk_hi insertion 5.188 ns (limit 5.1), skew 2.010 ns (0.6) in func_hi
   lclk skew 0.912 ns in func_hi, 2.026 ns in func_lo; scan_clk 2.010 ns
   at fast: clk_hi, lclk in func_lo and scan_clk 0.759 ns of skew

The twelve SRAM clocks, which the report counts as sinks, lie at 3.18 to
4.14 ns in func_hi at slow, ahead of every flip-flop (4.32 ns and later): the
top leaves its SRAM clocks out of the balance (doc/flow.rst, Top clock tree).
Without them the top's flip-flops still spread from 4.32 to 5.19 ns, the
latest being u_ring_arb's bank_rdata registers, so skew across the top and
heads is open with or without the SRAMs. In func_hi, the top's own lclk
registers (39, the sequencer's outputs into the heads' enables and the
hsel registers) are 0.3 to 0.9 ns later than the heads' link roots. The
tree stage had put every tap within 0.11 ns on estimated wires (run
fss_top_route_4); routed, the leaves spread again.

make scan-sim-top shifts all twelve chains clean in the final netlists
(1,449 or 1,450 registers each, 20 lockup latches, 50 registers of the five
clock muxes unscanned), and make xcheck-netlist-top passes in func_hi and
func_lo.

Cells by kind
-------------

make cell-kinds on the final databases (cells named by the step that added
them; fill is sg13g2_fill_* alone, no decap cells)::

   kind            fss_top cells   um2       fss_head cells   um2
   synthesis          33,630      691,894        11,260      239,421
   diodes                386        2,101           140          762
   lockups                20          363             2           36
   scan                   73        1,265             5           53
   tree buffers        2,550       62,370           840       19,314
   tree delays         1,915       29,702           376        5,458
   hold cells          4,574       74,672           355        5,784
   repair cells        8,114      103,753         1,615       11,866
   fill              116,311    1,204,016        35,213      399,168

Against run fss_top_route_3 (27,185 cells at synthesis, 48,929 placed), the
top's stage summary now counts 51,262 cells. Of the 4,574 hold cells, 4,571
are sg13g2_dlygate4sd3_1. The hold repairs' own logs report 1,308 hold
buffers at the tree stage (1,138 of them in func_lo), 24 at global route and
22 in the post-route repair; how the logs' count maps to the cells was not
reconciled. The 8,114 repair cells include the placement stage's buffers on every net over
800 um and the 120 buffers of func_hi's second route. The cell count was not brought down in this run.

