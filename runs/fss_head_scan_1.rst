fss_head, chain stitching
=========================

The first run of the stitching stage on the detailed placement, at 6 threads.
The placement itself was rerun at that count and reached +0.055 ns of setup WNS
and -0.676 ns of hold WNS (ideal clocks), against +0.10 and -0.67 at 8 threads.

Stitching
---------

flow/lib/scan_stitch.tcl found 1,417 scan flops on the core root and 1,130 on
the link root, and built two chains with one lockup latch::

   scan flops: 1417 on the core root, 1130 on the link root
   chain 0: 1273 scan flops from u_link_fifo.store\[5\]\[2\]$_DFF_P_ to passed_pay\[7\]$_DFF_PN0_
   chain 1: 1274 scan flops from lnk_data\[3\]$_DFF_P_ to u_link_fifo.store\[6\]\[2\]$_DFF_P_
   lockup latches: 1

Neither chain ends on a synchroniser's first stage, and the ten registers of
the core mux stay out. Each new Q load pushed 73 nets over the fanout limit of
8, and repair_design buffered them (``RSZ-0038 Inserted 73 buffers in 73
nets``).

Scan ports timed against scan_clk
---------------------------------

The first run, with the scan ports timed against scan_clk in every mode as the
port constraints then stood, reported -18.49 ns of setup WNS in func_hi::

   Startpoint: scan_in[0] (input port clocked by scan_clk)
   Endpoint: u_link_fifo.store[1][2]$_DFF_P_
                           16.000 7136.000 ^ input external delay
                                  -16.678   slack (VIOLATED)

The SCD setup arcs of sg13g2_sdfrbpq_1 have no condition on SCE, so scan_en at 0
does not remove them, and a 16 ns scan_clk budget into a clk_hi capture can
never be met. The path carries no data outside scan_shift. The head's scan ports
are now timed against the core clock at 40% of its period, which is the same
16 ns against scan_clk in scan_shift. This changed constraints/fss_head.ports.sdc.

================================ ============ ============
figure                           scan_clk     core clock
================================ ============ ============
setup WNS, ns                    -18.49       +0.055
setup TNS, ns                    -62.43       0
hold WNS, ns (ideal clocks)      -0.614       -0.625
cells                            12,867       12,866
cell area, um2                   251,137      251,117
================================ ============ ============

Chain order was not flushed in simulation, and no test pattern was run.
