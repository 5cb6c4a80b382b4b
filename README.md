# uwb_acq

`uwb_acq` is the UWB preamble acquisition engine of a handset UWB and narrowband
combo chip. It derotates 8-bit I/Q samples into eight carrier-offset bins, sums
them symbol over symbol into a ping-pong coherent buffer (two banks of four
`fakeram7_128x64`), correlates the closed bank against the ternary preamble code
in 16 correlator lanes, and keeps a sequential likelihood statistic for each of
the 1,016 delay and bin cells in a `fakeram_256x128`, reporting when exactly one
cell stays above the upper threshold. It is hardened flat in ASAP7 at 1.125 GHz
(889 ps) on one clock, with a 160-bit feedthrough bus from south to north.

![routed layout of release 1.2](runs/layout_r15.png)

The block handed over to chip integration is **release 1.2** (section
"Release 1.2"). Releases 1.0, 1.0.1 and 1.1 keep the identifier fault that
release 1.2 mends: in them, a search committed while an older search with
the same 2-bit identifier still has a grid closed and not finished is lost,
since its first grid is cancelled and every later block of it is skipped.
The picture, the target table and the views below, and the figures of the
integration notes (`doc/integration.rst`), are release 1.2's, from its run
of record r16 (`runs/run_r16.rst`). The picture was drawn from run r15's
final database; drawn from r16's, which has the same final DEF, it is
byte-equal.

Release 1.2 is signed off by run r16: `make signoff SIGNOFF_ARGS=--record`
from an empty `build/` in a fresh clone of commit 29c8cac. It built
releases 1.0, 1.1 and 1.2 and ended `SIGNOFF PASS` at every level
(`uwb_acq` 28 passed, `uwb_acq_eco1` 29, `uwb_acq_eco2` 29) with
`signoff/pending` empty, and every own check of the three levels passed.
It ran as two calls in that clone on the same `build/`: a session's stop
ended the first after release 1.0's sign-off, and the second went on from
release 1.0's final stage (the run record gives both). Releases 1.0.1 and
1.1 are signed off each by one `make signoff SIGNOFF_ARGS=--record` from an
empty `build/` (runs r9 and r13).

## Targets and results

Figures of release 1.2 come from run r16: `signoff run
signoff/uwb_acq_eco2.toml --record` into `build/signoff_eco2` and the own
checks on the ECO's final database. Utilization at the start of placement
is release 1.0's, whose placement both ECOs keep.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS | 889 ps, at least +10 ps after the ECO | +14.0 ps (func SS); +184.7 TT, +248.2 FF; shift +843.3 | r16, signoff |
| Hold at SS, TT and FF | at least +5 ps at FF after the ECO | +9.6 ps (SS), +11.3 (TT), +5.7 (FF), both modes | r16, signoff |
| Slew, capacitance | Liberty and SDC limits | no miss; worst slew 291.1 ps at SS (`u_feedthrough.dout[63]`, D) and 272.2 ps at FF against 320 ps; worst load 17.6 fF of 23.0 | r16, signoff electrical |
| ECO size | cells added at most 80, moved 0, nets rerouted at most 400 | 35 added, 0 moved; 49 fillers taken out; 86 nets rerouted | r16, signoff goals, frozen; eco2 and eco2_route stages |
| Frozen | ports, pins, pin order, outline and placement of release 1.1 | 0 changes in each | r16, signoff frozen |
| Cells | locked ceiling 100,000 planned, 150,000 synthesized | 116,265 synthesized (copy), 17,283 flops; 128,353 placed and routed (29,298 buffers and inverters, 2,049 clock buffers) | r16, signoff size, placement |
| Utilization at the start of placement | 52% | 52.68% | r13 (`make utilization`) |
| Outline | rectangle, 1.2:1 east-west | core 218.376 x 181.980 um, die 220.968 x 184.140 um | r16, signoff goals, frozen |
| SLVT share | at most 32% of cells | 14.12% of the routed cells | r16 (`make slvt-share`) |
| Clock skew | at most 80 ps at SS and FF | 52.6 ps at SS, 41.5 ps at FF, extracted; 47.9 ps in sign-off's figure | r16 (`make clock-skew`), signoff |
| Port skew | registers on port paths near the mean arrival | 24.0 ps | r16, signoff clocks |
| Routing | M1 to M7 for signals, no marker | router markers 271, 21, 14, 0 by pass; no short, open or rule violation; 700,770 um, 1,234,773 vias | r16, signoff routing |
| DRC, LVS | as release 1.0 | DRC: no marker outside the classes that stock blocks also break; LVS trace: no short, no open | r16, signoff drc, lvs |
| Static IR drop | 3% per rail | 1.89% at worst (13.2 mV) | r16, signoff ir |
| Clock slew | 60 ps at TT | 55.4 ps at worst | r16, signoff clocks |
| Power | from the workload, with the locked macro powers | 80.8 mW at TT (macros 30.2 mW, clock 11.0 mW, leakage 0.24 mW) | r16, signoff power |
| Equivalence, gate simulation | final netlist equal to the copy's synthesis and RTL; bench on both netlists | pass (17,286 registers' next states); 24 of 24 gate runs, the six reuse cases among them | r16, signoff equiv, rtl, gatesim |
| Clock-domain crossings | every crossing listed with its scheme | the reset pin into its two-flop synchronizer, in both modes | r16, signoff crossings |
| Scan | full scan, shift through every chain with its order and polarity | 32 chains, 17,283 flops, longest 546; shift simulation of the final netlist passes (1,124 cycles) | r16 (`make scan-sim`) |
| Four-state | no control output unknown after reset | passes on `tests/cases/small` (3,814 cycles) | r16 (`make fourstate`) |
| Bench | release 1.0's runs cycle for cycle, the new cases bit-exact | 15 of 15 bench items; pass 128, grid 1,024, feedthrough 2 cycles | r16, signoff bench |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20: control mutant 105 survives, since sign-off's analysis of reads that no output uses did not finish on it; the release bars' run set it aside and caught 20 of 20 (section "Known weaknesses") | r16, signoff mutants |
| Coverage | 90% of lines and branches | 99.68% of lines, 99.26% of branches | r16, signoff coverage |
| Constraints | as the locked limits | sdc, constrained and exceptions pass; the lock passes | r16, signoff |

The ECO stages aim at +10 ps of setup at SS and +5 ps of hold at FF. The
worst setup path lies in the detector (the drain index into the drained
word), and the worst hold path runs from a lane's accumulator to its result
register (r16, signoff slack).

The synthesized count is more than twice the plan's estimate. The lanes cause
it: each holds 806 flops and 16 saturating 19-bit adders, which the fast
carry map of the flow builds from about 3,800 cells. The lane count stays at
16, since fewer lanes need more than eight passes and miss 1,024 cycles.

## Views for chip integration

`make signoff` writes release 1.2's views into `build/handoff_eco2` from its
final database and sign-off's extraction in `build/signoff_eco2`; `make
eco2-handoff` writes them again on their own. Run r16's views, in bytes:

| View | File | Size |
|---|---|---|
| layout | `uwb_acq.gds` | 163,719,610 |
| abstract | `uwb_acq.lef` | 80,185 |
| netlist, LVS netlist | `uwb_acq.v`, `uwb_acq_lvs.v` | 17,696,843, 32,014,071 |
| parasitics at SS, TT, FF | `uwb_acq_ss.spef`, `_tt`, `_ff` | 186,400,828 each |
| constraints | `uwb_acq_func.sdc`, `uwb_acq_shift.sdc` | 221,648, 222,086 |
| timing models at SS, FF | `uwb_acq_ss.lib`, `uwb_acq_ff.lib` | 407,225, 406,257 |
| their early copies | `uwb_acq_ss_early.lib`, `uwb_acq_ff_early.lib` | 407,230, 406,263 |
| shift-mode models at SS, FF | `uwb_acq_shift_ss.lib`, `uwb_acq_shift_ff.lib` | 407,708, 406,740 |
| their early copies | `uwb_acq_shift_ss_early.lib`, `uwb_acq_shift_ff_early.lib` | 407,713, 406,746 |
| scan chain order | `uwb_acq_scan_chains.txt` | 910,966 |

Each model is written in a session with one mode and one corner, counts
from an ideal clock edge at the `clk` pin with the block's tree inside its
arcs, and carries sign-off's 5% derates; its `_early` copy holds the early
clock-to-output figures for the chip's hold analysis. `make
eco2-read-handoff HANDOFF_RUN_NAME=...` reads the views back and times every
port bit of the models against the final netlist and sign-off's parasitics
in a chip-level harness, in both modes at SS and FF. On r16's views every
view read as stated, and the harness passed all 3,820 arcs, with the model
between 2.1 ps below and 2.0 ps above the netlist. The abstract blocks M1 to
M8, not M1 to M7, since the block's own grid puts M8 straps over the macros
and M8 pads under every M9 strap. `doc/integration.rst` gives what the chip
needs to place, connect, time, test and power the block.

## Releases

| Release | Flow and sign-off configuration | Record | Run | Verdict |
|---|---|---|---|---|
| 1.0 | 463dc0f (r8 started at 9552d29, which differs only in the sign-off configuration) | 6360bbc | r8 | SIGNOFF PASS, 28 passed; release bars 29 passed |
| 1.0.1 | 0019162 | 3d48ace | r9 | SIGNOFF PASS, 28 passed; release bars 29 passed |
| 1.1 | 704e994 (the ECO on release 1.0; `make signoff` builds both) | 8f10bf7 | r13 | SIGNOFF PASS for uwb_acq (28 passed) and uwb_acq_eco1 (29 passed); release bars on uwb_acq_eco1 30 passed |
| 1.2 | 29c8cac (the ECO on release 1.1; `make signoff` builds all three) | 509bca2 | r16 | SIGNOFF PASS for uwb_acq (28 passed), uwb_acq_eco1 (29 passed) and uwb_acq_eco2 (29 passed); release bars on uwb_acq_eco2 30 passed |

Each release is rebuilt by `git checkout` of its flow commit and `make
signoff` from an empty `build/`. Releases 1.1 and 1.2 are ECOs: `make
signoff` at their commits builds release 1.0 first, then each ECO on the
one before, and signs off every level. Release 1.0.1's hand-off views come
from `make handoff` at commit db52701 on the build of its commit, which
changes no stage input and writes the derated timing models. The flow after
0019162 has one change that reaches a stage, the split stage of commit
e2ae434, and with it the flow gives release 1.0's layout (placement digest
923abda2..., final DEF byte-equal to r8's), not release 1.0.1's
(`runs/repeatable_build.rst`). Releases 1.1 and 1.2 are built on release
1.0's layout.

## Release 1.2

Release 1.2 mends the identifier fault of releases 1.0, 1.0.1 and 1.1. In
them, a search committed while an older search with the same 2-bit
identifier still had a grid closed and not finished was lost: the older
search's decision cancelled the new search's first grid, left the
identifier ended, so that every later block was skipped, and its report
read as the new search's. Four commits can follow each other within one
decision latency when the blocks of the searches between them are
discarded or abandoned. In release 1.2 the new search's first accepted
block retires the older search that holds its identifier: from the next
cycle the older search's grids run on but decide nothing, and before it the
older search reports and ends as any search. A decision of the older search
at the edge of that accept reports, and the new search's grid starts all the
same (the interface page, sections "Commit and swap" and "Block close,
discard and skip"). It is built as an ECO on release 1.1:
`eco/retire.patch` holds every change to release 1.1's tree, and
`eco/README.rst` says how it is made and how its layout ECO works.

    make eco2-function

applies both patches to a copy in `build/eco2/src`, builds and runs its
bench (release 1.0's twelve runs, release 1.1's five cases, six new ones
and the two runs that sign-off makes of several cases), writes every case
file again with the copy's model and generator and compares them byte for
byte, runs five of the new cases on release 1.1's RTL, where each must
fail, runs `reuse_stream` (twelve one-block searches back to back at
L = 1, N = 65, where each commit comes a few cycles before the decision of
the search four back) on the copy with `eco/retire_at_commit.patch`, which
moves the retire back to the commit, where it must fail, and runs `signoff
run signoff/uwb_acq_eco2.toml --only lock,design,bench,mutants,coverage` on
the copy. At commit 27b34b6 it passed in 515 s on three threads (25 bench
runs, 23 case outputs and 46 case files equal, five failures on release
1.1 and one with the retire at the commit, mutants 30 of 30 and 20 of 20,
coverage 99.68% of lines and 99.26% of branches). `make ci` runs it.

The layout is four stages on release 1.1's final database (`eco2`,
`eco2_route`, `eco2_repair`, `eco2_final`) after the copy's own synthesis
(`make eco2-synth`). `make eco2-signoff` builds them, signs release 1.2 off
with `signoff/uwb_acq_eco2.toml` (the same locked limits, a frozen table
against release 1.1's final database, and goals on the ECO's size) into
`build/signoff_eco2`, writes its hand-off views into `build/handoff_eco2`
and runs the own checks on its database. `make signoff` runs it after
release 1.1's. In r16 the eco2 stage added 35 cells (five flops, 23 cells
of their input cones, the five gates of `~tail_live`, the copy of one load
that stays on `tail_last`, and the OR2 of the grid request's drop term),
took out 49 fillers and opened 76 nets; the route kept every other wire,
and the repair stage had nothing to mend.

## Release 1.1

Release 1.1 adds a per-search choice to end a search on the strongest cell
(bit 1 of context field 0x08, `strongest`), for a preamble strong enough to
lift two neighbouring cells above the upper threshold, where release 1.0
never decides. It is built as an ECO on release 1.0. The RTL, bench, model,
cases and documents of the release stay as they are, and every change to
them is the patch `eco/strongest.patch` (`eco/README.rst` says how it is
made and how the layout ECO works).

    make eco1-function

applies the patch to a copy of the tracked tree in `build/eco1/src`, builds
and runs the copy's bench (the twelve cases of release 1.0, five new ones
and the two runs that sign-off makes of several cases), writes every case's
expected reports again with the copy's model and compares release 1.0's byte
for byte, sees that comparison fail on two bad models, and runs
`signoff run signoff/uwb_acq_eco1.toml --only lock,design,bench,mutants,coverage`
on the copy. It passed in 289 s at three cores, beside two place-and-route
runs: mutants 30 of 30 and 20 of 20, coverage 99.67% of lines and 99.24% of
branches. A second draw, `--only mutants --seed 2`, caught 28 of 30 and 19
of 20. Its three survivors lie in release 1.0's logic and can change no
port under any input, so no test can catch them. The design review gives the
reason for each (T-4), where they stay listed. `make ci` runs it without the
mutant and coverage draw (`make eco1-checks`), since release 1.2's function
sign-off draws on the same RTL; `make bench` does not.

The layout is four stages on release 1.0's final database (`eco1`,
`eco1_route`, `eco1_repair`, `eco1_final`), after the copy's own synthesis
(`make eco1-synth`). `make eco1-signoff` builds them, signs release 1.1 off
with `signoff/uwb_acq_eco1.toml` (the same locked limits, a frozen table
against release 1.0's final database, and goals on the ECO's size) into
`build/signoff_eco1`, writes its hand-off views into `build/handoff_eco1`,
and runs the own checks on its database; `make signoff` runs it after
release 1.0's sign-off. The patch stage adds 115 cells (five scan flops, 28
gates of their input cones, 46 decision muxes, 28 inverters and eight cells
for `strongest_found`), takes out only the fillers under them (139) and
opens 242 nets; no other cell moves. The route stage keeps release 1.0's
wires on every other net and routes incrementally: it opens three more nets
that stopped earlier routes with DRT-1231 (`eco/route_open_nets.txt`),
takes the clock tree's non-default rules off for the route, since with them
on the router reworked the whole die against the rails, and gives each tree
net its rule and, where the router left it as it was, its saved wire back
(`eco/README.rst`, section "Layout"). The repair stage is release 1.0's ECO
script (Vt swaps only).

Run r13 (`runs/run_r13.rst`), one `make signoff SIGNOFF_ARGS=--record`
from an empty `build/` at 704e994, is release 1.1's run of record. It
built release 1.0's layout (placement digest 923abda2...) and signed it
off, then built the ECO and signed it off; both sets of own checks passed.
Release 1.1 keeps the identifier fault that release 1.2 mends. Its
figures, from `signoff run signoff/uwb_acq_eco1.toml --record` into
`build/signoff_eco1` and the own checks on the ECO's final database
(utilization and outline are release 1.0's):

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS | 889 ps, at least +10 ps after the ECO | +13.8 ps (func SS); +153.8 TT, +198.2 FF; shift +843.3 | r13, signoff |
| Hold at SS, TT and FF | at least +5 ps at FF after the ECO | +9.6 ps (SS), +11.3 (TT), +5.7 (FF), both modes | r13, signoff |
| Slew, capacitance | Liberty and SDC limits | no miss; worst slew 291.1 ps at SS (`u_feedthrough.dout[63]`, D) and 272.2 ps at FF against 320 ps; worst load 17.6 fF of 23.0 | r13, signoff electrical |
| ECO size | cells added at most 125, moved 0, nets rerouted at most 400 | 115 added, 0 moved, 0 resized, 0 removed; 139 fillers taken out and 246 placed again; 257 nets rerouted | r13, signoff goals, frozen; eco1 and eco1_route stages |
| Frozen | ports, pins, pin order, outline and placement of release 1.0 | 0 changes in each | r13, signoff frozen |
| Cells | locked ceiling 100,000 planned, 150,000 synthesized | 117,565 synthesized (copy), 17,278 flops; 128,318 placed and routed (29,294 buffers and inverters, 2,049 clock buffers) | r13, signoff size, placement |
| SLVT share | at most 32% of cells | 14.12% of the routed cells | r13 (`make slvt-share`) |
| Clock skew | at most 80 ps at SS and FF | 52.6 ps at SS, 41.5 ps at FF, extracted; 47.9 ps in sign-off's figure | r13 (`make clock-skew`), signoff |
| Port skew | registers on port paths near the mean arrival | 24.0 ps | r13, signoff clocks |
| Routing | M1 to M7 for signals, no marker | router markers 716, 43, 17, 0 by pass; no short, open or rule violation; 700,510 um, 1,234,185 vias | r13, signoff routing |
| DRC, LVS | as release 1.0 | DRC: no marker outside the classes that stock blocks also break; LVS trace: no short, no open | r13, signoff drc, lvs |
| Static IR drop | 3% per rail | 1.89% at worst (13.2 mV) | r13, signoff ir |
| Clock slew | 60 ps at TT | 55.4 ps at worst | r13, signoff clocks |
| Power | from the workload, with the locked macro powers | 80.8 mW at TT (macros 30.2 mW, clock 11.0 mW, leakage 0.24 mW) | r13, signoff power |
| Equivalence, gate simulation | final netlist equal to the copy's synthesis and RTL; bench on both netlists | pass (17,281 registers); 24 of 24 gate runs, the five new cases among them | r13, signoff equiv, rtl, gatesim |
| Clock-domain crossings | every crossing listed with its scheme | the reset pin into its two-flop synchronizer, in both modes | r13, signoff crossings |
| Scan | full scan, shift through every chain with its order and polarity | 32 chains, 17,278 flops, longest 542; shift simulation of the final netlist passes (1,116 cycles) | r13 (`make scan-sim`) |
| Four-state | no control output unknown after reset | passes on `tests/cases/small` (3,814 cycles) | r13 (`make fourstate`) |
| Bench | release 1.0's runs cycle for cycle, the new cases bit-exact | 15 of 15 bench items; pass 128, grid 1,024, feedthrough 2 cycles | r13, signoff bench |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r13, signoff mutants |
| Coverage | 90% of lines and branches | 99.67% of lines, 99.24% of branches | r13, signoff coverage |

## Release 1.0.1

Release 1.0.1 is release 1.0's RTL, bench and constraints, built by a flow
whose mirroring runs in a fresh session, with an ECO stage that looks cells
up by exact name and hand-off timing models that agree with sign-off. It
keeps the identifier fault that release 1.2 mends. Its layout is run r9's
(`runs/run_r9.rst`), one `make signoff SIGNOFF_ARGS=--record` from an empty
`build/` in a fresh clone of commit 0019162, which ended `SIGNOFF PASS`
with `signoff/pending` empty and every own check passing. Its placement
digest is ea2fdb20..., and r9's routed layout is r7's (their DEFs, wires
included, are byte-equal). Two builds of commit 0019162 on eight and four
cores, both at eight threads, gave byte-equal databases through the tree
stage, and differed after global route in one inverter's pin access pattern
(`runs/repeatable_build.rst`).

Its views were built by `make handoff` at commit db52701 from r9's final
database and sign-off extraction; their sizes, and the harness that passed
all 3,820 arcs of their models (model between 2.1 ps below and 2.0 ps above
the netlist), are in `runs/handoff.rst`, section "Views of release 1.0.1
(run r9)". r9's own `make signoff` wrote the first pair of models of
release 1.0's generation, without the derates; those views replace them.

Figures of release 1.0.1 come from r9: the sign-off run `signoff run
signoff/uwb_acq.toml --record` into `build/signoff_full` (every check, both
modes, SS, TT and FF) and the project's own checks on the final database,
both made by `make signoff`. Release 1.0's run r8 gave figures within
2.4 ps of these (`runs/run_r8.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS | 889 ps, WNS >= 0 after routing | +11.1 ps (func SS); +157.8 TT, +203.7 FF; shift +843.3 | r9, signoff |
| Hold at SS, TT and FF | >= 0 after routing | +9.5 ps (SS), +11.2 (TT), +5.1 (FF), both modes | r9, signoff |
| Slew, capacitance | Liberty and SDC limits | no miss; worst slew 291.1 ps at SS (`u_feedthrough.dout[63]`, D) and 278.2 ps at FF against 320 ps; worst load 17.5 fF of 23.0 | r9, signoff electrical |
| Cells | about 50,000 (estimate); locked ceiling 100,000 planned, 150,000 synthesized | 119,999 synthesized, 17,273 flops; 128,203 placed and routed (29,252 buffers and inverters, 2,049 clock buffers) | r9, signoff size, placement |
| Utilization at the start of placement | 52% | 52.68% | r9 (`make utilization`) |
| Outline | rectangle, 1.2:1 east-west | core 218.376 x 181.980 um, die 220.968 x 184.140 um | r9, signoff goals |
| SLVT share | at most 32% of cells | 14.13% of the routed cells | r9 (`make slvt-share`) |
| Clock skew | at most 80 ps, every register and macro clock pin | 52.0 ps at SS, 41.3 ps at FF, extracted; 47.3 ps in sign-off's figure | r9 (`make clock-skew`), signoff |
| Port skew | registers on port paths near the mean arrival | 23.7 ps | r9, signoff clocks |
| Routing | M1 to M7 for signals, no marker | no global-route overflow; router markers 0 after seven iterations; no short, open or rule violation; 698,739 um, 1,231,357 vias | r9, signoff routing |
| DRC, LVS | kit deck, no class beyond a stock block's; every pin on its net | DRC: no marker outside the classes that stock blocks also break; LVS trace: no short, no open | r9, signoff drc, lvs |
| Static IR drop | 3% per rail | 1.89% at worst (13.2 mV) | r9, signoff ir |
| Clock slew | 60 ps at TT | 55.2 ps at worst | r9, signoff clocks |
| Power | from the workload, with the locked macro powers | 80.8 mW at TT on the workload run (macros 30.2 mW, clock 11.0 mW, leakage 0.24 mW) | r9, signoff power |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL; bench on both netlists | pass (scan_en = 0); 24 of 24 gate runs | r9, signoff equiv, rtl, gatesim |
| Clock-domain crossings | every crossing listed with its scheme | the reset pin into its two-flop synchronizer, in both modes | r9, signoff crossings |
| Scan | full scan, 32 chains, shift through every chain | 32 chains of 539 to 540 flops; shift simulation of the final netlist passes (1,112 cycles) | r9 (`make scan-sim`) |
| Four-state | no control output unknown after reset | passes on `tests/cases/small` (3,814 cycles) | r9 (`make fourstate`), CI |
| Pass length | 128 cycles plus stalls, every run | 128 in all twelve bench runs | r9, signoff bench |
| Grid length | at most 1,024 cycles | 1,024 | r9, signoff bench |
| Feedthrough latency | exactly 2 cycles, bit for bit | 2 | r9, signoff bench |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r9, signoff mutants; CI |
| Coverage | 90% of lines and branches | 99.67% of lines, 99.23% of branches | r9, signoff coverage; CI |
| Constraints | as the locked limits | sdc, constrained and exceptions pass; the lock passes | r9, signoff |

## Release 1.0

Release 1.0 is the block of run r8, at commit 463dc0f's flow and sign-off
configuration (r8's clone was brought from 9552d29 to 463dc0f during global
placement; the two differ only in the sign-off configuration). The release
bars passed on r8's databases (`SIGNOFF PASS uwb_acq: 29 passed`), with its
record check reading r7's figures, since it ran beside r8's own sign-off.
r8's `make signoff` took 3 h 3 min. A rebuild at its commit need not give
its layout: its tree stage's mirroring chose six cells' orientation
differently from r7's, and the step's choice varied from run to run. Its
placement digest, 923abda2..., was made from the kept database after the
release (`runs/run_r8.rst`). Its timing models
miss the OCV derates and disagree with sign-off by up to 58 ps
(`runs/handoff.rst`); release 1.0.1 replaces them.
The flow after commit e2ae434 gives its layout again (run r10: placement
digest 923abda2... and a final DEF byte-equal to r8's). It keeps the
identifier fault that release 1.2 mends.

## RTL freeze

The RTL was frozen at commit 34b55cf. Since then the tracked RTL has changed
once, for the review of run r3: the report queue lost its second entry,
which could never be filled (`runs/rtl_r3_review.rst`, design review item
R3-1). Releases 1.1 and 1.2 change it only through their patches in `eco/`. The outline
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

## Known weaknesses

Found and left open:

- Global route's `repair_timing` swaps cells of the clock tree to SLVT
  (16 in r7, r8 and r9), which took the spread at SS to 82.6 ps on its estimate.
  The ECO stage gives them back their LVT before anything else; keeping them
  out of the repair itself needs a run of its own (design review R6-1).
- Builds of release 1.0.1's commit repeat through the tree stage only; the
  router's pin access in global route chose one cell's pattern differently
  on four cores (r9b). With the split stage of commit e2ae434, the full
  builds r13, r14 and r16 gave final DEFs byte-equal to r12's, but their
  global-route databases differ from each other's in a few bytes, which
  were not looked into (`runs/run_r13.rst`, `runs/run_r14.rst`).
- Release 1.1's route stage opens three nets that stopped earlier routes
  with DRT-1231 on pins far from the change. They were found one attempt
  at a time, and the cause is not known: the stored access points equal
  those that `pin_access` computes. A build whose router stops on another
  pin needs that pin's net added to `eco/route_open_nets.txt`.
- At release 1.1's commit (704e994) the repair stage, when it has nothing
  to mend, copies its input with the input's date, so make runs it again
  (about two minutes, same database) at each later call; the final stage
  is not run again, since its stamp hashes content. Fixed on main after
  the release.
- The eco1 stage compares its start with release 1.0.1's placement digest
  only. On r10's build, which is release 1.0's layout, it reports that the
  start differs.
- Release 1.1's patch also edits the interface page, the specification and
  the design review, which main keeps changing for release 1.0.x. A change
  near the lines it touches stops `make eco1-source` (and CI) until the
  patch is made again, as happened once with the design review's R9 items.
- The timing models' setup and hold are single values, valid at the `clk`
  slew that they are written for (130 ps at SS, 58 ps at FF). At 60 ps at SS
  they are up to 9.7 ps off (integration notes, section "Timing models").
- In release 1.2 a decision of the older search that comes after the new
  search's first accept is dropped, and no port shows that a search was
  retired (design review F-3).
- The reset paragraph of the interface page does not say that a commit's
  lock and pending swap, or the grids in flight with their retire marks, are
  cleared, though the block clears them (design review F-1, F-2). The
  paragraph is release 1.0's and was left as it is.
- In r16's sign-off of release 1.2, control mutant 105
  (`~access_forward` stuck at 1 in `u_front.u_buffer.prefetch_read`) is a
  survivor: sign-off's analysis of a RAM's idle pins and of reads that no
  output uses did not finish on it. On the same RTL and bench, r15's
  sign-off and r16's release bars set it aside, and r15's release bars
  counted it as a survivor, so its verdict changes from run to run. The
  mutant reads the macro for a forwarded row, whose prefetch register then
  takes the forwarded word, so by the RTL no output can show it, and no
  test was added. The bar (14 of 20) is met with 19.
- Release 1.2's eco2 stage stops on a cell that leads both to tail_last's
  D and to other pins, but that stop has not been seen to fail on a bad
  input.
- `flow/scripts/eco_edit.tcl` repeats the procedures that release 1.1's
  `eco1.tcl` holds, and `eco1_route.tcl` is sourced by release 1.2's route
  stage with its filler command wrapped, because release 1.1's stage stamps
  hash those files and any change would route release 1.1 again.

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
| `eco/` | release 1.1's patch on release 1.0 and release 1.2's on release 1.1, their notes and the bad inputs of their checks |
| `designs/` | the design description of release 1.1's patched copy, for sign-off |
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
checks (`make check-scripts-fail`). It also runs the functional part of
release 1.1 (`make eco1-checks`, which leaves out its mutant and coverage
draw) and of release 1.2 (`make eco2-function`) on their patched copies
(below), and the comparison
by which release 1.1's route stage gives tree nets their saved wires back, on
small case files, with a missing net that must fail (`make check-def-routing`).
`.ci/run` calls it.

CI sets `FLOW_PLACEMENT=untimed`, and global placement then runs without
timing and keeps the synthesis buffers. Timing-driven global placement took
1,204 s at eight threads in r3, and after an untimed placement without those
buffers the place stage's repair ran for over 20 minutes and was stopped.
The CI placement is therefore not the release flow's, and its timing is not
judged in CI. The release flow leaves the variable empty and builds in
`build/flow`, so `make signoff` never picks up a CI database. CI runs its
stages at four threads beside the sign-off run. `.ci/run` took 1,423 s on
five cores with an empty HOME in a fresh clone of commit cd13e1f, beside
release 1.2's ECO stages and sign-off.
`make bench` runs the twelve bench runs alone in about 20 seconds.

## Build to GDS and sign-off

    make signoff

builds everything from the sources: synthesis, floorplan, scan, placement,
clock tree, global route, detailed route, the ECO stage, the final database
with its DEF, netlist, parasitics and GDS, and the hand-off views in
`build/handoff` (GDS, abstract LEF, netlist, SPEF, constraints, and Liberty
models of both modes at SS and FF with their early copies, each written in
a session with only its mode and corner loaded).
It then runs `signoff run signoff/uwb_acq.toml` (every check, both modes, SS,
TT and FF) into `build/signoff_full`, and the project's own checks on the
final database: the scan shift through every chain, the four-state run, the
utilization at the start of placement, the clock skew at SS and FF over every
register and macro clock pin, and the SLVT share. It also runs the floorplan check of
the placed database (and sees it fail on a square core) and every own check on
its bad input (`make check-scripts-fail`). `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. Each stage saves its database under `build/flow`
and runs again only when the content of its inputs changes; the thread count
is pinned at eight (`FLOW_THREADS`). Mirroring, and the router's pin
access, run first in their stages' sessions, since after other work in the
same session they chose differently from run to run. `make signoff` also
prints the placement digest of the final database (`make
placement-digest`), to compare a rebuild with a release's run record. It
runs outside CI. In run r13, which built releases 1.0 and 1.1 from an empty
`build/` with nothing large beside it, the stages took: synthesis 251 s,
global placement 1,654 s, tree 483 s, global route 2,627 s, detailed route
4,715 s (40.2 GB), ECO 200 s, final 213 s, release 1.1's stages 125 s,
1,873 s (42.0 GB) and 181 s, and the whole `make signoff` with both
sign-offs and both sets of own checks 4 h 53 min (`runs/run_r13.rst`). In
r16, on a machine that ran every stage 1.4 to 1.9 times as long as in r13,
release 1.2's copy synthesis took 384 s, its stages 216 s, 3,303 s (42.2
GB), 193 s and 288 s, and its sign-off 1,602 s (`runs/run_r16.rst`). The detailed routes need up to 43 GB at eight
threads, so nothing else large can run beside them on this machine.

After release 1.0's sign-off and checks, `make signoff` goes on with
release 1.1 (`make eco1-signoff`, section "Release 1.1" above): the copy's
synthesis in `build/eco1/flow`, the four ECO stages in `build/flow/eco1*`,
its sign-off in `build/signoff_eco1`, its views in `build/handoff_eco1`, the
own checks in `build/checks_eco1` (four-state run on the copy's RTL, scan
shift, clock skew at SS and FF, SLVT share) and the check that the cone
copy stops on a new register without a twin. It then goes on with release
1.2 (`make eco2-signoff`) in the same way, in `build/eco2/flow`,
`build/flow/eco2*`, `build/signoff_eco2`, `build/handoff_eco2` and
`build/checks_eco2`. Each verdict adds to the target's exit status.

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
libraries keeps every pin shape, so the routed wires stand. It first gives
every cell of the clock tree back the LVT that the tree stage built it in,
since global route's timing repair swaps some of them to SLVT and skews the
tree (`runs/run_r7.rst`). It then swaps cells on
the worst setup paths to a faster Vt until setup reaches +10 ps at SS, and
cells on the worst hold paths to a slower one until hold reaches +5 ps, each
swap kept only where the other check keeps its margin. Its second part, new
buffers and a reroute, is switched off because it does not work here. The
router has no incremental mode in this flow, so it routes the whole die
again from the guides, at about 40 GB and 15 to 40 minutes a pass however few
nets changed, and in r2 and r3 it never reached a routed database
(`runs/eco_reroute.rst`).
