fss_top_route_15 and fss_head_route_10, the layout of the four RTL mends
=========================================================================

Both levels laid out again for the RTL of commit 9bbe9d0, which mends four
faults of release 1.1's RTL (frozen at 8be81ed) against the specification and
the interface. The flow is fss_top_route_14's (commit 0275b52, lockup latches
beside their launching flops, rising-edge balance), unchanged. The build
folder started empty on a new machine, and make built every stage from the
committed files at 8 threads, the head first and then the top; no layout
input has changed since 9bbe9d0. The sign-off steps then ran as make signoff
in the same checkout (section Sign-off).

The four faults
---------------

- A configuration beat with tin_first between two tiles restarted the tile
  count. tile_writer chose position 0 whenever beat_first was set, also for
  a configuration beat waiting at the FIFO output or one already taken.
  Position 0 now needs a valid pixel beat. Test: config_first (top's extra
  bench); planted fault config_beat_first.
- A nak given while the last word of the packet on the pins waited was
  followed by a new packet first. link_tx returned to idle when the last
  word was loaded and chose the next packet at once. A packet now starts
  only with the pins free. Test: nak_last_word (top's extra bench); planted
  fault start_while_busy.
- A FIFO side's reset, taken from another domain's pin, fell between the
  edges of logic that keeps running: mrst_n cleared the tile input FIFO's
  read side, and rst_n (through head_on) or lrst_n a link FIFO side, at any
  instant. Each such FIFO reset is now taken at the second edge of the clock
  that keeps running (rst_edge_sync for mrst_n and lrst_n, whose first stage
  the pin clears, and u_on_sync for head_on), and both sides of the FIFO are
  cleared at that edge. Test: make reset-edges (the reset edge checker on
  reset_alone, reset_sweep and head_switch); make reset-edges-fault.
- link_restart, a one-cycle pulse, was lost when a head's mux took its last
  clk_hi edge one edge after the top's. A head now toggles link_restart once
  per restart and holds it, and ring_arb detects the change. Test: make
  restart-switch (head 1's select 2 ns late, lrst_n timed onto 32 changes);
  make restart-switch-fault.

The tests were written from the specification and the interface, each run
first on the RTL before its mend, where it failed as the table says, and then
kept as a planted fault that puts the old code back into an RTL copy
(tb/README.rst, Planted faults). On the mended RTL every run of the bench,
both extra benches, make reset-edges and make restart-switch pass. With
nak_last_word's nak moved later in scratch builds, the old order is kept
only for a packet chosen in the lclk cycle of the nak or the next, the figure
now in the interface's answer table.

The documents were changed with the RTL: the specification's Resets (the
three cases taken at an edge, Minimum reset length), its Mode sequencer
(link_restart is the one register between the top and a head that can change
in a switch, as a held level), and the interface's tin_ready rule after
mrst_n alone (it falls at the second core clock edge and rises 3 core clock
cycles later than before), which the bench now checks.

Layout
------

Built by make from an empty build folder, 8 threads, from 01:52 UTC: the
head's GDS at 02:24, the top placed at 02:38, its tree stage to 03:14, global
route with its repair sessions to 04:11, detailed route to 04:51, post-route
repair to 06:01 and the GDS at 06:02.

================================ ========= ========= ========= ======= ==========
stage                            WNS ns    TNS ns    hold ns   cells   area um2
================================ ========= ========= ========= ======= ==========
head, global route               -0.045    -0.059    +0.101    15,990  303,319
head, detailed route             +0.005    0         +0.090    15,992  303,330
head, post-route repair func_hi  +0.053    0         +0.075    15,994  303,337
top, global route                -0.425    -0.425    +0.145    49,620  937,936
top, detailed route              -0.927    -4.174    +0.090    49,793  938,878
top, post-route repair func_hi   +0.062    0         +0.140    50,433  950,158
================================ ========= ========= ========= ======= ==========

Detailed routing left no violation at either level. The top's post-route
repair met setup in its first func_hi session (fss_top_route_14 needed
three). At the tree stage (make tree-table, estimated wires, slow) the top's
scan_clk sinks span 0.219 ns in scan_shift, against the window of 0.435 ns.

.. image:: fss_top_route_15_routed.png

Sign-off
--------

make signoff ran in the same checkout and build folder at commit e84bcd2
(SIGNOFF_JOBS=4, SIGNOFF_FLAGS=--record), from 06:04 UTC. The head's three
steps had run before the top's GDS was written, on files of the same content,
and were kept.

==================== ====== ==========================================================
step                 result figures
==================== ====== ==========================================================
signoff-head         pass   SIGNOFF PASS, setup +0.118 ns, hold +0.082 ns, cell area
                            303,337 um2, power 5.71 mW
scan-sim-head        pass
xcheck-netlist-head  pass
signoff-top          FAIL   electrical: fanout37000/X 313.5 fF against 300 fF at slow
                            (an sg13g2_buf_1, five of its ten loads antenna diodes);
                            21 checks passed (slack 60 of 60), the others had not
                            ended at landing
scan-sim-top         pass
xcheck-netlist-top   pass
parasitics           pass
flat-timing          pass   12 of 12: setup +0.063 ns, hold +0.090 ns
clock-report         pass   24 of 24 items (fss_top_route_15.clock.txt)
sdf-layout           pass
mode-switch steps    FAIL   the layout simulation's copy of the bench did not build
==================== ====== ==========================================================

The four mode-switch steps failed before simulating: Icarus 13 rejected the
copy of the bench, which held two constructs of the bench's new link load
code (a case on test inside an if, and arrays filled with a default pattern).
Commit 6a69420 teaches tests/layout_sim/bench_copy.py both, and the four
steps ran again as make targets of their own in the same build at that
commit, from 06:16 UTC. At landing, after 55 minutes of simulation, no run
had printed a failure; their results are not known, and the runs end with
the session.

The insertion and skew report meets all of its 24 items in a make signoff for
the first time: clk_hi 4.199 ns of insertion and 0.499 ns of skew at slow,
lclk 0.508 ns in func_lo, mclk 0.193 ns, scan_clk 0.535 ns in scan_shift (at
fast at most 0.202 ns). The layout simulation's SDF leaves out 432 wires from
one driver to several SRAM bus pins, at most 0.127 ns at slow; with every
hold slack at slow 0.282 ns or more (flat timing), those wires cannot turn a
hold into a miss at that corner.

Not run on this layout: make handoff, make power-report, make
integration-tables, make tree-table-routed and the sign-off command's
--release.
