Release 1.1 ECO: trials
=======================

The layout ECO of release 1.1 was first tried on run r9's final database
(release 1.0.1), with the patched copy synthesized by release 1.0's flow.
The stages ran by hand with ``flow/run_stage.sh`` on cores 9 to 14, beside
run r10 on cores 0 to 7. Then ``make eco1-signoff SIGNOFF_ARGS=--record``
ran on r10's build (release 1.0's layout, ``runs/run_r10.rst``) at main's
commits of the day, each time from the stage that had changed. None of
these is a run of record; release 1.1's is run r13 (``runs/run_r13.rst``).

The patch
---------

The ``eco1`` stage reported that its start matched release 1.0.1's
placement (digest ea2fdb20..., 287,755 instances). The cone copy found the
five new registers and copied 28 cells of their input cones from the copy's
synthesis; it listed 46 registers of release 1.0 whose next state reads a
new register, exactly the decision registers that the stage patches. The
stage added 115 cells and opened 242 nets for routing:

==========================================  =====
Cells added                                 Count
==========================================  =====
new scan flops                              5
gates of their input cones                  28
decision muxes (OR2, AND2, AO22)            46
inverters for the largest cell's Q          28
strongest_found, its complement, buffers    8
==========================================  =====

The placement took out 171 fillers in the first version, where a cell
could fill a run of fillers exactly, and 139 once each new cell kept a free
site on either side where the run allowed it. check_placement found no
violation after either.

Whole-die reroute
-----------------

``detailed_route`` on the patched database (six threads) read every guide
and ran track assignment on 577,602 vertical and 409,987 horizontal wires,
as many as the first route of the die. Its memory reached 34 GB at 20% of
its first pass, 5 min 52 s in, with run r10 about to start its own detailed
route. It was stopped there, since the two could not share the machine's
48 GB, and it would have taken about as long as the first route. This
agrees with ``runs/eco_reroute.rst``.

Route with every other net held
-------------------------------

The ``eco1_route`` stage holds every routed net outside the ECO's list as a
special net with its shapes as special wires (2,152,824 shapes on 128,945
nets, 14 s), routes the opened nets in a scratch session from that DEF, and
splices their DEF entries back. The scratch route of the 242 nets took
11 min at six threads with a 10 GB peak, most of it in pin access of every
cell:

=====  =========  ================  =======================================
Round  Nets open  Markers per pass  Left
=====  =========  ================  =======================================
1      242        543, 95, 53, 6,   two shorts on M2, each between an opened
                  5, 5, 2 ...       net and a held one
2      244        525, 67, 32, 7,   three shorts on M2 between opened nets,
                  6, 6, 3 ...       at the same places
=====  =========  ================  =======================================

Both rounds ended at the same spots: over the new ``shadow_strongest`` flop,
between ``_000708_`` (the twin's QN, now also the new flop's scan input)
and ``shadow_report_every``, and beside the AO22 of ``report_statistic[2]``
in the detector. The new flop filled a run of fillers exactly, between the
twin in the row below and two AND2 cells in the row above. That the wires
over those sites left no track for its pins' access is the likely cause,
not a traced one. Two changes followed: each
new cell keeps a free site on either side where the filler run allows, and
a marker that stays opens every net with a shape within a window around it
(1, 2.5 and 5 um in rounds 2, 3 and 4) instead of only the two nets that it
names.

Wider windows
-------------

The windows made things worse. With the new placement the first round left
fewer markers, but every later round left more, and each took longer and
more memory, since it routed more nets among more held wires:

==========  =====  =========  =======  ========  ======
Database    Round  Nets open  Markers  Time      Memory
==========  =====  =========  =======  ========  ======
r9          1      242        1        522 s     10.5 GB
r9          2      303        7        924 s     15.5 GB
r9          3      809        51       2,157 s   19.8 GB
r10         1      242        2        708 s     11.0 GB
r10         2      330        12       1,068 s   12.5 GB
r10         3      1,040      111      1,848 s   22.0 GB
==========  =====  =========  =======  ========  ======

The fourth rounds of both ran at once and filled the machine's memory; both
were stopped. Every marker of the first rounds is a short on M2 within a few
um of a new cell, between an opened net and a held one. The rounds were
taken out (commit 2dd3687). The stage now routes once and reports its
markers, and sign-off's routing and DRC checks judge the spliced wires,
since a held shape is the wire's path shape, which need not be exactly what
the router would see of the same wire in a full route. Whether these shorts
are real was not known at that point.

Candidate on r10's build
------------------------

The eco1 stage reported that its start differs from release 1.0.1's digest;
its placement is release 1.0's (923abda2...). It added the same 115 cells,
took out 139 fillers and opened 242 nets (114 s, 4.5 GB). Each sign-off
run below is ``signoff run signoff/uwb_acq_eco1.toml`` into
``build/signoff_eco1``:

=======  ==============================  =========================================
Commit   Change                          Sign-off of the ECO
=======  ==============================  =========================================
2dd3687  one route round, 242 nets;      grid failed, 722 supply pins of the new
         2 router markers                cells and fillers on no net (the database
                                         read back from DEF has no connection
                                         rules); stopped after LVS
6c33f41  supply rules given again        grid passed; frozen failed only because
                                         its FILLER_* exception matched no change;
                                         LVS found 4 shorts, two of them the
                                         router's markers and two that it could
                                         not see: held wires of the start over
                                         the new shadow_strongest and
                                         field_strongest flops
59131b9  nets with M1, V1 or M2 shapes   13 router markers; frozen passed with no
         over a new cell opened too      exception; LVS still 4 shorts (below)
         (341 nets)
=======  ==============================  =========================================

With the last version every check up to LVS passed, equivalence with the
copy's synthesis included: placement, size, grid, structure, design, bench,
macros, coverage, equiv, parasitics, electrical, slack (36 items, both
modes), corners, crossings and frozen. LVS found::

   4 shorts: _000708_ to eco1_202767_Y to u_front.u_contexts.shadow_report_every,
   _003873_ to the inside of u_front.u_buffer.field_strongest$_DFF_P_,
   _047903_ to scan_en_tree_net13018, _001126_ to _047882_ to eco1_strongest_found_n_0

The scratch router reported the same places among its 13 markers, with
both nets of each short open, and ``_003873_`` against the new flop's own
obstruction. So the shorts most likely come from where the new cells sit, not
from held wires: the new flops and the OA211 of ``shadow_strongest``'s cone
sit where the start's wires reached the pins of their neighbours, and the
router finds no other access for those pins. This was read from the marker
report and not traced further. The routing check found what the scratch router had
not: 47 corner-spacing violations on M2 to M4, between a wire that the
ECO routed and a held one in the cases read, beside the 7 shorts on M2, and the DRC deck found
two of them as M3.S.6 (corner-to-corner spacing of 20 nm). The router
checks a held wire as a special net's, which it seems to exempt from
corner spacing, so the held-wire route is not clean by construction. A
further trial on r9's database with three free sites on each side of every
new cell (where the filler run allowed) opened 355 nets and left the same
13 markers, so more room beside the new cells alone does not mend it.

The flow's timing after the route, on its
own extraction, is setup +14.2 ps at SS and hold +9.7 ps at SS and +5.7 ps
at FF, with the clock spread at 52.6 ps at SS; the touched pins' worst hold
is +7.0 ps (``tail_strongest``'s D). The eco1_route stage took 773 s with a
15.9 GB peak.

After the sign-off, ``make eco1-signoff`` wrote release 1.1's hand-off views
into ``build/handoff_eco1`` and ran the own checks on the ECO's database;
all passed::

   placement digest ec7703b09674bc3196f0bc457d2ed6a8645164332d1ced52a5920984f107063d (287977 instances, 520 pin shapes)
   FOURSTATE PASS: 3814 cycles of tests/cases/small, 9 reports, no unknown control output
   SCAN PASS: 32 chains, 17278 flops, longest 542, 1116 cycles shifted
   PASS clock skew at slow 52.6 ps, at most 80.0 ps
   PASS clock skew at fast 41.8 ps, at most 80.0 ps
   PASS SLVT share 14.12%, at most 32.0%
   check-fail-eco1-cones: the cone copy stopped on a new register without a twin

The five new flops each lengthen their chain by one (17,273 to 17,278 flops,
the longest chain 540 to 542). Sign-off's own figures of the ECO: setup
+14.2 ps at SS, hold +5.7 ps at FF, skew 47.9 ps, 80.8 mW, IR drop 1.89%,
700,558 um of wire and 1,235,136 vias; 115 cells added, none removed,
resized or moved, 256 nets rerouted. The make ended with exit 2 after
2,936 s, because the sign-off failed. The hand-off views were not read back
in release 1.0.1's harness, since they describe a layout that fails LVS.
``runs/eco1_r10_area.png`` shows the layout beside the new
``shadow_strongest`` flop, where one of the shorts lies.

The issue's route with the machine to itself (t11)
-------------------------------------------------

Trial t11 ran ``detailed_route`` over the whole die on r10's ``eco1``
database with a version of the ``eco1_route`` stage that was not committed
(eight threads on cores 0 to 7, nothing else running), keeping every wire
that the ECO had not opened: the incremental global route of the ``eco1`` stage, then the router
in a session of its own, as ``signoff help closing`` gives for an ECO on a
routed block. An attempt that stopped with DRT-1231 took that pin's net's
wire out and started again in a new session from the ECO's database.

=======  ============================================  ==========  =======
Attempt  Router                                        Time        Memory
=======  ============================================  ==========  =======
1        DRT-1231 at 80% of pass 0, on lane 12's       1,229 s     40.2 GB
         ``accumulator[268]`` SI (net ``_011700_``),
         a pin far from the ECO that it had not
         touched; 889 markers by then
2        pass 0: 1,205 markers (16 min 26 s); pass 1:  stopped at  40.8 GB
         551 (17 min 13 s); DRT-1231 at 60% of pass    about 40
         2 on the detector's ``drained_q[14]`` D, again min
         a pin that the ECO had not touched
=======  ============================================  ==========  =======

Each pass reworked the whole die at the pace of a pass of the first route
(the route stage of r10: 27,871 markers after pass 0, 2,348 after pass 1),
but the markers fell by half a pass where the first route's fell by nine
tenths. With a third start due and each pass near 17 minutes, the trial was
stopped. The router has no incremental mode on this block: kept wires only
give it a start, it reroutes every worker's nets, and it loses the access
points of pins that the change does not reach.

Every signal wire taken out (t12)
---------------------------------

Trial t12 ran the ``eco1_route`` stage of a5038dd on the same database
(started a minute before that commit, which then renamed the stage's SPEF
file and added a comment) (eight threads on cores 0 to 7; run r11's synthesis, placement,
tree and global route ran beside it on the other cores). It took out the
wires of all 128,945 signal nets, kept the guides, and ran the route
stage's call of the router:

==============================  ==========================================
router markers by pass          27,759; 2,333; 1,115; 19; 4; 4; 0
the route stage of r10          27,871; 2,348; 1,096; 23; 11; 11; 0
stage time and memory           4,139 s, 43.2 GB
after extraction (flow)         setup +10.5 ps at SS; hold +10.2 at SS and
                                +4.9 at FF; clock spread 55.7 ps at SS
==============================  ==========================================

The first pass found nearly as many markers as the first route of the die,
and every later pass followed that route's, to none in seven passes. The
``eco1_repair`` stage (release 1.0's ECO script, run by hand on t12's
database) then made one cell of a hold path a slower Vt, which took hold at
FF to +5.1 ps (166 s, 4.2 GB), and ``eco1_final`` wrote the views (180 s).
``signoff run --only frozen,goals`` on the result, with a copy of the
release 1.1 configuration that names t12's database, passed the frozen
table (five of five items) and gave::

   cells_added 115, cells_removed 0, cells_resized 1, cells_moved 0, nets_rerouted 46195

Sign-off counts 46,195 nets rerouted, of the 128,945 whose wires the stage
took out; the router, with the same guides at the same thread count, laid
most of the others out again as the start had them. The goal of at most 400
rerouted nets, set from r10e's held-wire route, fails by two orders of
magnitude. The router cannot keep the other wires (t11),
and a route that holds them is not clean (r10e), so this is the router's
limit, not the ECO's size.

A full ``signoff run`` of the same copy of the configuration (six jobs on
cores 9 to 14, 2,105 s) then ended ``SIGNOFF FAIL t12_goals: 28 passed;
failed: goals, record``. The record check failed because the copy's name
has no row in ``runs/signoff.csv``; goals failed only on nets_rerouted.
Every other check passed, among them:

============  =============================================================
routing       6 of 6 items, no router marker
drc           3 of 3 items, 0 violations
lvs           7 of 7 items
equiv, rtl    passed, against the copy's synthesis and RTL
gatesim       24 of 24 items
slack         36 of 36 items: setup +10.5 ps at SS, hold +5.1 at FF, +10.2
              at SS, +12.2 at TT, in both modes
frozen        5 of 5 items (ports, pins, pin_order, outline, placement)
figures       skew 51.1 ps, 80.8 mW, IR drop 1.89%, 700,530 um of wire and
              1,233,864 vias
============  =============================================================

The run of record that was stopped (r11)
---------------------------------------

Run r11 was started at a5038dd as release 1.1's run of record: one ``make
signoff SIGNOFF_ARGS=--record`` from an empty build in a fresh clone, on
cores 0 to 14, beside trial t12. Its synthesis, placement and tree came out
byte-equal to r10's (``1_synth.v``, ``3_3_place.odb``, ``4_cts.odb``), and
its global-route report was equal to r10's, though the database differs
from r10's in 100 bytes (not traced). Its detailed route found the same
27,871 markers after pass 0 as r10's. When t12's repair, final and
sign-off stages ran beside it, the machine ran out of memory, and the
kernel killed the router (39.9 GB resident) 41 minutes in; make stopped
with exit 2 after 6,703 s. A second full run could not finish within the
session, so there is no run of record of release 1.1.

Candidate on r10's build through make (r10f)
--------------------------------------------

``make eco1-signoff SIGNOFF_ARGS=--record`` at 31f750c on r10's build, on
cores 0 to 14 with the flow at eight threads, ran the ECO's stages from
``eco1_route`` on, since the ``eco1`` stage and the copy's synthesis kept
their stamps. It repeated t12:

==============  ============================================================
eco1_route      4,542 s, 43.4 GB; markers by pass 27,759, 2,333, 1,115, 19,
                4, 4, 0
eco1_repair     167 s, 4.2 GB; one Vt swap for hold, hold at FF +4.9 to
                +5.1 ps
eco1_final      185 s, 3.5 GB
sign-off        ``SIGNOFF OPEN uwb_acq_eco1 (not signed off): 28 passed;
                open: goals``; nets_rerouted 46,195 (at most 400) is the
                open item, listed in ``signoff/pending``
figures         setup +10.5 ps at SS, hold +5.1 at FF, +10.2 at SS, +12.2
                at TT; skew 51.1 ps; 80.8 mW; IR drop 1.89%; DRC 0; 115
                cells added, 1 resized, none moved or removed
==============  ============================================================

The make then wrote the hand-off views into ``build/handoff_eco1`` and ran
the own checks on the ECO's database, all of which passed, and ended with
exit 0 after 7,187 s::

   placement digest 2cc2a951343a809aaf1a2720584f79fdcaec7ddbff638f2597b191cf4d011010 (287977 instances, 520 pin shapes)
   FOURSTATE PASS: 3814 cycles of tests/cases/small, 9 reports, no unknown control output
   SCAN PASS: 32 chains, 17278 flops, longest 542, 1116 cycles shifted
   PASS clock skew at slow 55.7 ps, at most 80.0 ps
   PASS clock skew at fast 42.7 ps, at most 80.0 ps
   PASS SLVT share 14.12%, at most 32.0%
   check-fail-eco1-cones: the cone copy stopped on a new register without a twin

The read-back of these views in release 1.0.1's harness (``make
eco1-read-handoff HANDOFF_RUN_NAME=r10f``, 8 cores) read the SPEF and SDC
with no unannotated driver and no unconstrained endpoint, and ended
``HARNESS on r10f: PASS, 3820 arcs within -5 to +10 ps`` with exit 0. ``runs/eco1_r10f_area.png`` shows r10f's layout beside the new
``shadow_strongest`` flop and ``runs/layout_r10f.png`` the whole block.


Incremental route with the tree's rules off (t13)
-------------------------------------------------

``signoff help closing`` (as read on 2026-12-23, signoff 1.6d) gives the
cure for DRT-1231 on a routed block: destroy the wires of the nets that
stopped the router and run it again. Trial t13 followed it on run r12's
build (``runs/repeatable_build.rst``; release 1.0's layout, digest
923abda2..., the same design as r10's), with the ``eco1`` stage of 07e4da3
run by hand on r12's final database (120.6 s, 4.5 GB; 115 cells added,
139 fillers taken out, 242 nets opened, the same figures as on r10's build).
Each attempt ran the trial script ``runs/t13/t13_route.tcl`` in a fresh
session from that database, with the route stage's call of the router at
eight threads on cores 0 to 7, keeping every wire that the ``eco1`` stage
had not opened. The trial's scripts are committed in ``runs/t13`` as they
ran, with their paths on this machine; none is part of the flow.

First, the access points. ``runs/t13/t13_access.tcl`` wrote the preferred
access point of every connected signal pin as the database held it, then
ran ``pin_access`` and wrote them again (415 s, 3.0 GB). Of 456,458 pins,
only the 416 pins of the 115 new cells differ (they had none); every other
pin, those of t11's two DRT-1231 stops among them, kept its access point.
So the stops are not a change of access points.

=======  ===============================  ====================================  ==========  =======
Attempt  Nets opened beyond the ECO's     Router                                Time        Memory
=======  ===============================  ====================================  ==========  =======
a1       t11's two: ``_011700_``,         markers 1,205, then 546; DRT-1231 at  2,615 s     43.2 GB
         ``_018539_``                     90% of pass 2 on lane 4's
                                          ``result[82]`` SE
                                          (``scan_en_tree_net12599``)
a2       a1's and ``scan_en_tree_net``    stopped by hand after two minutes,    n/a         n/a
         ``12599``                        for a3
a3       as a2, and the tree's            markers 716, 43, 17, 0 (21 min);      1,782 s     42.0 GB
         non-default rules taken off      no DRT-1231; 0 antenna violations
         for the route
=======  ===============================  ====================================  ==========  =======

What a1's markers were. After a1's pass 1, 452 of its 546 markers had VDD
or VSS on one side, 319 of them a clock root net on the other
(``clknet_0_*``), spread over the whole die on M1 and M2 (Metal Spacing,
508 of 546). The 180 root nets of the tree carry the tree builder's
non-default rules (``CTS_NDR_*``, double spacing). The first route left
them clean (release 1.0's sign-off passes routing and DRC), but the router,
reading them back, measures their wires against the rails at the rule's
spacing and reworks them. With the rules taken off the nets for the route
(a3), pass 0 had 716 markers instead of 1,205, none of them M1 spacing,
took 10 minutes instead of 17, and the route closed in four passes.

a3 after extraction: setup +13.7 ps at SS, hold +9.6 ps at SS and +5.7
ps at FF (r10f, the whole-die route after its Vt swap: +10.5, +10.2 and
+5.1). Against release 1.0's final DEF, 258 nets have other geometry: the
242 that the ECO opened (115 of them new), the three opened for DRT-1231,
and 13 that the router moved. 179 more differ only in that their segments
now read TAPER: the router wrote the wires of the rule-less nets back as
default-rule wires, with the same coordinates. A copy of the sign-off
configuration naming a3's database (``--only frozen,goals``) passed frozen
and failed the goal: ``nets_rerouted: 435 (at most 400)``, since it counts
those 179.

a4 kept a copy of each tree net's wire before the route and, where the
DEF text of the net was equal before and after the route (both written with
the rules off), put the saved wire back and the rule on again; nets that
the router moved keep their new wire.

It repeated a3's route pass for pass (716, 43, 17, 0; 1,722 s, 42.0 GB;
the same slack), but gave back only 2 of the 180 saved wires, and the
copy of the sign-off configuration again counted ``nets_rerouted: 435 (at
most 400)``, with frozen passed. The comparison was too strict: the wires
as the database held them carry each segment's rule (``TAPERRULE
CTS_NDR_76`` in the DEF) even with the net's rule off, and the router's do
not. With those tags taken out of both (``runs/t13/def_equal.py`` as now
committed), a4's DEF files before and after the route give equal routing
for all 180 tree nets; read with the earlier, stricter comparison they
differed in 178. So the router moved no tree wire, and with the saved wires
given back the count would be that of the nets with other geometry, about
258; no route has been run with the corrected comparison, so that count is
not measured. ``runs/eco1_t13a4_area.png`` shows a4's routed layout
beside the new ``shadow_strongest`` flop (``flow/scripts/eco1_image.tcl``
on a4's database, without supplies and fillers).

The stage through make on r12's build (r12f)
--------------------------------------------

Commit 9371a77 made t13's method the ``eco1_route`` stage
(``flow/scripts/eco1_route.tcl``): the three DRT-1231 nets are opened from
``eco/route_open_nets.txt``, the tree's rules are off for the route, and
each tree net's saved wire goes back where ``flow/scripts/def_routing.py``
finds its routing unchanged with the rule tags taken out. ``make
eco1-signoff`` at 9371a77, in r12's clone with r12's build, on cores 0 to 7
with the flow at eight threads, ran the copy's synthesis, the ``eco1``
stage (129 s, 4.5 GB; its database byte-equal to t13's, SHA-256
653616dd...) and the three later stages:

==============  ============================================================
eco1_route      1,895 s, 42.0 GB; 242 nets without wires from the eco1
                stage, 3 opened, 180 rules off; markers by pass 716, 43,
                17, 0 (a3's); 0 antenna violations; all 180 tree nets given
                back their saved wires; after extraction setup +13.8 ps at
                SS, hold +9.6 ps at SS and +5.7 ps at FF
eco1_repair     125 s, 3.4 GB; no miss, nothing mended (no Vt swap)
eco1_final      165 s, 3.5 GB
sign-off        ``SIGNOFF FAIL uwb_acq_eco1 (not signed off): 28 passed;
                failed: goals, record``. Both are bookkeeping of the commit:
                the goal on rerouted nets passed (``nets_rerouted: 257 (at
                most 400)``), and the goals check failed only on the pending
                row that no longer had a failing item ("remove the row");
                record failed since ``runs/signoff.csv`` had no row for
                ``uwb_acq_eco1``. Every other check passed: frozen (115
                cells added, 0 resized, 0 moved, 0 removed), routing (0
                router markers), DRC (0), LVS, equivalence, gate simulation,
                slack, IR drop
figures         setup +13.8 ps at SS, hold +9.6 at SS, +11.3 at TT, +5.7 at
                FF (both modes); sign-off skew 47.9 ps; 80.78 mW; IR drop
                1.89%; wire 700,510 um, 1,234,185 vias
==============  ============================================================

The make then wrote the hand-off views and ran the own checks on the ECO's
database, all of which passed, and exited 2 after 5,398 s (the sign-off's
failure)::

   placement digest 53a5c2c02c3f2a353158ede99ee7f3f52ff87f110298bf82a647cd123d7c5fcd (287977 instances, 520 pin shapes)
   FOURSTATE PASS: 3814 cycles of tests/cases/small, 9 reports, no unknown control output
   SCAN PASS: 32 chains, 17278 flops, longest 542, 1116 cycles shifted
   PASS clock skew at slow 52.6 ps, at most 80.0 ps
   PASS clock skew at fast 41.5 ps, at most 80.0 ps
   PASS SLVT share 14.12%, at most 32.0%
   check-fail-eco1-cones: the cone copy stopped on a new register without a twin

The read-back of these views in release 1.0.1's harness (``make
eco1-read-handoff HANDOFF_RUN_NAME=r12f``, cores 9 to 14, beside r13's global
route) read every view as stated (0 unannotated drivers, 0 unconstrained
endpoints) and ended ``HARNESS on r12f: PASS, 3820 arcs within -5 to +10 ps``
with exit 0. The placement digest differs from r10f's (2cc2a951...), since r10f's Vt
swap resized one cell and r12f has none. Each of the three later make calls
(hand-off, digest, read-back) ran ``eco1_repair`` again for about two minutes
with the same result, since the stage's copied database kept its input's
date; commit d16df4d mends that on main. Commit 704e994 then took the goal's row out of
``signoff/pending``, and the run of record r13 started from an empty build at that commit.
``runs/eco1_r12f_area.png`` shows r12f's layout beside the new
``shadow_strongest`` flop (``make eco1-image``).

Not done
--------

- The three DRT-1231 nets were found one attempt at a time (t11 twice, a1
  once); why those pins lose their access in the router, while their
  stored access points equal those that ``pin_access`` computes, was not
  found.
- The eco1 stage compares its start with release 1.0.1's digest only; on
  r10's build, which holds release 1.0's layout, it reports a difference.
