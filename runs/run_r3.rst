Run r3: make signoff on a new machine, with clock-driver clones and a larger slew margin
=======================================================================================

The machine of run r2 was replaced, and with it every database under
``build/``. Run r3 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in
a clean clone under ``/var/cache/uwb_acq/r3`` (its own ``build/``, empty at the
start), started at 21:40 on 2026-12-21 on commit d369e8c. It carries two
changes against r2, each aimed at one of r2's two open misses:

===========  =============================================================  ==========================
commit       change                                                         make
===========  =============================================================  ==========================
d369e8c      global route: ``repair_design -slew_margin 20`` (was 5)        started, synthesis on
69d23a1      tree: a second driver for clock nets with far sinks            stopped in global route,
                                                                            started again from the tree
===========  =============================================================  ==========================

Stages before the tree repeat r2's inputs (same RTL, settings and scripts);
on this machine they took: synthesis 189 s, floorplan to grid 30 s, scan 8 s,
global placement 1,204 s (r2: 2,718 s beside a CI run), stitch 12 s,
placement 77 s.

Clock slew at TT: the cause and the clones
------------------------------------------

r2's sign-off failed clock slew at TT at 3 of 17,332 pins (87.9 ps, limit
60 ps). A probe script (not committed) read r3's first tree database with the
TT Liberty of every cell, the functional constraints and the placement
estimate, and listed the clock pins by slew with their net, sink count,
half-perimeter and driver:

==========================================================  =====  ======  =====  =====
pin (net driver)                                            sinks  HPWL    TT     SS
==========================================================  =====  ======  =====  =====
g_lane[8] result[34] (leaf_11 of lane 8's result gate)      7      148.3   109.8  115.5
g_lane[13] result[8] (1_1_0 of lane 13's result gate)       14     66.7    98.1   102.7
detector hold_report, hold_end (2_2_0 of the decision gate) 10     125.9   71.2   77.4
g_lane[1] accumulator[81] (leaf_27 of accumulate gate)      3      122.7   53.3   59.9
g_lane[9] accumulator[289] (leaf_31 of accumulate gate)     4      109.3   51.7   57.7
bank macros' clock pins (bank gate leaves)                  2      26.1    54.8   67.6
==========================================================  =====  ======  =====  =====

(TT and SS in ps, HPWL in um.) The slews are bound by the wire: SS reads only
about 5% above TT. The tree builder clusters sinks by count, and leaves some
buffers with sinks over 100 um apart. r1's fix, a buffer below the driver for
the far sinks, added a stage to part of a group and raised the spread
(runs/grid_scan_clock_probes.rst). Commit 69d23a1 instead gives each such
net a second driver of the same master on the same input net, splits the sinks
in two by position, and places each driver at the middle of its half, so every
sink keeps its number of stages. Nets with macro sinks are left (r2's routed
macro pins passed). The threshold is 55 ps at the worst corner of the stage.

The tree stage ran once with the clones in a scratch folder (four threads, r3's
placed database) before r3 was started again from the tree:

======================================  ===============  ===============
                                        r3, first tree   with clones
======================================  ===============  ===============
drivers cloned                          0                5
worst register clock pin, TT estimate   109.8 ps         51.8 ps
worst clock pin (bank macro), TT        54.8 ps          54.8 ps
spread of all sinks after repair, SS    63.1 ps          67.2 ps
spread of all sinks after repair, FF    44.5 ps          38.9 ps
SS setup / SS hold after repair         -4.0 / +16.5     -4.0 / +16.3
FF hold after repair                    +7.5             +7.5
======================================  ===============  ===============

The commit message of 69d23a1 gives the SS spread as 61.0 to 63.1 ps; those
are the first tree's figures before and after repair. The clones' figures are
those of this table: 4.1 ps more spread at SS, 5.6 ps less at FF, against a
limit of 80 ps.

Tree and global route
---------------------

The tree stage of r3 (282 s) repeated the scratch run's figures exactly (table
above). The global-route stage (2,136 s, 4.1 GB; r2 4,357 s) found no
overflow on any layer (usage M2 51.2%, M3 45.3%, M4 26.3%, M5 23.7%, M6 2.6%,
M7 1.3%; 893,986 um) and no antenna violation. With the slew margin of 20%,
``repair_design`` resized 67 cells and added 135 buffers (68 nets).

=================================  ===========  ===========  ===========
                                   SS setup     SS hold      FF hold
=================================  ===========  ===========  ===========
after global route                 -56.1        +1.8         +0.6
after repair (r3)                  +8.8         +16.1        +6.3
after repair (r2)                  +8.2         +14.3        (n/a)
=================================  ===========  ===========  ===========

124,474 cells after repair (27,963 buffers and inverters, 2,071 clock
buffers), SLVT 18.1%. Clock arrival at SS 507.8 to 579.0 ps (spread 71.2 ps)
and at FF 249.1 to 291.8 ps (42.8 ps) on the global-route estimate.

Detailed route, ECO and sign-off of the first pass
--------------------------------------------------

The detailed route (3,861 s, 39.8 GB peak; r2 10,321 s on the old machine)
ended with no marker after eight iterations (26,329, 2,278, 1,033, 13, 3, 2,
2, 0); wire 699,288 um, 1,205,643 vias. Routed and extracted: SS setup
+10.8 ps, SS hold +4.0 ps, FF hold -4.3 ps (one endpoint), 47 slew misses at
SS. The ECO stage (143 s) made four Vt swaps: FF hold +0.2 ps, 44 slew misses
left. Final 163 s.

``signoff run signoff/uwb_acq.toml --out build/signoff_full --record``
(1,031 s) ended ``SIGNOFF FAIL``: 24 passed; slack, clocks and electrical
failed::

    slew/func/SS  fail  36 pins over; worst _200448_/A 0.3566 ns (at most 0.32)
    slew/func/FF  fail  44 pins over; worst _200448_/A 0.3825 ns (at most 0.32)
    hold/func/FF  fail  -0.000424 ns (at least 0), scan_in[7] to u_search.g_lane[10].u_lane.accumulator[267]$_DFF_P_/SI
    pending/slew/*/TT  fail  nothing fails under the pending row uwb_acq:clocks:slew/*/TT: remove the row

(slew and hold the same in the shift mode, slew also at TT). The clock slew
at TT is met: 43.8 ps at worst (r2 87.9 ps), so the clones mended it; clock
skew 68.6 ps, port skew 30.0 ps. Setup +8.4 ps SS, +153.2 TT, +206.9 FF;
hold +5.7 SS, +8.5 TT. IR drop 1.92%, power 100.1 mW, DRC and LVS pass.
Own checks on the final database: scan shift through all 32 chains passes
(1,118 cycles), four-state passes, utilization 51.99%, clock skew 74.3 ps at
SS and 53.0 ps at FF, SLVT 18.13%; the floorplan check passes and fails on
its square-core case, and every own check fails on its bad input.

Every slew miss lies on one net, ``net12320``: 93 loads of the search
control's chip selection, driven by the placement buffer ``place12321``
(BUFx10, SLVT after the ECO). A probe read it at 122 ps of slew on the
global-route estimate and at up to 385 ps routed, with the same total
capacitance (79 fF, 15 fF of it wire). Its extracted resistance is 8.3 kOhm
in 260 resistors over 94 um of wire (M2 27.6, M3 53.4, M4 12.6 um), about
twice what the flow's layer values give (46 and 36 ohm/um on M2 and M3). Of
the 668 nets of more than 24 loads, no other read over 250 ps routed (next
244 ps, 82 loads). A Vt swap of the driver cannot mend it: the delay is in
the wire. Commit 866c11d gives the global-route repair a fanout limit of 64,
which splits the 31 largest nets, this one among them.

The hold miss is an input-port path: ``scan_in[7]`` through two BUFx2 (both
RVT already) into the first flop of a chain in lane 10, whose clock arrives
47 ps after the budget's mean at FF. The ECO stage read +0.2 ps after its
swap, sign-off -0.4 ps. Commit 5d1c7c8 mends hold up to a 3 ps target and
lets the capturing register's Vt change too; on r3's routed database that
stage then read +3.8 ps at FF with two hold swaps (setup unchanged).

r3 was therefore run again from global route (r3b below); the first pass's
sign-off is kept in ``/var/cache/uwb_acq/r3/build/signoff_full``.

r3b: a fanout limit at global route, stopped
--------------------------------------------

Commit 866c11d gave ``repair_design`` at global route a fanout limit of 64.
The stage ran in a second clone (``/var/cache/uwb_acq/r3b``, the earlier
stages copied from r3) in 2,691 s: SS setup +3.3 ps after repair (r3 +8.8),
hold unchanged. The repair split the 32 nets over the limit with BUFx2
drivers of 64 loads each, and checked their slew no more: the stage's own
final report listed 820 slew misses up to 388 ps on the estimate, where r3's
had none, and a probe on the placement estimate found 390 pins over on six
such nets. The detailed route was stopped after a few minutes, and commit
39bb883 took the limit out again; the global-route script is then r3's, so
r3's databases stand for it.

ECO with a buffer and a whole-die route, stopped
------------------------------------------------

The ECO stage's second part (``set reroute 1``, commit 39bb883) ran on r3's
routed database: after the Vt swaps (5: 3 for slew, 2 for hold, FF hold
+3.8 ps), ``repair_design`` put one buffer on ``net12320``, legal placement
moved only it, and the router started on the whole die with the split net to
route. Pin access took about 3 minutes; 6 minutes into the first pass the
router stopped with DRT-1231 (no access point) at
``u_search.g_lane[14].u_lane.accumulator[107]/SI``, a pin about 90 um from
the new buffer on a net that the ECO had not touched, as the ASAP7 notes of
``signoff help closing`` describe. Commit d5749a5 takes such a net's wire out
and runs the route again (the pin is looked up under the escaped name the
router prints, 1783229). The second attempt passed that point, but its
marker count, 233 at 20% where the first attempt had none, rose to 751 at 80%
of the first pass after 14 minutes (40 GB). r2's try had 683 markers after
its first pass and 561 after its second. The run was stopped, and commit
f26d6eb switches the second part off again. Where the markers lie and why the
second attempt started with the first one's count were not read.

Final pass: ECO with Vt swaps only, and sign-off
------------------------------------------------

With the second part off, the ECO stage (commit f26d6eb) made five Vt swaps
on r3's routed database: three drivers to a faster Vt for slew, and for hold
a cell of the ``scan_in[7]`` path and the capturing register to a slower one.
The stage then read SS setup +10.8 ps, SS hold +5.8 ps, FF hold +3.8 ps, and
44 slew misses, all on ``net12320``. Final views, hand-off views, then
``signoff run signoff/uwb_acq.toml --out build/signoff_full --record``
(about 17 minutes) ended ``SIGNOFF FAIL``: 25 passed; electrical open on its
pending row; slack failed only on the hold row that had nothing left under
it::

    pending/hold/*/FF  fail  nothing fails under the pending row uwb_acq:slack:hold/*/FF: remove the row

That row was removed (commit 8e639e3), and ``signoff run signoff/uwb_acq.toml
--only slack,electrical --out build/signoff_pruned`` (6 minutes) then read
slack PASS (36 of 36 items) and electrical OPEN on its row. Main figures:

=========================  ============================================
Figure                     r3
=========================  ============================================
setup slack                +8.4 ps func SS, +153.2 TT, +206.9 FF; shift +844.1 SS
hold slack                 +5.7 ps SS, +10.2 TT, +3.2 FF (both modes)
clock skew, port skew      68.6 ps, 30.0 ps (limit 44.5)
clock slew at TT           43.8 ps at worst (limit 60)
slew                       net12320: 36 pins over at SS and TT, 44 at FF
router markers, DRC        0; 0 outside the 16 stock rules (88 of 437 windows)
LVS trace                  passes (7 of 7 items)
IR drop                    1.92%
power (workload, TT)       100.1 mW, of it 49.8 mW in the macros
cells, utilization         124,474; 55.3% of the core
coverage, mutants          98.06% lines, 98.85% branches; 30/30, 20/20
=========================  ============================================

Own checks on the final database (``make signoff``): scan shift through all
32 chains passes (541 to 543 flops, 1,118 cycles); four-state run passes
(3,814 cycles); utilization at the start of placement 51.99%; clock skew
74.3 ps at SS and 53.0 ps at FF; SLVT share 18.13%; the floorplan check
passes and fails on its square-core case; every own check fails on its bad
input. The layout picture is ``runs/layout_r3.png``.

Not done: the 93-load net is not mended. Its two fixes that need no wire
model, a fanout limit that also sizes the new drivers, or a stage that
resizes the driver and routes only the changed nets, were not tried. Why the
flow's layer values read M2 and M3 at about half the extracted resistance was
not traced either.
