Clock tree and repair on the first placement
============================================

This run built the tree on the first placed database (the synthesis before
the lane's row flags were kept apart) and repaired setup and then hold at SS
and FF together. It decided two things: how far repair can take the
accumulate paths of that netlist, and what the stage costs.

Setup repair took 2.5 hours on six threads and stopped well short of zero::

   [INFO RSZ-0094] Found 5766 endpoints with setup violations.
   final |  7 | 6765 | 381 | 64 | 673 | +0.4% | -92.107 | -19269.6 | -370718.9 | 5692 |
   [INFO RSZ-0051] Resized 6765 instances: 1223 up, 0 up match, 0 down, 5542 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Of the 5,766 failing endpoints, 4,678 were lane accumulators. Split by
startpoint at SS before repair, the accumulate loop itself passed and the
control bits into it failed:

===============================  ============
paths into the accumulators      worst slack
===============================  ============
accumulator to accumulator       +10 ps
operand to accumulator           -42 ps
chip to accumulator              -179 ps
first to accumulator             -263 ps
===============================  ============

In that netlist one ``first`` flop of lane 0 drove the load select of all
sixteen lanes through four levels of buffers (255 ps), because flat
synthesis had merged the sixteen equal flops. The RTL now keeps one copy per
bin in each lane, so the next placement starts without that path.

Hold repair then added 5,446 buffers (+3.7% area) for 10,040 endpoints,
most of them scan paths from one flop's QN to the next one's SI, and left a
few at -35 ps within its 10 ps margin (RSZ-0064).

=====================  ==============  ==============
                       before repair   after repair
=====================  ==============  ==============
setup WNS, SS          -247 ps         -92 ps
setup TNS, SS          -952 ns         -371 ns
hold WNS, FF           -57 ps          about -25 ps
hold buffers           0               5,446
=====================  ==============  ==============

The run failed after the repair, at a check whose name the placement
scripts had changed meanwhile, so its database was not written. The stage
now checks the constraints before the repair and the supplies at its end.
Hold after repair is read from the repair log, which gives -34.7 ps against
the 10 ps margin.
