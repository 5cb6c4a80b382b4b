Trial t13 scripts
=================

The scripts of trial t13 (``runs/eco1_trials.rst``, section "Incremental
route with the tree's rules off (t13)"), committed as they ran. They are
not part of the flow and make does not run them. The two Tcl scripts ran
from ``flow/scripts`` of a clone of 07e4da3 (they source ``load.tcl`` and
``measure.tcl`` beside them), through ``flow/run_stage.sh``; ``run.sh``,
``eco1.sh``, ``def_nets.py`` and ``def_equal.py`` name folders under
``/var/cache`` on the machine where they ran.

- ``eco1.sh``: the eco1 stage of 07e4da3 on run r12's final database.
- ``t13_access.tcl``: access points as stored, then as ``pin_access`` computes them.
- ``t13_route.tcl``: the incremental detailed route; ``T13_OPEN`` lists nets whose
  wires are opened too, ``T13_NO_NDR=1`` takes the tree's non-default rules off for
  the route and puts back the saved wire of each tree net that the router left as it was.
- ``run.sh``: one attempt in a fresh session.
- ``def_nets.py``: counts the nets whose routing text differs between two DEF files.
- ``def_equal.py``: the nets among those named whose routing is equal in two DEF files once the
  per-segment rule tags are taken out. Attempt a4 ran an earlier version that compared the raw
  text, which gave back 2 of 180 saved wires; no route has run this version yet. Checked on a4's
  DEF files only: all 180 tree nets equal.
