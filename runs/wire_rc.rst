Wire RC: the flow's estimate against the extraction of r3
=========================================================

In r3, net12320 (93 loads, driver ``place12321``) failed the 320 ps slew
limit at sign-off (356.6 ps at SS, 382.5 ps at FF) while the flow's global
route had passed it. Its extracted resistance is 8.3 kOhm over 94 um of
wire, roughly twice what the platform's layer values give for that wire
alone. Per-layer and per-via values were fitted to r3's extraction to see
whether the flow's estimate reads the metal too kindly. It does not: the
extraction's metal is at or below the platform's values, the missing half is
via resistance, which the estimate already counts, and the net's slew gap
comes from the shape of its routed tree.

Fit
---

``scripts/wire_lengths.tcl`` read r3's final database
(``build/flow/final/6_final.odb``) with ``dbWireDecoder`` and wrote, for each
of its 125,343 routed nets, the wire length per metal layer and the via count
per cut layer (33 s). ``scripts/wire_rc_fit.py`` set these against each net's
sum of SPEF resistors and its total capacitance (coupling included) in the
sign-off extraction, ``signoff_full/parasitics/SS.spef``. Its SS, TT and FF
files are the same apart from the date line, and so is the flow's own
``final/6_final.spef``, since the kit has one rule set.

The fit takes all 668 nets with more than 24 loads and 4,000 others drawn
with seed 7, and solves for non-negative values by least squares on the
relative error. A second draw of 4,000 nets, kept out of the fit, scores it.
Every via on a signal or clock net has one cut, and no routed net has wire on
M1 (the pins are reached from M2 by V1), so M1 keeps the platform's value.

=====  ================  ==============  =====  =================  ===========  =====  ==================
Layer  Platform R        Fitted R        Ratio  Platform C         Fitted C     Ratio  Used in the fit
=====  ================  ==============  =====  =================  ===========  =====  ==================
M1     70.4 ohm/um       (70.4)                 0                  (0)                 no wire
M2     46.2              30.2            0.65   0.185 fF/um        0.162        0.88   15,668 um
M3     36.3              31.4            0.87   0.154              0.148        0.96   27,647 um
M4     20.3              18.0            0.89   0.189              0.160        0.85   13,772 um
M5     19.3              19.0            0.98   0.172              0.159        0.93   5,368 um
M6     11.9              11.9            1.00   0.176              0.151        0.86   336 um
M7     12.5              12.5            1.00   0.147              0.143        0.97   325 um
V1     17.2 ohm          17.4            1.01                                          39,552 vias
V2     17.2              17.6            1.02                                          75,859 vias
V3     17.2              17.8            1.03                                          16,359 vias
V4     11.8              12.2            1.03                                          1,367 vias
V5     11.8              12.2            1.03                                          111 vias
V6     8.2               8.4             1.03                                          37 vias
=====  ================  ==============  =====  =================  ===========  =====  ==================

The fitted metal resistances are those of the kit's extraction rules
(29.7, 31.3, 18.0, 19.0, 11.9 and 12.5 ohm/um on M2 to M7), and the via
values are the ones that sign-off sets, 1 to 3% higher. The few percent most
likely come from wire ends that the centre-line lengths leave out.

Fit quality on the 4,000 scoring nets (relative error of each net's total;
the sum ratio is the estimate's total over the extraction's):

=============================  =====  ======  ===========  =========
Model                          R2     Median  90th pct     Sum ratio
=============================  =====  ======  ===========  =========
R, fitted                      1.000  0.2%    0.5%         1.000
R, platform with vias          0.987  6.5%    12.6%        1.081
R, platform without vias       0.780  65%     84%          0.540
C, fitted                      0.968  11.5%   27.6%        0.980
C, platform                    0.956  12.1%   32.0%        1.086
=============================  =====  ======  ===========  =========

On the 668 large nets, the fitted R is within 0.3% at the 90th percentile,
and the platform's R with vias is 9.5% high in total. Vias are about half of
every net's resistance: on net12320 they are 94 V1, 194 V2, 27 V3 and 2 V4,
about 5.5 kOhm of its 8.3. The global-route estimate does count them. With
every via set to 0 ohm, the estimate of net12320 dropped from 9.38 to
4.70 kOhm (a probe script, not committed, on r3's global-route database).
The placement estimate has no vias. On r3's signal nets the fitted layers,
weighted by length, give 24.5 ohm/um and the vias add another 30.5 ohm/um
on average. The platform's ``set_wire_rc -signal`` is 32.3 ohm/um.

``flow/scripts/wire_rc.tcl`` holds the fitted values and is written by
``python3 scripts/wire_rc_fit.py LENGTHS SPEF --run r3 --tcl ...``. Its
``set_wire_rc -signal`` (24.5 ohm/um, 0.156 fF/um) weights the layers by r3's
signal length (M2 17%, M3 32%, M4 26%, M5 21%, M6 2%, M7 1%) without the
vias. The fit puts M5 at 19.0 ohm/um and 0.159 fF/um, 1.6% and 7.4%
below the platform's, so ``set_wire_rc -clock -layer M5`` stays.

net12320 at global route
------------------------

``scripts/wire_rc_check.tcl`` loads a database as the flow does (SS
libraries, the flow's constraints), estimates it with the fitted values and
then with the platform's, and reads the worst load slew of one net and the
pins over 320 ps and over 256 ps (the target of ``repair_design
-slew_margin 20``). It ran on r3's global-route database
(``build/flow/grt/5_1_grt.odb``, after r3's repair) in two ways. With
``REROUTE=1`` it repeats ``pin_access`` and ``global_route`` with the stage's
layer adjustments (11 minutes, 3.0 GB, four threads), which is what the stage
holds in memory. Without it, the router rebuilds its routes from the stored
guides (1 minute). The same script on the final database with ``SS.spef``
read 356.6 ps at ``_200448_/A``, sign-off's own figure for SS, so the
session matches sign-off's timer.

Wire figures come from ``scripts/spef_elmore.py`` on each network (coupling
grounded, 0.6 fF a load pin):

=======================================  ==========  ======  ===============  ==========
Parasitics of net12320                   Total R     Wire C  R to worst load  Worst slew
=======================================  ==========  ======  ===============  ==========
extracted, sign-off                      8,312 ohm   15.0    3,227 ohm        356.6 ps
global route, platform values            9,353       18.2    1,437            186.3
global route, fitted values              8,086       16.5    1,160            164.3
stored guides, platform values           9,377       17.6    2,417            308.1
stored guides, fitted values             8,234       16.0    2,030            262.4
placement estimate, platform values      -           -       -                139.3
placement estimate, fitted values        -           -       -                127.0
=======================================  ==========  ======  ===============  ==========

The driver is the LVT BUFx10 at global route and the SLVT one at sign-off
(the ECO swapped it), so the slower driver is on the estimate's side.

The estimate has more resistance and capacitance in total than the
extraction, yet the resistance between the driver and the worst load is
less than half of the extraction's (1.4 against 3.2 kOhm). The detailed
router builds a different tree than the global router for this net, with
its far loads behind 3.2 kOhm. The route has 194 V2 for 93 loads, so M2-M3
jogs on that path are likely, though they were not traced. No
per-layer value can bring the estimate to within 10% of 356.6 ps without
inflating every other net. The fitted values lower the estimate to 164 ps,
further away than the platform's 186 ps. The 122 ps of r3's record was not
reproduced. That probe was not committed, and neither estimate here reads
it.

Slew misses on r3's global-route database:

=====================  ================  ===============  ===============
Estimate               Values            Over 320 ps      Over 256 ps
=====================  ================  ===============  ===============
global route           platform          0                19 pins, 7 nets
global route           fitted            0                7 pins, 1 net
stored guides          platform          0                64 pins, 8 nets
stored guides          fitted            0                28 pins, 1 net
extracted (final)      sign-off          36 pins, 1 net   211 pins, 31 nets
=====================  ================  ===============  ===============

With the fitted values, global-route repair would therefore buffer fewer
nets than r3's, not more.

Over the 668 large nets, the worst load slew at global route against the
extracted one (same net and load count in both databases):

=========================  ===============  ===============  =======================
Values                     Median ratio     10th pct         24 nets over 200 ps
=========================  ===============  ===============  =======================
platform                   1.036            0.946            0.953 (least 0.52)
fitted                     0.975            0.851            0.832 (least 0.46)
=========================  ===============  ===============  =======================

The rerouted figures are from the first of two runs. The second run's global
route differed on 21 of the 668 nets by up to 7.6 ps, and its fitted ratio for
the 24 slowest nets was 0.838; net12320 and the miss counts were the same.

The fitted values take about 12 points off the slowest nets' estimate,
which is more than half of the 20% slew margin. For that reason the flow
keeps the platform's values: ``load.tcl`` does not source
``wire_rc.tcl``. A flow that sources it needs a wider slew margin at global
route.

Not checked
-----------

- The FF corner (382.5 ps at sign-off) was not estimated; only SS was.
- No flow stage was run with the fitted values, so their effect on
  placement, the tree and timing repair is not known.
- The fit comes from one run and from its final database. The ECO before it
  made only Vt swaps, so its wires are the routed ones.
- Capacitance is fitted on total net capacitance with coupling counted as
  ground. The fit's C scatter (11.5% median) is that of the neighbours, which
  no per-layer value captures.
- Why the detailed route of net12320 runs its far loads through a long,
  jogged path was not examined beyond the resistances above.
