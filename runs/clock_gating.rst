Clock-gating coverage
=====================

The requirements ask for clock gating throughout. We counted the flops
behind a clock gate in the final netlist with ``make clock-gating``, read
the RTL for register groups that load under one enable and still clock
every cycle, gated those, and measured the workload's power before and
after. Both layouts were built by ``make flow-gds`` on 4 cores with the
flow of commit f1e1483. The layout before the change is that of the frozen
RTL, and its stage reports repeat route-8's figures.

Coverage of the frozen RTL
--------------------------

The count found 5,943 of 12,543 flops (47.4%) behind 78 gates, and no
SRAM clock pin behind a gate. It failed on five groups of 8 bits or more
without a recorded reason:

.. code-block:: text

   FAIL ungated group u_egress.drs_tag_q (11 bits) has no recorded reason
   FAIL ungated group u_egress.ndr_tag_q (11 bits) has no recorded reason
   FAIL ungated group u_snoop.built_req_id (12 bits) has no recorded reason
   FAIL ungated group u_snoop.quiet_count (9 bits) has no recorded reason
   FAIL ungated group u_snoop.resolve_set_q (8 bits) has no recorded reason
   clock gating FAIL

The count judges each register name by itself. Reading the RTL joined the
names that load under one enable, and gave seven groups, 92 flops in all.
They were written as ``if (enable)`` loads on the free-running clock.

.. list-table::
   :header-rows: 1
   :widths: 45 15 10 30

   * - Registers
     - Unit
     - Bits
     - Enable
   * - ``table_request_id``, ``_way``, ``_count``, ``_spare``
     - ``u_snoop``
     - 13
     - a conflict-table row read starts
   * - ``table_read_id``, ``_count``, ``_spare``
     - ``u_snoop``
     - 11
     - the row is read
   * - ``built_id``, ``built_count``, ``built_req_id``
     - ``u_snoop``
     - 22
     - the row's data arrives
   * - ``resolve_set_q``, ``resolve_ways_q``
     - ``u_snoop``
     - 12
     - an ack is taken
   * - ``quiet_count``
     - ``u_snoop``
     - 9
     - reset or quiet time
   * - ``drs_tag_q``
     - ``u_egress``
     - 11
     - a DRS message in the input register
   * - ``ndr_tag_q``, ``opcode_q``
     - ``u_egress``
     - 14
     - an NDR message in the input register

The register port's ``rdata_out`` (32 bits, loaded when the acknowledge
arrives) also loads under an enable. It stays ungated, because it runs on
``clk_reg`` at 100 MHz, where its clock pins drew 3.9 uW in the workload,
and a gate would move the read-data crossing's qualifier from the mux to
the gate. *Back-invalidate handler*, under Clock gating, lists every other
ungated group with its reason.

Fix and checks
--------------

Each of the seven groups now takes its clock from a ``bih_clock_gate`` with
its old enable, and the quiet-time count's gate also opens on reset, so
that the count still clears. The count then found 6,035 flops (48.1%)
behind 85 gates, and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - design, bench, coverage, mutants
     - ``signoff run --only design,bench,coverage,mutants`` (so-rtl)
     - pass; 639 of 639 lines, 232 of 232 branches, mutants 28 of 30 and
       20 of 20 in control, with the same two survivors as at the freeze;
       bench figures unchanged (lookup 5 cycles, 1,000 messages per 1,000
       cycles at 77%)
   * - equivalence of the placed netlist with the RTL
     - ``make equivalence``
     - EQUIVALENT
   * - scan shift and four-state reset
     - ``make own-checks`` on the final netlist
     - pass, 17 chains and 12,543 flops, 2 netlists
   * - clock-gating count and its failing cases
     - ``make clock-gating``, ``make clock-gating-fail``
     - pass, and each bad copy fails as expected

Timing
------

The flow's stage reports give these figures, setup at the slow corner and
hold at the fast one. The before column's final row is route-8's record,
whose clock tree and global route figures the rebuilt layout repeated.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - clock tree
     - +46.4
     - +14.6
     - +15.0
     - +15.0
   * - global route
     - +30.0
     - +23.6
     - +15.0
     - +14.9
   * - final, the flow's report
     - +45.7
     - +21.8
     - met
     - +8.7

The worst path after the change runs from the BISnp FIFO head
(``u_ingress.head[36]``) through the line compare into an entry's
completion-first mask (``u_snoop.g_entry[14].first[0]``). That cone is
the one that synthesis already named as the latest, and no new gate lies
on it, so we take the lower margin as placement variation from a changed
netlist. The sign-off slack and electrical checks then passed on the new
layout (so-slack-after): setup +37.4 ps at SS, from ``u_ingress.bisnp_in``
to ``u_ingress.next_set``, and hold +7.9 ps at FF, on a scan shift path into
a snoop entry's ``set`` flop, against route-8's +53.7 and +9.0 ps.

Each gate's enable was timed on the final database with its
extracted parasitics at the slow corner. Every enable meets the gate's
setup, the new ones by 125 ps or more, and the worst of all 85 gates is an
unchanged snoop entry's record gate at +40.0 ps (+66.6 ps before, on the
FIFO's next-register gate).

.. list-table::
   :header-rows: 1

   * - New gate
     - Enable setup slack (ps)
   * - ``u_snoop.u_resolve_gate``
     - +125.1
   * - ``u_snoop.u_quiet_gate``
     - +526.9
   * - ``u_snoop.u_table_request_gate``
     - +568.4
   * - ``u_snoop.u_table_read_gate``
     - +634.6
   * - ``u_egress.u_drs_tag_gate``
     - +732.1
   * - ``u_egress.u_ndr_tag_gate``
     - +836.8
   * - ``u_snoop.u_built_gate``
     - +844.7

Power
-----

``signoff run --only power`` ran on each layout (so-power-before and
so-power-after), on the sustained workload of 13,176 ns at the typical
corner. The SRAMs' power rests on typical-only views and the assumed macro
power, so the totals are estimates.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Before
     - After
   * - total
     - 84.605
     - 84.078
   * - internal
     - 50.177
     - 49.928
   * - switching
     - 9.344
     - 9.064
   * - leakage
     - 2.085
     - 2.086
   * - clock
     - 3.667
     - 3.634
   * - sequential
     - 8.758
     - 8.727
   * - combinational
     - 8.252
     - 7.792
   * - macro
     - 63.928
     - 63.926

The 92 flops drew 90.0 uW before and 12.0 uW after, and the seven gates
draw 2.7 uW, so the gating itself saves about 75 uW. The workload has no
conflicts, so the row, built and resolve registers never load in it. The
rest of the 0.53 mW drop is in combinational cells, and we put it down to
the new placement and repair rather than to the gates.

The power report also shows what gating is worth here. An idle ungated
flop draws about 0.97 uW at its clock pin, an idle gated one 0.008 uW, and
an idle gate 0.28 uW, so a gate pays for itself with a single idle flop.
The largest ungated loads before the change were these.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Power (mW)
   * - pass-through stages
     - 2,304
     - 3.79
   * - tracker ``valid_bits`` and ``open_bits``
     - 2,048
     - 1.90
   * - snoop entries' order state
     - 960
     - 0.93
   * - tracker entry count
     - 396
     - 0.37
   * - edge input registers
     - 182
     - 0.33
   * - snoop entry state vectors
     - 336
     - 0.31

The pass-through must load every cycle. The tracker vectors share no
enable in the RTL, since each way's bit has its own events, but a gate per
set that opens when any event names the set (256 gates of 8 flops) would
save about 1.8 mW, about 2% of the block. That change reaches the free-way
search's update path, and it is not made here.

On the flow with the post-route ECO
-----------------------------------

The same RTL then went through the flow as it stands after the scan chain
reordering, the delay-cell hold repair and the post-route timing ECO, on 4
cores. The count found the same 6,035 gated flops in the ECO's netlist, the
placed netlist was proved equal to the RTL again, and the scan shift and
reset checks passed.

.. code-block:: text

   4_cts (placement): setup WNS 46.7 ps TNS 0.0 ps, hold WNS 5.4 ps slow 5.0 ps fast
   5_1_grt (global_routing): setup WNS 42.7 ps TNS 0.0 ps, hold WNS 6.8 ps slow 4.9 ps fast
   Before the ECO: setup 54.3 ps, hold 10.1 ps slow -1.5 ps fast, 0 slew or capacitance violations
   ECO: 121 cells added, 0 resized, 0 moved, 0 removed, 241 nets routed again
   After the ECO: setup 54.3 ps, hold 19.5 ps slow 10.1 ps fast, 0 slew or capacitance violations

Neither power nor any sign-off check ran on this layout.

Not run
-------

No whole sign-off run was made on the new layout. Of the sign-off checks,
only design, bench, coverage, mutants, power, slack and electrical ran, and
gate-level simulation, the crossing check, IR drop and the routing checks
did not.
The register port, where the crossings are, did not change. The runs
table has no row for these layouts.
