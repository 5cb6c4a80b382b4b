Detailed route of run r1
========================

Run r1 routed the globally routed database of ``runs/cts_grt_p4.rst`` with
``flow/scripts/route.tcl`` of commit ab3ebc0 (``make detailed-route``, eight
threads), alone on the machine for its first three hours. Figures come from
``build/flow/route/route.log`` and ``report.txt`` of that run.

Iterations
----------

==============  ===========  ==========  =============
Step            Markers      Minutes     Memory (GB)
==============  ===========  ==========  =============
pin access                   10.4        2.8
iteration 0     34,334       54.7        38.0 peak
iteration 1     3,411        67.5        40.9 peak
iteration 2     2,293        35.1
iteration 3     36           16.5
iteration 4     7            1.1
iteration 5     6            0.7
6 to 63         6            about 100
==============  ===========  ==========  =============

Most markers of the first iterations were on M2, where the cell pins are
reached: end-of-line keep-outs (12,066 in iteration 0), rechecks and shorts.
Wire length 643,359 um, of it 162,913 um on M2, 290,236 on M3, 125,546 on M4,
52,698 on M5, 10,105 on M6; nothing above M7.

The six markers that stayed
---------------------------

All six are M4 metal spacing at the lowest pin (``rd_out[0]``) of the six
bank macros that have another macro abutting below them::

    Metal Spacing  inst:u_front.u_buffer.u_bank_a_2.u_macro  net:u_front.u_buffer.u_bank_a_1.rdata[0]
                   (17.9920, 82.5120) - (18.0160, 82.5600) on M4

The pin lies 48 nm above the macro's lower edge, and its wire comes within
spacing of the obstruction of the macro below. Routing cannot mend it; the
floorplan can. Commit 6466bd4 stacks the bank macros 2.16 um apart. The router
then spent about 100 minutes on 58 more iterations that changed nothing, so the
route stage now stops after 20.

Timing after extraction
-----------------------

The route stage extracted the routed database (OpenRCX, the platform's rules)
and timed it at both corners. Its last line, a report of slew and capacitance
misses, stopped with a Tcl error: ``route.tcl`` had been edited while the stage
ran, and OpenROAD reads its script as it goes. The database and the parasitics
were written before that line. The final stage, run by hand on the routed
database into ``build/flow/final_route`` (commit 6466bd4's ``final.tcl``, which
is that of ab3ebc0), repeated the reports; the figures below are its own.

=====================  ============  ============
                       SS            FF
=====================  ============  ============
setup WNS / TNS        -6.0 / -10.7  +180.6 / 0
hold WNS / TNS         +3.8 / 0      -5.5 / -10.3
=====================  ============  ============

The worst setup paths run from the detector's ``drain_index`` through the
128-to-1 cell mux into ``drained_i`` and ``drained_q`` (-6.0, -2.6 ps), where an
OR3x1 drives 10 fF with 125 ps of delay. The hold misses at FF are on input
ports into their first registers (``feedthrough_in`` into ``stage_one``,
``rx_data`` into the rx word), up to -5.5 ps. Two slew misses remain at SS: the
statistic gate's output (437.8 ps against 320 ps, the unbuffered macro clock
pin) and ``place10593/A`` (327.5 ps). The ECO stage, which buffers the macro
clock and repairs setup and hold on the extracted parasitics, was not run on
r1 in this session.

The block has 130,939 standard cells (34,424 buffers and inverters, 2,087
clock buffers), 16.9% SLVT, 22,416 um2 of cells and macros, 56% of the core.

The project's own scripts on ``build/flow/final_route/6_final.odb`` with its
parasitics: clock skew 65.0 ps at SS (448.4 to 513.4 ps) and 66.4 ps at FF
(236.5 to 302.9 ps) over 17,341 sinks with the nine macro clock pins, both
within 80 ps; SLVT share 16.91% (22,140 of 130,939 cells), within 32%.
