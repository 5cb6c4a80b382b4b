Run r15: release 1.2's retire at the first accept, laid out on r14's build
==========================================================================

Run r15 lays out and signs off the form of release 1.2 that retires the
older search at the new search's first accepted block (commit 27b34b6 and
the stage fix 818b976). It works in the clone of run r14 (``/work/r14``,
whose ``build/`` is a link to a folder under ``/var/cache``), on r14's
databases of releases 1.0 and 1.1: the stamps of every stage through
``eco1_final`` were unchanged, so make started with the copy's synthesis
and the eco2 stage (``make -o eco1-source -o eco1-synth -o eco2-source
-o eco2-synth``, eight threads). The function checks ran beside it in a
second clone with a build folder of its own.

The fault
---------

The form of the patch that r14 laid out retired the older search at each
accepted commit. In the stream that ``reuse_stream`` holds (twelve
one-block searches at L = 1, N = 65, back to back at 499.2 Mchip/s, each
committed in the free cycles after the first sample of the search before
it), search k + 4's commit comes 5 to 7 cycles before search k decides, so
that retire dropped the decisions of searches 1 to 8. The bench of that
RTL (the copy with ``eco/retire_at_commit.patch``) on the case::

    FAIL: report 11 missing: delay 0 bin 4 statistic 00007f71 status 0021 t_last 1795
    4 reports taken, 4 measured for pass length, 4 full grids
    BENCH FAIL

Releases 1.0 and 1.1 give all twelve reports on it (``reuse_stream`` passes
on release 1.1's RTL), but keep the identifier fault of the other cases.

The mend
--------

The coherent buffer names the identifier of each accepted first-of-search
block in the next cycle (``retire_valid``, ``retire_id``), and the detector
retires the grids of that identifier in its pass record and its tail; the
field set's mark of the first form is gone, since a grid that the accept
retires has ended its reads. A decision of the older search at the edge of
the accept no longer drops the new block's grid request:
``grid_request_live`` reads ``~field_first`` in its drop term. The model
retires at the cycle after the accept and lets a first-of-search grid that
closes at the decision's edge run on (event ``accept_wins``).

``reuse_edges`` keeps its stimulus; at offset 1199 the first accept now
meets the old grid's decision, and the old search reports outcome 2 (one
more report line). ``reuse_meet`` is new: the retire on the old grid's
tail load and on its decision cycle, and a first block of the new search
discarded while another search's grid runs, before the old decision.

Function checks
---------------

``make eco2-function ECO2_THREADS=3`` at 27b34b6 in the second clone passed
in 515 s: 25 bench runs, 23 case outputs written again byte for byte, 46
case files equal, each of the five cases that fail on release 1.1 failing
there, ``reuse_stream`` failing with the retire at the commit, and the
function sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 413 s
          30 of 30 caught (1 others proved equivalent); 20 of 20 caught (1 set aside)
          coverage 99.68% of lines, 99.26% of branches

Nine hand-made changes to the new logic, each built with Verilator and run
on the six reuse cases (``/var/cache`` script, not in the tree), all failed
at least one case:

=========================  ==============================================  ===========================
change                     what it does                                    failing cases
=========================  ==============================================  ===========================
retire_every_accept        retire at every accept                          discard, abandon, stall,
                                                                           edges, meet
retire_on_discard          retire at a discarded first block too           meet
retire_id_search           retire the previous block's identifier          stall, stream, meet
no_grid_mark               no mark in the pass record                      discard, abandon, stall,
                                                                           edges
grid_mark_kept             the pass record's mark never clears             discard, abandon, stall,
                                                                           edges, meet
tail_load_misses           the tail's load drops the retire of its cycle   meet
no_tail_mark               no mark in the tail                             edges
decision_cycle_misses      no retire of the decision in its cycle          meet
decision_wins              the old decision drops the new grid request     edges
=========================  ==============================================  ===========================

Layout
------

The copy's synthesis (``make eco2-synth``) took 455 s; the netlist has the
five new registers (``u_front.u_buffer.retire_valid``, ``retire_id[0]``,
``retire_id[1]``, ``u_search.u_detector.grid_retired``, ``tail_retired``).
The first eco2 stage at 27b34b6 stopped on a bracket short in its check of
the drop term's NOR2 (``invalid character "]"``); 818b976 mends it. Then:

==============  =========================================================
stage           result
==============  =========================================================
eco2            252 s. Start digest 53a5c2c0... matches release 1.1's. 5
                new registers, 23 cells copied into their cones, 52
                registers and clock gates that read them and tail_last
                alike; 2 loads of tail_last moved to ~tail_live (``_204455_``
                A, ``_204769_`` A), 1 pin kept on tail_last through
                ``eco2_tail_last_keep_0`` (``_207528_`` A1); the drop term
                ``_204887_`` B reads ``eco2_end_seen_first`` = OR2(``_048254_``,
                field_first). 35 cells added, 49 fillers taken out, 3
                inputs moved to a nearer net of their buffer tree, longest
                new net 47.9 um, 76 nets opened
eco2_route      3,486 s, 42.6 GB. 3 more nets opened; router markers 271,
                21, 14, 0; all 180 tree nets given back their saved wires.
                After extraction setup +14.0 ps at SS, hold +9.6 ps at SS
                and +5.7 ps at FF, no slew or load miss. New registers' D
                pins (worst of SS and FF): setup +132.2 ps
                (``retire_valid``) to +441.3 ps, hold +25.5 to +57.5 ps
eco2_repair     188 s, nothing to mend
eco2_final      288 s
==============  =========================================================

The block's worst setup is release 1.1's logic (+13.8 ps at SS on the start's
parasitics, +14.0 ps after the route); the ECO's own D pins have at least
+132 ps. The pictures
are ``runs/layout_r15.png`` (the block) and ``runs/eco2_r15_area.png`` (the
ECO's cells and their wires).

Sign-off
--------

A first ``signoff run signoff/uwb_acq_eco2.toml -j 10 --out
build/signoff_eco2 --record`` (07:50 UTC) read a stale copy: the clone's
``build/eco2/src`` was the one that ``make eco2-synth`` had written from an
earlier state of the patch, before ``reuse_meet`` was added, and the later
makes ran with ``-o eco2-source``. Its bench and gate simulation failed on
the missing case file, and coverage and mutants stopped; every layout check
that had ended passed (equiv, frozen, parasitics, electrical, slack, LVS,
power among them). It was stopped at 08:15 UTC, before it wrote a row.
``make eco2-source`` then wrote the copy again (its RTL equal to the
patch's, so the synthesis and the stages stand), and the sign-off ran
again from 08:17 UTC (``-j 11``, 1,818 s)::

    PASS  lock, size, placement, bench (15 of 15), structure, grid, design,
          coverage, equiv (6 of 6), mutants, macros, frozen (5 of 5),
          crossings, electrical (13 of 13), parasitics, slack (36 of 36),
          corners, lvs, power, exceptions, constrained, clocks, sdc, rtl,
          gatesim (24 of 24), drc, routing, ir, goals (14 of 14)
    SIGNOFF PASS uwb_acq_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    setup  +14.0 ps func SS (u_search.u_detector.drain_index[3] to drained_q[14])
    hold   +5.7 ps func FF (u_search.g_lane[9].u_lane.accumulator[167] to result[167])
    equiv  17286 of 17286 registers' next states proved equal to the synthesised netlist
    goals  cells_added 35 (at most 80), nets_rerouted 86 (at most 400), cells_moved 0
    power  80.79 mW (TT, workload); IR drop 1.89% (13.2 mV)
    mutants 30 of 30, 20 of 20; coverage 99.68% of lines, 99.26% of branches

``--record`` wrote release 1.2's 16 figures into ``runs/signoff.csv``.
``signoff/pending`` is empty.

Own checks and hand-off
-----------------------

The own checks on ``build/flow/eco2_final/6_final.odb`` (``checks.mk``
with the eco2 settings of ``eco2.mk``; the first call, made on
``checks.mk`` alone, stopped on an empty ``ORFS_VARS``, and the second
named it): four-state 3,814 cycles, no unknown control output; scan shift
through 32 chains of 17,283 flops, longest 546, 1,124 cycles; clock skew
52.6 ps at SS and 41.5 ps at FF; SLVT share 14.12%. ``make
check-fail-eco2-cones`` saw the cone copy stop on both bad inputs. The final
placement digest is 60459dbc... (288,048 instances).

``make eco2-handoff`` wrote the views into ``build/handoff_eco2`` (GDS
163,719,610 bytes, LEF 80,185, netlist 17,696,843, LVS netlist 32,014,071,
SPEF 186,400,828 at each corner, SDC 221,648 and 222,086, eight timing
models of 406,257 to 407,713 bytes, scan chains 910,966).

``make eco2-read-handoff HANDOFF_RUN_NAME=r15`` read every view back as
stated and timed every port bit of the models against the final netlist
and sign-off's parasitics in the chip-level harness: ``HARNESS on r15: PASS,
3820 arcs within -5 to +10 ps``, the model between 2.1 ps below and 2.0 ps
above the netlist.

Two more runs of the harness on r15's func SS model (2026-12-25, after the
run, one job each at two threads, ``scripts/model_harness.py`` with
``--modes func --corners SS`` on ``build/handoff_eco2``) measured how far
the models' port conditions carry, for the integration notes. At 20 fF on
every output instead of 5 fF (``--load 20``)::

    FAIL func SS scan_out[10] setup: netlist 211.969772, model 217.468216, model minus netlist -5.5
    FAIL func SS scan_out[19] setup: netlist 383.919464, model 389.046143, model minus netlist -5.1
    HARNESS on r15: FAIL, 2 of 954 arcs outside the bar, 0 problems

With a ``clk`` slew of 60 ps instead of 130 ps (``--clock-slew
SS=60,FF=58``), every arc moved by 5.6 to 9.7 ps, input setup and output
hold towards optimism::

    HARNESS on r15: FAIL, 477 of 954 arcs outside the bar, 0 problems

Both are the figures of release 1.0.1's views (``runs/handoff.rst``).

Release bars
------------

``signoff run signoff/uwb_acq_eco2.toml --release -j 7 --out
build/signoff_eco2_release``, started at 08:49 UTC beside the hand-off and
the read-back, ended at 09:48 UTC::

    SIGNOFF PASS uwb_acq_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

its record check passing against the rows of ``runs/signoff.csv`` that the
sign-off of record had just written.

CI
--

Local CI (``.ci/run`` in a fresh clone of cd13e1f with an empty HOME, on
cores 10 to 14 beside the repair and final stages and the first sign-off):
exit 0 in 1,423 s. The commits after cd13e1f change only documents and
run records.

What was not done
-----------------

- The eco2 stage's stop on a cell that leads both to tail_last's D and
  elsewhere has still not been seen to fail on a bad input; a change to
  the stage's scripts would have made the built stages run again.
- The nine hand-made changes above were run with a script outside the
  tree; the project's mutant draw is sign-off's.
- Releases 1.0 and 1.1 were not signed off again on r14's build.
