Floorplan and CI checks on faulty designs
=========================================

The floorplan check (``make flow-check``) holds a placed DEF and the flow's
settings to the floorplan and scan targets. ``make flow-check-fails`` makes
a faulty copy of the newest placed DEF with ``tests/cases/bad_floorplan.tcl``
and passes only if the check rejects it. The copy turns the first mirrored
tracker SRAM to R0, moves ``dp_s2m_in[0]`` to the south edge on M5, draws
``dp_m2s_in[1]`` on an M6 supply strap, and takes ``scan_out[16]`` from a
synchronizer's first stage.

On the place-4 DEF at global placement the check passed all six groups,
and on its faulty copy it failed four:

.. code-block:: text

   PASS utilization  core 205.20 x 136.08 um, 49.7% (cells 8747 um2, macros 5140 um2)
   FAIL keepouts     160 faults, such as: row ROW_0_6 enters a macro halo
   FAIL macros       1 faults, such as: u_tracker.g_way[0].u_payload.u_macro is R0 where the plan has MY
   FAIL pins         4 faults, such as: dp_s2m_in[0] is on the south edge, not the west edge
   FAIL chains       1 faults, such as: chain 16 forks or ends wrongly after 66 flops: {port {reg_rdata[15]}}
   PASS layers       signals M2 to M7, supply on M1 M2 M3 M5 M6 M7 M8 M9

Turning the SRAM in place moves its outline west by its width, onto the
rows of its neighbour's halo, hence the keep-out faults. The two moved pins
also show as pass-through bits that leave 20 and 67 um from where they
enter, and the second as a pin on an M6 strap. The strap rule was added
after the pin script had been found to leave 42 M6 pins within 0.05 um of
a strap, since pdngen takes a strap's offset as its centre. The
chain fault is found as a broken chain, so the rule that no chain ends on a
synchronizer's first stage has not met a failing case of its own, and the
utilization and layer groups have been seen to pass only.

Frozen outline
--------------

From RTL freeze the flow takes the outline from ``CORE_SIZE`` and the check
holds the placed design to it. ``make flow-check-fails`` also runs the
check on the good placed DEF with an outline one site wider, which it
rejects. On the frozen RTL's ``3_place.def`` (run route-7) the good design
passed all six groups, and the wider outline failed its first:

.. code-block:: text

   PASS utilization  core 212.11 x 140.40 um, 50.3% (cells 9831 um2, macros 5140 um2)
   FAIL utilization  1 faults, such as: core is 212.112 x 140.400 um, not the frozen outline's 212.544 x 140.400

CI checks
---------

``make flow-ci-fails`` gives the checks of ``make flow-ci`` a design with a
fault of each kind, made from the design at global placement by
``tests/cases/bad_ci.tcl``: a false path from a port that does not exist, a
scan flop clocked by a tie cell, a tracker SRAM moved onto its neighbour,
and a tie cell with its supply pins cut. The log of the faulty design's SDC
shows the unmatched constraint, and the checks failed on the other three:

.. code-block:: text

   [WARNING STA-0366] port 'no_such_port' not found.
   [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
   FAIL constraints: There is 1 unclocked register/latch pin.
   FAIL constraints: 3 unconstrained endpoints, such as bad_ci_register/D
   FAIL macros u_tracker.g_way\[0\].u_tag_high.u_macro and u_tracker.g_way\[0\].u_payload.u_macro overlap
   FAIL supply: 2 supply pins are unconnected

The grid check itself runs in its floorplan form at global placement, since
the cells are not yet legal, so a cell's cut supply is caught by the count
of unconnected supply pins, not by the grid check.

