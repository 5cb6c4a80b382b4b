Run r8: the run of record
=========================

Run r8 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 9552d29 with an empty ``build/`` (a link to a folder under
``/var/cache``), started at 21:15 on 2026-12-22 on cores 8 to 14 (seven cores
for eight threads). Beside it, on cores 0 to 7: the end of run r7's sign-off,
hand-off and own checks until about 21:50, r7's ``--only crossings`` run
(21:36 to 21:38), the release-bar run on r7's databases (21:49 to 22:13),
probes of r7's slews and hand-off read-back (about 21:55 to 22:10), and CI
(``.ci/run``, 22:14 to 22:26), all during r8's synthesis to global route;
nothing ran beside its detailed route. At 21:40, during global placement, the clone was brought to commit
463dc0f, which adds the reset crossing of the shift mode to the sign-off
configuration and changes no input of any stage (``git diff 9552d29 463dc0f``
touches ``signoff/uwb_acq.toml`` only). No other change was made to the clone
while it ran.

Stages
------

=================  ========  ==========================================================
stage              time      result
=================  ========  ==========================================================
synthesis          205 s     119,999 cells (sign-off's count), 17,273 flops
floorplan to scan  38 s      floorplan, macros, pins, grid and scan swap
global placement   1,319 s   timing-driven
stitch, placement  106 s     utilization at the start of placement 52.68%
tree               370 s     after repair SS setup -9.9 ps, hold +12.6 ps SS, +4.5 ps
                             FF; 124,600 cells, 4,663 hold buffers; spread 44.2 ps SS,
                             33.8 ps FF (estimate)
global route       2,020 s   120 nets split; no overflow; 912,518 um; after repair SS
                             setup -21.7 ps (TNS -7,346 ps), hold +16.2 ps SS,
                             +14.4 ps FF; 128,203 cells, 3,175 hold buffers; spread
                             82.6 ps SS on the estimate (the tree's 16 SLVT swaps)
detailed route     4,325 s   41.7 GB peak; markers 27,871, 2,348, 1,096, 23, 11, 11, 0
                             in seven iterations; 698,749 um, 1,231,785 vias;
                             extracted SS setup -9.7 ps, hold -10.3 ps SS, 0.0 ps FF
ECO                152 s     16 tree cells back to LVT, then 3 Vt swaps for setup and
                             11 for hold; SS setup +13.5 ps, hold +6.8 ps SS, +5.7 ps
                             FF; spread 52.5 ps SS, 34.1 ps FF; no miss; no routing
final              158 s     GDS, DEF, netlist, parasitics
sign-off           1,468 s   SIGNOFF PASS, 28 checks passed (below), beside the
                             release run
=================  ========  ==========================================================

Against r7
----------

Synthesis through placement gave byte-equal databases to r7's (sha256 of
the synthesis netlist and of each database up to ``3_3_place.odb``). From the
tree stage on they differ: the tree stage's report is line for line r7's, but
its legalization ended at an HPWL of 592,371.3 um against r7's 592,370.9 um,
so at least one cell stands elsewhere. The stage ran at eight threads in both
runs, on seven cores here and eight in r7; the flow's claim that a stage
repeats exactly at a fixed thread count therefore holds only through
placement on this evidence. Global route's report after repair differs from
r7's in one figure (a mean FF arrival, 257.1 against 257.2 ps), and the
routed and signed-off figures differ by a few ps (below).

Sign-off
--------

``signoff run signoff/uwb_acq.toml --out build/signoff_full --record``,
started by ``make signoff`` at 23:41, ended::

    SIGNOFF PASS uwb_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Not applicable, as the tool states: frozen
(the configuration freezes nothing), antenna (the kit has no antenna rules),
rebuilt (no view is listed), levels (no hardened block among the macros),
faults (none listed for this run), record (this run wrote
``runs/signoff.csv``, which is committed from it). Lock passed in the clone,
which lies beside the locked files.

==============================  =================================================
figure                          r8 (r7)
==============================  =================================================
setup slack                     +13.5 ps func SS (+11.1); TT +160.0, FF +202.6;
                                shift +843.3 ps
hold slack                      +9.7 ps SS, +11.3 ps TT, +5.7 ps FF (+5.1), both
                                modes
clock skew, latency, slew       47.8 ps; mean arrival 458.1 ps SS, 331.2 ps TT,
                                261.0 ps FF; clock slew 55.4 ps at TT (limit 60)
port skew                       24.0 ps
worst slew, load                291.1 ps at SS (``u_feedthrough.dout[63]``, D),
                                272.2 ps at FF, limit 320; 17.4 fF of 23.0 fF
power                           80.8 mW at TT on the workload (macros 30.2 mW,
                                clock 11.0, registers 16.3, other cells 23.3,
                                leakage 0.24)
IR drop                         1.89% (13.2 mV)
cells, area                     128,203 placed, 17,682.8 um2 of cells
wire                            698,749 um, 1,231,785 vias, router markers 0
coverage, mutants               99.67% of lines, 99.23% of branches; 100% and
                                100% of mutants
==============================  =================================================

The five worst setup paths at SS (``timing/func/SS/setup.rpt``) are
``prior_word[6]`` to ``statistic[11]`` in the detector at +13.5 ps, its
``drain_index[3]`` to ``drained_q[14]`` at +13.9 ps, ``prior_word[6]`` to
``statistic[12]`` and ``[4]`` at +17.6 and +17.7 ps, and the derotator's
``phase_spacing[12]`` to ``phase_above[23]`` at +17.9 ps. The five worst hold
paths at FF (``timing/func/FF/hold.rpt``) run from a lane's accumulator bit to
its result register, in lanes 9 and 11, at +5.7 to +6.4 ps.

Release bars
------------

``signoff run signoff/uwb_acq.toml --release -j 7 --out
build/signoff_release`` ran from 23:41 to 00:05 on cores 0 to 6, beside the
sign-off above, in a second clone of the project (commit 047c26b, whose
sign-off configuration, RTL, bench, constraints and tests equal 463dc0f's,
checked with ``git ls-files -s``) with ``build/`` linked to r8's. Its record
check compared r8's figures with r7's ``runs/signoff.csv`` placed in that
clone, since r8's own file was not yet written; r8's figures lie within 2% of
r7's (setup 13.5 against 11.1 ps, within 2% of the period). It ended::

    SIGNOFF PASS uwb_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make signoff``'s second part, on r8's final database: scan shift through
all 32 chains of 539 to 540 flops passes (1,112 cycles); four-state passes
(3,814 cycles of ``tests/cases/small``, 9 reports); utilization at the start
of placement 52.68% (target 52% +- 1); clock skew over every register and
macro clock pin 52.5 ps at SS and 41.7 ps at FF, extracted (limit 80); SLVT
share 14.13% of 128,203 cells (limit 32%); the floorplan check passes; and
each own check fails on its bad input (``check-fail-constraints``,
``test-check-floorplan``, ``check-scripts-fail``).
``make signoff`` ended at 00:19:24 with exit status 0, 3 h 3 min after it
started.

Hand-off views
--------------

``make signoff`` built the views after the sign-off (00:08 to 00:14), and
``scripts/read_handoff.py`` of commit 9d56ce0, run from the main checkout on
r8's build, ended ``READ-BACK: every view read as stated``. Sizes: GDS
163,309,830 bytes, LEF 80,185, netlist 17,660,808, LVS netlist 31,962,339,
each SPEF 185,790,858, func SDC 221,648, shift SDC 222,086, SS model 407,466,
FF model 406,499, chain order 910,482. Against the models, sign-off's port
timing differs as ``runs/handoff.rst`` gives for r7, with r8's figures: model
minus sign-off in input setup -20.6 to -54.3 ps, in input hold -3.2 to
-35.0 ps, in clock to output +11.0 to +31.8 ps. Sign-off's sessions chose
other reference registers than r7's (``u_ctrl.advance_array`` at SS,
``u_front.u_buffer.read_data[250]`` at FF), and the hand-off constraints
``g_lane[15].u_lane.first[4]``.


The layout picture ``layout_r8.png`` is r8's final database.

Identity
--------

The digest of r8's final database, made on 2026-12-23 by
``make placement-digest DIGEST_INPUT=.../6_final.odb`` on the database kept
from the run (``scripts/placement_digest.tcl``, added after the release):

.. code-block:: text

   placement digest 923abda220a2a0863892c29c5e9550afe117fa6f2ba3e9fbd9b5fad15afa14d6 (287755 instances, 520 pin shapes)

The sign-off's report names its version, 1.6d. The other tools' versions were
not written down during r8. On 2026-12-23 the machine gave those of the run
record of release 1.0.1 (``runs/run_r9.rst``); that they are the ones r8 ran
with is likely, since both ran on the same machine image, but was not recorded.
