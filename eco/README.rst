Release 1.1 patch
=================

Release 1.1 adds the strongest-cell decision to release 1.0 as a functional
ECO. The RTL, testbench, model, case files and documents of release 1.0 stay
as they are, and ``strongest.patch`` holds every change to them. ``make
eco1-source`` applies it to a copy of the tracked tree in ``build/eco1/src``
and fails on any hunk that needs an offset or fuzz, and ``make eco1-function``
runs the copy's bench, its case files against release 1.0's and its function
sign-off (``signoff/uwb_acq_eco1.toml``).

How the patch is made
---------------------

The patch is generated, never edited by hand. We keep the edited tree in a
scratch copy that is a git repository of its own, with release 1.0 as its
first commit:

.. code-block:: sh

   mkdir -p build/eco1/edit
   git archive HEAD | tar -x -C build/eco1/edit
   cd build/eco1/edit && git init -q && git add -A && git commit -qm "release 1.0"

After editing there, the case files are written again with the copy's
generator (``python3 model/gen_cases.py``, which must leave release 1.0's
files unchanged), and the patch is the whole difference from the first commit,
new files included. From the checkout's root:

.. code-block:: sh

   git -C build/eco1/edit add -A
   git -C build/eco1/edit diff --cached > eco/strongest.patch

A ``make eco1-source`` afterwards shows that it applies to the checkout.

Other files
-----------

===============================  ==================================================
File                             Use
===============================  ==================================================
``rerun_cases.py``               writes case files again from their stimulus with
                                 a given copy of the model (``make eco1-cases``)
``bad_model_reset_one.patch``    bad input of ``make check-fail-eco1-cases``: bit 1
                                 of field 0x08 is 1 after reset
``bad_model_written_one.patch``  bad input of the same check: every write of field
                                 0x08 sets bit 1
===============================  ==================================================

The first bad model changes no report of release 1.0's cases, because each of
them writes field 0x08 before its first commit. The check therefore fails on
it through ``strongest_pair``, whose first search leaves the field at its
reset value. The second changes the reports of ``sweep`` and ``corners``.

Layout
------

The layout of release 1.1 is release 1.0's final database with the change
patched in. The copy is synthesized into ``build/eco1/flow`` with release
1.0's flow (``make eco1-synth``), and three stages then work on release
1.0's final database:

================  ===================================================================
Stage             Work
================  ===================================================================
``eco1``          reports whether the start's placement digest is release 1.0.1's,
                  adds the new registers and their input cones, patches the decision
                  registers, stitches scan, places the new cells on filler sites and
                  routes the opened nets globally (incremental global route)
``eco1_route``    takes out every signal wire, routes the whole die again in detail
                  from its guides, fills again and extracts
``eco1_repair``   release 1.0's ECO script: threshold-voltage swaps for any setup
                  miss under +10 ps, hold miss under +5 ps, slew or capacitance miss
``eco1_final``    writes the final views, as release 1.0's final stage does
================  ===================================================================

The new registers and the cells of their input cones come from the copy's
synthesis. ``flow/scripts/eco1_cones.py`` finds every register of the copy's
netlist that release 1.0 lacks (``shadow_strongest``, ``active_strongest``,
``field_strongest``, ``grid_strongest`` and ``tail_strongest``) and copies
the gates of its D input cone, back to nets that the start already has: a
register's output, a port, or a net whose name both netlists share.
Synthesis buffers are left out. It also lists the registers of the start
whose next state reads a new register, and the stage stops unless these are
exactly the decision registers that it patches by hand (``hold_end``,
``hold_report``, ``report_outcome``, ``report_delay``, ``report_bin`` and
``report_statistic``). Each of these takes the strongest-cell value when
``strongest_found`` is set and keeps its release 1.0 next state otherwise:

.. code-block:: text

   strongest_found = tail_strongest & (upper_count != 0)
                   = AOI21(upper_count[0].QN, upper_count[1].QN, tail_strongest.QN)

   hold_end, hold_report, report_outcome[0]   D = old D | strongest_found
   report_outcome[1]                          D = old D & ~strongest_found
   report_delay, report_bin, report_statistic D = strongest_found ? largest : old D

``strongest_found`` and its complement reach their 43 and 45 loads through
one buffer for each group of twelve. Sign-off's equivalence check compares
the result with the copy's synthesis, register by register.

Every new flop is a scan flop like its release 1.0 twin (the register with
``report_every`` for ``strongest``), on the twin's clock net and scan
enable, placed on the nearest free sites beside it, and stitched right after
it in its chain. The other new cells go to the middle of their placed
neighbours. A cell takes out exactly the fillers under it; no other cell
moves. The final route stage fills the gaps again under the prefix
``ECO1_FILLER_``.

Started on the routed database with every other wire kept (trial t11 in
``runs/eco1_trials.rst``), the detailed router reworked the whole die in every pass at 40 GB,
its markers fell only from 1,205 to 551 in its second pass, and it stopped
twice with DRT-1231 on pins far from the change. An earlier route of only
the opened nets, with every other net held as special wires in a scratch
session, left shorts and corner-spacing misses beside the new cells, which
the router did not see against held wires (run r10e). So ``eco1_route``
takes out every signal wire and routes the die again from its guides, as
the route stage did: the route stage's guides for the nets that the ECO
left alone, and new ones from the incremental global route for the nets it
opened. This is the second cure that ``signoff help closing`` gives for the
router's stop on a routed block. It costs a full detailed route (about an
hour and 40 GB at eight threads), and every signal net is routed again, so
many of the ECO's wires differ from release 1.0's even far from the change. Placement
is the ECO's: no start cell moves.

The route closes: on r10's build it went from 27,759 router markers after
the first pass to none in seven, and sign-off then passed routing, DRC and
LVS (trial t12, ``runs/eco1_trials.rst``). Sign-off counts 46,195 nets
rerouted, against the goal of at most 400 that was set from the held-wire
route; that goal stays in ``signoff/pending``. Trial t13 later found why
the kept wires made the router rework the die: it measured the tree's root
nets, which carry non-default rules, against the rails at the rules'
spacing. With those rules off for the route, the kept-wire route closed in
four passes and changed the geometry of 258 nets; the stage has not taken
that method yet (``runs/eco1_trials.rst``). A
routed database from DEF is no longer read, so the grid's connection rules
stay those of the power grid stage. ``eco1_repair`` then runs release 1.0's
ECO script unchanged on the routed ECO; on t12 it made one cell of a hold
path a slower Vt (hold at FF +4.9 to +5.1 ps).
