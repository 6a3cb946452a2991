fss_top, mode switch on the final layout
========================================

The bench's mode_switch and head_switch runs are made on the final netlists, fss_top with its
four fss_head copies, with SDF written from the extracted wires at the slow and the fast corner
and annotated in Icarus 13 (tests/layout_sim/README.rst). The pulse checker watches
core_mux_clk in the top and in each head, and every phase must be at least half the clk_hi
period, 3.571 ns, less the checker's 2 ps for rounding.

The runs on the final layout of run fss_top_route_8, the layout of record, made by make signoff,
are in the first section below, those on fss_top_route_7 in the second and those on
fss_top_route_6 (pass c) in the third, all with the heads of run fss_head_route_5c. The earlier runs, further below, were made on
stand-ins before that layout existed: a final head layout of this rebuild with its extracted
wires, and the top's netlist of its clock tree stage from an earlier iteration, timed on its
cells alone because that stage has no routed wires to extract.

On the final layout of fss_top_route_8
--------------------------------------

The same eight runs were made by make signoff from a clean checkout of commit 9979f66 (run
fss_top_route_8, runs/fss_top_route_8.rst), two runs at a time in each of four steps. The bench's
sim time is in the column, and no run printed an SDF message. Every phase is that of
fss_top_route_7 to the picosecond, because both layouts have the same clock trees. The planted
glitch was run after make signoff on the same build (``make mode-switch-layout-fault
LAYOUT_PULSE_MARGIN=0.2`` at slow, commit 396bdd5) and is caught at the top mux, a phase of
1.001 ns at 344.6 ns.

========================== ====== ===== ======== ===== ===== ===== ===== ===== ======= ==========================
run                        corner bound sim time top   head0 head1 head2 head3 verdict message
========================== ====== ===== ======== ===== ===== ===== ===== ===== ======= ==========================
mode_switch                slow   3.569 870 s    3.544 3.721 3.707 3.646 3.660 FAIL    top mux phase at 315.1 ns
mode_switch                fast   3.569 789 s    3.554 3.620 3.629 3.615 3.617 FAIL    top mux phase at 317.0 ns
head_switch                slow   3.569 912 s    none  3.421 none  none  none  FAIL    head 0 mux phase at
                                                                                         316.3 ns
head_switch                fast   3.569 814 s    3.554 none  none  none  none  FAIL    top mux phase at 317.0 ns
mode_switch, margin        slow   3.371 2,344 s  3.544 3.421 3.435 3.496 3.482 PASS    none
mode_switch, margin        fast   3.371 2,047 s  3.554 3.522 3.513 3.527 3.525 PASS    none
head_switch, margin        slow   3.371 3,917 s  3.544 3.421 3.435 3.496 3.482 PASS    none
head_switch, margin        fast   3.371 3,407 s  3.554 3.522 3.513 3.527 3.525 PASS    none
planted glitch, margin     slow   3.371 699 s    1.001 3.421 3.435 3.496 3.482 PASS    caught at the top mux
========================== ====== ===== ======== ===== ===== ===== ===== ===== ======= ==========================

On the final layout of fss_top_route_7
--------------------------------------

The same runs on the final netlists of run fss_top_route_7 (the top's 53,152 cells, its clock
leaves split at the tree stage), with SDF from its per-corner SPEF, one thread a run, from a
checkout of commit 22b242a. None of these runs prints an SDF message. The first attempt did not
build, because the bench package's new ring monitor tables had an aggregate initialiser that
Icarus refuses; commit 22b242a removed it.

========================== ====== ===== ========== ======== ===== ===== ===== ===== ===== ======= ==========================
run                        corner bound simulated  sim time top   head0 head1 head2 head3 verdict message
========================== ====== ===== ========== ======== ===== ===== ===== ===== ===== ======= ==========================
mode_switch                slow   3.569 315.1 ns   1,059 s  3.544 3.721 3.707 3.646 3.660 FAIL    top mux phase at 315.1 ns
mode_switch                fast   3.569 317.0 ns   920 s    3.554 3.620 3.629 3.615 3.617 FAIL    top mux phase at 317.0 ns
head_switch                slow   3.569 316.3 ns   929 s    none  3.421 none  none  none  FAIL    head 0 mux phase at
                                                                                                  316.3 ns
head_switch                fast   3.569 317.0 ns   893 s    3.554 none  none  none  none  FAIL    top mux phase at 317.0 ns
mode_switch, margin        slow   3.371 522.9 us   2,658 s  3.544 3.421 3.435 3.496 3.482 PASS    none
mode_switch, margin        fast   3.371 522.8 us   2,351 s  3.554 3.522 3.513 3.527 3.525 PASS    none
head_switch, margin        slow   3.371 1,039.8 us 4,558 s  3.544 3.421 3.435 3.496 3.482 PASS    none
head_switch, margin        fast   3.371 1,039.8 us 3,817 s  3.554 3.522 3.513 3.527 3.525 PASS    none
planted glitch, margin     slow   3.371 344.6 ns   1,136 s  1.001 3.421 3.435 3.496 3.482 PASS    caught at the top mux
========================== ====== ===== ========== ======== ===== ===== ===== ===== ===== ======= ==========================

================ ================================================ ==================
input            file                                             sha256, first 16
================ ================================================ ==================
top netlist      build/fss_top/final/final.v                      c41fa81293944dd7
head netlist     build/fss_head/final/final.v                     32b9c974371e7862
top SDF          build/layout_sim/sdf/fss_top_slow.sdf, _fast     de8705ff6b0ccae9,
                                                                  2d7412b6cfaa4617
head SDF         build/layout_sim/sdf/fss_head_slow.sdf, _fast    59c6fb3f94c6ba85,
                                                                  64e8a7b419acfa95
clock arrivals   build/layout_sim/sdf/arrival_slow.txt, _fast     08e46ed3bef6fc47,
                                                                  7a7d26ecc926a1b8
================ ================================================ ==================

Every run at the bound stops on the pulse bound, as on fss_top_route_6: the top mux's shortest
phase is 3.544 ns at slow and 3.554 ns at fast, and head 0's mux in head_switch is 3.421 ns at
slow (3.507 ns at head 2 on fss_top_route_6; the heads are the same, and their clocks now reach
them through the top's rebuilt tree). With the bound lowered by 0.2 ns, mode_switch and
head_switch run to their end with BENCH PASS at slow and at fast, so every link stream is exact
with no lost, duplicated or reordered tile, and the planted glitch at the top mux is caught. The
sim time column is the simulation alone; each run also spent a few minutes on the copies, the
build and the annotation.

On the final layout of fss_top_route_6
--------------------------------------

The runs below were made with ``make mode-switch-layout`` and ``make mode-switch-layout-fault``
on the final netlists of run fss_top_route_6 (the top's 51,262 cells and the four head copies),
with SDF from their per-corner SPEF, one thread a run. The netlist copy joins the top's port bit
scan_out[11] to its buffer (SDF message on scan_out[11], below), and none of these runs prints
an SDF message. Phases are in ns, and a margin run has the bound lowered by 0.2 ns
(``LAYOUT_PULSE_MARGIN=0.2``).

========================== ====== ===== ========== ======== ===== ===== ===== ===== ===== ======= ==========================
run                        corner bound simulated  wall     top   head0 head1 head2 head3 verdict message
========================== ====== ===== ========== ======== ===== ===== ===== ===== ===== ======= ==========================
mode_switch                slow   3.569 315.2 ns   17.6 min 3.545 3.693 3.691 3.635 3.629 FAIL    top mux phase at 315.2 ns
mode_switch                fast   3.569 317.0 ns   14.9 min 3.551 3.621 3.634 3.604 3.607 FAIL    top mux phase at 317.0 ns
head_switch                slow   3.569 316.4 ns   25.9 min none  none  none  3.507 none  FAIL    head 2 mux phase at
                                                                                                  316.4 ns
head_switch                fast   3.569 317.0 ns   18.2 min 3.551 none  none  none  none  FAIL    top mux phase at 317.0 ns
mode_switch, margin        slow   3.371 522.9 us   53.9 min 3.545 3.449 3.451 3.507 3.513 PASS    none
mode_switch, margin        fast   3.371 522.8 us   45.5 min 3.551 3.521 3.508 3.538 3.535 PASS    none
head_switch, margin        slow   3.371 1,039.8 us 87.5 min 3.545 3.449 3.451 3.507 3.513 PASS    none
head_switch, margin        fast   3.371 1,039.8 us 67.9 min 3.551 3.521 3.508 3.538 3.535 PASS    none
planted glitch, margin     slow   3.371 344.6 ns   16.3 min 1.005 3.449 3.451 3.507 3.513 PASS    caught at the top mux
planted glitch, margin     fast   3.371 324.5 ns   21.0 min 0.408 3.521 3.508 3.538 3.535 PASS    caught at the top mux
planted glitch, wrong name slow   3.371 344.6 ns   18.0 min 1.005 3.449 3.451 3.507 3.513 FAIL    caught, and one SDF
                                                                                                  ERROR on the renamed cell
========================== ====== ===== ========== ======== ===== ===== ===== ===== ===== ======= ==========================

The bound is half the measured clk_hi period less 2 ps, or less 0.2 ns in a margin run. A run at
the bound stops at its first phase failure, and "none" is a mux whose first phase after the
checker was armed had not ended by then. Wall time covers the copies, the build, the annotation
(14 to 25 minutes) and the simulation.

================ ================================================ ==================
input            file                                             sha256, first 16
================ ================================================ ==================
top netlist      build/fss_top/final/final.v                      8b3346d46e46f820
head netlist     build/fss_head/final/final.v                     32b9c974371e7862
top SDF          build/layout_sim/sdf/fss_top_slow.sdf, _fast     f5a48261233700fd,
                                                                  53272c9340b7999f
head SDF         build/layout_sim/sdf/fss_head_slow.sdf, _fast    59c6fb3f94c6ba85,
                                                                  64e8a7b419acfa95
clock arrivals   build/layout_sim/sdf/arrival_slow.txt, _fast     3cb2dabc18ec7a01,
                                                                  8e9db8c051208a01
================ ================================================ ==================

At the bound itself every run fails on the first phases after the checker is armed, and no other
message is printed. The rising and falling edges of clk_hi take different delays through the
clock paths, as on the stand-ins (Results on the stand-ins, below), so a low phase ending at a
rising edge is 3.545 ns at the top mux at slow, 3.551 ns at fast and 3.507 ns at head 2 at slow.
That stays open in signoff/pending (mode-switch-layout/pulse).

With the bound lowered by 0.2 ns, mode_switch and head_switch run to BENCH PASS at slow and at
fast. Every link stream is exact, with no cut, nak or dropped packet (mode_switch: 13, 17, 17 and
13 packets on lnk0 to lnk3, head_switch: 103, 55, 56 and 51), across the mode changes and the
head enable changes of the tests. Each mux sees 71,604 to 71,618 rising edges in mode_switch,
and no phase is shorter than 3.449 ns at slow or 3.508 ns at fast. The lnk3 mismatch at
171.9 us of every stand-in run does not occur on the final layout, so it came from the stand-in
top.

The planted glitch, the top mux's clk_hi gate without its enable latch, is caught with the
lowered bound. The top mux shows a phase of 1.005 ns ending at 344.627 ns at slow and of 0.408 ns
ending at 324.494 ns at fast, where the good design never goes under 3.545 ns and 3.551 ns. The
heads keep the phases of the good design.

SDF message on scan_out[11]
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the netlist copy was changed, every run on the final layout printed one SDF message and
was therefore counted as failed::

   SDF ERROR: build/layout_sim/slow_margin_mode_switch/fss_top_slow.sdf:56134: Could not find intermodpath!

The entry is the wire from scan_out_buffer_11/X to the output port bit scan_out[11], 1.870 ns
rising and 1.840 ns falling at slow. Each of the top's 81 output port bits has exactly one wire
in the SDF, from the pin that drives it: scan_out[0], [1], [7] and [11] from their
scan_out_buffer cells, the other scan_out bits from wire buffers, and the link outputs and
tin_ready from output buffers. No antenna diode or second load sits on any of them. Only
scan_out[11] is written differently in final.v, through the only assign in either netlist::

   sg13g2_buf_8 scan_out_buffer_11 (.A(\u_hash_ctl.bank_rdata[191] ),
      .X(net168));
   assign scan_out[11] = net168;

Icarus finds the path of a wire by following the driver pin's fan-out to the port bit, and the
continuous assignment between net168 and the port is not part of that search. A small case with
two buffers into two bits of an output bus, one connected directly and one through an assign,
gives the message for the assigned bit only, and annotates both once the assign's net is
replaced by the port bit.

tests/layout_sim/prepare.py now joins such a net to its port bit in the netlist copy. The assign
and the net's declaration are left out, so scan_out_buffer_11 drives scan_out[11] directly, as
scan_out_buffer_7 drives scan_out[7]. The SDF copy is unchanged and the port keeps its 1.87 ns.
The copy stops on any other form of assign. The wires into the top's ports were not left out of
the SDF copy instead, because Icarus applies such a wire at the port, where the wrapper and the
bench see it (the small case shows it on the directly connected bit), and every output would
lose its wire. Every other SDF message still fails a run.

The planted-glitch verdict of tests/layout_sim/run.py used to pass whenever the glitch was
caught. It now fails on any other problem of the run as well, such as an SDF message, an SDF
file not annotated or a missing start state. To show that a bad input still fails, one cell was
renamed in a copy of the slow SDF (_18927_ as _18927_x, build/layout_sim/sdf_wrong_name). The
planted-glitch run on that copy caught the glitch at the same phase and failed on the message::

   SDF ERROR: build/layout_sim/slow_margin_fault_wrong_name/fss_top_slow.sdf:74207: Unable to find _18927_x in scope fss_tb.dut.layout.
   mode_switch, slow, planted glitch, pulse bound lowered by 0.200 ns: 1 SDF messages, the first: SDF ERROR: ...
   layout sim: FAIL

The planted-glitch run at slow in the table was judged before the verdict was changed. Its log
has no SDF message, all five SDF files annotated and the start state applied, so it passes under
either verdict.

The runs before the change, each with the one SDF message and therefore failed:

====================== ======= ======= ======= ======= ======= ======= ======= =====================
run                    corner  bound   top     head0   head1   head2   head3   end
====================== ======= ======= ======= ======= ======= ======= ======= =====================
mode_switch            slow    3.569   3.545   3.693   3.691   3.635   3.629   phase fail at
                                                                               315.2 ns, top mux
head_switch            slow    3.569   none    none    none    3.507   none    phase fail at
                                                                               316.4 ns, head 2 mux
mode_switch, margin    slow    3.371   3.545   3.449   3.451   3.507   3.513   BENCH PASS, 522.9 us
mode_switch, margin    fast    3.371   3.551   3.521   3.508   3.538   3.535   BENCH PASS, 522.8 us
head_switch, margin    slow    3.371   3.545   3.449   3.451   3.507   3.513   BENCH PASS, 1,039.8 us
====================== ======= ======= ======= ======= ======= ======= ======= =====================

The phases of the runs after the change are the same to the picosecond.

Stand-in inputs
---------------

================ ============================================================= ==================
input            file                                                          sha256, first 16
================ ============================================================= ==================
head netlist     build/fss_head/final/final.v of 05:04                         6cb7a89d13a3fbae
head database    build/fss_head/final/final.odb of 05:04, for its SPEF         a69299b5489e2fad
head views       build/fss_head/abstract/fss_head_slow.lib, fss_head_fast.lib  08a91dcc7473ad6a,
                 of 05:04 and 05:05                                            982afdbb183a3738
top netlist      write_verilog of build/fss_top/cts/cts.odb of 04:34           4cd85a86138d5c4e
================ ============================================================= ==================

The head's SPEF and SDF were made by flow/lib/spef.tcl and tests/layout_sim/sdf.tcl from that
database. The stand-in top's SDF and the mean clock arrivals were written by OpenSTA sessions
like tests/layout_sim/sdf.tcl and arrival.tcl, without SPEF, since that stage has none:

======= ========= ======= =======
corner  clk_hi    lclk    mclk
======= ========= ======= =======
slow    3.075 ns  2.642   0.878
fast    1.333 ns  1.140   0.375
======= ========= ======= =======

Results on the stand-ins
------------------------

Every phase at a mux output is a whole high or low phase of clk_hi or lclk, or one around a
switch. The shortest phase of each mux, in ns, and how each run ended:

====================== ======= ======= ======= ======= ======= ======= ======= =====================
run                    corner  bound   top     head0   head1   head2   head3   end
====================== ======= ======= ======= ======= ======= ======= ======= =====================
mode_switch            slow    3.569   3.485   3.668   3.680   3.679   3.691   fail at 316.2 ns,
                                                                               top mux phase
head_switch            slow    3.569   3.485   none    none    none    none    fail at 316.2 ns,
                                                                               top mux phase
mode_switch, margin    slow    3.371   3.485   3.474   3.462   3.463   3.451   fail at 171.9 us,
                                                                               lnk3 word 4
mode_switch, margin    fast    3.371   3.539   3.551   3.542   3.537   3.530   fail at 171.9 us,
                                                                               lnk3 word 4
planted glitch         slow    3.569   3.463                                   fail at 316.1 ns,
                                                                               top mux phase
planted glitch, margin slow    3.371   0.313   3.474   3.462   3.463   3.451   caught at 323.5 ns
====================== ======= ======= ======= ======= ======= ======= ======= =====================

The bound is half the measured clk_hi period less 2 ps, and in the margin runs less a further
0.2 ns (``LAYOUT_PULSE_MARGIN=0.2``). "none" is a mux whose first phase after the checker was
armed had not ended when the run stopped.

The phases miss the bound at once, in steady running on clk_hi, before any change: the rising
and falling edges of clk_hi take different delays through the clock paths. For the head alone at
slow, the wire from clk_hi to u_gate_hi/CLK is 0.064 ns rising and 0.055 ns falling, the gate's
CLK to GCLK 0.158 and 0.132 ns and the join's A to X 0.108 and 0.158 ns, so the mux output is high
for 3.571 + 0.015 ns and low for 3.556 ns. The first stand-in (the top's synthesis netlist, no
tree) showed exactly 3.556 ns at the heads, which also checks the annotation. Through the top's
trees the difference grows to 0.09 to 0.12 ns at slow and about 0.04 ns at fast. No cell library
gives equal rising and falling delays, so a bound of exactly half the period cannot be met by any
layout. The criterion needs an allowance for duty-cycle distortion, or a bound that applies to
the phases around a switch only, which is for the specification, section Mode sequencer.

With the bound lowered by 0.2 ns, no phase of any mux came within 0.08 ns of it up to 171.9 us,
through the change six lclk cycles after the reset and the first pair of changes. Every margin
run then failed on the same word at the same time::

   BENCH FAIL at 171876.033 ns: lnk3: word 4 of link3.hex (word 4 of packet seq 0) is deb3, expected de33

The failure is the same at slow and fast, from a random start state with seeds 1 and 2 and from all
zeros, with or without the wires to the head's SRAM byte enables (see Setup below), and with lclk
aligned 0.17 ns later (the arrival with the heads' wires, 1.305 ns at fast). With the head's next
final layout (06:01, sha256 of final.v 32b9c974371e7862) the same word is ceb3. So it follows
neither from the corner nor from the start state nor from the port alignment, but it changes with
the head's layout. It was not seen in the runs without delays on the top's synthesis netlist
(mode_switch and head_switch pass). Whether it comes from the stand-in top, whose tree stage was
built against an earlier head and has no wires and no post-route repair, or from the heads, has not
been found.

The planted glitch at the bound itself fails at the top mux with 3.463 ns, as the good design
does, so that run does not tell. With the bound lowered by 0.2 ns the planted glitch gives a top
mux phase of 0.313 ns at 323.5 ns and is caught, while the good design with the same bound ran
to 171.9 us without a phase failure.

Runs without delays
-------------------

These brought up the bench wiring, the netlist copies and the pulse checker. They start from
Icarus's X state, before the start state module was added.

============================== ============================== ======================================
run                            netlists                       result
============================== ============================== ======================================
mode_switch                    top synthesis, head placed     pass, 522.7 us in 1,069 s
head_switch                    top synthesis, head placed     pass, 2,453 s
planted glitch                 top synthesis, head placed     caught at 325.4 ns, top mux phase
                                                              0.050 ns
mode_switch                    top synthesis, head final      pass, 1,352 s
                               of 04:13
mode_switch                    top tree stage, head final     fail at 3.4 us, every mux stopped
                                                              (start state seeds 1 and 2)
============================== ============================== ======================================

Setup
-----

Bringing the scripts up found these limits of Icarus 13, each shown in a small case and handled
as tests/layout_sim/README.rst describes:

* A wire at a bit of a module's bus port is annotated only on that bit's last load, and a second
  wire at the bit gives "Could not insert intermodpath". The heads' port diodes took the wires of
  the port buffers. The diodes are now left out of the netlist copies.
* Wires from one driver to several bus pin bits of modules all land on the first bit, without a
  message: a driver into the same bit of two heads, the head SRAM's byte enables (one buffer for
  eight bits) and the tile buffer banks' shared write data. The wires into the heads' bus pins now
  go into each head copy's own SDF, and the others are left out (at most 4.6 ps in the head).
* COND paths are skipped without a message, so only the plain arcs apply.
* A bus path with different rising and falling delays prints a message at every mixed change,
  about 50,000 lines in the first microseconds. A bus path now takes the slower transition for
  both.
* The kit's models resolve 10 ps. They are read from copies at 1 ps.
* From X, the head's link packet table, which no reset reaches, turned its tail register X in the
  first cycle after reset, and the X later reached a head mux as a 0.171 ns "phase". Runs now
  start from a random two-state state.

Run times
---------

One thread a run. A timed run spends its first minutes in $sdf_annotate, because Icarus searches
its scope once for every cell and every wire. On the stand-ins that took 9 to 11 minutes, about 7
for the top's 38,000 cells and 1 for each head copy, and on the final layout 14 to 25 minutes.
A run then simulates 0.26 us a second at slow and 0.37 us at fast on the stand-ins (171.9 us of
mode_switch in 20.8 and 16 to 19.7 minutes of wall time, annotation included). On the final
layout the whole of mode_switch (522.9 us) took 53.9 minutes at slow and 45.5 at fast, and
head_switch (1,039.8 us) 87.5 minutes at slow and 67.9 at fast. A run at the bound itself
is nearly all annotation.

Commands
--------

The stand-in files were copied or linked into build/, and make was told to take the databases
and the stand-in's SDF as they are::

   make -o build/fss_head/final/final.odb build/fss_head/final/fss_head_slow.spef build/fss_head/final/fss_head_fast.spef
   make -o build/fss_head/final/final.odb build/layout_sim/sdf/fss_head_slow.sdf build/layout_sim/sdf/fss_head_fast.sdf
   make -o build/fss_head/final/final.odb -o build/fss_top/final/final.odb -o build/layout_sim/sdf/fss_top_slow.sdf \
        -o build/layout_sim/sdf/arrival_slow.txt -o build/layout_sim/sdf/fss_head_slow.sdf LAYOUT_CORNER=slow mode-switch-layout
   make (the same -o) LAYOUT_CORNER=slow mode-switch-layout-fault
   make (the same -o) LAYOUT_CORNER=slow LAYOUT_PULSE_MARGIN=0.2 mode-switch-layout-fault
   python3 tests/layout_sim/run.py --test mode_switch --corner CORNER --pulse-margin 0.2 --plusargs "+trace" \
        --sdf-dir SDF_DIR --out build/layout_sim/RUN TOP_NETLIST build/fss_head/final/final.v
   make -o build/fss_head/final/final.odb -o build/fss_top/final/final.odb LAYOUT_CORNER=zero mode-switch-layout

The last two forms were run through tests/layout_sim/run.py directly with the same arguments,
two or three at a time.

On the final layout, make took the databases and the SDF and arrival files of both corners as
they are, and ran one test a target, at most three targets at a time::

   make -o build/fss_head/final/final.odb -o build/fss_top/final/final.odb \
        -o build/layout_sim/sdf/fss_top_slow.sdf -o build/layout_sim/sdf/fss_head_slow.sdf -o build/layout_sim/sdf/arrival_slow.txt \
        -o build/layout_sim/sdf/fss_top_fast.sdf -o build/layout_sim/sdf/fss_head_fast.sdf -o build/layout_sim/sdf/arrival_fast.txt \
        LAYOUT_CORNER=CORNER LAYOUT_TESTS=TEST mode-switch-layout
   make (the same -o) LAYOUT_CORNER=CORNER LAYOUT_PULSE_MARGIN=0.2 LAYOUT_TESTS=TEST mode-switch-layout
   make (the same -o) LAYOUT_CORNER=CORNER LAYOUT_PULSE_MARGIN=0.2 mode-switch-layout-fault
   python3 tests/layout_sim/run.py --test mode_switch --corner slow --fault --pulse-margin 0.2 \
        --sdf-dir build/layout_sim/sdf_wrong_name --out build/layout_sim/slow_margin_fault_wrong_name \
        build/fss_top/final/final.v build/fss_head/final/final.v

Not run or not passed
---------------------

* At the bound of half the clk_hi period every run on the final layout fails at the first phases
  after the checker is armed (top mux 3.545 ns at slow and 3.551 ns at fast, head 2 3.507 ns in
  head_switch at slow), from the clock paths' duty-cycle distortion. Those runs stop at the
  failure, so at the bound only the annotation and the first 0.32 us were checked.
* mode_switch and head_switch were run to their end only with the bound lowered by 0.2 ns.
* The planted glitch was run with the lowered bound only, because the good design fails the
  bound itself.
* The typical and the zero corner were not run on the final layout.
* On the stand-ins, every margin run stopped at 171.9 us on lnk3 word 4. The final layout does
  not show it, and the cause in the stand-in top was not found.
