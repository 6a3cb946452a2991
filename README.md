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

![fss_top of run fss_top_route_8 after detailed routing, 5,400 x 1,350 um: SRAM row A along the north edge, the coder channel, SRAM row B, the ring channel and the four heads along the south edge](runs/fss_top_routed.png)

This repository is the block as its owner hands it to chip integration: RTL,
testbench, reference and protocol models, per-mode constraints, a make-driven
Tcl flow, sign-off configuration, documents and run records.

**Release 1.0 (commit bbd6007) is the released layout. The design is not
signed off.** One `make -j4 signoff` from a clean checkout of commit 9979f66
rebuilt both levels to GDS, and the sign-off command ends SIGNOFF PASS on
fss_head (run fss_head_route_5c) and on fss_top (run fss_top_route_8: setup
+0.278 ns, hold +0.008 ns, clock slew, DRC, LVS, gate-level simulation,
mutants, IR drop), and `signoff run --release` passes on both. Of the
project's own scripts in that run, flat timing across both levels, scan shift
through every chain and the four-state check pass. Two fail, and are listed
in signoff/pending with their causes:

- the insertion and skew report misses 8 of its 24 items (5.431 ns of
  insertion and 2.018 ns of skew at slow, against 5.1 and 0.6 ns), because
  the top's SRAM clocks lie ahead of its flip-flops and the flip-flops spread
  by about 1 ns;
- the mode-switch runs on the final layout miss the pulse bound (the top
  mux's shortest phase is 3.544 ns against half a clk_hi period of
  3.571 ns), by the duty-cycle distortion of the clock paths.

**Release 1.1 is in progress at this commit and is not released.** The
clock trees are rebuilt by a designed structure (doc/flow.rst, Clock latency
budget and Top clock tree): paired-inverter trunks and a balanced H to the
heads from the middle of the ring channel, two H-trees below the top's mux
with a fixed depth below every tap, clock gates cloned by region, and the
SRAM clocks as planned sinks 0.15 ns ahead of the registers. Its first top,
run fss_top_route_9 (commit cc414b3, routed once, outside make signoff), met
make clock-report in all 24 items on its final layout (clk_hi 4.010 ns of
insertion and 0.357 ns of skew at slow, lclk 0.357 ns, scan_clk 0.408 ns,
against 5.1 and 0.6 ns), flat timing, the four-state and scan shift checks,
and sign-off's slack (setup +0.149 ns, hold +0.156 ns), electrical and equiv
checks; its clocks check failed on three sequencer clock pins (178 ps at
typical), on a wide leaf that the second change (commit 7537d34) splits. Its
other checks were not run.

The release's `make -j4 signoff` was started from a clean checkout of
commit 36bca3e (run fss_top_route_11 with head fss_head_route_8). The head
is signed off: SIGNOFF PASS with 28 checks (setup +0.120 ns, hold
+0.087 ns) and with `--release` (29 checks); scan shift and the four-state
check pass. At the top's tree stage every clock's sinks, SRAM clocks
included, span at most 0.377 ns at slow across the top and heads, insertion
is at most 3.886 ns and the SRAM clocks lie 0.115 to 0.148 ns ahead of
clk_hi's register band; global routing has no overflow, detailed routing is
clean, and the trunks and H-trees now lie on Metal5 and Metal4 (47,622 and
4,131 um of their 52,720 um). The top's post-route repair then stopped
three times. A clock cell moved by the repair's legalisation stopped the
scan_shift session on the stage's own check; a trial that locked those cells
was stopped by hand while its hold repair ran; with the cells put back in
their places after the repair (commit ad41777) the check passed, but the
router of the same session left 113 violations on the core H-tree nets that
it could not reconnect (DRT-0206, 'pin not visited'). Its cause, found after
the run: the router does not read back its own wiring of the nets under the
double-width rule (297 violations on those nets alone when a clean routed
database is read back with nothing changed), so each later router pass broke
more of them. The rule is dropped (commit 2221f17); the clock layers hold
the nets on Metal4 and Metal5. Until the next make signoff has run, the top
has no final layout, sign-off, clock report or mode-switch run from this flow
(runs/fss_top_route_11.rst), and the layout of record is still
fss_top_route_8.

The RTL is frozen at commit 8be81ed (specification, RTL freeze).

## Targets and measured results

The table is release 1.0's. The figures of the release 1.1 work are those
above, from runs fss_top_route_9 and fss_top_route_10 (runs/README.rst).
Layout figures are from one `make -j4 signoff` from a clean checkout of
commit 9979f66 at 8 threads (runs/fss_top_route_8.rst): the head is run
fss_head_route_5c, rebuilt byte for byte, and the top is run
fss_top_route_8. The release runs, power and hand-off were made on the same
build from the checkout of commit 53b1597, whose flow, constraints and
sign-off files are those of 9979f66. Bench, coverage and mutant figures are
from the last commit.

| target | limit | measured | state | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS on each level | head PASS (27 checks; 29 with --release); top PASS (29 checks; 31 with --release); in make signoff the lock is not compared, since the clean checkout has no locked limits beside it | met | make signoff, fss_head_route_5c and fss_top_route_8 |
| outline | die at most 7.30 mm2, 3.95 to 4.05 : 1 | top 5,400 x 1,350 um (7.29 mm2, 4.00 : 1); head 1,300 x 630 um | met in the floorplan | make check-floorplan, fss_top_route_4 |
| setup at the slow corner, every mode | WNS 0 at sign-off | head +0.125 ns; top +0.278 ns (func_hi) | met | fss_head_route_5c; fss_top_route_8 |
| hold at every corner, every mode | 0 at sign-off | head +0.088 ns; top +0.008 ns | met | same |
| insertion delay, port to sink | 5.1 ns | head alone 2.22 ns (clk_hi), 2.34 ns (lclk) at slow; across the top and heads 5.431 ns (clk_hi, func_hi) and 4.740 ns (lclk, func_lo) at slow | met in the head, open at the top | make clock-report-head; make clock-report in make signoff, fss_top_route_8 |
| skew within each clock | 0.6 ns | head alone 0.155 ns (clk_hi), 0.386 ns (lclk); across the top and heads 2.018 ns (clk_hi), 2.018 ns (lclk, func_lo), 2.018 ns (scan_clk) at slow and 0.757 ns at fast, the top's SRAM clocks 3.41 to 4.36 ns and its flip-flops 4.45 to 5.43 ns (clk_hi, read on fss_top_route_7, whose trees are the same) | met in the head, open at the top | same |
| throughput | 1,024 core cycles a tile | 919 (workload run) | met in RTL simulation | bench run test=workload |
| top cells | about 15,000 planned | 27,185 at synthesis; 53,155 in the final top, of them 4,892 hold cells, 8,134 repair cells and 5,974 tree cells | over plan | synthesis, make cell-kinds on fss_top_route_8 |
| head cells | about 17,000 planned | 9,675 at synthesis | under plan | synthesis |
| mode switch: no mux pulse under half a clk_hi period, no lost tile | specification, Mode sequencer | RTL: shortest phase 3.571 ns, streams exact; final layout at slow: top mux 3.544 ns (mode_switch), head 0's mux 3.421 ns (head_switch), from the clock paths' rise and fall delays; with the bound lowered by 0.2 ns mode_switch and head_switch end BENCH PASS at slow and fast, every link stream exact, and the planted glitch is caught | met in RTL simulation, open on the layout | tb/clock_monitor.sh; make signoff and make mode-switch-layout-fault on fss_top_route_8 (runs/fss_top_mode_switch_layout.rst) |
| static IR drop | 2% top, 1% head | head sign-off pass; top 0.11% | met | sign-off ir, fss_top_route_8 |
| scan chains within 10% | specification, Test | twelve chains of 1,449 or 1,450 registers shift clean in the final netlists; the head's two chains in its own | met | make scan-sim-top and make scan-sim-head in make signoff |
| coverage | 90% lines and branches | top 100% / 99.6%, head 100% / 100% | met | signoff --only coverage (CI) |
| mutants | survivors get better tests | top 28 of 30 (19 of 20 control): 24 caught by commit_timing, 94's change caught by the ring port monitor only in its own build (tb/ring_monitor.sh); head 29 of 30 (17 of 20): 9 and 19 caught by reclaim_timing and resend_timing, 100 and 104 proved equivalent outside sign-off's count, 4 not equivalent and argued, 107 open | top 94 and head 4 and 107 open; top 14 and 27, head 100 and 104 proved equivalent | tb/README.rst, Mutants; signoff --only mutants |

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
| `make -j4 signoff` | every level to its GDS, then `signoff run` on each level and the project's own scripts below, each a step of its own (log and result line in build/signoff/steps/), the head's steps while the top is built; fails if any step fails |
| `make scan-sim-head`, `make xcheck-netlist-head` | scan shift through every chain and the four-state check, on the head's final netlist (`-top` for the top) |
| `make spef-head`, `make clock-report-head`, `make flat-timing`, `make clock-report` | per-corner SPEF, the insertion and skew report, flat timing of the top in sta |
| `bash tb/clock_monitor.sh` | the mode-switch runs with the pulse checker bound into every glitch-free mux |
| `bash tb/ring_monitor.sh`, `bash tb/ring_monitor.sh fault` | every bench run with the ring port monitor bound into every head, and its planted faults |
| `make mode-switch-layout` | the mode_switch and head_switch runs on the final netlists with SDF from the routed layout (`LAYOUT_CORNER=slow` or `fast`), outside CI |
| `make formal`, `make formal-fault` | the equivalence and reachability proofs of the mutant survivors, and their planted faults |
| `make cell-kinds` | the placed cells of each final level by the step that added them |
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
8be81ed), the testbench (every run passes, in CI), the per-mode constraints
of both levels, the 4:1 top outline, both levels rebuilt to GDS by one
`make -j4 signoff` from a clean checkout and signed off by the sign-off
command (SIGNOFF PASS, every check, and with --release), flat timing met
across both levels in every mode and corner, scan shift and the four-state
check on both final netlists, the hand-off views, power and the integration
tables from that layout, and the project's scripts for scan shift,
four-state netlist simulation, per-corner SPEF, flat timing, the insertion
and skew report, the ring port monitor, the hand-off views and power, each
seen to fail on a planted fault. CI (`bash .ci/run`) passes: 16 steps.

Open, each with its figure in signoff/pending or the run records:
- insertion and skew across the top and heads (make clock-report), open
  after three attempts (runs fss_top_route_3, fss_top_route_6 and
  fss_top_route_7; fss_top_route_8 has the same trees): the SRAM clocks stay
  0.1 to 1 ns ahead of the flip-flops, because lifting them left hold repair
  on every SRAM input and a global route that ended on congestion, and the
  flip-flops spread from 4.45 to 5.43 ns at slow; the latest are
  u_ring_arb's bank_rdata registers;
- the mode switch on the final layout: every run at the bound stops on the
  pulse bound (the top mux's shortest phase 3.544 ns at slow, head 0's
  3.421 ns in head_switch, against half a clk_hi period), from the clock
  paths' rise and fall delays, which the bound leaves no room for (pending
  row mode-switch-layout/pulse); with the bound lowered by 0.2 ns mode_switch
  and head_switch run to their end with every link stream exact at slow and
  fast, and the planted glitch is caught (runs/fss_top_mode_switch_layout.rst);
- the top's mutant 94 survives in sign-off's count (tb/README.rst,
  Mutants); its change is caught by the ring port monitor, which the
  sign-off bench cannot hold. The head's 4 is not equivalent (a packet at a
  head switch-off may be sent or dropped, as the specification allows) and
  stays argued, and 107 (timing only) is not given a test. Top 24 and head 9
  and 19 are caught by timing cases that pin the design's own cycle counts,
  since the specification fixes no latency there, and head 100 and 104 are
  proved equivalent by make formal, which sign-off's count does not read;
- hold at the release 1.0 top's sign-off is +0.008 ns, thin, because its
  repair held 0.08 ns at its own extraction; the flow's margin is now
  0.15 ns, set from the measured extraction difference (make
  hold-extraction: +0.012 ns at most), and sign-off's slack check read
  +0.156 ns on fss_top_route_9, outside a full sign-off run;
- release 1.1: the new structure is not signed off. The one-commit
  `make signoff` is still to be run; fss_top_route_11 (a clean build of
  36bca3e through detailed routing) has no final layout: the top's
  post-route repair stops in its scan_shift session with 113 router
  violations on the core H-tree nets (cause not found; runs
  fss_top_route_11); DRC, LVS, the clock report, flat timing, the
  mode-switch runs, hand-off, power and the integration tables have not
  been made on the new structure. fss_top_route_9 showed clock-report met on
  the new structure once, outside make signoff.

Notes:
- in make signoff the sign-off command compared no locked limits, because
  the clean checkout's parent folder holds none; the same commit's limits
  pass `signoff run --only lock` in the project's checkout;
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
