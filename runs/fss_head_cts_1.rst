fss_head, clock tree
====================

The first two runs of the clock tree stage on the stitched head, at 6 threads.
Both stop the tree at 8 sinks a leaf and buffer the trunk every 100 um, and
clock_tree_synthesis found the expected roots::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 39 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 187 sinks.
   [INFO CTS-0011]  Clock net "link_clk" for macros has 83 sinks.
   [INFO CTS-0011]  Clock net "link_clk_regs" for registers has 113 sinks.

The "macros" are the clock gates, each the root of its own small tree. The
tree has 130 roots, 930 buffers and 2,685 sinks, and the electrical report is
empty.

Scan muxes moved to the middle of their trees
---------------------------------------------

In the first run the link sinks' mean latency was 1.0 ns later than the core's
at the slow corner, and the root cells showed why::

   1    0.153    0.956    0.725    1.164 ^ u_link_root.u_join/X (sg13g2_or2_1)
   1    0.003    0.073    0.600    1.764 ^ u_link_scan.u_cell/X (sg13g2_mux2_1)

The scan mux had been moved from beside its OR gate to (757, 272) um, the core's
to (471, 559) um, so the RTL's sg13g2_or2_1 drove the whole trunk. The stage now
puts each scan mux beside its OR gate and fixes all seven root cells before
the tree is built. The OR gate's delay fell to 0.115 ns and the mux's to 0.161
ns.

Link root later than the core
-----------------------------

The specification delays the link root until its sinks' mean latency equals
the core's. Here the link sinks arrive later, so no delay cell can close the
gap. The worst link path, for one, passes three balancing buffers of the tree
builder ahead of its clock gate::

   1    0.010    0.030    0.110    2.010 ^ delaybuf_16_lclk/X (sg13g2_buf_8)
   1    0.009    0.029    0.100    2.110 ^ delaybuf_17_lclk/X (sg13g2_buf_8)
   1    0.010    0.029    0.099    2.210 ^ delaybuf_18_lclk/X (sg13g2_buf_8)

Each delay cell made the difference larger and was taken out again. Only a
sg13g2_buf_2 stayed, since it drives the 0.16 pF wire to the tree's root buffer
faster than the mux did::

   link root: sg13g2_dlygate4sd3_1 as link_root_delay_0, mismatch 0.7649786359920085 to 1.367615243275111 ns
   link root: sg13g2_buf_2 as link_root_delay_0, mismatch 0.7649786359920085 to 0.46845316514776414 ns

============== ========= ============= ============= ============ ============
corner         root      run 1 before  run 1 after   run 2 before run 2 after
============== ========= ============= ============= ============ ============
slow           core, ns  2.419         2.419         2.368        2.368
slow           link, ns  3.416         3.415         3.133        2.834
fast           core, ns  1.042         1.042         1.003        1.003
fast           link, ns  1.514         1.512         1.303        1.208
============== ========= ============= ============= ============ ============

The means are therefore still 0.47 ns apart at the slow corner and 0.21 ns at
the fast. Closing them needs a faster link tree (fewer levels or no balancing
buffers above its gates) rather than a delay, and that was not tried.

Timing
------

=============================== ============ ============
figure                          run 1        run 2
=============================== ============ ============
setup WNS, ns (slow)            -3.416       -2.963
setup TNS, ns (slow)            -3.515       -3.164
hold WNS, ns (worst corner)     +0.053       +0.053
hold buffers                    not counted  327
cells                           14,305       14,352
cell area, um2                  281,740      282,593
=============================== ============ ============

The worst path is the bound from hsel into the core mux's clk_hi synchroniser.
hsel's 6.4 ns of input delay counts from a link register at the mean arrival
(3.0 ns in run 2), and -ignore_clock_latency leaves that reference in, so the
path needs 9.7 ns against a 7.0 ns bound. No layout can meet it while the budget
is 40% of lclk and the bound 7.0 ns. The rest of TNS is four ring inputs
(pay_rdata) within 0.15 ns.
