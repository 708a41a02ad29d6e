Spare cells for metal-only fixes
================================

The routed block had no spare cells, so any fix after the base layers are
released would have needed a new placement. The flow now adds 48 clusters
of spare gates and flops right after global placement and scan stitching,
each cluster tied low by its own tie cell and fixed in place, as the
specification describes under *Spare cells*. Every run here went from the
floorplan to GDS with ``make flow-gds NUM_CORES=4``, in 3 to 5.5 minutes,
and each was compared with a run of the same netlist and flow without
spares.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Netlist and flow
     - Cluster rule
   * - spares-1
     - frozen RTL (14fb674), flow without the post-route ECO stage
     - nearest free bin
   * - spares-2
     - frozen RTL, flow with the ECO stage and hold repair on delay cells
     - emptiest free bin within 8 um
   * - spares-3
     - RTL with the added clock gates (eb491ed), present flow
     - emptiest free bin within 8 um

The hook reports the clusters, and the router warns once for each tie net,
which ``dont_touch`` keeps whole where repair would give each load a tie of
its own. That warning is expected:

.. code-block:: text

   [INFO FLW-0948] Placed 768 spare cells and 48 tie cells in 48 clusters, near the logic of each tile.
   [WARNING RSZ-9918] 48 constant output(s), such as spare_00_tie/L, hold too many pins or too much wire and were left so. ...

Placement and survival
----------------------

In spares-3 the 816 spare instances stand in the DEFs of global placement
(``3_3_place_gp``), detailed placement (``3_place``), the routed block
(``6_final``) and the ECO stage's final layout with the same master, the
same place and orientation, and status FIXED. In the final DEF each of the
48 tie nets is routed and has 37 loads, all of them inputs of its own
cluster, and no spare output is connected. Spares-1 and spares-2 showed the
same.

Timing
------

Spares-1 put each cluster on the nearest bin with room, which is in the
densest logic of its group. Its setup slack at the flow's final report was
+50.6 ps against +45.7 ps without spares, but the same rule in the flow with
the ECO stage gave +32.8 ps against +53.6 ps. The worst path there was a
snoop engine path with most of its cells within 7 um of a cluster, so we
compared both rules at a second placement seed
(``GLOBAL_PLACEMENT_ARGS=-random_seed 2``) on the frozen RTL. The
nearest-bin rule cost 21 and 7 ps of setup at the two seeds, and the
emptiest bin within 8 um of the aim cost 5 and 8 ps, about the spread
between the two seeds without spares (10 ps). The flow now uses the second
rule.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Setup WNS after the ECO (ps)
     - No spares
     - Nearest bin
     - Emptiest bin
     - Spread
   * - default seed
     - +53.6
     - +32.8
     - +48.3 (spares-2)
     - 
   * - ``-random_seed 2``
     - +43.8
     - +36.8
     - +35.7
     - 9.8 without spares

On the present RTL, spares-3 against the same netlist without spares:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - No spares
     - Spares-3
   * - Setup WNS after the ECO (ps)
     - +54.3
     - +58.2
   * - Hold WNS, fast corner (ps)
     - +10.1
     - +10.3
   * - ``clk_core`` minimum period (ps)
     - 1,195.7
     - 1,191.8
   * - Placed cells, taps aside
     - 69,055
     - 69,321
   * - Cell area (um2)
     - 10,239
     - 10,274
   * - Hold cells
     - 1,346
     - 1,267
   * - Clock tree buffers
     - 984
     - 923
   * - Global route overflow after its last pass (tracks)
     - 2,158
     - 2,296
   * - Router violations
     - 0
     - 0

Setup, hold and period are the flow's own figures on extracted wires (the
ECO stage's log and final report). The runs without spares gave the same
ECO logs as the records *Hold cells and the post-route ECO* (route-9) and
*Clock-gating coverage*. Hold is set by the ECO's 10 ps margin and did not
move.

Checks
------

The CI checks, the floorplan check, the scan shift simulation and the
clock-gating count now pass spare flops, which are off the chains with
their clocks tied, and only those. On spares-3 they gave:

.. code-block:: text

   [INFO FLW-0951] CI checks passed: constraints (96 spare flops with tied clocks), 16 macros, supplies.
   PASS chains       12543 flops in chains of 780 780 780 779 ... 780 66, 96 spare flops off them, scan_en fanout 1 at the port
   SCAN SHIFT PASS: 17 chains, 12543 flops
   flops 12543, behind a clock gate 6035 (48.1%), clock gates 85
   spare flops with tied clocks, not counted 96

The four-state reset simulation (``make reset-x``) and the equivalence
check of CI (``make equivalence`` on the netlist at global placement, spares
included) passed as well.

Each rejects a look-alike. ``make flow-ci-fails`` adds a flop named
``spare_bad_register`` whose output is in use, and the CI checks list it
with the other unclocked register. A copy of the final netlist with one
spare flop's clock moved to ``clk_core`` failed the scan shift check, and
one with a spare flop renamed failed the clock-gating count, as the count
without the change did on the first spare:

.. code-block:: text

   FAIL constraints: 2 unclocked register pins, such as bad_ci_register/CLK, spare_bad_register/CLK
   FAULT 1 scan flops are on no chain, such as spare_00_sdfhx1_0
   FAIL clock of lost_00_sdfhx1_0: net spare_00_tie_low is driven by spare_00_tie (TIELOx1_ASAP7_75t_R), neither a buffer, an inverter nor a clock gate

Sign-off
--------

Run so-spares (``signoff run signoff/bih.toml --only
structure,placement,equiv,frozen``) on spares-3 passed all four with no new
entry in the configuration, as on spares-2. Structure counts the same 52
listed constant outputs as before, so neither the tied spares nor their ties
are findings. Equivalence matched the same 12,543 registers and left the
spare flops out, since they reach no output. The frozen check holds the
ECO's result to the routed block (89 cells added, none moved or removed).

.. code-block:: text

   PASS  placement    4 of 4 items passed, 46 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  frozen       7 of 7 items passed, 157 s
   figures: die_area_um2=31322 core_area_um2=29781 cell_area_um2=10274

The timer's own ``check_setup`` lists a tied clock pin as unclocked, so we
also ran the timing checks that the spare flops touch, as so-spares-timing
on spares-1. Sign-off found no register clock pin without a clock, so it
does not count a tied one as a fault:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 108 s
   PASS  electrical   13 of 13 items passed, 413 s
   PASS  clocks       16 of 16 items passed, 2287 s
   PASS  constrained  19 of 19 items passed, 2287 s

That run took 38 minutes and was not repeated on the later runs.

Placed-cell breakdown
---------------------

``make cell-breakdown`` counts the signed-off DEF's cells by kind, from the
names that synthesis, the scan steps and the router give them, and fails on
a cell that no rule names. Fill and decap cells are left out and counted
apart. Its first run on the flow with the ECO stage failed on 235 input
buffers that hold repair had turned into delay cells (``HB1xp67``,
``HB2xp67``), which now count as port buffers. ``make
cell-breakdown-fails`` renames one hold buffer and sees it rejected. On
spares-3:

.. code-block:: text

   logic                          43,249
   scan replacement flops         12,543
   SRAM macros                        16
   hold buffers                    1,267
   setup and design repair         6,771
   port buffers                    2,452
   scan enable tree                  999
   clock buffers and gates         1,024
   taps                            5,244
   ties                              200
   spares                            816
   total                          74,581
   without taps and SRAMs         69,321
   fill and decap (excluded)     102,905
   components in the DEF         177,486

Clock buffers and gates are the 923 tree buffers, the 16 SRAM clock buffers
and the 85 clock gates, and the hold buffers include the ECO's. The count
without taps and SRAMs equals sign-off's ``placed_cells``.

Not run
-------

The whole sign-off was not run, nor DRC, LVS, power, IR drop and the slack
checks on sign-off's own extraction, so the timing above is the flow's. The
committed hand-off views and reports were made without spares and were not
rebuilt. No fix was made with the spares, so the metal-only path through
them is described in the integration notes, not tried.
