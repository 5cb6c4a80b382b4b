Run r13: the run of record of release 1.1
=========================================

Run r13 is ``make signoff SIGNOFF_ARGS=--record`` (eight threads, the flow's
default) in a fresh clone of commit 704e994 with an empty ``build/`` (a link
to a folder under ``/var/cache``), started at 04:20 UTC on 2026-12-24 under
``taskset -c 0-14``. Commit 704e994 carries the incremental route stage of
release 1.1 (commit 9371a77) and an empty ``signoff/pending``. The clone was
not changed while make ran. Beside it ran, before its detailed route, the
end of candidate r12f's sign-off and own checks (cores 0 to 7), CI on cores 8
to 14 (``.ci/run`` at 704e994, 1,004 s, exit 0), r12f's pictures and the
read-back of r12f's views (cores 9 to 14); nothing ran beside its detailed
routes. The figures below are read from the clone's ``build/`` after the run
(``runs/eco1_trials.rst`` has the candidate r12f, which ran the same ECO
stages on run r12's build).

Release 1.0's part
------------------

=================  ========  ==========================================================
stage              time      result
=================  ========  ==========================================================
synthesis          251 s     database equal to r12's (SHA-256 7482b9cc...)
floorplan to scan  40 s      floorplan equal to r12's
global placement   1,654 s   equal to r12's (80000838...)
stitch, placement  133 s     equal to r12's (dd2262b7...)
tree               483 s     equal to r12's (ed1d0133...)
split              62 s      equal to r12's (11a78a6c...)
global route       2,627 s   report equal to r12's (SS setup -21.7 ps, TNS -7,346.4 ps;
                             hold +16.2 ps SS, +14.4 ps FF); the database differs from
                             r12's in 120 bytes (bb71a5f2... against 838501ca...)
detailed route     4,715 s   40.2 GB peak; markers 27,871, 2,348, 1,096, 23, 11, 11, 0
                             (r12's); extracted SS setup -9.7 ps, hold -10.3 ps SS
ECO                200 s     SS setup +13.5 ps, hold +6.8 ps SS, +5.7 ps FF
final              213 s     ``6_final.def`` byte-equal to r12's (10db771f...); the
                             database differs in bytes (7b505d21... against 41d53c93...)
=================  ========  ==========================================================

The global-route database is the first to differ from r12's. Its report,
log and router markers are r12's, and the final DEF, wires included, is
byte-equal to r12's, so the layout is the same; what differs in the
databases was not looked into (no DEF of the global-route databases was
written, to keep memory free for the detailed route).

Release 1.0's sign-off and own checks
-------------------------------------

``SIGNOFF PASS uwb_acq: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with r10's and r12's figures: setup
+13.5 ps at SS, hold +9.7, +11.3 and +5.7 ps at SS, TT and FF, skew 47.8
ps, 80.77 mW, IR drop 1.89%, 698,749 um and 1,231,785 vias, DRC 0. The own
checks passed: placement digest 923abda2... (287,755 instances, release
1.0's), four-state (3,814 cycles), scan through 32 chains of 17,273 flops
(1,112 cycles), utilization 52.68%, skew 52.5 ps at SS and 41.7 ps at FF,
SLVT 14.13%, the floorplan check, and each check on its bad input.

Release 1.1's ECO
-----------------

==============  ============================================================
eco1            125 s, 4.5 GB. First line: ``start placement digest
                923abda2... DIFFERS FROM release 1.0.1's (ea2fdb20...)``,
                since main rebuilds release 1.0's layout. 5 new registers,
                28 cells of their input cones, 46 start registers patched;
                115 cells added, 139 fillers taken out, 242 nets opened
                and routed globally (incremental global route)
eco1_route      1,873 s, 42.0 GB. 242 nets without wires, 3 more opened
                (``eco/route_open_nets.txt``), 180 tree rules off; router
                markers 716, 43, 17, 0; 0 antenna violations; all 180 tree
                nets given back their saved wires; 246 fillers placed
                (``ECO1_FILLER_``); after extraction setup +13.8 ps at SS,
                hold +9.6 ps at SS and +5.7 ps at FF
eco1_repair     nothing to mend (no Vt swap); the database goes on unchanged
eco1_final      181 s, 3.5 GB; ``6_final.def`` byte-equal to r12f's
==============  ============================================================

Slack on the touched paths (the stages' own tables, ps). Before, on the
51 D pins that the ECO patches or twins (setup at SS, hold at FF): worst
setup +214.6 (``field_report_every``), worst hold +12.9
(``report_delay[5]``). After, on the 66 D pins of the new and patched
registers and their twins (worst of SS and FF): worst setup +197.6
(``field_report_every``), worst hold +8.4 (``active_report_every``). The
block's worst paths lie elsewhere and are release 1.0's.

``SIGNOFF PASS uwb_acq_eco1: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. Its figures equal r12f's in every entry but the
RTL simulation time: setup +13.8 ps at SS, hold +9.6, +11.3 and +5.7 ps at
SS, TT and FF in both modes, skew 47.9 ps, 80.78 mW, IR drop 1.89%, 700,510
um and 1,234,185 vias, DRC 0; frozen 0 changes in ports, pins, pin order,
outline and placement; goals cells_added 115 (at most 125), cells_moved 0,
nets_rerouted 257 (at most 400).

The own checks on the ECO's database passed: placement digest 53a5c2c0...
(287,977 instances), four-state (3,814 cycles), scan through 32 chains of
17,278 flops, longest 542 (1,116 cycles), skew 52.6 ps at SS and 41.5 ps
at FF, SLVT 14.12%, and the cone copy's check on its bad input. ``make
signoff`` exited 0 after 17,600 s (4 h 53 min), with a 42.0 GB peak in the
ECO's route. The repair stage ran again, with the same result, at each later
make call of the hand-off and checks (the date fault that commit d16df4d
mends on main).

Release bars and read-back
--------------------------

``signoff run signoff/uwb_acq_eco1.toml --release -j 7 --out
build/signoff_eco1_release``, in r13's clone after its sign-off had written
``runs/signoff.csv``, on cores 8 to 14 beside the end of r13's make, took
1,751 s and ended::

    SIGNOFF PASS uwb_acq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make eco1-read-handoff HANDOFF_RUN_NAME=r13`` then read r13's hand-off
views of release 1.1 in release 1.0.1's harness: every view read as stated
(0 unannotated drivers, 0 unconstrained endpoints), and it ended
``HARNESS on r13: PASS, 3820 arcs within -5 to +10 ps`` with exit 0.
