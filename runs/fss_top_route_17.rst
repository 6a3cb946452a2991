fss_top_route_17, the tile input's reset mend
=============================================

The layout of fss_top_route_16 carried a fault in the tile input. The mend of
the FIFO resets (commit 9bbe9d0) had made the write side's reset follow the
core clock's copy of mrst_n (u_mrst_sync) instead of the pin. tin_ready then
stayed high at the first mclk edge after mrst_n fell and the beat there was
taken and emptied, the write side opened 32 to 39 ns after rst_n rose while
mrst_n was still low (the configuration beats taken then were emptied when
the core took mrst_n), and tin_ready rose 50 to 60 ns after mrst_n alone rose.
The bench's checks had been relaxed to the same late rule, so nothing failed.

Fix
---

Commit fae440c closes the write side from the pins again (u_tin_mclk_rst on
rst_n and mrst_n) and gives the write pointer rst_n alone (u_tin_ptr_rst).
Either reset raises a clear request on mclk, which u_tin_clear_sync takes into
the core clock to hold the read side in reset, so the read side is still
cleared at a core clock edge. u_tin_ack_sync returns that state to mclk, and
the write pointer returns to 0 at the release of the write side only when the
read side is seen in reset. u_mrst_sync is gone from the top; the heads keep
rst_edge_sync. The top gains four registers (7,216 to 7,220 at synthesis).

Tests that fail on the RTL before the mend (tb/README.rst)::

   mrst_alone_traffic    BENCH FAIL at 51085.159 ns: tin_ready is high while mrst_n is low, 9.700 ns after the fall, and the beat presented is taken
   reset_overlap_config  BENCH FAIL at 111495.159 ns: tin_ready is high while mrst_n is low, 103.319 ns after the fall, and the beat presented is taken
   mrst_paused           BENCH FAIL at 18645.159 ns: tin_ready is high while mrst_n is low, 9.587 ns after the fall, and the beat presented is taken
   reset_alone           BENCH FAIL at 476435.159 ns: tin_ready is high while mrst_n is low, 1.638 ns after the fall

make formal-tin-clear checks the clear handshake with free clocks and resets
to 26 steps (tests/formal/README.rst), and its fault fails at step 22. The
sign-off mutant run on the new RTL left survivor 29, the read side never
cleared by mrst_n alone; the case mrst_config_kept catches it, and the draw
then leaves 14 (proved equivalent) and 94.

Layout
------

make final-top THREADS=8 in the build folder of fss_top_route_16, from
16:30 UTC. Synthesis changed, so every stage of the top ran again; the head's
stages were kept (fss_head_route_10). The figures are the stages' own, in
func_hi at slow:

================================ ========= ========= ========= ======= ==========
stage                            WNS ns    TNS ns    hold ns   cells   area um2
================================ ========= ========= ========= ======= ==========
placement, route_15              -1.176    -6.82     -1.154    41,384  785,403
placement, route_17              -1.874    -54.43    -1.155    41,617  786,430
tree stage, route_15             -1.236    -4.09     +0.096    46,645  891,433
tree stage, route_17             -0.811    -1.38     +0.097    46,913  893,414
global route, route_15           -0.425    -0.43     +0.145    49,620  937,936
global route, route_17           +0.097    0         +0.145    49,822  938,627
detailed route, route_15         -0.927    -4.17     +0.090    49,793  938,878
detailed route, route_17         -0.647    -3.68     +0.083    50,072  939,988
post-route repair, route_16      +0.062    0         +0.140    50,433  950,158
post-route repair, route_17      +0.079    0         +0.146    50,689  950,677
electrical repair, route_17      +0.079    0         +0.146    50,690  950,691
================================ ========= ========= ========= ======= ==========

Global route ended with no overflow and the router with no violation. The
post-route repair met func_hi in one session.

The electrical stage failed on its first pass::

   electrical: kept, no stronger cell: u_ring_arb.g_bank[3].u_sram.u_macro/A_DOUT[11] RM_IHPSG13_1P_256x64_c2_bm_bist 66.4 fF, limit 64.0 fF
   Error: electrical.tcl, 292 electrical: 1 pins over their capacitance or slew limit, see build/fss_top/electrical/electrical.rpt

An SRAM pin has no stronger cell, so the stage had kept it. Commit c9eef1c
puts an sg13g2_buf_4 2 um outside the macro beside such a pin, taking the
net's loads. The first try of that change failed legalisation (DPL-0033,
the buffer left off its site), because insert_buffer adds a number to the name
given, so the buffer was locked with the unchanged cells; it is now found as
the pin's one load. The stage then ran in 15 minutes::

   electrical: 1 drivers resized or buffered
     electrical_macro_buffer_136941: sg13g2_buf_4 after u_ring_arb.g_bank[3].u_sram.u_macro/A_DOUT[11] (RM_IHPSG13_1P_256x64_c2_bm_bist), 66.4 fF, limit 64.0 fF
   electrical: 2 nets routed again
   electrical: no pin over its capacitance or slew limit

The antenna check found no violation. fss_top_route_17_routed.png is the
top after detailed routing.

Sign-off
--------

The sign-off command's crossings check, run alone on the scan-stitched
database of this run, passed 23 of 23 items once the clear request and its
acknowledge were listed under their net names (tin_clear_req,
tin_clear_at_core).

make -j6 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record, started at
21:11 UTC at commit c9eef1c, failed flat-timing, clock-report and sdf-layout
within 15 minutes::

   Error: flat_timing.tcl, 1 1 nets not annotated by the SPEF, for example {u_ring_arb.g_bank\[3\].u_sram.u_macro/A_DOUT[11]}

The net from the SRAM pin to the new buffer had no wire. The buffer was
inserted before ``global_route -start_incremental``, so the incremental global
route never saw the new net and gave it no guides, and the router left it
alone. The stage's own check passed, because extraction gave the unrouted net
no capacitance. make signoff was stopped. The stage now starts the incremental
global route before its edits, and fails on any signal net of two pins or
more that has no wire, both after routing and in its check-only mode.

The stage ran again on the same post-route repair output (21:29 to 21:43
UTC) with the same buffer and the same figures, and no net without a wire
(the check found none in the final database either). make -j6 signoff
THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record was started again at 21:48
UTC at commit 4dc1595. Its four mode-switch steps failed at once, on the
layout simulation's copy of the bench, whose edit of ``info.exists(`` must
match exactly as often as stated and now met three uses (the new cases' event
keys)::

   tb/fss_tb.sv: 3 matches where 1 were expected: info\.exists\(

Commit 07f34eb states three, and make signoff was started once more at 21:58
UTC at that commit.

That make signoff was ended by a session stop before the sign-off command's
runs and the mode-switch runs had ended. It ran again at commit b06c5b2, whose
changes against 07f34eb are the model's self-test and make signoff's dry
run; neither is read by the layout or by any step. (A make -n signoff had
first recorded passes for steps whose command calls make: the sub-make ran
under -n and ended without an error. Those step files were deleted before the
run, and commit b06c5b2 makes a dry run record nothing.) make -j6 signoff
THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record, 22:37 UTC to 01:55 UTC, every
step run afresh on the layout of this run and fss_head_route_10:

========================== ====== ==============================================
step                       result figures
========================== ====== ==============================================
signoff-head               pass   SIGNOFF PASS fss_head, 28 checks; setup
                                  +0.118 ns, hold +0.082 ns
signoff-top                pass   SIGNOFF PASS fss_top, 30 checks (DRC 8,164 s,
                                  crossings 23 of 23, mutants 2 of 2); setup
                                  +0.194 ns, hold +0.148 ns
scan-sim-head              pass
scan-sim-top               pass
xcheck-netlist-head        pass
xcheck-netlist-top         pass
parasitics                 pass
flat-timing                pass   12 of 12: setup +0.079 ns (func_hi, slow),
                                  +0.088 ns (func_lo, slow), hold +0.090 ns
                                  (fast)
clock-report               pass   24 of 24: clk_hi 4.281 ns of insertion and
                                  0.520 ns of skew at slow, lclk 0.520 ns
                                  (func_lo), mclk 0.201 ns, scan_clk 0.520 ns
sdf-layout                 pass
mode-switch-slow           FAIL   mode_switch: every stream exact, pulse bound
                                  missed at the heads' muxes; head_switch
                                  stopped at 52.033 ns (below)
mode-switch-slow-diagnosis FAIL   mode_switch passes; head_switch as above
mode-switch-fast           FAIL   every stream exact in both runs, pulse bound
                                  missed at the heads' muxes
mode-switch-fast-diagnosis pass
========================== ====== ==============================================

Both levels are signed off by the sign-off command on this layout. The
sign-off command's record (runs/signoff.csv) now holds this layout's figures.

Mode switch
-----------

fss_top_route_17.mode_switch.txt has each run's lines. The shortest phases,
in steady state and no shorter at a switch:

======== ============ ===================== ===========================
corner   top mux      heads' muxes          bound
======== ============ ===================== ===========================
slow     3.571 ns     3.561 to 3.564 ns     3.569 ns
fast     3.571 ns     3.565 to 3.568 ns     3.569 ns
======== ============ ===================== ===========================

The top mux meets the bound at both corners (3.565 ns at slow on
fss_top_route_16); the heads' muxes are those of fss_head_route_10, as
before, and miss it by the rise and fall difference of their own cells. The
link streams of mode_switch at slow and fast and of head_switch at fast are
exact, and the runs with the bound lowered by 0.2 ns that ran to their end
pass.

head_switch at slow, in both runs, stopped at 52.033 ns: 'lnk0_valid is high
while lrst_n is low', at the first lclk edge after the first reset, which
falls at a random time from a random start state. The bench judges a port
closed from the reset pin's fall, as the RTL closes it. On the layout the
reset reaches the port's register through its asynchronous clear: sta with
those arcs timed gives, at slow, 5.21 to 5.61 ns from lrst_n to lnkN_valid,
6.13 ns from rst_n to tin_ready and 4.64 ns from mrst_n to tin_ready (1.67 to
2.23 ns at fast)::

   lrst_n -> input8785 (buf_4) -> two buf_8 -> u_head0/input2499 -> inv, nand2
   -> u_rst_link.released (CLR -> Q) 1.98 ns -> nand2b -> five buf_1
   -> lnk_valid (CLR -> Q) 5.03 ns -> output buffers -> lnk0_valid 5.44 ns

Commit 5c3fa6c writes those times with sdf-layout
(tests/layout_sim/reset_assert.tcl) and lets the layout copy of the bench
judge tin_ready and lnkN_valid closed from the worst of them after the fall;
the RTL bench is unchanged. A wrong reset_assert file fails the run ('unparsed
line'). The integration notes give the times (Resets, Open items): a beat or
word at a clock edge closer than that to a reset pin's fall can still be
taken. make mode-switch-layout LAYOUT_CORNER=slow LAYOUT_TESTS=head_switch,
with and without LAYOUT_PULSE_MARGIN=0.2, was started at that commit at 00:37
UTC. Both ended (8,688 s of simulation): head_switch at slow keeps every
link stream exact (lnk0 14,778 words in 103 packets, lnk1 4,593, lnk2 3,644,
lnk3 2,876, no word cut) and fails on the pulse checker alone, at the heads'
muxes (3.561 to 3.564 ns; the top mux 3.571 ns), and the run with the bound
lowered by 0.2 ns passes as a diagnosis. So every mode-switch run on this
layout keeps its streams exact and misses only the pulse bound at the heads'
muxes.

Other reports
-------------

make handoff (40 files; make handoff-verify: 0 differ), make power-report
(85.7 mW in func_hi and 50.4 mW in func_lo at typical), make
integration-tables and make tree-table-routed ran on this layout
(fss_top_route_17.tree_routed.txt: the SRAM clocks 0.144 ns ahead of the
clk_hi band to 0.119 ns behind at slow). The sign-off command's
``--release`` run was not made on this layout.
