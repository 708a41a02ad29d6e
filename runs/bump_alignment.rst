Bump alignment and the grid at the north edge
=============================================

The chip's bump map is not known to the block, so sign-off feeds the M9
straps at an assumed array: 16 um pads on a 54 um grid for each rail, the
VSS pads 29.2 um east and 27 um north of the VDD pads, and each pad feeding
every strap of its rail whose centre line lies under it, at up to three
points 6 um apart along the strap. A point that falls beyond the strap's
end is dropped, so a pad that overhangs the die feeds only where it covers
the straps. Route-8 was signed off with the array at one alignment, VDD
pads centred at (36.36, 2.7) um, typed in as 128 coordinates. These runs
asked whether the block holds 3% at every alignment of that array.

The sources are now written by ``scripts/bump_sources.py`` from the array's
parameters and the M9 straps of the layout, into
``signoff/bih.bumps.toml``, which ``signoff/bih.toml`` includes. At the
route-8 alignment it gives the same 64 points per rail as the typed list.
``make bump-sources`` refuses a layout whose die is not the 216.432 x
144.720 um that the array is made for:

.. code-block:: text

   $ make bump-sources-fails
   bump_sources: the layout's die is 216.864 x 144.72 um, and the array is made for 216.432 x 144.72 um

``make check-bump-sources`` compares the committed file with one made from
the current layout. It failed, as it should, on the new grid below until
the file was made again.

Alignments on the frozen layout
-------------------------------

Each figure is from ``signoff run signoff/bih.toml --only power,ir`` on the
route-8 layout (the same DEF as route-8, rebuilt from the frozen RTL at
84.6 mW), named by its output folder. The shift is the array's move from
the route-8 alignment.

.. list-table::
   :header-rows: 1

   * - Shift (um)
     - Run
     - VDD
     - VSS
   * - 0, 0
     - so-ir-present
     - 2.67% (18.7 mV) at ``u_fifo_addr``
     - 2.79% (19.6 mV) at ``u_fifo_info``
   * - 27, 0
     - so-ir-x
     - **3.09%** (21.6 mV) at ``u_fifo_info``
     - **3.29%** (23.0 mV) at ``u_fifo_addr``
   * - 0, 27
     - so-ir-y
     - 1.78% (12.5 mV) at ``u_fifo_addr``
     - 2.86% (20.0 mV) at ``u_fifo_info``
   * - 27, 27
     - so-ir-xy
     - 2.81% (19.7 mV) at ``u_fifo_info``
     - **3.28%** (22.9 mV) at ``u_fifo_addr``
   * - 13.5, 39
     - so-ir-worst0
     - **4.71%** (33.0 mV) at ``u_fifo_addr``
     - 2.83% (19.8 mV) at ``u_fifo_info``

Every worst point is one of the BISnp FIFO's two register files
(``u_ingress.u_fifo_addr.u_macro`` and ``u_fifo_info.u_macro``, 6.1 x 16.8
um each, at x = 22 to 43 um against the north edge). Each draws 5.4 mW
(Liberty's 4.4 mW and the specification's 1.0 mW), the densest load of the
block outside the tracker row.

The worst alignment came from our own estimate (``make bump-sweep``): the
router's static analysis of the final database, fed at the sources of each
shift in steps of 2.7 um in x and 3 um in y over the 54 x 54 um period, with
the instance power of so-ir-present's power check. The 360 shifts took
about 25 minutes. Sign-off read 0.82 to 1.12 times its figures over the
seven runs of this record, so the estimate ranks alignments and sign-off
decides. At 13.5 to 18.9 um east and 39 um north, the top row of VDD pads
lies 5 um beyond the north edge, where none of its points reach a strap,
and the bottom row lies below the die. The west column falls between
straps and the east column just misses the last one. That leaves six VDD
pads over the die, in two rows and three columns, each over one strap, and
the register files 38 um north and 25 um west of the nearest. At other
shifts three rows of each rail reach the straps, or two rows with more
pads, and the drop is lower.

Cause and fix
-------------

Along the path from those pads, the logic beside the register files
already sat at about 25 mV in the estimate, so the drop builds up over the
whole distance rather than at the macros alone. Grid changes were tried on
the route-8 database in the estimate, rebuilt by pdngen, at the worst
shifts for VDD (13.5, 39) and VSS (35.1, 12):

.. list-table::
   :header-rows: 1

   * - Grid (estimate)
     - VDD at 13.5, 39
     - VSS at 35.1, 12
   * - route-8
     - 5.23%
     - 4.86%
   * - register file grid, M6 at 1.08 um and M7 at 2.7 um over the FIFO
     - 4.22%
     - 4.80%
   * - that, with M6 and M7 at 2.7 um over the whole core
     - 3.52%
     - 4.10%
   * - M8 at 5.4 um
     - 4.34%
     - 4.03%
   * - M9 at 5.4 um
     - 3.79%
     - 3.58%
   * - M8 and M9 at 5.4 um
     - 3.36%
     - 3.09%
   * - M8 and M9 at 5.4 um, register file grid with M6 at 2.16 um
     - 2.16%
     - 2.24%

Denser straps on M5 to M7 alone, even over the whole core, leave the worst
shift above 3%, since the current crosses 40 to 50 um of the chip's grid
layers from the pads to the north edge. M8 and M9 carry no signals, so
their pitch costs no routing track. The grid now runs both at 5.4 um in
place of 10.8 um, and the two register files have a macro grid of their own
with M6 straps at 2.16 um and M7 straps at 2.7 um over them, joined to M8,
in place of the M5 straps alone that the SRAMs keep. A 16 um pad now covers
two or three straps of its rail in place of one or two.

New layout
----------

The flow ran again from the floorplan with the new grid (``make flow-gds
NUM_CORES=4``). Detailed routing ended with no violation, and the flow's
own timing of the final database moved within the placer's spread, since
the grid changes the placer's routing estimate.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - route-8
     - new grid
   * - setup WNS, slow corner
     - +45.7 ps
     - +33.6 ps
   * - hold WNS
     - +9.8 ps
     - +2.2 ps
   * - router violations
     - 0
     - 0

Sign-off's layout and timing checks on the new layout (``--only
placement,grid,macros,routing,drc,lvs,parasitics,slack,electrical``,
so-phys-grid) all passed: every supply pin reaches the grid, the deck and
the router's checker find nothing they judge, and there is no short, open
or wire above M7. Setup is +41.4 ps and hold +2.3 ps, at FF on
``dp_s2m_in[54]`` into its pass-through register, a port path whose clock
arrival moved with the new placement (route-8: +53.7 ps and +9.0 ps).

The sweep of the new layout, with the same power table (1.2 mW of it on
repair buffers that the new placement named otherwise), put the worst
alignment at 37.8 um east and 11.1 um north of the route-8 one, 2.37% on
VSS in the estimate, and the worst for VDD alone at 10.8 to 15.3 um east
and 38.1 um north, 2.18%. A second pass in steps of 0.9 x 0.3 um around
both found nothing worse. In both, the top row of one rail has just left
the straps. Sign-off then read, on the new layout (83.99 mW):

.. list-table::
   :header-rows: 1

   * - Shift (um)
     - Run
     - VDD
     - VSS
   * - 37.8, 11.1, the worst
     - so-ir-worst
     - 1.30% (9.1 mV) at ``u_fifo_info``
     - 2.49% (17.4 mV) at ``hold12890`` (29.9, 141.5)
   * - 13.5, 38.1, the worst for VDD
     - so-ir-worst-vdd
     - 2.40% (16.8 mV) at ``u_fifo_addr``
     - 1.17% (8.2 mV) at ``u_fifo_info``

.. code-block:: text

   PASS  ir           2 of 2 items passed
   drop/VDD pass 1.2993 % (at most 3), 9.09 mV at u_ingress.u_fifo_info.u_macro (39.76, 134.304)
   drop/VSS pass 2.4861 % (at most 3), 17.4 mV at hold12890 (29.889, 141.48)

The signed-off configuration is the worst alignment, VDD pads at (20.16,
13.8) um and VSS pads at (49.36, 40.8) um from the die's corner, which
leaves 3.6 mV of the 21 mV limit on VSS. The worst point is now a hold
buffer in the top row between the two register files, 3 um north of the
last VSS strap on M8.

Merged block
------------

The same grid and sources then went through the flow of the clock-gated
RTL, with its spare cells and timing ECO (``make flow-gds NUM_CORES=4`` on
commit fd5a5df with this record). Its final DEF is route-10's, byte for
byte. ``make check-bump-sources`` passed on it, since its die and M9
straps are those above, and ``make bump-sweep`` with so-ir-main's power put
the worst alignment at the signed-off one again, 2.37% on VSS in the
estimate. Sign-off read 83.8 mW, and route-10's whole run the same drop:

.. code-block:: text

   so-ir-main
   drop/VDD pass 1.2993 % (at most 3), 9.09 mV at u_ingress.u_fifo_info.u_macro (39.76, 134.304)
   drop/VSS pass 2.4461 % (at most 3), 17.1 mV at u_ingress.u_fifo_addr.u_macro (25.504, 133.536)

That leaves 3.9 mV of the limit on VSS. In short, at the worst alignment
found over the period:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Worst rail
     - Margin to 21 mV
   * - frozen RTL, route-8 grid
     - so-ir-worst0
     - VDD 4.71% (33.0 mV)
     - -12.0 mV
   * - frozen RTL, new grid
     - so-ir-worst
     - VSS 2.49% (17.4 mV)
     - 3.6 mV
   * - clock-gated RTL, spares and ECO, new grid
     - so-ir-main
     - VSS 2.45% (17.1 mV)
     - 3.9 mV

What was not checked
--------------------

The whole sign-off did not run on either new layout, only the power and
drop checks, and on the frozen RTL's the layout and timing checks above.
The SRAM and register file power is Liberty's typical figure plus the
specification's, and the cells' power comes from one workload, so every
drop here is an estimate. The drop of the chip's own grid above the pads,
and pads beyond the die that feed the chip's straps next to the block, are
left out. The estimate sweeps in steps of 2.7 x 3 um, and around the worst
shifts in steps of 0.9 x 0.3 um, so a slightly worse alignment between its
steps is possible. In x the feed points change only where a strap's centre
line crosses a pad's edge.
