# Nets whose wires the eco1_route stage takes out before the ECO's detailed route, one name a line.
# Each stopped an earlier route of the ECO's database with DRT-1231 (a pin without an access point),
# and 'signoff help closing' gives taking out that net's wires too as the cure. None was touched by
# the ECO. Where the router stops on another, its log names the pin; add the pin's net here.
#   _011700_: lane 12's accumulator[268] SI, first pass of trial t11
#   _018539_: the detector's drained_q[14] D, third pass of trial t11
#   scan_en_tree_net12599: lane 4's result[82] SE, second pass of trial t13, attempt a1
_011700_
_018539_
scan_en_tree_net12599
