Clock tree, routing and the first sign-off checks of the routed block
=====================================================================

These runs took the 48-entry netlist from detailed placement through the
clock tree, global and detailed routing, fill cells, the final database and
the GDS with the project's own flow, on 8 threads. A whole pass from global
placement to GDS takes about six minutes. For the last layout (route-6)
the tree took 49 s, global route 46 s, detailed route 31 s, the final
report with extraction 12 s and the GDS merge 20 s.

Clock tree
----------

``clk_core`` enters at the north centre. Before the tree is built, each of
the 72 clock gates moves to the centre of the registers it clocks, and the
18 SRAM clock pins come off the clock net. The tree builder then balances
11,761 register and gate pins in 7 levels (849 buffers, latency 302 to 327
ps at the slow corner on estimated wires, 25 ps of skew). ``clk_reg`` gets
a tree of two levels at the register port (5 buffers, 192 um of wire, 2
ps of skew).

In the first run each SRAM clock pin joined the leaf net whose driver was
nearest. That put 25 fF of SRAM pin at the far end of a register cluster,
up to 35 um from a BUFx5, and the pin saw a slew of 190 ps and a clock 94
ps later than the registers that feed it:

.. code-block:: text

   17   64.18  218.20   94.43 1572.61 ^ clkbuf_leaf_48_clk_core/Y (BUFx5_ASAP7_75t_R)
               190.01   43.21 1615.82 ^ u_tracker.g_way[0].u_tag_high.u_macro/clk

Each SRAM now gets a buffer of the leaf level at its clock pins, fed from
the nearest net that feeds leaf buffers, so it sits as deep in the tree as
the registers around it. The worst SRAM clock slew fell to 53 ps at the slow
corner, and the SRAMs' input hold at the fast corner is met by 16 to 29 ps.

After the tree the constraints are read again, so the port budgets count
from the register nearest the mean arrival, and timing is repaired at both
corners. With minimum input delays of zero, every input register clocked
later than that mean needs hold delay, as do the SRAM inputs (50 ps in their
model). The repair added 5,274 hold buffers after the tree and 2,355 after
global routing, most of them at the 1,500 input registers.

Routing
-------

Global routing ends with 687 tracks over the adjusted capacity on 684
gcell edges, all with free tracks left, and detailed routing finishes with
no violation and no antenna fault (the kit has no antenna rules). Signals
use M2 to M7 only: 814 mm of wire, a quarter of it on M6, where the
pass-through crosses the tracker row. No ECO was needed after routing.

After global routing the tightest paths are the tracker's set compare after
stage A and the snoop engine's ready pick, then the snoop request outputs.

.. code-block:: text

   34.14  u_tracker.a_set_q[5]        -> u_tracker.e4_hitable_q[1]
   35.72  u_snoop.ready_index[5]      -> u_snoop.ready_index[2]
   45.92  u_snoop.out_data[1]         -> snp_req_data[1]
   51.69  u_tracker.dec_payload_q[35] -> scan_out[7]

.. list-table::
   :header-rows: 1

   * - Stage (route-6)
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Parasitics
   * - clock tree
     - +39.3
     - 0
     - +15.0 (fast)
     - estimated
   * - global route
     - +34.1
     - 0
     - +12.8 (fast)
     - global routes
   * - final
     - +25.4
     - 0
     - met
     - extracted, the flow's report
   * - sign-off
     - +46.1
     - 0
     - +3.3
     - extracted, both modes, SS, TT and FF

Sign-off findings
-----------------

The first quick sign-off (``--only slack,electrical,clocks``) passed the
clocks and electrical checks and failed hold at six scan inputs by up to 21
ps, although the flow had met them with 15 ps to spare:

.. code-block:: text

   fail hold/func/SS: -0.020628 ns (at least 0), scan_in[4] to u_pass_m2s.entry_stage[548]$_DFF_P_/SI
   [WARNING STA-1652] .../SS.spef line 232121, pin scan_en_tree_0_118:79 not found.

The scan stitching named each new net after its buffer, and the SPEF reader
took the net's inner nodes for pins of the instance of that name, so these
nets were timed with no wire. Once the nets had names of their own, hold at
the scan inputs was met, and the extracted scan_en tree missed the slew
limit at 33 pins by up to 74 ps, on second-level nets that spread 16 to 24
BUFx4f loads across half the die. The upper levels now take at most 8 loads
each, from BUFx12f cells, and the electrical check passed.

The same stitching left the tie net that had driven ``scan_out[0]`` under
that name while it still drove the reserved outputs, which gave the port a
second driver in the written netlist. The net is renamed now. The crossings
(the two handshake synchronizers, the reset pins and the held register
words) and the reserved message bits (141 unread inputs, 53 constant
outputs) are listed in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - hold, worst
     - -20.6 ps at 6 scan inputs
     - +7.2 ps
   * - slew
     - 33 scan_en pins, up to 394 ps (limit 320)
     - met
   * - structure
     - 141 unread inputs, 1 net with two drivers
     - passed, with the reserved bits listed
   * - crossings
     - 63 unlisted
     - 6 of 6 passed

Whole sign-off
--------------

The first whole run took route-2, the earlier netlist with the scan
fixes. Beside the record, which needs a run with ``--record``, and a
pending row for mutants that
the bench now catches (90%), it failed three checks. ``equiv`` and ``rtl``
found 134 registers whose next state differed, because the RTL had changed
since the netlist that was laid out. ``ir`` read 3.30% of drop on VSS:

.. code-block:: text

   fail drop/VSS 3.3007 % (at most 3), 23.1 mV at u_ingress.u_fifo_info.u_macro (39.76, 129.216)

The BISnp FIFO's register files sit in the north-west corner, and the bump
array we had taken gave VSS two rows of pads, the nearest 38 um from them.
The array is now taken with rows 27 um apart from the south edge, so that
each rail has three rows, VDD along the south edge and VSS along the north
edge, and each pad sits between two straps of its rail and feeds both. The drop fell to 2.26%
on VDD and 2.40% on VSS, at the same register files.

The second whole run (route-3) took the committed RTL through the flow
again and passed equivalence with the synthesized netlist, the RTL check,
DRC, LVS, routing, power, IR drop, slack and clocks. It failed the slew
limit at seven pins of the scan_en tree, by up to 144 ps:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst load_slew15468/A 0.4636 ns (at most 0.32), scan_en_buffer_2_1/A 0.4624 ns (at most 0.32)

The functional constraints hold scan_en at 0, so repair saw no timing on
the tree and shrank its top buffer from a BUFx12f to a BUFx2, which then
drove eight BUFx12f inputs across the middle of the die. The tree's buffers
are now kept from resizing, and the electrical check passed on the next
layout (route-4) with setup at +83.3 ps and hold at +8.1 ps.

The bench failed one run (``test=mixed``, a BIRsp sent before a write that
was taken ahead of the response completed), on the RTL and on both
netlists alike, so coverage and mutants could not run. That was a fault of
the RTL, mended before the next run.

The third whole run (route-5) took the RTL with that fix. The bench,
coverage, mutants, the gate-level runs, equivalence, the RTL check, DRC,
LVS, routing, power and IR drop (2.26% on VDD, 2.39% on VSS) passed, and
one pin missed the slew limit:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold16801/Y 0.3602 ns (at most 0.32)

The global-route stage's hold repair had put a BUFx2 in front of address
bit 1 of seven tracker SRAMs, and the stage runs no design repair after its
timing repair. The flow's own timing of that stage showed the pin at 434 ps
once asked. A hook after global routing now repairs slew and capacitance
and then hold again, with incremental routing around both (2 slew misses
mended, 821 more hold buffers).

The fourth whole run, on route-6 with ``--record``, passed every check
and wrote ``runs/signoff.csv`` (55 minutes, most of it in the timing
audit of 2,800 ports):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 570 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  clocks       16 of 16 items passed, 3311 s
   SIGNOFF PASS bih: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6 at sign-off
   * - setup slack, worst of both modes and three corners
     - +46.1 ps
   * - hold slack
     - +3.3 ps
   * - clock latency (mean, SS) and skew
     - 303 ps, 48 ps
   * - port-register skew (limit 62.5 ps)
     - 30 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 34 ps
   * - placed cells, cell area, utilization
     - 68,098, 9,832 um2, 53.6%
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - power on the workload
     - 84.4 mW
   * - static drop, VSS (limit 3%)
     - 2.39% (16.7 mV)

The hold margin at sign-off is thin, and it rests on the SRAMs' typical-only
views at their inputs.

Supply
------

The block's supply pins are its M8 and M9 straps, which are the chip's own
grid. Sign-off feeds that grid where the chip's bumps land, since a feed
over every strap hides the drop along M9. We take the chip's bump array
over the block as 16 um pads on a grid of 54 um for each rail (five M9
strap pitches), with VSS staggered about half a pitch from VDD, in rows 27
um apart starting at the south edge. Over the 211.7 x 140.4 um die that
gives 12 pads for each rail, and each pad feeds the two straps of its rail
under it at up to three points 6 um apart. The chip must bump the block at
least this densely. The flow's own drop analysis, fed over all straps at
the slow corner with Liberty's default activity, reads 1.44% on VDD and
1.13% on VSS, and sign-off, with the workload's power and the
specification's 23 mW of macro power, 2.26% and 2.39%.

What was not checked
--------------------

The quick runs used ``--only``, so DRC, LVS, power, IR drop, equivalence
and the gate-level benches ran only in the whole runs. The SRAM timing
rests on typical-only views, and the SRAM power on the specification's
figures, so both are estimates.
