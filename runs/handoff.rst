Hand-off views of runs r7, r8 and r9 and their read-back
=========================================================

``make signoff`` builds the hand-off views in ``build/handoff`` right after
its sign-off run, from the final database and the sign-off's own extraction
(``flow/backend.mk``, ``flow/scripts/handoff.tcl``). This record gives r7's
views, built at 21:35 to 21:41 on 2026-12-22 in r7's ``make signoff``, and
compares r8's with them (last section). Each openroad session writes one
view: the abstract and LVS netlist, the constraints of one mode (SS and FF
loaded), the timing model of one corner (that corner alone, and no driving
cell on the ports, so that the clock port's driver is not counted into every
arc), and the chain order. The views took 6.5 minutes in all.

=======================================  ============  ==============================================
View                                     Size (bytes)  Made by
=======================================  ============  ==============================================
``uwb_acq.gds``                           163,260,906  the final stage's merge (copied)
``uwb_acq.lef``                                80,185  ``write_abstract_lef``, obstructions replaced
``uwb_acq.v``                              17,660,807  the final stage's netlist (copied)
``uwb_acq_lvs.v``                          31,962,338  ``write_verilog -include_pwr_gnd``
``uwb_acq_ss.spef``, ``_tt``, ``_ff``     185,711,026  sign-off's extraction (copied)
``uwb_acq_func.sdc``                          223,560  ``write_sdc`` after the func constraints
``uwb_acq_shift.sdc``                         223,998  ``write_sdc`` after the shift constraints
``uwb_acq_ss.lib``                            407,466  ``write_timing_model``, SS alone
``uwb_acq_ff.lib``                            406,498  ``write_timing_model``, FF alone
``uwb_acq_scan_chains.txt``                   910,482  ``flow/scripts/scan_order.tcl``
=======================================  ============  ==============================================

Read-back
---------

::

    make read-handoff HANDOFF_RUN_NAME=r7 HANDOFF_SIGNOFF=build/signoff_full

first ended with two problems: the comparison of the models' port arcs with
sign-off took the reference register's arrival and the clock port driver's
delays from an input-port path in sign-off's setup and hold reports, and
r7's SS setup report and FF hold report hold only internal paths among their
worst five. Commit 9d56ce0 has the read-back time five input ports
(``rx_valid``, ``rx_data[0]``, ``report_ready``, ``feedthrough_in[0]`` and
``[159]``) itself in that case, in ``sta`` on the final netlist with
sign-off's parasitics of the corner and ``constraints/func.sdc``, after
setting those ports' budgets again against sign-off's reference register
(the session's own choice of the register nearest the mean arrival was
another one, ``g_lane[14].u_lane.result[44]`` at SS). On those ports its
slacks equal sign-off's (``report_ready`` at SS: setup 176.4 ps, hold
43.4 ps in both). With it, the read-back of r7's views (script of 9d56ce0,
run from the main checkout on r7's build) ended ``READ-BACK: every view read
as stated`` in about three minutes.

LEF. The size is 220.968 x 184.140 um, equal to the DEF's die. The 480
signal pins are exactly the RTL's port bits, with the RTL's directions and
the edges that the interface page gives:

=======================================  ======  =====  ======  ====
Port                                     Dir     Edge   Layer   Bits
=======================================  ======  =====  ======  ====
clk, rst_n, scan_en, rx_valid, rx_data   in      west   M4      36
scan_in                                  in      west   M6      32
report_ready                             in      east   M4      1
report outputs                           out     east   M4      59
scan_out                                 out     east   M6      32
feedthrough_in                           in      south  M5, M7  160
feedthrough_out                          out     north  M5, M7  160
=======================================  ======  =====  ======  ====

Feedthrough bit i has the same x on both edges for all 160 bits, from
42.684 um (bit 0) to 57.936 um (bit 159), pitch 0.096 um, half on M5 and half
on M7. VDD and VSS each have 20 shapes, all on M9. Obstructions cover the
whole die on M1 to M8 and nothing else.

GDS. One top cell, ``uwb_acq``, with its bounding box exactly the die. The
eight ``fakeram7_128x64`` and one ``fakeram_256x128`` instances point to
cells with no shapes, because the kit ships no layout for these macros.

Liberty. Both models have every port bit of the RTL, with its direction,
and VDD and VSS as supply pins; SS is 0.63 V and 100 C, FF 0.77 V and 0 C.
Every port but ``scan_en`` has an arc to ``clk``; ``scan_en`` has none,
because the functional constraints hold it at 0.

Against sign-off (model minus sign-off, in ps; sign-off's figures are
brought to a clock edge at the ``clk`` pin without its driver, as the script
of 9d56ce0 prints; each row compares the worst port of the group on each
side; clock to output at 5 fF). This comparison has since been replaced, see
"Timing models against the netlist in a harness" below:

======  ====================  ============  =========  =========  =========
Corner  Ports                 Arc           Model      Sign-off   Diff
======  ====================  ============  =========  =========  =========
SS      rx_valid, rx_data     setup         -189.8     -164.1     -25.6
SS      rx_valid, rx_data     hold          290.9      312.1      -21.1
SS      report_ready          setup         -224.8     -201.1     -23.7
SS      report_ready          hold          287.0      309.3      -22.3
SS      report outputs        clock to out  722.8      695.6      +27.2
SS      feedthrough_in        setup         -130.4     -89.1      -41.3
SS      feedthrough_in        hold          264.1      284.8      -20.7
SS      feedthrough_out       clock to out  632.9      601.5      +31.4
FF      rx_valid, rx_data     setup         -148.1     -126.8     -21.3
FF      rx_valid, rx_data     hold          191.6      202.3      -10.7
FF      report_ready          setup         -150.6     -130.1     -20.6
FF      report_ready          hold          178.7      190.7      -12.0
FF      report outputs        clock to out  448.9      422.8      +26.1
FF      feedthrough_in        setup         -118.3     -90.5      -27.8
FF      feedthrough_in        hold          183.8      193.4      -9.6
FF      feedthrough_out       clock to out  349.5      318.6      +30.9
======  ====================  ============  =========  =========  =========

Per port, the differences run from -56.4 to -22.2 ps in setup at SS (the
feedthrough inputs spread most), -23.8 to -2.4 ps in hold at SS, -33.8 to
-19.7 ps in setup at FF, -12.6 to -2.4 ps in hold at FF, and +26.1 to
+36.8 ps in clock to output. With the BUFx2 that drives each port in the
constraints taken out, the model's setup is 20.9 to 25.6 ps below sign-off
at SS and about 23 ps below at FF, and its hold 21.5 ps below at SS and 12.0
to 13.0 ps below at FF. So for a chip the models are optimistic by about
20 to 56 ps in input setup and by up to 24 ps in input hold, and pessimistic
by 26 to 37 ps in clock to output. r3's models showed the same pattern
(setup 20 to 55 ps, clock to output 28 to 37 ps), but their hold at FF
agreed within 2 ps where r7's is 10 to 13 ps optimistic. The cause of these
differences has not been traced in the tool; the integration notes give
the margins to keep.

SDC. Both files read onto the netlist in ``sta`` without an error. Periods
are 889 and 10,000 ps, ``scan_en`` is held at 0 in func and left free in
shift, and there are 227 input and 251 output delays, each against the
reference register ``g_lane[8].u_lane.accumulator[289]`` (chosen in the
hand-off's session with SS and FF loaded; sign-off's sessions, one corner
each, chose ``g_lane[15].u_lane.accumulator[272]`` at SS and
``g_lane[12].u_lane.operand[44]`` at FF). Neither mode leaves an endpoint
unconstrained in ``sta``.

SPEF. The three files are identical (one digest), since the kit has one set
of extraction rules; ``sta`` read one onto ``uwb_acq.v``: 129,072 nets, no
driver unannotated or partly unannotated.

Chain order. 32 chains of 539 to 540 flops, 17,273 in all, which is every
scan flop of the netlist.

Run r8
------

r8's views were built the same way by r8's ``make signoff`` and read back
with the script of 9d56ce0: ``READ-BACK: every view read as stated``. Their
sizes differ from r7's by a few bytes in the netlists and models and by
48,924 bytes in the GDS, since r8's layout differs from r7's from the tree
stage on. Model minus sign-off in r8: input setup -20.6 to -54.3 ps, input
hold -3.2 to -35.0 ps (SS hold -31.5 to -35.0 ps, against r7's -20.7 to
-23.8 ps), clock to output +11.0 to +31.8 ps. The differences move with the
reference register that each sign-off session picks (r8: ``u_ctrl.advance_array``
at SS), which is one more sign that the comparison is not yet understood.
``runs/run_r8.rst`` gives the sizes.

Not checked
-----------

- The LVS netlist was not compared with the GDS by any LVS tool. The flow's
  ``make lvs`` fails as installed, and sign-off's own LVS trace uses its own
  netlist.
- The GDS has no SRAM layout, and no check can see one until the chip's
  SRAM cells replace the empty ones.
- r7's and r8's models were not timed in a chip-level session (the harness
  of the next section came later and was run on r8's views only).

Timing models against the netlist in a harness
----------------------------------------------

The comparison above gave model minus sign-off of -20 to -56 ps in input
setup and up to -35 ps in input hold, a gap that moved with each sign-off
session's reference register. The setup gaps at SS are close to 5% of the SS
clock latency and the hold gaps at FF close to 5% of the FF latency, and that
is the cause. ``write_timing_model`` ignores ``set_timing_derate``. On r8's
final netlist with sign-off's SS parasitics, in one ``sta`` session with the
port budgets replaced by zero delays against the clock, ``rx_valid`` reads
(ps, worst of rise and fall):

==============================================================  =========  =========
Source                                                          setup      hold
==============================================================  =========  =========
r8's model ``uwb_acq_ss.lib``                                   -245.70    289.21
``write_timing_model``, 5% derates set                          -245.70    289.21
``write_timing_model``, derates unset                           -245.70    289.21
timer, derates unset                                            -245.70    289.21
timer, derates set                                              -219.32    315.99
timer, derates set, ``clk`` slew 130 ps, input slew 15 ps       -230.73    330.12
==============================================================  =========  =========

The model is the underated timer, whatever the derates. It misses 5% of the
capture clock latency (19.9 ps of 398 ps) and 5% of the data delay (6.5 ps of
130 ps) in setup, and the same in hold. The clock-to-output tables miss the
late 5% as well, about 36 ps of 720 ps at SS. The old comparison hid the
latter, since it showed the models pessimistic by 11 to 32 ps in clock to
output. Its conversion of sign-off's output slacks to the ``clk`` pin was not
traced further once the harness below had replaced it.

Fix. The model sessions (``flow/scripts/handoff.tcl``, views
``func_slow`` to ``shift_fast``, one mode and corner each) now read the
mode's constraints against the clock edge rather than a reference register,
give ``clk`` and the inputs fixed slews instead of driving cells (130 and
15 ps at SS, 58 and 8 ps at FF, set in ``flow/backend.mk``), and let
``write_timing_model`` write the model's form. Every setup, hold and
clock-to-output value in it is then replaced by the derated timer's, taken
from the slack of each port against the clock edge at the pin, without the
clock uncertainty. The clock-to-output tables keep the tool's load slope,
scaled by 1.05 (0.95 in the ``_early`` copy) and moved to the timer's figure
at 5 fF. ``rst_n`` gets no arc. The shift mode gets its own pair of models.
``make handoff`` builds eight model files in four sessions of about two
minutes each.

Harness. ``scripts/model_harness.py`` writes a top that instantiates the
block with an ideal register on every port bit (no clock to output, no setup
or hold, 15 ps or 8 ps output slew, 5 fF on the data pin), each on an ideal
clock of its budget, so that the budget of the specification stands exactly
at the pin, counted from the mean register arrival of the block. The block's
parasitics are moved to the top, with each port node on its register's pin,
since ``read_spef -path`` stops a port net at the block's pin and leaves the
outside pin unannotated (480 port nets in a first trial). ``sta`` times the
top once with the models (``-max`` the model, ``-min`` its ``_early`` copy,
no derate) and once with the final netlist and sign-off's parasitics (5%
derates, SRAMs 10%), in func and shift, at SS and FF. An arc passes when the
netlist's slack minus the model's lies between -5 and +10 ps. Missing files,
ports without two slacks, unannotated nets and lines that do not parse are
failures. It is ``make read-handoff``'s comparison now, and ``make
model-harness`` runs it alone.

Before and after on r8's final database (model minus netlist in ps, least
and most of each group, positive where the model is pessimistic; before is
r8's own models, read as one library each, func only since r8 has no shift
models):

=====  ======  ====================  =============================  =============================
Mode   Corner  Ports                 before, setup / hold           after, setup / hold
=====  ======  ====================  =============================  =============================
func   SS      rx_valid, rx_data     -17.6..-13.8 / -42.6..-40.0    0.0 / 0.0
func   SS      feedthrough_in        -20.2..-15.7 / -46.8..-40.7    0.0..+1.1 / -1.0..0.0
func   SS      report outputs        -55.3..-48.2 / -98.8..-26.5    -0.3..-0.2 / +0.2..+0.3
func   SS      feedthrough_out       -50.9..-45.5 / -30.1..-23.3    -0.4..-0.2 / +0.2..+0.3
func   SS      scan_out              -58.2..-46.5 / -43.1..-23.9    -2.1..-0.3 / +0.2..+2.0
func   FF      rx_valid, rx_data     -14.7..-12.8 / -20.2..-18.2    0.0 / 0.0
func   FF      feedthrough_in        -15.5..-13.3 / -21.6..-18.9    0.0..+0.8 / -0.8..0.0
func   FF      report outputs        -28.1..-21.4 / -90.3..-19.3    -0.3..-0.2 / +0.2..+0.3
func   FF      scan_out              -28.6..-21.7 / -28.9..-17.9    -2.0..-0.2 / +0.2..+1.9
shift  SS      scan_en               no arc                         +0.5 / -1.8
shift  FF      scan_en               no arc                         +0.9 / -0.4
=====  ======  ====================  =============================  =============================

Before, all 1,908 func arcs failed. After, the read-back of r8's views
(``make read-handoff HANDOFF_RUN_NAME=r8``, 4 minutes on four cores) ended::

    HARNESS on r8: PASS, 3820 arcs within -5 to +10 ps
    READ-BACK: every view read as stated

These views were built by ``make handoff`` in a build folder that links r8's
final database and sign-off's parasitics (nothing of the flow or sign-off
ran). The eight model files came out byte for byte the same in two builds,
and the read-back found each with all 480 port bits and its supply pins, and
without an arc only on ``rst_n`` (func also ``scan_en``)::

    Liberty uwb_acq_shift_ss.lib: library uwb_acq_shift_ss, 0.63 V, 100.0 C; 480 pins; missing 0, extra 0, wrong direction 0; supplies VDD primary_power, VSS primary_ground; without an arc to clk: rst_n

The mean register arrival behind the ``clk`` pin, which the harness counts
the budgets from, was 414.4 ps at SS and 245.6 ps at FF. In the shift mode
every group shows the same differences as in func, and ``scan_en``, which
only the shift models carry, is in the table. The bad input, ``make check-fail-model``, moves the
setup arc of ``rx_data[5]`` by 20 ps in a copy of the func SS model::

    FAIL func SS rx_data[5] setup: netlist 286.517578, model 266.488953, model minus netlist +20.0
    HARNESS on r8 with rx_data[5] setup moved by 20 ps: failed on exactly that arc (func SS model minus netlist +20.0), 953 arcs passed

Two more runs of the harness on r8's new func SS model measured how far the
models' conditions carry. At 20 fF on every output instead of 5 fF, 952 of
954 arcs passed and the worst was ``scan_out[27]`` setup at -5.5 ps. With a
``clk`` slew of 60 ps instead of 130 ps, 477 arcs failed, every input setup
and output hold arc by -5.6 to -8.9 ps, since setup and hold are single
values in the models.

One more model run of the harness (func, SS) set the chip's 5% derates on
everything and 1.0 on the block's instance, as the integration notes show
it. Its slacks equalled those without any derate within 0.0001 ps, so
OpenSTA takes the instance's derate over the global one.

Not run or not checked:

- No chip-level clock tree. The harness's outside registers are ideal and
  clocked at the block's mean register arrival; a chip's registers have
  their own clock to output and setup, which cancel between model and
  netlist.
- The models' setup and hold do not follow the ``clk`` slew or the input
  slew. The harness drives both with the models' own slews, so it checks the
  model only at those conditions.
- TT has no model, as before.
- r7's views were not judged in the harness.

Views of release 1.0.1 (run r9)
-------------------------------

r9's own ``make signoff`` ran at commit 0019162 and wrote the views with
release 1.0's model generation (one model a corner, no derates); those
files are kept outside the project and are not release 1.0.1's. After the
run, r9's clone was moved to commit db52701, whose only change to any stage
input against 0019162 is ``flow/scripts/handoff.tcl`` (``git diff --stat``
over the flow scripts, settings and constraints), and ``make handoff`` built
every view again from r9's final database and sign-off parasitics in 662 s
on cores 0 to 7. No stage ran again. ``make read-handoff
HANDOFF_RUN_NAME=r9`` then took 217 s and ended::

    HARNESS on r9: PASS, 3820 arcs within -5 to +10 ps
    READ-BACK: every view read as stated

The per-group spread of model minus netlist is the same as r8's within
0.1 ps: at SS, -2.1 ps (``scan_out[4]`` setup) to +2.0 ps (``scan_out[10]``
hold), at FF -2.0 to +1.9 ps, and ``scan_en`` in the shift models +0.5 /
-1.8 ps at SS. The mean register arrival behind the ``clk`` pin was 414.4 ps
at SS and 245.5 ps at FF. The bad input, ``make check-fail-model
HANDOFF_RUN_NAME=r9``, ended::

    FAIL func SS rx_data[5] setup: netlist 286.357452, model 266.328857, model minus netlist +20.0
    HARNESS on r9 with rx_data[5] setup moved by 20 ps: failed on exactly that arc (func SS model minus netlist +20.0), 953 arcs passed

Sizes of r9's views, in bytes: GDS 163,260,906, LEF 80,185, netlist
17,660,807, LVS netlist 31,962,338, each SPEF 185,711,028, func SDC
223,560, shift SDC 223,998, func models 407,225 (SS) and 406,256 (FF),
their early copies 407,230 and 406,262, shift models 407,708 and 406,739,
their early copies 407,713 and 406,745, chain order 910,482.

The load and slew runs of the section above were repeated on r9's func SS
model, one job each at two threads. At 20 fF on every output, 952 of 954
arcs passed and the worst was ``scan_out[10]`` setup at -5.5 ps. With a
``clk`` slew of 60 ps instead of 130 ps, 477 of 954 arcs failed, by 5.6 to
9.7 ps. On r8 the 20 fF run's worst arc was given above as ``scan_out[27]``;
that name is the one the harness's group line prints beside the group's
best arc, so r8's worst arc is not known by name.
