Run r9: the run of record of release 1.0.1
==========================================

Run r9 is ``make signoff SIGNOFF_ARGS=--record`` (eight threads, the flow's
default) in a fresh clone of commit 0019162 with an empty ``build/`` (a link
to a folder under ``/var/cache``), started at 03:56 on 2026-12-23 under
``taskset -c 0-7``. Commit 0019162 carries the three changes of release
1.0.1 that reach a stage: mirroring moved to the start of the next stage's
session (``runs/repeatable_build.rst``), the ECO stage's exact lookups, and
the own checks' bad-input logs kept apart. The clone was not changed while
make ran. Beside it ran run r9b (the same commit through global route on
cores 11 to 14, ``runs/repeatable_build.rst``), CI twice on cores 8 to 10,
probes of the pin access on cores 8 to 14, and, from 06:56, the release bars
on r9's databases on cores 8 to 14; nothing large ran beside its detailed
route.

Stages
------

=================  ========  ==========================================================
stage              time      result
=================  ========  ==========================================================
synthesis          230 s     119,999 cells (sign-off's count), 17,273 flops
floorplan to scan  43 s      floorplan, macros, pins, grid and scan swap
global placement   1,481 s   timing-driven
stitch, placement  108 s     utilization at the start of placement 52.68%
tree               404 s     placed cells mirrored first; after repair SS setup
                             -12.7 ps, hold +12.7 ps SS, +9.5 ps FF; 124,600 cells;
                             spread 45.5 ps SS, 34.5 ps FF (estimate)
global route       2,234 s   tree cells mirrored first (37,788 cells); 119 nets split;
                             after repair SS setup -21.7 ps (TNS -7,346.4 ps), hold
                             +16.2 ps SS, +14.4 ps FF; 128,203 cells; spread 82.6 ps
                             SS on the estimate (the tree's 16 SLVT swaps)
detailed route     4,342 s   40.8 GB peak; markers 27,767, 2,265, 1,118, 22, 9, 9, 0
                             in seven iterations; 698,738 um, 1,231,357 vias;
                             extracted SS setup -12.4 ps, hold -9.9 ps SS, +0.1 ps FF
ECO                192 s     16 tree cells back to LVT, then 2 Vt swaps for setup and
                             10 for hold; SS setup +11.1 ps, hold +6.5 ps SS, +5.1 ps
                             FF; spread 52.0 ps SS, 33.7 ps FF; no miss; no routing
final              202 s     GDS, DEF, netlist, parasitics
sign-off           1,360 s   SIGNOFF PASS, 28 checks passed (below)
=================  ========  ==========================================================

The reports after global route equal r8's, and the detailed route's marker
counts, wire length and via count equal r7's. The routed databases of r7
and r9 differ as files, but the DEF that ``write_def`` writes of each, with
every wire, is byte-equal, and so are the final placement digests (below).
Release 1.0.1 therefore has r7's layout, which r8 missed by the mirroring
of a few cells.

Sign-off
--------

``signoff run signoff/uwb_acq.toml --out build/signoff_full --record``,
started by ``make signoff``, ended::

    SIGNOFF PASS uwb_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Not applicable, as the tool states: frozen
(the configuration freezes nothing), antenna (the kit has no antenna rules),
rebuilt (no view is listed), levels (no hardened block among the macros),
faults (none listed), record (this run wrote ``runs/signoff.csv``, which is
committed from it).

==============================  =================================================
figure                          r9 (r8)
==============================  =================================================
setup slack                     +11.1 ps func SS (+13.5); TT +157.8, FF +203.7;
                                shift +843.3 ps
hold slack                      +9.5 ps SS, +11.2 ps TT, +5.1 ps FF (+5.7), both
                                modes
clock skew, latency, slew       47.3 ps; mean arrival 457.9 ps SS, 331.1 ps TT,
                                260.9 ps FF; clock slew 55.2 ps at TT (limit 60)
port skew                       23.7 ps
worst slew, load                291.1 ps at SS (``u_feedthrough.dout[63]``, D),
                                limit 320; 17.5 fF of 23.0 fF
power                           80.8 mW at TT on the workload (macros 30.2 mW,
                                clock 11.0, registers 16.3, other cells 23.3,
                                leakage 0.24)
IR drop                         1.89% (13.2 mV)
cells, area                     128,203 placed, 17,682.8 um2 of cells
wire                            698,739 um, 1,231,357 vias, router markers 0
coverage, mutants               99.67% of lines, 99.23% of branches; 100% and
                                100% of mutants
==============================  =================================================

The five worst setup paths at SS (``timing/func/SS/setup.rpt``) are the
detector's ``drain_index[3]`` to ``drained_q[14]`` at +11.1 ps and
``prior_word[6]`` to ``statistic[11]``, ``[12]`` and ``[4]`` at +11.5, +15.5
and +15.9 ps. The five worst hold paths at FF (``timing/func/FF/hold.rpt``)
run from a lane's accumulator bit to its result register, in lanes 11 and
9, at +5.1 to +6.3 ps.

Release bars
------------

``signoff run signoff/uwb_acq.toml --release -j 7 --out
build/signoff_release`` ran from 06:56 to 07:22 on cores 8 to 14, in a
second clone at commit 0019162 with ``build/`` linked to r9's and r9's
``runs/signoff.csv`` copied in, beside the end of r9's ``make signoff``
(its hand-off views and own checks) and beside the hand-off views built again (below). Its record check compared the run with
r9's own figures. It ended::

    SIGNOFF PASS uwb_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make signoff``'s second part, on r9's final database: scan shift through
all 32 chains of 539 to 540 flops passes (1,112 cycles); four-state passes
(3,814 cycles of ``tests/cases/small``, 9 reports); utilization at the start
of placement 52.68% (target 52% +- 1); clock skew over every register and
macro clock pin 52.0 ps at SS and 41.3 ps at FF, extracted (limit 80); SLVT
share 14.13% of 128,203 cells (limit 32%); the floorplan check passes; and
each own check fails on its bad input (``check-fail-constraints``,
``test-check-floorplan``, ``check-scripts-fail``), with the bad-input runs'
logs now apart from the checks' own. ``make signoff`` ended at 07:08:37 with
exit status 0, 3 h 12 min (11,526 s) after it started, with a peak of
40.8 GB in detailed route.

Identity
--------

The tools, as ``scripts/tool_versions.sh build/signoff_full/report.json``
printed them in r9's clone after the run:

.. code-block:: text

   OpenROAD     26Q2
   OpenSTA      3.1.0
   Yosys        Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   Verilator    Verilator 5.046 2026-02-28 rev conda-forge build 0
   Icarus       Icarus Verilog version 13.0 (stable) (v13_0)
   KLayout      KLayout 0.30.8
   ORFS         /opt/orfs/flow, files of Makefile, scripts and platforms/asap7: SHA-256 5ab80def10e369d5
   signoff      1.6d (from build/signoff_full/report.json)

The placement digest of r9's final database, which ``make signoff`` printed
(``make placement-digest``, ``scripts/placement_digest.tcl``):

.. code-block:: text

   placement digest ea2fdb20026136ffee2f5a61dc8d45c7c4aefe1fe74fe05463d25d52b7e72331 (287755 instances, 520 pin shapes) of build/flow/final/6_final.odb

The same digest, made afterwards from r7's kept final database, is equal;
r8's is 923abda2... (``runs/run_r8.rst``). A rebuild of release 1.0.1 is
compared with this line.

Hand-off views
--------------

``make signoff`` built the views of release 1.0's model generation after
the sign-off. They are not release 1.0.1's views: with
r9's clone moved to commit db52701, which changes no stage input,
``make handoff`` built every view again (662 s) and ``make read-handoff
HANDOFF_RUN_NAME=r9`` read them back (``runs/handoff.rst``, last section)::

    HARNESS on r9: PASS, 3820 arcs within -5 to +10 ps
    READ-BACK: every view read as stated

The layout picture ``layout_r9.png`` is r9's final database.
