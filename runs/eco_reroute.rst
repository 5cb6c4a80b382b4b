ECO stage: why the whole-die reroute does not finish
=====================================================

The ECO stage has a second part (``set reroute 1`` in ``flow/scripts/eco.tcl``)
that adds buffers and resized cells after the Vt swaps, takes the wires off
the nets they touch, and runs ``detailed_route`` again. It was tried on the
routed databases of r1, r2 and r3, and no try reached a routed database. This
record reads the logs of those tries to find out why. No detailed route was run
for it. The sources were the r3 try's log and stage report, r3's route stage
log (``build/flow/route/route.log`` of r3), the ECO script, and the records
``runs/run_r2.rst``, ``runs/run_r3.rst`` and ``runs/eco_vt_swaps.rst``.

The tries
---------

=====  ===========================  ======================================  ==================
Run    change to route              router                                  stopped
=====  ===========================  ======================================  ==================
r1     repair buffers and resizing  pass 0: 1,532 markers (43 min),         after pass 0
       (commit 6466bd4)             42 GB
r2     one slew buffer, ten Vt      pass 0: 683 markers (37.8 min),         by hand, after
       swaps                        pass 1: 561 (39.5 min), 41.9 GB         two passes
r3     one slew buffer on           DRT-1231 in pass 0; the retry           by hand, at 80%
       ``net12320``, five Vt swaps  had 751 markers at 80% of pass 0        of pass 0 (14 min)
                                    (40 GB)
=====  ===========================  ======================================  ==================

The router does the whole die, whatever changed
-----------------------------------------------

In r3 the script took the wire off one net::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    1 new or resized cells, 1 nets rerouted

The router still went through the whole block. It read every guide, ran track
assignment on as many wires as the first route of the die, and its first pass
moved across the die at the same pace and with more memory:

=================================  ========================  ========================
                                   route stage (r3)          ECO try (r3, attempt 1)
=================================  ========================  ========================
guides read (DRT-0157)             1,226,539                 1,226,524
track assignment (DRT-0184)        565,222 vertical,         565,218 vertical,
                                   403,582 horizontal        403,577 horizontal
pass 0 at 30%                      3:12, 4,609 markers       4:25, 233 markers
pass 0 at 80%                      12:02, 12,075 markers     13:39, 751 (attempt 2)
memory at 30% of pass 0            28.1 GB                   39.3 GB
=================================  ========================  ========================

The guides are the route stage's, kept in the database. The two stages read the
same count on every layer within a few guides (M1 340,907 against 340,905, M3
212,773 against 212,779), so only the nets that the incremental global route
marked got new guides. The router itself is not incremental, though. The
existing wires only give it a better start, about 5% of the markers of a fresh
route at the same point, and each pass still rips up and reroutes every
worker's nets. ``signoff help closing`` says the same of this router on other
blocks (it moves neighbours and clock trunks, and each plain
``detailed_route`` costs about 2 minutes per 10,000 cells however small the
change). On this 124,000-cell die a pass takes about as long as a pass of the
original route, and it disturbs nets far from the change. The DRT-1231 stop in
r3 was at a pin about 90 um from the new buffer, on a net (``_013440_``) that
the ECO had not touched::

    [ERROR DRT-1231] Pin u_search.g_lane\[14\].u_lane.accumulator\[107\]$_DFF_P_/SI does not have access point

The route stage's own pin access for the same cells reported no pin without
an access point, and the ECO try's did not either (``#stdCellPinNoAp = 0``).

The retry in r3 ran on the router's state from the failed attempt
-------------------------------------------------------------------

After DRT-1231 the script takes that net's wire out and calls
``detailed_route`` again in the same OpenROAD session. The second call did not
start afresh:

- It printed no ``DRT-0149`` (reading tech and libs), ``DRT-0150`` (reading
  design), ``DRT-0162`` or ``DRT-0163`` (cell and instance analysis). It went
  straight to the region query and pin access, so it kept the router's own
  copy of the design from the failed attempt.
- Its pin access ended at 33.0 GB (the first attempt's ended at 5.0 GB). The
  failed attempt's memory was still held.
- Its first pass counted markers from its first report on::

      attempt 1:  Completing 10% with 0 violations.   ...  30% with 233 violations.
      attempt 2:  Completing 10% with 233 violations. ...  30% with 466 violations.

  A first pass starts at zero. The route stage and attempt 1 both read 0 at
  10% and 20%. Attempt 2 began with attempt 1's 233, and at 30%, where
  attempt 1 had found its 233, it had 466. Most likely the same workers found
  the same markers again, and they were added to the ones kept.

So of the 751 markers at 80%, 233 are the failed attempt's, and the retry
found 518 of its own by that point, likely including the same 233 again. The
script's retry also depends on the router seeing the wire that it took out of
the database. Because the router kept its own copy, it may not have seen that
change at all, and attempt 2 getting past the failing worker is then no proof
that taking the wire out mended it.

A rising count in pass 0 is not divergence
------------------------------------------

In its first pass the router adds up the markers of the workers finished so
far, so the count can only rise until the pass ends. The route stage of r3
rose from 4,609 at 30% to 26,329 at the end of pass 0, and then fell to
2,278, 1,033, 13, 3, 2, 2 and 0 in later passes. The r3 try was stopped before
its first pass ended, so it shows the cost of the reroute but not whether it
converges.

The only try with two complete passes is r2's. Its markers fell from 683 to 561
(18%). In the route stage's second pass they fell 91%. Of r2's 561, 558 were
metal spacing on M1 (252) and M2 (306). A rip-up-and-reroute pass that leaves
spacing markers in place usually means that one side of each marker is a shape
that the worker does not rip up, such as a pin, a cell obstruction or another
net's wire outside the worker. Where r2's markers lay was not recorded, so
this stays a likely cause and is not shown.

Router settings
---------------

The ECO script and the route stage call the router with the same routing
layers and thread count (both from ``load.tcl``) and the same 20 passes
(``-droute_end_iter 20``). The ECO script writes a marker report after every
pass (``-drc_report_iter_step 1``, against 5), and leaves out the maze log.
Neither changes the routing, so the settings do not explain the difference.

Conclusion
----------

The most likely reason that the reroute does not finish is that the router
has no incremental mode in this flow. Any change to a wire makes the ECO stage
route the whole die again, ripping up and rerouting existing wires pass by
pass. That takes about 40 GB and 15 to 40 minutes a pass on this machine. In
r2 the spacing markers that this created on M1 and M2 were not cleared in a
second pass. In r3 a pin access stop on an untouched net came before any pass
was complete. The retry in the same session then started from the aborted
router state, with that attempt's markers still counted. Because of this cost, the ECO
stage is left with Vt swaps only (``reroute`` is 0) in every run since r2. A
miss that a Vt swap cannot mend, such as a slew on a long wire, has to be
mended before detailed routing.

Not checked
-----------

- No detailed route was run, so none of the above was tried out. In
  particular, a retry in a new session (``read_db`` of the edited database) and
  a reroute with every signal wire taken out and the guides kept were not run.
- Whether the router's kept copy sees a wire destroyed in the database between
  two calls was inferred from the log and not traced in the router.
- The cause of DRT-1231 at a pin that has access points in the pin access
  report was not found.
- Where the markers of r2 and r3 lie: r2's try wrote no report, and r3's
  stopped before its first per-pass report.
- The nets that ``global_route -end_incremental`` took the wires from (those of
  the Vt-swapped cells, as ``runs/eco_vt_swaps.rst`` describes) were not
  counted for r3.
- The ECO's ``repair_design`` ran on a wire-load model (``EST-0027 no
  estimated parasitics``), not on the extracted parasitics that its timing
  read, so its buffer was sized without the net's real wire.
