First placements of the full-size design (p1 to p3)
===================================================

The first synthesis of the full RTL gave 106,644 cells and 17,921 um2 with the
macros (4,132 um2 of it), about twice the 50,000-cell estimate. The lanes are
the cause: each has 806 flops and 16 saturating 19-bit adders, and the
Kogge-Stone carry map that the flow uses for speed adds cells. The core was
sized from this area at 52% and 1.2:1.

p1. Timing-driven global placement finished in 882 s, but detailed placement
stopped on 1,163 cells::

    [INFO DPL-0034] Detailed placement failed on the following 1163 instances:
    [ERROR DPL-0036] Detailed placement failed.

The floorplan caps the channel between the banks at 70% density with a
partial placement blockage, so that the channel's mouths can route. The
legalizer took that blockage as a hard one and had no room left for 1,163
cells of the channel's logic. The place stage now makes the blockage soft
before legal placement, and p2 legalized.

p2. Placement legalized, with a worst slack of -2,164 ps at SS. The worst
path started at ``scan_en``. The flow constraints leave ``scan_en`` free so
that shift paths get hold repair, and so timed its 16,500-load net in one
889 ps cycle, and ``repair_design`` buffered it as a chain of about 60
buffers::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_search.g_lane[3].u_lane.accumulator[169]$_DFF_P_
    ...  -2164.1   slack (VIOLATED)

``scan_en`` changes only while the chains shift at 10 ns. The flow copy of
the constraints (``flow/func_flow.sdc``) therefore gave its paths a
multicycle of 11 for setup and 10 for hold. The sign-off constraints were
unchanged.

Correction, after run r3: this record said that the shift mode timed
``scan_en`` at 10 ns at sign-off. It did not. Both sign-off modes held
``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``), so no mode
timed it. The shift constraints now leave ``scan_en`` free, the flow's
multicycle is gone, and the flow builds ``scan_en`` as a buffer tree
(``runs/scan_en.rst``).

p3. The worst slack came to -182.5 ps before any timing repair:

==============================================  ========
Budget                                          Slack
==============================================  ========
accumulate loop, lane ``first`` flag            -182.5
buffer read-modify-write, macro to macro        -91.7
accumulate loop, chip register                  +2.3
report_ready to the report queue                +18.3
``advance`` to the lane clock gates             +123.8
broadcast register to lane operand              +353.6
statistic macro read                            +78.2
rx input to its register                        +342.8
feedthrough input to stage one                  +359.9
==============================================  ========

Synthesis had merged the 16 lanes' ``first`` flags into one flop, which then
drove 4,880 loads through 400 ps of buffers into the 19-bit add. The buffer
path ran from a macro's read data through the 16-bit saturating add into the
same macro's write data in one cycle. Both were fixed in the RTL (commit
34b55cf): each lane keeps its own flags, with eight copies of ``first``, and
the open bank prefetches the next sample's row into a register and writes a
registered sum. Cells rose by 2.8% and flops by 676 in a trial synthesis.
SLVT was 17.6% of the cells, and utilization after placement 54%.

Not yet run on these placements: timing repair, the clock tree and routing.
