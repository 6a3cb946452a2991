# Sabik-FSS

Sabik-FSS is the screen-content tile coder and four-head splicer of a
control-room KVM matrix chip, in IHP SG13G2 at 140 MHz. It takes one video
source as 32x32 RGB tiles, skips the tiles whose CRC-32 matches the previous
frame, codes the rest as palette runs or as an 8x8 integer DCT with run-level
symbols, and hands them through a payload ring to four identical heads. Each
head keeps the tiles inside its console's window, requantises them to the
console's rate step, and sends them as packets with CRC-32 and go-back-N
replay on a 16-bit link. The head (fss_head) is hardened once and placed four
times in the top (fss_top).

![fss_top of run fss_top_route_12 after detailed routing, 5,400 x 1,350 um: SRAM row A along the north edge, the coder channel, SRAM row B, the ring channel and the four heads along the south edge](runs/fss_top_routed.png)

This repository is the block as its owner hands it to chip integration: RTL,
testbench, reference and protocol models, per-mode constraints, a make-driven
Tcl flow, sign-off configuration, documents and run records.

**Release 1.1 is the released layout: runs fss_head_route_9 and
fss_top_route_12, built by one `make -j4 signoff` from a clean checkout of
commit 43ee389, which rebuilds them, with the RTL frozen at 8be81ed. The
sign-off command passes both levels with the release bars. The design is not
signed off:** two of the project's own scripts miss their targets, listed in
signoff/pending with their causes.

Since release 1.1 the RTL has six mends against the specification and the
interface (commits 9bbe9d0, fae440c and de02f49), each with a test that fails
on the RTL before it:

- a configuration beat with tin_first between two tiles no longer restarts
  the tile count (tile_writer; run config_first);
- a nak given while the last word of the packet on the pins waits now
  chooses the next packet (link_tx; run nak_last_word);
- a FIFO side that one reset clears while the logic reading or writing it
  keeps running is cleared at an edge of the running clock: the tile input
  FIFO for mrst_n alone, each link FIFO for rst_n alone, a head switched
  off or lrst_n alone (rst_edge_sync and u_on_sync; `make reset-edges`);
- link_restart is a level that a head toggles once per restart, so that a
  restart raised as the core clocks change mode still clears the head's
  window (`make restart-switch`);
- the tile input closes from the rst_n and mrst_n pins and opens within 3
  mclk cycles after both are high, while its FIFO is still emptied at a core
  clock edge, by a clear request on mclk and its acknowledge from the core
  clock (commit fae440c; runs mrst_alone_traffic in func_hi and func_lo,
  reset_overlap_config and mrst_paused, the tin_ready checks of reset_alone
  and reset_sweep, and `make formal-tin-clear`, a bounded proof of 26 steps);
- each head's join and link-restart hash clear runs beside the others and
  beside a refresh or window clear, and a clear no longer waits for a pending
  hash write but turns it into a clear (commit de02f49; runs join_pair, in
  func_hi, in func_lo and with two changes 3 us apart, and restart_all).

**The current layout is runs fss_head_route_11 and fss_top_route_20
(runs/fss_top_route_20.rst): the top rebuilt by make at commit 236ca0c from
the clock tree stage, on the RTL of the hash clear mend, with the head's
stages kept.** Its clock tree stage puts every register that shares a tree
net with a deeper branch of the sequencer's or mclk's tree on a leaf of its
own before the leaf balance (Implementation flow, Top clock tree), and its
electrical stage runs its antenna rounds at 95% of the rules' area ratios
(Implementation flow, Electrical repair), so that the strict antenna check
(make antenna-strict-head and antenna-strict-top, which count a diode only
from the metal that joins it; Implementation flow, Antenna rules with the
macros' layouts) finds no marker on either level. In `make -j6 signoff` at
commit 236ca0c (THREADS=8, SIGNOFF_JOBS=4, `--record`): fss_head SIGNOFF
PASS (28 checks; setup +0.127 ns, hold +0.074 ns); fss_top SIGNOFF PASS (30 checks; setup +0.141 ns, hold +0.148 ns, power 67.2 mW); flat timing
meets its 12 items (setup +0.068 ns, hold +0.090 ns); the insertion and skew
report meets its 24 items (lclk 0.258 ns in func_hi and 0.441 ns in func_lo,
clk_hi 0.416 ns, scan_clk 0.475 ns at slow); scan shift and the four-state
check pass on both levels; the strict antenna check finds 0 markers on each
level. One step fails, the mode-switch runs (at slow and fast, mode_switch
and head_switch), on the pulse bound alone: every link stream is exact,
and the shortest phase is 3.554 to 3.556 ns at the heads' muxes at slow
(3.566 to 3.568 ns at fast) and 3.564 ns at the top mux at slow (3.568 ns at
fast), against 3.569 ns (signoff/pending, mode-switch-layout/pulse); the
runs with the bound lowered by 0.2 ns pass, as a diagnosis. The head's
`--release` run passes (29 checks); the top's was not made, so this layout
is not a release. The hand-off views, power and the
integration tables are made from it (doc/power.rst, Sabik-FSS integration).

The layout before it, runs fss_head_route_11 and fss_top_route_19
(runs/fss_top_route_19.rst), the first of the hash clear mend, passed the
sign-off command on both levels and the strict antenna check, and missed the
skew target at slow by one mode sequencer register that the tree builder had
hung on a net that also drives a buffer (lclk 0.735 ns, scan_clk 0.827 ns),
which the clock tree stage now puts on a leaf of its own.

Before that, runs fss_head_route_11 and fss_top_route_18
(runs/fss_top_route_18.rst), put antenna diodes on every net across the edge
of an SRAM or a head (commits 89745c6 and f2e12fa) and was signed off by the
sign-off command on each level (fss_head SIGNOFF PASS, 28 checks; fss_top
SIGNOFF PASS, 30 checks; setup +0.113 ns, hold +0.128 ns); its strict
antenna check found one net of the top at 200.11 against 200 (net31203),
which the margin of the electrical stage now clears.

Before that, runs fss_head_route_10 and fss_top_route_17
(runs/fss_top_route_17.rst), was the flow of fss_top_route_16
(runs/fss_top_route_15.rst and runs/fss_top_route_16.rst), whose electrical
stage now also buffers an SRAM output over its capacitance limit and fails on
any signal net without a wire (commits c9eef1c and 4dc1595). **make signoff at
commit b06c5b2: fss_head SIGNOFF PASS (28 checks; setup +0.118 ns, hold +0.082
ns) and fss_top SIGNOFF PASS (30 checks; setup +0.194 ns, hold +0.148 ns)**;
flat timing meets its 12 items (setup +0.079 ns, hold +0.090 ns); the
insertion and skew report meets its 24 items (clk_hi 4.281 ns of insertion and
0.520 ns of skew at slow, scan_clk 0.520 ns in scan_shift); scan shift and the
four-state check pass on both levels. Every mode-switch run kept every link
stream exact and missed only the pulse bound, at the heads' muxes (3.561 to
3.564 ns at slow, 3.565 to 3.568 ns at fast, against 3.569 ns; the top mux
3.571 ns at both; signoff/pending); the runs with the bound lowered pass, as a
diagnosis. In that make signoff head_switch at slow stopped at 52 ns, on the
layout copy of the bench's check that lnk0_valid is low from the fall of
lrst_n: on the layout the reset reaches that register 5.4 ns after the pin.
The layout copy now judges a port closed from the time that sta gives for its
reset path (commit 5c3fa6c; Sabik-FSS integration, Resets, gives the times),
and head_switch at slow, run again at that commit, keeps every stream exact
and misses only the pulse bound, as the other runs do. The top's `--release`
run was not made, so this layout is not a release. The hand-off views, power
and the integration tables are made from it.

Release 1.1 has the clock structure planned after release 1.0 (doc/flow.rst,
Clock latency budget and Top clock tree): paired-inverter trunks and a
balanced H to the heads from the middle of the ring channel, two H-trees
below the top's mux with a fixed depth below every tap, clock gates cloned
by region, and the SRAM clocks as planned sinks. Sign-off: fss_head SIGNOFF
PASS (28 checks in make signoff, 29 with `--release`), fss_top SIGNOFF PASS
(30 checks with `--record`, 31 with `--release`, the locked limits compared;
setup +0.200 ns, hold +0.155 ns). The top's sign-off step of make signoff was
ended by a session stop in its DRC and was run again with the same command in
the same checkout (runs/fss_top_route_12.rst, Sign-off). Of the project's own
scripts in that run, flat timing across both levels (setup +0.122 ns, hold
+0.083 ns), scan shift through every chain and the four-state check pass.
Two miss:

- the insertion and skew report meets 23 of its 24 items (clk_hi 4.239 ns of
  insertion and 0.523 ns of skew at slow, against 5.1 and 0.6 ns; 5.431 and
  2.018 ns on release 1.0) and misses scan_clk's skew in scan_shift at slow,
  0.967 ns: the top's mclk registers, which scan_clk reaches through the mclk
  root's scan mux, lie about 0.35 ns behind the rest, because that mux's own
  small cell drives 467 um of routed wire. The flow of this commit changes
  two things against it, each built on the build before it with the changed
  stages rebuilt (not releases): a drive buffer after that mux (commit
  6ed8686, run fss_top_route_13: 0.688 ns, then limited by one lockup latch
  0.15 ns behind the mclk registers), and the lockup latches placed beside
  their launching flops and balanced by the rising edge that the report
  judges (commit 0275b52, run fss_top_route_14): there every one of the
  report's 24 items is met, scan_clk's skew 0.559 ns at slow
  (runs/fss_top_route_14.rst);
- the mode-switch runs on the final layout miss the pulse bound by a few
  picoseconds: the shortest low phase is 3.563 ns at the top mux and 3.552
  to 3.558 ns at the heads' muxes at slow (3.563 to 3.568 ns at fast),
  against a bound of 3.569 ns (release 1.0: 3.544 ns at the top and 3.421 ns
  at head 0), in steady state; the phases at a switch are never shorter, and
  every link stream is exact. What is left is the rise and fall difference
  of the muxes' own cells. In make signoff these runs stopped before
  simulating on the layout simulation's bench copy (fixed in commit
  88ccbe0); they were made at that commit on the same layout. The runs with
  the bound lowered by 0.2 ns pass, and are a diagnosis, not a pass.

This README's commit carries the RTL and the flow of fss_top_route_20:
`make signoff` here builds fss_head_route_11 and fss_top_route_20 (the
commits after 236ca0c change documents and records, not the layout),
and release 1.1 is rebuilt from commit 43ee389. On fss_top_route_14's layout
(release 1.1's RTL) the mode_switch run at slow stopped on a
wrong link word (one bit of head 3's first packet, at 171,892 ns, from
either random start state), while the run at fast kept every stream exact;
its cause was not found (runs/fss_top_route_14.rst).

Release 1.0 (commit bbd6007, figures from commit 9979f66, runs
fss_head_route_5c and fss_top_route_8) stays buildable from its commit; its
record is runs/fss_top_route_8.rst. The runs between the releases, and why
the post-route repair of the first make signoff of this structure stopped
(the router did not read back its own wiring of nets under a double-width
rule, which is therefore no longer applied), are in runs/README.rst and
runs/fss_top_route_11.rst.

The RTL was frozen at commit 8be81ed (specification, RTL freeze) and has
changed since only by the six mends of commits 9bbe9d0, fae440c and
de02f49.

## Targets and measured results

Layout figures are from one `make -j4 signoff` from a clean checkout of
commit 43ee389 at 8 threads (runs/fss_top_route_12.rst): the head is run
fss_head_route_9 (the same sign-off figures as fss_head_route_8) and the top
is run fss_top_route_12 (release 1.1). A second build of the same commit,
which kept the unchanged stages of an earlier build, gave byte for byte the
same final GDS of both levels; the hand-off, power, integration tables, the
routed tree table and the mode-switch runs were made on that build (the
mode-switch runs at commit 88ccbe0, whose change is to the layout
simulation's bench copy only). Figures of runs fss_top_route_13 (commit
6ed8686) and fss_top_route_14 (commit 0275b52), not releases, are named as
such, and so are those of runs fss_head_route_10, fss_top_route_15 and
fss_top_route_16 (make signoff at commit 27a3ffd) and of fss_top_route_17, the
layout before the current three (make signoff at commit b06c5b2), of
fss_top_route_18 and of fss_top_route_19 (make signoff at commit b7c37da);
the current layout's figures (fss_head_route_11, fss_top_route_20, make
signoff at commit 236ca0c) are named as such. Bench, coverage and mutant
figures are from the last commit.

| target | limit | measured | state | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS on each level | head PASS (28 checks; 29 with --release); top PASS (30 checks with --record; 31 with --release, record 17 of 17); on the layout of the RTL mends, head PASS (28; 29 with --release) and top PASS (30; --release not run); on fss_top_route_17, head PASS (28) and top PASS (30; --release not run); on fss_top_route_18 (the sign-off command run on each level), head PASS (28) and top PASS (30; --release not run); on fss_top_route_19, head PASS (28) and top PASS (30; --release not run); on the current layout (fss_head_route_11, fss_top_route_20), head PASS (28; 29 with --release) and top PASS (30; --release not run) | met | make signoff, fss_head_route_9 and fss_top_route_12; make signoff at 27a3ffd, fss_head_route_10 and fss_top_route_16; make signoff at b06c5b2, fss_head_route_10 and fss_top_route_17; signoff run --record on fss_head_route_11 and fss_top_route_18; make signoff at b7c37da, fss_head_route_11 and fss_top_route_19; make signoff at 236ca0c, fss_head_route_11 and fss_top_route_20 |
| outline | die at most 7.30 mm2, 3.95 to 4.05 : 1 | top 5,400 x 1,350 um (7.29 mm2, 4.00 : 1); head 1,300 x 630 um | met in the floorplan | make check-floorplan, fss_top_route_4 |
| setup at the slow corner, every mode | WNS 0 at sign-off | head +0.120 ns; top +0.200 ns (func_hi); fss_top_route_17: head +0.118 ns, top +0.194 ns, flat +0.079 ns; fss_top_route_18: head +0.127 ns, top +0.113 ns; fss_top_route_19: head +0.127 ns, top +0.141 ns, flat +0.080 ns; current layout: head +0.127 ns, top +0.141 ns, flat +0.068 ns | met | fss_head_route_9; fss_top_route_12; make signoff at b06c5b2, b7c37da and 236ca0c |
| hold at every corner, every mode | 0 at sign-off | head +0.087 ns; top +0.155 ns (repair margin 0.15 ns); fss_top_route_17: head +0.082 ns, top +0.148 ns, flat +0.090 ns; fss_top_route_18: head +0.074 ns, top +0.128 ns; fss_top_route_19: head +0.074 ns, top +0.154 ns, flat +0.090 ns; current layout: head +0.074 ns, top +0.148 ns, flat +0.090 ns | met | same |
| insertion delay, port to sink | 5.1 ns | across the top and heads at slow: clk_hi 4.239 ns, lclk 3.550 ns, scan_clk 4.349 ns, mclk 2.629 ns (5.431 ns on release 1.0) | met | make clock-report in make signoff, fss_top_route_12; fss_top_route_15: clk_hi 4.199 ns, lclk 3.570 ns, scan_clk 3.950 ns, mclk 2.108 ns; fss_top_route_17 (make signoff at b06c5b2): clk_hi 4.281 ns, lclk 3.601 ns, scan_clk 3.939 ns, mclk 1.851 ns; fss_top_route_19 (make signoff at b7c37da): clk_hi 4.278 ns, lclk 3.535 ns, scan_clk 3.977 ns, mclk 2.198 ns; current layout (make signoff at 236ca0c): clk_hi 4.288 ns, lclk 3.528 ns, scan_clk 3.971 ns, mclk 2.191 ns |
| skew within each clock | 0.6 ns | across the top and heads at slow: clk_hi 0.523 ns, lclk 0.246 ns (func_hi) and 0.499 ns (func_lo), mclk 0.343 ns, scan_clk 0.967 ns in scan_shift (the mclk registers 0.35 ns late, see above); at fast at most 0.305 ns (release 1.0: 2.018 and 0.757 ns). fss_top_route_13: scan_clk 0.688 ns at slow. fss_top_route_14: all 24 items met, scan_clk 0.559 ns at slow and 0.223 ns at fast, clk_hi 0.525 ns, lclk 0.525 ns (func_lo), mclk 0.179 ns | met but for scan_clk at slow in release 1.1; met in fss_top_route_14 and, in a make signoff, in fss_top_route_15 and fss_top_route_16 (all 24 items: clk_hi 0.499 ns, lclk 0.508 ns in func_lo, mclk 0.193 ns, scan_clk 0.535 ns at slow; at most 0.202 ns at fast), and in fss_top_route_17 (make signoff at b06c5b2: clk_hi 0.520 ns, lclk 0.520 ns in func_lo, mclk 0.201 ns, scan_clk 0.520 ns at slow; at most 0.198 ns at fast); none is a release. Missed on fss_top_route_19 (make signoff at b7c37da) at slow by one sequencer register clocked 0.41 ns early (lclk 0.735 ns in func_hi, 0.776 ns in func_lo, scan_clk 0.827 ns); met on the current layout (make signoff at 236ca0c): clk_hi 0.416 ns, lclk 0.258 ns (func_hi) and 0.441 ns (func_lo), mclk 0.202 ns, scan_clk 0.475 ns at slow, at most 0.185 ns at fast | same; make clock-report on fss_top_route_13 and fss_top_route_14, and in make signoff on fss_top_route_15 |
| SRAM clocks (plan) | 0.15 ns ahead of the register band, within 0.05 ns | tree stage 0.115 to 0.148 ns ahead; routed 0.151 ns ahead to 0.077 ns behind (func_hi, slow); fss_top_route_14 routed 0.157 ns ahead to 0.113 ns behind, fss_top_route_17 0.144 ns ahead to 0.119 ns behind, fss_top_route_20 (current) 0.119 ns ahead to 0.042 ns behind, following the routed H-tree taps | met at the tree stage, missed routed | make tree-table, make tree-table-routed |
| throughput | 1,024 core cycles a tile | 919 (workload run) | met in RTL simulation | bench run test=workload |
| top cells | about 15,000 planned | 27,185 at synthesis (release 1.1's RTL), 27,469 before the hash clear mend, 29,078 on the current RTL (56,737 in the final top of fss_top_route_19, 56,694 in fss_top_route_20); 50,127 in the final top of fss_top_route_12 (50,433 in fss_top_route_15, 50,690 in fss_top_route_17), of them 3,096 hold cells, 8,494 repair cells, 3,159 tree buffers, 779 tree delay cells and 608 gate clones | over plan | synthesis, make cell-kinds on fss_top_route_12 |
| head cells | about 17,000 planned | 9,675 at synthesis | under plan | synthesis |
| mode switch: no mux pulse under half a clk_hi period, no lost tile | specification, Mode sequencer | RTL: shortest phase 3.571 ns, streams exact; final layout: shortest low phase 3.563 ns at the top mux and 3.552 ns at head 1's at slow, 3.563 ns at fast, against 3.569 ns, in steady state and no shorter at a switch, from the muxes' rise and fall delays (3.544 and 3.421 ns on release 1.0); every link stream exact; with the bound lowered by 0.2 ns (a diagnosis) all four runs pass. fss_top_route_17: top mux 3.571 ns at slow and fast (met), heads' muxes 3.561 to 3.564 ns at slow and 3.565 to 3.568 ns at fast; every stream exact (head_switch at slow run at 5c3fa6c). fss_top_route_19: mode_switch keeps every stream exact, top mux 3.564 ns at slow and 3.570 ns at fast, heads' muxes 3.557 to 3.559 and 3.566 to 3.568 ns. Current layout (make signoff at 236ca0c): mode_switch and head_switch at slow and fast keep every stream exact and fail only on the pulse checker: top mux 3.564 ns at slow and 3.568 ns at fast, heads' muxes 3.554 to 3.556 ns at slow and 3.566 to 3.568 ns at fast, in steady state; the diagnosis runs pass | met in RTL simulation, open on the layout | tb/clock_monitor.sh; make mode-switch-layout on fss_top_route_12 and, in make signoff at b06c5b2, on fss_top_route_17 |
| static IR drop | 2% top, 1% head | head and top sign-off pass | met | sign-off ir, fss_top_route_12 |
| scan chains within 10% | specification, Test | twelve chains of 1,471 or 1,472 registers shift clean in the final netlists of the current layout (17,656 registers on chains, 50 in the clock muxes unscanned); the head's two chains of 1,276 in its own | met | make scan-sim-top and make scan-sim-head in make signoff |
| coverage | 90% lines and branches | top 100% / 99.6%, head 100% / 100% | met | signoff --only coverage (CI) |
| mutants | survivors get better tests | on the RTL of the hash clear mend (signoff --only lock,design,bench,mutants,coverage at de02f49, before the runs join_pair and restart_all were added): top survivors 14 and 94 again, the same draw; head unchanged (survivors 5, 100, 104 and 109 in make signoff at b7c37da). Numbers of the draw on the RTL of the tile input mend (commit fae440c and its tests): top 29 of 30 (19 of 20 control): 24 caught by commit_timing, 27 (head 2's FIFO core-side reset synchroniser) by queue_full's link restarts in the pause of a change, 29 (the tile input FIFO's read side never cleared by mrst_n alone) by mrst_config_kept, 94's change caught by the ring port monitor only in its own build (tb/ring_monitor.sh), 14 proved equivalent by make formal-tile-buf; head (RTL unchanged) 29 of 30 (17 of 20): 9 and 18 caught by reclaim_timing and resend_timing, 100 and 104 proved equivalent outside sign-off's count, 5 not equivalent and argued, 109 open | top 94, head 5 and 109 open; top 14, head 100 and 104 proved equivalent | tb/README.rst, Mutants; signoff --only mutants |

## Tools

The project needs the installed `signoff` command: sign-off is its verdict,
and only SIGNOFF PASS is signed off. The flow and checks also use Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 with numpy, and rumur (Debian package, for `make model` only).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's function and early checks, the own checks and the head's flow through global placement; it ends with a line `ci: N passed, N failed` |
| `make place-top` | synthesis, floorplan, scan replacement, power grid and placement of the head and then the top |
| `make ci-flow`, `make check-floorplan` | the head through global placement with its checks, and the floorplan and scan target check |
| `make xcheck` | the four-state reset check in Icarus |
| `make abstract-head`, `make final-top` | the head to its GDS and views; the top to its GDS, through the post-route repair (`make eco-top`) |
| `make -j4 signoff` | every level to its GDS, then `signoff run` on each level and the project's own scripts below, each a step of its own (log and result line in build/signoff/steps/), the head's steps while the top is built; a step that ended before on inputs of the same content keeps its result (SIGNOFF_FRESH=1 runs every step); fails if any step fails |
| `make scan-sim-head`, `make xcheck-netlist-head` | scan shift through every chain and the four-state check, on the head's final netlist (`-top` for the top) |
| `make spef-head`, `make clock-report-head`, `make flat-timing`, `make clock-report` | per-corner SPEF, the insertion and skew report, flat timing of the top in sta |
| `bash tb/clock_monitor.sh` | the mode-switch runs with the pulse checker bound into every glitch-free mux |
| `bash tb/ring_monitor.sh`, `bash tb/ring_monitor.sh fault` | every bench run with the ring port monitor bound into every head, and its planted faults |
| `make planted-faults` | each directed bench case on an RTL copy with the fault it was written for (tb/planted_faults.sh) |
| `make reset-edges`, `make reset-edges-fault` | the runs that assert one reset alone, with a checker that each FIFO side's reset falls at an edge of the clock of the logic that keeps running, and reset_alone on RTL copies with those resets taken from the pins (tb/reset_edges.sh) |
| `make restart-switch`, `make restart-switch-fault` | link restarts raised as a change to func_lo takes effect, with head 1's select 2 ns late, each followed by a check that head 1's window is sent again, and the same on an RTL copy whose link_restart is a one-cycle pulse (tb/restart_switch.sh) |
| `make mode-switch-layout` | the mode_switch and head_switch runs on the final netlists with SDF from the routed layout (`LAYOUT_CORNER=slow` or `fast`), outside CI |
| `make formal`, `make formal-fault` | the equivalence and reachability proofs of the mutant survivors, and their planted faults |
| `make cell-kinds` | the placed cells of each final level by the step that added them |
| `make tree-table`, `make tree-table-routed` | each clock's band by tap and gate clone, the SRAM clocks, the insertion, the clock cells by kind and the duty cycle at the muxes, on the tree stage's estimates, and the same on the final top with its routed SPEF (build/reports/tree, build/reports/tree_routed) |
| `make tree-image`, `make clock-layers` | a picture of the top's clock structure at the tree stage, and the routed length per layer of its trunk, H and H-tree nets |
| `make hold-extraction` | hold slack of the worst endpoints under the flow's extraction and under sign-off's, which sets the post-route repair's hold margin |
| `make handoff`, `make handoff-verify`, `make handoff-fault` | the views for chip integration from the final layout into build/handoff with their manifest, its check, and the planted faults of its checks |
| `make power-report`, `make power-fault` | power of each level in func_hi and func_lo at typical from the workload run's activity, and the planted faults of its session |
| `make integration-tables` | the generated pin and clock tables of doc/integration.rst, from build/handoff |
| `make model` | the protocol models (rumur), outside CI |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases |

build/ holds every result and is never committed; `make` rebuilds it from the
committed files.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and the size estimate
- doc/interface.rst: ports, formats and the outcome wherever requests meet
- doc/design_review.rst: review findings, fixes and the runs that cover them
- doc/protocol_models.rst: the Murphi models of the ring and the link
- doc/flow.rst: the flow, its stages and derived budgets
- doc/integration.rst: outline, pins, clocks, budgets, modes, supply and open items for the chip
- doc/power.rst: power at the typical corner from the workload run
- tb/README.rst: the test plan
- runs/README.rst: the run table and the records of deciding runs

## Closed and open

Closed: the specification and interface, the reference model and the test
cases, the RTL of every unit at full size with all 17 SRAMs (frozen at
8be81ed, and changed since only by the six mends of 9bbe9d0, fae440c and
de02f49, each with a test that fails on the RTL before it), the
testbench (every run passes, in CI), the per-mode constraints of both levels,
the 4:1 top outline, both levels rebuilt to GDS by one `make -j4 signoff`
from a clean checkout and signed off by the sign-off command (SIGNOFF PASS,
every check, and with --release; release 1.1), the layout of
fss_head_route_10 and fss_top_route_17 signed off by the sign-off command in
make signoff at b06c5b2 (SIGNOFF PASS on both levels), flat timing met across both
levels in every mode and corner, scan shift and the four-state check on both
final netlists, the hand-off views, power and the integration tables (made
from fss_top_route_17), and the project's scripts for scan shift, four-state
netlist simulation, per-corner SPEF, flat timing, the insertion and skew
report, the ring port monitor, the reset edges, the restart across a change
of mode, the hand-off views and power and the strict antenna check, each
seen to fail on a planted fault; the current layout (fss_head_route_11,
fss_top_route_20) through make signoff at 236ca0c: the sign-off command
gives SIGNOFF PASS on both levels (28 and 30 checks; the head's `--release`
run 29), flat timing, the insertion and skew report (24 of 24 items), scan
shift, the four-state check and the strict antenna check (0 markers on each
level) pass, and its hand-off views, power, integration tables and routed
tree table are made.
CI (`bash .ci/run`) passes: 17 steps, the strict antenna check's planted
cases among them (17 of 17 in a fresh clone with an empty
environment at 7478756, whose code and flow are those of this commit).

Open, each with its figure in signoff/pending or the run records:
- the mode-switch runs on the current layout (steps of make signoff at
  236ca0c) miss only the pulse bound, as on the layouts before (pending row
  mode-switch-layout/pulse), so make signoff as a whole fails on that step;
- the top's `--release` run was not made on the current layout, so it is
  not a release;
- the sign-off command's own antenna check sees no metal or gate inside a
  macro, and the strict check stands in for it (signoff/pending,
  antenna-strict/macro-metal);
- the layout of fss_head_route_10 and fss_top_route_17 is signed off by
  make signoff at b06c5b2 but not released: the top's `--release` run (the
  comparison with the recorded figures) was not made on it;
- a reset closes tin_ready and lnkN_valid through their registers'
  asynchronous clears, on the layout of fss_top_route_20 up to 5.56 ns after
  rst_n, 4.15 ns after mrst_n and 5.69 ns after lrst_n at slow, so a beat or word at a
  clock edge closer than that to the fall can still be taken (a beat so
  taken is emptied with the FIFO); the RTL closes them with the pin. Gating
  the ports with the pins would shorten this to the pins' own path; that is
  a change of RTL and layout and was not made (Sabik-FSS integration,
  Resets);
- the SRAM clocks are 0.15 ns ahead of the register band at the tree stage
  but spread from 0.151 ns ahead to 0.077 ns behind once routed
  (fss_top_route_14: 0.157 ahead to 0.113 behind; fss_top_route_16: 0.149
  ahead to 0.082 behind; fss_top_route_17: 0.144 ahead to 0.119 behind;
  current layout, fss_top_route_20: 0.119 ahead to 0.042 behind, func_hi at
  slow): each follows the routed arrival at its H-tree tap
  (hold at their inputs is met at sign-off);
- on fss_top_route_14's layout the mode_switch run at slow stopped at
  171,892 ns on a wrong link word ('lnk3: word 9 of link3.hex (word 9 of
  packet seq 0) is dc0d, expected dc4d'), from two random start states,
  while at fast every stream was exact; flat timing and the sign-off
  command's checks passed on that layout. Cause not found. The layout
  simulation leaves out wires from one driver to several SRAM bus pins (at
  most 0.127 ns on fss_top_route_15), which cannot explain a failure at
  slow, where every hold slack is at least 0.28 ns;
- the mode switch on the final layout: the pulse bound of half a clk_hi
  period is missed by 0.006 ns at the top mux and up to 0.017 ns at the
  heads' muxes at slow on release 1.1, and on fss_top_route_17 by up to
  0.008 ns at the heads' muxes (the top mux meets it), in steady state, and
  no phase at a switch is shorter (pending row mode-switch-layout/pulse, with the measured
  phases);
- mutants (numbers of the draw on the RTL of the tile input mend): the top's
  94 survives in sign-off's count; its change is caught by the ring port
  monitor, which the sign-off bench cannot hold. The top's 27 (head 2's FIFO core-side reset
  synchroniser with meta not reset) is caught by queue_full, whose link
  restarts in the pause of a change bring lnk2's first packet one lclk
  cycle early (tb/README.rst, Restart in the pause of a change); the change
  is one of timing only, and make formal-fifo-reset, whose proof of
  equivalence does not close, stays in as a failing check. The head's 5 is
  not equivalent (a packet at a head switch-off may be
  sent or dropped, as the specification allows) and stays argued, and
  109 (timing only) is not given a test. Top 24 and head 9 and 18 are caught
  by timing cases that pin the design's own cycle counts, since the
  specification fixes no latency there, and head 100 and 104 are proved
  equivalent by make formal, which sign-off's count does not read;
- from some random power-up states the RTL fails runs of the bench: from
  ``+seed=34 +verilator+seed+34 +verilator+rand+reset+2`` workload fails on
  word 1 of lnk2's first packet (040a, expected 000a), and starts 5 and 32
  with +mode=func_lo fail other runs alike; workload fails the same way at
  commit 7a1ebf3, before the tile input mend. The starts that CI and the
  sign-off command use pass. Not examined (tb/README.rst, the mrst_config_kept
  paragraph);
- the trunks, the H and the core H-trees carry no non-default rule of double
  width and spacing, which the release's plan asked for: under it the
  router did not read back its own wiring and the post-route repair broke
  those nets (runs/fss_top_route_11.rst, with the router's lines); the clock
  layers hold them on Metal5 and Metal4 instead (47,519 and 4,143 um of
  52,538 um, make clock-layers).

Notes:
- the top's leaf balance, its trim and make tree-table read every register
  by its rising edge, as make clock-report does (flow/lib/arrival.tcl, from
  commit 0275b52); the head's balance still reads its one lockup latch by
  the sign-off command's clock_arrival helper, at its active, falling edge
  (the head's clock figures are met);
- a make signoff that a stop cut short runs again only its unfinished steps:
  a step keeps its result line when every tracked file but the run records
  has the same content, as have its prerequisites (SIGNOFF_FRESH=1 runs
  every step). A clean make signoff takes about 3 h 40 min to the top's GDS,
  and the mode-switch runs up to 2.7 hours after it;
- in the make signoff of release 1.1 the sign-off command compared the
  locked limits on both levels (its lock check passes; in release 1.0's run
  the clean checkout had none beside it);
- fss_top_route_7 and fss_top_route_8 came from the same flow: its
  post-route repair sorted pin handles, whose order follows memory
  addresses, so the order of its changes varied from run to run (a later
  clean run of commit aaa2220 gave fss_top_route_7's figures again). The
  repair now sorts by name (runs/fss_top_route_8.rst, Correction);
- a gate-level build of the synthesis netlist made outside the sign-off tool
  (simple Yosys cell models, heads as RTL) failed every run from some random
  starts; the cause is its flip-flop model, which clears nothing for a reset
  that is already low at time zero, and with that model corrected every run
  passes from those starts (tb/README.rst, Ring monitor).
