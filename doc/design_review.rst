Design review
=============

The plan was reviewed before design work by reading and arithmetic, and a
second set of cases was worked through it later. Each row gives the failing
case, its severity, the fix that is now in the specification (or why there is
none), and the test or run that covers it. Test names are the testbench runs
(``+test=NAME``) and their vectors in ``tests/cases/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - A zero chip at the first position of a pass shut the lane gate, so
       the accumulators kept the previous pass's sums (L = 127, pass 1,
       lane 0 needs c[111]).
     - serious
     - The gate is open at the first position whatever the chip, and the
       first accumulate loads chip times operand.
     - ``rows`` (zero chips at (-d) mod L for several lanes of every pass),
       also on the netlists
   * - DR-2
     - Rows at or above L reached lanes 1 to 15 with real chips and added
       an earlier search's sums.
     - serious
     - A row-valid bit travels with the read and clears the broadcast
       register for rows at or above L.
     - ``rows`` (L = 31 right after L = 127)
   * - DR-3
     - A grid and its drain took the next search's code, L and thresholds
       after a commit.
     - serious
     - Each bank gets a copy of the search fields at block close with a
       first-of-search mark. The detector latches them per pass. The
       shadow context is locked from commit to swap.
     - ``contexts``
   * - DR-4
     - The first pass of a new search was preloaded with the old code, and
       with random chips after reset.
     - serious
     - The first preload of a grid comes from its bank's own field set,
       within the grid's fixed 16-cycle preload.
     - ``contexts``, ``reset`` (search on the first block after reset)
   * - DR-5
     - An overrun discarded the block that started a new search, so the
       next block ran with the old statistics.
     - serious
     - A discarded or abandoned block passes its first-of-search mark to
       the next block.
     - ``overrun``
   * - DR-6
     - Waiting for the drain before the next grid lost every third block at
       L = 31.
     - serious
     - A grid starts at a fixed time after its block's last sample,
       overlapping the previous drain. ``advance`` drops only when nothing
       is in flight.
     - ``workload``, ``small`` (L = 31, four symbols, no overrun)
   * - DR-7
     - With one report per search, stalls never landed inside a pass.
     - serious
     - The report side stalls whenever the queue holds a report and the
       registered ready is low, and a context can ask for a report after
       every grid with the passes run.
     - ``stalls``, FIGURE pass_cycles in every run
   * - DR-8
     - Four-symbol blocks back up at 61 code lengths (L = 113: 1,018
       against 1,024 cycles).
     - minor
     - None in the architecture. The specification lists the shortest
       safe coherent length for each L.
     - ``overrun`` (L = 113, four symbols, discard and mark)
   * - DR-9
     - rst_n had no crossing entry.
     - minor
     - The sign-off configuration lists rst_n under a reset crossing.
     - crossings check of the first full sign-off run
   * - DR-10
     - The locked cell ceiling is twice the estimate.
     - serious as reported
     - None in the lock. The synthesized count is reported against 50,000
       and LANES is set by the sizing rule.
     - cell count of the first synthesis
   * - DR-11
     - The 80 ps skew target is not in the locked limits.
     - minor
     - None in the lock. An own script measures skew over every register
       and macro clock pin.
     - skew script after the clock tree and after routing
   * - DR-12
     - report_ready's first register was about 180 um from its pin.
     - minor
     - report_ready is registered beside the report queue at the east edge.
     - placed timing of the report_ready paths at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R2-1
     - The end of search A (decided at about cycle 405 at L = 31) made the
       engine skip search B, whose first grid had already started, and a
       running grid of A could report A again.
     - serious
     - Blocks carry a 2-bit search identifier. A decision ends only its own
       identifier, cancels that identifier's running grid without a report,
       and leaves first-of-search blocks and later searches alone.
     - ``small``
   * - R2-2
     - The next grid chose its passes before the previous grid's alive flags
       were written, and skipped a live pass.
     - serious
     - A pass is pending, and is run, for 288 advancing cycles from its
       start, until its flag is written. Running a fully pruned pass
       changes no statistic.
     - ``small``
   * - R2-3
     - A block cut short by the end of a burst lost its first-of-search
       mark, or mixed two bursts.
     - serious
     - A flagged sample always starts a block at position 0, is the swap
       point, and abandons an open block (counted as a framing error),
       whose first-of-search mark passes on.
     - ``small``
   * - R2-4
     - The shadow context's contents after a swap were undefined, so a
       commit after a partial update could search with another code.
     - serious
     - A swap copies the shadow into the active context and leaves the
       shadow as written. Both are zero after reset.
     - ``contexts`` (one field changed before a commit)
   * - R2-5
     - A late report of the old search could not be told from one of the
       new search.
     - serious
     - report_status carries the grid's 2-bit search identifier.
     - ``contexts``, ``small``
   * - R2-6
     - A block closing in the last 16 cycles of a grid was both discarded
       and kept, and the late start hid the 16 preload cycles.
     - serious
     - The late start is gone. A block closing while the search bank is
       busy is discarded, and every grid starts 2 cycles after its last
       sample plus 16 cycles of preload, which the safe-length table counts.
     - ``overrun``, ``stalls``

Found during the specification
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S-1
     - With a 1-bit search identifier, a late decision of search S at small
       L could land after the first block of search S + 2 closed and end it.
     - serious
     - The identifier has two bits. This does not close the case. A search
       whose blocks are all discarded or abandoned runs no grid, so four
       commits can come within one decision latency, and the fourth search
       then shares its identifier with a grid still in flight, whose
       decision cancels the new search's first grid and leaves it ended.
       Releases 1.0 and 1.1 keep this fault. Release 1.2 mends it: a commit
       retires the older search that holds its identifier.
     - ``small``; the fault shows in release 1.2's cases ``reuse_discard``,
       ``reuse_abandon``, ``reuse_stall`` and ``reuse_edges``, which fail on
       release 1.1
   * - S-2
     - The kit's SRAM models set the read data to X at a clock edge with the
       enable low, so read data held through a stall would be lost.
     - serious
     - The search bank's macro clock is gated by ``advance``, so its output
       holds through a stall.
     - ``stalls`` on the netlists
   * - S-3
     - Without a fixed grid start the testbench could not derive pass length
       at the ports, and the buffer-side stall could fall into the first
       cycle of a grid.
     - minor
     - The cycle after a block's last sample counts as a waiting close, so
       the buffer-side stall never falls between close and report.
     - ``stalls``, ``workload`` (exact report cycles)

Review of run r3
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R3-1
     - The report queue's second entry could never be filled. Reports are
       at least 144 advancing cycles apart, and a report that is not taken
       stops the search within two cycles, so its 59 flops and clock gate
       served no function.
     - minor
     - The queue has one entry. The testbench fails a run when an expected
       report is written in a cycle in which ``report_valid`` is 1.
     - every run; ``make check-fail-queue`` (the workload with
       report_ready held low past the second report) fails it
   * - R3-2
     - In run r3 the code feed's chip index (``feed_index[1]`` in the
       search controller) drove about 260 pins of the 127-way chip select
       through four placement buffers, and the net of one of them
       (93 loads) reached 356.6 ps of slew at SS against 320 ps.
     - serious as reported
     - None in the RTL. The index selects one chip of the code inside the
       controller and drives no lane. The lanes take their chips from the
       lane-to-lane chain, so there is no lane-group register to copy. The
       flow's layer values were fitted against the extraction and found
       close (``runs/wire_rc.rst``); the miss came from how detailed routing
       wound the net, which the estimate cannot see. Global route now splits
       every net of more than 48 loads that its estimate reads above 160 ps
       into groups of at most 32 loads, each with its own buffer.
     - electrical check of run r4's sign-off (passed, no pin over
       320 ps); to be repeated by a clean run
   * - R3-3
     - Neither sign-off mode timed ``scan_en`` (case analysis in both), the
       flow gave it a multicycle of 11 without a proof, and placement
       buffered it as a chain about 60 deep (2.7 ns).
     - serious
     - The shift mode times ``scan_en`` with the scan ports' budget; the
       flow times it at the functional period with no exception; the place
       stage builds a balanced tree (``runs/scan_en.rst``).
     - slack check of run r4's sign-off, both modes (passed, 36 of 36);
       to be repeated by a clean run
   * - R3-4
     - CI stopped at the start of placement, so neither the floorplan check
       of a placed database nor the early sign-off ran in CI.
     - minor
     - CI places in its own folder with an untimed global placement, runs
       the floorplan check and ``signoff run --early``, and sees the flow
       stop on two broken constraint files.
     - ``.ci/run``
   * - R3-5
     - The workload power counted 49.8 mW in the macros against the
       specification's 30 mW. The sign-off adds the specified macro power
       to what the macros' Liberty states, and the kit's SRAM Liberty
       carries placeholder energies and leakage (19.8 mW in r3).
     - minor
     - Sign-off reads copies of the SRAM Liberty without power groups,
       written at build time (``runs/power_macros.rst``).
     - power check of a clean run's sign-off (r4's stopped on the netlist
       names before it read power)
   * - R3-6
     - The ECO stage's whole-die reroute never reached a routed database
       (r1, r2, r3).
     - minor
     - None. The router redoes the whole die after any change, in the time
       and memory of the first route, so the option stays off and the ECO
       stage makes Vt swaps only (``runs/eco_reroute.rst``).
     - none; the option is off
   * - R6-1
     - Timing repair in the tree and global-route stages may resize or swap
       a clock gate, since its enable is a data pin. In r6, global route's
       repair swapped two lane input gates to SLVT and clocked their 388
       flops about 60 ps early (spread at SS 51.7 to 95.9 ps on the
       estimate); r4's routed skew at SS was 83.7 ps against 80 ps.
     - serious
     - The clock gates' masters are barred (dont-use) during both repairs,
       and the ECO stage's Vt swaps skip them (``runs/run_r6.rst``). The
       first form, dont-touch on the cells, stopped r7's global route
       (RSZ-3006), since repair_design could not buffer a net that reaches
       a gate's enable pin. With the gates barred, r7's repair swapped 16
       buffers of the tree to SLVT instead, on the same branches (spread at
       SS 51.7 to 82.6 ps on the estimate). The ECO stage now gives every
       cell of the tree back its LVT before its own swaps
       (``runs/run_r7.rst``). Keeping the tree's cells out of global route's
       repair itself is not yet done.
     - r7's own clock skew check: 52.0 ps at SS and 41.3 ps at FF after
       the ECO (r8: 52.5 and 41.7 ps)
   * - R7-1
     - The reset crossing was listed for the func mode only. Since R3-2 the
       shift mode leaves ``scan_en`` free, so ``rst_n`` reaches the
       synchronizer's first flop through its data input there too, and
       r7's sign-off failed crossings on it.
     - serious
     - The sign-off configuration lists the same crossing, reset scheme,
       for the shift mode (commit 463dc0f).
     - ``signoff run --only crossings`` on r7's final netlist (6 of 6
       items); r8's whole sign-off
   * - R7-2
     - The hand-off read-back took the reference register's arrival from an
       input-port path in sign-off's path reports, which hold only the five
       worst paths of a group; in r7 none started at a port, so the
       comparison of the models' port arcs did not run.
     - minor
     - The read-back times five input ports' paths itself in ``sta`` on the
       final netlist and sign-off's parasitics, with sign-off's reference
       register and budgets, when the reports hold none (commit 9d56ce0).
     - ``make read-handoff`` on r7's views: every view read as stated
   * - R9-1
     - The build did not repeat from the tree stage on: the tree stage's
       ``optimize_mirroring`` flipped a few cells differently from run to
       run (r7, r8, and three probes on r8's placement), so no rebuild gave
       r8's layout.
     - serious
     - Mirroring runs first in the next stage's session, where it gave one
       result in every run (commit cd98bb8).
     - r9 and r9b (eight and four cores): byte-equal databases through the
       tree stage (``runs/repeatable_build.rst``)
   * - R9-2
     - In r9b the global-route stage's ``pin_access``, after the net split in
       the same session, gave one inverter another access pattern than in
       r9, so the two builds parted at global route.
     - serious
     - A split stage does the mirroring and the net split, and global route
       runs ``pin_access`` first in its session (commit e2ae434). Not in
       release 1.0.1.
     - the split stage and pin access on r9's tree database on four and
       three cores: byte-equal; two full builds are still owed
   * - R9-3
     - The timing models ignored the block's OCV derates, since
       ``write_timing_model`` leaves ``set_timing_derate`` out, and disagreed
       with sign-off by up to 58 ps.
     - serious
     - Every arc takes the derated timer's figure, one mode and corner a
       session, with early copies and shift-mode models.
     - ``make read-handoff``: the chip-level harness over every port bit,
       and ``make check-fail-model`` (``runs/handoff.rst``)
   * - R9-4
     - The ECO stage's path swaps took cells and pins by name as a pattern,
       where brackets read as a class.
     - minor
     - Exact lookups (``sta::find_instance``, ``sta::find_pin``), stopping on
       a missing name (commit a648d04).
     - the ECO stage on r8's routed database: the same 30 swaps and a
       byte-equal database
