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
