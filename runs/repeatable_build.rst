Repeatable build
================

Release 1.0 did not rebuild to its own layout. Runs r7 and r8, and a plain
``make signoff`` of commit 6360bbc on fifteen cores, were byte-equal through
placement and parted in the tree stage, each at eight threads. The three tree
logs are equal line for line but for one:

.. code-block:: text

   r7:             [INFO DPL-0022] HPWL after           592370.9 u
   r8:             [INFO DPL-0022] HPWL after           592371.3 u
   release check:  [INFO DPL-0022] HPWL after           592370.6 u

That line is the report of ``optimize_mirroring``, the last placement step of
the tree stage. Every figure before it (the tree, the latency balance, both
repairs, the legalization's HPWL of 602,185.5 um) is the same in all three.

Cause
-----

The tree stage was run again on r8's placed database (byte-equal in r7, r8
and the release check) with eight threads on three core sets, in the
session ``x3`` of 2026-12-23. The logs again differ only in the mirroring
line, and the databases differ from each other and from r7's and r8's:

==========  ==========  =========  ===========  ===================
tree stage  cores       mirrored   HPWL after   database (SHA-256)
==========  ==========  =========  ===========  ===================
r7          8           41,440     592,370.9    3863f158247e...
r8          7           41,440     592,371.3    350ee8d60e5a...
x3 c8       0 to 7      41,437     592,370.0    fd61b11bd662...
x3 c4       8 to 11     41,442     592,371.6    23e77ec57c17...
x3 c2       12 and 13   41,437     592,370.3    15431aa8aea5...
==========  ==========  =========  ===========  ===================

The placement digests (``scripts/placement_digest.tcl``) of r7's and r8's
tree databases differ in six cells, all in their orientation: one XOR2 and
five hold buffers flipped one way in r7 and the other in r8.

The stage was then stopped just before ``optimize_mirroring`` and the
database saved. The mirroring alone, run on that database in a fresh
session, gave one result in seven runs: at eight threads on cores 0 to 7
(twice), on cores 12 and 13, at one thread on core 0 and on core 5, and
twice more with the stage's libraries and constraints loaded first (at eight
threads on cores 0 to 7 and on 12 and 13). Each mirrored 41,443 cells to
592,372.2 um, and the seven databases are byte-equal. The step's choices
therefore depend on the state that the session built before it, not on the
thread or core count as such. The tree stage's session has run the tree
builder, four legalizations and two multi-threaded repairs by then, and the
place stage's session less. Why the step reads that state is not known
here, since the tool's source is not on this machine.

Fix
---

``optimize_mirroring`` moves to the start of the next stage, right after
the database is read: the tree stage's mirroring to the global-route stage
and the place stage's to the tree stage. The place stage's mirroring was
repeatable in every build so far, but it is moved too, so that no stage
mirrors after other work in its own session.

Two builds
----------

Commit 0019162 carries the mirroring fix. It was built twice from an empty
``build/`` in two fresh clones started together at 03:56 on 2026-12-23, both
at eight threads: r9, ``make signoff`` on cores 0 to 7 (the run of record of
release 1.0.1, ``runs/run_r9.rst``), and r9b, ``make global-route`` on cores
11 to 14. Their databases are byte-equal through the tree stage and part in
global route:

=================  ============  ============
stage              r9 (8 cores)  r9b (4 cores)
=================  ============  ============
synthesis          7482b9ccfb5e  same
floorplan          be888b31be3e  same
macros             22870ce8768b  same
pins               b91ea0aaad32  same
grid               a2a6ba51396f  same
scan               e868f8542b64  same
global placement   80000838ce53  same
stitch             ca4444441a17  same
placement          dd2262b7b512  same
tree               ed1d013361db  same
global route       97633edc195a  85f936aa5fff
=================  ============  ============

The first ten equal those of r7 and r8 through the stitch, and differ after
it only by the moved mirroring. The two global-route logs are equal but for
run times, and so are their reports (SS setup -21.7 ps, TNS -7,346.4 ps, as
in r8). Their placement digests are equal, and so are their DEFs and their
global-route guides. They differ in the router's pin access, which the
stage runs at eight threads after the net split: one inverter,
``_186688_`` (INVx1, in lane 13's accumulator), has its preferred access
points on M1 at y = 81 nm of the cell in r9 and at y = 45 nm in r9b, on both
pins.

``pin_access`` alone was then run on the database saved just before it
(session ``x4``, 2026-12-23), each time in a fresh session at eight threads:
on cores 8 to 11, on cores 12 to 14 and on cores 12 and 13. All three chose
r9's pattern, and the first two saved byte-equal databases. As with the
mirroring, the step gives one result in a fresh session and can give
another after other work in its session; three fresh runs cannot rule out a
rare race between its threads.

The fix on main splits the global-route stage in two: a split stage
(mirroring, then the net split) and the global-route stage, which now runs
``pin_access`` first after reading the database. Both were run on r9's tree
database at eight threads, on cores 8 to 11 and on cores 12 to 14 (session
``x6``): the two split databases are byte-equal (11a78a6cb4c8...; 119 nets
split, as in r9), and so are the two databases saved right after the
global-route stage's ``pin_access`` (f08de5931c1c..., the same as the ``x4``
runs), with r9's pattern on ``_186688_``. The rest of the global-route stage
was not run on them. The fix is not in r9, whose layout stays release
1.0.1's, and no full build has yet run it.

Detailed route on another core count
------------------------------------

r9's global-route database was routed again by the route stage of the same
commit at eight threads on cores 0 to 14 (session ``x5``, 2026-12-23, 07:25
to 08:28, 3,791 s, 40.6 GB), where r9 routed it on cores 0 to 7. The router
ran its own pin access again at the start of its session. The marker counts
were r9's in every iteration (27,767, 2,265, 1,118, 22, 9, 9, 0), the
stage's report equals r9's, and the routed database is byte-equal to r9's
(SHA-256 e2e1ebbd8587...). So the detailed route repeats across core counts
from an equal input at eight threads.

r9's routed database also gives, through ``write_def`` with every wire, a
DEF byte-equal to that of r7's routed database, although the two database
files differ, and the final placement digests of r7 and r9 are equal. r9 has
rebuilt r7's layout.

Where this leaves the build
---------------------------

At commit 0019162 (release 1.0.1) the stages repeat through the tree stage
(r9, r9b) and the detailed route repeats on an equal input (``x5``); the
global-route stage can part on one cell's pin access (r9b). On main the
split stage moves that pin access into a fresh session, where it repeated
on every core count tried, but two full builds of main from an empty
``build/`` have not been made, so byte-equal databases through detailed
route from two empty builds are still not shown.

Run r10 (commit ecdb1f1, ``runs/run_r10.rst``) was the first full build of
main from an empty ``build/``. Its final DEF, wires included, is byte-equal
to release 1.0's (r8), and its placement digest is r8's (923abda2...), not
release 1.0.1's. During r10 its stitch and place stages were run again by
mistake, at eight threads on other cores, and the new placed database
hashed to the stamp that the tree stage had stored, so those two stages
repeated too. A second full build of main is still owed to show that the
whole build repeats.

Run r11 (commit a5038dd, ``runs/eco1_trials.rst``) was a second full build
from an empty ``build/`` in a fresh clone. Its synthesized netlist, placed
database and tree database are byte-equal to r10's, its global-route report
is equal to r10's (the database differs in 100 bytes, not traced), and its
detailed route had r10's 27,871 markers after the first pass. The kernel's
out-of-memory killer stopped it there, 41 minutes into the detailed route,
so the second build is still owed from the detailed route on.

Run r12 (commit 07e4da3, session of 2026-12-23 to 24) was the next full
build from an empty ``build/`` in a fresh clone, at eight threads on cores 0
to 14 (``make signoff SIGNOFF_ARGS=--record``). Every database through the
tree stage has r9's SHA-256 in the table above (synthesis 7482b9ccfb5e to
tree ed1d013361db), and the split database is the ``x6`` runs'
(11a78a6cb4c8). Its global-route report reads SS setup -51.9 ps (TNS
-13,295.0), FF hold -1.0 ps. Its detailed route had r10's markers in every
pass (27,871, 2,348, 1,096, 23, 11, 11, 0; 4,207 s, 40.7 GB), its report
after extraction r10's figures (SS setup -9.7 ps, TNS -14.7, hold -10.3),
and its final placement digest, read by the ``eco1`` stage's first line,
is release 1.0's, 923abda2... (final DEF SHA-256 10db771fd66c...).

A watcher script written in this session to stop the build when the ECO's
part began matched the text of the sign-off recipe itself, and stopped the
make two minutes into release 1.0's sign-off (23:37). The recipe's own
commands were then run by hand on the same build (``signoff run
signoff/uwb_acq.toml --out build/signoff_full --record``), which ended::

   SIGNOFF PASS uwb_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with r10's figures: setup +13.5 ps at SS, hold +9.7, +11.3 and +5.7 ps at
SS, TT and FF, 80.77 mW, IR drop 1.89%, DRC 0. The hand-off, the digest
target and the own checks of that recipe were stopped to give the machine
to trial t13 (``runs/eco1_trials.rst``) and were not run on r12. So main's
build has now repeated release 1.0's layout twice from an empty ``build/``
(r10, r12) through sign-off, the second time with its sign-off started by
hand; r12 is not a run of record.

ECO stage lookups
-----------------

The ECO stage's path swaps took a cell or pin by its full name as a pattern
(``get_cells``, ``get_pins``), where a name's brackets could read as a
character class. They now look each name up exactly (``sta::find_instance``,
``sta::find_pin``) and stop on a name that is not found. The stage was run on
r8's routed database with the stage of commit 6360bbc and with the changed
one, both at eight threads: each made the same 30 swaps (16 clock-tree cells
back to LVT, 3 for setup, 11 for hold), wrote the same report, and saved a
database byte-equal to r8's ECO database (SHA-256 9f04047482a0...).
