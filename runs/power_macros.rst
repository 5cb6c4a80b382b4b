Macro power at sign-off: the specified figure counted on top of the kit's
=========================================================================

The specification gives each SRAM a fixed power for the supply analysis: 3 mW
for each of the eight 128x64 buffer macros and 6 mW for the 256x128 statistic
macro, 30 mW in all. The sign-off's limits carry them as ``[power] macro_mw``.
Run r3's workload power read 49.8 mW in the macros.

Where the difference comes from
-------------------------------

The sign-off adds ``macro_mw`` to each instance's power from Liberty (``signoff
help layout``: "added to each instance of this macro"). It does not replace it.
The kit's SRAM Liberty has power of its own: 1.345 pJ on each clock edge, 0.013
pJ on each edge of the other pins, and 128.9 uW of leakage. Both macro views
carry these same figures, whatever their size. r3's power run
(``build/signoff_full/power/instances.tsv``) gives for each macro:

==========================  ==============  ================  =========  =============  ==========
Macro                       clock edges     Liberty internal  leakage    Liberty total  reported
                            (of the clock)  (mW)              (mW)       (mW)           (mW)
==========================  ==============  ================  =========  =============  ==========
bank A, four 128x64         76.7%           2.330             0.129      2.48           5.48
bank B, four 128x64         69.4%           2.109             0.129      2.25           5.25
statistic, 256x128          22.7%           0.695             0.129      0.83           6.83
all nine                                                                 19.76          49.76
==========================  ==============  ================  =========  =============  ==========

The clock pin's energy makes almost all of it. For a bank A macro, 1.345 pJ
times 1.725 G clock edges a second (its gated clock runs in 76.7% of the
cycles of the 1.125 GHz clock) is 2.320 mW. The "Liberty total" includes
switching power on the macro's output nets (0.002 to 0.025 mW each). The
difference of 19.76 mW is therefore the kit's placeholder macro power, added
to the specified 30 mW. The bench's activity, the configuration and the
locked values are as intended: all nine macros have activity (100% of pins
annotated), and both ``macro_mw`` entries are used. The sign-off command
does what its help states, so this is no fault of the tool.

Fix
---

The sign-off now reads Liberty views of the two SRAMs without power groups.
``scripts/macro_liberty.py`` writes them into ``build/views/`` from the kit's
files at every ``make signoff``, ``signoff-early`` and ``ci-signoff``. It
takes out the ``internal_power`` groups and sets ``cell_leakage_power`` to 0,
and the timing, pins and other groups stay as they were. The ``[[macro]]``
entries of ``signoff/uwb_acq.toml`` name those views for every corner. Each
macro then counts exactly its specified power, plus the switching power on
its output nets. The flow itself still reads the kit's files, which only
matter there for timing.

The check was run again on r3's databases, with ``build/flow/synth`` and
``build/flow/final`` linked to r3's files (the same hashes as r3's sign-off
inputs): ``signoff run signoff/uwb_acq.toml --only power,ir,macros -j 3 --out
build/signoff_power``.

====================================  ===============  ==============
Figure                                r3 sign-off      with the views
====================================  ===============  ==============
macro power                           49.76 mW         30.15 mW
internal power                        49.20 mW         30.76 mW
leakage power                         1.44 mW          0.28 mW
total power (workload, TT)            100.14 mW        80.53 mW
worst static drop, VDD                1.92%            1.92%
worst static drop, VSS                1.45%            1.45%
worst VDD drop at a bank A macro pin  8.77 mV          4.84 mV
worst VDD drop at the statistic pin   2.62 mV          2.31 mV
macros check                          11 of 11 pass    11 of 11 pass
====================================  ===============  ==============

The macros now read 30.00 mW as specified, plus 0.15 mW of switching power
on their output nets. Clock, sequential, combinational and switching power
are the same as in r3, and the activity file is byte for byte r3's, because
only the macros' Liberty changed. The worst drop of each rail did not move
(``13.5 mV at clkbuf_1_1__f_u_front.u_buffer.bank_a_clk (20.574, 111.51)``
and ``10.1 mV at place11930``). It is most likely set by the standard-cell rails
around those cells, whose current did not change. The drop at the macros' own
pins (from ``ir/VDD.voltage.csv`` of both runs) fell by about half.

Not checked
-----------

- The views only leave out power. A diff against the kit's files shows six
  ``internal_power`` groups and the leakage line removed, and the header
  comment added, in each. The timing checks were not run with them.
- The specified macro power is a fixed figure, so the estimate no longer
  follows the macros' activity (the statistic macro's clock runs 22.7% of the
  time, and it is counted at 6 mW all the same).
- The new make rule was run for the two views alone (``make
  build/views/fakeram7_128x64.lib build/views/fakeram_256x128.lib``) and read
  with ``make -n signoff``. Neither ``make signoff`` nor CI was run with it.
- Only the power, ir and macros checks were run, so this is not a sign-off
  run. The README's power figure is still r3's.
