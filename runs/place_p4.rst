Placement after the RTL timing fixes (p4)
=========================================

Run p4 placed commit 34b55cf, which gives each lane its own row flags and
prefetches the open bank's next row. Synthesis gave 116,745 cells (7,339 of
them buffers) and 19,106 um2 with the macros, and 17,332 flops. The core came
to 218.4 x 182.0 um at 51.99% and 1.2:1. Global placement took 2,381 s with
other jobs on the machine, legal placement 155 s.

The worst slack at SS, with the placement wire estimate and ideal clocks and
no timing repair yet, is -14.0 ps, within the 5% of the period (about
-45 ps) that the trial placement aimed at::

    wns max -14.03
    tns max -62.76
    worst slack min 7.90

=================================================  ========  ========
Budget                                             p3        p4
=================================================  ========  ========
accumulate loop, lane ``first`` flag               -182.5    (1)
buffer read-modify-write                           -91.7     +464.2
accumulate loop, chip register                     +2.3      +22.0
detector drain mux into the energy stage           (1)       -14.0
``advance`` to a bank clock gate                   +123.8    +304.3
broadcast register to lane operand                 +353.6    +327.2
statistic macro read                               +78.2     +482.2
report_ready to the report queue                   +18.3     +115.2
internal reset to ``report_valid``                 n/a       +4.2
rx input to its register                           +342.8    +344.5
feedthrough input to stage one                     +359.9    +360.9
=================================================  ========  ========

(1) Not among the five worst paths of that run, which the report lists;
its own figure was not printed.

The worst paths now run from the detector's drain index through the
128-to-1 cell mux into the drained I and Q registers; repair after the tree
is expected to take them. The ``report_valid`` output, masked by the internal
reset since commit 20f0abf, has 4.2 ps to spare. SLVT is 19.0% of the cells.
The floorplan check passed on this database, and 32 chains of 541 or 542
flops hold every one of the 17,332 scan flops.

The early sign-off of this database (``signoff run --early``) passed lock,
placement (taps), exceptions, constrained and sdc, with 71,448 timed
endpoints::

    PASS  constrained  19 of 19 items passed, 160 s
    PASS  sdc          20 of 20 items passed, 161 s

Not yet run on p4: timing repair, the clock tree, routing and the scan shift
simulation.
