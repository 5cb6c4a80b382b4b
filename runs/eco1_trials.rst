Release 1.1 ECO: trials on release 1.0.1's database
====================================================

The layout ECO of release 1.1 was first tried on run r9's final database
(release 1.0.1), with the patched copy synthesized by release 1.0's flow.
The stages ran by hand with ``flow/run_stage.sh`` on cores 9 to 14, beside
run r10 on cores 0 to 7. These trials set the ECO's goals; they are not a
run of record.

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
are real was not known when this record was written.
