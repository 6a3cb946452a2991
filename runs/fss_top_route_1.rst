fss_top, first routed pass
==========================

The top was rebuilt from the floorplan at commit 1d0c05f with 8 threads, on
the head views of run fss_head_route_2. Three changes came from run
fss_top_cts_1: channels sized for the wires that cross the strip (ring
channel 230 um, coder channel 170 um, five 150 um gaps in row B, die 5,400 by
1,480 um), buf_16 every 300 um in the trees below the top's roots, and the
scan ports bounded like asynchronous pins outside scan_shift.

Global route ended with no overflow in under two minutes (17,708 before)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          373427         89995           24.10%             0 /  0 /  0
   Metal3          632415        275572           43.57%             0 /  0 /  0
   Metal4          638089         35892            5.62%             0 /  0 /  0
   Metal5          775615        257237           33.17%             0 /  0 /  0

Detailed routing took 7 minutes 39 seconds and left no violation. The core
tree's mean register came to 4.26 ns after clk_hi at the slow corner (5.5 ns
before), and setup after the tree was -0.97 ns at estimated wires (-4.21 ns
before).

Sign-off
--------

``signoff run signoff/fss_top.toml`` was run in three parts (timing and
layout, logic, decks). placement, grid, routing, macros, power, parasitics,
corners, ir, sdc, constrained, exceptions, size, lvs and drc passed (the
kit's deck took 66 minutes; sign-off notes that density was not checked and
that the heads and SRAMs are black boxes there). These failed:

============ ==================================================================
check        first item and cause
============ ==================================================================
slack        setup func_hi slow -1.191 ns (tile_index[10] to u_hash_ctl.match,
             weak drivers on 100 to 190 fF); output setup -0.461 ns (u_head3
             scan_out[1] to scan_out[7], across the strip); hold scan_shift
             slow -0.352 ns (tin_cfg to u_tin_fifo.mem, 334 endpoints)
electrical   scan_en tree slew 5.2 ns at slow (a string of buf_1 that the
             flow's repair never saw, scan_en being constant in every mode);
             clock gate roots driving 16 buffers against the fanout limit of 8
clocks       clock slew 368 ps at typical on 49 pins, behind the same gates
antenna      23 nets on Metal3, ratios up to 241 against 200
structure    the 10 lockup latches had no [[allow]] entry
crossings    1,120 crossings in func_hi had no [[crossing]] entry
equiv, rtl   the heads' scan_in pins were driven by a top segment's last
             register, where the RTL has the port
============ ==================================================================

The flow's own figure after extraction was +1.19 ns of setup; it is read
with one extraction corner and is not sign-off's.

Fixes for the next pass: the global route stage repairs every mode in turn
with slew and capacitance margins of 30%, setup margin 0.3 ns and hold margin
0.15 ns, with scan_en's case lifted for repair_design; the clock gates' trees
are built in a session of their own at the head's 100 um; a post-route round
of antenna repair; the heads' chains keep their scan_in ports and feed the
top segment from their scan_out; crossing and latch entries in the sign-off
configuration; and no run of one root ends on a synchroniser's first stage,
which the crossings check found at u_seq_rst.meta.
