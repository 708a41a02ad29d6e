Route-10 and release 1.0
========================

Route-10 is the block of release 1.0: the frozen RTL with the clock gates
of the coverage review, the spare cells, the 5.4 um M8 and M9 grid with
the register files' own grid, the scan chains ordered by clock arrival and
the post-route ECO stage. Every run below was made with 8 threads.

Route-10 in the working build
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit 688cb7a took 39 minutes
and failed one check:

.. code-block:: text

   FAIL  rebuilt      4 of 5 items passed, 18 s
           fail views/bih_*.sdc: 2 files are committed and 3 built: bih_undriven.sdc
   ...
   PASS  slack        36 of 36 items passed, 539 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  sdc          23 of 23 items passed, 2276 s
   figures: ... setup_slack_ns=0.052543 hold_slack_ns=0.005372 ... power_mw=83.825 ...
   SIGNOFF FAIL bih (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The build folder still held the functional SDC without driving cells that
an older version of the views wrote under the name ``bih_undriven.sdc``,
which the ``rebuilt`` check's pattern takes for a view. A clean build has
no such file. It was deleted, and every other check passed, as did the
own checks after it (scan shift through the 17 chains, reset X on both
netlists, clock gating, the cell breakdown and the hold report). The
figures were recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-8
     - Route-10
   * - setup, SS (ps)
     - +53.7
     - +52.5
   * - hold, FF (ps)
     - +9.0
     - +5.4
   * - port-register skew, SS (ps)
     - 19
     - 24
   * - static drop, VDD / VSS
     - 2.67% / 2.79% at one alignment
     - 1.30% / 2.45% at the worst alignment
   * - power on the workload (mW)
     - 84.6
     - 83.8
   * - placed cells without taps and SRAMs
     - 75,900
     - 69,444
   * - hold buffers
     - 8,819
     - 1,253
   * - cell area (um2)
     - 10,827
     - 10,324
   * - ECO: cells added, moved, nets routed again
     - no ECO stage
     - 119, 0, 240

Release run
-----------

The release run is ``make signoff SIGNOFF_ARGS=--release``, as the README
gives it, on a clean clone of commit 65675f6 in a folder of its own, with
an empty HOME and no other environment than PATH and TERM, on 8 threads.
A first call with ``--release --record`` rebuilt the platform copy,
synthesis, the layout through the ECO stage and the views in 4 minutes 32
seconds, and then stopped at once, because the sign-off command compares a
release with the record and writes a record only in a run of its own:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The README was corrected, and the same call with ``--release`` alone found
the build up to date and ran the sign-off and the own checks in 33
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 10 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  frozen       7 of 7 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 843 s
   PASS  ir           2 of 2 items passed, 867 s
   PASS  sdc          23 of 23 items passed, 1900 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS bih: 31 passed; not applicable: antenna, levels, faults

Every figure equals route-10's, and the committed views equal the rebuilt
ones, so the flow repeats exactly at 8 threads from a clean checkout. The
own checks after it passed: the withdrawn shape and SLVT share on every
netlist, DEF and database, scan shift through the 17 chains, reset X on
both netlists, the clock-gating count, the bump sources against the
layout, the cell breakdown and the hold report. ``make reports
REPORTS_RUN=release-1.0 REPORTS_COMMIT=65675f6`` wrote the excerpts under
``reports/`` from this run. The tag ``v1.0`` marks commit 65675f6.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
   * - setup, SS, both modes
     - +52.5 ps
   * - hold, FF
     - +5.4 ps, at ``host_req_data[15]``
   * - port-register skew, SS
     - 24 ps (limit 62.5)
   * - static drop at the worst bump alignment
     - 1.30% VDD, 2.45% VSS (limit 3%)
   * - die area
     - 31,322 um2 (goal at most 31,323)
   * - lookup, messages, occupancy, BISnps
     - 5 cycles, 1,000 per 1,000 cycles at 77%, 600 per 1,000 cycles
   * - coverage, mutants
     - 100% of lines and branches, 28 of 30 and 20 of 20
   * - power on the workload, TT
     - 83.8 mW

Record run
----------

After the release run, ``signoff run signoff/bih.toml --record`` on the
same clean build, in a folder of its own, also ended in SIGNOFF PASS (30
checks passed, the record check not applicable since it writes the
record), in 33 minutes. The 27 figures it wrote equal, to the last digit,
those that route-10 recorded in ``runs/signoff.csv``, so the file was left
as it stands.

CI
--

``.ci/run`` on a clean clone of commit f866890, with an empty HOME, ran
``make ci`` in 9 minutes 36 seconds while the release run went on beside
it. The equivalence step is listed under its present make target,
``equivalence``:

.. code-block:: text

   step             result   time
   signoff-rtl      pass     242 s
   flow-ci          pass      61 s
   equivalence      pass      23 s
   signoff-early    pass     181 s
   checks           pass      69 s
   5 passed, 0 failed

The same on a clean clone of commit a611766, the last before this
record's final edit, passed all 5 steps again in 8 minutes 52 seconds.

Not run for the release: the protocol models (``make model``, outside CI;
the two long configurations passed on the present model this session), a
second placement seed, and any chip-level timing of the views.
