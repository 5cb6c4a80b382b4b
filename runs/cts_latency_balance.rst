Clock tree: latency balance across the clock gates
==================================================

The block has 85 clock gates on ``clk``, and 12,800 of its 16,500 flops sit
behind the 48 lane gates. The tree builder puts the gates on one tree and the
1,111 ungated flops on another, and balances the two only coarsely. Each gated
subtree came out tight, but the subtrees landed up to 105 ps apart at SS (bank
A macros at 470 ps, lane 10's result registers at 574 ps). The builder's own
options did not change that: ``-balance_levels`` and ``-delay_buffer_derate 0``
gave the same tree to the picosecond, SLVT tree buffers gave the same
latency, and ``-no_insertion_delay`` left the two trees 250 ps apart.

The CTS stage therefore balances the groups itself, after the builder. It
measures the mean SS latency of each group (a gate's sinks, or a subtree of
the ungated tree), and puts a chain of BUFx2 cells in front of each gate's
clock pin, or of the subtree's top buffer, until every group mean is within
6 ps of the latest. One BUFx2 added 18.7 ps, and two passes were enough.

==================================  ==================  ====================
clock sinks, flops and macros       builder alone       with the balance
==================================  ==================  ====================
latency at SS                       453 to 582 ps       544 to 606 ps
spread at SS                        129 ps              61 ps
spread at FF                        not measured        42 ps
delay buffers                       57 (builder's)      57 + 233
==================================  ==================  ====================

The tree is deep: the latency is about 580 ps at SS, and the gated and
ungated trees part at the port. With the 5% early and late derates, a path
from an ungated flop into a lane loses about 58 ps to that latency alone.
The builder's delay buffers make up 160 ps of it on the ungated side, and no
setting that was tried builds a shallower tree without a wider spread.
