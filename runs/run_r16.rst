Run r16: the run of record of release 1.2
=========================================

Run r16 is ``make signoff SIGNOFF_ARGS=--record`` (eight threads, the
flow's default) in a fresh clone of commit 29c8cac at ``/work/r16`` with an
empty ``build/`` (a link to a folder under ``/var/cache``), under
``taskset -c 0-14``. Commit 29c8cac has the flow and sign-off configuration
of cd13e1f (release 1.2 as laid out by r15) and an empty
``signoff/pending``; the commits after it change only documents and run
records. The clone was not changed while make ran.

The command was called twice in the same clone, at the same commit, on the
same ``build/``:

- The first call started from the empty ``build/`` at 10:36 UTC on
  2026-12-25. It built every stage of release 1.0, signed release 1.0 off,
  and was ended by the session's stop at 16:06 UTC while it wrote release
  1.0's hand-off views.
- The second call started at 16:33 UTC on 2026-12-25. Make's stamps hash
  the content of each stage's inputs, so it took release 1.0's stages as
  the first call had built them (through ``final``), and from there built
  the copies' syntheses and every stage of releases 1.1 and 1.2, and ran the
  three sign-offs, the hand-off views and the own checks of every level.
  It ended at 22:14 UTC with exit status 0 after 5 h 41 min, with a 42.3
  GB peak in release 1.1's route stage.

The second call is the run of record of release 1.2: it gave SIGNOFF PASS
at every level, and every own check passed, on stages of which the first
call built those of release 1.0. Beside the first call ran only two runs of
the model harness on r15's views (cores 9 to 12, the first minutes of
synthesis) and ``signoff run --only lock,design`` on the main clone. Beside
the second ran the pictures of release 1.2's final database (two threads,
21:36 UTC, during its sign-off) and, after that sign-off, ``signoff run
signoff/uwb_acq_eco2.toml --release -j 7 --out build/signoff_eco2_release``
in the same clone. Local CI ran after the second call had ended.

On this machine every stage takes 1.4 to 1.9 times as long as in r13, as
in r14 and r15.

Release 1.0's part (first call)
-------------------------------

=================  ========  ==========================================================
stage              time      result
=================  ========  ==========================================================
synthesis          439 s     database equal to r12's, r13's and r14's (7482b9cc...)
floorplan to scan  91 s
global placement   2,927 s   equal to r13's (80000838...)
stitch, placement  272 s     equal to r13's (dd2262b7...)
tree               914 s     equal to r13's (ed1d0133...)
split              111 s     equal to r13's (11a78a6c...)
global route       4,100 s   report equal to r13's (SS setup -21.7 ps, TNS -7,346.4 ps;
                             hold +16.2 ps SS, +14.4 ps FF); the database differs from
                             r13's and r14's (ce231aa5...)
detailed route     7,423 s   40.7 GB peak; markers 27,871, 2,348, 1,096, 23, 11, 11, 0
                             (r13's); extracted SS setup -9.7 ps, hold -10.3 ps SS
ECO                317 s     30 Vt swaps (16 tree cells given back their LVT, 3 for
                             setup, 11 for hold); SS setup +13.5 ps, hold +6.8 ps SS,
                             +5.7 ps FF (r13's)
final              306 s     ``6_final.def`` byte-equal to r12's, r13's and r14's
                             (10db771f...)
=================  ========  ==========================================================

Release 1.0's layout is therefore the one on which r13 built release 1.1
and r14 and r15 built releases 1.1 and 1.2. The global-route database
differs in a few bytes from build to build, as the README's weaknesses say.
The first call's sign-off of release 1.0 (1,854 s) ended ``SIGNOFF PASS
uwb_acq: 28 passed``; the second call signed it off again.

Release 1.0's sign-off and own checks (second call)
---------------------------------------------------

``signoff run signoff/uwb_acq.toml --out build/signoff_full --record``
took 1,987 s and ended::

    SIGNOFF PASS uwb_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with r13's figures: setup +13.5 ps at SS, hold +5.7 ps at FF, power 80.77
mW, 698,749 um of wire, 119,999 synthesized cells, 88,569 timed endpoints.
The hand-off views went to ``build/handoff``. The own checks passed:
placement digest 923abda2... (287,755 instances, release 1.0's), four-state
(3,814 cycles, 9 reports), scan through 32 chains of 17,273 flops, longest
540 (1,112 cycles), utilization 52.68%, skew 52.5 ps at SS and 41.7 ps at
FF, SLVT 14.13%, the floorplan check, and each check on its bad input
(``check-scripts-fail: every check failed on its bad input``).

Release 1.1's ECO (second call)
-------------------------------

==============  ============================================================
stage           result
==============  ============================================================
eco1-source     24 files patched in ``build/eco1/src``
copy synthesis  434 s; netlist equal to r14's (67d7f04b... as MD5)
eco1            250 s, 4.5 GB. 5 new registers, 28 cells of their input
                cones, 46 decision registers patched; 115 cells added, 139
                fillers taken out, 242 nets opened
eco1_route      3,702 s, 42.3 GB. 242 nets without wires, 3 more opened;
                router markers 716, 43, 17, 0 (r13's and r14's); after
                extraction setup +13.8 ps at SS, hold +9.6 ps at SS and
                +5.7 ps at FF
eco1_repair     216 s, nothing to mend
eco1_final      352 s; ``6_final.def`` byte-equal to r14's (51be57df... as
                MD5), on which r15 built release 1.2
==============  ============================================================

``signoff run signoff/uwb_acq_eco1.toml --out build/signoff_eco1 --record``
took 1,718 s and ended::

    SIGNOFF PASS uwb_acq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with r13's figures: setup +13.8 ps at SS, hold +5.7 ps at FF, 80.78 mW,
700,510 um, 117,565 synthesized cells (the copy), 88,594 timed endpoints.
The hand-off views went to ``build/handoff_eco1``. The own checks passed:
placement digest 53a5c2c0... (287,977 instances, release 1.1's), four-state
(3,814 cycles), scan through 32 chains of 17,278 flops, longest 542 (1,116
cycles), skew 52.6 ps at SS and 41.5 ps at FF, SLVT 14.12%, and the cone
copy's stop on its bad input.

Release 1.2's ECO (second call)
-------------------------------

==============  ============================================================
stage           result
==============  ============================================================
eco2-source     48 files patched in ``build/eco2/src``
copy synthesis  384 s; netlist equal to r15's (d416b8e4... as MD5)
eco2            216 s, 4.5 GB. Start digest 53a5c2c0... matches release
                1.1's. 5 new registers and 23 cells of their input cones;
                the same edits of tail_last's loads and of the drop term
                as r15; 35 cells added, 49 fillers taken out, 3 inputs
                moved to a nearer net of their buffer tree, 76 nets opened
eco2_route      3,303 s, 42.2 GB. 76 nets without wires, 3 more opened;
                router markers 271, 21, 14, 0 (r15's); all 180 tree nets
                given back their saved wires; after extraction setup +14.0
                ps at SS, hold +9.6 ps at SS and +5.7 ps at FF (r15's)
eco2_repair     193 s, nothing to mend
eco2_final      288 s; ``6_final.def`` byte-equal to r15's (206b9887... as
                MD5)
==============  ============================================================

``signoff run signoff/uwb_acq_eco2.toml --out build/signoff_eco2 --record``
took 1,602 s and ended::

    SIGNOFF PASS uwb_acq_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the 16 figures of ``uwb_acq_eco2``; ``runs/signoff.csv``
stayed byte-equal to the committed file, since r15 wrote the same, and so
did it after the sign-offs of releases 1.0 and 1.1. ``signoff/pending`` is
empty.

A scratch script (not in the tree) compared every figure and item text of
this sign-off's ``report.json`` with r15's. Of 1,294 entries, 12 differ:
the paths of the build folder in three item texts, the input digests of the
two databases and the GDS, the RTL simulation time (3.383 s against 3.112
s), and the control mutants. There, r15's sign-off set mutant 105 aside by
rule, and r16's counted it as a survivor::

    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    survivor 105 (control): .../eco2/src/rtl/acq_coherent_buffer.sv:175: '~access_forward' stuck at 1, in the logic of u_front.u_buffer.prefetch_read

The mutant, RTL and bench are the same in both runs. Sign-off's guide
(``signoff help function``, section "mutants") says that its set-aside
analysis (a RAM's pins while idle, reads that no output uses) may not
finish on a large design, and the mutant then stays a survivor. r15's
analysis finished and set it aside (``-j 11``). r16's did not, with the
sign-off at its default job count; r16's release bars did (below). The mutant makes the coherent buffer
read the macro even when the row is forwarded. The capture after that read
takes the forwarded word (``write_forward``), not the macro's output, so by
the RTL (``acq_coherent_buffer.sv`` of the copy, lines 150 to 200, read for
this record) the extra read reaches no output, and no test can catch it.
None was added. The bar (14 of 20) is met.

The hand-off views went to ``build/handoff_eco2``. Every view but the GDS
and the three SPEF files is byte-equal to r15's. The GDS equals r15's with
the dates of its 240 library and structure records left out (a scratch
script, not in the tree, which gives a different digest for release 1.1's
GDS). Each SPEF differs from r15's only in its ``*DATE`` line. The sizes in
bytes are r15's: GDS 163,719,610, LEF 80,185, netlist 17,696,843, LVS
netlist 32,014,071, SPEF 186,400,828 at each corner, SDC 221,648 and
222,086, eight timing models of 406,257 to 407,713, scan chains 910,966.

The own checks on ``build/flow/eco2_final/6_final.odb`` passed: placement
digest 60459dbc... (288,048 instances, r15's), four-state (3,814 cycles, 9
reports), scan through 32 chains of 17,283 flops, longest 546 (1,124
cycles), skew 52.6 ps at SS and 41.5 ps at FF, SLVT share 14.12%, and the
cone copy's stop on both bad inputs (``check-fail-eco2-cones: the cone copy
stopped on a register without a twin and on a wrong patch``).

The reports of this sign-off's timing, power, IR drop, parasitics and
crossing checks (74 files: ``.rpt``, ``.tsv``, ``.txt`` and logs) are
byte-equal to r15's with the build folder's path left out, so the
figures of the integration notes, which r15's reports gave, are r16's too.
The pictures that ``flow/scripts/layout_image.tcl`` and
``eco2_image.tcl`` drew of r16's final database (two threads, by hand,
outside make) are byte-equal to ``runs/layout_r15.png`` and
``runs/eco2_r15_area.png``, which therefore stand for r16.

Release bars and read-back
--------------------------

``signoff run signoff/uwb_acq_eco2.toml --release -j 7 --out
build/signoff_eco2_release``, in r16's clone after its sign-off had written
``runs/signoff.csv``, on cores 0 to 14 beside the end of r16's make and the
read-back, took 2,495 s and ended::

    SIGNOFF PASS uwb_acq_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

its record check passing (18 of 18 items) against the rows of
``runs/signoff.csv`` that the sign-off of record had left as committed. Its
report differs from r15's release bars in the same 12 kinds of entry as
above, the mutants the other way round: here mutant 105 was set aside by
rule (20 of 20 caught), and in r15's release bars it was a survivor (19 of
20), which r15's record did not say. The verdict on that mutant thus
changed from run to run on the same RTL and bench, in both directions.

``make eco2-read-handoff HANDOFF_RUN_NAME=r16``, after make had ended, read
every view back as stated (0 unannotated drivers, 0 unconstrained
endpoints in either mode) and ended ``HARNESS on r16: PASS, 3820 arcs
within -5 to +10 ps``, the model between 2.1 ps below and 2.0 ps above the
netlist, as on r15's views. Local CI (``.ci/run`` in a fresh clone of
e4bc59f, the first record of this run, with an empty HOME, on cores 8 to
14, beside the last minutes of the release bars) exited 0 in 1,343 s. The commits after 29c8cac change only
documents and run records.

What was not done
-----------------

- The set-aside analysis of control mutant 105 was not run again on its
  own to see whether it finishes with fewer jobs beside it.
- Release 1.1's release bars were not run again; r13 ran them on a final
  DEF byte-equal to r16's.
- The eco2 stage's stop on a cell that leads both to tail_last's D and
  elsewhere has still not been seen to fail on a bad input.
