scan_en: timed in the shift mode and built as a tree
====================================================

Until run r3 neither sign-off mode timed ``scan_en``. The ``func``
constraints hold it at 0 and the ``shift`` constraints held it at 1, both by
case analysis. The flow's copy of the functional constraints left it free
with a multicycle of 11 for setup and 10 for hold, an exception inside one
clock with no proof, and the place stage's ``repair_design`` buffered its
17,400 loads along their Steiner tree into a chain about 60 buffers deep.
Two records (``place_p1_p3.rst`` and the flow constraints' comment) said
that the shift mode timed it at 10 ns, which was not true.

Fix
---

* ``constraints/shift.sdc`` no longer sets case analysis on ``scan_en``. The
  shift mode times it like ``scan_in``, with 30% of the 10 ns period outside
  the block, setup at SS and hold at FF, over both the shift and the capture
  paths. The specification states the capture protocol (``scan_en`` changes
  between edges and settles within one shift period, capture at the shift
  rate).
* ``flow/func_flow.sdc`` keeps ``scan_en`` free but drops the multicycle. The
  flow now times ``scan_en`` at the functional period with the same 30%
  budget, which is stricter than the shift mode, so no exception is left.
* The place stage removes the buffers that timing-driven global placement
  left on ``scan_en`` and builds a tree (``flow/scripts/scan_en_tree.tcl``):
  loads are split by recursive bisection into compact groups, one buffer at
  each group's centre, level by level. Leaves drive at most 20 loads with
  ``BUFx6f``, the next level 12 with ``BUFx12f``, then 8 with ``BUFx16f``.

Figures
-------

``scripts/scan_en_tree.tcl`` walks the buffers from the port and reports the
latest and earliest path from ``scan_en`` with the flow's constraints (no
multicycle). Insertion is from the port to the SE pin.

====================================  ===========  ========  =========  ===============  ===============
Database                              Tree cells   Depth     Hold bufs  Insertion SS     Insertion FF
====================================  ===========  ========  =========  ===============  ===============
r3 placed (estimate, ideal clock)     1,383        61        0          42.6 to 2,713.7  not run
r3 final (extracted)                  1,388        66        5          164.9 to 2,998.3 78.2 to 1,708.4
r3 stitched, new place stage          958          6         0          298.8 to 460.3   not run
====================================  ===========  ========  =========  ===============  ===============

The third row is the new place stage run on r3's stitched database with
r3's netlist (4 threads, ``/var/cache`` scratch build): its placed worst
slack was -56.2 ps, as r3's own (-56.0 ps in its record), and the worst
``scan_en`` path had +63.4 ps at the functional period. With the old chain
the same check read -2,169.5 ps. r3's final database had 6,968 hold buffers
in all, of which 5 lie on the ``scan_en`` tree; the 2,984 hold buffers at SE
pins that an earlier probe counted (``grid_scan_clock_probes.rst``) were in
run r2's tree stage, before the chains were stitched by clock-gate group.
