Area recovery for release 1.4
=============================

Release 1.4 puts ``bih`` into a smaller outline with release 1.3's RTL,
bench, pins and limits, because the chip places eight copies of it. The
goal is a die of at most 27,500 um2 (``signoff/bih.toml``), 12% below
release 1.3's 31,322 um2, at 3:2 with the long edges north and south. The
specification's section *Area recovery* derives the outline from the
signed-off layout of release 1.3 (rec-12). This record gives the runs that
tested it, what we read in each, and the result.

Each run went from the synthesized netlist of release 1.3, unchanged, and
the layout flow takes under five minutes to GDS on 8 threads, so each new
outline or setting was judged at placement and global route (worst paths,
overflow, congestion map, density map) before any detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Outline and change
     - Source
   * - area-1
     - core 197.424 x 131.760 um, release 1.3's settings
     - working tree, ``make flow-grt`` with the core size on the command
       line, in a folder of its own
   * - area-2
     - area-1 with the core's M6 straps at 10.8 um, and each west and east
       pin on its release 1.3 layer
     - as area-1
   * - area-3
     - area-1 with the pins of area-2 and the channel under the north-west
       group held to 45% density during global placement
     - ``make flow-gds views``, then ``signoff run --only power,ir`` at
       three bump alignments and ``--only clocks,slack``
   * - area-4
     - area-3's settings on a core one row step smaller, 194.400 x 129.600
       um
     - as area-1, to GDS
   * - area-5
     - area-3 with the clock tree's buffers resized above 75 ps instead of
       90 ps
     - ``make flow-gds views`` at commit 73a754d
   * - rec-14
     - area-5, signed off whole and recorded
     - ``make signoff SIGNOFF_ARGS=--record``
   * - rec-15
     - rec-14 with the scan reorder's buffer removal repeated until none
       is left, both designs signed off whole and recorded
     - ``make signoff SIGNOFF_ARGS=--record`` at commit 88bec54

area-1: the goal's outline with release 1.3's settings
------------------------------------------------------

The outline is the largest at 3:2 on the floorplan's grid whose die meets
the goal: a core of 197.424 x 131.760 um in a die of 201.744 x 136.080 um,
27,453 um2. The floorplan script counts 9,281 um2 of cells at scan size
and 5,140 um2 of macros, 55.4% of the core (48.4% before). Placement is
59% of the core, and setup after the tree is +44.5 ps, against +42.6 ps
in rec-12.

The global route is worse than release 1.2's, as the derivation expected.

.. code-block:: text

   area-1  GRT-9010 5197 gcell edges exceed the adjusted capacity by 5927 tracks
           GRT-9011 Tightest area (65.0, 71.8) (67.3, 74.1) um: 113%; 9.3% of the die is above 100%
           M4 65.5%, M6 73.1% of capacity
   rec-12  GRT-9010 3517 gcell edges exceed the adjusted capacity by 4006 tracks
           GRT-9011 Tightest area (76.4, 93.5) (78.7, 95.8) um: 111%; 5.5% of the die is above 100%
           M4 57.5%, M6 62.4% of capacity

The congestion map puts 82% of the horizontal overflow in the channel
between the tracker row and the north-west group (x from 21 to 85 um, y
from 44 to 112 um), 75% in rec-12. The density map is flat at the
placer's target there, 56% to 62% in 10.8 um bins, and the snoop entries
fill the channel, so the channel's M2 and M4 carry as many cells' wires
per micron of height as the open die does, with 76% of its height.

area-2: M6 straps at 10.8 um
----------------------------

M6 carries the pass-through and is the fullest layer (73%). With the core's
M6 straps at 10.8 um instead of 5.4 um, its capacity rose 8.6%, and the
overflow fell only to 5,381 tracks on 4,898 edges, 7.7% of the die, with
the same tightest spot. The M6 straps also carry the SRAM row's current up
from its M5 grid, so the grid keeps 5.4 um.

The same run brought in the pin rule that keeps each west and east pin on
its release 1.3 layer. Spreading each layer evenly over a zone, as release
1.3 did, gives the layers in runs (the M4 pins beside each M6 strap, for
example), and those runs need about release 1.3's height at two tracks a
pin: the top zone of the west edge failed to place at 131.76 um
(``FLW-0927``) until M6 pins could take neighbouring tracks. The pins
then equal release 1.3's in name, edge, order along the edge and layer,
and the pass-through bits still enter and leave at the same height.

area-3: the channel held to 45%
-------------------------------

A cut through the channel has 1,420 M4 and 1,779 M6 tracks, a cut beside
the group 1,870 and 1,779, and the through traffic takes about 1,737 of
them at both (the 1,152 pass-through bits and up to 585 message bits).
That leaves the cells' own wiring 1,462 tracks in the channel against
1,912 beside it, 76%, so the channel's cells are held to 76% of the
placer's target on this outline without a blockage (0.60 in area-1), 45%,
by a partial blockage during global placement. The detailed placer takes
a partial blockage for a hard one over the taps (``DPL-0033``, 579 fixed
cells under it), so the step after global placement removes it, before
scan stitching and the spares. The blockage raises the placer's target to
0.65 elsewhere.

.. code-block:: text

   area-3  GRT-9010 3181 gcell edges exceed the adjusted capacity by 3350 tracks
           GRT-9011 Tightest area (80.9, 28.5) (83.2, 30.8) um: 114%; 3.9% of the die is above 100%
           M4 65.8%, M6 75.0% of capacity; 8.5% of the overflow in the channel
           4_cts setup WNS 42.2 ps, 5_1_grt setup WNS 38.1 ps

The overflow is 16% under release 1.2's, on fewer edges and less of the
die. Of the horizontal overflow that is left, 45% lies over the tracker
row, where only M6 runs east and west, 10% in the 2.16 um margin south of
it and 10% in the channel, and the tightest spot is over way 0's payload
macro. Legalisation does not fill the channel again, so it ends at 31% of
its free area (rec-12: 55%), and about 1,000 um2 of cells, mostly snoop
entries, moved east of it. ``scripts/density_map.py`` on the final DEF
reads the bins that hold the snoop entries at 56% mean and 70% at the 90th
percentile (rec-12: 52% and 59%) and those of the ingress at 56% and 75%
(48% and 59%). Setup after the tree held, +42.2 ps against +42.6 ps in
rec-12, so the run was routed. Detailed routing ended with no violation,
910,897 um of wire against 925,230 um in rec-12. The ECO stage added 278
hold cells (148 in rec-12) and took hold from -4.8 ps to +10.1 ps on the
flow's extraction, with setup at +78.4 ps there (rec-12: +35.5 ps).

Sign-off of area-3 (``--only clocks,slack``) then passed setup at +92.9
ps and hold at +6.8 ps, but failed the port registers' clock arrival:

.. code-block:: text

   port_skew/func/SS/clk_core fail 0.065568 ns (at most 0.0625),
     u_pass_s2m.entry_stage[72]$_DFF_P_/CLK at 0.3807, mean 0.3151; 19 of 2746 port registers over

The late registers are S2M pass-through stages that the placer put in the
tracker row's channels at the south edge, which the blockage left fuller
(55% against 31% in rec-12). Their leaf hangs on
``clkbuf_7_2__f_clk_core``, a BUFx2 of the tree's seventh level with 11.1
fF of load, whose edge reads 89.6 ps once routed, and 72.9 ps of delay.
The tree repair had left it, because it judges the edges on the
placement's estimate, where this buffer read 81.6 ps against the bound of
90 ps.

area-4: one row step smaller
----------------------------

From area-3's overflow, 16% under release 1.2's, and area-1's, which grew
48% for 6.2% less height than rec-12, one 2.16 um row step less (1.6%)
should have stayed under release 1.2's. It did not.

.. code-block:: text

   area-4  GRT-9010 4251 gcell edges exceed the adjusted capacity by 4388 tracks
           GRT-9011 Tightest area (79.8, 28.5) (82.1, 30.8) um: 113%; 4.3% of the die is above 100%
           5_1_grt setup WNS 29.6 ps

Its overflow is 10% over release 1.2's, so by the flow's rule it is not
an outline to route. It was started to GDS in one command, and it had
routed before its global route was read: no violation, setup +34.8 ps and
hold +10.1 ps on the flow's extraction after the ECO, which added 326
cells. It was not signed off. The channel limits the outline, and area-3's
core is the smallest that the design routes in as cleanly as release 1.2.

area-5: the tree's edges held to 75 ps
--------------------------------------

Routed edges read up to 8 ps slower than the estimate that the tree repair
judges them by (81.6 against 89.6 ps above), and the repairs after it add
up to 3 ps (82.4 ps at the resize, 84.9 ps at the end of the tree stage,
for ``clkbuf_7_9__f_clk_core``). To keep the routed edges under 90 ps the
bound on the estimate is 79 ps, and ``flow/bih.mk`` sets it to 75 ps for
``bih`` alone (``bih64`` keeps 90 ps). The repair then resized four tree
buffers instead of one.

.. code-block:: text

   FLW-0964 clkbuf_7_0__f_clk_core: BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, at 81.4 ps
   FLW-0964 clkbuf_7_2__f_clk_core: BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, at 81.9 ps
   FLW-0964 clkbuf_7_9__f_clk_core: BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, at 118.9 ps
   FLW-0964 clkbuf_7_9__f_clk_core: BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R, at 82.4 ps
   FLW-0965 Resized 4 tree buffers with a slow edge; the slowest left is 67.1 ps

A timing session of our own on the final database, at SS with the flow's
extraction, reads the port registers' spread from the mean arrival as
sign-off does, midway between early and late. It read 67.0 ps on area-3
(sign-off 65.6 ps) and 45.4 ps on rec-12 (sign-off 40.8 ps), so it reads
1.4 to 4.6 ps high, and on area-5 it read 49.9 ps at
``u_pass_s2m.entry_stage[229]`` with no register over 62.5 ps. The global
route overflowed 3,450 tracks on 3,300 edges and 4.0% of the die, setup
after the tree was +41.0 ps, routing ended with no violation, and the ECO
added 130 hold cells. On the flow's extraction setup after the ECO is
+36.9 ps, 41 ps less than area-3's, and the worst path now ends at the
ingress hash's ``next_set`` register, where area-3's ended at a snoop
entry's ``owed`` bits (+78.4 ps). The change of four buffers placed the
logic after the tree differently, and we did not trace how each moved.
Area-5 went to sign-off as rec-14.

rec-14: sign-off of area-5
--------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 73a754d, with the
specification's documents only changed beside it, rebuilt both designs
from an empty ``build/`` on 21 December 2026 in 91 minutes, and ended in
**SIGNOFF PASS** for ``bih`` with 31 checks passed and antenna, levels and
record not applicable (no antenna rules in the kit's deck, no hardened
block, and a recording run). ``bih64`` passed with the same checks. The
own checks passed after them: scan shift through all 17 chains of 12,569
flops, four-state reset on both netlists, clock gating, the bump sources
equal to ``signoff/bih.bumps.toml``, no withdrawn shape, 1.2% SLVT, and
the LEF pin check with 3,013 pins equal to release 1.3's in name,
direction, edge, order and layer. The floorplan and scan check ran in CI
on the same commit, on the placed design.

.. code-block:: text

   setup/func/SS        +46.0 ps  u_ingress.bisnp_in[41] to u_ingress.next_set[4]
   hold/func/FF          +5.6 ps  u_tracker.dec_payload_q[79] to u_snoop.u_conflict.u_high.u_macro/wd_in[15]
   hold/func/SS          +9.3 ps  u_ingress.head[44] to u_snoop.g_entry[42].line[44]
   port_skew/func/SS    44.3 ps   u_pass_s2m.entry_stage[229], 0 of 2745 port registers over 62.5 ps
   drop/VDD             2.43%     17 mV at u_ingress.u_fifo_addr.u_macro
   drop/VSS             1.14%     7.96 mV at u_ingress.u_fifo_info.u_macro
   die_area_um2         27453     (at most 27500, and the locked 31323)
   power_mw             79.398    (at most 81.7); logic_power_mw 15.479 (at most 17.8)

The port registers' spread is 44.3 ps, 5.6 ps less than our proxy read on
the same layout, and the latest register is the one the proxy named. The
worst setup path ends where the flow's extraction put it (+36.9 ps there).

rec-15: the scan reorder's removal repeated
-------------------------------------------

After rec-14 the search for cells that serve no path, given under Cells,
found one buffer that the scan reorder had left without a load. The
reorder now repeats its removal until a pass removes nothing. That
changes both designs after the tree: ``bih``'s reorder removed 28 buffers
in place of 22, and ``bih64``'s 33 in place of 27. ``make signoff
SIGNOFF_ARGS=--record`` then rebuilt both layouts and ended in **SIGNOFF
PASS** for each, with 31 checks passed and antenna, levels and record not
applicable, and the own checks passing after them, the search for cells
that serve no path among them (none in either design). The committed
timing views of both designs were renewed from ``make views``, and the
abstracts did not change.

.. code-block:: text

   bih, rec-15
   setup/func/SS        +61.8 ps  u_ingress.host_in[39] to u_ingress.u_write_queue.hash_set_q[1]
   hold/func/FF          +5.9 ps  u_tracker.dec_payload_q[110] to u_snoop.u_conflict.u_high.u_macro/wd_in[46]
   hold/func/SS         +15.6 ps  u_ingress.head[44] to u_snoop.g_entry[36].line[44]
   port_skew/func/SS    47.8 ps   u_pass_s2m.entry_stage[209], 0 of 2745 port registers over 62.5 ps
   drop/VDD             2.43%     17 mV at u_ingress.u_fifo_addr.u_macro
   drop/VSS             1.14%     7.96 mV at u_ingress.u_fifo_info.u_macro
   die_area_um2         27453     (at most 27500, and the locked 31323)
   power_mw             79.41     (at most 81.7); logic_power_mw 15.49 (at most 17.8)
   unloaded cells       0 of 70930

The global route of ``bih`` overflowed 3,269 tracks on 3,143 edges, 3.9%
of the die, with the tightest spot over the tracker row, and detailed
routing ended with no violation and 911,947 um of wire. The flow's
extraction read setup +52.4 ps after the ECO, which added 132 hold cells,
and hold +10.1 ps at the fast corner. The port registers' spread grew from
44.3 ps to 47.8 ps, still 14.7 ps under the bound. Release 1.4 is rec-15.

Bump alignment on the new die
-----------------------------

Release 1.3's offset of the assumed array, VDD pads at (20.16, 13.8) um,
puts the nearest VSS pad 32 um from the register files on the new die, not
40 um, and at that offset sign-off of area-3 read 1.28% on ``VDD`` and
1.95% on ``VSS``. ``make bump-sweep`` then ran the router's static
analysis of area-3 at 360 shifts of 2.7 x 3 um over the array's period,
with the instance power of that sign-off run, in 11 minutes. The worst
``VDD`` point lay at shift (29.7, 21), 2.23% at ``u_fifo_addr``, and the
worst ``VSS`` point at shift (0, 48), 2.09%. A finer pass of 0.9 x 0.3 um
within 2.7 x 3 um of the first (147 shifts, 4 minutes) found 2.28% at 2.7
um further south, where a row of ``VDD`` pads is about to leave the north
edge; 0.3 um further it drops to 1.72%. Sign-off on area-3's layout with
its own power read:

.. list-table::
   :header-rows: 1

   * - ``VDD`` pads at (um)
     - Run
     - ``VDD``
     - ``VSS``
   * - 20.16, 13.8 (release 1.3)
     - ``build/bih/so-ir``
     - 1.28%
     - 1.95%
   * - 49.86, 34.8
     - ``build/bih/cand/so-a``
     - 2.37%
     - 0.99%
   * - 20.16, 7.8
     - ``build/bih/cand/so-b``
     - 1.31%
     - 2.00%
   * - 49.86, 32.1
     - ``build/bih/cand/so-c``
     - **2.43%**
     - 1.14%

The last is the worst, so ``BUMP_OFFSET.bih`` is (49.86, 32.1) and
``signoff/bih.bumps.toml`` is made from the final layout there, with 6
``VDD`` and 12 ``VSS`` pads over the die. ``VDD`` has 17.0 mV of
drop at ``u_fifo_addr``, 4 mV from the limit, the same figure as
``VSS`` at release 1.3's worst alignment, so the register files' grid is
left as it is.

The drop was judged on area-3 by this sweep's estimate and by sign-off,
and on rec-14 and rec-15 by sign-off. Areas 1, 2, 4 and 5 had no drop
figure of their own. The layout flow's own analysis after placement
(``3_place_ir_VDD.csv``, 5.31% worst on ``VDD`` for rec-15) is fed as the
flow sets it up, not from the assumed bump array, and was not used to
judge the runs.

Hold at the mesh-side inputs
----------------------------

``make flow-hold-report`` now also gives how far from its pins each input
group's hold cells and capturing registers sit. On area-3 against rec-12
at the fast corner, on the flow's extraction:

.. code-block:: text

   group     inputs  need max  need mean  slack min  cells  cells at  register at
   host_req      79      64.8       44.3       10.2     87      39.5         59.2   area-3
   host_req      79      43.8       36.9       10.2     55      52.8         72.0   rec-12
   dp_s2m       576      75.5       41.5       11.6    165      34.8        151.9   area-3
   dp_s2m       576      55.4       33.4       13.2     63      29.4        169.8   rec-12
   dp_m2s       576      50.9       44.3       10.1    751      53.1         57.6   area-3
   dp_m2s       576      50.1       39.9       10.2    625      76.9         79.4   rec-12
   host_req      79      63.3       44.0       10.6     88      40.9         59.2   rec-14
   dp_s2m       576      63.0       39.8       10.7    170      31.4        151.9   rec-14
   dp_m2s       576      50.8       43.5       10.1    641      52.2         57.6   rec-14
   host_req      79      63.9       44.2       10.4     85      40.2         59.2   rec-15
   dp_s2m       576      67.2       40.8       13.8    168      31.6        151.9   rec-15
   dp_m2s       576      50.9       43.5       10.2    639      52.2         57.6   rec-15

The need is the late capture clock less the input's arrival, which the
constraints put at the mean clock arrival, plus hold time and
uncertainty, so it grows with the spread of the port registers' clocks,
which area-3 had at 65.6 ps. The ``host_req`` registers sit 13 um closer
to their pins on the narrower die, and their hold cells about 40 um in
from the east edge, among the ingress cells. Rec-14 keeps area-3's
positions: its 88 ``host_req`` hold cells sit 40.9 um from the pins on
average and the registers 59.2 um, and with the spread at 44.3 ps the
largest need is still 63.3 ps, set by the latest ``host_in`` register's
clock. At sign-off the thinnest ``host_req_data`` hold is +12.2 ps at FF
(``host_req_data[34]`` to ``u_ingress.host_in[34]``) and +31.1 ps at SS,
against ``bih64``'s +3.5 ps at FF in rec-13, and the design's thinnest
hold, +5.6 ps, is at a conflict-table SRAM's write data. Rec-15 keeps the
same picture: 85 ``host_req`` hold cells 40.2 um from the pins, the
registers at 59.2 um, a largest need of 63.9 ps, and at sign-off +11.9
ps on ``host_req_data[19]`` at FF and +29.0 ps at SS, with the thinnest
hold +5.9 ps at the same SRAM's write data. ``bih64``'s rec-15 reads +3.7
ps at FF on ``host_req_data[77]``, still the thinnest of both designs.

Cells
-----

``make cell-breakdown`` now gives the area of each kind. On the final
layout of rec-14 the smaller die added 32 um2 of cells: 24.5 um2 of repair
buffers and 18.3 um2 of hold cells, less 8.2 um2 of logic that repair
sized down and 5.3 um2 of clock buffers. In rec-15 it adds 27.7 um2: 42.1
um2 of repair buffers, 17.0 um2 of hold cells and 2.6 um2 of port
buffers, less 28.7 um2 of logic and 5.3 um2 of clock buffers.

.. list-table::
   :header-rows: 1

   * - Kind
     - rec-12 cells
     - rec-12 um2
     - rec-14 cells
     - rec-14 um2
     - rec-15 cells
     - rec-15 um2
   * - logic
     - 44,467
     - 4,590.7
     - 44,292
     - 4,582.5
     - 44,100
     - 4,562.0
   * - scan flops
     - 12,569
     - 4,584.0
     - 12,569
     - 4,584.0
     - 12,569
     - 4,584.0
   * - setup and design repair
     - 6,609
     - 450.0
     - 7,264
     - 474.5
     - 7,375
     - 492.1
   * - hold buffers
     - 1,464
     - 117.5
     - 1,683
     - 135.8
     - 1,672
     - 134.5
   * - port buffers
     - 2,373
     - 183.7
     - 2,411
     - 186.4
     - 2,411
     - 186.3
   * - ``scan_en`` tree
     - 1,130
     - 153.2
     - 1,130
     - 153.2
     - 1,130
     - 153.2
   * - clock buffers and clock gates
     - 1,600
     - 261.2
     - 1,409
     - 255.9
     - 1,409
     - 255.9
   * - spares
     - 816
     - 103.6
     - 816
     - 103.6
     - 816
     - 103.6
   * - ties
     - 200
     - 8.7
     - 200
     - 8.7
     - 200
     - 8.7
   * - standard cells without taps
     - 71,228
     - 10,452.7
     - 71,774
     - 10,484.7
     - 71,682
     - 10,480.4
   * - taps
     - 5,244
     - 152.9
     - 4,726
     - 137.8
     - 4,726
     - 137.8

We first looked for cells that serve no path, outputs that drive no load
and no port, in the final netlists of rec-12 and area-3, by a script of the
moment that was not kept. Both hold the same kinds: 180 SRAM output bits that the
RTL leaves unread, 22 full adders in area-3 (23 in rec-12) whose inverted
carry goes unused while their sum is read, and the buffers in front of
the ``scan_out`` ports, which drive them through assignments that the
script did not follow. No hold or repair buffer drives nothing. The tie
cell that held the ``scan_out`` ports before stitching still drives
reserved output bits. The repair and hold buffers that the smaller die
added serve paths that miss without them, so that search found no cause to
remove.

That search only looked one cell deep. ``make unloaded-cells``
(``scripts/unloaded_cells.py``) now repeats the search until no cell
drops out, so that a buffer whose only load serves no path is found too,
and it runs after each whole sign-off. On rec-14's final netlist it found
one such cell, and none in ``bih64``'s:

.. code-block:: text

   cell                              count       um2
   BUFx2_ASAP7_75t_R                     1      0.07
     load_slew10923 (BUFx2_ASAP7_75t_R)
   FAIL 1 of 71022 cells serve no path (at most 0)

The buffer was put in by design repair at placement, in front of a second
one, ``load_slew10924``, that fed the scan input of
``u_tracker.e4_addr_q[18]``. The scan reorder after the tree stitched that
input to another flop and removed the buffers it left without a load, in
one pass in name order: ``load_slew10923`` still had a load when it was
looked at, and none once ``load_slew10924`` was gone. The removal now
repeats until a pass removes nothing. With that, rec-15's final netlists hold no cell
that serves no path in either design.

``bih64`` from the changed scripts
----------------------------------

``bih64`` keeps release 1.3's outline and settings, and the scripts that
release 1.4 changed for the outline keep their old path for it: the pin
placement without a reference outline, the tree bound of 90 ps, no channel
blockage. To show that its layout did not move with them, a clone at
release 1.3's commit (a59b42e) ran ``make DESIGN=bih64 synth flow-gds`` on
21 December 2026, and its results were compared with those of the rec-14
run, which rebuilt ``bih64`` from release 1.4's scripts before the scan
reorder fix:

.. code-block:: text

   file                              SHA-256 (first 16 digits), both builds
   synth/bih64.v                     ee8cf78b833ea97c
   flow/eco/results/6_final.v        553e72ec1a91c968
   flow/eco/results/6_final.def      e1bc6c43e3219ab1
   flow/eco/results/6_final.spef     759d0ad8a7e9e2ec

The synthesized and final netlists, the final DEF and the router's
extraction were equal byte for byte, and the final GDS files had the same
length and differed in 288 records, every one a library or structure
header's creation and modification date.

The scan reorder fix then moved ``bih64``'s layout after the tree (33
buffers removed in place of 27), so rec-15 signed it off again, whole, and
recorded it. Its synthesized netlist is still release 1.3's
(``ee8cf78b833ea97c``).

.. code-block:: text

   bih64            rec-13 (release 1.3)    rec-15 (release 1.4)
   setup at SS      +49.2 ps                +42.1 ps
   hold at FF       +3.5 ps                 +3.7 ps (host_req_data[77])
   port skew at SS  43.2 ps                 42.1 ps
   drop VDD, VSS    1.23%, 2.60%            1.23%, 2.60%
   power, logic     80.49 mW, 16.58 mW      80.42 mW, 16.51 mW
   cell area        12,085.6 um2            11,992.1 um2
   global route     2,545 tracks over       2,230 tracks over
   wire length      1.0209e6 um             1.0213e6 um

Before and after
----------------

Both columns are whole sign-off runs recorded in ``runs/signoff.csv``,
but for the global route, which is the flow's log, and the hold cells'
positions, which are the flow's hold report.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - rec-12 (release 1.3)
     - rec-15 (release 1.4)
   * - die
     - 216.432 x 144.720 um, 31,322 um2
     - 201.744 x 136.080 um, 27,453 um2 (-12.4%)
   * - core
     - 212.112 x 140.400 um, 29,780 um2
     - 197.424 x 131.760 um, 26,013 um2
   * - standard cells without taps (by kind under Cells)
     - 71,228 cells, 10,452.7 um2
     - 71,682 cells, 10,480.4 um2
   * - macros
     - 16, 5,140.0 um2
     - 16, 5,140.0 um2
   * - utilization (cells without taps and macros over the core)
     - 52.4%
     - 60.1%
   * - setup at SS, worst
     - +49.7 ps
     - +61.8 ps
   * - hold at FF, worst
     - +6.9 ps
     - +5.9 ps
   * - global route overflow
     - 4,006 tracks on 3,517 edges, 5.5% of the die
     - 3,269 tracks on 3,143 edges, 3.9% of the die
   * - router violations
     - 0
     - 0
   * - static drop at the worst bump alignment
     - 1.30% ``VDD``, 2.43% ``VSS``
     - 2.43% ``VDD``, 1.14% ``VSS``
   * - power on the workload at TT
     - 79.60 mW, logic 15.69 mW
     - 79.41 mW, logic 15.49 mW
   * - port-register skew at SS
     - 40.8 ps
     - 47.8 ps
   * - wire length
     - 925,359 um
     - 912,073 um
