fss_head, views on extracted wires
==================================

The head was rebuilt from the floorplan at 8 threads with the flow of commit
fdfeed9. Against run fss_head_route_3 it has four changes: placement and
global-route estimates are scaled per corner, global route repairs each mode
electrically before routing (commit c8362a8, which the head had not yet run),
hold repair at global route uses a 0.1 ns margin without sg13g2_dlygate4sd3_1,
and every session that times extracted wires reads them back as SPEF.

The last change fixes the head's timing views. extract_parasitics alone leaves
the timer unannotated in this OpenROAD, so the views of fss_head_route_3 were
written with pin loads only. The latency reports that the top's trunk reads
show the effect (build/fss_head/abstract/latency_CORNER.rpt, mean over the
registers, ns):

======= ========= ================ ================
corner  clock     fss_head_route_3 fss_head_route_4
======= ========= ================ ================
slow    clk_hi    1.942            2.823
slow    lclk      2.337            3.402
typ     clk_hi    1.230            1.721
typ     lclk      1.479            2.083
fast    clk_hi    0.840            1.113
fast    lclk      1.010            1.353
======= ========= ================ ================

The link root trim (build/fss_head/cts/latency.rpt)::

   corner   root      before ns     after ns
   slow     core          3.476        3.476
   slow     link          3.320        3.583
   fast     core          1.422        1.422
   fast     link          1.316        1.428

Detailed routing ended with no violation; its antenna round found two nets
after the first pass and none after the second.

``signoff run signoff/fss_head.toml`` (every check, --record) ended SIGNOFF
OPEN in 16.6 minutes: 26 checks pass, among them drc, lvs, antenna, crossings,
equiv, rtl, gatesim, electrical, mutants, power and ir. Two items are open, in
signoff/pending::

   setup/func_hi/slow_1p08V_125C: -0.015008 ns (at least 0), dsc_rdata[24] to u_dsc_walk.rdata_q[24]$_DFF_P_/D; 2 of 5361 endpoints miss, by 0.02799 ns in all
   port_skew/func_hi/slow_1p08V_125C/lclk: 0.52947 ns (at most 0.5), u_core_mux.u_req_lo.meta$_DFF_PN0_/CLK at 3.987, mean 3.457; 1 of 66 port registers over

========================= ================== =================
figure                    fss_head_route_3   fss_head_route_4
========================= ================== =================
setup, func_hi slow       -0.481 ns          -0.015 ns
setup, scan_shift slow    +0.281 ns          +0.190 ns
hold, worst               +0.119 ns          +0.058 ns
                                             (func_hi fast, hsel)
port skew, lclk           met                0.529 ns (0.5)
antenna nets              0                  0
placed cells              15,671             14,749
cell area                 303,696 um2        288,787 um2
========================= ================== =================

The port-skew miss is on the glitch-free mux's synchroniser. The tree builder
strings 34 delay buffers on the lclk port net ahead of the mux's registers,
which balances them against the link tree as estimated before its root is
trimmed, and puts them 0.53 ns after the mean of the lclk port registers. The
same skew makes hold repair put two delay cells on hsel. The stage that
follows the trim does not yet pull these registers back to the link mean.

The project's own scripts on this head's final netlist passed: make
clock-report-head (worst insertion 3.804 ns and skew 0.499 ns, lclk in func_lo
at the slow corner, against 5.1 and 0.6 ns), make scan-sim-head (chain 0 of
1,273 registers and chain 1 of 1,274 with its lockup latch, 10 clock mux
registers unscanned) and make xcheck-netlist-head (func_hi and func_lo).

Mux registers pulled back (fss_head_route_5)
--------------------------------------------

The tree stage now takes buffers of that string out after the link root trim
(doc, Head clock tree). The head was rebuilt with it at 8 threads; the tree
stage's log shows the mux registers at slow going from 3.897 to 3.602 ns
against 3.524 ns for the other lclk registers, after three buffers. Only
``signoff run signoff/fss_head.toml --only timing`` was run on that head:
clocks pass 18 of 18 (port skew met), and slack is open on one item,
setup/func_hi/slow at -0.011 ns on the same two ring inputs. No whole run,
no own script and no top has been made with this head, so the top of run
fss_top_route_3 and the head row of runs/signoff.csv are run
fss_head_route_4's.
