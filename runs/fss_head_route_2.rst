fss_head, every mode repaired before routing
============================================

The head was rebuilt from the floorplan at 8 threads at commit e4d586a, with
three changes from fss_head_route_1: the hsel port budget, hold repair in every
mode after the tree, and a larger antenna ratio margin.

The hsel input had 6.4 ns against lclk's mean arrival and then entered the
clk_hi leg's synchroniser under the 7.0 ns crossing bound, which the port's
delay alone used up (setup -3.41 ns). It now has 2.4 ns. The tree stage repairs
func_lo, scan_shift and func_hi in turn, each in its own session, since one
session holds one mode's constraints and repair in func_hi alone had left
-0.47 ns of hold in scan_shift. The antenna margin went from 30% to 50%, since
one net had been left at a ratio of 208.5.

``signoff run signoff/fss_head.toml --only timing,layout`` then passed 14 of 15
checks (antenna among them) and failed slack on five items::

   hold/func_lo/fast_1p32V_m40C     -0.030575 ns, scan_in[0] to u_link_fifo.store[3][2]$_DFF_P_/SCD
   setup/scan_shift/slow_1p08V_125C -0.074802 ns, hsel[1] to u_core_mux.u_req_lo.meta$_DFF_PN0_/D
   hold/scan_shift/slow_1p08V_125C  -0.059164 ns, scan_in[1] to lnk_data[3]$_DFF_P_/SCD
   hold/scan_shift/typ_1p20V_25C    -0.054601 ns, the same path
   hold/scan_shift/fast_1p32V_m40C  -0.051439 ns, the same path

They stand in signoff/pending. The post-route repair stage (flow/lib/eco.tcl)
repaired them on extracted wires in func_lo (132 cells), but its detailed
routing stopped, first on wires that the router could not read back at port
and macro pins (DRT-1010) and then with a connectivity error (DRT-0206), so it
is not in the chain to the GDS.

================================ ================= =================
figure                           fss_head_route_1  this run
================================ ================= =================
setup WNS, sign-off, worst mode  -3.41 ns          -0.075 ns
hold WNS, sign-off, worst mode   -0.47 ns          -0.059 ns
antenna nets over 200            1                 0
global route overflow            0                 0
detailed route violations        0                 0
cells                            not recorded      14,793
cell area                        283,656 um2       289,502 um2
================================ ================= =================

Slack after the tree stage (estimated wires) was +0.008 ns setup and +0.100 ns
hold in func_hi, and after detailed routing with extracted wires +0.228 ns and
-0.218 ns in func_hi. make scan-sim-head shifted both chains of this
netlist clean (1,273 flops, and 1,274 with one lockup latch; the 10 mux
registers unscanned), and make xcheck-netlist-head found no unknown control
output after reset in func_hi or func_lo. DRC and LVS were not run.

make clock-report-head on this layout, from the head's own ports (ns)::

   func_hi/slow         clk_hi_insertion          3.175        5.1  met
   func_hi/slow         clk_hi_skew               0.483        0.6  met
   func_lo/slow         lclk_insertion            3.777        5.1  met
   func_lo/slow         lclk_skew                 0.536        0.6  met
   scan_shift/slow      scan_clk_skew             1.096        0.6  info
