Run r4: the review's fixes through sign-off, a working run
===========================================================

Run r4 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone with its own ``build/`` (empty at the start), started at 04:13 on
2026-12-22 on commit 799e530, to carry the fixes for the review of r3: the
report queue of one entry (design review R3-1), scan_en timed in the shift
mode with a balanced tree built at placement (R3-2, ``runs/scan_en.rst``),
the macro views without the kit's placeholder power (R3-5,
``runs/power_macros.rst``) and the split of large nets (below). It stopped
in global route at the first form of the split and was brought forward over
four commits to 9e589f9, from the tree's database. It is therefore a working
run, not the run of record. Its databases were lost with the machine that ran
it; the figures below are those read from its logs and reports during the
run. The layout picture ``layout_r4.png`` is its final database.

Stages
------

=================  ========  ==========================================================
stage              time      result
=================  ========  ==========================================================
synthesis          214 s     119,999 cells (sign-off's count), 17,273 flops
global placement   1,537 s   timing-driven
placement          106 s     SS estimate WNS -76.0 ps, TNS -2,819 ps; utilization at the
                             start of placement 52.68%; scan_en tree built here
tree               430 s     after repair SS setup -9.9 ps, hold +12.6 ps SS,
                             +4.5 ps FF; 124,600 cells, 4,663 hold buffers
global route       2,301 s   120 nets split (9e589f9's form), no overflow, 912,518 um;
                             after repair SS setup -25.0 ps (TNS -8,779 ps), hold
                             +16.2 ps SS, +14.4 ps FF; 128,205 cells
detailed route     3,824 s   40.8 GB peak; markers 27,690 in the first iteration, 0 at
                             the end; extracted SS setup -4.7 ps, hold -9.0 ps
ECO                159 s     12 Vt swaps (4 for setup, 8 for hold): SS setup +0.2 ps,
                             hold +4.0 ps SS, +3.7 ps FF, no miss left
final              190 s
=================  ========  ==========================================================

The worst path after global-route repair ran from ``u_ctrl.valid_3`` (an
SDFHx1) to an operand register of lane 6; no split buffer lies on it. Hold
buffers: 7,840 in all, none at a scan enable pin (r3: 6,968, one).

The net split
-------------

r3's slew miss was one 93-load net that global route's estimate read at
186 ps and the extraction at 357 ps; the layer values were shown not to be the
cause (``runs/wire_rc.rst``). The split gives each large net one buffer per
compact group of at most 32 loads. Its first form ran after global route and
crashed there: the resizer's ``insert_buffer`` legalizes each new cell at
once, and the detailed placer stopped with signal 8 in ``pointOffMacro``
(r4's first stop, commit 074aafa's message). Buffers made in the database
instead stopped the estimate's repair (EST-0104), and with an incremental
route the router crashed (signal 11 in ``addDirtyNet``), both seen on a copy
of r4's tree database. The form that r4 ran (commit 9e589f9) splits before
global route, on the placement estimate: nets of more than 48 loads whose
estimated slew is over ``split_slew`` x 140 / 186 (120.4 ps, r3's ratio of
estimate to routed slew on its worst net). It split 120 nets, and sign-off's
slew check passed at every corner (electrical PASS, no pin over 320 ps).

Sign-off
--------

``signoff run signoff/uwb_acq.toml --out build/signoff_full --record`` ended
``SIGNOFF FAIL``. Passed: lock, size, placement, design, coverage, bench,
grid, macros, lvs, electrical, corners, slack (36 of 36 checks), drc,
mutants, exceptions, clocks, constrained, sdc, routing, goals. Failed with an
error: gatesim, equiv, rtl, structure, crossings, power and ir, all on one
message of the netlist reader in the final netlist::

    Cannot add cell `\scan_en_tree12227' because a signal with the same name was already created

and parasitics, where the 1,150 nets of the scan_en tree had no or partial
parasitics for the same reason. ``buffer_groups`` gave ``insert_buffer``
the same name for the new buffer and the new net, so a cell and a net shared
each name. Commit b7473e2 names them apart (``_buffer`` and ``_net``).

Figures of the recorded sign-off (``runs/signoff.csv`` of that run, not
committed since the run is not the run of record): setup slack +0.2 ps, hold
slack +6.7 ps over both modes and all corners, cell area 17,682.9 um2, wire
698,739 um, 88,569 timed endpoints.

Own checks on the final database that ran before the machine was lost:
utilization 52.68% (pass), SLVT share 14.15% (pass, at most 32%), clock skew
46.0 ps at FF (pass) and 83.7 ps at SS, over the limit of 80 ps (r3 74.3 ps,
r2 68.9 ps, r1 65.0 ps). The sinks at the two ends of the SS spread were not
recorded. Scan shift, four-state and the floorplan check had not run.

What r4 left open
-----------------

- The netlist names (fixed in b7473e2, to be shown by the next clean run).
- Setup margin: +0.2 ps at SS after the ECO, below r3's +8.4 ps; the ECO
  swapped only up to zero. b7473e2 gives it targets of +10 ps setup and
  +5 ps hold.
- Clock skew at SS 83.7 ps, limit 80 ps.
