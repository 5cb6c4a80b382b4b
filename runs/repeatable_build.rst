Repeatable build
================

Release 1.0 did not rebuild to its own layout. Runs r7 and r8, and a plain
``make signoff`` of commit 6360bbc on fifteen cores, were byte-equal through
placement and parted in the tree stage, each at eight threads. The three tree
logs are equal line for line but for one:

.. code-block:: text

   r7:             [INFO DPL-0022] HPWL after           592370.9 u
   r8:             [INFO DPL-0022] HPWL after           592371.3 u
   release check:  [INFO DPL-0022] HPWL after           592370.6 u

That line is the report of ``optimize_mirroring``, the last placement step of
the tree stage. Every figure before it (the tree, the latency balance, both
repairs, the legalization's HPWL of 602,185.5 um) is the same in all three.

Cause
-----

The tree stage was run again on r8's placed database (byte-equal in r7, r8
and the release check) with eight threads on three core sets, in the
session ``x3`` of 2026-12-23. The logs again differ only in the mirroring
line, and the databases differ from each other and from r7's and r8's:

==========  ==========  =========  ===========  ===================
tree stage  cores       mirrored   HPWL after   database (SHA-256)
==========  ==========  =========  ===========  ===================
r7          8           41,440     592,370.9    3863f158247e...
r8          7           41,440     592,371.3    350ee8d60e5a...
x3 c8       0 to 7      41,437     592,370.0    fd61b11bd662...
x3 c4       8 to 11     41,442     592,371.6    23e77ec57c17...
x3 c2       12 and 13   41,437     592,370.3    15431aa8aea5...
==========  ==========  =========  ===========  ===================

The placement digests (``scripts/placement_digest.tcl``) of r7's and r8's
tree databases differ in six cells, all in their orientation: one XOR2 and
five hold buffers flipped one way in r7 and the other in r8.

The stage was then stopped just before ``optimize_mirroring`` and the
database saved. The mirroring alone, run on that database in a fresh
session, gave one result in seven runs: at eight threads on cores 0 to 7
(twice), on cores 12 and 13, at one thread on core 0 and on core 5, and
twice more with the stage's libraries and constraints loaded first (at eight
threads on cores 0 to 7 and on 12 and 13). Each mirrored 41,443 cells to
592,372.2 um, and the seven databases are byte-equal. The step's choices
therefore depend on the state that the session built before it, not on the
thread or core count as such. The tree stage's session has run the tree
builder, four legalizations and two multi-threaded repairs by then, and the
place stage's session less. Why the step reads that state is not known
here, since the tool's source is not on this machine.

Fix
---

``optimize_mirroring`` moves to the start of the next stage, right after
the database is read: the tree stage's mirroring to the global-route stage
and the place stage's to the tree stage. The place stage's mirroring was
repeatable in every build so far, but it is moved too, so that no stage
mirrors after other work in its own session.

Two builds
----------

To be completed with runs r9 and r9b.

ECO stage lookups
-----------------

The ECO stage's path swaps took a cell or pin by its full name as a pattern
(``get_cells``, ``get_pins``), where a name's brackets could read as a
character class. They now look each name up exactly (``sta::find_instance``,
``sta::find_pin``) and stop on a name that is not found. The stage was run on
r8's routed database with the stage of commit 6360bbc and with the changed
one, both at eight threads: each made the same 30 swaps (16 clock-tree cells
back to LVT, 3 for setup, 11 for hold), wrote the same report, and saved a
database byte-equal to r8's ECO database (SHA-256 9f04047482a0...).
