Run r10: main's flow, with the split stage, from an empty build
===============================================================

Run r10 was one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ecdb1f1, with an empty ``build/``, eight threads on cores 0 to 7. It
is the first full build of the flow with the split stage (commit e2ae434,
``runs/repeatable_build.rst``). The ECO trials of release 1.1 ran beside it
on cores 7 to 14 (``runs/eco1_trials.rst``). It exited 0 after 9,653 s
(2 h 41 min), with a 40.3 GB peak in detailed route.

Result
------

::

   SIGNOFF PASS uwb_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   placement digest 923abda220a2a0863892c29c5e9550afe117fa6f2ba3e9fbd9b5fad15afa14d6 (287755 instances, 520 pin shapes)
   SCAN PASS: 32 chains, 17273 flops, longest 540, 1112 cycles shifted
   PASS clock skew at slow 52.5 ps, at most 80.0 ps
   PASS clock skew at fast 41.7 ps, at most 80.0 ps
   PASS SLVT share 14.13%, at most 32.0%

Every own check passed, as did the floorplan check and each check on its bad
input. The placement digest is release 1.0's (run r8), not release 1.0.1's,
and r10's final DEF, wires included, is byte-equal to r8's (``cmp`` of the
two ``6_final.def``). So main's flow rebuilt release 1.0's layout. Its
sign-off figures are r8's:

==============================  ==========================  ==========================
Figure                          r10                         r9 (release 1.0.1)
==============================  ==========================  ==========================
setup, func SS                  +13.5 ps                    +11.1 ps
hold SS, TT, FF                 +9.7, +11.3, +5.7 ps        +9.5, +11.2, +5.1 ps
clock skew (sign-off)           47.8 ps                     47.3 ps
power                           80.8 mW                     80.8 mW
IR drop                         1.89%                       1.89%
wire, vias                      698,749 um, 1,231,785       698,739 um, 1,231,357
==============================  ==========================  ==========================

Release 1.0.1 (r9) has r7's layout and release 1.0 (r8) its own; the two
differ in the tree stage's mirroring of six cells (``runs/repeatable_build.rst``).
With the split stage the flow gave r8's, and its router's first pass (4,269
markers at 30%) differed from r9's (4,197) from the first report on. Whether
this flow gives the same layout every time is shown by one build only; a
second full build is still owed.

Stamps broken and mended during the run
---------------------------------------

A first ``make eco1-signoff`` of release 1.1 on r10's build, started while
r10's sign-off ran, set ``STAMP_TEXT`` as a target-specific variable on the
eco1 stage's stamp. Make passes such a variable to the target's
prerequisites, so the stamps of the stitch and place stages were written
with it, and the two stages started again. It was stopped within a minute,
after the stitch stage had run and the place stage had removed its
database. The digest became a stamped file (commit 47a27d9), and ``make
place`` ran the two stages again at eight threads. The tree stage's stamp,
which hashes the place stage's database, then came out equal to the stored
one (357bbe73...), so the new placed database is byte-equal to the one that
r10's later stages were built from. r10's own sign-off read only the final
database and ended as above.
