Run r6: a clean make signoff at commit b7473e2, cut short in detailed route
===========================================================================

Run r6 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit b7473e2 with an empty ``build/`` (a link to a folder under
``/var/cache``), started at 14:13 on 2026-12-22 and left to run without a change. The machine of r4 had been replaced, so every database was
built again from the sources. Against r4's final form (9e589f9), b7473e2
names the split and scan_en buffers apart from their nets and lets the ECO
stage swap Vt up to +10 ps of setup and +5 ps of hold.

Stages
------

The stages ran on cores 0 to 7 (``taskset``). CI ran beside synthesis and
global placement on five other cores until 14:35, and two short probes beside
the tree and global route, so those stage times are longer than r4's.

=================  ========  ==========================================================
stage              time      result
=================  ========  ==========================================================
synthesis          383 s
floorplan to scan  73 s      floorplan, macros, pins, grid and scan swap
global placement   2,376 s   timing-driven
stitch, placement  270 s     SS estimate WNS -76.0 ps, TNS -2,819 ps; scan_en tree of
                             953 buffers in four levels (17,359 loads)
tree               863 s     225 delay buffers; after repair SS setup -9.9 ps, hold
                             +12.6 ps SS, +4.5 ps FF; 124,600 cells, 4,663 hold
                             buffers; clock spread 44.2 ps SS, 33.8 ps FF (estimate)
global route       3,647 s   119 nets split; no overflow (M2 52.6%, M3 45.7%);
                             912,518 um; after repair SS setup -25.0 ps (TNS
                             -8,779 ps), hold +16.2 ps SS, +14.4 ps FF; 128,205 cells,
                             3,177 hold buffers; clock spread 95.9 ps SS (see below)
detailed route     (open)    first iteration 36.5 min, 27,671 markers, 37.6 GB peak;
                             second iteration at 40% after 23 min (20,084 markers)
=================  ========  ==========================================================

Up to global route every figure equals r4's, as the same inputs should give.

Clock skew: global route's repair swaps two clock gates
--------------------------------------------------------

The tree stage left a spread of 44.2 ps at SS on the placement estimate, and
global route read 51.7 ps before its repair. After the repair it read
95.9 ps, with the earliest sinks in two register groups of the lanes:

============================================  =====  =====================  =====================
group (SS arrival, ps)                        sinks  before repair          after repair
============================================  =====  =====================  =====================
lane 6 input gate, min / mean / max           194    542.5 / 547.2 / 552.2  475.7 / 480.4 / 485.4
lane 9 input gate, min / mean / max           194    547.8 / 561.9 / 580.1  478.5 / 492.6 / 510.8
all sinks                                            532.3 to 584.1         475.7 to 571.6
============================================  =====  =====================  =====================

A comparison of the clock gates' masters in the tree and global-route
databases found exactly two changed, both by ``repair_timing``:
``g_lane[6].u_input_gate.u_icg`` and ``g_lane[9].u_input_gate.u_icg``, from
``ICGx1_ASAP7_75t_R`` to ``ICGx1_ASAP7_75t_SL``. A clock gate's enable is a
data pin, so the resizer treats the gate as a cell on a data path, and a
faster Vt there also clocks the gate's registers early. r4's tree and global
route gave the same figures, so its 83.7 ps of routed skew at SS most likely
has the same cause. Commit 8565c34 keeps the clock gates out of the repairs of
the tree and global-route stages (``set_dont_touch``) and out of the ECO's
swaps. It came after r6 had started, so r6 does not carry it.

Detailed route and after
------------------------

The detailed route runs much slower than r4's on the previous machine (r4:
3,824 s for the whole stage, 27,690 markers in its first iteration; r6:
2,190 s for the first iteration alone, 27,671 markers, at a load of eight
cores). At that pace the stage needs about two and a half hours, and the
ECO, final, sign-off, hand-off and own-check steps after it about one more.
That is beyond the end of this session, which also ends every run, so r6
gives no routed database, no sign-off verdict and no own-check figures. Its
figures up to global route stand, and they show the names fix at work: in
the global-route database 1,200 nets are named ``scan_en_tree_net*`` or
``split_net*``, and no instance has the name of a net (an odb query run on
that database). But the sign-off checks that failed on the names in r4 (gatesim,
equiv, rtl, structure, crossings, power, ir, parasitics) have not run on it.

The next clean run carries the clock gate fix as well, so it repeats r6 from
the tree stage on. It needs about five hours on this machine from an empty
``build/`` and must therefore start at the beginning of a session.
