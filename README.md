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

This repository is the block as its owner hands it to chip integration: RTL,
testbench, reference and protocol models, per-mode constraints, a make-driven
Tcl flow, sign-off configuration, documents and run records.

**State: trial netlist in progress. Nothing here is signed off.**

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| clk_hi period, slow corner | 7.142 ns | not yet measured | |
| throughput | 1,024 core cycles a tile | not yet measured | |
| top cells (synthesis) | about 15,000 | not yet measured | |
| head cells (synthesis) | about 17,000 | not yet measured | |
| skew within each clock | 0.6 ns | not built | |
| insertion delay | 5.1 ns | not built | |
| static IR drop | 2% top, 1% head | not built | |

## Tools

The project needs the installed `signoff` command (sign-off is its verdict,
and only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and rumur (Debian
package, for `make model` only).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the continuous-integration checks, ending with a line `N passed, N failed` |
| `make model` | the protocol models (rumur), outside CI |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases |

## Documents

- doc/specification.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, formats and the outcome where requests meet
- doc/design_review.rst: review findings, fixes and the runs that cover them
- doc/protocol_models.rst: the Murphi models of the ring and the link
- tb/README.rst: the test plan
- runs/: run records

## Open

Everything after the trial netlist: scan stitching, clock trees, routing,
GDS and sign-off at every level.
