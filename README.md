# uwb_acq

`uwb_acq` is the UWB preamble acquisition engine of a handset UWB and narrowband
combo chip. It derotates 8-bit I/Q samples into eight carrier-offset bins, sums
them symbol over symbol into a ping-pong coherent buffer (two banks of four
`fakeram7_128x64`), correlates the closed bank against the ternary preamble code
in 16 correlator lanes, and keeps a sequential likelihood statistic for each of
the 1,016 delay and bin cells in a `fakeram_256x128`, reporting when exactly one
cell stays above the upper threshold. It is hardened flat in ASAP7 at 1.125 GHz
(889 ps) on one clock, with a 160-bit feedthrough bus from south to north.

![routed layout](runs/layout_r1.png)

The design is **not signed off**. The state of every target is in the table
below, and every open item is in `signoff/pending`.

## RTL freeze

The RTL is frozen at the state of commit 34b55cf (`rtl/` has not changed since).
From now on an RTL change needs a reason from a report, a review or a failing
test, recorded in `runs/`. The outline that 52% utilization at the start of
placement and a 1.2:1 core give, from run p4:

| Figure | Value |
|---|---|
| synthesized cell area (Liberty) | 19,106 um2, of it 4,132 um2 of macros |
| standard-cell area at the start of placement (scan flops) | 16,241.9 um2 |
| macro area (LEF) | 4,293.7 um2 (eight `fakeram7_128x64`, one `fakeram_256x128`) |
| core | 218.376 x 181.980 um (674 rows of 0.27 um, 4,044 sites of 0.054 um) |
| die | 220.968 x 184.140 um |
| utilization at the start of placement | 51.99% |

## Targets and results

Figures come from the run named in the last column (`runs/runs.rst`).
r1 is the first pass to a routed layout: placement p4 (commit 34b55cf RTL),
clock tree, global and detailed route, on the flow of commit ab3ebc0, with the
final views written from the routed database before the ECO stage
(`runs/route_r1.rst`, `runs/signoff_r1.rst`). r2 is `make signoff` from a
clean checkout with the new grid, scan order and global-route settings; it
reached global route in this session, and its detailed route did not finish
(`runs/run_r2.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS | 889 ps, WNS >= 0 after routing | -6.0 ps, 4 endpoints (detector drain mux), routed and extracted, before the ECO stage | r1, signoff --only slack |
| Hold at SS and FF | >= 0 after routing | -3.0 ps at FF, 3 endpoints (report_ready into the queue), before the ECO stage | r1, signoff --only slack |
| Slew, capacitance | Liberty and SDC limits | 2 slew misses at SS (statistic clock gate output 437.8 ps, one net 327.5 ps) | r1, signoff --only electrical |
| Cells | about 50,000 (estimate); locked ceiling 100,000 planned, 150,000 synthesized | 116,754 synthesized (7,339 buffers), 17,332 flops; r1: 130,939 after tree and repair (13,084 hold buffers); r2 (chains by clock group): 121,631 after the tree, 124,333 after global route | p4, r1, r2 |
| Utilization at the start of placement | 52% | 51.99% | p4 (`make utilization`) |
| Outline | rectangle, 1.2:1 east-west | core 218.376 x 181.980 um, die 220.968 x 184.140 um | p4 |
| SLVT share | at most 32% of cells | 16.91% of the routed cells | r1 (`make slvt-share`) |
| Clock skew | at most 80 ps, every register and macro clock pin | 65.0 ps at SS, 66.4 ps at FF, 17,341 sinks with 9 macro pins, extracted | r1 (`make clock-skew`) |
| Routing | M1 to M7 for signals, no marker | r1: no global-route overflow; 6 M4 spacing markers at the lowest pin of six abutted bank macros; one VDD to VSS short on M8 (the grid is rebuilt in ea8bf1d, the macros stacked apart in 6466bd4). r2: no global-route overflow; detailed route not finished | r1, signoff --only routing; r2 |
| DRC, LVS | kit deck, no class beyond a stock block's; every pin on its net | DRC: four classes beyond stock (V8.W.1, V8.S.1-2, M8.L.1 in the M8/M9 grid, M6.W.2 at seven macro-grid pads); LVS: one VDD to VSS short, likely the M8 short that the routing check places | r1, signoff --only drc,lvs |
| Static IR drop | 3% per rail | within 3% on VDD and VSS (ir check passes) | r1, signoff --only ir |
| Clock slew | 60 ps at TT | 77.5 ps at 2 of 17,332 clock pins | r1, signoff --only clocks |
| Power | from the workload, with the locked macro powers | power check passes | r1, signoff --only power |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL; bench on both netlists | pass (scan_en = 0); 24 of 24 gate runs | r1, signoff --only equiv,rtl,gatesim |
| Scan | full scan, 32 chains, shift through every chain | 32 chains of 541 to 542 flops; shift simulation of the routed netlist passes | r1 (`make scan-sim`) |
| Four-state | no control output unknown after reset | passes on `tests/cases/small` (3,814 cycles) | `make fourstate`, in CI |
| Pass length | 128 cycles plus stalls, every run | 128 in all twelve bench runs | bench, 34b55cf |
| Grid length | at most 1,024 cycles | 1,024 | bench, 34b55cf |
| Feedthrough latency | exactly 2 cycles, bit for bit | 2 | bench, 34b55cf |
| Mutants | 26 of 30, 14 of 20 | pass | CI, 6466bd4 |
| Coverage | 90% of lines and branches | pass (97.98% of lines, 98.78% of branches in the 76c84c6 run) | CI, 6466bd4 |
| Constraints | as the locked limits | early sign-off of the placed database: placement, exceptions, constrained and sdc pass (lock is N/A in a checkout without the lock folder); on r1 sdc, constrained and exceptions pass | CI, 6466bd4; r1 |

Closed so far: the specification, the model, the RTL (frozen, above) with its
bench, and a first routed layout of the full-size block (r1) with its GDS,
on which placement, grid, macros, parasitics, corners, power, IR drop, the
constraint checks, the logic checks and gate simulation pass, and the
project's own skew, SLVT and scan scripts pass.

Open: the failures of r1 (setup -6.0 ps and hold -3.0 ps before the ECO
stage, two slews, 77.5 ps of clock slew at TT on two clock pins, six router
markers at abutted macros, a VDD-VSS short on M8 and four DRC classes of the
grid) each have a fix or a cause in `signoff/pending`, but no routed run has
yet shown them gone. The grid was rebuilt (commit ea8bf1d: no M8 strap over
the rows; a probe of the grid database counts no VDD-VSS overlap where r1's
script gave 5,964, and the kit's deck finds none of the four DRC classes on
four windows of it), the scan chains now follow the clock-gate groups (the tree
stage's repair added 4,340 cells, nearly all hold buffers, where r1's added
13,088), and global route repairs
past the limits and keeps M2 and M3 freer. Run r2, `make signoff` from a
clean checkout of these commits, reached global route with setup +8.2 ps and
hold +14.3 ps on the estimate and no overflow; its detailed route was running
when the session ended, so the ECO stage, the hand-off views, the whole
sign-off run and the own checks on its final database have not run. The ECO
stage ran once by hand on r1's routed database: its repair made 655 cell
changes, and its detailed route took 43 minutes and 42 GB for the first pass
(1,532 markers left) and was stopped for memory while r2 ran beside it.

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
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages (`flow.mk` to placement, `backend.mk` after it) |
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

runs `signoff run signoff/uwb_acq.toml --only lock,design,bench,mutants,coverage`
(coverage is held to 90% of lines and branches there), the four-state run, the
flow through placement, the early sign-off of the placed database and the
floorplan check (`.ci/run` calls it). It takes about 55 minutes, most of it
timing-driven global placement. `make bench` runs the twelve bench runs alone
in about 20 seconds.

## Build to GDS and sign-off

    make signoff

builds everything from the sources: synthesis, floorplan, scan, placement,
clock tree, global route, detailed route, the ECO stage, the final database
with its DEF, netlist, parasitics and GDS, and the hand-off views in
`build/handoff` (GDS, abstract LEF, netlist, SPEF, constraints, and Liberty
models at SS and FF, each written in a session with only its corner loaded).
It then runs `signoff run signoff/uwb_acq.toml` (every check, both modes, SS,
TT and FF) into `build/signoff_full`, and the project's own checks on the
final database: the scan shift through every chain, the four-state run, the
utilization at the start of placement, the clock skew at SS and FF over every
register and macro clock pin, and the SLVT share. `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. Each stage saves its database under `build/flow`
and runs again only when the content of its inputs changes; the thread count
is pinned at eight (`FLOW_THREADS`), at which the stages repeat exactly. It
runs outside CI. In run r1 the stages took: synthesis 7 minutes, floorplan
to legal placement about 45, tree 17, global route 45, detailed route about
4 hours 45 (of it about 100 minutes in iterations that changed nothing,
now capped), final views 5, and the sign-off checks well over an hour. In r2:
synthesis 9 minutes, floorplan to legal placement 50 (global placement 45),
tree 12, global route 73 (its hold repair to a 15 ps margin about 30); the
detailed route's first two passes took 48 and 62 minutes (26,167 and 2,258
markers) against r1's 55 and 68 (34,334 and 3,411). The
detailed route needs about 40 GB at eight threads, so nothing else large can
run beside it on this machine.

The flow's copy of the functional constraints (`flow/func_flow.sdc`) leaves
`scan_en` free so that shift paths get hold repair, and gives its paths a
multicycle of 11, because `scan_en` changes only while the chains shift at
10 ns. It is a flow setting only: the sign-off constraints hold `scan_en` by
case analysis in both modes (0 in `func`, 1 in `shift`), so sign-off times no
path from `scan_en` itself. The flow's hold check on those paths, at the
launching edge, costs buffers: in a tree-stage probe 2,984 of 4,810 hold
buffers ended at scan flops' SE pins (`runs/grid_scan_clock_probes.rst`).
