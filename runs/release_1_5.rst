Release 1.5
===========

Release 1.5 is revision 1.5 of the specification: four faults of the RTL
repaired at their cause, and three targets that release 1.4 had eased
restored or listed as missed, in one new layout of each design. Both
layouts were signed off and recorded in ``runs/signoff.csv`` by rec-16,
and rebuilt from an empty build and signed off again, with every recorded
figure repeated, by rec-17.

Faults of the RTL
-----------------

Each fault got a directed case in the testbench first, seen to fail on the
RTL as it was, and then its repair. The sign-off command takes at most 12
bench runs and the bench had 12, so each new case runs inside an existing
run and also alone under a ``+test`` name of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Fault
     - Failing case and message before
     - Repair
     - Runs
   * - A flagged response satisfied by an earlier write of its line
     - W1 of X held at the write head at the response, W2 sent 40 cycles
       later: ``BIRsp of line 06da212690f3 ahead of the writeback its
       response announced`` (16 checks). The first form of the repair,
       which added the flag to a held count that included the input
       register, hung on a flag set for a writeback taken at the
       response's own edge: ``BIRsp not sent 2 edges after the completion
       of the write taken at the response's edge, writeback 1``.
     - The owed count is the writes of the line in the skid, hash stage
       and head, plus one for the flag OR a write in the input register,
       which is the flagged writeback.
     - ``conflicts``, alone as ``writeback_order``; ``mixed`` seeds 1 to
       40 of both designs
   * - Raising ``CTRL.reserve`` while the device holds reads deadlocks
     - Reserve 1 to 15 with 28 reads held: ``0 of 7 writebacks forwarded
       and 0 of 7 BISnps answered in 2000 cycles``, and ``write not sent
       with 5 credits after the reserve went from 4 to 9``
     - Writes are checked against a write reserve, the lowest value of
       the reserve since the last cycle in which the credits would have
       admitted a read.
     - ``limits``; model run ``pipeline-reserve-written`` (passes, and
       finds the deadlock in 17 s with the old check)
   * - A read waits without bound behind later writes of its line
     - ``read of line 3b0fb8e4b6bf sampled at 13352 not forwarded in
       3000 cycles, with a write of the line offered every 2 cycles``
     - Each queued write counts the reads received ahead of it and still
       queued, and only a write with none ahead holds a read.
     - ``limits``, alone as ``read_behind_writes``: the read reaches M2S
       Req 2 to 17 cycles after the last earlier write over 30 seeds
       (bound 40)
   * - Lowest index first starves snoop entries
     - ``entry 47 waited 2960 cycles for the snoop port, bound 104``,
       ``entry 46 waited 2824 cycles for its BIRsp, bound 146``, and 609
       snoops between an ack and a snoop against a bound of 48 (``bih``;
       ``bih64`` and a 96-entry build the same way)
     - Turns by index at the reservation, the snoop port, the conflict
       table and the BIRsp, each starting above the last one served.
     - ``limits``, alone as ``snoop_fairness``: worst waits 48 of 104, 64
       of 146 and 33 of 48 (``bih``), 64 of 136, 112 of 194 and 49 of 64
       (``bih64``)

The lookup latency (5 cycles), the fixed latencies, the message rate
(1,000 per 1,000 cycles at 77% occupancy on sequential lines) and the
BISnp rates (600 and 800 per 1,000 cycles) are unchanged in every bench
run of the repaired RTL.

Targets
-------

- **Rate on uneven traffic.** The limits, copied from the specification's
  lock, hold the 257-line stride and random lines at 25%, 50% and 75%
  occupancy to 1,000 messages per 1,000 cycles. The design gives 464.2,
  966.9, 680.6 and 431.9, unchanged by the repairs, because the in-order
  read queue stops behind a read to a full set. The four goals stand in
  ``signoff/pending`` and in the README's targets table as missed.
- **Starting utilization.** ``bih`` is back on release 1.3's core of
  212.112 x 140.400 um, 48.5% at the floorplan with every flop at its
  scan size (9,301 um2 of cells, 5,140 um2 of macros), and 51.1% once
  placed. The floorplan check judges the start on the floorplan, 48%
  within a point, and a placed design at most four points above it, and
  it fails on a target of 50% (``make flow-check-fails``). The die-area
  goal of 27,500 um2 is withdrawn. ``bih64`` starts at 47.9%.
- **SRAM checks.** ``set_timing_derate -cell_check`` gives the three SRAM
  masters' setup and hold checks the 10% derate in both modes (-late for
  setup, -early for hold, both 1.10), so the hold check reads 55 ps. A
  check in ``sta`` on one flop and one ``fakeram7_256x32`` showed which of
  early and late moves which check.

Runs
----

Every layout ran the whole flow to the routed and ECO-repaired database,
8 threads, on release 1.3's outline of ``bih`` and ``bih64``'s own. The
figures are the flow's own extraction after the ECO stage (setup at SS,
hold at FF) and the global route's overflow after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``bih`` setup / hold (ps)
     - ``bih`` overflow
     - ``bih64`` setup / hold (ps)
     - ``bih64`` overflow
   * - base-15
     - release 1.4's
     - +24.3 / +10.1
     - 2,103
     - -2.2 / +10.1
     - 4,470
   * - turns-15
     - with the snoop entries' turns
     - +40.6 / +10.1
     - 3,382
     - +27.4 / +10.1
     - 5,722
   * - order-15
     - also the write reserve and the read order
     - +40.8 / +10.2
     - 1,902
     - +52.2 / +10.1
     - 4,691
   * - final-15
     - also the owed count: release 1.5's
     - +46.3 / +10.1
     - 3,345
     - +39.3 / +10.1
     - 1,671

Base-15's worst path in ``bih`` ran from the write head's address through
the compare with the responding entry's line into an entry's owed count,
the path that the owed count's repair touches. Its sign-off (``--only
slack,electrical``) read +48.0 ps of setup and +4.4 ps of hold at FF, at a
pass-through input, and the SRAM inputs, now held to 55 ps, were no longer
the worst hold. ``bih64``'s worst path in base-15 ended at a snoop entry's
record gate from the ingress head. The repairs moved the worst paths
elsewhere: in rec-16 and rec-17 ``bih``'s worst setup is ``host_in`` into the read
queue's hash stage, and ``bih64``'s the same into the write queue's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bih`` release 1.4 (rec-15)
     - ``bih`` release 1.5 (rec-16, rec-17)
     - ``bih64`` release 1.4 (rec-15)
     - ``bih64`` release 1.5 (rec-16, rec-17)
   * - Die
     - 201.744 x 136.080 um
     - 216.432 x 144.720 um
     - 225.504 x 153.360 um
     - 225.504 x 153.360 um
   * - Setup, hold (ps)
     - +61.8, +5.9
     - +56.8, +6.1
     - +42.1, +3.7
     - +50.8, +1.5
   * - Port-register skew (ps)
     - 47.8
     - 34.9
     - 42.1
     - 26.0
   * - Power, logic (mW)
     - 79.41, 15.49
     - 79.68, 15.76
     - 80.42, 16.51
     - 80.01, 16.11
   * - Drop VDD, VSS
     - 2.43%, 1.14%
     - 1.30%, 2.44%
     - 1.23%, 2.60%
     - 1.22%, 2.57%
   * - Synthesized, placed cells
     - 58,196, 71,682
     - 58,872, 71,811
     - 66,836, 82,218
     - 68,257, 81,416
   * - Flops
     - 12,569
     - 12,620
     - 14,281
     - 14,332
   * - Mutants (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (rec-16: 27 of 30)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (rec-16: 28 of 30)

Sign-off
--------

Rec-16 is ``make signoff SIGNOFF_ARGS=--record`` in the working build,
both designs built and then signed off side by side on 4 cores each, 63
minutes on 22 December 2026:

.. code-block:: text

   SIGNOFF OPEN bih (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   SCAN SHIFT PASS: 17 chains, 12620 flops
   RESET X PASS: 2 netlists
   FAIL ungated group u_ingress.u_write_queue.g_ahead.skid_ahead_count (9 bits) has no recorded reason
   clock gating FAIL

   SIGNOFF OPEN bih64 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   SCAN SHIFT PASS: 17 chains, 14332 flops
   RESET X PASS: 2 netlists
   FAIL ungated group u_ingress.u_write_queue.g_ahead.skid_ahead_count (9 bits) has no recorded reason
   clock gating FAIL

The open goals are the four rates on uneven traffic, each shown as
``fail ... [open: ...]`` with its row of ``signoff/pending``. The clock
gating check stopped the own checks at the new counts of reads ahead of
each write-skid entry, which had no recorded reason. With the reason
recorded the own checks were run again on the same final netlists and passed for both designs: scan shift, reset X, clock gating
(77.1% of ``bih``'s flops behind 190 gates, 79.7% of ``bih64``'s behind
222), bump sources equal to the committed ones, the cell breakdown, the
hold report, LEF pins equal to release 1.3's for both designs shape for
shape, and 0 of 71,059 and 80,664 cells that serve no path.

The timing report shows the derated SRAM check, for example at ``bih``'s
worst hold (``reports/timing_func_FF_hold.txt``)::

   0.0550    0.2567   library hold time

The record check is not applicable in a recording run. A run with the
release bars was not made, because nothing may be open under them and the
rate goals are.

Rec-16's mutant draws left one new survivor in each design, both in the
snoop entries' turns. In ``bih``'s, ``~released`` stuck at 0 in the FIFO's
same-line compare of entry 29 let a second BISnp to a line open in that
entry pass the FIFO head. The entry sweep of the ``conflicts`` run had been
written for lowest-first reservation, so its cases no longer landed on
every entry. It now steers the rotating reservation before each case and
checks that the case took its entry. Stuck for each entry on its own, the
term is caught for every entry of both designs. In ``bih64``'s, bit 1 of
the BIRsp turn's start stuck at 0 served an entry out of turn. A new case
at the end of the ``limits`` run (and of ``snoop_fairness``) makes each
entry in turn the last to answer, with ready entries on both sides, and
fails on that mutant applied by hand with one check for each entry whose
index has bit 1 set (``BIRsp turns: entries answered 1 3 4 0 after entry
2``). The twelve runs now take about 14 s on either design in Verilator,
against 11.5 s.

Tb-16 is ``signoff run signoff/DESIGN.toml --only
design,bench,coverage,mutants -j 4 --record`` for both designs on the
final testbench, side by side, 8 minutes:

.. code-block:: text

   bih    PASS design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
          mutants 28 of 30 (93.3%), control 20 of 20; survivors 9 and 10
   bih64  PASS design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
          mutants 29 of 30 (96.7%), control 19 of 20; survivors 23 and 103

The bench figures it wrote to ``runs/signoff.csv`` equal rec-16's. The
other checks of rec-16 do not read the testbench.

Rec-17 is ``make signoff SIGNOFF_ARGS=--record`` again, from an empty
build on commit e6d6af3, which holds the final testbench, the views and
the record: synthesis, both layouts, their views and the sign-off of both
designs side by side on 4 cores each, 118 minutes on 22 December 2026
(the model's two long runs took 4 more cores beside it):

.. code-block:: text

   SIGNOFF OPEN bih (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   SCAN SHIFT PASS: 17 chains, 12620 flops
   RESET X PASS: 2 netlists
   LEF pins PASS: 3013 pins equal in name, order, direction, layer and shape
   SIGNOFF OPEN bih64 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   RESET X PASS: 2 netlists
   LEF pins PASS: 3013 pins equal in name, order, direction, layer and shape
   SCAN SHIFT PASS: 17 chains, 14332 flops

The ``rebuilt`` check passed 6 of 6 for each design, so the committed
views equal the rebuilt ones, and the record left ``runs/signoff.csv``
unchanged, so every recorded figure equals rec-16's. The open items are
the same four rate goals. The own checks passed for both designs: clock
gating (77.1% of ``bih``'s 12,620 flops behind 190 gates), bump sources,
the cell breakdown, the hold report and 0 of 71,059 and 80,664 cells that
serve no path. The mutant draws left survivors 9 and 10 in ``bih`` (28 of
30, control 20 of 20) and 23 and 103 in ``bih64`` (29 of 30, control 19 of
20), as in tb-16. ``make flow-leakage`` on rec-17's database of ``bih``
read 2.290, 2.086 and 2.078 mW at the slow, typical and fast corners. The
report excerpts under ``reports/`` and the layout pictures are rec-17's
(``make reports REPORTS_RUN=rec-17``, ``make layout-picture``).

CI
--

``.ci/run`` on a clean clone of the release commit e9f4b8e, with an
empty HOME, passed its 9 steps in 13 minutes:

.. code-block:: text

   signoff-rtl      pass     233 s
   flow-ci          pass      37 s
   equivalence      pass      18 s
   signoff-early    pass     128 s
   checks           pass      43 s
   bih64-signoff-rtl pass     117 s
   bih64-flow-ci    pass      52 s
   bih64-equivalence pass      25 s
   bih64-signoff-early pass     147 s
   9 passed, 0 failed

Release 1.5 is commit e9f4b8e, tagged ``v1.5``. The commits after it
change only the README's release row and this record.

Not run or weak
---------------

- The four rate goals are missed (``signoff/pending``), so neither
  design reaches SIGNOFF PASS.
- ``bih64``'s hold passes by 1.5 ps at FF on ``host_req_data[52]``.
- The protocol models follow the write reserve, the read order and the
  turns. ``make model`` passed all 32 runs on the merged model, and ``make
  -C model long`` passed its two runs on it beside rec-17 (1,892 s and
  248 s).
- The pipeline model folds the snoop port's choice register, has no
  conflict-table turn, and checks the turns' bounds with two entries only.
- ATPG, chip-level timing of the views and a proof of the gated netlists
  against ungated RTL were not run.
- The simulator's four-state runs exit 1 on the gate assertion of never
  used snoop entries (X state), as they did before these repairs; the
  two-state bench in sign-off passes.
