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
ir             pass    2 of 2: static drop within 3% on VDD and VSS
sdc            pass    20 of 20
constrained    pass    19 of 19
exceptions     pass    3 of 3
clocks         FAIL    clock slew at TT 77.5 ps against 60 ps at 2 of 17,332 pins
                       (``u_search.u_detector.hold_report`` and one more)
drc            FAIL    3 of 7 items pass; four classes that stock blocks lack:
                       V8.W.1 1,044, V8.S.1-2 788, M8.L.1 536, M6.W.2 7
routing        FAIL    4 of 6 items pass; the six M4 spacing markers of the macro
                       stacks, and one VDD to VSS short on M8 at (9.396, 2.985) um
=============  ======  ================================================================

The drc check allows the classes that stock blocks also show, and fails
four others. V8.W.1 and V8.S.1-2 lie in the via arrays between the M8 and M9
straps, M8.L.1 in short M8 pieces at the stacks, and M6.W.2 (M6 wider than
640 nm) at seven M6 pads of the macro grid's M5-to-M8 stacks over bank A,
under the 1.6 um M8 straps. The grid's via settings (cut pitch and array
size of the M8-M9 and M5-M8 connections) are the next thing to mend; no fix
has been tried yet.

The LVS short is reported without a place. The routing check's trace of the
database finds one VDD to VSS short on M8 at (9.396, 2.985) um, near the
south-west corner of the core, most likely the same. The M8 straps are a
grid of their own in ``flow/scripts/pdn.tcl``, and the rail-to-M9 via stacks
of the core grid have M8 pads; pdngen does not check one grid's shapes
against another's, so a pad of one net can land on a strap of the other.
That reading has not been checked on the layout yet.

The project's own scripts on the same database: scan shift through all 32
chains of the final netlist passed (17,332 flops, longest chain 542, 1,116
cycles), clock skew 65.0 ps at SS and 66.4 ps at FF, SLVT 16.91%.
