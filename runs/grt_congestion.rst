Global route of the balanced tree
=================================

Before any repair was run at global route, the balanced tree of the first
placement was routed globally, to learn whether the floorplan routes. It does,
with room to spare. With the platform's 0.25 capacity adjustment on M2 to
M7, the router needed none of its extra congestion passes and ended with no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              859612        318575           37.06%             0 /  0 /  0
   M3             1221324        456322           37.36%             0 /  0 /  0
   M4              935550        139808           14.94%             0 /  0 /  0
   M5              950800         86110            9.06%             0 /  0 /  0
   M6              713232         11024            1.55%             0 /  0 /  0
   M7              697676          2578            0.37%             0 /  0 /  0
   Total          5378194       1014417           18.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 781293 um

The router itself took 26 s. Pin access before it took 50 minutes on two
threads, and the detailed router repeats it.

On the routed estimates the unrepaired slack moved as follows:

=====================  ==================  ==================
                       after the tree      after global route
=====================  ==================  ==================
setup WNS, SS          -263 ps             -308 ps
setup TNS, SS          -987 ns             -1,191 ns
hold WNS, FF           -60 ps              -69 ps
mean latency, SS       574 ps              597 ps
latency spread, SS     79 ps               68 ps
=====================  ==================  ==================
