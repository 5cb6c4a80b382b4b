Detailed route trial on the first placement
===========================================

To learn what the detailed router costs on this block, the globally
routed, unrepaired tree of the first placement was routed in detail. The run was stopped
in its second iteration, to free the machine for the second placement, so it
gives no final marker count.

Iteration 0 took 57 minutes on six threads and needed 35 GB, close to the
machine's limit when other jobs run beside it::

   [INFO DRT-0199]   Number of violations = 28706.
   [INFO DRT-0267] cpu time = 05:30:31, elapsed time = 00:57:05, memory = 34601.18 (MB), peak = 35183.14 (MB)
   Total wire length = 588670 um.
   Total number of vias = 1207411.

Most markers of iteration 0 were on M2 (9,900 end-of-line keep-outs, 6,165
rechecks, 2,465 shorts), where the cell pins are reached, and the count fell
to 21,251 at 30% of iteration 1. Pin access, which the router repeats after
global route, took 25 minutes of the total.

What followed: detailed routing runs alone on the machine, with no other
large job of ours beside it, and its memory is watched for the first
iteration.
