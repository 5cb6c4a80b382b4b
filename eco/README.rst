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
``eco1_route``    keeps release 1.0's wires, opens three nets that stopped earlier
                  routes, routes in detail with the tree's non-default rules off,
                  gives the tree nets back their rules and unchanged wires, fills
                  again and extracts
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

``eco1_route`` starts from the ECO's database as the eco1 stage leaves
it: release 1.0's wires on every net that the ECO left alone, none on the
242 nets it opened, whose guides come from the incremental global route.
It then works in four steps (``flow/scripts/eco1_route.tcl``):

1. It takes out the wires of the nets listed in ``eco/route_open_nets.txt``.
   Each of the three stopped an earlier route of this database with
   DRT-1231, a pin without an access point, far from the change; taking
   the stopping net's wires out too is the cure that ``signoff help
   closing`` gives. The cause is not known: the access points that the
   router computes again equal the stored ones on every pin of release 1.0
   (trial t13). A new stop of this kind names its pin in the stage's log,
   and its net goes into the list.
2. It takes the non-default rules (double spacing) off the clock tree's 180
   root nets, keeping a copy of each one's wire. With the rules on, the
   router read release 1.0's tree wires back, measured them against the
   power rails at the rules' spacing and reworked the whole die in every
   pass: 1,205 markers, then 546, then a stop with DRT-1231 (trial t11 and
   t13, attempt a1).
3. It routes in detail with the route stage's settings, and repairs
   antennas while the rules are still off.
4. It puts the rules back, and gives each tree net its saved wire back
   where ``flow/scripts/def_routing.py`` finds the net's routing equal
   before and after the route, once the per-segment rule tags are taken
   out (the router writes a net without a rule as default-rule segments).
   ``make check-def-routing`` runs that comparison on small case files and
   sees it fail on a missing net.

An earlier form of the stage took out every signal wire and routed the
die again from its guides (trial t12 and candidate r10f): it closed, but
sign-off counted 46,195 rerouted nets against the goal of at most 400. A
route of only the opened nets with every other net held as special wires
in a scratch session left shorts beside the new cells, which the router
did not see against held wires (run r10e). On run r12's build (release
1.0's layout), the present stage routed in four passes (716, 43, 17 and
0 markers, 1,895 s, 42.0 GB) and gave all 180 tree nets their saved wires
back (candidate r12f, ``runs/eco1_trials.rst``). Placement is the ECO's:
no start cell moves. A routed database from DEF is no longer read, so the
grid's connection rules stay those of the power grid stage. ``eco1_repair`` then runs release 1.0's
ECO script unchanged on the routed ECO; on t12 it made one cell of a hold
path a slower Vt (hold at FF +4.9 to +5.1 ps).

Release 1.2 patch
=================

Release 1.2 mends a fault of releases 1.0, 1.0.1 and 1.1, which keep it: a
search committed while an older search with the same 2-bit identifier still
had a grid in flight was lost, because everything that ends a search
compared the identifier alone. The new search's first accepted block now
retires the older search that holds its identifier, and from the next cycle
the grids of a retired search decide nothing; before it the older search
decides as any search (the interface page, section "Commit and swap").

``retire.patch`` holds every change to release 1.1's tree: RTL, model, case
generator, six new cases, the interface page and the design review. It is
made like ``strongest.patch``, in a scratch repository whose first commit is
the copy that ``make eco1-source`` writes. ``make eco2-source`` applies both
patches in turn to a copy in ``build/eco2/src``, and ``make eco2-function``
runs its bench, writes every case file again with its model and generator,
runs five of the new cases on release 1.1's RTL, where each must fail, runs
``reuse_stream`` on the copy with ``retire_at_commit.patch``, where it must
fail, and runs the function sign-off (``signoff/uwb_acq_eco2.toml``).
``retire_at_commit.patch`` is a bad input of that check: it takes the copy's
RTL back to a retire at each accepted commit, the form of the change that
``reuse_stream`` was written against.

Layout
------

The layout of release 1.2 is release 1.1's final database with the change
patched in, by the same method as release 1.1's, after the copy's own
synthesis (``make eco2-synth``):

================  ===================================================================
Stage             Work
================  ===================================================================
``eco2``          reports whether the start's placement digest is release 1.1's,
                  adds the five new registers and their input cones, gates the
                  loads of ``tail_last``, patches the drop term of
                  ``grid_request_live``, stitches scan, places the new cells on
                  filler sites and routes the opened nets globally
``eco2_route``    release 1.1's route stage as it stands, with fillers under the
                  prefix ``ECO2_FILLER_``
``eco2_repair``   release 1.0's ECO script (Vt swaps only)
``eco2_final``    the final views, as release 1.0's final stage writes them
================  ===================================================================

``flow/scripts/eco_cones.py`` copies the input cones of the registers that
the copy's synthesis has and the start lacks (``retire_valid`` and
``retire_id`` in the coherent buffer, ``grid_retired`` and ``tail_retired``
in the detector), back to nets that the start already has. Each new flop
takes the clock net, scan enable and chain position of a twin in the
detector, named by a table in ``flow/scripts/eco2.tcl``. The script also
finds the registers and clock gates whose next state or enable reads a new
register in the copy's synthesis, and stops unless they are exactly those
that read ``tail_last`` in the start. The change reaches them through one
hand patch, which moves every load of ``tail_last``'s output, the scan path
excepted, to

.. code-block:: text

   ~tail_live = tail_last.QN | tail_retired | retire_tail
   retire_tail = retire_valid & (retire_id == report_search_id)

built from the flops' inverted outputs by two XOR gates, a NOR3, an inverter
and an OR3. The one change to release 1.1's logic that reads no new
register is the grid request: a first-of-search block's request is no longer
dropped for a decision of its identifier at the edge of its close. In the
start the drop term's half ``end_seen & (end_seen_id[1] ==
field_search_id[1])`` is a NOR2 of end_seen's inverted output and an XOR,
and the stage checks that structure and gives the NOR2 ``OR2(XOR,
field_first)`` in place of the XOR (``eco2_end_seen_first``). Sign-off's
equivalence check compares the result with the copy's synthesis, register by
register. ``make check-fail-eco2-cones`` sees the cone copy stop on a new
register without a twin and on a hand-patched register whose readers differ.

The new flops go on free sites beside their twins. Each other new cell
gets a target from a quadratic (clique) model, solved by repeated
averaging: every pin of a net draws the cell with a weight of 1/(n - 1) for
a net of n pins, placed cells at their centres and new cells at their
current targets, and a net of a buffer tree of three or more nets (the
synchronized reset, the scan enable) does not draw at all. The cell then
takes the free site nearest its target, and each of its inputs on such a
tree moves to the tree's net with a pin nearest the cell; the buffers are
non-inverting, so the logic is unchanged. The stage lists the nets of new
cells longer than 40 um.

A load of ``tail_last`` that is moved may also feed tail_last's own next
state, which reads tail_last and not tail_live. Each pin downstream of a
moved load whose cell leads only to tail_last's D reads a copy of the load
that stays on tail_last (``eco2_tail_last_keep_0``, one pin in run r14); a
cell that leads both to tail_last's D and elsewhere stops the stage. New
cells and nets take the database's form of their netlist names, with
brackets escaped as the start's are.

The clique model, the taps, the copy of the load and the escaped names
each mend a fault that a routed attempt of run r14 showed
(``runs/run_r14.rst``).

The procedures that edit, stitch and place cells are in
``flow/scripts/eco_edit.tcl``. ``flow/scripts/eco1.tcl`` and
``flow/scripts/eco1_route.tcl`` keep release 1.1's own copies and are not
changed, because the stamps of release 1.1's built stages hash them. For the
same reason ``eco2_route`` sources release 1.1's route stage and only renames
its fillers.
