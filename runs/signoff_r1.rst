Sign-off of run r1 before the ECO stage
=======================================

The routed database of run r1 (``runs/route_r1.rst``) went through
``flow/scripts/final.tcl`` by hand into ``build/flow/final_route`` (database,
DEF, netlist, parasitics and the GDS streamed by KLayout with the platform's
layer map; the macros have no GDS in the kit and stay empty in it, as
GDS_ALLOW_EMPTY allows). ``signoff run`` then judged it with a copy of
``signoff/uwb_acq.toml`` whose ``files.odb`` and ``files.gds`` name those
files, in three ``--only`` runs side by side (-j 6, 5 and 3):

- layout and timing: placement, macros, grid, routing, antenna, power, ir,
  corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
  (``build/signoff_routed_layout``);
- decks: drc, lvs (``build/signoff_routed_decks``);
- logic on the final netlist: gatesim, size, equiv, rtl, structure, crossings
  (``build/signoff_routed_logic``).

lock, design, bench, coverage and mutants run in CI on the same RTL and bench
(they passed there on commit 6466bd4). goals, frozen, rebuilt, levels, faults
and record were not run on r1. This is therefore not one whole run, and the ECO
stage, the hand-off views and ``make signoff`` from a clean checkout are still
to come.

Results as far as they had come when this record was written
--------------------------------------------------------------

=============  ======  ================================================================
Check          Result  Figure or cause
=============  ======  ================================================================
gatesim        pass    24 of 24: both netlists, three random starts and all ones
size           pass    116,754 cells synthesized (ceiling 150,000)
equiv          pass    final netlist equal to the synthesized one, with scan_en = 0
rtl            pass    final netlist equal to the RTL, with scan_en = 0
structure      pass    6 of 6
crossings      pass    3 of 3; the reset into its synchronizer
placement      pass    4 of 4
grid           pass    7 of 7
macros         pass    11 of 11
parasitics     pass    3 of 3
corners        pass    11 of 11; one set of RC rules serves SS and FF
power          pass    3 of 3 (the workload run on the final netlist)
antenna        n/a     the kit has no antenna rules
slack          FAIL    setup func SS -6.0 ps, 4 endpoints (drain mux); hold func and
                       shift FF -3.0 ps, 3 endpoints (report_ready into second_valid)
electrical     FAIL    slew at SS: statistic gate output 437.8 ps, place10593/A 327.5 ps
lvs            FAIL    one VDD to VSS short in the GDS trace; 6 of 7 items pass
routing        --      not finished when written
drc            --      not finished when written; see below
ir, clocks,    --      not finished when written
sdc, constr.,
exceptions
=============  ======  ================================================================

The decks run checks the GDS in windows. Of the 50 windows read when this
was written, the markers fall into classes of the cell rows (LIG, GATE,
GCUT, M1 and V1 corner rules) and of the M8/M9 grid and its via stacks:
V7.M8.AUX.2 (4,034, a V7 must be as wide as the M8 above it), V2.M3.AUX.2
(4,028), V5.M6.AUX.2 (2,432), M8.W.2 (2,616), V8.W.1 (812), V8.S.1-2 (606),
M8.L.1 (406), M8.S.8 (197). The grid's stacked vias from the rails to the
M8 and M9 straps are the first suspects for the V, M8 and V8 classes; that
reading is not yet checked against the stock block's classes that the drc
check allows.

The project's own scripts on the same database: scan shift through all 32
chains of the final netlist passed (17,332 flops, longest chain 542, 1,116
cycles), clock skew 65.0 ps at SS and 66.4 ps at FF, SLVT 16.91%.
