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

**Nothing here is signed off.** The head is placed, stitched, clock-tree
built, routed with no DRC marker and streamed to GDS, and its abstract is
written; `signoff run --only timing,layout` on it passes 14 of 15 checks and
fails slack on five items of 0.075 ns or less, all listed in signoff/pending
(run record fss_head_route_2). The top is placed, stitched into twelve chains
of equal length and given its trees and trunks (run record fss_top_cts_1);
its routing, GDS and sign-off have not run, and its own clock tree is too slow
for the 5.1 ns insertion limit.

## Targets and measured results

Head figures are from commit e4d586a at 8 threads (run fss_head_route_2), top
placement and tree figures from the same commit (run fss_top_cts_1). Bench,
coverage and mutant figures are from the last commit.

| target | limit | measured | state | from |
|---|---|---|---|---|
| setup at the slow corner, every mode | WNS 0 at sign-off | head -0.075 ns (scan_shift, hsel); top -4.21 ns after the tree, on scan port paths | open | runs fss_head_route_2, fss_top_cts_1 |
| hold at slow and fast, every mode | 0 at sign-off | head -0.059 ns (scan_shift, scan_in); top +0.100 ns at estimated wires | open | same |
| throughput | 1,024 core cycles a tile | 919 (workload run) | met in RTL simulation | bench run test=workload |
| top cells | about 15,000 planned | 27,202 at synthesis | over plan, cause in the specification's size estimate | synthesis stat |
| head cells | about 17,000 planned | 9,676 at synthesis | under plan, same | synthesis stat |
| mode switch: no mux pulse under half a clk_hi period, no lost tile | specification, Mode sequencer | shortest phase 3.571 ns, half of clk_hi's own period; streams exact | met in RTL simulation | tb/clock_monitor.sh, bench run test=mode_switch |
| skew within each clock | 0.6 ns | head alone 0.536 ns (func_lo, slow), insertion 3.78 ns; top trunk taps within 0.33 ns of each other at the mean | head met alone, not measured flat | make clock-report-head; fss_top_cts_1 |
| insertion delay, port to sink | 5.1 ns | top core tree's mean register 5.5 ns after clk_hi | missed | fss_top_cts_1 |
| static IR drop | 2% top, 1% head | head 0.068% | head met | fss_head_route_2 sign-off |
| scan chains within 10% | specification, Test | twelve chains of 1,449 or 1,450 flops | met at the stitch stage | fss_top_cts_1 |
| coverage | 90% lines and branches | top 100% / 99.7%, head 100% / 100% | met | signoff --only coverage |
| outline at 52% utilisation | specification, Floorplan | 3.457 mm2 of cells and SRAMs gives a 5,157 x 1,289 um core, 5,217 x 1,349 um die (7.04 mm2) | reported, the top's tree not final | fss_top_cts_1, fss_head_route_2 |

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
| `make abstract-head`, `make cts-top`, `make global-route-top` | the head to its GDS and views; the top through its tree and global route |
| `make scan-sim-head`, `make xcheck-netlist-head` | scan shift through every chain and the four-state check, on the head's final netlist (`-top` for the top) |
| `make spef-head`, `make clock-report-head`, `make flat-timing`, `make clock-report` | per-corner SPEF, the insertion and skew report, flat timing of the top in sta |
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
testbench (all twelve runs pass, with coverage at 100% of lines at both
levels), the per-mode constraints of both levels, the head from synthesis to
GDS and its abstract, the top's scan chains, and the project's own scripts for
scan shift, four-state netlist simulation, per-corner SPEF, flat timing and the
insertion and skew report, each seen to fail on a planted fault.

Mutants: the top catches 26 of 30 over all modules and 19 of 20 in control
logic, and the head 26 of 30 and 17 of 20; the survivors and their reasons are
in the test plan.

Open: the head's five slack items in signoff/pending, which the post-route
repair stage would address once its detailed routing stops failing
(DRT-0206); the top's core tree latency (5.5 ns) and the scan port paths that
it pushes past the 7.0 ns crossing bound; the top's routing, GDS and sign-off;
flat timing and the clock report on the routed top; make signoff; the spine
wires on Metal5; RTL freeze. The head's link root was trimmed against single
registers instead of the means (doc/flow.rst, Head clock tree).
