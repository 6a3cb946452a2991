fss_top, second routed pass
===========================

The top was rebuilt from the tree stage at 8 threads with the flow of commit
c8362a8, on the head views of run fss_head_route_3. Against run
fss_top_route_1 the global route stage repairs func_lo, scan_shift and func_hi
in turn with margins (setup 0.3 ns, hold 0.15 ns, slew and capacitance 30%,
scan_en's case lifted for electrical repair), the detailed route stage has a
round of antenna repair, the heads' chains keep their scan_in ports and feed a
top segment from scan_out, and no run of one root ends on a synchroniser's
first stage.

Two attempts on the way did not stand. The clock gates' trees, built in a
session of their own at 100 um, were not balanced against the root trees, and
global route then ended at -2.98 ns of setup with up to ten hold buffers on a
register path. Holding hold buffers with dont_touch through later setup
repair left 3,398 supply pins unconnected (global_connect passes by them) and
stacked delay cells on the head's ring inputs.

Global route ended with no overflow and +0.026 ns of setup and +0.072 ns of
hold at its estimate. Detailed routing left no violation. Its antenna round
placed 48 diodes and left 3 of 23 nets.

Sign-off
--------

``signoff run signoff/fss_top.toml`` was run in parts (timing and layout,
logic, crossings, lvs). placement, grid, routing, macros, power, ir,
parasitics, corners, sdc, constrained, exceptions, size, structure, equiv,
rtl, crossings and lvs passed. drc was not run on this pass: the kit's deck
took 66 minutes on fss_top_route_1's GDS and passed there. bench, coverage,
mutants and gatesim were not part of these runs (CI runs the first three on
every landing). These remain, each in signoff/pending::

   slack      setup/func_hi/slow_1p08V_125C: -1.21 ns, tile_index[10]$_DFF_PN0_/Q to u_hash_ctl.match$_DFFE_PN0P_/D; 42 of 16260 endpoints miss
   electrical slew 4.674 ns at _30601_/B1 (46 pins), capacitance 815.6 fF at place25967/X (45 pins), fanout 16 at 14 clock gates' tree roots
   clocks     slew 855.9 ps at the typical corner on 43 clock pins
   antenna    3 nets, worst net8922 at a ratio of 472.65

========================= ================== ==================
figure                    fss_top_route_1    fss_top_route_2
========================= ================== ==================
setup, func_hi slow       -1.191 ns          -1.210 ns
endpoints missing setup   75 (23.1 ns)       42 (11.4 ns)
hold, worst mode          -0.352 ns          +0.026 ns
output setup, scan_out    -0.461 ns          met
antenna nets              23                 3
crossings, equiv, rtl     fail               pass
placed cells              44,703             47,018
cell area                 878,941 um2        917,860 um2
IR drop                   0.091%             0.086%
========================= ================== ==================

The project's scripts
---------------------

Flat timing in sta (make flat-timing, both levels' final netlists and per-corner
SPEF) misses setup by 1.291 ns in func_hi at slow and hold in every mode, the
worst -0.448 ns in func_lo at slow, which the top's sign-off against the head
views does not show. The clock report (make clock-report) finds the insertion
delay at 5.559 ns for clk_hi and 5.548 ns for lclk at slow, over 5.1 ns, and
the skew within each clock across the top and the heads at up to 1.959 ns in
func_hi and 2.266 ns in func_lo, over 0.6 ns. The trunk taps agree at their
means (build/fss_top/cts/trunk.rpt), so the spread is inside the top's trees
and between the top and the heads. The four-state netlist check (make
xcheck-netlist-top) passes in func_hi and func_lo. The scan shift simulation
(make scan-sim-top, about 17 minutes in Icarus) shifts a pattern through all twelve
chains clean: 1,449 or 1,450 registers each, 17,389 in all with the heads',
14 lockup latches, and 50 clock mux registers in 5 muxes unscanned.

Whole sign-off run
------------------

A whole ``signoff run signoff/fss_top.toml --record`` was then made on this
layout, with the head of run fss_head_route_3. It ended SIGNOFF OPEN with 25
checks passed, drc among them (4,014 s), and gatesim, mutants, coverage, lvs
and macros. antenna, slack, clocks and electrical are open with the items of
signoff/pending, and levels is open because the head's run is open. Its
figures were the top's first row in runs/signoff.csv. The wrong head views
(pin loads only, run fss_head_route_4) explain why flat timing and sign-off
disagree on this layout.
