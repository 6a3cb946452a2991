fss_top, scan chains and the first clock tree
=============================================

The top was placed, stitched and given its trees and trunks at commit e4d586a
with 8 threads, on the head views of run fss_head_route_2. Detailed placement
came out at +0.522 ns of setup slack with ideal clocks (38,823 cells).

Scan
----

The stitch stage found 6,736 scan flops on the core root, 427 on the mclk root
and 38 on the sequencer root. With the heads' chains of 1,273 and 1,274 flops
the twelve port chains are 1,449 or 1,450 flops long (0.07% apart, against the
10% allowed), with segments of 176 and 175 top flops in front of each head
chain and 10 lockup latches. The scan shift simulation has not been run on the
top, whose final netlist does not exist yet.

Trunks
------

The trees below the three scan muxes and the 157 clock gates took 2,635
buffers. Each trunk tap was then delayed to the latest tap's total
(build/fss_top/cts/trunk.rpt, latencies to the mean register in ns)::

   clock     tap          slow ns    fast ns slow after fast after  cells
   clk_hi    top            5.535      2.751      5.535      2.751      0
   clk_hi    u_head2        3.498      1.757      5.315      2.546      4
   clk_hi    u_head3        3.886      2.005      5.649      2.774      3
   clk_hi    u_head1        2.837      1.349      5.354      2.439      5
   clk_hi    u_head0        2.247      0.996      5.324      2.330      6
   lclk      u_head0        3.879      1.960      4.701      2.316      2
   lclk      top            4.695      2.265      4.695      2.265      0
   lclk      u_head2        2.908      1.369      4.673      2.139      3
   lclk      seq            3.104      1.578      4.438      2.153      3
   scan_clk  core           5.321      2.671      5.321      2.671      0
   scan_clk  u_head0        1.953      0.878      5.073      2.227      7

The means now agree within 0.33 ns at slow, but the top's own core tree sets
the target: its mean register sits 5.5 ns after the clk_hi port, over the
5.1 ns insertion limit before any spread. The tree below the core scan mux
runs in strings of single buf_8 cells 100 um apart (clkbuf_1_1_0 to
clkbuf_1_1_6 on the worst path), 2.5 ns from the mux to a leaf, because the
head's 100 um buffer distance was kept for a 5.4 mm strip. The tree has to
be rebuilt with a longer buffer distance and larger cells, or fed from the
spine at several points, before the insertion and skew targets can be met.

Timing after the tree
---------------------

After repair in func_lo, scan_shift and func_hi, setup at the slow corner in
func_hi was -4.207 ns (TNS -12.87 ns), on three kinds of path: scan_in to a
scan flop of another root under the 7.0 ns crossing bound, and a head's
scan_out to the top's scan_out port under the same bound. Both count from the
core clock's mean arrival, which is 5.9 ns at the worst register, so the port
budget alone fills the bound. Hold was +0.100 ns after repair.

================================ ============ ============
figure                           placement    after tree
================================ ============ ============
setup WNS, func_hi, slow         +0.522 ns    -4.207 ns
hold WNS                         -0.932 ns    +0.100 ns
cells                            38,823       44,488
cell area                        740,192 um2  848,167 um2
utilisation of the core          0.838        0.854
================================ ============ ============

The spine wires are not held to Metal5. Routing, GDS and sign-off of the top
have not run.

Global route
------------

The flow's global route stage (50 congestion iterations) was still removing
overflow when this record was written. A probe on the same cts.odb, with the
stage's 0.3 adjustment on Metal2 to Metal5 and five congestion iterations
(``global_route -congestion_iterations 5 -allow_congestion``, 4 threads),
ended with this overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          393292        117112           29.78%             1 /  4 / 1686
   Metal3          481355        271419           56.39%             4 /  1 / 5905
   Metal4          399052         65191           16.34%             2 /  5 / 8016
   Metal5          467788        223186           47.71%             5 /  1 / 2101
   Total          1741487        676908           38.87%            12 / 11 / 17708

Of the 13,500 overflowed tiles in its report, 8,900 lie between x = 1,000 and
3,000 um and 7,000 between y = 900 and 1,100 um, that is in the ring channel's
north half, SRAM row B and the coder channel west of the middle, where the
read-data buses of head_pay_rdata cross the channel (design review R9).
Another 1,267 lie at y = 300 to 400 um, over the heads. The top's cells sit
mostly in the western four fifths of the strip (fss_top_tree.png), so the
channel's east end is nearly empty while its middle overflows.
