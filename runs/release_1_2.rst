Rec-12 and release 1.2
======================

Rec-12 is the layout of release 1.2: revision 1.2's RTL with the new
clock gates, laid out by the release flow with one change, the resize of
clock-tree buffers left at a slow edge. How the power was recovered is in
*Power recovery for release 1.2*. Every run below was made with 8 threads.

Rec-12 in the working build
---------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit 49712a5 rebuilt the views,
ran the whole sign-off and then the own checks in 47 minutes. Its figures
are recorded under ``bih`` in ``runs/signoff.csv``, in place of route-10's.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 303 s
   SIGNOFF PASS bih: 31 passed; not applicable: antenna, levels, record
   SCAN SHIFT PASS: 17 chains, 12569 flops
   RESET X PASS: 2 netlists
   clock gating PASS
   LEF pins PASS: 3013 pins equal in name, order, direction, layer and shape

The withdrawn-shape check passed on every netlist, DEF and database of
the build, the SLVT share was 2.6% of the final cells (at most 25%), and
the bump sources equal those of the layout.

Release run
-----------

The release run is ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit f2fc878 with an empty HOME. It rebuilt the platform copy,
synthesis, the layout and the views, ran the whole sign-off with the
release bars and then the own checks, in 47 minutes:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 244 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS bih: 32 passed; not applicable: antenna, levels
   SCAN SHIFT PASS: 17 chains, 12569 flops
   RESET X PASS: 2 netlists
   clock gating PASS
   LEF pins PASS: 3013 pins equal in name, order, direction, layer and shape

Every recorded figure equals rec-12's, and the committed views equal the
rebuilt ones. The two rows of ``signoff/pending`` have keys of the
project's own, so the release bars don't count them as open. In the same
clone, ``make reports REPORTS_RUN=release-1.2 REPORTS_COMMIT=f2fc878``
wrote the excerpts under ``reports/`` and ``make layout-picture`` drew
``doc/layout.png``. Release 1.2 is commit f2fc878, tagged ``v1.2``. The
commits after it change only documents, run records, the report excerpts
and the picture.

CI
--

``.ci/run`` on a clean clone of commit f2fc878, with an empty HOME, ran
``make ci`` in 11 minutes 36 seconds while the release run went on beside
it:

.. code-block:: text

   step             result   time
   signoff-rtl      pass     306 s
   flow-ci          pass      72 s
   equivalence      pass      28 s
   signoff-early    pass     229 s
   checks           pass      60 s
   5 passed, 0 failed

The same on a clean clone of commit 7bb37d3, the last before this record's
final edit, passed all 5 steps again in 9 minutes 33 seconds.

Not run for the release: the protocol models (``make model``, outside
CI), ATPG on the new chains, a proof of the gated netlist against the
ungated RTL, and any chip-level timing of the views.
