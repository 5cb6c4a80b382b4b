Interface of uwb_acq
====================

This page gives what is seen at the ports of ``uwb_acq``: the port list, the
word and report formats, the configuration contexts, the rules that decide
which blocks are searched and when the reports come out, and every fixed
latency. The reference model (``model/``) and the testbench (``tb/``) are
written from this page. The arithmetic of the search is in the specification,
section "Datapath".

Cycles are counted at the rising edge of ``clk``. "The word at cycle t" is the
value on the port during cycle t, sampled at the edge that ends cycle t.

Ports
-----

=====================  =====  ====  =====  ==========================================
Port                   Dir    Bits  Edge   Function
=====================  =====  ====  =====  ==========================================
clk                    in     1     west   compute clock, 889 ps
rst_n                  in     1     west   reset, active low, asynchronous to clk
rx_valid               in     1     west   rx_data holds a word in this cycle
rx_data                in     32    west   sample, configuration write or commit
report_valid           out    1     east   a report is offered
report_ready           in     1     east   the report is taken when both are high
report_delay           out    7     east   code delay of the reported cell
report_bin             out    3     east   frequency bin of the reported cell
report_statistic       out    32    east   statistic of the reported cell
report_status          out    16    east   outcome and counters, see below
feedthrough_in         in     160   south  channel-estimate bus in
feedthrough_out        out    160   north  the same bus, two cycles later
scan_en                in     1     west   scan shift enable, 0 in functional mode
scan_in                in     32    west   scan chain inputs
scan_out               out    32    east   scan chain outputs
=====================  =====  ====  =====  ==========================================

The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unread. The chains are
stitched after placement.

Reset
-----

``rst_n`` passes a two-flop synchronizer. If ``rst_n`` is first low in cycle t
and first high again in cycle u, the internal reset acts at the edges that end
cycles t + 2 to u + 1. At those edges:

- the rx input register is cleared, so words in cycles t + 1 to u + 1 count as
  nothing;
- the report queue is emptied, and no report is offered or taken
  (``report_valid`` is 0 from cycle t + 2 to cycle u + 2);
- both contexts are cleared to zero, no search is active, and no block is open;
- the search controller, detector flags, ended state and counters return to
  idle, and ``advance`` to 0.

The first word that counts is the one in cycle u + 2. Before the synchronizer
has seen ``rst_n`` (cycles 0 and 1 after power-up) the state is unknown, so
``rst_n`` must be held low for some cycles at start.

The engine has one clock domain, so this is the only reset. The statistic
memory and the coherent buffer are not cleared; nothing reads them before it
is written again (see "Fresh passes").

The first word that counts after reset is the one at the first cycle in which
the internal reset is inactive. ``feedthrough`` has no reset.

Input words
-----------

A word is taken when ``rx_valid`` is 1. Bits 31:30 give its type.

====  ===========  ==========================================================
Type  Name         Fields
====  ===========  ==========================================================
0     sample       [29] first chip of a coherent block, [28:16] 0,
                   [15:8] I, [7:0] Q (two's complement)
1     write        [29:24] field address, [23:0] value
2     commit       [29:0] ignored
3     reserved     dropped, counted as a protocol error
====  ===========  ==========================================================

Context fields
~~~~~~~~~~~~~~

A write goes to the shadow context. Values are taken from the low bits of
[23:0]. Unused high bits are ignored.

=========  ==============  =====  ============================================
Address    Field           Bits   Meaning
=========  ==============  =====  ============================================
0x00       seed            24     carrier phase step per chip, two's
                                  complement, in units of 2^-24 cycle
0x01       half_spacing    16     half the bin spacing, unsigned, same units
0x02       length          7      code length L in chips, 1 to 127
0x03       symbols         8      coherent length N in symbols, 1 to 255
0x04       lower           24     lower threshold, two's complement, sign
                                  extended to 32 bits
0x05       upper           24     upper threshold, as lower
0x06       shift           5      energy shift
0x07       bias            24     bias subtracted per update, unsigned
0x08       report_every    1      1: report at the end of every grid
0x10-0x1F  code            16     chips 8a to 8a+7 for address 0x10+a, two
                                  bits a chip, chip 8a in [1:0]
=========  ==============  =====  ============================================

A chip is coded 00 for 0, 01 for +1 and 11 for -1. The code 10 is read as 0.
A write to any other address is dropped and counted as a protocol error.

The shadow context keeps the last value written to each field. A commit
copies the whole shadow context into the active context at the next block
start (the swap); the shadow context is not changed by the swap, so a later
commit after a partial update searches with the fields written last. After
reset both contexts hold zero in every field.

Commit and swap
~~~~~~~~~~~~~~~

A commit requests a swap at the next sample word that has the first-chip
flag. From the commit until that swap the shadow context is locked: a write
or a second commit in that window is dropped and counted as a protocol error.
A commit whose shadow length or symbols field is 0 is dropped and counted,
and does not lock the shadow context.

At the swap the active context takes the shadow's contents, a new search
starts, and the search identifier (2 bits, 0 after reset) increments by one
modulo 4, and the new search carries the new value (1 for the first search
after reset). The flagged sample that causes the swap is the first chip of the
new search's first block, which is marked first-of-search.

Samples and blocks
~~~~~~~~~~~~~~~~~~

A sample is accepted when it starts or continues a block. A sample in the
cycle right after an accepted sample is dropped and counted as a protocol
error (spacing), and has no other effect, even if it carries the
first-chip flag. Configuration words have no spacing rule. Bits 28:16 of a
sample are ignored.

While no search is active (after reset, before the first swap) samples are
ignored without counting. Once a search is active:

- a flagged sample starts a block at chip position 0 of symbol 0. If a block
  was open it is abandoned and counted as a protocol error (framing); a
  first-of-search mark on the abandoned block passes to the new block;
- an unflagged sample continues the open block at the next position. With no
  block open it is dropped and counted as a protocol error (framing);
- a block holds N symbols of L chips, N and L from the active context at its
  first sample. Its sample number n = sL + p runs from 0 to NL - 1, and the
  block completes at its last sample (s = N - 1, p = L - 1). No block is then
  open until the next flagged sample.

The block's carrier settings (seed, half_spacing) are taken from the active
context at its first sample. The search fields (code, L, lower, upper, shift,
bias, report_every), the search identifier and the first-of-search mark are
copied into the search bank's field set when the block is accepted under
rule 3 below. A skipped or discarded block leaves the field set as it was.

Protocol errors
~~~~~~~~~~~~~~~

Every dropped word described above counts once in a 7-bit counter that
saturates at 127. A word at cycle t is counted at the edge ending cycle t + 1.
Each report carries the counter as it stands in the cycle in which the report
is written, and the counter restarts from the errors found at that edge.

Block close, discard and skip
-----------------------------

Let t_last be the cycle of a block's last sample. The close is decided in
cycle t_c = t_last + 1, from the state in that cycle:

1. If the block's search has ended and the block is not first-of-search, the
   block is skipped. Nothing is searched and the open bank takes the next
   block.
2. Else, if the search bank is busy (below), the block is discarded, the
   overrun flag is set, and the open bank takes the next block. A
   first-of-search mark passes to the next block of the same search.
3. Else the two banks exchange roles. The bank holding the block becomes the
   search bank and is busy from t_c. A grid over it is started.

A search ends when the detector decides it (see "Decisions"). The ended state
holds one identifier. It is cleared when a first-of-search block of that
identifier is accepted under rule 3, which matters only once the 2-bit
identifier wraps. When a decision ends identifier X at the edge that ends
cycle t_c or t_c + 1 of an accepted first-of-search block of X, the decision
wins:
that block's grid is cancelled and X stays ended.

The search bank is busy from its close to the end of its grid's last address
cycle, or to the edge at which the grid is cancelled, and is free from the
next cycle.

Search timeline
---------------

The search side moves only in cycles in which the ``advance`` register is 1.
Such a cycle is an advancing cycle, and every time below marked g counts
advancing cycles from the grid's start. The rx side, the open bank and the
close rules above never stall.

A grid started at t_c has g = 0 at the first advancing cycle at or after
t_c + 1.

- g = 0 to 15: preload of the first pass to run.
- Run pass j (j = 0, 1, ...) reads chip position p (0 to 127) at
  g = 16 + 128j + p. This is the address cycle, and the macros of the search
  bank read at the edge that ends it.
- The pass to run after run pass j is chosen at g = 16 + 128j + 112, and the
  first pass at g = 0. If no pass remains, the grid's reads end with pass j.
- The passes are k = 0 to ceil(L/16) - 1 in increasing order. Lane l of pass
  k works on delay d = 16k + l. Pass k is run if the grid is first-of-search,
  or its alive flag is set, or it is pending. Otherwise it is skipped and
  costs no cycle.
- A pass is pending in every advancing cycle from its own first address cycle
  g0 to g0 + 287, in whatever grid it ran. Its alive flag is written at the
  edge that ends advancing cycle g0 + 287.
- The grid's report, if any, is written into the report queue at the edge
  that ends advancing cycle g_last + 160, where g_last is the last address
  cycle of the grid's last run pass. Its decision is taken at the same edge.

Without stalls the first report of a grid is visible at
t_last + 178 + 128 P_run, where P_run is the number of passes run. In general

   t_report = t_last + 178 + 128 P_run + S

where t_report is the first cycle with ``report_valid`` high for this report
and S is the number of cycles in t_last + 2 to t_report - 1 in which
``advance`` was 0. The fixed 178 cycles are the close (2), the preload (16)
and the tail (160). Every report is written into an empty queue (see
"Report"), so the testbench derives the length of a pass as
(t_report - t_last - 178 - S) / P_run from every report, which is 128.

Advance
-------

``advance`` is a register. For cycle t + 1 it is 0 if, in cycle t,

- the report queue holds a report and the registered copy of
  ``report_ready`` is 0 (report side), or
- no grid is waiting, running or has passes pending, and no block's last
  sample was accepted in cycle t - 1 (buffer side).

The registered copy of ``report_ready`` in cycle t is the port's value in
cycle t - 1, and the queue holds a report in cycle t exactly when
``report_valid`` is 1 in cycle t. A testbench therefore computes
advance(t + 1) = not (report_valid(t) and not report_ready(t - 1)) during a
grid, from the ports alone. The buffer-side condition never holds between
t_c and the grid's report.

Decisions
---------

For each grid the detector keeps, over the valid cells of its run passes
(delay d < L, all eight bins), after their updates:

- the number of alive cells (statistic at or above lower);
- the number of alive cells at or above upper, counted up to 2, and the first
  such cell in drain order;
- the alive cell with the largest statistic, the first in drain order on a
  tie.

At the grid's end, in this order:

1. exactly one alive cell at or above upper: report it, outcome 1, and end
   the search;
2. no alive cell: report outcome 2 with delay, bin and statistic 0, and end
   the search;
3. otherwise, if the grid's report_every is 1: report the largest cell,
   outcome 3;
4. otherwise no report.

Drain order is pass, then lane, then bin, in increasing order.

When a search ends, any other grid of the same search identifier that has
closed and not finished is cancelled at the same edge, including one whose
close is decided in the cycle that this edge ends: it issues no address
after that edge, its bank is free from the next cycle, and
none of its passes updates the statistic, the flags or the decision. Whether
its passes stay pending can't be seen at the ports.

Report
------

The report queue holds one report. ``report_valid`` is 1 while it holds it,
and the report is taken at the edge where ``report_valid`` and
``report_ready`` are both 1. A report is offered from the cycle after the edge
that writes it.

One entry is enough because a report is only ever written into an empty
queue. The next grid can't start before the cycle after the last address
cycle g_last of the grid that reports, and it needs 16 preload cycles and at
least one pass of 128 address cycles, so its report comes at least 144
advancing cycles after this one. A report written at the edge that ends cycle
w is offered from w + 1, and the report-side rule under "Advance" holds
``advance`` at 0 from cycle w + 3 until it is taken. At most two advancing
cycles (w + 1 and w + 2) therefore pass while a report waits, and the next
report can't arrive. The testbench checks that ``report_valid`` is 0 in the
cycle before every report it expects.

=============  ============================================================
Status bits    Meaning
=============  ============================================================
[1:0]          outcome: 1 detected, 2 no preamble, 3 grid end
[2]            a block was discarded since the previous report
[4:3]          search identifier of the grid
[8:5]          passes run in the grid, 1 to 8
[15:9]         protocol errors since the previous report, saturating at 127
=============  ============================================================

The discard flag follows the same rule as the error counter: a discard
decided in cycle t_c is carried by the first report written at an edge after
the one that ends t_c.

Fresh passes
------------

The passes of a first-of-search grid are fresh: each cell's previous
statistic is taken as 0 and not pruned. Every pass of such a grid runs, so
every valid cell is written before a later grid reads it.

Feedthrough
-----------

``feedthrough_out`` in cycle t + 2 equals ``feedthrough_in`` in cycle t, bit
for bit. Bit i enters on the south edge and leaves on the north edge at the
same x.

Where requests meet
-------------------

==============================================  ==============================
Case                                            Outcome
==============================================  ==============================
write or commit while the shadow is locked      dropped, counted
commit and flagged sample in the same block     swap at the flagged sample
                                                after the commit; a commit
                                                after the flagged sample
                                                waits for the next one
block completes while the search bank is busy   discarded, overrun flag
block completes in the cycle the bank frees     busy in t_c decides; a bank
                                                free from t_c takes the block
open bank write-back and prefetch               internal, alternate per sample
                                                and never collide with the
                                                search read (other bank)
draining pass and next grid's first pass        the detector drains in order;
                                                a drain finishes before the
                                                next pass's results arrive
report written while the queue holds one        can't happen: a held report
                                                stops the search within two
                                                cycles and reports are at
                                                least 144 advancing cycles
                                                apart (see "Report")
sample one cycle after an accepted sample       dropped, counted
decision of an old search during a new          only grids of the old search
search's first grid                             identifier are cancelled
==============================================  ==============================
