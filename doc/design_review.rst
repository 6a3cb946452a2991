Sabik-FSS design review
=======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: the ring and its arbitration, the link and
its replay, mode changes, resets, the clock tree budgets and the channel
wiring. Each finding below names the case that fails, its severity, the fix
now in the specification, and the testbench run or layout report that covers
it. Testbench runs are named as in the test plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Head 0 reads word 8 in bank 0 and then word 9 in bank 1 while the
       writer holds bank 0. A single port register either drops word 8, whose
       credit then never returns and stops reclaim, or serves word 9 first,
       and the read data carries no address, so the words swap. Two reads
       finishing in one cycle also meet in the one return register. The
       descriptor port has the same fault.
     - An in-order request queue for each head beside the arbiters, as deep
       as its credits, with only the oldest entry bidding. Credits sized to
       the queued worst case.
     - run contention: all four heads and the writer on one bank, every
       payload word compared with the model
   * - R2
     - high
     - With the ring full, head 0 counts word A as passed when it issues the
       read. The writer is granted word A a cycle before head 0's queued
       read, and head 0 sends a word of the next tile under a valid CRC.
     - A fetched tile is passed only when its last read data has returned.
     - run ring_full: full ring, slow link, payloads compared with the model
   * - R3
     - high
     - The base step or a console's rate step changes. The console receives
       levels at the old step and then at the new one with nothing in the
       stream to tell them apart.
     - The link header carries the step that the levels are at.
     - run steps: base and rate step changes between tiles
   * - R4
     - high
     - The header with the length would leave before the requantised length
       is known, which needs a 254-word buffer. A core reset or a head
       switched off in mid-packet leaves a cut packet on the link, and
       sequence numbers written on the core side are cleared by lrst_n.
     - link_tx assembles each packet in the replay buffer, adds sequence
       number, length and CRC on the link side, and sends only whole
       packets.
     - runs head_switch and reset_alone: rst_n alone, a head switched off in
       mid-packet, lrst_n alone, with framing and sequence numbers checked;
       tb/reset_edges.sh: each FIFO side cleared at an edge of the clock
       that keeps running
   * - R5
     - high
     - Quiesce reaches a head a cycle or more after the top stops granting.
       The head's last reads are never served, idle never rises and the mode
       change hangs. Freezing the return registers instead repeats read data
       into the head.
     - Heads stop first and report idle once every read has returned. The
       top serves everything it has received, then holds the valid signals
       low and reports idle. A head's quiesce input register resets to 1.
     - run mode_switch, with reads in flight at the switch
   * - R6
     - high
     - A head enabled by an in-band mask misses its own window descriptor,
       which was committed before it joined. A console whose link has
       stalled backs up the tile input, so the packet that would switch it
       off is never parsed. A mask of 0000 leaves reclaim stuck.
     - head_en are pins synchronised by the mode sequencer. A joining head
       gets its configuration descriptor first and a clear of its window's
       hashes. With no head enabled, reclaim follows the commit pointers.
     - run head_switch: enable on an idle pipeline and on a full ring, a
       stalled link switched off, all heads off
   * - R7
     - high
     - A noise tile at the smallest step has 3,072 nonzero levels of 12 bits
       or more, at least 864 words and up to 1,056. A tile over 1,024 words
       can never be committed, so the writer and the whole top deadlock.
     - 16-bit symbols with a 6-bit run and a 10-bit level, and a minimum
       base step of 5 at which every level fits. The largest DCT tile is
       then 780 words.
     - run noise: noise tiles at the minimum base step; the model's
       worst-case size check
   * - R8
     - high
     - A trunk that gives every tap the farthest tap's delay leaves the top's
       sinks 0.25 to 0.8 ns late against the heads' sinks, because the top's
       tree below its tap is longer. Padding the top's tap instead pushes
       insertion past 5.1 ns.
     - Each tap is delayed to a common target less the latency below it,
       from the head's timing views and the top's built tree. The top's
       spine is built by script on Metal5.
     - the per-mode skew and insertion report on the routed design
   * - R9
     - medium
     - About 430 signals cross east and west at the middle of the strip,
       against about 385 usable tracks in a 120 um channel, before trunks,
       straps and local wiring.
     - A ring channel of 150 um, no Metal5 straps in the channels, and the
       read-data buses may run on Metal5 over SRAM row B.
     - the top's global-route overflow map
   * - R10
     - medium
     - The mode sequencer's registers on raw lclk, outside the trunk and
       without a scan mux, arrive 1.5 to 4 ns before the other lclk sinks and
       shift on lclk in scan_shift.
     - The sequencer's root is a trunk tap with the same cell chain as a
       glitch-free mux and its own scan mux.
     - per-mode skew report, scan shift simulation, fast-corner hold in
       func_lo
   * - R11
     - medium
     - In func_lo a head's core and link trees differ by 0.3 to 0.5 ns,
       because the tree builder balances neither against the other, and
       link-to-core paths lose that margin for hold at the fast corner.
     - After the tree is built, the head's link root is delayed until both
       trees' mean latencies match at the slow and fast corners, and both go
       into the head's timing views.
     - the head's per-mode skew report, fast-corner hold in func_lo

Review of the revised outline and clock budget
----------------------------------------------

After both levels had been routed once, the outline was set again at 5,400 by
1,350 um and each clock was given a latency budget per segment (doc/flow.rst,
Clock latency budget). The band heights, the area, the pin counts and the
functional-mode latency chain were recomputed against that revision without
fault. Two cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R12
     - high
     - Every balancing delay sits on the clk_hi and lclk taps ahead of the
       glitch-free muxes, and scan_clk enters at the scan muxes below them,
       so it gets none of it. The sequencer's registers are about 0.3 ns
       below its scan mux against 2.6 ns below the top's, and scan_clk
       reaches u_head0 about 0.3 ns and u_head3 about 2.0 ns after the west
       pin, so scan_clk's sinks spread by up to 2.3 ns.
     - scan_clk has a trunk of its own with a tap for each scan mux (the
       top's, the sequencer's, the mclk root's and each head's scan_clk
       pin), each delayed to a common target less the latency below it. The
       head's link-root delay stands below its scan mux and so serves shift
       as well.
     - the per-mode skew report with scan_clk in scan_shift, fast-corner
       hold in scan_shift
   * - R13
     - medium
     - A ring path launched in u_head0 and captured by a top port register
       shares almost no clock path. A late launch at 4.5 x 1.05 = 4.73 ns
       against an early capture at 4.1 x 0.95 = 3.90 ns costs 0.83 ns and
       leaves 6.10 ns of the 6.93 ns cycle, while the head's ring budget
       split the whole 6.93 ns (5.4 ns outside, 1.5 ns inside). A top closed
       to 5.4 ns would then miss flat timing by up to 0.8 ns.
     - The split is taken from 6.10 ns. A ring output keeps 1.2 ns inside
       the head and carries 5.7 ns, which leaves 4.9 ns for the top's wire,
       repeaters and register. A ring input keeps 1.5 ns and carries
       5.4 ns, because its hold delay at a minimum of 0 ns costs about
       0.9 ns at slow (-0.273 ns at 5.7 ns, run fss_head_route_5a), and the
       top has 4.6 ns for it. The farthest ring route (about 2.6 mm) is
       buffered at placement.
     - flat timing across both levels in func_hi and func_lo at slow

Layout findings against the routed runs
---------------------------------------

========= ========================================================== ==========
finding   result                                                     state
========= ========================================================== ==========
R8        Release 1.0 (replaced by the structure of R14 to R16): the open
          trunk taps agree at their means
          (build/fss_top/cts/trunk.rpt), and at the tree stage of
          the 4:1 top every clock's taps end within 0.11 ns at slow
          on estimated wires (fss_top_route_4). Routed, make clock-
          report on fss_top_route_8 finds 5.431 ns of insertion
          (clk_hi) and 2.018 ns of skew across the top and heads at
          slow: the top's SRAM clocks, left out of its balance, lie
          at 3.41 to 4.36 ns, and its flip-flops spread from 4.45 to
          5.43 ns (5.427 and 2.014 ns on fss_top_route_7, whose
          trees are the same, 5.188 and 2.010 ns on fss_top_route_6,
          5.71 and 1.56 ns on fss_top_route_3). Lifting the SRAM
          clocks to the flip-flops broke global route
          (runs/fss_top_route_7.rst).
R9        With a 150 um ring channel and a 122 um coder channel the  settled
          top's global route overflowed by 17,708 (fss_top_cts_1).
          With 230 and 170 um and 150 um gaps in row B it routes
          with no overflow (fss_top_route_1 and fss_top_route_2).
R10       The sequencer's root is a trunk tap with its own scan mux  settled
          (seq row of trunk.rpt). Hold in func_lo at the fast corner
          is met at sign-off (+0.011 ns, fss_top_route_3) and flat
          across the hierarchy (make flat-timing, +0.059 ns, against
          -0.255 ns on fss_top_route_2).
R11       The link root is trimmed to the core's mean, 3.583 against settled
          3.476 ns at slow and 1.428 against 1.422 ns at fast, and
          the head alone meets hold in func_lo (+0.075 ns) and skew
          (0.499 ns, make clock-report-head) in fss_head_route_4.
R12       scan_clk's trunk has a tap for each scan mux and each      open
          head, delayed to the latest: at the tree stage of
          fss_top_route_4 its seven taps end within 0.05 ns of each
          other at slow. Routed (fss_top_route_8), hold in
          scan_shift is met at sign-off at every corner, and the
          heads' scan_clk registers lie within 4.02 to 4.52 ns at
          slow, but skew across the top and heads is 2.018 ns at
          slow and 0.757 ns at fast, from the top's early SRAM
          clocks and its flip-flops' spread, as in R8.
R13       The ring split is 5.4 ns on the head's inputs and 5.7 ns   settled
          on its outputs. The head meets it at sign-off (+0.125 ns,
          fss_head_route_5c); at 5.7 ns on the inputs the head
          missed by 0.273 ns (fss_head_route_5a). Flat timing across
          both levels of the 4:1 top meets every mode and corner
          (make flat-timing on fss_top_route_8: setup +0.131 ns in
          func_hi at slow, hold +0.073 ns at fast).
R14       The head's leaves are lifted to its latest register: lclk  open
          spreads over 0.196 ns in the head at the tree stage and
          0.234 ns on its extracted views, scan_clk over 0.230 and
          0.267 ns (0.362 and 0.386 ns for lclk before). At the
          top's tree stage (fss_top_route_9) clk_hi's sinks span
          0.329 ns and lclk's 0.394 ns at slow, SRAM clocks
          included, and scan_clk's 0.459 ns, over the 0.4 ns window,
          set by the heads' own scan_clk spread and the mclk root's
          registers. The SRAM clocks lie 0.119 to 0.152 ns ahead of
          clk_hi's registers. With the head's leaves within 0.05 ns
          and the sequencer's and mclk's wide leaves split
          (fss_top_route_10, tree stage only), the head's views
          spread lclk over 0.193 ns and scan_clk over 0.189 ns, and
          every clock's sinks across the top and heads span at most
          0.367 ns at slow (not yet routed). Routed, fss_top_route_9
          meets make clock-report in every mode and corner: skew
          0.357 ns (clk_hi, lclk) and 0.408 ns (scan_clk) at slow,
          insertion 4.010 ns. In the make signoff run
          fss_top_route_11 (tree stage, head fss_head_route_8,
          signed off) every clock spans at most 0.377 ns at slow and
          0.163 ns at fast, and the SRAM clocks lie 0.115 to 0.148
          ns ahead of clk_hi's band; its post-route repair and sign-
          off had not ended. Routed in the make signoff run
          fss_top_route_12 (the same tree stage), make clock-report
          meets 23 of 24 items: clk_hi 4.239 ns and 0.523 ns, lclk
          0.499 ns at slow, at most 0.305 ns at fast; scan_clk in
          scan_shift spans 0.967 ns at slow, because the mclk root's
          scan mux (sg13g2_mux2_1) drives 467 um of routed wire
          with 0.79 ns of slew and puts mclk's 428 registers about
          0.35 ns behind the tree stage's estimate. Release 1.1 is
          that layout, and the item stays listed. With an
          sg13g2_buf_16 after that mux (fss_top_route_13, built on
          release 1.1's build, not a release) scan_clk spans
          0.688 ns: the mclk registers lie inside the heads' band,
          and the span runs from an SRAM clock at 3.391 ns to the
          lockup latch scan_lockup_6 at 4.077 ns. With the lockup
          latches beside their launching flops and the top's
          balance reading the rising edge (fss_top_route_14, built
          on fss_top_route_13's build, not a release) make
          clock-report meets all 24 items: scan_clk 0.559 ns at
          slow, clk_hi 0.525 ns, lclk 0.525 ns.
R15       The trunks and the H to the heads are pairs of             open
          sg13g2_inv_16. At the tree stage of fss_top_route_9 the
          heads' clk_hi pins see the falling edge 0.012 ns ahead of
          the rising one at slow, and the top's mux output 0.010 ns
          behind it (shorter phase 3.561 ns against 3.571 ns); the
          head's own mux chain adds 0.025 ns. The bound of half a
          period stays missed by the muxes' own cells, and the pulse
          checker now reports each mux's steady-state and at-switch
          phases. With the top's non-leaf clock nets on Metal4 and
          Metal5, the ruled nets of fss_top_route_11 were routed
          47,622 um on Metal5 and 4,131 um on Metal4 (382 um on
          Metal3, 585 um on Metal2 at pins). The double-width rule
          is dropped: the router did not read its ruled wiring back
          as routed, and the post-route repair broke those nets
          (fss_top_route_11, 'The cause'). Without it the same nets
          ran 47,519 um on Metal5 and 4,143 um on Metal4
          (fss_top_route_12, make clock-layers). On release 1.1's
          layout (fss_top_route_12) the mode-switch runs at slow
          give shortest low phases of 3.563 ns at the top mux and
          3.552 to 3.558 ns at the heads' muxes (3.544 and 3.421 ns
          on release 1.0), in steady state and no shorter at a
          switch, with every link stream exact; the bound of
          3.569 ns stays missed by the muxes' own cells.
R16       Each clone and free pair drives one sg13g2_buf_16. At the  settled
          tree stage of fss_top_route_9 the 2,065 leaves below 564
          units spread over 0.157 ns before the trim and 0.112 ns
          after it (547 cells of about 0.1 ns), against 1.7 ns below
          the top's mux in release 1.0. The 526 clones pass sign-
          off's equivalence check on the routed netlist.
========= ========================================================== ==========

Review of the clock structure after release 1.0
-----------------------------------------------

Release 1.0 missed the insertion and skew targets at the top, and the clock
structure was planned again (doc/flow.rst, Clock latency budget and Top clock
tree): paired-inverter trunks and an H to the heads from the middle of the ring
channel, two H-trees below the top's mux with a fixed depth below every tap,
clock gates cloned by region, and the SRAM clocks as planned sinks. The latency
arithmetic, the ring paths on the narrower band, the SRAM read and input paths,
scan_clk's reach to every scan mux, the lclk route between the heads, the
clock wires' share of the ring channel and the pin sides were recomputed
without fault. Three cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R14
     - high
     - The head as released spreads lclk and scan_clk over 0.386 ns at slow.
       The top's SRAMs, set 0.25 ns ahead of the band, widen that to about
       0.64 ns before the top's wires are extracted, and routing widened the
       top's spread by a further 0.2 ns in release 1.0.
     - The head's leaves of both roots are lifted to its latest register, so
       that lclk and scan_clk spread under 0.2 ns in the head. The SRAM
       offset is 0.15 ns, and every clock's sinks, SRAM clocks included, span
       at most 0.4 ns on estimated wires at the tree stage. The SRAM inputs'
       added hold delay is counted there.
     - make tree-table on each level, and make clock-report after routing,
       at slow and fast
   * - R15
     - high
     - About twelve buffer stages stand in front of each head's mux, and a
       buffer falls 5 to 8 ps slower than it rises at slow, so one phase of
       clk_hi reaches the mux 50 to 70 ps short of half a period. The two
       phases add up to the period, so any distortion fails the pulse bound
       of the specification's clock mux rule.
     - The trunks and the H to the heads are sg13g2_inv_16 in pairs, whose
       rise and fall delays agree within a few picoseconds. The mode-switch
       bench holds the specification's bound on both phases and reports each
       mux output's shortest steady-state phase beside its shortest phase at
       a switch. The bound stays listed while it is missed.
     - the mode-switch runs on the layout at slow and fast, and the duty
       cycle at every mux output in make tree-table
   * - R16
     - medium
     - The kit's only clock gate, sg13g2_slgcp_1, takes 0.19 ns at slow into
       0.01 pF and 0.84 ns into 0.16 pF. A clone with one nearby leaf and a
       clone with eight leaves across a tap region differ by 0.3 to 0.7 ns,
       which a fixed depth and a 0.15 ns trim cannot take up. SRAM leaves,
       with no gate, are early by a varying amount for the same reason.
     - Every clone drives a single sg13g2_buf_16 beside it. The free
       registers and the SRAM clocks take the same pair of cells, a clock
       gate with its enable tied high. One level of buffers below every tap
       keeps every driver at eight loads or fewer.
     - the tree-stage table of each clock's band by tap and unit, and the
       counts of clones and delay cells (make tree-table)

Second review
-------------

The second review read the plan and the requirements again for hazards of
ordering, mode changes and resets. Every case below held for the plan, and
each fix is now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Tile A fills payload words 0 to 779 and lies inside head 0's window.
       Tile B fills words 780 to 879 and lies outside it. While pay_fetch is
       still reading A, dsc_walk reads B's descriptor and passes B, so the
       passed payload pointer reaches 880 and covers A. Reclaim follows, the
       writer puts the next tile over A's unread words, and head 0 sends them
       as A under a correct CRC.
     - Tiles are passed strictly in descriptor order: a skipped tile is
       passed only once its descriptor has been read and every earlier tile
       has been passed.
     - run order; the ring message model
   * - S2
     - high
     - rate_lo changes and changes back during the 16-cycle wait. The
       sequencer drops quiesce, sees the pin differ, and raises quiesce again
       a cycle later, while the idle report of the first change has not yet
       fallen through the synchronisers. It switches the clocks at once,
       while the heads, having seen quiesce low for a cycle, have reads in
       flight.
     - Idle falls whenever quiesce is low. After dropping quiesce the
       sequencer waits for the synchronised idle to fall before it starts
       another change.
     - run mode_switch, double toggle; the ring message model
   * - S3
     - high
     - Tiles carry no coordinates, so the top counts them, but the stream had
       no frame start. After mrst_n alone or rst_n alone in mid-frame the
       count is off by the tiles lost or restarts at 0 while capture goes on,
       and every later frame is displaced on every console.
     - tin_first marks the first beat of each frame and zeroes the tile
       count. After either reset, pixel beats are discarded until tin_first
       arrives. tin_first and tin_last are ignored on a configuration beat.
     - runs reset_alone and config_first
   * - S4
     - high
     - A 780-word DCT tile takes 13 packets with the same kind, x, y and step,
       and nothing marks the first. After lrst_n in mid-tile the next packet
       arrives with a fresh sequence number and a good CRC and is decoded as
       the start of the tile. A head switched off after packet 5 and a
       one-tile window give the opposite error.
     - Each packet carries first-of-tile and last-of-tile flags and its index
       within the tile. After a reset the rest of a cut tile is discarded,
       and a receiver drops an unfinished tile at the next first flag.
     - runs head_switch and reset_alone; the link model
   * - S5
     - high
     - A committed tile whose hash is written is lost from a head's link FIFO
       or replay buffer by lrst_n alone. Over a static image its hash matches
       in every later frame, so the console never receives it. A window moved
       over a static image likewise sends nothing.
     - The head reports the end of lrst_n as link_restart, and the top then
       clears the hashes of that head's window. After a window change's
       descriptor is queued, the hashes of the new window are cleared.
     - runs reset_alone and refresh; restart_switch (tb/restart_switch.sh),
       with a restart raised as the core clocks change mode

Protocol model findings
-----------------------

The Murphi models of the rings and the link (the protocol models chapter) found
these cases after the two reviews. Each fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - A head switched on was counted for reclaim, and commits resumed, at the
       drop of quiesce. A head still in reset then showed its reset value as
       its passed pointers, which can open the whole ring to the writer, and
       it could start past its own configuration descriptor. The design held
       only because a head starts within the 16-lclk wait (about 11 lclk in
       func_lo).
     - The sequencer holds quiesce after the wait until the top is idle, and
       the top's idle needs every enabled head's idle, which a joining head
       raises only after loading its pointers.
     - run head_switch; the same run with the head's start delayed past the
       wait, outside the committed bench
   * - P2
     - medium
     - The top took a head's idle as the answer to a new quiesce without
       having seen it fall since the last one, so a stale idle could end a
       second change early. It held by latency alone.
     - A four-phase handshake: the top takes a head's idle only after seeing
       it low since quiesce last fell.
     - the ring message model, which is built on the four-phase rule; no
       bench run has been seen to fail without it
   * - P3
     - medium
     - The plan's contention bound of 4 cycles for each read ahead is too low:
       the read ahead also takes a grant cycle, so the bound is 10 + 5k for a
       read with k reads ahead.
     - The specification gives 10 + 5k; the credits and the link pacing were
       already sized to 5 cycles a word.
     - the ring pipeline model; run contention
   * - P4
     - low
     - An answer from before lrst_n that reaches the head after it
       acknowledges a packet that was never received under that number.
     - The link partner is reset with lrst_n, as the interface chapter now
       states.
     - the link model
