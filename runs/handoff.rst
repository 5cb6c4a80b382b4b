Hand-off views of runs r7 and r8 and their read-back
====================================================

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
prints; each row compares the worst port of the group on each side; clock to
output at 5 fF):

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
- The models were not timed in a chip-level session. The table above
  compares their arcs with sign-off's figures and nothing more.
- ``scan_en`` has no arc in either model, since the models are written from
  the func constraints; sign-off times it in the shift mode (worst slack
  +6,414 ps setup at SS, +77.3 ps hold at FF in r7).
