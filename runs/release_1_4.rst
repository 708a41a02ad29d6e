Release 1.4
===========

Release 1.4 is revision 1.4 of the specification: ``bih`` in an outline
12.4% smaller, a die of 201.744 x 136.080 um (27,453 um2) in place of
216.432 x 144.720 um (31,322 um2), with release 1.3's RTL, bench, pins and
limits, and ``bih64`` on its release 1.3 outline. Both layouts are rec-15,
recorded in ``runs/signoff.csv``. The record *Area recovery for release
1.4* gives the derivation of the outline, every run and the figures before
and after.

What changed against release 1.3
--------------------------------

- ``flow/bih.mk`` holds the new outline, with the specification's
  derivation named beside it, a partial placement blockage that holds the
  channel under the north-west group to 45% during global placement, and
  a bound of 75 ps on the clock tree buffers' edges (``bih64`` keeps
  90 ps).
- Pin placement keeps each west and east pin of ``bih`` on its release 1.3
  layer and in its order, with M6 pins allowed on neighbouring tracks. The
  LEF pin check compares ``bih`` with release 1.3's names, edges, order
  and layers, and ``bih64`` with release 1.3's shapes.
- The assumed bump array is signed off at the new die's worst alignment
  found, ``VDD`` pads at (49.86, 32.1) um, and ``signoff/bih.toml`` has a
  die-area goal of at most 27,500 um2.
- The scan reorder after the tree removes the buffers it leaves without a
  load until a pass removes none. This removed one buffer that served no
  path in ``bih`` and moved ``bih64``'s layout after the tree, so
  ``bih64`` was signed off again.
- New reports: cells that serve no path (``make unloaded-cells``, run
  after each whole sign-off), the area of each cell kind, the placement
  density by bin and around each unit (``scripts/density_map.py``), and how
  far each input group's hold cells and registers sit from its pins.

The RTL, the testbench and its reference model, the constraints and the
synthesis script are release 1.3's. Synthesis in a clone at release 1.3's
commit (a59b42e) gave the same netlists byte for byte as release 1.4's
sources: SHA-256 ``eb9ce12c4d8d2cbe...`` for ``bih`` and
``ee8cf78b833ea97c...`` for ``bih64``.

Release run
-----------

The release run is ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit 0634837 with an empty HOME, in a folder of its own under
``/var/cache``. It rebuilt the platform copy, both designs' synthesis,
layouts and views, ran both whole sign-offs side by side on 4 cores each
with the release bars, and then each design's own checks, in 91 minutes
on 21 December 2026:

.. code-block:: text

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS bih: 31 passed; not applicable: lock, antenna, levels
   SCAN SHIFT PASS: 17 chains, 12569 flops
   RESET X PASS: 2 netlists
   PASS 0 of 70930 cells serve no path (at most 0)
   LEF pins PASS: 3013 pins equal in name, direction, edge, order along it and layer

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS bih64: 31 passed; not applicable: lock, antenna, levels
   SCAN SHIFT PASS: 17 chains, 14281 flops
   RESET X PASS: 2 netlists
   PASS 0 of 81466 cells serve no path (at most 0)
   LEF pins PASS: 3013 pins equal in name, order, direction, layer and shape

Every recorded figure equals rec-15's, and ``bih``'s final DEF has the
same SHA-256 as rec-15's (``9ad18a42e9e8d460...``). The committed
abstracts and timing views equal the rebuilt ones, the bump sources equal
the committed ones, and clock gating passed for both designs.
``signoff/pending`` is empty.

The clone had no copy of the specification's lock beside it, so the lock
check had nothing to compare and was not applicable, where release 1.3's
run compared it. ``signoff run signoff/DESIGN.toml --only lock`` for each
design, and ``signoff lock``, on a clone of the same commit beside the
lock then passed: 0 of 4 locked files missing or changed, and no pending
row off the locked list. The rec-15 run in the working tree also passed
the lock check.

In the release clone, ``make reports REPORTS_RUN=release-1.4
REPORTS_COMMIT=0634837`` and ``make DESIGN=bih64 reports ...`` wrote the
excerpts under ``reports/`` and ``reports/bih64/``, and ``make
layout-picture`` drew ``doc/layout.png`` and ``doc/layout_bih64.png``.
Release 1.4 is commit 0634837, tagged ``v1.4``.

CI
--

``.ci/run`` on a clean clone of commit 0634837, with an empty HOME, ran
``make ci`` in 20 minutes while the release run went on beside it:

.. code-block:: text

   step             result   time
   signoff-rtl      pass     286 s
   flow-ci          pass      66 s
   equivalence      pass      29 s
   signoff-early    pass     221 s
   checks           pass      76 s
   bih64-signoff-rtl pass     156 s
   bih64-flow-ci    pass      96 s
   bih64-equivalence pass      38 s
   bih64-signoff-early pass     273 s
   9 passed, 0 failed

The commits after 0634837 change only documents, run records, report
excerpts and pictures.

Not run for the release
-----------------------

The protocol models (``make model``, outside CI), ATPG on either design's
chains, a proof of the gated netlists against ungated RTL, chip-level
timing of the views, and a sign-off of run area-4, the outline one row
step smaller.
