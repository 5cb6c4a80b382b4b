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

What was not done
-----------------

- Release 1.1's route, repair and final stages did not end, so release
  1.2's stages (``eco2``, ``eco2_route``, ``eco2_repair``, ``eco2_final``)
  and its sign-off did not run. The cone copy and its
  reader check ran only on the copies' synthesized netlists (release 1.1's
  as the start): 6 new registers, 42 cells of their input cones, and 52
  registers and clock gates that read them, the same set that reads
  ``tail_last``.
- No sign-off of releases 1.0 and 1.1 was run on r14's build.
