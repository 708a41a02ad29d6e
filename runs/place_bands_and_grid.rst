Placement: pass-through bands, pin channels and grid pitch
==========================================================

These runs took the first full netlist (64 snoop entries, 57,737 cells,
13,377 flops) through the layout flow to detailed placement, and then the
48-entry netlist with the settings they left. Each full run takes about a
minute and a half on 8 threads, so settings were compared run against run.
The drop figures come from the placement report's static analysis at the
slow corner with Liberty's power at default activity. The SRAMs' Liberty
puts 4.45 mW on each register file and 2.3 mW on each RAM, more than the
1.0 and 1.5 mW of the limits.

Pass-through bands
------------------

The plan puts stage 1 of each pass-through direction at its entry edge and
stage 2 at its exit edge. With no constraint the timing-driven placer puts
both stages in the middle of the die (median x of 124 to 140 um of 209),
with long wires from the pins. We tried regions 12 and 24 um wide along
each short edge holding the entry and exit stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Bands
     - WNS (ps)
     - Overflow (tracks)
     - Routing demand
   * - place-1
     - none
     - +31
     - 339
     - 1.49 M
   * - place-2
     - 12 um
     - +102
     - 993
     - 1.61 M
   * - (trial)
     - 24 um
     - +64
     - 922
     - 1.61 M

The bands gain setup slack but add 8% of routing demand, and the overflow
gathers in the bands at mid height, where the pass-through pins are densest
(M4 at 57% and M6 at 65% of capacity). Setup already holds without them, so
the flow places the stages freely and leaves the plan's stage position
open. A routed run decides whether the port paths then hold their budgets
once the clock tree is in.

Grid pitch
----------

With the M7 straps at 10.8 um and M8 and M9 at 21.6 um, the worst drop was
2.52% on VDD and 2.83% on VSS, at the BISnp FIFO's register files, against
3%. Straps on M7 at 5.4 um and on M8 and M9 at 10.8 um brought it to 1.93%
and 2.12%. M8 and M9 carry no signals, so their pitch costs nothing. Halving
the M6 pitch instead to free horizontal tracks took the overflow from 418 to
96 tracks but the drop to 3.31%, so M6 stays at 5.4 um.

.. code-block:: text

   M7 10.8 um, M8/M9 21.6 um   VDD 2.52 %   VSS 2.83 %
   M7 5.4 um,  M8/M9 10.8 um   VDD 1.93 %   VSS 2.12 %
   M6 at 10.8 um as well       VDD 3.31 %   VSS 2.94 %

Pin channels
------------

The channel rows between facing SRAMs are 5.8 um long, and the core's M5
straps at 5.4 um often missed them. Their cells showed the worst drop of the
block, 3.4% at (173.3, 40.2) um beside ``g_way[3].u_tag_high``. A macro grid
wide enough to cover the channels is refused, since it would overlap rows
(PDN-0008). Cutting the channel rows (place-3 before its last change) gave
+79 ps and 197 tracks of overflow, but leaves no room for the compare logic
and the SRAMs' hold buffers that the plan puts there. Core M5 straps at
2.7 um keep the rows and bring the worst cell drop under 1%, at +83 ps and
267 tracks (place-3). Every short row has a tap.

48-entry netlist
----------------

With these settings the 48-entry netlist (place-4) gave a core of 205.20 x
136.08 um at 48.0% (49.8% after placement), +46 ps, no failing endpoint,
140 tracks of overflow on 0.3% of the die, and a drop of 1.43% on VDD and
1.12% on VSS. Place-5 is the same netlist after the north pins were moved
off the M5 straps. It gave +105 ps, with the worst paths on a scan output
(``scan_out[3]``, 625 ps of output delay) and from the tracker's E4 address
register to ``u_tracker.dec_first_q`` (+118 ps), and 194 tracks of
overflow, mostly on M4 (57% used) and M6 (62%). The spread of 60 ps
between place-4 and place-5 is the placer's, for a change of a few pins.

.. code-block:: text

   u_tracker.e4_addr_q[22]  -> u_tracker.dec_first_q[0]          118.39
   u_ingress.head[26]       -> u_ingress.fifo_count[5]           127.52
   u_egress.drs_in_tag[4]   -> u_snoop.entry_wait_table[15]      132.63
   u_egress.ndr_in_tag[0]   -> u_snoop.entry_snoop_ready[41]     136.04

Sign-off's early run passed its five checks on the place-3 DEF, and the
equivalence check proved the scan-stitched netlist of place-5 at global
placement equal to the RTL in under a minute. Hold is not repaired before
the clock tree, and the worst hold ends are the SRAMs' data inputs
(-7 ps at the fast corner).

Routing trial
-------------

To see whether the floorplan routes, place-5 went on through the stock
clock tree, global route and detailed route in a folder of its own, with
none of the clock tree's or the router's own settings. It took 1:02 for the
tree, 0:47 for global route and 0:23 for detailed route, and ended with no
router violation and no antenna violation. Global route left 1,394 tracks
over capacity after its repairs, which detailed routing cleared. Setup was
-34 ps after the tree and -37 ps at global route (TNS -159 ps), on ideal
port budgets that the tree's latency no longer matches. That run proves
routability only, and its timing is for the clock tree's own settings to
improve.
