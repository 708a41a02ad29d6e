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

@RELEASE_RUN@
