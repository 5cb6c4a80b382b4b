ECO stage: Vt swaps before any routing change
=============================================

Why
---

The ECO stage of commit 6466bd4 mended every miss of the routed block with the
resizer (buffers, resizing) and then routed the changed nets again in the
detailed router. On run r1's routed database that route took 43 minutes and
42 GB for its first pass alone and left 1,532 markers: on this block the
detailed router's cost is that of the whole die, however few nets changed.
Most of r1's misses were a few picoseconds.

The kit's three threshold-voltage libraries draw each cell alike: with the Vt
suffix taken out of the names, the R, L and SL LEF files of the standard cells
differ only in the implant layer of each cell's obstruction (RVTN/RVTP, LVTN/LVTP,
SLVTN/SLVTP); sizes, sites and pin shapes are the same (a diff of the three
files, run in this session). A swap between them therefore keeps every wire.

What the stage does now (``flow/scripts/eco.tcl``)
--------------------------------------------------

1. With nothing failing, the routed database goes on unchanged, as before.
2. Vt swaps: for each setup miss, a faster Vt on the cells of its path; for a
   slew or capacitance miss, a faster Vt on the net's driver; for each hold
   miss, a slower Vt on the cells of its path. A swap stays only if the
   endpoint's slack grows and every path through the cell keeps 5 ps of the
   other check (for the drivers: hold slack at least 0 and fewer misses of
   the kind). The swapped cells keep their places and wires. If nothing
   fails after the swaps, or ``reroute`` is not set in the script (the
   default), the database is saved and the stage ends, with a check that
   every net is still routed; misses left go to sign-off.
3. Otherwise the repair of commit 6466bd4 runs, for the kinds of miss left
   and without margin: macro clock buffers, ``repair_design``,
   ``repair_timing``, hold buffers, legalization of the new cells only, then
   the changed nets lose their wires and the whole die is routed again.

Two traps of the installed OpenROAD, both seen in this session's probes:

- A cell swap (``replace_cell``, or the resizer's) with no incremental
  global-route session open crashes in the global router's database callback
  (``GRouteDbCbk::instItermsDirty``, signal 11). With a session open, ending
  it (``global_route -end_incremental``) drops the detailed wires of every net
  on a swapped cell (a probe swapped one AO21x1 and counted 131,808 routed
  nets before and 131,804 after). The stage therefore opens the session and
  leaves it open unless the third part runs.
- ``repair_timing -sequence vt_swap`` does the setup swaps well (r1: -6.0 to
  +1.7 ps in three swaps), but its parasitic estimate routes the swapped
  cells' nets again in that session, and 12 nets lost their wires. The stage
  uses its own swap loop instead.

Probe on run r1's routed database
---------------------------------

``flow/run_stage.sh`` with a copy of the new script cut after the second part
(two threads, beside r2's detailed route), on
``build/flow/route/5_route.odb`` of r1 with its extracted parasitics:

==================  ==================  ======================
                    before              after the swaps
==================  ==================  ======================
SS setup WNS        -6.0 ps (4)         +4.9 ps (0)
FF hold WNS         -5.5 ps (5)         -2.8 ps (1)
slew misses         2                   2
cells swapped                           6 (2 setup, 4 hold)
routed nets         131,808             131,808
==================  ==================  ======================

The database saved by the probe went through ``final.tcl`` (a new
extraction and the GDS): SS setup +4.9, FF hold -2.8 ps, the same figures.
The hold miss left is the input port ``report_ready`` into the queue's
``second_valid`` through cells that are already RVT; it needs a buffer. The
slew misses are r1's unbuffered statistic macro clock pin (437.8 ps; the tree
stage has buffered it since commit 6466bd4) and ``place10593/A`` (327.5 ps),
whose driver the swaps could not bring under 320 ps. On r1, therefore, the
third part would still run. The stage run took 6 minutes and 4.3 GB.

On run r2
---------

On r2's routed database the swaps mended the one hold miss and 34 of 35 slew
misses in ten swaps (``runs/run_r2.rst``). The resizer's buffer for the last
slew miss sent the stage into a detailed route of the whole die, which took 78
minutes for two passes and still had 561 markers, nearly all M1 and M2
spacing. Since commit 31b11d1 that part runs only when ``reroute`` is set, and
what the swaps leave is listed for sign-off.
