Specification of uwb_acq
========================

``uwb_acq`` searches the preamble of a UWB burst over a grid of code delays by
eight carrier-offset bins. Samples from the receive sequencer are derotated
once per bin and summed, symbol over symbol, into one bank of a ping-pong
coherent buffer. When a block of N symbols is complete the banks exchange
roles, and the closed bank is correlated against the ternary preamble code by
16 correlator lanes while the next block fills the other bank. A detector
turns each lane result into an energy, keeps a sequential likelihood
statistic for each of the 1,016 cells of the grid, prunes cells that fall
below a lower threshold and reports when exactly one cell remains above an
upper threshold.

The block is hardened flat in ASAP7 on one clock, ``clk``, at 889 ps. What is
seen at the ports, with every latency, is in the interface page. This page
gives the arithmetic, the structure, the floorplan and the budgets.

Datapath
--------

All values are two's complement. A right shift is arithmetic and truncates
toward minus infinity. Saturation to W bits clamps to the range
-2^(W-1) to 2^(W-1) - 1. Every stored sum saturates.

Derotator
~~~~~~~~~

Each bin b (0 to 7) has a 24-bit phase step

   step_b = (seed + (2b - 7) * half_spacing) mod 2^24

so that the bins sit at (b - 3.5) bin spacings from the seed. The seed and
half_spacing are those of the active context at the block's first sample.
The sample with number n in its block (n = sL + p) is derotated by the phase

   phase_b(n) = (n * step_b) mod 2^24

so the phase starts at 0 with every block. The table index is
k = phase_b(n) >> 18 (six bits), and

   C = cos_table[k],  S = sin_table[k]

with sin_table[k] = round(127 sin(2 pi k / 64)) and
cos_table[k] = sin_table[(k + 16) mod 64]. The quarter wave, k = 0 to 16, is

   0, 12, 25, 37, 49, 60, 71, 81, 90, 98, 106, 112, 117, 122, 125, 126, 127

and the rest follows from sin(pi - x) = sin(x) and sin(x + pi) = -sin(x). The
derotated sample is (I + jQ)(C - jS), shifted right by 3:

   dI = (I*C + Q*S) >> 3
   dQ = (Q*C - I*S) >> 3

Each lies in -4064 to 4063.

Coherent buffer
~~~~~~~~~~~~~~~

A bank holds 128 rows (chip positions) by 8 bins of 16-bit I and Q. For a
block of N symbols the row p < L of bin b holds

   acc(p, b) = sat16( ... sat16(sat16(d(0)) + d(1)) ... + d(N - 1))

where d(s) is the derotated sample of symbol s at position p. Symbol 0 is
written without a read, so a bank is never cleared. Rows at or above L are
never written by this block and may hold anything.

The open bank's single port serves one prefetch read and one write-back per
sample. For a sample decoded in cycle e, the row of the next sample is read at
the edge that ends e + 3 and held in a register, the saturated sum of this
sample is formed from that register and the derotated value and registered,
and the row is written back at the edge that ends e + 4. Samples are at least
two cycles apart, so a read and a write never meet, and no path runs from a
macro's read data through the adder into a macro in one cycle. At L = 1 the
next row is the same row, and the registered sum is forwarded instead of
read.

Macro m (0 to 3) of a bank holds bins 2m and 2m + 1 at address p: bits 15:0
I of bin 2m, 31:16 Q of bin 2m, 47:32 I of bin 2m + 1, 63:48 Q of bin 2m + 1.

Correlation
~~~~~~~~~~~

The search reads row p of the closed bank for p = 0 to 127. The broadcast
operand of each bin is 12 bits:

   opI(p, b) = acc_I(p, b) >> 4,  opQ(p, b) = acc_Q(p, b) >> 4   for p < L
   opI(p, b) = opQ(p, b) = 0                                    for p >= L

With the chip c(i) in {-1, 0, +1} from the code, the lane working on delay d
forms for each bin

   A(d, b) = sum over p = 0..127 of c((p - d) mod L) * op(p, b)

in I and Q, with a 19-bit accumulator that saturates at every step. The first
position loads c * op, whatever the chip. With L at most 127 and 12-bit
operands the sum stays within 19 bits, so the saturation never acts for legal
inputs; it is kept so that the stored value is defined in every case.

Statistic
~~~~~~~~~

For cell (d, b) the energy is

   E = A_I^2 + A_Q^2          (up to 38 bits, unsigned)
   u = (E >> shift) - bias

Let x be the stored statistic, or 0 when the pass is fresh. If the pass is not
fresh and x < lower, the cell is pruned: it keeps x and is not written. Else

   x' = sat32(x + u)

computed without overflow before the saturation. The cell is alive when its
statistic is at or above lower. Cells with d >= L are not valid: they are not
read, written or counted.

Cell (d, b) is stored at word 2d + (b >> 2) of the statistic memory, in bits
32(b mod 4) + 31 down to 32(b mod 4). The 127 delays use 254 of the 256 words.

Structure
---------

============================  =================================================
Unit                          Job
============================  =================================================
rx front end                  input register, word decode, spacing and framing,
                              chip and symbol counts, error counter
contexts                      shadow and active sets, write decode, commit lock,
                              swap at the flagged sample, search identifier
derotator                     eight phase accumulators, sine table, complex
                              multiply and shift, two cycles per sample
coherent buffer               banks A and B of four fakeram7_128x64 each,
                              read-modify-write on the open bank, search read
                              on the search bank, bank roles, field sets
search controller             grid and pass timeline, pass choice, preload,
                              code feed, the ``advance`` register
correlator lanes (16)         operand, chip, eight complex accumulators,
                              result registers
detector                      drain, energy, statistic read-modify-write on
                              fakeram_256x128, flags, decision
report queue                  one entry, registered report_ready
feedthrough                   two stages of 160 flops
============================  =================================================

Search pipeline
~~~~~~~~~~~~~~~

=====  =====================================  =================================
Cycle  Stage                                  Placed
=====  =====================================  =================================
0      address register (bank, position)      search controller
1      macro read                             bank B column
2      read register, 256 bits                channel beside the banks
3      broadcast register, 192 bits           west edge of the lane array
4      lane operand register                  each lane
5      accumulator                            each lane
=====  =====================================  =================================

From buffer address to accumulator is 5 cycles, as the requirements bound
it, so no register can be added between stages 3 and 4. The broadcast crosses
the lane array in one hop. All stages move only in advancing cycles.

Lane l at position p needs chip c((p - d) mod L), which lane l - 1 held one
cycle earlier. The chips therefore step from lane to lane through a 2-bit
register in each lane, and lane 0 takes them from the code feed. At each pass
start the chain is loaded in parallel from a 16-entry preload chain that the
controller fills in the 16 cycles before the pass.

On the last position of a pass each lane copies its eight accumulators into a
result register. The detector drains the 128 cells of a pass, one per cycle,
before the next pass's copy.

The accumulators hold through a clock gate when the chip is 0, except at the
first position, where the gate is open and the load is c times the operand.

Pass choice and overlap
~~~~~~~~~~~~~~~~~~~~~~~

A grid over L chips has P = ceil(L / 16) passes, 8 at L = 127. A pass whose
cells were all pruned in an earlier grid of the same search is skipped. The
alive flag of a pass is not known until its drain ends, 288 advancing cycles
after the pass started, and the next grid can start before that. Such a pass
is pending and is run. Running a pass whose cells are all pruned changes no
statistic, so the choice changes only the time the grid takes.

Throughput
~~~~~~~~~~

A grid busies its bank up to cycle 17 + 128 P after the block's last
sample. Samples arrive at 499.2 Mchip/s, 1125/499.2 = 2.2536 cycles apart on
average, so a block of N symbols spans at least floor(2.2536 N L) cycles
between its last sample and the next block's. A block length is safe when
that is at least 18 + 128 P, which leaves one cycle to spare:

=============================  =============================================
Shortest safe N                Code lengths L
=============================  =============================================
4                              31-32, 45-48, 59-64, 73-80, 88-96, 102-112,
                               116-127
5                              13-16, 25-30, 36-44, 49-58, 65-72, 81-87,
                               97-101, 113-115
6                              11-12, 21-24, 33-35
7                              10, 18-20
8                              9, 17
9, 10, 11, 13, 17, 22, 33, 65  8, 7, 6, 5, 4, 3, 2, 1
=============================  =============================================

At L = 127 four symbols take at least 1,144 cycles against 1,042, and at
L = 31 at least 279 against 274. At L = 113 four symbols take 1,018 cycles
against 1,042, so every other block is discarded.

The report of a grid comes 178 + 128 P_run cycles after its block's last
sample, plus stalls, 1,202 cycles at L = 127 with all passes run.

Clocking
--------

There is one clock, ``clk``, at 889 ps (1.125 GHz) at SS. Every register,
clock gate and macro is on it, through one buffered tree on M4 to M7. For a
path between two registers at SS the period is divided as follows:

=================================================  ============  =====================
Part                                               ps            Source
=================================================  ============  =====================
period                                             889           requirements
setup uncertainty                                  27            requirements
derates on the tree that the two registers do      up to 40      5% each way on the
not share                                                        about 400 ps of tree
left for clock to output, logic, wires and setup   at least 822
=================================================  ============  =====================

Skew comes on top. The requirements allow 80 ps, 9% of the period. A register
clocked later than its launching register gains setup time and loses hold
time by the same amount, so a path whose capture clock is early by the full
80 ps has 742 ps left.

The insertion delay matters through the derates. Sign-off times the
launching branch 5% late and the capturing branch 5% early, so every 100 ps of
tree that two registers do not share costs up to 10 ps of the period at SS.
In r9 the tree below the ``clk`` pin is about 400 ps at SS (the mean arrival
of 457.9 ps less 48 to 65 ps for the BUFx2 that drives the pin in sign-off),
which gives the 40 ps above. At FF hold has 8 ps of uncertainty and, on about
235 ps of tree (r9's 260.9 ps less 20 to 33 ps), up to 24 ps of derates,
which hold repair has to cover.

Port budgets count from the mean clock arrival at the registers. A register
on a port path that is clocked 30 ps after the mean loses those 30 ps from its
port budget, so sign-off holds such registers within 5% of the period of the
mean (44.5 ps), and the first and last register of each port sits near its
pins. An rx input thus has 889 - 355 = 534 ps inside the block, and the
feedthrough and report ports 444 ps, less the uncertainty and the register's
offset from the mean.

In r9 the skew over every register and macro clock pin is 52.0 ps at SS and
41.3 ps at FF on the extracted parasitics, and the 478 port registers of the
func mode lie within 21.5 ps of the mean at SS. Sign-off's port skew of
23.7 ps in r9 is that of the shift mode, where it counts every register as a
port register against a bound of 500 ps. After the ECO stage of r9, setup has
11.1 ps to spare at SS and hold 5.1 ps at FF.

Clock gates are ICG cells of the kit behind the ``acq_clock_gate`` wrapper,
with the test enable on ``scan_en``. They gate each lane's accumulators and
result registers, each bank's macros, the stage-2 read register, the
statistic macro, and the register groups that load rarely: each shadow
context field, the active context, the field set, the derotator's sample and
operand registers, and the buffer's prefetch and sum registers.

Reset
~~~~~

The reset input passes a two-flop synchronizer and resets the control state
synchronously. Datapath registers have no reset.

Scan
~~~~

Scan is full, with mux-D flops, 32 chains stitched after global placement:
the flops are taken clock-gate group by group, each group in a snake over
its placed flops, and the sequence is cut into 32 chains of equal length, so
that few chain hops join two groups whose clock arrivals differ. The macros
are in no chain.

In test, ``scan_en`` at 1 shifts the chains and at 0 captures. The clock
runs at the shift rate (10 ns) for both, so a capture edge is one shift
period after the last shift edge. The tester changes ``scan_en`` only between
clock edges, and it must settle within one shift period before the next edge.
It is timed as a shift-mode input like ``scan_in``: its port budget is 30% of
the 10 ns period (3 ns), setup is checked at SS and hold at FF, and the
shift constraints leave it free rather than holding it at 1. In functional
mode it is held at 0. The flow times ``scan_en`` at the functional period
with the same 30% budget, which is stricter than the shift mode, and builds
its net as a balanced buffer tree (at most 20 loads on a leaf buffer).

Floorplan
---------

The core is a rectangle 1.2 times as wide as it is tall, at 52% utilization
from the synthesized area, fixed at RTL freeze. The area counts the flops at
the size of their scan twins, since the swap comes before placement, and an
estimate of the taps:

===========================================  ==============
Item                                         Freeze (p4)
===========================================  ==============
standard cells, flops at scan size           16,241.9 um2
macros (eight 128x64, one 256x128)           4,293.7 um2
taps (4,269, about one every 50 um of row)   124.5 um2
core area at 52%                             39,731 um2
core height, sqrt(area / 1.2)                181.96 um
rounded to rows of 0.27 um                   674 rows, 181.980 um
core width, 1.2 times the height             218.376 um (4,044 sites)
utilization of the core as built             51.99%
===========================================  ==============

The die adds four rows (1.08 um) at the south and north and 1.2 times that
(1.296 um) at the west and east, so it keeps the 1.2:1 shape: 220.968 x
184.140 um. The table gives the figures of run p4, the netlist of the RTL
freeze, from which the outline was fixed.

The netlist has grown since the freeze, and the outline was kept. In r9 the
floorplan reports 16,514.1 um2 of standard cells with the flops at scan size,
the same 4,293.7 um2 of macros and 125.9 um2 for an estimated 4,317 taps, so
the frozen core is 52.68% full at the start of placement, within the 1% that
the utilization check allows. At 52% that area would have asked for 678 rows
by 4,068 sites. The tap step of r9 inserted 4,262 cells (2,068 end caps and
2,194 taps), and r9's die measures 220.968 x 184.140 um.

From west to east: bank A, four macros stacked against the west core edge,
pins facing east; a channel with the derotator, the read-modify-write logic
and the read registers; bank B, pins facing west into the same channel; the
search controller and broadcast register; the lane array in delay order; the
detector; and the statistic macro against the east edge, pins facing west.
The rx pins and contexts sit north of bank A. The report queue and its pins
are on the east edge.

Each bank is a stack of four 16.72 x 21.6 um macros, 2.16 um apart so that a
macro's lowest pin wire keeps its spacing to the macro below, 92.88 um in
all. The stacks stand with 40% of the free core height south of them (y =
36.72 to 129.60 um), and the statistic macro (16.72 x 84 um) is level with
their top.

The channel is 24 um wide, from bank A's east edge (x = 18.016 um) to bank
B's west edge (42.016 um), and 20 um between the 2 um halos. Its cells do not
set that width. In r9's placement the channel held 4,952 cells (700 flops)
with 661.5 um2, 36% of its area, which at the 70% density cap that the
floorplan puts on it would need 10.2 um. These are the cells whose center
lies in the 20 x 92.88 um between the halos and stacks, not counting its 688
taps. In r9's final database, with the clock tree and hold buffers, the same
area holds 5,982 cells with 759.0 um2 (41%), which would need 11.7 um. The
rest of the width carries the wiring of the 1,104 macro pins that face into
the channel, 138 on the edge of each macro, on M4 at a pitch of 0.144 um.
r9's global route found no overflow on any layer.

The feedthrough pins are on the south and north edges over bank B's column,
bit i at the same x on both. Stage-1 flops sit at the south end of that
column and stage-2 flops at the north end, and the wires run on M5 and M7
over the macros, which block M1 to M4 only. The 160 bits take 15.3 um
(x = 42.684 to 57.936 um), within bank B's 16.72 um. The broadcast keeps the
vertical tracks of the lane array.

Power
-----

The supply uses M8 and M9 above the signal layers, with the block's supply
pins on M9. Over the rows, the M1 and M2 rails reach pairs of 1.6 um M9
straps (10.8 um pitch) through stacked vias, two cuts wide. M8 carries no
strap over the rows: an M8 strap lies along the rails of both nets, so the
rails of the other net under it could reach no M9 strap. Each macro has an
M5 grid over its M4 supply stripes, with M8 straps across it that join the
M9 straps.

The supply is 0.7 V at TT, and each rail may drop 3% of it, 21 mV. On the
testbench's workload at TT the block takes 80.8 mW in r9, 115 mA. Of that,
43 mA is in the macros (30.2 mW, an estimate, since sign-off counts only the
specification's 30 mW for them and 0.15 mW of switching on their outputs)
and 72 mA in the standard cells (50.6 mW). The M9 straps are taken as fed
along their length by the chip, as sign-off does, so the drop lies in the
rails and via stacks below the straps:

- A VDD rail, one of about 338, has 20 segments of 10.8 um between its stacks.
  Each carries about 72 mA / (338 x 20) = 10.7 uA. With the M1 and M2 rails of
  0.018 um in parallel (70.4 and 46.2 ohm/um at that width, 27.9 ohm/um
  together), a segment fed from both ends drops I R / 8 = 10.7 uA x 301 ohm /
  8 = 0.4 mV.
- A stack from M2 to M9 has two cuts on each of V2 to V8 (17.2, 17.2, 11.8,
  11.8, 8.2, 8.2 and 6.3 ohm a cut), 40 ohm in all. It carries about one
  segment's current, 0.4 mV.

The average row thus drops under 1 mV, and straps twice as far apart would
give about 2.5 mV. The 10.8 um pitch (40 rows) leaves the rest of the budget
for places where the current is far above the average. In r9 each bank macro
draws about 4.3 mA (the specification's 3 mW and at most 0.03 mW of switching
on its outputs) and the statistic macro about 8.6 mA (6 mW), which reach them
through the M8 straps and the M5 grid above.

In r9 sign-off measured 13.2 mV (1.89%) on VDD, at the clock buffer beside
bank A where r3's and r8's worst points also lay
(``clkbuf_1_1__f_u_front.u_buffer.bank_a_clk`` at x = 20.574 um,
y = 111.51 um). On VSS it measured 8.74 mV (1.25%), at the root buffer of
lane 8's gated accumulator clock just east of bank B (x = 61.29 um,
y = 82.62 um). Those points have not been broken down into rail, stack and
macro grid.
