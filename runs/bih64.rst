The 64-entry derivative, bih64
==============================

``bih64`` is ``bih`` with 64 snoop entries, on an outline of its own. Its
top module sets ``SNOOP_ENTRIES`` to 64, and the scripts, constraints and
settings are those of ``bih``, picked by ``make DESIGN=bih64``. This record
gives its first synthesis, the outline that came from it, the three
layouts and what we read in each before the next, and the bump alignment
at which sign-off judges its drop. The layout flow takes about four
minutes from the netlist to GDS on 8 threads, so each run below went to a
routed, repaired database, and each was read at placement and global route
first, as for ``bih``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Netlist and change
     - Source
   * - bih64-1
     - first synthesis, outline frozen from it
     - commit abf29e0, ``make DESIGN=bih64 synth flow-final``, then
       ``signoff run --only logic,timing,layout,decks``
   * - bih64-2
     - netlist with ``bih64``'s own ``ID`` (R45)
     - working tree, ``make DESIGN=bih64 synth flow-final``
   * - bih64-3
     - bih64-2 with the north pins in ``bih``'s order
     - working tree, ``make DESIGN=bih64 flow-final views``, then
       ``signoff run --only power,ir`` at two bump alignments

First synthesis and outline
---------------------------

Synthesis gives 66,855 cells with the 16 macros, 14,281 flops and 222
clock gates, and 14,599 um2 of cell area (``bih``: 58,212, 12,569, 190 and
13,346 um2). The added entries cost 540 cells and 107 flops each. The
worst path before any repair, with ideal clocks and wires by fan-out, is
-209 ps, from the tracker's host-queue pick to the ingress FIFO count
(``bih``: -222 ps on a path of the same kind), which placement repair
closes in ``bih`` too.

The floorplan script counts 10,660 um2 of cells with every flop at its
scan size and 5,140 um2 of macros, and at 48% and 3:2 it gives a core of
221.184 x 149.040 um in a die of 225.504 x 153.360 um. That outline is
frozen in ``flow/bih64.mk``, and the floorplan check holds every later
run to it.

bih64-1: the first layout
-------------------------

**Placement.** With ideal clocks the worst setup path is +19.6 ps, from
the ingress hash into ``next_set`` (``bih``: +38.0 ps at the same stage),
and hold misses by 10.6 ps before any hold repair. The trial global
route finds 1,567 congested gcells (``bih``: 1,729), none worse than 3
tracks.

**Clock tree.** The tree spans 323 to 351 ps of latency with 28 ps of
skew at the registers. After the repair in the tree stage, setup is +53.3
ps and hold +5.0 ps.

**Global route.** Setup is +31.8 ps. The worst paths moved to the
snoop engine's 64-wide ready pick (``ready_index``, +31.8 to +41.6 ps, and
the entries' ``snoop_ready``, +38.6 ps), where ``bih``'s worst at this
stage was +16.8 ps on the ``owed`` paths. The route ends 4,311 tracks over
its adjusted capacity, all with free tracks left (``bih``: 4,006). We read
the congestion map in 20 um bins: the overflow lies in one column at x =
60 to 80 um from y = 40 to 120 um, horizontal, where the BISnp FIFO and
the conflict table stand at the north edge and the tracker's way 0 and 1
pairs at the south, so that M1 to M4 are open only in the channel between
them. The nets there are the through bus's west pins (``dp_m2s_out`` and
``dp_s2m_in``), the snoop entries' logic and the gated clock nets. The
snoop entries sit west of x = 140 um in both designs, and in ``bih64``
they fill that column as well. M6 carries the rise (1,566 tracks against
930), M4 is level with ``bih`` (2,025), and no layer is short of tracks.

**Detailed route and ECO.** The router ends with no violation. The flow's
extracted timing reads setup +41.7 ps and hold -9.4 ps at FF, and the ECO
stage adds 128 hold buffers and brings hold to +10.1 ps.

**Sign-off** (``--only logic,timing,layout,decks``, out
``build/bih64/so/run1``, DRC and LVS in a run of their own once the GDS
was written):

.. list-table::
   :header-rows: 1

   * - Figure
     - bih64-1
     - Limit
   * - Setup, SS, func
     - +71.2 ps (``dec_id_q`` to ``out_data``)
     - 0
   * - Hold, FF
     - +7.0 ps (``snp_rsp_data[8]`` into ``response_state``)
     - 0
   * - Port-register skew, ``clk_core``
     - 43.2 ps SS, 32.4 ps TT, 26.0 ps FF
     - 62.5 ps
   * - Drop at offset (20.16, 22.44)
     - 1.23% ``VDD``, 2.58% ``VSS``
     - 3%
   * - Power, workload at TT
     - 80.11 mW
     -
   * - Equivalence, RTL check, crossings, structure, DRC, LVS
     - pass
     -

Every check of those groups passed, so the derivative needed no change for
timing, skew or routing. The review of the plan (R42 to R46) came in while
this run was signed off, and two of its findings changed the design.

bih64-2: its own ``ID``
-----------------------

R45 found that software could not tell ``bih64`` from ``bih``. ``ID`` is
now a parameter of ``bih`` with ``bih``'s value as its default, and
``bih64`` sets ``0xB1C1_0101``. ``bih``'s netlist stays the same byte for
byte. ``bih64``'s comes out with 66,852 cells and a worst path of -175 ps
before repair, since synthesis starts from different constants. The
layout moved with it: setup +46.5 ps after the tree and +16.8 ps at global
route, 3,536 tracks over the adjusted capacity (M6 878), no router
violation, and 139 hold buffers in the ECO for +10.1 ps of hold.

The pin comparison (``make DESIGN=bih64 lef-pins``) then failed on the
north edge: ``clk_core`` stood three places further east in the order,
between ``reg_wdata[0]`` and ``reg_wdata[1]``, where ``bih`` has it
between ``reg_addr[13]`` and ``reg_addr[14]``. The pin script gave
``clk_core`` the slot nearest the die's centre, and the wider die moved
the centre by three slots past the north-west macros. The layers of the
west and east pins also differ from ``bih``'s, since each zone splits its
pins between M4 and M6 by the tracks that fall in it, which the
comparison now allows as long as each edge keeps its layers.

bih64-3: ``bih``'s pin order
----------------------------

The pin script now places ``clk_core`` after ``reg_addr[13]`` in the north
order on every outline, which is where the centre rule put it in ``bih``.
``bih`` rebuilt with the new script gives release 1.2's final DEF byte for
byte, and ``bih64``'s pins keep ``bih``'s names, edges and order
(``make DESIGN=bih64 lef-pins``), and the comparison fails on two swapped
pins (``make DESIGN=bih64 lef-pins-fails``). ``clk_core`` enters 3.4 um
west of the die's centre, where it stands at the centre in ``bih``.

.. list-table::
   :header-rows: 1

   * - Stage
     - bih64-1
     - bih64-2
     - bih64-3
     - ``bih`` (rec-12)
   * - Setup after the tree (ps)
     - +53.3
     - +46.5
     - +48.6
     - +42.6
   * - Setup at global route (ps)
     - +31.8
     - +16.8
     - +29.4
     - +16.8
   * - Overflow over adjusted capacity (tracks)
     - 4,311
     - 3,536
     - 2,545
     - 4,006
   * - of it on M6
     - 1,566
     - 878
     - 635
     - 930
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Hold buffers added by the ECO
     - 128
     - 139
     - 120
     - not read
   * - Setup after the ECO, flow's extraction (ps)
     - +41.7
     - +33.3
     - +39.3
     - +35.5
   * - Hold after the ECO, FF (ps)
     - +10.1
     - +10.1
     - +10.1
     - +10.1

The spread between the three runs, 15 ps of setup at global route and
1,800 tracks of overflow, comes from small changes of the netlist and the
pins alone, so it is the placer's noise on this design and not the effect
of a setting. bih64-3 has 82,558 placed cells without taps and SRAMs,
1,790 of them hold buffers and 9,421 setup and design repair buffers
(``make DESIGN=bih64 cell-breakdown``).

Bump alignment
--------------

The assumed array is ``bih``'s: 16 um pads on a 54 um grid per rail, the
``VSS`` pads 29.2 um east and 27 um north of the ``VDD`` pads. Its offset
on the new die was first ``bih``'s moved north by the 8.64 um of added
height, (20.16, 22.44) um, which R42 argued repeats ``bih``'s worst case at
the north edge.

``make DESIGN=bih64 bump-sweep`` ran the router's static analysis of
bih64-2's final database at 360 shifts of 2.7 x 3 um over the array's
period, with the instance power of bih64-1's power check, in 16 minutes.
The worst ``VSS`` point lies at shift (0, 0), 2.19%, at the BISnp FIFO's
``u_fifo_addr``, and the worst ``VDD`` point at shift (29.7, 27), 2.31%, at
the same register file. A second pass in steps of 0.9 x 0.3 um within 2.7
x 3 um of shift (0, 0), on bih64-3's layout with bih64-3's power (147
shifts, 6 minutes), found nothing worse than shift (0, 0) itself, 2.26%. Sign-off then read, on bih64-3's layout
with its own power (80.49 mW):

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - Run
     - ``VDD``
     - ``VSS``
   * - 20.16, 22.44
     - ``build/bih64/cand/so-a``
     - 1.23%
     - **2.60%**
   * - 49.86, 49.44
     - ``build/bih64/cand/so-b``
     - 2.06%
     - 1.23%

The worst is the first, so ``BUMP_OFFSET.bih64`` stays at (20.16, 22.44)
and ``signoff/bih64.bumps.toml`` is made from the final layout there. Both
rails stay under 3%, 2.60% against 2.43% for ``bih``, with 2.8 mV of
margin on ``VSS``, so the north-west grid was left as it is (R43).

Rec-13
------

``make signoff SIGNOFF_ARGS=--record`` at commit bc6a033 rebuilt bih64-3
(the flow is deterministic at 8 threads, and the committed abstract
equalled the rebuilt one) and signed it off whole, with the bench that
the release carries:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 348 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bih64: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Rec-13
     - ``bih`` (rec-12)
   * - Setup, SS
     - +49.2 ps
     - +49.7 ps
   * - Hold, FF
     - +3.5 ps
     - +6.9 ps
   * - Power, workload at TT
     - 80.49 mW, 16.58 mW of it logic
     - 79.60 mW, 15.69 mW
   * - Drop
     - 1.23% ``VDD``, 2.60% ``VSS``
     - 1.30%, 2.43%
   * - Synthesized cells, cell area
     - 66,836, 12,086 um2
     - 58,196, 10,453 um2
   * - Bench
     - 64 entries, 800 BISnps and 1,000 messages per 1,000 cycles, lookup
       5 cycles
     - 48, 600, 1,000, 5
   * - Mutants
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20

The own checks failed once on the scan chains. Make had taken the newest
netlist of the build, which was the placed one that an earlier early run
had written after the routed one, and whose chains the tree stage has
since reordered. The own checks now take the final netlist by name. On it
the chain tracer found two flops of the ``snoop_req`` output register
clocked by nothing, because the tree builder had driven their gated
branch through two clock inverters (``INVx2`` and ``CKINVDCx5p33``), a
cell the tracer did not follow. With clock inverters counted as
inverters, the scan shift passes through all 17 chains of 14,281 flops
and ``bih``'s 12,569 pass as before.

``bih64`` draws 0.89 mW more logic power than ``bih`` on its workload,
of which 1.33 mW more in repair buffers (3.73 mW against 2.41 mW), 0.20
mW more in the snoop engine and 0.80 mW less in port buffers
(``make DESIGN=bih64 power-breakdown`` on the release run):

.. list-table:: Logic power by unit on the workload at TT (mW)
   :header-rows: 1

   * - Unit
     - ``bih64``
     - ``bih``
   * - repair buffers
     - 3.73
     - 2.41
   * - clock tree
     - 2.71
     - 2.80
   * - port buffers
     - 2.31
     - 3.11
   * - pass-through stages
     - 4.16
     - 3.97
   * - ``u_snoop``
     - 0.95
     - 0.75
   * - ``u_ingress``
     - 0.90
     - 0.94
   * - ``u_tracker``
     - 0.68
     - 0.75
   * - hold buffers
     - 0.34
     - 0.34
   * - other
     - 0.80
     - 0.62
   * - logic in all
     - 16.58
     - 15.69

Not run or not checked
----------------------

- The estimate sweeps in steps, so a slightly worse alignment between
  its steps is possible, as for ``bih``.
- Bih64-1 to bih64-3 were not signed off whole. Bih64-1 passed every check
  of the logic, timing, layout and decks groups, and rec-13 is bih64-3
  signed off whole.
- The congestion column at x = 60 to 80 um was read but not changed,
  because the router finished clean in every run and setup held.
- The repair buffers draw 1.3 mW more than in ``bih``. Where the repair
  put them was not read, and no power recovery was tried, since
  ``bih64`` has no power goal.
