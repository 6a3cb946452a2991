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

![fss_top after global route: SRAM row A along the north edge, the coder channel, SRAM row B, the ring channel and the four heads along the south edge](runs/fss_top_placed.png)

This repository is the block as its owner hands it to chip integration: RTL,
testbench, reference and protocol models, per-mode constraints, a make-driven
Tcl flow, sign-off configuration, documents and run records.

**Nothing here is signed off.** Both levels are routed to GDS and have been
through `signoff run`. The head's whole run ends SIGNOFF OPEN: 27 checks pass,
among them drc, lvs, antenna, crossings, equivalence and gate-level
simulation, and slack misses setup in func_hi by 0.481 ns on 56 ring-input
endpoints, listed in signoff/pending (run record fss_head_route_3). The top is routed to GDS with no router violation and
no global-route overflow (run record fss_top_route_2). Its sign-off runs pass
placement, grid, routing, macros, power, ir, parasitics, corners, sdc,
constrained, exceptions, size, structure, equivalence, rtl, crossings and
lvs, and leave setup in func_hi (-1.21 ns on 42 endpoints), slew, capacitance
and fanout, clock slew and three antenna nets open in signoff/pending. drc was
not run on that GDS (it passed on the first routed top, fss_top_route_1, in
66 minutes), and a whole run of the top, with the levels check, has not been
made. The project's flat timing and clock report miss on the routed top
(setup -1.29 ns, hold -0.448 ns, insertion 5.56 ns and skew up to 2.27 ns).

The RTL is frozen at commit 8be81ed (specification, RTL freeze).

## Targets and measured results

Head figures are from commit 8d46f31 at 8 threads (run fss_head_route_3), top
figures from commit c8362a8 (run fss_top_route_2). Bench, coverage and mutant figures are
from the last commit.

| target | limit | measured | state | from |
|---|---|---|---|---|
| setup at the slow corner, every mode | WNS 0 at sign-off | head -0.481 ns (func_hi, ring inputs); top -1.21 ns (func_hi, tile_index to u_hash_ctl.match), flat -1.291 ns | open | runs fss_head_route_3, fss_top_route_2 |
| hold at every corner, every mode | 0 at sign-off | head +0.119 ns; top +0.026 ns; flat timing across both levels -0.448 ns (func_lo, slow) | head and top met at sign-off, missed flat | same |
| throughput | 1,024 core cycles a tile | 919 (workload run) | met in RTL simulation | bench run test=workload |
| top cells | about 15,000 planned | 27,185 at synthesis, 47,018 placed | over plan, cause in the specification's size estimate | synthesis, fss_top_route_2 |
| head cells | about 17,000 planned | 9,675 at synthesis, 15,671 placed | under plan, same | synthesis, fss_head_route_3 |
| mode switch: no mux pulse under half a clk_hi period, no lost tile | specification, Mode sequencer | shortest phase 3.571 ns, half of clk_hi's own period; streams exact | met in RTL simulation | tb/clock_monitor.sh, bench run test=mode_switch |
| skew within each clock | 0.6 ns | head alone 0.340 ns; across the top and heads 1.959 ns (clk_hi, func_hi) and 2.266 ns (lclk, func_lo) at slow | met in the head alone, missed at the top | make clock-report |
| insertion delay, port to sink | 5.1 ns | head alone 3.552 ns; clk_hi 5.559 ns and lclk 5.548 ns at slow through the top | met in the head alone, missed at the top | make clock-report |
| static IR drop | 2% top, 1% head | head 0.053%; top 0.086% | met | sign-off ir |
| scan chains within 10% | specification, Test | twelve chains of 1,449 or 1,450 flops | met; every chain shifts clean in the routed netlists | make scan-sim-top on fss_top_route_2 |
| coverage | 90% lines and branches | top 100% / 99.6%, head 100% / 100% | met | signoff --only coverage |
| outline at 52% utilisation | specification, RTL freeze | 3.584 mm2 of cells and SRAMs after scan and trees gives a 5,250 x 1,313 um core and a 5,310 x 1,373 um die (7.29 mm2); the layout's die is 5,400 x 1,480 um, sized by the channels' wires | reported | fss_top_route_2, fss_head_route_3 |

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
| `make abstract-head`, `make final-top` | the head to its GDS and views; the top to its GDS |
| `make signoff` | every level to its GDS, then `signoff run` on each level and the project's own scripts below; fails if any step fails |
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
test cases, the RTL of every unit at full size with all 17 SRAMs (frozen at
8be81ed), the testbench (all twelve runs pass, coverage at 100% of lines at
both levels, in CI), the per-mode constraints of both levels, both levels
from synthesis to GDS with the head's abstract, scan stitching of both levels
with twelve equal chains at the top, crossing descriptions for sign-off at
both levels, the head's whole sign-off run but for one slack item, and the project's scripts for scan shift, four-state netlist
simulation, per-corner SPEF, flat timing and the insertion and skew report,
each seen to fail on a planted fault.

Mutants: the top catches 26 of 30 over all modules and 19 of 20 in control
logic, and the head 26 of 30 and 18 of 20; the survivors and their reasons are
in the test plan.

Open, each with its figure in signoff/pending or the run records:
- head setup in func_hi (-0.481 ns on the ring inputs), from hold buffers that
  func_lo and scan_shift stacked on them;
- top setup in func_hi (-1.21 ns), electrical slew and capacitance on nets
  that detailed routing lengthened, 14 clock gate roots over the fanout
  limit, clock slew, three antenna nets;
- the top's clock trees: insertion over 5.1 ns and skew over 0.6 ns across
  the top and heads (make clock-report), and flat hold misses across the
  hierarchy (make flat-timing);
- drc on the second routed top, a whole sign-off run of the top with the
  levels check, and the recorded figures of the top in runs/signoff.csv;
- the post-route repair stage (flow/lib/eco.tcl), which stops in detailed
  routing (DRT-0206) and is not in the chain to the GDS;
- antenna diodes beside the hardened heads' pins, which sign-off cannot see
  for want of antenna values in the head's LEF;
- the spine wires on Metal5, which the router does not hold to that layer;
- make signoff is written but has not been run from a clean checkout; the
  figures above come from the stage targets and sign-off runs named in the
  run records.
