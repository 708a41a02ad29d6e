Hold cells and the post-route ECO
=================================

Route-8 signed off with 75,900 placed cells for 56,817 synthesized ones,
and 8,819 of them were hold buffers. We expected most of them at the 1,500
input registers, whose minimum input delay of 0 is counted from the mean
clock arrival, and at the SRAM inputs. Reading where each chain of hold
buffers starts and ends showed otherwise. Route-9 is the same frozen RTL
and outline with the fixes below, on 8 threads.

Where the buffers were
----------------------

``make flow-hold-report`` (``flow/scripts/hold_cells.tcl``) follows each
chain of hold cells from the cell that drives it to its loads. On route-8's
final database it gave:

.. list-table::
   :header-rows: 1

   * - Chains from, to
     - Route-8 cells
     - Route-9 cells
   * - register to register SI (scan chain hops)
     - 6,054
     - 149
   * - input ports to registers and logic
     - 1,676
     - 954
   * - logic to SRAM inputs
     - 285
     - 257
   * - logic to register D
     - 285
     - 35
   * - register or logic to logic, logic to SI
     - 459
     - 68
   * - cells behind a branch in a chain
     - 60
     - 5
   * - whole block
     - 8,819
     - 1,468

Two thirds of the buffers sat on scan-input hops. The chains were stitched
by place before the clock tree, so many hops went from a flop on one leaf
net to the next flop on another leaf net that clocks up to 40 ps later. A
QN-to-SI hop has only the flop's own clock-to-output delay, about 50 ps at
the fast corner, against the capture flop's later clock, its 7 to 8 ps of
hold time and the 10 ps uncertainty.

The second cause was the cell. The platform bars every ``*xp*`` cell, and
with it the kit's HB delay cells, so hold repair strung BUFx2 and BUFx4
cells of about 11 ps each at the fast corner. One s2m_bisnp input had six
of them, 69 ps, for a need of 51 ps. The third was repair on estimated
wires: repair after the tree added 6,002 cells on placement estimates, and
the global-route stage added 2,817 more, of which 820 padded ends that
already met hold narrowly.

Fixes
-----

- After the tree, each chain keeps its flops but visits its leaf clusters
  from the latest mean clock arrival to the earliest, each cluster by
  nearest neighbour (``flow/scripts/scan_reorder.tcl``). Of 12,526 hops,
  1,759 went to a flop clocked over 2 ps later; 30 do now. The chain
  report is written again, and the scan shift simulation follows it.
- Hold repair may use HB1 to HB4 (``flow/scripts/hold_repair.tcl``). They
  stay barred for setup repair and synthesis.
- Hold is repaired to 5 ps after the tree and on the global routes, where
  the stage's own repair gives way to ours, and to 10 ps in the ECO stage,
  on extracted parasitics. The router is told to aim at the margin alone
  rather than pad ends that meet it (in ``tools/tools.mk``).

A tree bounded to 12 ps of skew was tried on the way. It cut the skew from
21.5 to 13.1 ps but made the tree 36 ps longer and setup 20 ps worse, and
gave more hold cells (1,546 after the tree against 1,419), so it was
dropped.

The port contract
-----------------

An input may change at the mean clock arrival. Its path must therefore
last at least the late arrival of its capture clock less that mean, plus
the register's hold time and 10 ps. At the fast corner the late arrival
carries the 1.05 derate over a tree of about 160 ps, and the hold time of
SDFHx1 is 7 to 8 ps, so a register clocked exactly at the mean needs about
8 + 8 + 10 = 26 ps, and every ps of skew adds one. The port buffer gives 14
ps and the wire a little. The report's figures, per input at the fast
corner, on route-9, with the hold cells on each input's worst path:

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs
     - Need, max (ps)
     - Need, mean (ps)
     - Route-8 cells
     - Route-9 cells
   * - ``dp_m2s_in``
     - 576
     - 51.5
     - 41.5
     - 977
     - 652
   * - ``dp_s2m_in``
     - 576
     - 57.2
     - 40.5
     - 66
     - 30
   * - ``host_req_``
     - 79
     - 51.3
     - 45.9
     - 138
     - 82
   * - ``s2m_bisnp_``
     - 73
     - 58.0
     - 55.8
     - 412
     - 146
   * - ``s2m_ndr_``, ``s2m_drs_``, credits
     - 39
     - 55.0
     - 40.9
     - 41
     - 16
   * - ``snp_rsp_``, ``snp_req_ready``
     - 12
     - 58.5
     - 48.7
     - 3
     - 1
   * - ``reg_`` (``clk_reg``)
     - 26
     - 19.8
     - 18.3
     - 51
     - 33
   * - ``scan_in``
     - 17
     - 67.5
     - 49.5
     - 12
     - 9

The pass-through's m2s entry registers sit by their east pins, so their
inputs have little wire and need one cell each. Those of the s2m direction
lie further from their west pins, and the wire gives most of the need.
The s2m_bisnp registers clock 5 to 7 ps after the mean and need the most.

The clock targets of the port registers were left as they are. At the fast
corner every input group's registers clock within 7 ps of the mean, so the
need is mostly the derate, hold time and uncertainty that the contract
fixes. Clocking the pass-through's entry registers earlier would move the
same need onto their 576 direct hops to the exit stage, and placing them
further from their pins would buy hold with wire that setup and routing
then pay for.

Post-route ECO
--------------

``flow/scripts/eco.tcl`` reads the routed block and its extracted
parasitics, takes the port budgets again from the extracted tree, repairs
design, setup and hold with every standing cell locked, routes only the
touched nets again, fills and writes the final database, from which the
final report, GDS and views are made. Its log (route-9):

.. code-block:: text

   [INFO FLW-0990] Before the ECO: setup 53.6 ps, hold 2.1 ps slow -4.2 ps fast, 0 slew or capacitance violations
   [INFO FLW-0991] ECO: 230 cells added, 0 resized, 0 moved, 0 removed, 459 nets routed again
   [INFO FLW-0990] After the ECO: setup 53.6 ps, hold 11.4 ps slow 10.1 ps fast, 0 slew or capacitance violations

Sign-off's ``frozen`` check holds the final layout to the routed start: 230
cells added, none removed, resized or moved, 463 nets routed again.

Sign-off
--------

``signoff run signoff/bih.toml --only timing`` on route-9 passed every
timing check. Setup is +63.7 ps at SS (route-8 +53.7) and hold +7.2 ps at
FF (route-8 +9.0), at the write data of a conflict-table SRAM, whose 50 ps
hold time comes from a typical-only view. The flow's own extraction read
10.1 ps there. The shift mode has the same hold paths.

Route-10
--------

Route-10 adds the clock gates of the coverage review, the spare cells and
the 5.4 um M8 and M9 grid to route-9's flow, and is the signed-off layout.
Its hold report (``make flow-hold-report``) counts 1,253 hold cells: 146 on
scan hops, 342 at SRAM inputs, 680 on input paths and 85 elsewhere. The
ECO stage added 119 of them.

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs
     - Need, max (ps)
     - Need, mean (ps)
     - Hold cells on the worst paths
   * - ``dp_m2s_in``
     - 576
     - 42.2
     - 33.3
     - 470
   * - ``dp_s2m_in``
     - 576
     - 49.8
     - 33.7
     - 18
   * - ``host_req_``
     - 79
     - 44.2
     - 32.6
     - 16
   * - ``s2m_bisnp_``
     - 73
     - 42.9
     - 38.9
     - 119
   * - other ``clk_core`` inputs
     - 68
     - 57.5
     - 39.4
     - 25
   * - ``reg_`` (``clk_reg``)
     - 26
     - 19.8
     - 18.9
     - 38

The whole sign-off of route-10 passed hold with +5.4 ps at FF, on
``host_req_data[15]``, which has only its port buffer. The flow's own
extraction read +10.1 ps after the ECO. The difference is the reference of
the port budgets: sign-off counts them from the register whose arrival is
nearest its mean on its own extraction, here 154.2 ps at FF, and the flow
picks its reference on its own. The SRAM inputs' worst hold is +9.9 ps at
FF in the flow's report.
