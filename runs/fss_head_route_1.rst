fss_head, routing and first sign-off
====================================

Two passes from the clock tree to the GDS, at 6 threads. Both global routes
had no overflow (12.9% of the Metal2 to Metal5 resources used), and both
detailed routes ended with no violation (``DRT-0199 Number of violations = 0``).

Tree balanced in func_hi
------------------------

Sign-off of the first pass failed hold and removal in func_lo by up to 3.1 ns
(125 endpoints) and port skew at lclk::

   fail hold/func_lo/slow_1p08V_125C: -3.1093 ns (at least 0), u_link_fifo.g_sync[0].u_rd_gray.d$_DFF_PN0_/Q to u_link_fifo.g_sync[0].u_rd_gray.meta$_DFF_PN0_/D
   fail port_skew/func_lo/slow_1p08V_125C/lclk: 1.8623 ns (at most 0.5)

The tree had been built in func_hi, where the lclk leg of the core mux is
stopped. The tree builder balanced that leg against the link tree with 36
buffers in series (delaybuf_46_lclk to delaybuf_81_lclk, 4.1 ns at the slow
corner), so in func_lo the core sinks lay 3.7 ns behind the link sinks. The
tree is now built with func_lo's constraints and repaired in func_hi in a
second session. The scan lockup latch and its output net also shared a name,
which stopped the power check's netlist read, and are now named apart. Antenna
repair runs with a margin of 30%.

=================================== ============== ==============
figure                              pass 1         pass 2
=================================== ============== ==============
core mean latency, slow/fast, ns    2.368 / 1.003  3.307 / 1.415
link mean before delay, ns          3.133 / 1.303  3.115 / 1.295
link mean after delay, ns           2.834 / 1.208  3.399 / 1.415
cells at the tree stage             14,352         14,400
hold buffers at the tree stage      327            351
global route overflow               0              0
DRC markers after routing           0              0
sign-off setup WNS slow/fast, ns    -2.87 / -0.79  -3.41 / -0.99
sign-off hold WNS func_lo, ns       -3.11          -0.034
sign-off failed checks              antenna,       antenna, slack
                                    power, ir,
                                    parasitics,
                                    slack, clocks
cell area, um2                      282,531        283,656
=================================== ============== ==============

Pass 2 kept one sg13g2_dlygate4sd2_1 at the link root, which left the link
mean 0.09 ns after the core's at the slow corner and equal at the fast.

What still fails
----------------

* Setup from hsel into the core mux's clk_hi synchroniser, in every mode. Its
  40% budget counts from the link mean arrival and the 7.0 ns bound keeps that
  latency in, so the path needs about 10 ns. No layout meets it.
* Hold within 0.05 ns on hsel and pay_rdata inputs at the fast corner, and in
  scan_shift on lnk_ack_seq inputs (-0.47 ns, 15 endpoints). The flow repairs
  hold only in func_hi and not after routing.
* scan_shift setup -13.46 ns from hsel into u_req_lo.
* One antenna net (u_pay_fetch.rdata_q[12], ratio 208.5 against 200).

The checks drc, lvs, crossings and the rest were not run. The chains were not
flushed in simulation.
