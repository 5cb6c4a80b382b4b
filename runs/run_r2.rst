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

From ``build/flow/route/route.log`` of the clone, as far as the run got:

==============  ===========  ==========  =============  ==================
Step            Markers      Minutes     Memory (GB)    r1 markers, min
==============  ===========  ==========  =============  ==================
pin access                   12.7        2.7            10.4
iteration 0     26,167       48.1        36.7 peak      34,334, 54.7
iteration 1     2,258        61.6        39.7 peak      3,411, 67.5
iteration 2     (running)
==============  ===========  ==========  =============  ==================

Iteration 0's markers were again mostly on M2 (eolKeepOut 8,490, recheck
6,390, shorts 1,458, end of line 1,094; r1 had 12,066 eolKeepOut there) and
M3 (recheck 3,743). The run was stopped in iteration 2 when the session ended;
its databases through global route stay in the clone's ``build/flow``, from
which ``make signoff`` starts the detailed route again.
