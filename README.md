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

![fss_top at detailed placement: SRAM row A along the north edge, the coder channel, SRAM row B, the ring channel and the four heads along the south edge](runs/fss_top_placed.png)

This repository is the block as its owner hands it to chip integration: RTL,
testbench, reference and protocol models, per-mode constraints, a make-driven
Tcl flow, sign-off configuration, documents and run records.

**Nothing here is signed off.** Both levels are placed. The head is also
stitched, clock-tree built, routed with no DRC marker and streamed to GDS,
and `signoff run --only timing,layout` on it passes 13 checks and fails
slack (setup -3.4 ns on the hsel bound into the core mux, whose input delay
counts from the link tree's latency; small hold misses) and antenna (one net
at ratio 208.5 against 200), as run record fss_head_route_1 gives. The top's
clock tree, routing and GDS are not done.

## Targets and measured results

Placement figures are from commit a81f822 at 8 threads; the RTL changed
after it only in the join handshake of the top and in two slot writes coded
with constant selects. Bench and mutant figures are from the last commit.
Each figure names its run record in runs/.

| target | limit | measured | state | from |
|---|---|---|---|---|
| setup at the slow corner, clk_hi 7.142 ns | WNS 0 at sign-off; within 0.36 ns at placement | top -0.07 ns, head +0.10 ns at detailed placement, ideal clocks | placement only | runs fss_top_place_2, fss_head_place_1 |
| hold at slow and fast | 0 | -0.67 ns before any hold repair | not repaired | same |
| throughput | 1,024 core cycles a tile | 919 (workload run) | met in RTL simulation | bench run test=workload |
| top cells | about 15,000 planned | 27,202 at synthesis | over plan, cause in the specification's size estimate | synthesis stat |
| head cells | about 17,000 planned | 9,676 at synthesis | under plan, same | synthesis stat |
| mode switch: no mux pulse under half a clk_hi period, no lost tile | specification, Mode sequencer | shortest phase 3.571 ns, half of clk_hi's own period; streams exact | met in RTL simulation | tb/clock_monitor.sh, bench run test=mode_switch |
| skew within each clock | 0.6 ns | not built | open | |
| insertion delay, port to sink | 5.1 ns | not built | open | |
| static IR drop | 2% top, 1% head | not analysed | open | |
| scan chains within 10% | specification, Test | not stitched | open | |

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
| `bash tb/clock_monitor.sh` | the mode-switch runs with the pulse checker bound into every glitch-free mux |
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
- tb/README.rst: the test plan
- runs/README.rst: the run table and the records of deciding runs

## Closed and open

Closed: the specification and interface, the reference model and twelve
test cases, the RTL of every unit at full size with all 17 SRAMs, the
testbench (all twelve runs pass from zero, random and all-ones starts), the
per-mode constraints of both levels (early sign-off PARTIAL with every
constraint item passing), and placement of both levels within 5% of the
clk_hi period.

Mutants: the top catches 26 of 30 over all modules and 19 of 20 in control
logic, and the head passes both bars.

Open: the head's hsel budget, post-route hold repair in func_lo and
scan_shift, its last antenna net, the top's clock trees, scan stitching, hold
repair, routing, GDS, the head's abstract from a routed layout, sign-off of
both levels in every mode, coverage and RTL freeze.
