# uwb_acq

`uwb_acq` is the UWB preamble acquisition engine of a handset UWB and narrowband
combo chip. It derotates 8-bit I/Q samples into eight carrier-offset bins, sums
them symbol over symbol into a ping-pong coherent buffer (two banks of four
`fakeram7_128x64`), correlates the closed bank against the ternary preamble code
in 16 correlator lanes, and keeps a sequential likelihood statistic for each of
the 1,016 delay and bin cells in a `fakeram_256x128`, reporting when exactly one
cell stays above the upper threshold. It is hardened flat in ASAP7 at 1.125 GHz
(889 ps) on one clock, with a 160-bit feedthrough bus from south to north.

![routed layout](runs/layout_r3.png)

The design is **not signed off**. No clean `make signoff` has yet ended in
SIGNOFF PASS. The target table below is that of run r3, the last run whose
sign-off read every check. Two runs followed:

- r4 (`runs/run_r4.rst`), a working run brought forward over four commits,
  passed slack (setup +0.2 ps, hold +6.7 ps) and electrical (no slew miss, so
  the net split mended r3's one open item), but eight checks stopped on a
  cell and a net of one name in the final netlist, and the own clock skew
  check read 83.7 ps at SS against 80 ps.
- r6 (`runs/run_r6.rst`), a clean run at commit b7473e2 with the names
  fixed, repeated r4's figures through global route and was still in detailed
  route when this state was committed. Its global route showed the cause of
  the skew: the repair swapped two clock gates to SLVT. Commit 8565c34 keeps
  clock gates out of the repairs. A clean run at a commit that carries it is
  the next step.

`signoff/pending` is empty because no run of record exists to judge against.

## RTL freeze

The RTL was frozen at commit 34b55cf. Since then it has changed once, for the
review of run r3: the report queue lost its second entry, which could never
be filled (`runs/rtl_r3_review.rst`, design review item R3-1). The outline
stays the one fixed at the freeze, and the floorplan keeps it
(`core_rows` and `core_sites` in `flow/settings.tcl`); the locked limits
hold it as goals. Figures of the freeze (run p4) and of the current netlist
(run r4):

| Figure | Freeze (p4) | Now (r4) |
|---|---|---|
| synthesized cells, flops | 116,745, 17,332 | 120,008, 17,273 |
| synthesized cell area (Liberty) | 19,106 um2, of it 4,132 um2 of macros | 19,383 um2, same macros |
| standard-cell area at the start of placement (scan flops) | 16,241.9 um2 | 16,514.1 um2 |
| macro area (LEF) | 4,293.7 um2 (eight `fakeram7_128x64`, one `fakeram_256x128`) | same |
| core | 218.376 x 181.980 um (674 rows of 0.27 um, 4,044 sites of 0.054 um) | same |
| die | 220.968 x 184.140 um | same |
| utilization at the start of placement | 51.99% | 52.68% |

## Targets and results

Figures come from run r3 (`runs/run_r3.rst`, `runs/runs.rst`): `make signoff`
in a clean clone on a new machine (every database built again from the
sources), with the sign-off run `signoff run signoff/uwb_acq.toml --record`
into `build/signoff_full` (every check, both modes, SS, TT and FF) and the
project's own checks on the final database. The clone started on commit
d369e8c and was brought forward as the flow changed, each stage running again
only where its inputs had changed: the tree from commit 69d23a1 (clock-driver
clones), global and detailed route on the same scripts, and the ECO stage and
everything after it on commit f26d6eb. The pending list was then pruned
(commit 8e639e3) and `--only slack,electrical` run again into
`build/signoff_pruned`: slack passes, electrical is open on its row. r2
(`runs/run_r2.rst`) was the previous whole pass, r1 the first routed one.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS | 889 ps, WNS >= 0 after routing | +8.4 ps (func SS); +153.2 TT, +206.9 FF; shift +844.1 | r3, signoff |
| Hold at SS, TT and FF | >= 0 after routing | +5.7 ps (SS), +10.2 (TT), +3.2 (FF), both modes | r3, signoff |
| Slew, capacitance | Liberty and SDC limits | one net over the slew limit: 36 pins at SS and TT, 44 at FF, worst 356.6 ps SS and 382.5 ps FF against 320 ps (in `signoff/pending`); no capacitance miss | r3, signoff electrical |
| Cells | about 50,000 (estimate); locked ceiling 100,000 planned, 150,000 synthesized | 116,745 synthesized, 17,332 flops; 124,474 placed and routed (27,963 buffers and inverters, 2,071 clock buffers) | r3, signoff size |
| Utilization at the start of placement | 52% | 51.99% | r3 (`make utilization`) |
| Outline | rectangle, 1.2:1 east-west | core 218.376 x 181.980 um, die 220.968 x 184.140 um | r3 |
| SLVT share | at most 32% of cells | 18.13% of the routed cells | r3 (`make slvt-share`) |
| Clock skew | at most 80 ps, every register and macro clock pin | 74.3 ps at SS, 53.0 ps at FF, extracted; 68.6 ps in sign-off's figure | r3 (`make clock-skew`), signoff |
| Port skew | registers on port paths near the mean arrival | 30.0 ps at most (limit 44.5 ps in func) | r3, signoff clocks |
| Routing | M1 to M7 for signals, no marker | no global-route overflow; router markers 0 after 8 iterations; no short, open or rule violation; 699,288 um, 1,205,643 vias | r3, signoff routing |
| DRC, LVS | kit deck, no class beyond a stock block's; every pin on its net | DRC: no marker outside the 16 rules that stock blocks also break (88 of 437 windows); LVS trace: no short, no open | r3, signoff drc, lvs |
| Static IR drop | 3% per rail | 1.92% at worst | r3, signoff ir |
| Clock slew | 60 ps at TT | 43.8 ps at worst | r3, signoff clocks |
| Power | from the workload, with the locked macro powers | 100.1 mW at TT on the workload run (macros 49.8 mW) | r3, signoff power |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL; bench on both netlists | pass (scan_en = 0); 24 of 24 gate runs | r3, signoff equiv, rtl, gatesim |
| Scan | full scan, 32 chains, shift through every chain | 32 chains of 541 to 543 flops; shift simulation of the final netlist passes (1,118 cycles) | r3 (`make scan-sim`) |
| Four-state | no control output unknown after reset | passes on `tests/cases/small` (3,814 cycles) | r3 (`make fourstate`), CI |
| Pass length | 128 cycles plus stalls, every run | 128 in all twelve bench runs | r3, signoff bench |
| Grid length | at most 1,024 cycles | 1,024 | r3, signoff bench |
| Feedthrough latency | exactly 2 cycles, bit for bit | 2 | r3, signoff bench |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r3, signoff mutants; CI |
| Coverage | 90% of lines and branches | 98.06% of lines, 98.85% of branches | r3, signoff coverage; CI |
| Constraints | as the locked limits | sdc, constrained and exceptions pass; the lock is N/A in a clone outside the project folder, and passes in the project folder (`signoff run --only lock`) | r3, signoff |

The whole run ended SIGNOFF FAIL only because the pending list still held a
hold row that r3 no longer needs (hold at FF was -0.4 ps in r3's first pass and
is +3.2 ps after the ECO stage's 3 ps target); that row is gone. Closed:
function, logic, placement, macros, grid, parasitics, corners, slack in both
modes at every corner, clock slew and skew (the tree's clock-driver clones took
the worst clock pin at TT from r2's 87.9 ps to 43.8 ps), routing, DRC, LVS, IR
drop, power, constraints and the record of the main figures
(`runs/signoff.csv`, written by that run), and the project's own scan,
four-state, utilization, skew and SLVT checks, the floorplan check and every
own check on its bad input.

Open in r3: one net of 93 loads, `net12320`, over the slew
limit by up to 62 ps (r4's sign-off had no slew miss after the net split). Its extracted resistance is twice what the flow's layer
values give, so global route read it at 122 ps and did not repair it, and a
Vt swap cannot mend a wire. A fanout limit at global route and a buffer with
a whole-die ECO route were both tried in r3 and stopped (`runs/run_r3.rst`).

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
(coverage is held to 90% of lines and branches there) and the four-state run,
and takes the flow from synthesis through placement in a folder of its own,
`build/ci`. The placed database is held to the floorplan and scan targets
(`make check-floorplan`) and goes through `signoff run --early`
(`make signoff-early`). CI also sees each project check fail on its bad input:
the floorplan check on a square core, the flow on a constraint that matches
nothing and on an unconstrained endpoint (`make check-fail-constraints`, with
broken copies of the flow constraints in `tests/cases/`), and the five own
checks (`make check-scripts-fail`). `.ci/run` calls it.

CI sets `FLOW_PLACEMENT=untimed`, and global placement then runs without
timing and keeps the synthesis buffers. Timing-driven global placement took
1,204 s at eight threads in r3, and after an untimed placement without those
buffers the place stage's repair ran for over 20 minutes before we stopped it.
The CI placement is therefore not the release flow's, and its timing is not
judged in CI. The release flow leaves the variable empty and builds in
`build/flow`, so `make signoff` never picks up a CI database. CI runs its
stages at four threads beside the sign-off run. `.ci/run` took 1,045 s on five
cores (synthesis 433 s, untimed global placement 61 s, place stage 315 s) with
an empty HOME, in a fresh clone of commit 61f88d2 (2026-12-22), and
1,334 s at commit b7473e2 beside the r6 run.
`make bench` runs the twelve bench runs alone in about 20 seconds.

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
register and macro clock pin, and the SLVT share. It also runs the floorplan check of
the placed database (and sees it fail on a square core) and every own check on
its bad input (`make check-scripts-fail`). `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. Each stage saves its database under `build/flow`
and runs again only when the content of its inputs changes; the thread count
is pinned at eight (`FLOW_THREADS`), at which the stages repeat exactly. It
runs outside CI. In run r1 the stages took: synthesis 7 minutes, floorplan
to legal placement about 45, tree 17, global route 45, detailed route about
4 hours 45 (of it about 100 minutes in iterations that changed nothing,
now capped), final views 5, and the sign-off checks well over an hour. In r2:
synthesis 9 minutes, floorplan to legal placement 50 (global placement 45),
tree 12, global route 73 (its hold repair to a 15 ps margin about 30),
detailed route 172 (eight passes, 26,167 markers to none), ECO 5, final
views 4, hand-off views 2, sign-off 30 and the own checks 10. In r3, on a
faster machine: synthesis 3 minutes, floorplan to legal placement 22 (global
placement 20), tree 5, global route 36, detailed route 64 (eight passes,
26,329 markers to none), ECO 3, final views 3, sign-off 17. In r4: tree 7,
global route 38, detailed route 64. In r6, on the machine that replaced it:
synthesis 6, global placement 40 (beside CI), tree 14, global route 61, and
the first detailed-route iteration alone 36.5 minutes, so a whole run from an
empty `build/` takes about five hours there. The detailed
route needs about 40 GB at eight threads, so nothing else large can run
beside it on this machine.

`scan_en` is timed in the `shift` mode as a shift-rate input, with 30% of the
10 ns period outside the block (setup at SS, hold at FF); the `func` mode
holds it at 0. The flow's copy of the functional constraints
(`flow/func_flow.sdc`) leaves `scan_en` free and times it at the functional
period with the same 30% budget, which is stricter than the shift mode, so it
needs no exception. The place stage builds `scan_en` as a balanced buffer
tree (`flow/scripts/scan_en_tree.tcl`, `runs/scan_en.rst`).

Before global routing, the grt stage splits every net of more than 48 loads
whose slew on the placement estimate is above 120.4 ps (`split_slew` in
`flow/settings.tcl` scaled by 140/186, the ratio of estimate to routed slew
on r3's worst net) into compact groups of at most 32 loads, each with its own
buffer (`flow/scripts/split_nets.tcl`). In r3 one such net of 93 loads was
the only slew miss at sign-off, and the flow's layer values were not its
cause (`runs/wire_rc.rst`).

The ECO stage makes Vt swaps only. A swap between the kit's three Vt
libraries keeps every pin shape, so the routed wires stand. It swaps cells on
the worst setup paths to a faster Vt until setup reaches +10 ps at SS, and
cells on the worst hold paths to a slower one until hold reaches +5 ps, each
swap kept only where the other check keeps its margin. Its second part, new
buffers and a reroute, is switched off because it does not work here. The
router has no incremental mode in this flow, so it routes the whole die
again from the guides, at about 40 GB and 15 to 40 minutes a pass however few
nets changed, and in r2 and r3 it never reached a routed database
(`runs/eco_reroute.rst`).
