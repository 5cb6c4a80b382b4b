Run r14: rebuild of releases 1.0 and 1.1 for release 1.2's ECO
==============================================================

Run r14 is ``make eco1-layout`` (eight threads, the flow's default) in a
fresh clone of commit 436974e with an empty ``build/`` (a link to a folder
under ``/var/cache``), started at 16:46 UTC on 2026-12-24 under ``taskset
-c 0-9``. The machine's ``/var/cache`` had been emptied since the previous
session, so no earlier build was left, and release 1.2's ECO needs release
1.1's final database. A watcher script stopped make after release
1.0's final stage, move the clone to main's head (whose stage inputs for
releases 1.0 and 1.1 equal 436974e's) and run ``make eco2-layout`` with the
two copies' syntheses made ahead in a second clone on the same build
(``make -o eco1-synth -o eco2-synth``). Beside it ran, on cores 10 to 14,
the syntheses of both copies (twice), ``make eco2-function``, two local CI
runs and release 1.2's review; nothing ran beside the detailed route.

Release 1.0's part
------------------

=================  ========  ==========================================================
stage              time      result
=================  ========  ==========================================================
synthesis          497 s     database equal to r12's and r13's (7482b9cc...)
floorplan to scan  90 s
global placement   2,491 s   equal to r13's (80000838...)
stitch, placement  211 s     equal to r13's (dd2262b7...)
tree               805 s     equal to r13's (ed1d0133...)
split              117 s     equal to r13's (11a78a6c...)
global route       4,114 s   report equal to r13's (SS setup -21.7 ps, TNS -7,346.4 ps;
                             hold +16.2 ps SS, +14.4 ps FF); the database differs from
                             both r12's and r13's (e20f3dc2...)
detailed route     8,681 s   40.9 GB peak; markers 27,871, 2,348, 1,096, 23, 11, 11, 0
                             (r13's); extracted SS setup -9.7 ps, hold -10.3 ps SS
ECO                396 s     SS setup +13.5 ps, hold +6.8 ps SS, +5.7 ps FF (r13's)
final              388 s     ``6_final.def`` byte-equal to r12's and r13's (10db771f...)
=================  ========  ==========================================================

Every stage took 1.5 to 1.9 times as long as in r13 (global placement
2,491 s against 1,654 s, global route 4,114 s against 2,627 s, detailed
route 8,681 s against 4,715 s). The databases, reports and router passes are
r13's, so the work is the same and the machine is slower; the cause was not
looked into.

Release 1.1's part
------------------

The watcher stopped make at 21:43 UTC, after release 1.0's final stage and
while ``eco1-source`` ran, moved the clone to commit e0f89be and started
``make -o eco1-source -o eco1-synth -o eco2-source -o eco2-synth
eco2-layout``. The copies' syntheses came from the second clone (release
1.1's in 514 s, release 1.2's in 491 s). The eco1 stage took 289 s and
reported what r13's did::

    start placement digest 923abda2... (287755 instances) DIFFERS FROM release 1.0.1's (ea2fdb20...)
    5 new registers, 28 cells copied into their input cones, 46 registers of the start that read them

``eco1_route`` started at 21:52 UTC. At r14's pace it needed about 50
minutes, and the run was stopped with the session before it ended.

The next session (2026-12-24, from 22:55 UTC) found the build folder in
place, moved the clone to b358402, whose stage inputs for releases 1.0 and
1.1 are those of e0f89be, and ran the same ``make -o eco1-source -o
eco1-synth -o eco2-source -o eco2-synth eco2-layout``. Make judged every
stage through ``eco1`` done and started with ``eco1_route``:

==============  =========================================================
stage           result
==============  =========================================================
eco1_route      3,900 s (r13: 1,873 s), 42.6 GB. 242 nets without wires,
                3 more opened, 180 tree rules off; router markers 716, 43,
                17, 0 (r13's); all 180 tree nets given back their saved
                wires; after extraction setup +13.8 ps at SS, hold +9.6 ps
                at SS and +5.7 ps at FF (r13's)
eco1_repair     224 s, nothing to mend
eco1_final      335 s
==============  =========================================================

The eco2 stage's first line then read::

    start placement digest 53a5c2c0... (287977 instances) matches release 1.1's (53a5c2c0...)

so release 1.1's final database was rebuilt with r13's placement.

Release 1.2's ECO
-----------------

The eco2 stages ran three times on that start (attempts a1 to a3). The
stage reported in each: 6 new registers, 42 cells of their input cones,
52 registers and clock gates that read them and ``tail_last`` alike, and
2 loads of ``tail_last`` moved to ``~tail_live`` (``_204455_`` A and
``_204769_`` A).

a1, at b358402 (new cells at the mean of their placed neighbours, one vote
a pin). The stage added 53 cells, took out 73 fillers and opened 115 nets.
``eco2_route`` took 4,109 s (43.7 GB): 3 more nets opened, markers 481,
38, 23, 0, all 180 tree nets given back their wires. After extraction
setup at SS was -270.9 ps at ``grid_retired`` and slew reached 749.6 ps
against 320 on its D pin, with seven more slew misses on new cells. The
four gates that read the synchronized reset sat at x = 55 um, at the
middle of the reset net's twelve pins, about 135 um west of their
registers::

    eco2_199992/Y (AND3x1)    23.9 fF  274.2 ps slew
    eco2_199993/Y (AOI211x1)  31.6 fF  740.9 ps slew
    grid_retired/D                      749.6 ps   -270.9 ps slack

make was stopped in the repair stage. Commit df2c77b places new cells by a
clique model in which buffer trees do not pull and moves inputs on a
buffer tree to its nearest net (``eco/README.rst``, section "Layout").

a2, at df2c77b. 53 cells added, 67 fillers taken out, 119 nets opened; six
inputs moved to a nearer net of their tree (four on the reset tree, one on
a buffered logic net, one scan enable); longest new net 59.9 um. Estimated
from the stage's global route, the new registers had +173 to +731 ps of
setup at SS and there was no slew or load miss. ``eco2_route`` took 3,940 s
(42.8 GB): markers 369, 20, 10, 0, all 180 tree nets given back their
wires, and after extraction setup +14.0 ps at SS, hold +9.5 ps at SS and
+5.7 ps at FF, no miss of setup, hold, slew or load. ``eco2_repair`` (255
s) had nothing to mend and ``eco2_final`` took 389 s. The pictures of the
block and of the ECO's gates are ``runs/layout_r14_a2.png`` and
``runs/eco2_r14_a2_area.png``.

``signoff run signoff/uwb_acq_eco2.toml -j 10 --out build/signoff_eco2
--record`` on a2, stopped after 1,994 s to free the memory for a3's route
(drc, routing, rtl, goals and the record had not ended; no row was
written)::

    PASS  lock, bench (15 of 15), size, placement, grid, structure, design,
          coverage, mutants, macros, crossings, frozen (5 of 5), electrical
          (13 of 13), slack (36 of 36), corners, lvs, exceptions, clocks,
          constrained, sdc, gatesim (24 of 24)
    FAIL  parasitics  0 of 3 items passed, 825 s
          fail SS: 8 of 129240 loaded nets have no or partial parasitics (unrouted or open?):
          _000453_, _000730_, _001108_, clknet_leaf_99_clk_regs, scan_en_tree_net13089 and 3 more
    FAIL  equiv       5 of 6 items passed, 1050 s
          fail registers: 1 of 17287 registers' next states differ from the synthesised netlist:
          u_search.u_detector.tail_last
    ERROR power, ir   the parasitics do not fit the layout
          (instance u_front.u_contexts.retire_id\[0\]$_DFF_P_:D not found)

Two faults of the stage, both mended in commit 475e900:

- ``_204769_`` is an inverter whose output feeds the decision logic and
  also tail_last's own next state (``_207528_`` A1). Moved to
  ``~tail_live``, it gave tail_last the live value where the copy's
  synthesis reads tail_last. A copy of the inverter on tail_last
  (``eco2_tail_last_keep_0``) now drives that pin.
- The new cells and nets took their netlist names with plain brackets, and
  the start's names escape them, so sign-off found no parasitics for the
  eight nets on the pins of the two ``retire_id`` flops. New cells and
  nets now take escaped names. The slack check passed with those eight
  nets unannotated, so a2's slack figures leave them out.

a3, at 475e900: the stage added 54 cells (the copy of ``_204769_`` among
them), took out 68 fillers and opened 121 nets, with a2's list of new nets
longer than 40 um; ``1 pins after _204769_ read tail_last again through
eco2_tail_last_keep_0: {_207528_ A1}``. ``eco2_route`` started at 03:27
UTC on 2026-12-25 and took 3,628 s (42.1 GB): 3 more nets opened, markers
367, 26, 10, 0, all 180 tree nets given back their wires, and after
extraction setup +14.0 ps at SS, hold +9.5 ps at SS and +5.7 ps at FF, with
no slew or load miss. On the new registers' D pins (worst of SS and FF):
setup +203.0 to +733.0 ps, hold +23.4 to +109.7 ps. ``eco2_repair`` (265 s) had nothing to
mend. ``eco2_final`` took 391 s. Then ``signoff run
signoff/uwb_acq_eco2.toml -j 14 --only equiv,parasitics --out
build/signoff_eco2_a3_equiv`` (no sign-off, 819 s)::

    PASS  equiv        6 of 6 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 819 s

CI
--

Local CI (``.ci/run`` in a fresh clone with an empty HOME) at df2c77b, on
cores 10 to 14 beside a2's sign-off: exit 0 in 1,987 s. CI reads neither
``flow/scripts/eco2.tcl`` nor ``flow/scripts/eco_edit.tcl``, the only code
that 475e900 changes.

What was not done
-----------------

- Release 1.2 is not signed off: a3's final stage ended at 04:44 UTC, too
  close to the session's landing time for a full sign-off (about 35
  minutes at this pace). Only equiv and parasitics ran on it; the full
  sign-off, the release bars and the read-back of its views did not.
- The stage's stop on a cell that leads both to tail_last's D and
  elsewhere has not been seen to fail on a bad input.
- No sign-off of releases 1.0 and 1.1 was run on r14's build.
