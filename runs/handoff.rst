Hand-off views of run r3 and their read-back
============================================

The hand-off views were built from r3's final database with the hand-off
stage of commit 91d49be, and read back once with ``scripts/read_handoff.py``.
r3 is not signed off (one net over the slew limit, see the README), so these
views are those of the best routed database so far. The same two commands
build and read the views of any later run.

Build
-----

We copied r3's ``build/flow/final`` and ``build/flow/synth`` and its
sign-off parasitics (``build/signoff_full/parasitics``) into a build folder of
our own, leaving ``/var/cache/uwb_acq/r3`` as it was, and ran::

    make handoff FLOW_THREADS=4 -o build/flow/final/6_final.odb

The ``-o`` keeps make from rebuilding the stages before the final one. From
an empty ``build/handoff`` the build took 6 min 37 s. Each session writes one
view: the abstract and LVS netlist (10 s, 0.9 GB), the constraints of one mode
with SS and FF loaded (88 and 90 s, up to 3.1 GB), the model of one corner
(100 and 103 s, 2.0 GB) and the chain order (4 s).

=======================================  ============  ==============================================
View                                     Size (bytes)  Made by
=======================================  ============  ==============================================
``uwb_acq.gds``                           159,299,538  the final stage's merge (copied)
``uwb_acq.lef``                                80,185  ``write_abstract_lef``, obstructions replaced
``uwb_acq.v``                              16,951,958  the final stage's netlist (copied)
``uwb_acq_lvs.v``                          30,981,244  ``write_verilog -include_pwr_gnd``
``uwb_acq_ss.spef``, ``_tt``, ``_ff``     181,797,381  sign-off's extraction (copied)
``uwb_acq_func.sdc``                          218,780  ``write_sdc`` after the func constraints
``uwb_acq_shift.sdc``                         215,436  ``write_sdc`` after the shift constraints
``uwb_acq_ss.lib``                            407,461  ``write_timing_model``, SS alone
``uwb_acq_ff.lib``                            406,488  ``write_timing_model``, FF alone
``uwb_acq_scan_chains.txt``                   913,424  ``flow/scripts/scan_order.tcl``
=======================================  ============  ==============================================

Against the views that r3 itself built:

================================  ==========================================  ==========================================
Item                              r3's own views                              this build
================================  ==========================================  ==========================================
constraints                       func only                                   func and shift
reference register (func)         ``g_lane[8].u_lane.result[212]``, chosen    ``g_lane[9].u_lane.result[211]``, chosen
                                  with no parasitics loaded                   on sign-off's SS and FF parasitics
parasitics                        the final stage's own extraction            sign-off's SS, TT and FF files
LEF obstructions                  M1 to M9 and the six implant layers          M1 to M8
Liberty supply pins               VDD and VSS as plain inputs                 ``pg_pin`` with the corner's voltage
LVS netlist, chain order          none                                        ``uwb_acq_lvs.v``, chain order file
================================  ==========================================  ==========================================

Sign-off selected ``g_lane[8].u_lane.accumulator[276]`` at SS and
``g_lane[7].u_lane.accumulator[187]`` at FF, one session per corner. The
final stage's SPEF and sign-off's differ only in their date line. Apart from
the supply pins, the timing models are the same as r3's, to the last digit.

Read-back
---------

::

    make read-handoff HANDOFF_RUN_NAME=r3 HANDOFF_SIGNOFF=/var/cache/uwb_acq/r3/build/signoff_full

ended ``READ-BACK: every view read as stated`` in 35 s. The port timing it
compares with comes from r3's sign-off run, ``build/signoff_full`` (commit
f26d6eb), whose reports are in ``timing/func/SS`` and ``timing/func/FF``.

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
42.684 um (bit 0) to 57.936 um (bit 159), with even bits on M5 and odd bits
on M7. VDD and VSS each have 20 shapes, all on M9. Obstructions cover the
whole die on M1 to M8 and nothing else.

GDS. One top cell, ``uwb_acq``, with its bounding box exactly the die. The
eight ``fakeram7_128x64`` and one ``fakeram_256x128`` instances point to
cells with no shapes, because the kit ships no layout for these macros.

Liberty. Both models have every port bit of the RTL, with its direction,
and VDD and VSS as supply pins; SS is 0.63 V and 100 C, FF 0.77 V and 0 C.
Every port but ``scan_en`` has an arc to ``clk``. ``scan_en`` has none,
because the functional constraints hold it at 0.

Against sign-off, the model's arcs differ by 20 to 42 ps at SS and by up to
33 ps at FF (model minus sign-off, in ps; sign-off's figures are converted to
a clock edge at the ``clk`` pin without its driver, as the script prints):

======  ====================  ============  =========  =========  =========
Corner  Ports                 Arc           Model      Sign-off   Diff
======  ====================  ============  =========  =========  =========
SS      rx_valid, rx_data     setup         -169.2     -142.1     -27.1
SS      rx_valid, rx_data     hold          266.9      288.1      -21.2
SS      report_ready          setup         -97.0      -70.2      -26.8
SS      report_ready          hold          276.5      296.9      -20.4
SS      report outputs        clock to out  726.3      694.6      +31.6
SS      feedthrough_in        setup         -86.7      -32.0      -54.8
SS      feedthrough_in        hold          255.6      275.2      -19.6
SS      feedthrough_out       clock to out  619.9      583.1      +36.7
FF      rx_valid, rx_data     setup         -138.9     -105.6     -33.4
FF      rx_valid, rx_data     hold          185.9      184.3      +1.6
FF      report_ready          setup         -78.2      -45.3      -33.0
FF      report_ready          hold          182.5      181.2      +1.3
FF      report outputs        clock to out  444.3      416.3      +28.1
FF      feedthrough_in        setup         -103.0     -58.0      -45.0
FF      feedthrough_in        hold          184.8      180.3      +4.6
FF      feedthrough_out       clock to out  353.9      321.4      +32.5
======  ====================  ============  =========  =========  =========

Each row compares the worst port of the group on each side. Clock to output
is taken at 5 fF. Sign-off's input figures still count the BUFx2 that drives
each port in its constraints, which the model leaves out. For the ports whose
paths sign-off writes out in full, the script also takes that driver out.
The model's setup is then 42.0 ps below sign-off at SS (``feedthrough_in[62]``
and ``[58]``) and 31.7 ps below it at FF (``report_ready``). Its hold is 19.6 to
23.4 ps below sign-off at SS (``scan_in``) and within 1.2 ps of it at FF. The
SS setup difference of ``feedthrough_in[62]`` equals its capturing register's
clock latency without the driver (397.8 ps) times 0.10/0.95, 41.9 ps. That is
the difference between its late and early arrival under the 5% derates. The
model thus looks as if it times the capture clock late where sign-off times
it early. We have not confirmed this in the tool, and we have not traced the
hold and clock-to-output differences. For a chip, the models are optimistic
by up to 42 ps in input setup and 23 ps in input hold at SS, and pessimistic
by up to 42 ps in clock to output. At FF, where hold binds, they agree within
2 ps on the ports with full paths.

SDC. Both files read onto the netlist in ``sta`` without an error. Periods
are 889 and 10,000 ps, ``scan_en`` is held at 0 and 1, and there are 227
input and 251 output delays, each against a reference register that the
netlist has. The func constraints leave no endpoint unconstrained. The shift
constraints leave 23,085: ``sta`` passes no edge through a clock gate whose
test enable is held at 1, so every register behind a gate is unclocked there
(16,027 SI pins, 6,331 D pins, the macros' data pins, the report outputs and
scan outputs). Sign-off times those registers.

SPEF. The three files are identical (one SHA-256 digest), so ``sta`` read one
onto ``uwb_acq.v``: 125,343 nets, no driver unannotated or partly
unannotated.

Chain order. 32 chains of 541 to 543 flops, 17,332 in all, which is every
scan flop of the netlist.

The script was also run once on a copy of the views with r3's earlier LEF
and models. It failed, as it should, with five problems: whole-die
obstructions on M9 and the implant layers, and VDD and VSS as plain pins
instead of supply pins in both models.

Not checked
-----------

- The LVS netlist was not compared with the GDS by any LVS tool. The flow's
  ``make lvs`` fails as installed, and sign-off's own LVS trace uses its own
  netlist.
- The GDS has no SRAM layout, and no check can see one until the chip's
  SRAM cells replace the empty ones.
- The models were not timed in a chip-level session. The table above
  compares their arcs with sign-off's figures and nothing more.
- ``scan_en`` has no arc in either model. In r3, sign-off held it by case
  analysis in both modes, so no figure at all times it at r3.
