Clock tree and global route of placement p4 (run r1)
====================================================

Run r1 takes the p4 placement (commit 34b55cf RTL) through ``flow/scripts/cts.tcl``
and ``flow/scripts/grt.tcl`` as committed in 5a3ba56 (the thread count of these two stages was not logged;
the stages after them run on eight). The figures
come from ``build/flow/cts/report.txt`` and ``build/flow/grt/report.txt`` of that
run; slack is in ps, SS with the late and FF with the early analysis, both with the
5% derates of the functional constraints and the flow's copy of them
(``scan_en`` free).

Clock tree
----------

The builder made one tree with BUFx12 from the port, and the macros stayed on their
clock gates. The latency of each gate's group was then balanced to 535.3 ps at SS
with 216 delay buffers in four passes. The stage took 1,028 s.

=================================  ===========  ===========  ===========
                                   SS setup     SS hold      FF hold
=================================  ===========  ===========  ===========
after the tree, before repair      -170.1       -65.8        -50.8
after repair (stage output)        -0.5         +11.6        -19.0
=================================  ===========  ===========  ===========

Clock arrival over all 17,341 sinks after repair: 517.1 to 571.6 ps at SS (spread
54.5 ps), 239.3 to 293.7 ps at FF (spread 54.4 ps).

Hold repair inserted 13,084 buffers for 9,815 endpoints, which took the block from
117,117 to 130,205 standard cells and from 54% to 56% of the core. The endpoints
are nearly all scan inputs: a chain hop from a flop's QN straight to the next SI
has about 30 ps of data delay, and the chains, stitched by location, cross from one
gate's group into another's, whose arrivals differ by up to 55 ps. Stitching each
chain within a gate's group where it can would remove most of these buffers; it is
not done yet.

Global route
------------

With the 0.25 capacity adjustment on M2 to M7 the router ended with no overflow on
any layer (19.4% of the resources used, 837,197 um of wire). The stage took 2,691 s,
most of it in pin access.

=================================  ===========  ===========  ===========  ===========
                                   SS setup     SS TNS       SS hold      FF hold
=================================  ===========  ===========  ===========  ===========
after global route, before repair  -50.2        -23,642.3    +6.3         -24.4
after repair (stage output)        -7.3         -10.5        +11.5        +10.0
=================================  ===========  ===========  ===========  ===========

The stage output has 130,939 standard cells (34,424 buffers and inverters, 2,087
clock buffers), 16.9% SLVT. Clock arrival 536.2 to 595.9 ps at SS (spread 59.7 ps),
245.1 to 307.8 ps at FF (spread 62.7 ps).

The worst setup paths end in the lanes' ``first`` flags and the detector's drain
mux (-7.3, -3.2 and -0.1 ps). One slew miss remains: the statistic macro's clock
gate drives the macro's 25 fF clock pin with no buffer between, since the builder
makes no tree for a single sink (443.6 ps against 320 ps at SS). The ECO stage
puts a BUFx12 in front of every such macro pin.

The project's skew script on this database, with parasitics estimated from the
placement, gave 51.8 ps at SS and 64.3 ps at FF (``make clock-skew``).

Logic checks on this database
-----------------------------

``signoff run`` with the same configuration but ``files.odb`` set to this database
(``--only size,structure,equiv,rtl,crossings,gatesim``) passed all six: size,
structure (6 items), equivalence with the synthesized netlist (6 items, compared
with ``scan_en = 0``), the RTL comparison (6 items), crossings, and gate simulation
of both netlists (24 items). It took about 20 minutes on four to six cores beside
the detailed route. The final database after the ECO is judged again by the full run.
