Run r7: the clock gates' repair fix through sign-off, a working run
===================================================================

Run r7 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone with its own ``build/`` (a link to a folder under ``/var/cache``, empty
at the start), started at 18:31 on 2026-12-22 on commit 97db7b5 on a new
machine, on cores 0 to 7 with nothing else running until global route. It
stopped in global route and was brought forward twice, so it is a working
run, not the run of record:

1. At 97db7b5 the global-route stage stopped 20 minutes in with RSZ-3006:
   ``repair_design`` could not insert a buffer before the loads of
   ``u_front.u_contexts.load_upper``, since one load was the enable pin of
   a clock gate that commit 8565c34 had set dont-touch. A probe on r7's tree
   database with the placement estimate gave the same stop with the cells
   dont-touch, and with the gates' masters barred (dont-use) it repaired all
   64 nets it found and left every clock gate's master as it was. Commit
   0d013c0 bars the masters in the tree and global-route stages; the clone
   was brought to it at 19:37, and make ran again from the tree stage.
2. At 20:41, while detailed route ran, the clone was brought to 9552d29,
   which changes only the ECO stage's script (below), not an input of the
   route stage.

The stages before the tree ran at 97db7b5, whose inputs to them are the same
as at 9552d29; run r8, a clean clone started at 9552d29, gave byte-equal databases
through placement (sha256 of the synthesis netlist and of each database up to
``3_3_place.odb``).

Stages
------

=================  ========  ==========================================================
stage              time      result
=================  ========  ==========================================================
synthesis          188 s     119,999 cells (sign-off's count), 17,273 flops
floorplan to scan  36 s      floorplan, macros, pins, grid and scan swap
global placement   1,220 s   timing-driven
stitch, placement  107 s     utilization at the start of placement 52.68%; scan_en tree
                             of 17,359 loads in four levels
tree               323 s     225 delay buffers; after repair SS setup -9.9 ps, hold
                             +12.6 ps SS, +4.5 ps FF; 124,600 cells, 4,663 hold
                             buffers; spread 44.2 ps SS, 33.8 ps FF (estimate)
global route       1,675 s   120 nets split; no overflow (M2 52.6%, M3 45.7%);
                             912,518 um; after repair SS setup -21.7 ps (TNS
                             -7,346 ps), hold +16.2 ps SS, +14.4 ps FF; 128,203 cells,
                             3,175 hold buffers; spread 82.6 ps SS (see below)
detailed route     3,811 s   41.3 GB peak; markers 27,767, 2,265, 1,118, 22, 9, 9, 0 in
                             seven iterations; 698,738 um, 1,231,357 vias; extracted SS
                             setup -12.4 ps, hold -9.9 ps SS, +0.1 ps FF
ECO                153 s     16 tree cells back to LVT, then 2 Vt swaps for setup and
                             10 for hold; SS setup +11.1 ps, hold +6.5 ps SS, +5.1 ps
                             FF; spread 52.0 ps SS, 33.7 ps FF; no miss; no routing
final              154 s     GDS, DEF, netlist, parasitics
sign-off           1,211 s   SIGNOFF FAIL: crossings only (below)
=================  ========  ==========================================================

Clock skew: global route's repair swaps the tree's buffers
-----------------------------------------------------------

With the clock gates' masters barred, global route's ``repair_timing``
swapped 16 cells of the clock tree from LVT to SLVT: six ``clock_delay_*``
BUFx2 and ten BUFx12 (``delaybuf_*``, ``clkbuf_leaf_12_clk``,
``clkbuf_leaf_20_clk``, ``clkbuf_1_0_0_clk``, ``clkbuf_1_1_0_clk`` and the
root ``clkbuf_0_clk``), on the branches that feed the input gates of lanes 6
and 9. Those lanes' input registers came about 45 ps early (lane 6: 489.0 to
498.8 ps at SS against about 535 to 570 ps for the rest), and the spread at
SS on the global-route estimate rose from 51.7 to 82.6 ps. These are the
same branches whose gates r6's repair swapped (``runs/run_r6.rst``). An odb
query compared the masters of each clock gate and of the drivers of the
clock nets on the tree and global-route databases.

On r7's global-route database, with the placement estimate, giving the 16
cells back their LVT took the spread at SS from 74.6 to 45.6 ps and SS setup
from -26.4 to -5.8 ps (hold at FF +10.5 to +6.2 ps): the swaps made the
tree worse and timing no better. Commit 9552d29 therefore has the ECO stage
restore the tree's Vt (every driver of a clock net other than a clock gate
goes back to LVT, the Vt of the tree stage's buffers) before its own Vt
swaps, which then read the misses after the restore. On the routed database
it did this:

==========================================  ==========  ==========  ============  ============
ECO step (extracted parasitics)             SS setup    SS hold     FF hold       spread SS/FF
==========================================  ==========  ==========  ============  ============
routed                                      -12.4 ps    -9.9 ps     +0.1 ps       72.2 / 36.4
tree cells back to LVT (16)                 +4.9 ps     -14.2 ps    +0.1 ps       52.0 / 33.7
Vt swaps (2 setup, 10 hold)                 +11.1 ps    +6.5 ps     +5.1 ps       52.0 / 33.7
==========================================  ==========  ==========  ============  ============

Keeping the tree's cells out of global route's repair itself (so that the
route starts from the tree as built) is not yet done; it changes every
stage from global route on and needs a run of its own.

Sign-off
--------

``signoff run signoff/uwb_acq.toml --out build/signoff_full --record`` ended
``SIGNOFF FAIL`` with 27 checks passed and one failed, crossings (4 of 5
items): in the shift mode the reset pin reaches ``u_reset_sync.sync_first``
with no ``[[crossing]]`` entry, since the configuration listed the reset
crossing for the func mode only. Since the review of r3 (R3-2), the shift
mode leaves ``scan_en`` free, so the path from ``rst_n`` through the scan
flop's data input is live there; r3's sign-off held ``scan_en`` at 0 and did
not see it, and r4's crossings check stopped on the netlist names. Commit
463dc0f adds an entry of the reset scheme for the shift mode, and
``signoff run --only crossings`` with it on r7's final netlist
(``build/signoff_crossings_x2``) passed 6 of 6 items. Not applicable: frozen,
antenna, rebuilt, levels, faults, record (written, not compared).

Figures of the recorded sign-off (the ``runs/signoff.csv`` that this run
wrote; the committed file comes from run r8):

============================  =============================================
figure                        r7
============================  =============================================
setup slack                   +11.1 ps (func SS); TT +157.8, FF +203.7;
                              shift +843.3 ps
hold slack                    +9.5 ps SS, +11.2 ps TT, +5.1 ps FF, both modes
clock skew, latency, slew     47.3 ps; 457.9 ps at SS; 55.2 ps at TT (limit 60)
port skew                     23.7 ps
power                         80.8 mW on the workload at TT (macros 30.2 mW,
                              clock 11.0 mW, leakage 0.24 mW)
IR drop                       1.89% (13.2 mV)
cells, area                   128,203 placed; 17,682.8 um2 of cells;
                              utilisation 55.6%
wire                          698,739 um, 1,231,357 vias, router markers 0
DRC                           no marker outside the classes of stock blocks
============================  =============================================

The worst setup paths at SS (``timing/func/SS/setup.rpt``) are in the
detector: ``drain_index[3]`` to ``drained_q[14]`` at +11.1 ps, then
``prior_word[6]`` to ``statistic[11]``, ``[12]`` and ``[4]`` at +11.5, +15.5
and +15.9 ps, and ``statistic[1]`` to ``upper_statistic[0]`` at +17.1 ps. The
worst hold paths at FF (``timing/func/FF/hold.rpt``) run from a lane's
accumulator bit to its result register: lane 11 bits 253, 254 and 265 and
lane 9 bits 167 and 231, at +5.1 to +6.3 ps.

Slew and capacitance, read by an OpenROAD session for each corner on the
final database with sign-off's extraction (all within the 320 ps limit):
at SS ``u_feedthrough.dout[63]`` D 291.1 ps (28.9 ps to spare), lane 13's
input gate ENA 285.4, ``_207688_/A1`` 281.1, ``_207686_/Y`` 280.4,
``u_feedthrough.dout[61]`` D 279.9, lane 5's ``chip_out[1]`` SI 274.9, and
four loads of one net at 274.2 ps; at FF ten loads of the feedthrough
register's fan-out (``_130227_/A`` and its neighbours) from 278.2 down to
273.9 ps. The largest load is ``_207686_/Y`` with 17.5 fF of 23.0 fF at SS.

Own checks on the final database (``make signoff``'s second part): scan
shift through all 32 chains of 539 to 540 flops passes (1,112 cycles);
four-state passes (3,814 cycles of ``tests/cases/small``); utilization at the
start of placement 52.68%; clock skew 52.0 ps at SS and 41.3 ps at FF
(limit 80); SLVT share 14.13% (limit 32%); the floorplan check passes; and
each own check failed on its bad input as it should.

Hand-off views were built after the sign-off, and ``make read-handoff
HANDOFF_RUN_NAME=r7`` read them back with two problems, both in one step:
the comparison of the timing model's port arcs with sign-off's port timing
takes the reference register's arrival from an input-port path in
sign-off's setup and hold reports, and r7's reports hold none (their five
worst paths are internal; r3's held one). So that comparison did not run.
``runs/handoff.rst`` gives the rest of the read-back.

The layout picture ``layout_r7.png`` is r7's final database.
