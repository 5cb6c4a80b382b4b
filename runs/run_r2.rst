Run r2: make signoff from a clean checkout, through global route
================================================================

Run r2 is ``make signoff FLOW_THREADS=8`` in a clean clone of the repository
under ``/var/cache/uwb_acq/clean`` (its own ``build/``, empty at the start),
started at 08:08 on 2026-12-21 on commit ea8bf1d. The clone was fast-forwarded
three times while it ran, each time before the stage that the new commit
changed, and make was started again with the same command where a stage had
to be redone; each stage runs again only when the content of its inputs
changes, so the earlier stages were kept:

===========  =========================================================  ==========================
commit       change                                                     make
===========  =========================================================  ==========================
ea8bf1d      grid, scan order, far-sink clock buffers                   started, synthesis on
3cf646e      global-route repair margins                                pulled during placement
80449b0      far-sink clock buffers out (runs/grid_scan_clock_probes)   stopped in global route,
                                                                        started again from the tree
eede0aa      global-route layer adjustments                             stopped in global route,
                                                                        started again from it
===========  =========================================================  ==========================

The session ended with the detailed route of eede0aa running; the ECO stage,
the final views, the hand-off views, the sign-off run and the own checks on
the final database did not run in r2. The figures below come from
``build/flow/*/report.txt``, ``timing.rpt`` and the stage logs of the clone.
Slack is in ps, SS with the late and FF with the early analysis, with the 5%
derates and the flow's constraints (``scan_en`` free).

Stages
------

============================  ==========  ==============================================
stage                         seconds     result
============================  ==========  ==============================================
synthesis                     547
floorplan, macros, pins       about 60    floorplan check passes (below)
grid                          27          both nets connected (check_power_grid)
scan, global placement        2,718       global placement beside a CI run on six cores
stitch                        25          85 clock groups, 32 chains of 541 to 543 flops
placement                     170         SS WNS -56.0, TNS -1,174.8 (ideal clocks)
tree                          728         see below
global route                  4,357       beside the CI run for its first 20 minutes
detailed route                (running)   see below
============================  ==========  ==============================================

The project's floorplan check (``scripts/check_floorplan.tcl``) on the clone's
grid and placed databases passed all its items: 51.99% utilization at the start
of placement, the outline, the macro stacks 2.16 um apart, supply layers M1,
M2, M5, M8 and M9 with pins on M9, 17,332 scan flops in 32 chains.

Tree
----

203 delay buffers balanced the gate groups to 559.9 ps; repair then took the
block from 117,291 to 121,631 cells, 15 setup buffers and the rest hold
buffers (r1: from 117,117 to 130,205).

=================================  ===========  ===========  ===========
                                   SS setup     SS hold      FF hold
=================================  ===========  ===========  ===========
after the tree, before repair      -221.2       -72.9        -54.9
after repair (stage output)        -4.0         +16.5        +7.5
=================================  ===========  ===========  ===========

Clock arrival over all sinks after repair: 498.5 to 561.6 ps at SS (spread
63.1 ps), 243.8 to 288.3 ps at FF (spread 44.5 ps), placement parasitics.

Global route
------------

The first try (capacity adjustment 0.25 on M2 to M7) had no overflow with
889,080 um, and used 39.3% of M2, 40.3% of M3, 17.3% of M4, 13.1% of M5, 2.1%
of M6 and 0.7% of M7. It was stopped in its repair, and the stage ran again
with 0.6 on M2, 0.5 on M3 and 0.15 above: no overflow, 894,080 um, usage
51.2% of the smaller M2, 45.3% of M3, 26.3% of M4, 23.8% of M5, 2.6% of M6,
1.2% of M7; the demand on M2 fell from 353,686 to 225,287 and on M3 from
516,161 to 384,606. No antenna violation.

=================================  ===========  ===========  ===========
                                   SS setup     SS hold      FF hold
=================================  ===========  ===========  ===========
after global route, before repair  -58.1        +7.1         +0.7
after repair (stage output)        +8.2         +16.6        +14.3
=================================  ===========  ===========  ===========

Setup repair (10 ps margin) resized 773 cells and added 65 buffers; hold
repair (15 ps margin) found 2,629 endpoints under the margin and added 1,670
buffers; the worst that it could not raise past 12.9 ps was a lane result
flop's D pin. The stage output has 124,333 standard cells (27,822 buffers and
inverters, 2,071 clock buffers), 18.1% SLVT, 21,958 um2 of cell area. Clock
arrival 508.4 to 578.2 ps at SS (spread 69.8 ps), 251.1 to 291.2 ps at FF.

Detailed route
--------------

The session that started r2 ended in iteration 2. The next session ran
``make signoff`` in the clone again on commit 8c01d8a (only the ECO script had
changed), and the route stage started again from the saved global route. From
``build/flow/route/route.log`` of that run:

==============  ===========  ==========  =============  ==================
Step            Markers      Minutes     Memory (GB)    r1 markers, min
==============  ===========  ==========  =============  ==================
pin access                   13.3        2.8            10.4
iteration 0     26,167       50.9        36.7 peak      34,334, 54.7
iteration 1     2,258        61.7        39.4 peak      3,411, 67.5
iteration 2     1,147        25.2                       2,293, 35.1
iteration 3     18           9.7                        36, 16.5
iteration 4     5            0.4                        7, 1.1
iteration 5     4            0.3                        6, 0.7
iteration 6     4            0.2                        6
iteration 7     0            3.4                        6 (to 63)
==============  ===========  ==========  =============  ==================

Iterations 0 and 1 gave the same marker counts as in the first session, as
the pinned thread count should. Iteration 0's markers were again mostly on M2
(eolKeepOut 8,490, recheck 6,390, shorts 1,458, end of line 1,094; r1 had
12,066 eolKeepOut there) and M3 (recheck 3,743). The router ended with no
marker, where r1 kept six at the abutted bank macros: the 2.16 um gap of
commit 6466bd4 took them away. Antenna check: no net or pin violation. Wire
length 698,958 um (M2 120,900, M3 226,334, M4 180,916, M5 150,884, M6 13,151,
M7 6,770, nothing on M8 and M9), 1,204,062 vias. The stage took 10,321 s with
a peak of 40.4 GB.

Timing of the routed, extracted database (``report.txt`` of the stage):

=================================  ===========  ===========  ===========
                                   SS setup     SS hold      FF hold
=================================  ===========  ===========  ===========
routed, extracted                  +14.3        -3.0 (1)     +6.0
=================================  ===========  ===========  ===========

The hold miss is ``scan_in[8]`` into its first flop in lane 11, whose clock
arrives 74 ps after the mean that the port budget counts from. There were 35
slew misses at SS, up to 389 ps against 320 ps, nearly all on nets from a lane
flop's QN to its functional loads and to the SI pin of the next flop in the
chain, where the routed wire ran longer than the global route's estimate.

ECO
---

The first ECO try of this session (commit 8c01d8a) mended the hold miss with
one Vt swap but made no slew swap: its report of slew misses ran inside
``with_output_to_variable``, in whose scope the report's option did not
exist, so the report failed quietly and listed nothing. The stage then went
on to the resizer and a detailed route of the whole die, and was stopped.
Commit d8dfc05 passes the option by value. A probe of that script's Vt part on
r2's routed database swapped nine drivers to a faster Vt and one cell on the
hold path to a slower one:

=================  ===========  ==============
                   routed       after 10 swaps
=================  ===========  ==============
SS setup WNS       +14.3        +14.3
SS hold WNS        -3.0 (1)     +3.9
FF hold WNS        +6.0         +6.0
slew misses        35           1
=================  ===========  ==============

The slew miss left is ``u_search.g_lane[10].u_lane.accumulator[32]/SI`` at
342.2 ps, on the net of ``accumulator[292]``, whose flop the swaps had already made SLVT. So
the stage's second part ran: ``repair_design`` put one buffer on that net
(no hold or setup repair was needed), legalization placed it, and the
detailed router started on the whole die, with the one split net and the nets
of the ten swapped cells (the global router's session drops those when it
ends) to route:

==============  ===========  ==========  =============
Step            Markers      Minutes     Memory (GB)
==============  ===========  ==========  =============
pin access                   12.5        5.1
iteration 0     683          37.8        41.4 peak
iteration 1     561          39.5        41.9 peak
==============  ===========  ==========  =============

Of the 561 markers, 558 were metal spacing on M1 (252) and M2 (306), which no
pass reduced; where they lie was not read (the ECO route writes its marker
report only at its end). At that rate the stage's twenty iterations would
have taken hours, so the try was stopped. Commit 31b11d1 runs the second part
only when ``reroute`` is set in ``eco.tcl``; otherwise the stage saves the
swapped database with every wire as routed and the misses that the swaps
leave go to sign-off. r2's ECO stage then ran that way.

With that, the ECO stage (4.7 minutes, 4.1 GB) saved the swapped database
with all 125,202 signal nets routed as before:

=================  ===========  ===========
                   routed       after ECO
=================  ===========  ===========
SS setup WNS       +14.3        +14.3
SS hold WNS        -3.0 (1)     +3.9
FF hold WNS        +6.0         +6.0
slew misses (SS)   35           1
SLVT share         18.1%        18.1%
=================  ===========  ===========

Final and hand-off views
------------------------

The final stage (4 minutes) wrote the database, DEF, netlist, parasitics and
the GDS; its own timing agrees with the ECO stage's. Clock arrival 457.4 to
526.4 ps at SS (spread 68.9 ps), 223.9 to 269.8 ps at FF. The hand-off views
(GDS, netlist, SPEF, abstract LEF, SDC, and SS and FF Liberty, each corner in
an OpenROAD session of its own) were written to ``build/handoff`` in about
two minutes. The layout picture is ``runs/layout_r2.png``.

Sign-off
--------

``signoff run signoff/uwb_acq.toml --out build/signoff_full --record`` (1,802 s)
ended ``SIGNOFF FAIL``: 21 checks passed; routing, drc, lvs, slack and record
failed; clocks and electrical were open; lock, frozen, antenna, rebuilt,
levels and faults were not applicable. Every failing item was a pending row
with nothing left under it::

    pending/setup/func/SS  fail  nothing fails under the pending row uwb_acq:slack:setup/func/SS: remove the row
    pending/shorts         fail  nothing fails under the pending row uwb_acq:lvs:shorts: remove the row
    pending/rule/*         fail  nothing fails under the pending row uwb_acq:drc:rule/*: remove the row

The same for ``slack:hold/*/FF``, ``routing:rules/*``, ``routing:shorts`` and
``record`` (the run wrote ``runs/signoff.csv``). Those seven rows were removed.
What is still open::

    slew/func/TT  fail  87.924 ps (at most 60), u_search.g_lane[8].u_lane.result[34]$_DFF_P_/CLK; 3 of 17332 pins over
    slew/func/SS  fail  1 pins over; worst u_search.g_lane[10].u_lane.accumulator[32]$_DFF_P_/SI 0.3422 ns (at most 0.32)

(and the same in the shift mode). Main figures:

=========================  =======================================
Figure                     r2
=========================  =======================================
setup slack                +15.1 ps func SS, +155.0 TT, +205.0 FF
hold slack                 +3.5 ps SS, +4.3 TT, +3.7 FF
clock skew, port skew      64.2 ps, 31.2 ps (limit 44.5)
clock slew at TT           87.9 ps at 3 of 17,332 pins
router markers, DRC        0; 0 outside the 16 stock rules (88 of 437 windows)
LVS trace                  0 shorts, 0 of 125,204 nets open
IR drop                    1.92% VDD, 1.42% VSS
power (workload, TT)       100.1 mW, of it 49.8 mW in the macros
cells, utilization         124,333; 55.3% of the core
coverage, mutants          98.06% lines, 98.85% branches; 30/30, 20/20
=========================  =======================================

A second whole run on the clone with the pruned pending list (commit 4bb7e35,
``signoff run signoff/uwb_acq.toml --out build/signoff_open``, 28 minutes)
ended ``SIGNOFF OPEN``: 26 checks passed, among them record against the new
``runs/signoff.csv``; clocks and electrical are open on their pending rows.

The lock check was not applicable because the clone lies outside the project
folder, where the locked limits are found; ``signoff run --only lock`` in the
project folder compares them.

Own checks on the final database: scan shift through all 32 chains (541 to
543 flops, 1,118 cycles) passes; four-state run passes (3,814 cycles, 9
reports); utilization at the start of placement 51.99%; clock skew 68.9 ps at
SS and 54.3 ps at FF; SLVT share 18.13% (22,544 of 124,333 cells).

Not done: the clock-slew misses at TT were not traced to their nets on r2,
and the remaining slew miss was not mended.
