Integration of uwb_acq
======================

``uwb_acq`` is a hard block of 220.968 x 184.140 um in ASAP7. It takes samples
from the receive sequencer on its west edge, reports detections on its east
edge, and carries the 160-bit channel-estimate bus from the estimator on its
south edge to the ranging engine on its north edge. It runs on one clock,
``clk``, at 889 ps. It contains nine SRAM macros and, in release 1.2, about
128,400 cells. This page gives what the chip needs to place, connect, time, test and
power it. What happens at the ports cycle by cycle is in the interface page.
How the block is built is in the specification.

This page is for release 1.2, the release handed over to chip
integration. Releases 1.0, 1.0.1 and 1.1 keep the identifier fault that
release 1.2 mends (the README gives it). The pins and the outline are the
same in every release: the ECOs of releases 1.1 and 1.2 keep release 1.0's
ports, pins, pin order, outline and placement (their frozen tables).

Figures come from run r16, release 1.2's run of record, and from its
hand-off views, with a record in ``runs/`` ("Run r16: the run of record of
release 1.2"). r16 is one ``make signoff`` from an empty build, which built
releases 1.0, 1.1 and 1.2 and ended SIGNOFF PASS at every level. Its views
were written by ``make eco2-signoff`` from r16's final database and
sign-off parasitics and read back with ``make eco2-read-handoff``. The
timing models and the harness figures below are those views'. The figures
on the models' ``clk`` slew and output load come from two more runs of the
harness (func, SS), one with a ``clk`` slew of 60 ps and one with 20 fF on
every output, made on the views of run r15, which laid out release 1.2
first; r16's final database and views are byte-equal to r15's (the record
of r16).

Placement and pins
------------------

The block is drawn with its origin at the lower left corner of the die. Its
core is inset 1.296 um from the west and east edges and 1.08 um from the
south and north edges. It should be placed in R0, since each pin edge faces
the unit that it connects to.

Every pin is a 0.2 um deep rectangle on the die edge:

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 20 34

   * - Pins
     - Edge
     - Layer
     - Position (um)
     - Order
   * - clk, rst_n, scan_en, rx_valid, rx_data[0] to [31]
     - west
     - M4
     - y 132.300 to 180.396
     - in this order from the south, about 1.375 apart
   * - scan_in[0] to [31]
     - west
     - M6
     - y 3.920 to 180.240
     - bit 0 southmost, 5.688 apart
   * - report_ready, report_valid, report_status[0] to [15], report_statistic[0] to [31],
       report_bin[0] to [2], report_delay[0] to [6]
     - east
     - M4
     - y 3.420 to 43.260
     - in this order from the south, 0.672 apart
   * - scan_out[0] to [31]
     - east
     - M6
     - y 3.920 to 180.240
     - at the y of the scan_in bit of the same index
   * - feedthrough_in[0] to [159]
     - south
     - M5, M7
     - x 42.684 to 57.936
     - see below
   * - feedthrough_out[0] to [159]
     - north
     - M5, M7
     - x 42.684 to 57.936
     - at the x of the input bit of the same index
   * - VDD, VSS
     - top
     - M9
     - 20 straps each
     - see "Power"

Feedthrough bit i enters at the south edge and leaves at the north edge at
the same x. Even bits are on M5 and odd bits on M7, each on a track of its
layer, about 0.096 um apart on average. The column lies over the second
bank of buffer macros, and the chip can route the bus straight through
without crossing other bits. The x of bit 8k + j, in um:

=====  ======  ======  ======  ======  ======  ======  ======  ======
k      j = 0   1       2       3       4       5       6       7
=====  ======  ======  ======  ======  ======  ======  ======  ======
0      42.684  42.768  42.876  42.960  43.068  43.152  43.260  43.344
1      43.452  43.536  43.644  43.728  43.836  43.920  44.028  44.112
2      44.220  44.304  44.412  44.496  44.604  44.688  44.796  44.880
3      44.988  45.072  45.180  45.264  45.372  45.456  45.564  45.648
4      45.756  45.840  45.948  46.032  46.140  46.224  46.332  46.416
5      46.524  46.608  46.716  46.800  46.908  46.992  47.100  47.184
6      47.292  47.376  47.484  47.568  47.676  47.760  47.868  47.952
7      48.060  48.144  48.252  48.336  48.444  48.528  48.636  48.720
8      48.828  48.912  49.020  49.104  49.212  49.296  49.404  49.488
9      49.596  49.680  49.788  49.872  49.980  50.064  50.172  50.256
10     50.364  50.448  50.556  50.640  50.748  50.832  50.940  51.024
11     51.132  51.216  51.324  51.408  51.516  51.600  51.708  51.792
12     51.900  51.984  52.092  52.176  52.284  52.368  52.476  52.560
13     52.668  52.752  52.860  52.944  53.052  53.136  53.244  53.328
14     53.436  53.520  53.628  53.712  53.820  53.904  54.012  54.096
15     54.204  54.288  54.396  54.480  54.588  54.672  54.780  54.864
16     54.972  55.056  55.164  55.248  55.356  55.440  55.548  55.632
17     55.740  55.824  55.932  56.016  56.124  56.208  56.316  56.400
18     56.508  56.592  56.700  56.784  56.892  56.976  57.084  57.168
19     57.276  57.360  57.468  57.552  57.660  57.744  57.852  57.936
=====  ======  ======  ======  ======  ======  ======  ======  ======

The abstract blocks M1 to M8 over the whole die, because the block routes
signals on M1 to M7 and its supply grid has M8 straps over the macros and M8
pads under every M9 strap. Nothing of the chip can therefore cross the block
below M9. On M9, only the chip's own straps of the same net and at the same x
as the block's may cross it. A placement halo of 2 um is suggested around the
block, the same halo that the block keeps around its own macros, so that the
chip's rows end clear of the pins and every pin can be reached on its own
layer.

Port timing
-----------

Every port budget is the time outside the block. It counts from the mean
arrival of the clock at the block's registers, not from the ``clk`` pin. In
r16 that mean arrival is 458.1 ps after the edge at the ``clk`` pin at SS,
331.3 ps at TT and 261.0 ps at FF. Those figures include the BUFx2 that drives
``clk`` in sign-off, which adds 48 to 65 ps at SS and 20 to 33 ps at FF
(early and late, from r16's sign-off path reports). For
example, an rx word must reach the ``rx_data`` pins within 355 ps of the
block's mean register clock edge that launches it, which leaves 534 ps inside
the block.

===========================  ======  ==================  ==================
Ports                        Dir     func (889 ps)       shift (10 ns)
===========================  ======  ==================  ==================
rx_valid, rx_data            in      355 ps              3,000 ps
report_ready                 in      445 ps              3,000 ps
report outputs               out     445 ps              3,000 ps
feedthrough_in               in      445 ps              3,000 ps
feedthrough_out              out     445 ps              3,000 ps
scan_en, scan_in             in      266.7 ps            3,000 ps
scan_out                     out     266.7 ps            3,000 ps
===========================  ======  ==================  ==================

The budgets are the maximum delays. Minimum delays are 0, so an input must
not change before the block's mean clock edge, and the hold margins below
are what sign-off found beyond that. Sign-off drives every input with a
BUFx2 and loads every output with 5 fF. ``rst_n`` has no budget, since it is
asynchronous. Inside the block its wire to the synchronizer is bounded to
889 ps.

Sign-off measured these margins in r16 (worst slack of each group, setup and
hold, in ps):

=====================  ===============  ===============  ===============
Ports                  func SS          func TT          func FF
=====================  ===============  ===============  ===============
rx_valid, rx_data      229.5 / 40.4     326.5 / 19.7     374.7 / 9.3
report_ready           176.3 / 43.1     251.8 / 31.9     287.8 / 20.9
report outputs         77.3 / 110.2     155.3 / 73.0     198.3 / 51.7
feedthrough_in         64.6 / 66.9      184.7 / 37.2     248.2 / 17.9
feedthrough_out        176.0 / 105.9    258.7 / 73.5     308.1 / 52.7
scan_in                313.4 / 13.2     388.3 / 13.5     427.4 / 8.9
scan_out               277.1 / 109.2    355.2 / 70.9     404.4 / 48.8
=====================  ===============  ===============  ===============

In r16's shift mode the setup slack of every group is above 6.4 ns, and hold
is the same as in func. ``scan_en``, timed in shift only, has 6,415.7 ps of
setup at SS and 76.1 ps of hold at FF. ``rst_n`` has 843.3 ps of its 889 ps
bound left at SS in r16.

Clock
-----

The clock enters on the west edge and reaches 17,283 registers, the nine
macros and the clock gates through a buffered tree on M4 to M7. In r16, from
a rising edge at the ``clk`` pin with the slews of "Timing models", the
registers' clock arrives 363.6 to 470.2 ps later at SS and 214.2 to 285.9 ps
later at FF, early and late with the derates (the models' clock tree arcs),
and 414.5 ps (SS) and 245.6 ps (FF) later on average. With the BUFx2 driver
of sign-off, whose own delay comes on top, the mean arrival is the 458.1 ps
(SS) and 261.0 ps (FF) given above. The skew is 47.9 ps over the registers, as
r16's sign-off measures it. Over every register and macro clock pin it is
52.6 ps at SS and 41.5 ps at FF (r16, ``make clock-skew``), against 80 ps
allowed. The 478 registers on port paths of the func mode lie within 21.4 ps
of the mean at SS, against the 44.5 ps that sign-off allows. Sign-off's port
skew figure of 24.0 ps in r16 is that of the shift mode, which counts every
register as a port register and allows 500 ps.

In r16 the ``clk`` pin loads its driver with 15.8 fF at SS (16.1 fF at FF).
Sign-off's BUFx2 gives it a slew of 130 ps at SS and 58 ps at FF, and the
timing models are written for these slews. At the register clock pins the
worst slew is 55.4 ps at TT in r16, against a limit of 60.

Timing models
-------------

The Liberty models give every arc against the clock edge at the ``clk`` pin.
The block's own clock tree is inside every arc, so the chip must not add a
latency for the block. It propagates its clock to the ``clk`` pin and times
the model from that arrival. The chip's registers that talk to the block
should get their clock edge where the budgets count from, which is the
``clk`` pin arrival plus the block's mean register latency (414.5 ps at SS
and 245.6 ps at FF in r16). The two clock tree arcs of ``clk``
(``min_clock_tree_path`` and ``max_clock_tree_path``) give the earliest and
latest register arrival for a chip tree that balances against the block.

The arcs include the block's 5% on-chip derates, early and late, but no clock
uncertainty. The chip must therefore not derate the ``uwb_acq`` instance
again, and it applies its own uncertainty. Each model has an ``_early`` copy
that differs only in its clock-to-output tables, which give the early figure
for hold paths. In OpenSTA, for example::

    read_liberty -max uwb_acq_ss.lib
    read_liberty -min uwb_acq_ss_early.lib
    set_timing_derate -early 1.0 [get_cells u_uwb_acq]
    set_timing_derate -late 1.0 [get_cells u_uwb_acq]

The models are written for these conditions at the ports, and are exact
there:

===========================  ==========  ==========
Condition                    SS          FF
===========================  ==========  ==========
``clk`` slew                 130 ps      58 ps
input slew                   15 ps       8 ps
output load                  5 fF        5 fF
===========================  ==========  ==========

Setup and hold are single values, so they do not follow the chip's ``clk``
slew. On r15's views at SS, a ``clk`` slew of 60 ps instead of 130 ps moved every arc
by 5.6 to 9.7 ps, with input setup and output hold optimistic (477 of the
harness's 954 func arcs failed). The chip's driver should
therefore give ``clk`` about the slew in the table. The clock-to-output
tables follow the load, and at 20 fF on every output they stay within 5.5 ps
of the netlist on r15's views (952 of 954 arcs passed, the worst ``scan_out[10]``
setup at -5.5 ps).

The shift mode has models of its own (``uwb_acq_shift_ss.lib`` and
``uwb_acq_shift_ff.lib``, with their ``_early`` copies), written from the
shift constraints with ``scan_en`` free. Only these carry arcs on
``scan_en``, since the func models hold it at 0. ``rst_n`` has no arc in any
model, because it is asynchronous.

``make read-handoff`` checks the models in a chip-level harness. Every port
bit of the block gets an ideal register outside it, clocked so that the
specification's budget stands exactly at the pin. The harness is timed once
with the models and once with the final netlist and sign-off's parasitics,
at SS and FF, in func and shift. An arc passes when the model is within 5 ps
of the netlist or pessimistic by at most 10 ps. In r16 all 3,820 arcs passed,
with the model minus the netlist between -2.1 and +2.0 ps, so the chip needs
no margin for the models beyond the port budgets.

Reset
-----

``rst_n`` is active low and may change at any time relative to ``clk``. It
passes a two-flop synchronizer, so both its assertion and its release reach
the logic two clock edges after the first edge that samples them. The clock
must therefore run during reset, and a low pulse that no rising edge of
``clk`` samples has no effect. While the internal reset is active:

- ``rx_valid`` and ``rx_data`` are ignored.
- ``report_valid`` is 0, so no report is offered or taken. ``report_delay``,
  ``report_bin``, ``report_statistic`` and ``report_status`` keep their last
  values (unknown after power-up), or take those of a report decided at the
  first edge of the internal reset, which is never offered.
- ``report_ready`` is ignored.
- ``feedthrough_out`` keeps following ``feedthrough_in`` two cycles later,
  since the feedthrough has no reset.
- ``scan_out`` shows the last register of each chain, which has no
  functional meaning.

In the first cycle after the internal reset ends the block takes an rx word.
No report is offered then, because the queue is empty. The interface page,
section "Reset", gives the exact cycles.

Scan
----

The block has full scan with mux-D flops in 32 chains, of 539 to 546 flops
each in r16's netlist.
Chain i runs from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the
east edge. The chains were stitched after placement, clock-gate group by
group, so a chain is not a straight band of the core. The macros are in no
chain. The scan flops have only an inverting output, so the polarity of the
shifted bit alternates along a chain. ``uwb_acq_scan_chains.txt`` in the
hand-off lists every chain from ``scan_in`` to ``scan_out``, each flop by
instance name and with its polarity. It is written from the final database
by ``flow/scripts/scan_order.tcl``.

Shift with ``scan_en`` at 1 and ``clk`` at 100 MHz (10 ns). Every clock gate
has ``scan_en`` as its test enable, so all registers shift. ``scan_en`` must
settle within one shift period before a capture edge, and capture runs at the
shift rate. ``scan_en`` is held to the shift mode's port budget, 30% of the
10 ns period, for setup at SS and hold at FF. The chip must meet the same
budget for ``scan_in`` and ``scan_out``.

Power
-----

The block has one supply, VDD at 0.7 V, and ground, VSS. Both are pins on
M9, 20 straps each, 1.6 um wide and 182 um long, at a pitch of 10.8 um per
net. The VSS straps have their west edges at x = 3.196 + 10.8k um, and the
VDD straps at x = 8.596 + 10.8k um, for k = 0 to 19. The chip feeds each strap
from above or with its own M9 straps at the same x.

Each rail may drop 3% of the supply, 21 mV. Sign-off measured a static drop of
13.2 mV (1.89%) on the worst rail in r16, with every strap fed as an ideal
source. That rail is VDD, at a buffer of bank A's clock, and VSS drops
8.75 mV. The chip's own grid drop comes on top of that.

The workload run of the testbench (889 ps, TT) takes 80.8 mW in r16: 11.0 mW
in the clock tree, 16.3 mW in the registers, 23.3 mW in the other cells and
30.2 mW in the macros. Leakage is 0.24 mW of the total. The macros' share is
the 30 mW that the specification states for them (3 mW for each of the eight
128x64 macros and 6 mW for the 256x128 one): sign-off reads views of the
macros' Liberty without its placeholder power (``runs/power_macros.rst``). It
is not a figure of the real SRAMs, so power and IR drop are estimates.

Views
-----

``make eco2-handoff`` writes release 1.2's views into ``build/handoff_eco2``
from its final database, and ``make signoff`` runs it. It runs after
sign-off, since it copies sign-off's parasitics. The record of run r16
gives how its views read back.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content and how it was made
   * - ``uwb_acq.gds``
     - Layout merged by KLayout from the final DEF and the kit's cell GDS, top cell ``uwb_acq``.
       The kit has no layout for the SRAM macros, so ``fakeram7_128x64`` and ``fakeram_256x128``
       are empty cells for the chip's SRAM layout to replace.
   * - ``uwb_acq.lef``
     - Abstract of the die size, with every pin on its edge and layer, VDD and VSS on M9, and
       obstructions on M1 to M8.
   * - ``uwb_acq.v``
     - Final netlist, without taps, fill and decap cells.
   * - ``uwb_acq_lvs.v``
     - Final netlist with VDD and VSS and every cell, for LVS.
   * - ``uwb_acq_ss.spef``, ``uwb_acq_tt.spef``, ``uwb_acq_ff.spef``
     - Sign-off's extraction of the final layout, one for each corner that it times. The kit has
       one set of extraction rules, so the three files are the same.
   * - ``uwb_acq_ss.lib``, ``uwb_acq_ss_early.lib``
     - Timing model at SS (0.63 V, 100 C) and its early copy, written in a session with only SS
       loaded, from the func constraints with the port slews of "Timing models".
   * - ``uwb_acq_ff.lib``, ``uwb_acq_ff_early.lib``
     - The same at FF (0.77 V, 0 C).
   * - ``uwb_acq_shift_ss.lib``, ``uwb_acq_shift_ff.lib`` and their ``_early`` copies
     - The same from the shift constraints.
   * - ``uwb_acq_func.sdc``, ``uwb_acq_shift.sdc``
     - Constraints of each mode as sign-off reads them, written out after reading the project's
       constraints on the final database with the SS and FF parasitics. Times are in ps and
       capacitances in fF.
   * - ``uwb_acq_scan_chains.txt``
     - Scan chain order and polarity.

The constraints hold each budget against one register near the mean clock
arrival (``-reference_pin``). Once the netlist and parasitics are loaded,
that register's arrival is computed at every corner. The shift constraints,
and so ``uwb_acq_shift.sdc``, leave ``scan_en`` free, and a plain OpenSTA
session with either file leaves no endpoint untimed.

The SRAMs have one typical timing view, which sign-off derates by 10% at
every corner. Every path into or out of a macro, and the macros' power,
therefore rest on that view and are estimates. No port path passes through a
macro, so the port timing and the models' arcs do not depend on it.

Open items
----------

- The models' setup and hold do not follow the ``clk`` slew (see "Timing
  models").
- The GDS has no SRAM layout (see "Views").
