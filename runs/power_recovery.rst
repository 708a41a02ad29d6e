Power recovery for release 1.2
==============================

Release 1.1 drew 83.7 mW on the workload at TT, of which 19.8 mW was logic
and 63.9 mW the memories' Liberty power and the limits' fixed figures
(eco1-rec). Release 1.2 is the next all-layer build, and it must bring the
logic power (``power_mw - macro_power_mw``) to 17.8 mW or less and the
total to 81.7 mW or less, with every other limit still met. We laid out
the folded RTL once with the release flow as it was, read where the power
goes, gated the register groups that the tracker and the snoop engine
clocked in every cycle, and laid the block out again.

Every figure below comes from sign-off's power check (``signoff run
--only power``) on the final database of the run named, on 8 threads, and
the breakdowns from ``scripts/power_breakdown.py``, which reads that
check's per-instance figures and the final netlist. It fails on a table
that lacks the netlist's instances and on a row it can't read, as we saw
once each with a cut and a damaged copy of rec-12's table. The layout flow
takes four minutes from the netlist to GDS on this machine, so each change
was judged on a finished layout and its power check (nine minutes) rather
than on an estimate at placement.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - What
     - Source
   * - base-12
     - the folded RTL (release 1.1's function) laid out with the release
       flow unchanged
     - commit 4df302b in a worktree of its own, ``make synth flow-gds``,
       then ``signoff run --only power,ir``
   * - gate-12
     - the gated RTL, same flow
     - commit 54e20a6, ``make synth flow-gds``, ``signoff run --only
       power``, then ``make signoff SIGNOFF_ARGS=--record`` at f9ee7b1
   * - tree-60
     - gate-12 with the tree buffers above 60 ps resized
     - working tree, ``make flow-gds``, ``signoff run --only slack``
   * - rec-12
     - gate-12 with the tree buffers above 90 ps resized, signed off whole
       and recorded
     - commit 49712a5, ``make signoff SIGNOFF_ARGS=--record``

Where the power went
--------------------

In base-12 the logic drew 19.57 mW. About a third of the flops' power went
to register groups that load rarely but were clocked in every cycle: the
tracker's ``valid`` and ``open`` bits (2,048 flops, 1.90 mW), the pipelined
entry count (396 flops, 0.37 mW), and the snoop entries' order state and
state bits (1,248 flops, 1.19 mW). An ungated flop of these groups drew
0.9 to 1.0 uW, against 0.05 uW for a record flop behind its gate. The
pass-through stages (2,304 flops, 3.83 mW) load every cycle by design (R10)
and stay ungated. The clock tree drew 3.65 mW, most of it in its last two
levels, where 783 buffers drive the flops.

.. list-table:: base-12 by group (mW)
   :header-rows: 1

   * - Clock
     - Sequential
     - Combinational
     - Macro
     - Logic
     - Total
   * - 3.68
     - 8.72
     - 7.18
     - 63.92
     - 19.57
     - 83.50

.. list-table:: base-12, largest register groups
   :header-rows: 1

   * - Register group
     - Flops
     - mW
     - uW a flop
   * - ``u_pass_s2m.entry_stage``
     - 576
     - 0.996
     - 1.73
   * - ``u_tracker.open_bits``
     - 1,024
     - 0.990
     - 0.97
   * - ``u_pass_s2m.exit_stage``
     - 576
     - 0.987
     - 1.71
   * - ``u_pass_m2s.exit_stage``
     - 576
     - 0.926
     - 1.61
   * - ``u_pass_m2s.entry_stage``
     - 576
     - 0.922
     - 1.60
   * - ``u_tracker.valid_bits``
     - 1,024
     - 0.908
     - 0.89
   * - ``u_tracker.u_usage.group_count``
     - 320
     - 0.293
     - 0.92
   * - ``u_snoop.g_entry[*].attach``, ``hit``, ``first`` (each)
     - 240
     - 0.232
     - 0.97
   * - ``u_ingress.host_in``
     - 78
     - 0.147
     - 1.89
   * - ``u_snoop.g_entry[*].owed``
     - 144
     - 0.139
     - 0.97

.. list-table:: base-12, clock tree by level from the clock ports
   :header-rows: 1

   * - Level
     - Buffers
     - Gates
     - Flops
     - mW (buffers and gates)
   * - 1 to 3
     - 34
     - 0
     - 66
     - 0.27
   * - 4
     - 27
     - 51
     - 0
     - 0.15
   * - 5
     - 83
     - 20
     - 0
     - 0.25
   * - 6
     - 396
     - 6
     - 0
     - 1.41
   * - 7
     - 387
     - 5
     - 5,171
     - 1.51
   * - 8 to 10
     - 19
     - 3
     - 7,307
     - 0.09

Clock gating
------------

The tracker's ``valid`` and ``open`` bits now take their clock from 16
gates each, one per group of 16 sets, opened by an update that names the
group. The entry count's three stages are clocked only in the cycle after
their inputs changed, and each snoop entry's order state and six state
bits share one gate. The specification describes the gates under *Clock
gating*, and the review of the plan before the RTL was written is R30 to
R41 of the design review. It moved five enable terms off late signals (the
arbiter's takes, the allocation pick and the completion's valid read) and
onto early supersets, kept ``entry_busy`` and ``free_count`` on the free
clock, and found that the count's load flags must not be reset. The gates
added are 105, for 190 in all, and 77.4% of the flops are now gated
(48.1% before).

An assertion on each gate checks in every bench run that the gate hides no
change. The sign-off fault ``tests/faults/entry_gate_ndr.patch`` drops the
NDR term from the snoop entries' enable, and nine of the twelve bench runs
then fail on it.

.. list-table:: Gated groups, base-12 against gate-12
   :header-rows: 1

   * - Register group
     - Flops
     - base-12 (mW)
     - gate-12 (mW)
   * - tracker ``valid`` bits
     - 1,024
     - 0.908
     - 0.052
   * - tracker ``open`` bits
     - 1,024
     - 0.990
     - 0.004
   * - entry count, three stages and load flags
     - 396 + 25
     - 0.370
     - 0.068
   * - snoop entries' order state
     - 960
     - 0.922
     - 0.020
   * - snoop entries' six state bits
     - 288
     - 0.271
     - 0.009
   * - the 105 new gates themselves
     - 
     - 
     - 0.037

The workload has no conflicts, so the ``open`` bits and the order state
hardly change in it. Traffic with many conflicts opens these gates more
often and saves less.

Clock tree
----------

The tree builder's settings were not changed. The step before it already
places each clock gate at the centre of its flops, and the new gates were
placed so too. With 3,700 more flops behind gates, the leaves that drive them switch
only when their gate opens, and the tree's own power fell from 3.65 to
2.80 mW. Most flops now sit one level deeper than before (level 9 against
8), below the new gates, and the tree has 464 more buffers.

The deeper gated branches cost port-register skew. The tree builder
balances the ungated branches against them with chains of its smallest
buffers, and the step after it hangs each SRAM's clock buffer on the
nearest net that feeds leaf buffers. In gate-12 one BUFx2 at the end of
such a chain took three SRAM buffers and a leaf buffer and drove them at
125 ps, so that 36 registers, S2M pass-through entry flops among them,
were clocked 57 ps after the mean arrival that the port budgets count
from (limit 62.5 ps, 24 ps in release 1.0). The step after the SRAM
hook-up now gives each tree buffer whose edge is slower than 90 ps at the
slow corner the next stronger size. In rec-12 this took that buffer to
BUFx3, and the worst port register sits 40.8 ps from the mean. A bound of
60 ps, the registers' own clock pin limit at TT, resized seven buffers and
brought the skew to about 25 ps (26.8 ps by our own timing of the late
arrivals, which gave 45.6 ps for rec-12's 40.8), but the gate enables of
the snoop records then missed setup by 60 ps at global route and the
block closed at +25.4 ps. We kept the 90 ps bound, which closed at +49.7
ps. The rest of the skew comes from the balancing chains themselves, which
we did not rebuild.

.. list-table:: gate-12, clock tree by level from the clock ports
   :header-rows: 1

   * - Level
     - Buffers
     - Gates
     - Flops
     - mW (buffers and gates)
   * - 1 to 3
     - 27
     - 0
     - 66
     - 0.25
   * - 4
     - 52
     - 33
     - 0
     - 0.29
   * - 5
     - 190
     - 25
     - 0
     - 0.26
   * - 6
     - 258
     - 47
     - 0
     - 0.30
   * - 7
     - 494
     - 77
     - 240
     - 0.40
   * - 8 to 10
     - 389
     - 8
     - 12,263
     - 1.39

Buffering
---------

We read where the buffers sit and what they cost, and changed nothing. Of
the 6,620 setup and design repair buffers of gate-12, 1,999 drive ten or
more loads and draw 0.64 mW together. They are the fan-out trees of the line compares (every snoop
entry's line against the host and FIFO addresses), the set-group reads of
the tracker vectors, and the edge input registers of the completion tags,
and those nets change rarely on the workload. The
largest share of repair-buffer power, 1.06 mW in gate-12 (0.70 mW in
base-12), is 995 repeaters on the S2M pass-through's inputs, whose first
stage the placer puts 150 to 190 um from its pins. The data must cross
the 216 um block in both directions at full rate. The M2S direction carries
its long wire on the output buffers instead (2.03 mW for 575 of them, 0.57
mW for the S2M outputs), so that each direction's crossing costs 1.7 to 2.2
mW wherever its stages sit. Moving the stages would move the wire, not
shorten it, and no change was made. The port buffers (2,342) are one to a
signal port and hold the port budgets, and the 1,480 hold buffers follow
the port contract's zero minimum input delay.

.. list-table:: gate-12, repair-buffer power by the signal they carry
   :header-rows: 1

   * - Driven from
     - Buffers
     - mW
   * - ``dp_s2m_in`` ports (pass-through)
     - 995
     - 1.057
   * - completion tags (``drs_in_tag``, ``ndr_in_tag``)
     - 145
     - 0.245
   * - other flops and logic
     - 5,480
     - 1.088

Result
------

.. list-table:: By group (mW)
   :header-rows: 1

   * - Group
     - release 1.1 (eco1-rec)
     - base-12
     - gate-12
     - rec-12
   * - clock
     - 3.69
     - 3.68
     - 2.87
     - 2.87
   * - sequential
     - 8.71
     - 8.72
     - 5.35
     - 5.35
   * - combinational
     - 7.40
     - 7.18
     - 7.43
     - 7.47
   * - logic (all but macro)
     - 19.80
     - 19.57
     - 15.65
     - 15.69
   * - macro
     - 63.92
     - 63.92
     - 63.91
     - 63.91
   * - total
     - 83.72
     - 83.50
     - 79.57
     - 79.60

.. list-table:: Logic power by unit (mW); unnamed logic counts with the unit it feeds
   :header-rows: 1

   * - Unit
     - base-12
     - gate-12
     - rec-12
   * - clock tree
     - 3.645
     - 2.802
     - 2.804
   * - port buffers
     - 3.395
     - 3.098
     - 3.108
   * - repair buffers
     - 1.891
     - 2.390
     - 2.408
   * - hold buffers
     - 0.238
     - 0.335
     - 0.339
   * - ``u_tracker``
     - 2.831
     - 0.748
     - 0.753
   * - ``u_snoop``
     - 1.888
     - 0.695
     - 0.752
   * - ``u_pass_s2m``
     - 2.161
     - 2.043
     - 2.044
   * - ``u_pass_m2s``
     - 1.939
     - 1.928
     - 1.928
   * - ``u_ingress``
     - 0.954
     - 0.939
     - 0.936
   * - ``u_egress``
     - 0.309
     - 0.349
     - 0.296
   * - other
     - 0.321
     - 0.327
     - 0.322

The logic power fell by 3.88 mW (19.8%) from base-12, to 15.69 mW in
rec-12, which is 20.8% below release 1.1, and the total is 79.60 mW. The combinational group rose by 0.25 mW: the
enables' logic and 664 more repair buffers, most of them the pass-through
repeaters above, whose count changes with the placement.

Timing and drop
---------------

.. list-table:: Margins, sign-off figures
   :header-rows: 1

   * - Figure
     - release 1.0 (route-10)
     - release 1.1 (eco1-rec)
     - gate-12
     - tree-60
     - rec-12
   * - setup, SS (ps)
     - +52.5
     - +52.5
     - +68.9
     - +25.4
     - +49.7
   * - hold, FF (ps)
     - +5.4
     - +6.3
     - +7.8
     - +7.8
     - +6.9
   * - port-register skew, SS (ps, at most 62.5)
     - 24
     - 24
     - 56.6
     - about 25
     - 40.8
   * - static drop, VDD and VSS (%)
     - 1.30, 2.45
     - 1.30, 2.45
     - 2.43 (worst rail)
     - not run
     - 1.30, 2.43
   * - clock slew at the registers, TT (ps, at most 60)
     - not read
     - not read
     - 36.2
     - not run
     - 39.4

Rec-12 gives back 2.8 ps of setup against release 1.0, which is within
what the repair varies by from one layout of the same netlist to the next
(gate-12 and rec-12 differ only in one tree buffer and closed 19 ps
apart), and 16.8 ps of port-register skew, for the reason given under
*Clock tree*. Hold and drop are as good as release 1.0's or better. The
worst hold is now at an SRAM input, +6.9 ps at FF, where release 1.0's was
at a ``host_req_`` input.

What was not done or not measured
---------------------------------

- The SRAM clocks stay ungated. Their models charge most of their power on
  every edge whatever the chip enable, and that power does not count
  toward the goal.
- No power was estimated at placement. Each change was measured on a
  finished layout instead, as said above.
- The tree builder's settings and the buffering were not changed, so no
  saving is claimed for either beyond what the gates brought. The one
  change to the tree, the resized slow buffers, was made for skew, not
  power.
- The assertions check the gates on the twelve bench runs only, and no
  proof against the ungated RTL was run. The equivalence check proves the
  final netlist against the gated RTL.
- The workload has no conflicts, so the saving of the ``open`` bits and
  the order state is larger than on conflict-heavy traffic. The figure
  under *Power on the conflicts run* measures the only conflict-heavy run
  of the bench, which runs below the full message rate.

Power on the conflicts run
--------------------------

``make power-other`` runs sign-off's power check on rec-12's layout with
the activity of the ``conflicts`` run in place of the workload's, in a
folder of its own (``build/bih/power-conflicts``), and breaks it down as
above. It took 10 minutes on 4 cores. The ``conflicts`` run is the bench's
directed run of colliding BISnps, host requests, acks and completions,
each entry's order state taken through every case, over 59.8 us against
the workload's 13.8 us, and it carries far fewer messages per cycle.

.. list-table:: Rec-12 on two bench runs (mW)
   :header-rows: 1

   * - Group or unit
     - Workload
     - ``conflicts``
   * - clock
     - 2.87
     - 2.54
   * - sequential
     - 5.35
     - 4.71
   * - combinational
     - 7.47
     - 6.72
   * - logic, all but the memories
     - 15.69
     - 13.97
   * - ``u_tracker``, logic
     - 0.753
     - 0.244
   * - ``u_snoop``, logic
     - 0.752
     - 0.535
   * - pass-through stages
     - 3.97
     - 3.97

The conflicts run draws less logic power than the workload, because the
pass-through and the port buffers toggle alike in both and the tracker is
far less busy. The snoop engine draws 0.535 mW, of it 0.149 mW in flops,
against 0.752 mW and 0.278 mW on the workload, so even with every BISnp
colliding its order state does not bring the block near the goal of
17.8 mW. The run does not bound conflict-heavy traffic at the full
message rate, which the bench has no run for.
