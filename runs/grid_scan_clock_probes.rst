Grid, scan order and far clock sinks: probes before run r2
==========================================================

Three changes of commit ea8bf1d were tried on parts of the flow before run r2
started from a clean checkout of that commit. The probes ran from a scratch
folder under ``build/``; their scripts were not committed.

Power grid
----------

Run r1 built its M8 straps as a pdngen grid of their own, beside the core grid
of M1/M2 rails, M9 straps and rail-to-M9 via stacks. The floorplan, macro and
pin stages of the current scripts were run on the synthesized netlist, and the
grid stage then ran once with r1's script and once with the new one. A probe
script listed every VDD and every VSS shape of the grid database on M3 to M9,
straps and via pads alike, and counted the places where shapes of the two nets
overlap:

============================  ==============  ==============
layer                         r1's script     ea8bf1d
============================  ==============  ==============
M3 to M7, M9                  0               0
M8                            5,964           0
============================  ==============  ==============

pdngen checks a grid's via stacks only against that grid's own shapes, so a
stack from a rail to an M9 strap of one net passed through any M8 strap of the
other net that lay over the rail. sign-off's routing and LVS checks of r1
reported this as one VDD-VSS short (one pair of nets). Putting the M8 straps
into the core grid is refused by pdngen (PDN-0179: the rails between M8 straps
count as channels that it cannot repair), and cannot work anyway: an M8 strap
runs along the rails and covers rails of both nets, so the other net's rails
under it could reach no M9 strap at all. A second pdngen pass with the M8
straps as an existing grid showed exactly that (PSM-0069, rails under the
straps cut off).

The grid of ea8bf1d has M9 straps over the whole core, reached by the rails'
stacks as before, and M8 straps only in the macro grid, where no rails lie:
M5 straps over each macro's M4 stripes, M8 straps across them, and M8-M9 vias.
check_power_grid finds every shape of both nets connected. The macro stacks
from M5 to M8 keep to four rows of cuts, so that their M6 pads stay within
640 nm (M6.W.2, seven markers over bank A in r1).

The kit's deck (sign-off's copy from r1) ran on four 30 um windows of the new
grid's GDS (the south-west corner, bank A's top macro, the statistic macro's
west edge, and the middle of the lane array): no V8.W.1, V8.S.1-2, M8.L.1 or
M6.W.2 marker, the four classes that failed r1. The markers that the windows
do show are of classes that stock blocks also break, or lie on the windows'
cut edges. The whole layout is judged by sign-off on r2.

Scan order and clock groups
---------------------------

r1's tree stage inserted 13,084 hold buffers. The stitch and placement stages
of ea8bf1d's scripts were run on r1's global placement, and the tree stage
twice on the result (four threads each): A with the tree script of r1's
flow, B with the far-sink buffers below.

==============================  ===========  ===========  ===========
                                r1           A            B
==============================  ===========  ===========  ===========
scan chain order                by bands     by groups    by groups
far-sink clock buffers          none         none         27
delay buffers (balance)         216          237          291
hold buffers                    13,084       5,167        4,810
SS setup after repair (ps)      -0.5         -2.0         -2.4
SS hold / FF hold (ps)          +11.6/-19.0  +10.4/+5.9   +12.6/+6.4
standard cells                  130,205      117,340      117,421
==============================  ===========  ===========  ===========

Of B's 4,810 hold buffers, 2,984 end at a scan flop's SE pin, 522 at an SI pin
and 547 at a D pin. The SE pins are timed in the flow only: its constraints
leave ``scan_en`` free with a hold check at the launching edge, while sign-off
holds ``scan_en`` by case analysis in both modes. They are left as they are in
r2 (see the closing remarks in the README).

Far clock sinks
---------------

The tree builder's H-tree stops at a count of sinks, not at a distance. In r1,
twelve leaf nets spanned 60 to 135 um (half-perimeter of driver and sinks),
and the detector's decision gate net had 77.5 ps of clock slew at TT at two
register clock pins (limit 60 ps). Commit ea8bf1d gave the sinks more than
50 um from their driver a buffer of their own. The tree stage ran with three
placements of that buffer; C and D on the placement of the clean checkout of
ea8bf1d (eight threads), B on r1's global placement as above. Arrival of all
register and macro clock pins at SS after balancing, before repair (placement
parasitics):

======  ====================================================  ========  ==========
run     far-sink buffer                                       buffers   SS spread
======  ====================================================  ========  ==========
A       none                                                  0         50.7 ps
B       at the far sinks' mean position                       27        88.4 ps
r2 cts  at the far sinks' mean position                       34        85.2 ps
C       halfway between driver and far sinks                  34        77.5 ps
D       as C, and one beside the driver for the near sinks    68        111.7 ps
======  ====================================================  ========  ==========

The extra stage makes the far sinks arrive 55 to 70 ps after their group's
mean, and the latency balance works on each group's mean, not on single sinks;
in D the near sinks of one leaf net pass a stage that their sibling nets do
not. The far-sink buffers were therefore taken out again (commit after
3cf646e) and the tree stage is that of r1; the clock slew at TT is judged by
sign-off on r2. The setting ``clock_reach`` in ``flow/settings.tcl`` is left
unused, since every stage reads that file and a change to it would rerun the
flow from the floorplan.
