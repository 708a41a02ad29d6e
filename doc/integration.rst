Integration notes for the back-invalidate handler
=================================================

``bih`` is delivered as one hard macro, placed once per CXL x8 port, eight
times on the chip. Its west edge faces the port's link layer, its east edge
the mesh stop and its north edge the register bus, and the south edge has
no pins. The outline is frozen: a die of 216.432 x 144.720 um with a core
of 212.112 x 140.400 um, long edges north and south. The macro's ports,
message fields, registers and ordering rules are in *Interface of the
back-invalidate handler*, and its design, floorplan and budgets in the
specification, *Back-invalidate handler*.

Pins
----

Signal pins stand on M4 and M6 on the west and east edges and on M5 on the
north edge. Within an edge they are grouped by bus, and bit i of each
pass-through direction enters and leaves at the same height, so the data
path can run straight across the chip.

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
     - 1,358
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
- Answer every snoop within 500 cycles. When a snoop finds a dirty line,
  send the line's writeback as a host write first and then the response
  with ``writeback`` set. Set it also when the line was already evicted
  but its writeback has not yet been taken by the host port.
- Let a snoop take effect after every read fill delivered before it.
- Never send host opcode ``4'hF``.
- Expect the mesh stop not to be reset with the core. Responses to snoops
  sent before a core reset are taken and dropped for 512 cycles after it.

**Register bus.** Use the four-phase handshake on ``clk_reg``, keep the
request, address and data stable until ``reg_ack`` rises, and start a new
access only after ``reg_ack`` has fallen. ``CTRL.reserve`` takes 1 to
15, and a write of 0 stores 1.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are its M8 and M9
straps, and M8 and M9 are the chip's grid, so the chip's grid lands on the
block's M9 straps. Signals use M2 to M7 only. The static drop of 3% per rail
is the block's own, measured from its M9 pins at the typical corner (0.70
V), with 1.5 mW counted for each single-port SRAM and 1.0 mW for each
register file. The chip grid's drop above those pins adds to it and must be
budgeted at chip level.

The block's drop was measured with the supply fed where we take the chip's
bumps to land: 16 um pads on a 54 um grid for each rail, VSS staggered about
half a pitch from VDD, three rows of each rail, with VDD along the south edge
and VSS along the north, and each pad over two straps of its rail. The chip
must bump the block at least this densely, or the 2.79% read at sign-off no
longer holds. The worst drop is at the BISnp FIFO's register files by the
north edge, furthest from the top rows of bumps.

Pass-through
------------

``dp_s2m_in`` reaches ``dp_s2m_out`` and ``dp_m2s_in`` reaches
``dp_m2s_out`` after exactly 2 ``clk_core`` cycles, in all 576 bits,
every cycle. The stages have no reset, no stall and no clock gate, so they
keep running through a core reset, and the port team's format needs no
qualifier bit. Their flops are on our scan chains.

Scan
----

The block has 17 mux-D scan chains, stitched by placement. Chains 0 to 15
are on ``clk_core`` and chain 16 on ``clk_reg``, with ports ``scan_in[i]``
and ``scan_out[i]``. ``scan_en`` selects shift and is also the clock gates'
test enable, so the chip must hold it low in functional operation. Shift
runs both clocks at 100 MHz. The ASAP7 scan flop has only an inverted
output, so the data inverts from flop to flop along a chain. The chain
lengths are in the specification. In the RTL the scan outputs are tied low,
and only the delivered netlist has the chains.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the routed block. The SRAM and register file instances are empty
       cells, because the kit ships no layout for them, and the chip
       merges the memory layouts.
   * - LEF
     - abstract with pins, obstructions on M1 to M7, and the M8 and M9
       supply straps
   * - Liberty
     - timing views at the slow (SS) and fast (FF) corners, each written
       with one corner loaded and without a driving cell on the clock port
   * - netlist
     - the final Verilog netlist with scan chains, for timing, equivalence
       and ATPG at chip level
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the block's constraints in ``func`` and ``shift`` mode

The Makefile builds all six from a clean checkout.

What rests on estimates
-----------------------

- SRAM and register file timing comes from typical-only models (0.70 V,
  25 C) with a 10% derate, so every slack through a macro, the lookup cycle
  above all, is an estimate.
- SRAM power is the fixed 1.5 mW and 1.0 mW per instance, not a model
  figure, and the cells' power comes from one workload run, so the IR
  figure is an estimate too.
- The GDS holds no memory layout, so DRC and LVS of the memories are the
  chip's.
- The core size follows the cell area of the final netlist. The first
  synthesis set 48 snoop entries, so the block sustains 600 BISnps per
  1,000 cycles with the bench's mesh delay of 72 cycles.
