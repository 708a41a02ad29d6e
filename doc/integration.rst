Integration notes for the back-invalidate handler
=================================================

``bih`` is delivered as one hard macro, placed once per CXL x8 port, eight
times on the chip. A derivative with 64 snoop entries, ``bih64``, can take
the place of ``bih`` at ports that need the higher BISnp rate, and the
section on it gives what differs. Its west edge faces the port's link layer, its east edge
the mesh stop and its north edge the register bus, and the south edge has
no pins. The outline is a die of 216.432 x 144.720 um with a core of
212.112 x 140.400 um, long edges north and south, as in releases 1.0 to
1.3, and the section on release 1.5 gives what changed for the chip. The
macro's ports,
message fields, registers and ordering rules are in *Interface of the
back-invalidate handler*, and its design, floorplan and budgets in the
specification, *Back-invalidate handler*.

Outline and keep-outs
---------------------

The block is a rectangle with its origin at the lower left corner of the
die, and its core sits 2.16 um inside each edge. It uses M1 to M7 over the
whole outline, so the chip may route no signal over it below M8 and must
keep its own cells and fill out of the outline. M8 and M9 carry the
block's supply straps, which are its supply pins, and the chip's grid
runs over them and lands on them. The block was signed off unrotated
(R0). A copy mirrored about the vertical axis (MY), for a port whose link
layer lies to the east, swaps the west and east pin lists, and its pins
must then be checked against the chip's tracks.

Pins
----

Signal pins stand on M4 and M6 on the west and east edges and on M5 on the
north edge. Within an edge they are grouped by bus, and bit i of each
pass-through direction enters and leaves at the same height, so the data
path can run straight across the chip. Every pin lies on one of the
block's own tracks, which start at the die's lower left corner: M4 at y =
0.012 + 0.048k um, M6 at y = 0.016 + 0.064k um and M5 at x = 0.012 +
0.048k um. Place the block so that these fall on the chip's tracks, which
for the west and east edges means an origin on a multiple of 0.192 um in
y.

.. list-table::
   :header-rows: 1
   :widths: 10 60 12 18

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``s2m_bisnp_*``, ``s2m_ndr_*``, ``s2m_drs_*``, ``m2s_req_*``,
       ``m2s_birsp_*``, ``dp_s2m_in``, ``dp_m2s_out``
     - 1,530
     - M4, M6
   * - east
     - ``host_req_*``, ``snp_req_*``, ``snp_rsp_*``, ``dp_s2m_out``,
       ``dp_m2s_in``
     - 1,359
     - M4, M6
   * - north
     - ``reg_*``, ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,
       ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 122
     - M5
   * - over the block
     - ``VDD``, ``VSS``
     - straps
     - M8, M9

Every input goes straight into a flop and every output comes straight from
one, except ``snp_req_ready``, which gates the load of the ``snp_req_valid``
flop. The timing at each pin is thus a buffer and some wire. The neighbour and
the wire to the pin may use the outside delays below, counted from the mean
clock arrival at the block's port registers, which lie within 62 ps of that
mean.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Clock
     - Outside delay, in and out
   * - ``s2m_*``, ``m2s_*``
     - ``clk_core``
     - 560 ps
   * - ``host_*``, ``snp_*``
     - ``clk_core``
     - 625 ps
   * - ``dp_*``
     - ``clk_core``
     - 500 ps
   * - ``reg_*``
     - ``clk_reg``
     - 4 ns

The minimum delays are 0 ps at both ends, counted from the same mean
arrival. An input may therefore change as early as the mean clock arrival
at the block's registers, and the block holds it long enough with its own
port buffer and, where needed, hold cells. Likewise an output of the block
changes no earlier than that mean arrival plus the block's own
clock-to-output, so a neighbour's register clocked at the mean arrival
needs no hold delay of its own beyond its hold time and the 10 ps
uncertainty. Both rest on the chip clocking its registers at the block's
mean arrival (see *Clocks and resets*). Sign-off holds the block's port
registers within 62.5 ps of that mean. Release 1.2 (rec-12) has them
within 40.8 ps at the slow corner, and release 1.0 (route-10) had 24 ps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - What the chip provides
   * - ``clk_core``
     - 800 MHz from the port's clock. The link layer and the mesh stop must
       be synchronous to it. The Liberty views give its insertion delay,
       and the chip balances the neighbours' registers against it.
   * - ``clk_reg``
     - 100 MHz, asynchronous to ``clk_core``, used only by the register
       port
   * - ``rst_core_n``
     - Active low, asynchronous at the pin, synchronized inside. The port's
       link layer must be reset by the same signal.
   * - ``rst_reg_n``
     - Active low, asynchronous at the pin, synchronized inside

The clock tree of each clock is inside the block. The chip's tree must
deliver ``clk_core`` to the block's clock pin so that the block's registers
clock at the same time as the neighbours' registers that the port budgets
assume, that is, the chip must balance its own registers at the link layer
and the mesh stop to the block's mean register arrival. The views give
the block's insertion delay from the clock pin at each corner (release
1.5's views, read by ``scripts/liberty_ports.py`` at 20 ps transitions):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (SS, 0.63 V, 100 C)
     - Typical (TT, 0.70 V, 25 C)
     - Fast (FF, 0.77 V, 0 C)
   * - ``clk_core``, earliest to latest register
     - 273.6 to 362.8 ps
     - 197.1 to 257.7 ps
     - 150.1 to 199.8 ps
   * - ``clk_reg``, earliest to latest register
     - 70.4 to 81.8 ps
     - 53.0 to 60.9 ps
     - 42.5 to 48.6 ps

Both clocks must run while their reset is asserted, and each reset pin must
stay low for at least 3 cycles of its clock (``rst_reg_n`` also for at least
3 ``clk_core`` cycles), so that every synchronizer sees it. A core reset
alone clears the handler's transaction state, the credit counters and the
registers, and a register reset alone clears only the register port's
handshake. The specification's section on clocks, resets and modes gives
the full behaviour.

Neighbours' duties
------------------

The handler works only if its neighbours keep these rules, which
*Interface*, "Neighbours' duties", states and the specification explains.

**Port link layer and device.**

- Send on a credit channel only while holding a credit, and keep at most 32
  credits outstanding on M2S Req and on M2S BIRsp.
- Reset with ``rst_core_n``, start with zero credits, and return the
  initial M2S Req and M2S BIRsp credits no sooner than 8 cycles after
  leaving reset.
- Keep at most one BISnp outstanding per line.
- Deliver a DRS completion no later than a BIConflictAck that the device
  sent after it. The handler orders a conflict by arrival, and the two
  travel on different channels.
- Hold a host read of a line whose BISnp is outstanding until the BIRsp
  for that BISnp has arrived. The handler forwards such a read at once,
  after the BISnp's BIConflict if there is one. The read's M2S Req credit
  may be kept with it. Meanwhile complete host writes, answer BIConflicts
  and return their credits without waiting for any BIRsp.
- After a core reset, deliver no S2M message that answers an M2S message
  sent before it (DRS tags, NDR completions and BIConflictAcks), and expect
  no BIRsp for a BISnp sent before it. A stale completion would retire the
  new request that holds the same tracker entry.

**Mesh stop.**

- Keep the valid/ready rule with a ready latency of one cycle. Send a read
  only after ``host_req_rd_ready`` and a write only after
  ``host_req_wr_ready``. Reads and writes may be taken in a different order
  from the one sent, though never a read ahead of an earlier write to its
  line.
- Take snoops without waiting for the handler to take a host request.
- Answer every snoop within 1,000 cycles. When a snoop finds a dirty line,
  send the line's writeback as a host write first and then the response.
  Set ``writeback`` in the response as *Interface* defines the field, also
  when the line was already evicted but its writeback has not yet been
  taken by the host port. In the cycle in which a response with
  ``writeback`` set is sent, send no write of that line other than the
  flagged writeback, because the handler takes such a write as the
  flagged one.
- Let a snoop take effect after every read fill delivered before it.
- Never send host opcode ``4'hF``.
- Expect the mesh stop not to be reset with the core. Responses to snoops
  sent before a core reset are taken and dropped for 1,024 cycles after it
  (512 in release 1.0), so the mesh stop's longest snoop delay must be under
  1,000 cycles.

**Register bus.** Use the four-phase handshake on ``clk_reg``, keep the
request, address and data stable until ``reg_ack`` rises, and start a new
access only after ``reg_ack`` has fallen. ``CTRL.reserve`` takes 1 to
15, and a write of 0 stores 1. It may be changed at any time, also while
the device holds reads with their credits.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are its M8 and M9
straps, and M8 and M9 are the chip's grid, so the chip's grid lands on the
block's M9 straps. Signals use M2 to M7 only. The static drop of 3% per rail
is the block's own, measured from its M9 pins at the typical corner (0.70
V), with 1.5 mW counted for each single-port SRAM and 1.0 mW for each
register file. The chip grid's drop above those pins adds to it and must be
budgeted at chip level.

On the bench's sustained workload at 800 MHz and the typical corner, the
rec-17 sign-off of release 1.5 gives 79.68 mW. The SRAMs and register
files count for 63.92 mW of it at their fixed figures, and of the rest
5.46 mW is in flops, 7.54 mW in logic and 2.77 mW in the clock trees.
Release 1.0 drew 83.8 mW (route-10). Leakage is 2.29 mW at the slow
corner, 2.09 mW at the typical and 2.08 mW at the fast one (``make
flow-leakage`` on rec-17's database), with no leakage for the memories,
whose views give none.

Assumed bump array
------------------

The chip's bump map is not known to the block, so its drop is signed off
with the supply fed at an assumed array of bumps over the block:

- square pads 16 um wide on a 54 um grid for each rail,
- VSS pads 29.2 um east and 27 um north of the VDD pads, so that rows of
  the two rails alternate 27 um apart,
- each pad joined to every M9 strap of its rail whose centre line lies under
  it, at up to three points 6 um apart along the strap. A pad that overhangs
  the die feeds only the points that land on the block's straps.

Where the array falls over the block is not known either, so we moved it
over its whole period and sign off at the worst place found. There the VDD
pads are centred at (20.16 + 54i, 13.8 + 54j) um and the VSS pads at
(49.36 + 54i, 40.8 + 54j) um from the die's lower left corner. The top row
of VSS pads is then centred 4 um beyond the north edge, and none of its
points reaches a strap, so the nearest VSS pad is 40 um from the BISnp
FIFO's register files, which draw 5.4 mW each against the north edge.
The block reads 1.30% (9.1 mV) on VDD and 2.44% (17.1 mV) on VSS there, at
the address FIFO's register file, so 3.9 mV of the 21 mV limit is left
(rec-17).

The chip may therefore place the block at any offset to its bumps, as long
as the bumps are at least this dense and each pad reaches the M9 straps
under it. The M9 straps run at 5.4 um, so every such pad covers two or
three straps of its rail. ``signoff/bih.bumps.toml`` holds the feed points,
written by ``make bump-sources``, and the run record *Bump alignment and
the grid at the north edge* gives the alignments we tried.

Pass-through
------------

``dp_s2m_in`` reaches ``dp_s2m_out`` and ``dp_m2s_in`` reaches
``dp_m2s_out`` after exactly 2 ``clk_core`` cycles, in all 576 bits,
every cycle. The stages have no reset, no stall and no clock gate, so they
keep running through a core reset, and the port team's format needs no
qualifier bit. Their flops are on our scan chains.

Scan
----

The block has 17 mux-D scan chains of its 12,620 flops, stitched by
placement and then ordered within each chain by clock arrival. Chains 0 to
15 are on ``clk_core``, with 784 or 785 flops each, and chain 16 is on
``clk_reg`` with 66 flops. Their ports
are ``scan_in[i]`` and ``scan_out[i]`` on the north edge. ``scan_en``
selects shift and is also the clock gates' test enable, so the chip must
hold it low in functional operation. Shift runs both clocks at 100 MHz,
so a load takes 785 cycles, 7.9 us. The ASAP7 scan flop has only an
inverted output, so the data inverts from flop to flop along a chain, and
a chain of 785 flops inverts from ``scan_in`` to ``scan_out``. In the RTL
the scan outputs are tied low, and only the delivered netlist has the
chains, whose order the flow writes to
``build/flow/reports/scan_chains.txt``.

The netlist also holds 96 spare flops (``spare_*_sdfhx1_*``), which are on
no chain and have every input tied low. ATPG should take them as unscanned
registers that hold a constant.

Spare cells and metal-only fixes
--------------------------------

The routed block holds 48 clusters of spare gates and flops, spread over
the standard-cell area in proportion to the logic. Their mix and placement
are in the specification, *Back-invalidate handler*, under *Spare cells*.
A fix found after the base layers are released is made by rewiring spares
on the routed database, so that only metal and via layers change.

A fix takes the cluster nearest to the logic it changes (the flow lists the
cluster centres in ``build/flow/reports/spare_cells.txt``). Each spare that
it uses is taken off its cluster's tie net ``spare_NN_tie_low``, its inputs
are connected to the logic, and its output drives the changed net. Inputs
that the function does not need stay on the tie net, which holds them low.
For example, an enable that lacks a qualifier is mended with a ``NAND2x1``
and an ``INVx1`` of one cluster. A constant high comes from a spare
inverter whose input stays tied, and a 2:1 mux is the ``AO22x1`` with an
``INVx1`` on the select. A spare flop takes its ``CLK`` from the nearest
leaf net of the clock tree, one more pin on that leaf. Its ``SE`` and
``SI`` can stay tied, which leaves it off the chains with its faults
untested, or join a chain by metal between two neighbouring flops of the
same leaf, as release 1.1 did.

Only the nets whose pins change are routed again, and the result is signed
off with the same limits and a ``[frozen]`` table that keeps the base
layers, so any cell that moved or changed master fails. The cells the fix
used are then no longer spares, and the record of the fix names them.

The 64-entry derivative, bih64
------------------------------

``bih64`` is ``bih`` with 64 snoop entries in place of 48, for ports whose
devices back-invalidate heavily: it sustains 800 BISnps per 1,000 cycles
where ``bih`` sustains 600. Everything that the chip sees is ``bih``'s
except the items below, and both blocks can stand on one chip, since the
netlists' top modules differ and each netlist has only its top module.

- **Slot.** The die is 225.504 x 153.360 um (34,584 um2) with a core of
  221.184 x 149.040 um, 2.16 um inside each edge, long edges north and
  south, in place of 216.432 x 144.720 um. Keep-outs, the use of M1 to M7
  over the whole outline, and the supply pins on M8 and M9 are as for
  ``bih``.
- **Pins.** The same 3,013 pins on the same edges and in the same order
  along each edge, west and east on M4 and M6 and north on M5, spread over
  the longer edges. The layer of a west or east pin may differ from its
  layer in ``bih``, and ``clk_core`` stands 3.4 um west of the north
  edge's centre. ``make DESIGN=bih64 lef-pins`` compares the abstract with
  release 1.3's ``bih64`` abstract, shape for shape.
- **Registers.** ``ID`` reads ``0xB1C1_0101`` in place of
  ``0xB1C0_0101``, and ``STATUS[23:16]`` counts up to 64 snoop entries in
  use. Snoop entry IDs are 0 to 63.
- **Timing.** The port budgets, the zero minimum delays and the rule that
  the chip balances the neighbours to the block's mean register arrival
  are ``bih``'s. Release 1.5's views give ``clk_core``'s insertion delay as
  274.2 to 365.6 ps at slow, 195.5 to 256.7 ps at typical and 149.7 to
  197.8 ps at fast (``bih``: 273.6 to 362.8, 197.1 to 257.7 and 150.1 to
  199.8 ps), so the chip balances the neighbours of a ``bih64`` port to
  about the same mean arrival as at a ``bih`` port.
- **Power and drop.** On the workload at TT the block draws 80.0 mW, of
  which 16.1 mW is logic and 63.9 mW the memories' fixed figures. The
  static drop is 1.22% on ``VDD`` and 2.57% on ``VSS`` at the worst
  alignment found of the same assumed bump array, whose pads then stand at
  (20.16 + 54i, 22.44 + 54j) um for ``VDD`` and (49.36 + 54i, 49.44 + 54j)
  um for ``VSS`` (``signoff/bih64.bumps.toml``).
- **Scan.** 17 chains of 14,332 flops in all, 16 of 891 or 892 flops and
  one of 66, behind the same ports. ATPG patterns are made from ``bih64``'s
  netlist.
- **Views.** Take ``views/bih64.lef``, ``views/bih64_slow.lib``,
  ``views/bih64_typical.lib``, ``views/bih64_fast.lib``,
  ``views/bih64_func.sdc`` and ``views/bih64_shift.sdc``, and the GDS,
  netlists and SPEF from ``make DESIGN=bih64 views``, which writes them
  into ``build/bih64/views``. The views are made as ``bih``'s are, and the
  slow view carries the derate on clock-to-output as ``bih``'s does.

Release 1.5
-----------

Release 1.5 is a new layout of both designs from revision 1.5's RTL. The
ports, messages, registers, fixed latencies, budgets, supply pins and
``ID`` values are release 1.4's. For the chip it changes these things.

- ``bih`` is back in the slot of releases 1.0 to 1.3, a die of 216.432 x
  144.720 um (31,322 um2), and its pins equal release 1.3's abstract shape
  for shape, as ``bih64``'s do (``make lef-pins``). The neighbouring-track
  M6 pins of release 1.4 are gone.
- The mesh stop's writeback duty is exact at the response's own cycle. A
  write of a line that the mesh sends in the cycle in which it sends that
  line's snoop response with ``writeback`` set is taken as the flagged
  writeback (*Interface*, "Snoop response"), so in that cycle the mesh
  sends no other write of the line, as under Neighbours' duties.
- ``CTRL.reserve`` may be written at any time, and a raise can no longer
  stop writebacks while the device holds reads with their credits.
- The handler serves its snoop entries in turn, so under a slow mesh or
  link every BISnp is answered within a bound (*Interface*, "Where
  requests meet"). A read is no longer held by writes of its line received
  after it.
- On the workload at TT ``bih`` draws 79.68 mW, of which 15.76 mW is
  logic, and ``bih64`` 80.01 mW (16.11 mW). The static drop at the worst
  alignment of the assumed bump array, 2.44% and 2.57% on ``VSS``, is
  given under Assumed bump array and under The 64-entry derivative.
- ``bih`` has 12,620 flops and ``bih64`` 14,332, 51 more each from the
  repairs of release 1.5.
- The scan chains keep their count and are stitched anew by place, so
  ATPG patterns must be made from the release 1.5 netlists.
- Take every view of both designs anew: the abstract from ``views/`` and
  the rest from ``make views``.

Release 1.4
-----------

Release 1.4 put ``bih`` into a smaller slot, a die of 201.744 x 136.080 um,
with the same function, pins in the same order and on the same layers, and
the same budgets. Release 1.5 returns to the slot of release 1.3.

Release 1.3
-----------

Release 1.3 adds ``bih64``. ``bih``'s RTL function, netlist and layout are
release 1.2's, rebuilt byte for byte from the same sources, and its pins,
outline, supply pins, budgets and ``ID`` are unchanged. Of its abstract
only the slow Liberty view changes: its clock-to-output now carries the 5%
derate, as described under Views. The LEF, the SDC and the typical and
fast views equal release 1.2's.

Release 1.2
-----------

Release 1.2 is a new layout of revision 1.2, which has revision 1.1's
function in the RTL and gates the clocks of the tracker's ``valid`` and
``open`` bits, its entry count and the snoop entries' state. For the chip
it changes the power, the scan chains and the views. The pins and their
order, the outline, the supply pins, the timing budgets of every port, the
quiet time of 1,024 cycles and ``ID`` (``0xB1C0_0101``) are those of
release 1.1. ``make lef-pins`` compares the new LEF's pins with release
1.1's abstract, name, order, layer and shape, and they are equal.

- On the workload at TT the block draws 79.6 mW (83.7 mW in
  release 1.1), of which 15.7 mW is logic (19.8 mW) and 63.9 mW the
  memories' fixed figures. The static drop is 1.30% on ``VDD`` and 2.43%
  on ``VSS`` at the same assumed bump array.
- The scan chains are stitched anew: 17 chains of 12,569 flops. ATPG
  patterns must be generated from the release 1.2 netlist.
- Take every view anew: the abstract from ``views/`` and the rest from
  ``make views``. The Liberty views change by the new clock tree and
  extraction.

Release 1.1
-----------

Release 1.1 is the first functional ECO, made in metal alone on release
1.0's routed database. For the chip it changes three things.

- The quiet time after a core reset is 1,024 cycles (512 in release 1.0),
  so the mesh stop may now take up to 1,000 cycles from a snoop to its
  response. A mesh stop that meets the old bound of 500 also meets this
  one.
- ``ID`` reads ``0xB1C0_0101``.
- Scan chain 4 has 781 flops, since the quiet counter's new bit joined it
  between bits 8 and 6. ATPG patterns must be generated again from the
  release 1.1 netlist, and its scan order is in
  ``build/eco1/flow/reports/scan_chains.txt``.

Nothing else changes at the pins. The outline, the pins, the LEF, the
supply grid and the bump sources are release 1.0's, and the LEF rebuilt
from the ECO's database equals release 1.0's. Take the abstract from
``views/eco1/`` (LEF, Liberty at each corner, SDC per mode) and the other
views from ``make eco1-views``, which writes them all into
``build/eco1/views``. The SDC views equal release 1.0's. The Liberty views
are written anew from the ECO's extraction, and their tables differ from
release 1.0's by a few picoseconds at most (see the record of the ECO).

``make eco1`` builds the ECO from a clean checkout, release 1.0's database
first, and ``make eco1-signoff`` signs it off with
``signoff/bih_eco1.toml``. The six cells it used, five of cluster 23 and
one of cluster 35, are listed in the record of the ECO, and 810 spares
remain, 95 of them flops that ATPG should still take as constant.

Views
-----

``make views`` writes every view from the signed-off database (the final
DEF, database and GDS of the layout flow) into ``build/bih/views``, and
``make DESIGN=bih64 views`` those of ``bih64`` into ``build/bih64/views``. The
abstract, that is the LEF, the Liberty views and the SDC, is also committed
under ``views/``. Sign-off compares every rebuild with the committed files,
so they always belong to the signed-off layout, and ``make views-update``
copies a new abstract there. What follows was read from the views of
route-10, release 1.0's layout. Of release 1.2's views only the pins were
compared in full (they equal release 1.1's) and the Liberty views' port
figures checked by ``make views``. Its clock latency, skew and hold
figures are those of the rec-12 sign-off in ``reports/``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Contents
   * - GDS
     - ``bih.gds``
     - the routed block. The SRAM and register file instances are empty
       cells, because the kit ships no layout for them, and the chip
       merges the memory layouts.
   * - LEF
     - ``bih.lef``
     - abstract of 216.432 x 144.720 um, class BLOCK
   * - Liberty
     - ``bih_slow.lib``, ``bih_typical.lib``, ``bih_fast.lib``
     - one cell ``bih`` per corner (SS 0.63 V 100 C, TT 0.70 V 25 C,
       FF 0.77 V 0 C), in the functional mode
   * - SDC
     - ``bih_func.sdc``, ``bih_shift.sdc``
     - the constraints of each mode as the final block resolves them, with
       the register that the port budgets count from named as their
       reference pin
   * - netlist
     - ``bih.v``, ``bih_physical.v``
     - the final netlist with the scan chains. ``bih_physical.v`` also
       holds the taps, fill and decap cells and the supply connections.
       Spare cells are logic cells and stand in both.
   * - SPEF
     - ``bih_slow.spef``, ``bih_typical.spef``, ``bih_fast.spef``
     - the router's extraction of the final block, the same at every corner

Each Liberty view is written in a session of its own with only its corner
loaded, on its own corner's SPEF, from the functional constraints without
their ``set_driving_cell`` lines and with the clocks' source latency at
zero. With several corners loaded every view would take the slow
clock-to-output, and a driving cell on the clock port would add its delay
to every arc. The Liberty views hold the functional mode only, so scan
shift is timed from the netlist with ``bih_shift.sdc``. Reserved input
bits that the block never reads and outputs that it drives constant have
no arcs. The views leave out path exceptions that have a ``-to``. Ours
all name the two clocks, and every port is registered in its own clock's
domain, so the port arcs do not depend on them.

**Parasitics.** ASAP7 gives one set of extraction rules, with a single
model, and sign-off times the slow, typical and fast corners on one
extraction. The three SPEF views are the same file, the router's
extraction of the final block, on which the flow's final report and the
ECO stage time it, named for the corner it serves. It is not sign-off's
own extraction: on route-10's 71,547 nets it holds 184.7 pF of
capacitance against sign-off's 169.7 pF, 8.8% more, with 1.6% less
resistance, so the views read the block somewhat slower than sign-off
does. The chip should add its own interconnect margin at the slow and fast
corners if its flow expects one.

**Pins.** The LEF agrees with the floorplan of the specification
(*Back-invalidate handler*, "Floorplan") and the port lists of *Interface
of the back-invalidate handler*. ``scripts/check_lef.py`` checks this on
every build: each port of the netlist is a pin on its edge and layer, M1
to M7 are blocked over the whole block, and the supply pins lie on M8 and
M9 alone. The blockages that the router writes on M8 and M9 are taken out,
so the chip's grid can run over the block and land on its straps.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Edge
     - Pins
     - Layers
   * - west
     - 1,530
     - 765 on M4, 765 on M6
   * - east
     - 1,359
     - 680 on M4, 679 on M6
   * - north
     - 122
     - M5
   * - south
     - none
     -
   * - ``VDD``
     - straps, 1.6 um wide at a 5.4 um pitch
     - 26 on M8, 39 on M9
   * - ``VSS``
     - straps, 1.6 um wide at a 5.4 um pitch
     - 26 on M8, 40 on M9

**Port timing.** The Liberty views count from the clock pin and the
budgets from the mean clock arrival at the block's registers. We take that
mean as midway between a view's earliest and latest clock tree path, which
for ``clk_core`` is 302.9 ps at slow (267.1 to 338.7 ps), 216.4 ps at
typical and 167.1 ps at fast, and refer every figure to it. An input's
figure is its setup constraint plus that insertion delay, and an output's
is its clock-to-output less it. The timing-model writer takes the 5%
on-chip variation derate of the constraints into the setup and hold
constraints and the minimum period, but never into clock-to-output, so
``make views`` scales the slow view's clock-to-output tables afterwards,
by 1.05 for the latest arc and 0.95 for the earliest
(``scripts/liberty_derate.py``). The slow view then times the block's own
paths as sign-off does at SS: over all 1,415 outputs of release 1.2's
layout the scaled arcs lie within 1.2 ps of the derated timing report,
where the writer's own arcs were 10 to 39 ps short. The typical and fast
views keep the writer's clock-to-output without the derate, so a chip that
derates the block instance must leave the slow view out of it, or count
the 5% twice there. The clock tree path arcs carry no derate in any view,
which leaves the slow view's latest insertion delay of ``clk_core`` 18 ps
under the derated figure and its earliest 14 ps over it. Our own reading
below applies the derate to the typical and fast views and not again to
the slow one.
The tables are read at 20 ps transitions and the SDC's 5 fF of outside
load, to which a timer adds the output pin's own capacitance (its wire
inside the block). ``scripts/liberty_ports.py`` prints them for all three
corners, and ``make views`` fails if a margin is negative.

.. list-table:: Setup at the slow corner (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - Period less budget
     - Worst input
     - Worst output
     - Margin after 40 ps uncertainty
     - Sign-off slack, route-10 SS
   * - ``s2m_*``, ``m2s_*``
     - 560
     - 690
     - 450.9
     - 486.6
     - 163.4
     - 180.1
   * - ``host_*``, ``snp_*``
     - 625
     - 625
     - 351.4
     - 397.3
     - 187.7
     - 206.8
   * - ``dp_*``
     - 500
     - 750
     - 506.7
     - 438.9
     - 203.3
     - 170.8
   * - ``reg_*`` (``clk_reg``)
     - 4,000
     - 6,000
     - 141.6
     - 247.1
     - 5,712.9
     - 5,717.7

.. list-table:: Hold at the fast corner (ps)
   :header-rows: 1

   * - Ports
     - Input hold constraint
     - Earliest output
     - Margin after 10 ps uncertainty
     - Sign-off slack, route-10 FF
   * - ``s2m_*``, ``m2s_*``
     - -36.7
     - 51.2
     - 26.7
     - 11.3
   * - ``host_*``, ``snp_*``
     - -27.5
     - 58.7
     - 17.5
     - 5.4
   * - ``dp_*``
     - -25.0
     - 47.4
     - 15.0
     - 5.7
   * - ``reg_*`` (``clk_reg``)
     - -30.0
     - 59.6
     - 20.0
     - 10.7

Every port group has margin at every corner. The slow view's setup margins
lie 5 to 19 ps under sign-off's slacks, but the pass-through's lies 32 ps
over them. For setup, sign-off counts inputs and outputs alike from the
reference register's late, derated clock arrival, which lies after the
mean (180.3 ps against 167.2 ps in route-10's fast setup report), and we
count from the midway of the view's clock tree paths, which at slow lies 8
ps before it. Taking the median of each group, the slow view therefore
gives the outputs on ``clk_core`` about 21 ps less margin than sign-off
and the inputs 18 to 46 ps more. The worst port of ``s2m_*``, ``m2s_*``
and of ``host_*``, ``snp_*`` is thus an output in the view and an input in
sign-off. The fast view's hold margins lie 9 to 15 ps over sign-off's
slacks, because sign-off launches an input from the reference register's
early, derated arrival and we from the mean. The views' minimum period of
``clk_core`` is 1,209.7 ps at slow, 849.5 ps at typical and 674.5 ps at
fast.

These margins hold for neighbours clocked at the block's mean register
arrival. A neighbour clocked at either end of the insertion delay's spread
(72 ps at slow, 49 ps at fast) loses up to half of it, which at fast is
more than the hold margin of the pass-through and of the mesh stop. The
chip must therefore balance the neighbours' registers to the mean arrival,
which route-10's sign-off measured at 310.9 ps (SS), 219.2 ps (TT) and
167.2 ps (FF) for ``clk_core`` and 85.0 ps, 61.7 ps and 48.0 ps for
``clk_reg``.

**Constraints.** ``bih_func.sdc`` and ``bih_shift.sdc`` hold the clocks
with their uncertainty, the port delays bit by bit against the reference
registers (``u_tracker.dec_payload_q[46]`` on ``clk_core`` and
``u_regs.rdata_out[31]`` on ``clk_reg``), the driving cells and loads, the
derates, the case analysis on ``scan_en`` and the exceptions with their
bounds. The written files carry no comments, and the reasons for the
exceptions stand in the source constraints under ``constraints/``.

What rests on estimates
-----------------------

- SRAM and register file timing comes from typical-only models (0.70 V,
  25 C) with a 10% derate on their arcs, so every slack through a macro,
  the lookup cycle above all, is an estimate. Their setup and hold times
  carry no derate, and the worst hold at an SRAM input is +9.9 ps at the
  fast corner in the flow's report of route-10.
- SRAM power is the fixed 1.5 mW and 1.0 mW per instance, not a model
  figure, and the cells' power comes from one workload run, so the IR
  figure is an estimate too.
- The GDS holds no memory layout, so DRC and LVS of the memories are the
  chip's.
- The core size follows the cell area of the final netlist. The first
  synthesis set 48 snoop entries, so the block sustains 600 BISnps per
  1,000 cycles with the bench's mesh delay of 72 cycles.
