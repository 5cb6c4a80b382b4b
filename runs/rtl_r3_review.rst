RTL changes after the review of run r3
======================================

The RTL was frozen at 34b55cf. The review of run r3 raised two points on
the RTL, the report queue's second entry and the slew miss on the search
controller's chip selection. This record gives what was read, what changed
and the runs that check it. The design review keeps both as R3-1 and R3-2.

Report queue: one entry
-----------------------

The queue held two reports, but the second entry could never be filled. The
claim was worked through the interface rules and the RTL:

- The grid that reports writes its report at the edge that ends advancing
  cycle g_last + 160 (``fire`` of its last pass in the detector).
- Its bank is busy to g_last, so the next block closes at g_last + 1 at the
  earliest, and its grid starts at the first advancing cycle after that
  (``starting`` in the search controller). It then has 16 preload cycles and
  at least one pass of 128 address cycles, so its own report is at least
  1 + 16 + 127 = 144 advancing cycles later.
- A report written at the edge that ends cycle w is offered from w + 1.
  ``advance`` for cycle t + 1 is 0 while the queue holds a report in cycle t
  and ``report_ready`` was 0 in t - 1, so at most cycles w + 1 and w + 2 can
  advance before the report is taken.

Two advancing cycles fall far short of 144, so no report is ever written
while another is held. The model agrees: with its queue depth set to 1 it
writes all twelve cases again unchanged, and every expected report in them
carries its ``t_report``, which the model gives only for a report written
into an empty queue.

The testbench now asserts this in every run. An expected report whose
``t_report`` is missing fails when the case is read, and ``report_valid``
must be 0 in the cycle before each ``t_report``, which is the edge that
writes the report. The exact offer-cycle check that was already in the bench
ties the model's write edge to the RTL's. With the new check the bench
passed all twelve runs on the two-entry RTL (a local build with the old
``acq_report_queue.sv``), before the entry was taken out in 336aa4c.

The check fails on its bad input. ``make check-fail-queue`` runs the workload
case with ``report_ready`` held low from the cycle before report 0 is offered
(790) until after report 1 is due (1071), and keeps the workload's expected
reports. The first line of the run is the new check:

.. code-block:: text

   FAIL: cycle 1069: report 1 is written at the edge that ends this cycle while report 0 is offered
   FAIL: cycle 1351: report 1 expected delay 20 bin 2 statistic 000007aa status 004b, got delay 20 bin 2 statistic 000007aa status 004f
   FAIL: cycle 1351: report 1 first offered in cycle 1351, expected 1070

The queue now has one entry flag, the report registers behind one clock
gate, and the registered ``report_ready``. The four-state bad-input patch in
``tests/cases`` takes the reset from the new entry flag, and
``make check-fail-fourstate`` still fails with ``cycle 10: report_valid is x``.

Chip selection net: no RTL change
---------------------------------

In r3 every slew miss lay on ``net12320`` (93 loads, 356.6 ps at SS against
320 ps). In r3's final netlist that net is driven by ``place12321``
(BUFx10), whose input ``_000818_`` is the QN output of
``u_search.u_ctrl.feed_index[1]$_DFFE_PP_``. The same QN also drives three
more placement buffers (``place12322`` to ``place12324``, with 67, 39 and 46
loads), 14 cells directly and the scan input of one flop, so about 260 pins
in all.

The 93 loads of ``net12320`` are 40 NAND2x1/OA211x2 pairs (``_197052_`` to
``_197157_`` and ``_200413_`` to ``_200596_``), a NOR2x1/AO21x1 pair each at
``_197070_``, ``_200428_`` and ``_200585_``, and seven other gates
(``_197154_`` AND2x2, ``_198280_`` XNOR2x2, ``_198285_`` NOR2x1,
``_198301_`` OR3x1, ``_198317_`` OR4x1, ``_198321_`` INVx1, ``_198325_``
AO21x1), which were not traced further. The pairs are the two-input
multiplexer cells that synthesis builds for a select bit.

``feed_index`` is the code feed's chip index in ``acq_search_ctrl``. Its
only reader besides its own update is ``feed_raw = code[2 * feed_index +: 2]``,
the 127-way select of one 2-bit chip, whose result goes into ``chip_1`` and
from there through ``chip_2`` and ``chip_3`` into lane 0. The lanes pass the
chip on through their own 2-bit registers and take the preload chain's chips
at a pass start. So the net is the select of one wide multiplexer inside the
controller. No register drives a lane group, which is what the lanes' row
flags (``first``, ``active``) would do if synthesis merged their per-lane
copies, so there is no register to copy and the RTL is not changed for this
point. The slew miss stays with the layout flow
and on the pending list.

Runs
----

All on 336aa4c and later in this worktree, with at most four threads. The
sign-off run is ``signoff run signoff/uwb_acq.toml --only
design,bench,mutants,coverage --out build/signoff_rtl``.

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
``make bench``                                  12 of 12 runs pass, pass_cycles 128,
                                                grid_cycles 1024, feedthrough_latency 2
``make fourstate``                              pass, 3,814 cycles of the small case,
                                                9 reports, no unknown control output
``make check-fail-fourstate``                   fails as planted
``make check-fail-queue``                       fails as planted (lines above)
sign-off, design, bench, mutants and coverage   all four pass (SIGNOFF PARTIAL, as
                                                ``--only`` gives)
coverage                                        lines 99.67% (602 of 604), branches
                                                99.23% (258 of 260)
mutants                                         30 of 30 caught, control 20 of 20
``make synth FLOW_THREADS=4``                   see the table below
==============================================  ==========================================

Synthesis, from ``synth_stat.txt``. The r3 column was run again here on
3130c8d (the same RTL as r3, 215 s) and gave r3's figures exactly, so the
synthesis is repeatable and the change below comes from the new queue:

=======================  ==========  ==========
Figure                   3130c8d     336aa4c
=======================  ==========  ==========
cells                    116,754     120,008
flops (DFFHQNx1)         17,332      17,273
clock gates (ICGx1)      87          86
SLVT share of cells      23.7%       19.5%
chip area (um2)          19,106.18   19,382.71
=======================  ==========  ==========

The flops and clock gates drop by exactly the second entry (58 report bits,
its valid flag and its gate), and the queue is 61 flops and one gate in the
new netlist. The cells and area rise anyway. The edit moved ABC's mapping
across the whole design: SLVT cells fell and RVT cells rose (OA21x2 SLVT
4,404 to 2,673, AO21x1 RVT 4,823 to 6,203, MAJx2 SLVT 2,003 to 1,349), and
the standard-cell area grew by 284 um2 (1.9%).

This reaches the outline. ``make utilization FLOW_THREADS=4`` on 336aa4c
passes at 52.06%, but the floorplan sizes the core from the synthesized
area, so it drew a 219.672 x 183.060 um core and a 222.264 x 185.220 um die,
against the outline frozen at RTL freeze (core 218.376 x 181.980 um, die
220.968 x 184.140 um), which r3's scan database reproduces at 51.99%. The
locked die goals would fail on this floorplan. In the frozen core the new
netlist fills about 52.7% ((16,514.1 + 4,293.7 + 124.5) / 39,740.1 um2 for
cells at scan size, macros and r3's tap estimate), inside the 52 +- 1% bar.
The floorplan script was not changed here.

Not run here: gate-level simulation, equivalence, and any layout stage. The
bench's new check reads the write edge from the model's ``t_report``, so it
is as strong as the match between the model and the RTL, which the
offer-cycle check in every run gives.
