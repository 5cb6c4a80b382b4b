Clock tree: macro clock pins
============================

The first tree followed the usual advice for SRAMs on a register tree: the
clock pins of the nine macros were taken off before
``clock_tree_synthesis`` and hung back on their nets after it. In this block
each macro group sits behind a clock gate of its own (``u_bank_a_gate``,
``u_bank_b_gate``, ``u_statistic_gate``), and those gates drive nothing but
macros. With the pins off, the builder found the three gated nets empty and
skipped them::

   [WARNING CTS-0041] Net "u_front.u_buffer.bank_a_clk" has 0 sinks. Skipping...
   [WARNING CTS-0041] Net "u_front.u_buffer.bank_b_clk" has 0 sinks. Skipping...
   [WARNING CTS-0041] Net "u_search.u_detector.statistic_clk" has 0 sinks. Skipping...

Hung back, four 25 fF clock pins sat on one unbuffered ICGx1 output, and the
macros were clocked 1.155 ns after the tree root::

   1155.37 source latency u_front.u_buffer.u_bank_a_3.u_macro/clk ^
   -369.01 target latency u_front.u_buffer.read_data[247]$_DFF_P_/CLK ^

With the pins left on their gates, the builder gives each gated macro net a
small tree of its own, and the macros land within the spread of the flops.
The CTS stage therefore keeps the macros connected. Both runs used the same
placed database, BUFx12 tree buffers and no repair.

==========================  ===================  ====================
SS, before repair           macros taken off     macros left on
==========================  ===================  ====================
macro clock latency         1,155 ps             465 to 520 ps
flop clock latency          191 to 459 ps        453 to 582 ps
setup WNS                   -281 ps              -265 ps
hold WNS (both corners)     -673 ps              -77 ps
==========================  ===================  ====================
