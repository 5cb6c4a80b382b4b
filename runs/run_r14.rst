Run r14: rebuild of releases 1.0 and 1.1 for release 1.2's ECO
==============================================================

Run r14 is ``make eco1-layout`` (eight threads, the flow's default) in a
fresh clone of commit 436974e with an empty ``build/`` (a link to a folder
under ``/var/cache``), started at 16:46 UTC on 2026-12-24 under ``taskset
-c 0-9``. The machine's ``/var/cache`` had been emptied since the previous
session, so no earlier build was left, and release 1.2's ECO needs release
1.1's final database. A watcher script was to stop make after release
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
detailed route     see below markers by pass so far 27,871, 2,348 (r13's)
=================  ========  ==========================================================

Every stage took 1.5 to 1.7 times as long as in r13 (global placement
2,491 s against 1,654 s, global route 4,114 s against 2,627 s). The first two
router passes took 115 minutes, where r13's seven took 79. The databases and
reports are r13's, so the work is the same and the machine is slower; the
cause was not looked into. At that pace the rebuild of release 1.1 could not
end within the session, so release 1.2's ECO stages did not run.

What was not done
-----------------

- Release 1.2's stages (``eco2``, ``eco2_route``, ``eco2_repair``,
  ``eco2_final``) and its sign-off did not run. The cone copy and its
  reader check ran only on the copies' synthesized netlists (release 1.1's
  as the start): 6 new registers, 42 cells of their input cones, and 52
  registers and clock gates that read them, the same set that reads
  ``tail_last``.
- No sign-off of releases 1.0 and 1.1 was run on r14's build.
