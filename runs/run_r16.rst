Run r16: release 1.2's make signoff from an empty build, first call
=================================================================

Run r16 is ``make signoff SIGNOFF_ARGS=--record`` (eight threads, the
flow's default) in a fresh clone of commit 29c8cac at ``/work/r16`` with an
empty ``build/`` (a link to a folder under ``/var/cache``), started at
10:36 UTC on 2026-12-25 under ``taskset -c 0-14``, to be release 1.2's run
of record. Commit 29c8cac has the flow and sign-off configuration of
cd13e1f (release 1.2 as laid out by r15) and an empty ``signoff/pending``;
the commits after it change only documents and run records. The clone was
not changed while make ran. Beside it ran only two runs of the model
harness on r15's views (cores 9 to 12, the first minutes of synthesis) and
``signoff run --only lock,design`` on the main clone.

On this machine every stage takes 1.4 to 1.9 times as long as in r13, as
in r14. From r16's release 1.0 stages, r14's release 1.1 stages and r15's
release 1.2 stages and sign-off, the whole call needs about ten and a half
hours, more than a session.
This record holds the first call, which the session's stop ended; make's
stamps hash the content of each stage's inputs, so a second call of the
same command in the same clone at the same commit goes on from the last
stage that ended, and runs every level's sign-off and own checks again.

Release 1.0's part
------------------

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

Release 1.0's sign-off
----------------------

``signoff run signoff/uwb_acq.toml --out build/signoff_full --record`` took
1,854 s and ended::

    SIGNOFF PASS uwb_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with r13's figures: setup +13.5 ps at SS, hold +5.7 ps at FF, power
80.77 mW, 698,749 um of wire, 119,999 synthesized cells. ``--record``
wrote the 16 figures of ``uwb_acq`` into the clone's ``runs/signoff.csv``,
which stayed byte-equal to the committed file, since r13 wrote the same.

Where the first call ended
--------------------------

After the sign-off, make wrote release 1.0's hand-off views into
``build/handoff``; at 16:06 UTC it was writing the shift-mode timing
models. The session's stop then ended the call, before release 1.0's own
checks and before any stage of releases 1.1 and 1.2. Nothing of this call
is a result of release 1.2 yet: its run of record is the call of the same
command, in the same clone at the same commit, that ends with SIGNOFF PASS
at every level and every own check passing.

Not done in this call: release 1.0's hand-off views and own checks, the
copies' syntheses, every ECO stage, and the sign-offs of releases 1.1 and
1.2.
