Runs
====

Each row is one run of the layout flow. Timing is setup at the slow corner
with 5% OCV and 40 ps uncertainty, and hold is the worst of both corners.
Up to placement the clocks are ideal, hold is taken before any hold repair,
and overflow is the trial global route's count of tracks over capacity.
From the clock tree on, timing is taken after repair with the tree built,
at the stage named in the column, overflow is the global route's count of
tracks over its adjusted capacity (all of them with free tracks left), and
DRC counts the router's violations. Area counts standard cells without
taps and fill. The SRAM views are typical only, so every figure that rests
on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 8 8 8 10 6 10 10

   * - Run
     - Netlist
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 64 entries, 57,737 cells
     - placement
     - +31
     - 0
     - -7
     - 339
     - not run
     - 9,998
     - :doc:`place_bands_and_grid`
   * - place-2
     - 64 entries
     - placement
     - +102
     - 0
     - -7
     - 993
     - not run
     - 10,108
     - :doc:`place_bands_and_grid`
   * - place-3
     - 64 entries
     - placement
     - +83
     - 0
     - -7
     - 267
     - not run
     - 10,009
     - :doc:`place_bands_and_grid`
   * - place-4
     - 48 entries, 50,599 cells
     - placement
     - +46
     - 0
     - -7
     - 140
     - not run
     - 8,765
     - :doc:`place_bands_and_grid`
   * - place-5
     - 48 entries, 50,599 cells
     - placement
     - +105
     - 0
     - -7
     - 194
     - not run
     - 8,770
     - :doc:`place_bands_and_grid`
   * - route-trial
     - place-5, stock clock tree
     - detailed route
     - -37 (global route)
     - -159
     - repaired
     - 1,394
     - 0
     - not read
     - :doc:`place_bands_and_grid`
   * - cts-1
     - place-5
     - clock tree
     - +42.9
     - 0
     - +15.0
     - not run
     - not run
     - not read
     - :doc:`clock_tree_and_routing`
   * - route-1
     - 48 entries, RTL of the working tree
     - detailed route
     - +61.5 (global route)
     - 0
     - +15.0
     - 197
     - 0
     - 9,450
     - :doc:`clock_tree_and_routing`
   * - route-2
     - as route-1
     - sign-off
     - +89.1
     - 0
     - +7.2
     - 338
     - 0
     - 9,438
     - :doc:`clock_tree_and_routing`
   * - route-3
     - 48 entries, 50,785 cells
     - sign-off
     - +71.4
     - 0
     - +9.3
     - 1,387
     - 0
     - 9,709
     - :doc:`clock_tree_and_routing`
   * - route-4
     - as route-3
     - sign-off
     - +83.3
     - 0
     - +8.1
     - 1,333
     - 0
     - 9,717
     - :doc:`clock_tree_and_routing`
   * - route-5
     - 48 entries, 51,889 cells
     - final
     - +36.4
     - 0
     - met
     - 815
     - 0
     - 9,744
     - :doc:`clock_tree_and_routing`
   * - route-6
     - as route-5
     - sign-off
     - +46.1
     - 0
     - +3.3
     - 687
     - 0
     - 9,832
     - :doc:`clock_tree_and_routing`
   * - route-7
     - host queues and spare entry, 56,847 cells (6ddc5e3)
     - sign-off, twelve checks
     - +60.9
     - 0
     - +11.0
     - not kept
     - 0
     - 10,798
     - :doc:`host_queues`
   * - route-8
     - frozen RTL, 56,817 cells (14fb674)
     - sign-off
     - +53.7
     - 0
     - +9.0
     - 2,252
     - 0
     - 10,827
     - :doc:`host_queues`
   * - route-9
     - frozen RTL, chains ordered by clock arrival, ECO stage (6a9b574)
     - sign-off, timing checks
     - +63.7
     - 0
     - +7.2
     - not kept
     - 0
     - not kept
     - :doc:`hold_cells`
   * - spares-1
     - frozen RTL, 816 spare cells on the nearest bins, flow without the ECO stage
     - final
     - +50.6
     - 0
     - +13.3
     - 1,814
     - 0
     - 10,937
     - :doc:`spare_cells`
   * - spares-2
     - frozen RTL, 816 spare cells on the emptiest bins
     - ECO
     - +48.3
     - 0
     - +10.2
     - 2,562
     - 0
     - 10,247
     - :doc:`spare_cells`
   * - spares-3
     - RTL with the added clock gates (eb491ed), 816 spare cells
     - ECO
     - +58.2
     - 0
     - +10.3
     - 2,296
     - 0
     - 10,274
     - :doc:`spare_cells`
   * - route-10
     - clock-gated RTL (eb491ed), spares, 5.4 um M8 and M9, ECO stage (688cb7a)
     - sign-off
     - +52.5
     - 0
     - +5.4
     - 2,546
     - 0
     - 10,324
     - :doc:`hold_cells`, :doc:`release`, :doc:`releases`
   * - eco1-rec
     - route-10 with ECO 1 in metal: quiet time of 1,024 cycles, ID 0xB1C0_0101
     - sign-off
     - +52.5
     - 0
     - +6.3
     - incremental, 16 nets
     - 0
     - 10,324
     - :doc:`eco1`, :doc:`releases`
   * - base-12
     - revision 1.2's function before the new gates (4df302b), release flow
     - final, power and drop checks
     - +42.2 (flow)
     - 0
     - not read
     - not read
     - 0
     - not read
     - :doc:`power_recovery`
   * - gate-12
     - revision 1.2 with the new clock gates (54e20a6), 58,196 cells
     - sign-off
     - +68.9
     - 0
     - +7.8
     - not read
     - 0
     - 10,514
     - :doc:`power_recovery`
   * - tree-60
     - gate-12 with tree buffers above 60 ps resized
     - sign-off, slack check
     - +25.4
     - 0
     - +7.8
     - not read
     - 0
     - not read
     - :doc:`power_recovery`
   * - rec-12
     - gate-12 with tree buffers above 90 ps resized
     - sign-off
     - +49.7
     - 0
     - +6.9
     - not read
     - 0
     - 10,453
     - :doc:`power_recovery`, :doc:`release_1_2`
   * - bih64-1
     - ``bih64``, 64 entries, 66,855 cells
     - sign-off without the function group
     - +71.2
     - 0
     - +7.0
     - 4,311
     - 0
     - 11,979
     - :doc:`bih64`
   * - bih64-2
     - ``bih64`` with its own ``ID``, 66,852 cells
     - final, flow's extraction
     - +33.3 (flow)
     - 0
     - +10.1 (flow)
     - 3,536
     - 0
     - not read
     - :doc:`bih64`
   * - bih64-3
     - bih64-2 with ``bih``'s north pin order
     - final, power and drop checks
     - +39.3 (flow)
     - 0
     - +10.1 (flow)
     - 2,545
     - 0
     - not read
     - :doc:`bih64`
   * - rec-13
     - bih64-3, signed off whole and recorded
     - sign-off
     - +49.2
     - 0
     - +3.5
     - 2,545
     - 0
     - 12,086
     - :doc:`bih64`, :doc:`release_1_3`
   * - area-1
     - release 1.3's ``bih`` on a core of 197.424 x 131.760 um
     - global route
     - +23.5
     - 0
     - +5.1
     - 5,927
     - not run
     - not read
     - :doc:`area_recovery`
   * - area-2
     - area-1 with M6 straps at 10.8 um and pins on their release 1.3 layers
     - global route
     - +18.9
     - 0
     - +5.0
     - 5,381
     - not run
     - not read
     - :doc:`area_recovery`
   * - area-3
     - area-2's pins, M6 at 5.4 um, the channel held to 45% in global
       placement
     - sign-off, clocks and slack
     - +92.9
     - 0
     - +6.8
     - 3,350
     - 0
     - 10,518
     - :doc:`area_recovery`
   * - area-4
     - area-3 on a core of 194.400 x 129.600 um
     - final, flow's extraction
     - +34.8 (flow)
     - 0
     - +10.1 (flow)
     - 4,388
     - 0
     - 10,434
     - :doc:`area_recovery`
   * - area-5
     - area-3 with the tree's buffers resized above 75 ps
     - final, flow's extraction
     - +36.9 (flow)
     - 0
     - +10.1 (flow)
     - 3,450
     - 0
     - 10,485
     - :doc:`area_recovery`
   * - rec-14
     - area-5, signed off whole and recorded
     - sign-off
     - +46.0
     - 0
     - +5.6
     - 3,450
     - 0
     - 10,485
     - :doc:`area_recovery`
   * - rec-15
     - rec-14 with the scan reorder's buffer removal repeated until none
       is left, signed off whole and recorded
     - sign-off
     - +61.8
     - 0
     - +5.9
     - 3,269
     - 0
     - 10,480
     - :doc:`area_recovery`
   * - rec-15 (``bih64``)
     - rec-13 with the same fix, signed off whole and recorded
     - sign-off
     - +42.1
     - 0
     - +3.7
     - 2,230
     - 0
     - 11,992
     - :doc:`area_recovery`
   * - base-15
     - release 1.4's RTL on release 1.3's outline (48%), SRAM checks derated
     - final, flow's extraction
     - +24.3 (flow)
     - 0
     - +10.1 (flow)
     - 2,103
     - 0
     - not read
     - :doc:`release_1_5`
   * - base-15 (``bih64``)
     - the same, ``bih64``
     - final, flow's extraction
     - -2.2 (flow)
     - 0
     - +10.1 (flow)
     - 4,470
     - 0
     - not read
     - :doc:`release_1_5`
   * - turns-15
     - with snoop entries taking turns
     - final, flow's extraction
     - +40.6 (flow)
     - 0
     - +10.1 (flow)
     - 3,382
     - 0
     - not read
     - :doc:`release_1_5`
   * - turns-15 (``bih64``)
     - the same, ``bih64``
     - final, flow's extraction
     - +27.4 (flow)
     - 0
     - +10.1 (flow)
     - 5,722
     - 0
     - not read
     - :doc:`release_1_5`
   * - order-15
     - also with the write reserve and the read order
     - final, flow's extraction
     - +40.8 (flow)
     - 0
     - +10.2 (flow)
     - 1,902
     - 0
     - not read
     - :doc:`release_1_5`
   * - order-15 (``bih64``)
     - the same, ``bih64``
     - final, flow's extraction
     - +52.2 (flow)
     - 0
     - +10.1 (flow)
     - 4,691
     - 0
     - not read
     - :doc:`release_1_5`
   * - final-15
     - release 1.5's RTL (also the owed count)
     - final, flow's extraction
     - +46.3 (flow)
     - 0
     - +10.1 (flow)
     - 3,345
     - 0
     - not read
     - :doc:`release_1_5`
   * - final-15 (``bih64``)
     - the same, ``bih64``
     - final, flow's extraction
     - +39.3 (flow)
     - 0
     - +10.1 (flow)
     - 1,671
     - 0
     - not read
     - :doc:`release_1_5`
   * - rec-16
     - final-15, signed off whole and recorded
     - sign-off
     - +56.8
     - 0
     - +6.1
     - 3,345
     - 0
     - 10,544
     - :doc:`release_1_5`
   * - rec-16 (``bih64``)
     - final-15 (``bih64``), signed off whole and recorded
     - sign-off
     - +50.8
     - 0
     - +1.5
     - 1,671
     - 0
     - 11,941
     - :doc:`release_1_5`
   * - rec-17
     - rec-16 rebuilt from an empty build on the final testbench, signed off whole and recorded
     - sign-off
     - +56.8
     - 0
     - +6.1
     - 3,345
     - 0
     - 10,544
     - :doc:`release_1_5`
   * - rec-17 (``bih64``)
     - the same, ``bih64``
     - sign-off
     - +50.8
     - 0
     - +1.5
     - 1,671
     - 0
     - 11,941
     - :doc:`release_1_5`

RTL freeze
----------

The RTL was frozen at commit 14fb674, after route-8's whole sign-off
passed on it. The outline is the one that the starting utilization of 48%
gave for it: a core of 212.112 x 140.400 um in a die of 216.432 x 144.720
um. The flow now takes that outline as given (``CORE_SIZE``), and the
floorplan check holds the placed design to it. From here on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The record *RTL freeze* gives the state at the freeze. The only
change since is the clock gating of seven register groups found by the
coverage review (commit eb491ed, record *Clock-gating coverage*).

Hand-off views
--------------

The views of route-8's and route-10's databases and what was read in them
are in the record :doc:`views`.

Release 1.0
-----------

Release 1.0 is route-10, built again from a clean clone of commit 65675f6
and signed off there with the release bars: SIGNOFF PASS, nothing open,
every figure equal to route-10's record. The record :doc:`release` gives
the run, its time and CI, and ``reports/`` holds excerpts of its reports.

Release 1.1
-----------

Release 1.1 is release 1.0's routed database with the first functional
ECO, made in metal from the spare cells (quiet time of 1,024 cycles, ``ID``
``0xB1C0_0101``). Eco1-rec is its whole sign-off in the working build,
recorded in ``runs/signoff.csv`` under ``bih_eco1``. Release 1.1 is commit
29bea34, signed off on a clean clone with the release bars after release
1.0 was rebuilt and signed off again there. The record :doc:`eco1` gives
the change, the spares, the timing before and after, the bench and the
release run.

The record :doc:`releases` holds both releases' targets and results, their
open items and how each is rebuilt from its tag.

Release 1.2
-----------

Release 1.2 is a new layout of revision 1.2, whose RTL has revision 1.1's
function and gates the tracker's valid and open bits, its entry count and
the snoop entries' state. Base-12 laid out the same function before the
new gates with the release flow, gate-12 and tree-60 are the steps of the
power recovery, and rec-12 is the signed-off layout. The record
:doc:`power_recovery` gives the power before and after, and
:doc:`release_1_2` the release run and CI.

Release 1.3
-----------

Release 1.3 adds ``bih64``, the 64-entry derivative on an outline of its
own. Bih64-1 to bih64-3 are its layouts, and rec-13 is its signed-off
layout, recorded in ``runs/signoff.csv`` under ``bih64``. ``bih`` is
rebuilt byte for byte from release 1.2's sources, so its figures stay
rec-12's. The record :doc:`bih64` gives the derivative's runs, and
:doc:`release_1_3` the release run and CI.

Release 1.4
-----------

Release 1.4 puts ``bih`` into a smaller outline with the same RTL, pins
and limits. Area-1 to area-5 are its layouts on the new outline (area-4
one row step smaller), and rec-14 signed off area-5. The search for cells
that serve no path then found one buffer in rec-14 that the scan reorder
had left without a load, and with its cause removed rec-15 signed off and
recorded both designs in ``runs/signoff.csv``: ``bih``'s release 1.4
layout and ``bih64``'s, which the fix moved after the tree. The record
:doc:`area_recovery` gives the derivation, the runs and the figures before
and after, and :doc:`release_1_4` the release run and CI.

Release 1.5
-----------

Release 1.5 repairs four faults of the RTL and restores three eased
targets in one new layout of each design. Base-15 is release 1.4's RTL on
release 1.3's outline of ``bih`` with the SRAM checks derated, turns-15
adds the snoop entries' turns, order-15 the write reserve and the read
order, and final-15 the owed count of a flagged response, which is
release 1.5's RTL. Rec-16 signed off final-15's layouts of both designs
and recorded them in ``runs/signoff.csv``, and rec-17 rebuilt both from an
empty build with the final testbench and repeated every recorded figure.
The record :doc:`release_1_5` gives the faults, the runs and the figures
before and after.
