# uwb_acq

`uwb_acq` is the UWB preamble acquisition engine of a handset UWB and narrowband
combo chip. It derotates 8-bit I/Q samples into eight carrier-offset bins, sums
them symbol over symbol into a ping-pong coherent buffer (two banks of four
`fakeram7_128x64`), correlates the closed bank against the ternary preamble code
in 16 correlator lanes, and keeps a sequential likelihood statistic for each of
the 1,016 delay and bin cells in a `fakeram_256x128`, reporting when exactly one
cell stays above the upper threshold. It is hardened flat in ASAP7 at 1.125 GHz
(889 ps) on one clock, with a 160-bit feedthrough bus from south to north.

![placement](runs/placement.png)

The design is **not signed off**. The state of every target is in the table
below, and every open item is in `signoff/pending`.

## Targets and results

Figures come from the run named in the last column (runs/runs.rst) and the
commit it placed. "Not run" means the stage that measures it does not exist
yet on the current placement.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS | 889 ps, WNS >= 0 after routing | -14.0 ps placed, before timing repair (TNS -62.8 ps) | p4, 34b55cf |
| Hold at SS and FF | >= 0 after routing | +7.9 ps placed at SS, ideal clocks | p4, 34b55cf |
| Cells | about 50,000 (estimate); locked ceiling 100,000 | 116,745 synthesized (7,339 buffers), 17,332 flops | p4, 34b55cf |
| Utilization at the start of placement | 52% | 51.99% | p4, 34b55cf |
| Outline | rectangle, 1.2:1 east-west | core 218.4 x 182.0 um, die 221.0 x 184.1 um | p4, 34b55cf |
| SLVT share | at most 32% of cells | 19.0% | p4, 34b55cf |
| Clock skew | at most 80 ps, every register and macro clock pin | not run (no clock tree on p4) | - |
| Static IR drop | 3% per rail | not run | - |
| Signal layers, supply layers | M1 to M7, M8 and M9 | settings M2 to M7 for routing, supplies on M8 and M9 with pins on M9 (floorplan check) | p4, 34b55cf |
| Pass length | 128 cycles plus stalls, every run | 128 in all twelve bench runs | bench, 34b55cf |
| Grid length | at most 1,024 cycles | 1,024 | bench, 34b55cf |
| Feedthrough latency | exactly 2 cycles, bit for bit | 2 | bench, 34b55cf |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff --only mutants, 76c84c6 |
| Coverage | 90% of lines and branches | 97.98% of lines, 98.78% of branches | signoff --only coverage, 76c84c6 |
| Scan | full scan, 32 chains | 32 chains of 541 to 542 flops, all 17,332 flops | p4, 34b55cf |
| Port budgets, constraints | as the locked limits | early sign-off of the placed database: lock, placement, exceptions, constrained and sdc pass (SIGNOFF PARTIAL) | p4, 34b55cf |

Closed so far: the specification, the model, the RTL at full size with its
bench, and the flow through legal placement. Open: timing repair, the clock
tree, routing, the ECO stage, GDS, the hand-off views and the full sign-off
run. The clock tree and routing stages are being written and are not part of
the flow that `make` runs yet.

The synthesized count is more than twice the plan's estimate. The lanes cause
it: each holds 806 flops and 16 saturating 19-bit adders, which the fast
carry map of the flow builds from about 3,800 cells. The lane count stays at
16, since fewer lanes need more than eight passes and miss 1,024 cycles.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, four-state and scan benches, simulation models of the macros and the clock gate |
| `model/` | bit-exact, cycle-accurate reference model in Python and the generator of the bench vectors |
| `tests/cases/` | the bench vectors (generated) and the bad inputs of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | own checks: floorplan, scan chains, utilization, clock skew, SLVT share |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.

## Test

    make ci

runs `signoff run signoff/uwb_acq.toml --only lock,design,bench,mutants,coverage`,
the flow through placement, the early sign-off of the placed database and the
floorplan check (`.ci/run` calls it). It takes about 55 minutes, most of it
timing-driven global placement. `make bench` runs the twelve bench runs alone
in about 20 seconds. The stages after placement (`flow/backend.mk`) and the
target that rebuilds everything to GDS and runs the full sign-off are not
wired into the Makefile yet.

The flow's copy of the functional constraints (`flow/func_flow.sdc`) leaves
`scan_en` free so that shift paths get hold repair, and gives its paths a
multicycle of 11, because `scan_en` changes only while the chains shift at
10 ns. The sign-off constraints hold `scan_en` by case analysis in each mode
and time it at the shift period.
