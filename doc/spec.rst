Back-invalidate handler
=======================

``bih`` is the back-invalidate handler of one CXL x8 port of the home agent,
and the chip has one per port, eight in all. It sits between the port's link
layer on the west edge and the mesh stop on the east edge, checks each
back-invalidate snoop from the device against the host requests that the
port has in flight, and carries the port's 576-bit data path through in both
directions. It runs on ``clk_core`` at 800 MHz, the rate at which a x8 link
at 64 GT/s delivers about one 64-byte line after flit overhead.

Ports, message fields, registers, credits, errors and the outcome of each
case where two requests meet are given in *Interface of the back-invalidate
handler*. That document is binding for the RTL and the testbench, and this
one does not repeat it. Its sections are cited by name, as in *Interface*,
"Where requests meet".

This is revision 1.5 of the specification. It keeps the function of
revision 1.2, which gates the clocks of the tracker's ``valid`` and ``open``
bits, its entry count and the snoop entries' state, and ``bih64`` of
revision 1.3, a derivative with 64 snoop entries on an outline of its own,
described under The 64-entry derivative. Revision 1.5 sets four rules: a
response with ``writeback`` set holds the BIRsp for every write of its
line held at the response and for the flagged writeback, writes keep the
credit that reads left them whenever ``CTRL.reserve`` is written, a read
waits only for the writes of its line received before it, and snoop
entries take turns by index. ``bih`` keeps the outline that the starting
utilization of 48% gave. The releases built from each revision are listed
under Releases.

Normal operation
----------------

**Host requests.** The mesh stop sends all host reads and writes to device
memory through the handler. The handler gives each one a tracker entry in
the set that its line address hashes to, and forwards it on M2S Req with
that entry as its tag. The entry stays valid until the device completes the
request, with a DRS tag for a read and an NDR completion for a write. The
tracker has 1,024 entries, 256 sets of 4 ways.

**BISnps.** The device sends a back-invalidate snoop (S2M BISnp) when it
wants a line back from the host caches. The handler looks the line up in the
tracker. When no host request to the line is in flight, the lookup misses,
and the handler snoops the host caches through the mesh stop and answers the
device with M2S BIRsp when the snoop response arrives.

**Conflicts.** When a host request to the line is in flight, the lookup hits,
and the device and the host have crossed. The handler sends one BIConflict
on M2S Req and waits for the BIConflictAck on NDR. For each colliding
request, the first to arrive of its completion and the ack decides the
order. A completion first means that the device served the host request
before the snoop. The snoop is then ordered after it and also reaches that
requester. An ack first means that the snoop goes ahead of the request.
Once the ack is in, the snoop is issued and answered as for a miss.

As an example, a core reads line X, which takes set 0x12, way 1, and leaves
on M2S Req with tag 0x049. Before the data returns, the device sends
BISnpInv for X. The lookup hits way 1, and the BIConflict goes out tagged
with the BISnp's snoop entry, say 5. The DRS tag 0x049 arrives three cycles
before the ack. The way is ordered completion first, and the snoop
carries ``after`` = 1, ``after_count`` = 1 and the reader's requester ID. If
the ack had come first, the snoop would carry ``after`` = 0.

**Host requests to an open line.** A BISnp is open from the moment it leaves
the FIFO until its BIRsp is sent. The handler holds neither reads nor
writes to an open line, because a held request would stop its host queue
ahead of a writeback that the BIRsp may wait for. A host read to an open
line is forwarded as usual, behind the BISnp's BIConflict (if it collided)
in M2S Req order. The device knows that its BISnp to the line is
outstanding and holds the read until it has the BIRsp, so the read cannot
fetch the line that the device is taking back. A host write to an open line
is a writeback that the snoop may depend on. It is forwarded as usual and
attached to the BISnp, whose BIRsp then waits for the write's NDR
completion. A mesh that finds the line dirty sends its writeback first and
then a response, with ``writeback`` set when the port has not taken that
writeback before the response. The BIRsp waits for the writes of the line
that the handler holds at the response and, with the flag, for the
flagged writeback, each attached and completed (*Interface*, "Normal
operation"). This covers a writeback still waiting in ingress for a way
or a credit, and a line with two writes in flight, as when a cache writes
it back, keeps it and dirties it again before the snoop. A host write
that the BISnp collides with, and that has not completed by the decision,
is attached in the same way, whichever of ack and completion comes first.
The device thus sees the data before the BIRsp.

**Reads and writes apart.** Host reads and host writes wait in two queues,
and each kind has its own ready on the host port. A read that waits for a
way or a credit therefore never stops a write. A write whose set is full
takes the tracker's write spare entry, and one M2S Req credit above the
BIConflict reserve is kept for writes. Writes take a raised reserve only
once the credits would admit a read under it, so a change of the reserve
never takes that credit away. A writeback thus always gets in,
even when the device holds every read of a line, with its credit, until
the BIRsp that waits for that writeback.

**Rate.** Host requests and BISnps share one pipeline, which takes one new
message per cycle. The sustained BISnp rate is set by the snoop entries,
each of which is held for one host snoop round trip, as derived under
Budgets.

Units and pipeline
------------------

The block is one flat level, top module ``bih``, hardened as one macro.
Since it has no partitions, flat timing across a hierarchy does not apply.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Contents
   * - ingress
     - ``bih_ingress``
     - host request input register, a read queue and a write queue (each a
       three-entry skid, hash stage and head), BISnp input register, FIFO
       and head, BISnp credit return, arbiter, write attach, hold of a
       second BISnp to an open line
   * - tracker
     - ``bih_tracker``
     - tag and payload arrays, 1,024-bit ``valid`` and ``open`` vectors,
       write spare entry, free-way searches of both heads, lookup compare,
       updates from allocation, completion, collision and resolution
   * - snoop engine
     - ``bih_snoop``
     - ``SNOOP_ENTRIES`` entries in flops with their state, line address and
       tracker matches, ack and completion ordering, snoop issue, responses,
       BIRsp build
   * - conflict table
     - ``bih_conflict``
     - one 128-bit row per snoop entry holding the four ways' payloads, read
       when a snoop is built
   * - egress
     - ``bih_egress``
     - M2S Req queue in pipeline order with its credit counter and reserve,
       NDR and DRS input registers and credit returns, completion and ack
       broadcast
   * - register port
     - ``bih_regs``
     - ``clk_reg`` request/acknowledge port, handshake synchronizers,
       registers in ``clk_core``
   * - pass-through
     - ``bih_passthru``
     - two register stages, one instance per direction
   * - wrappers
     - ``bih_sram_256x32``, ``bih_sram_128x64``, ``bih_regfile_32x46``,
       ``bih_clock_gate``, ``bih_sync``, ``bih_reset_sync``
     - the only modules that name kit cells and macros

Flops are reset synchronously or not at all, because no ASAP7 scan flop has
an asynchronous reset. Only control state (valid bits, states, counters,
pointers) is reset.

Addresses and the tracker
~~~~~~~~~~~~~~~~~~~~~~~~~

Lines are named by their 46-bit line address. The set index is the whole
address reduced modulo a degree-8 irreducible polynomial over GF(2) (given
in *Interface*, "Normal operation"). The plan's XOR fold of the four low
bytes put a stride of 257 lines, a 16 KB row padded by one line, into one
set: from line 0 the n-th request has the same low two bytes n and n, and
256 requests landed in set 0. The reduction is linear over GF(2), so 256
lines that differ only in their low byte take all 256 sets, as do lines a
power of two apart and the first 256 lines of that 257-line stride. Integer
steps carry between address bits, which breaks the linearity, so a long
257-line stream spreads about as unevenly as random lines do. Its rate is
therefore a figure without a goal, like the random one (see Throughput and
snoop rate). No index of a 256-set array spreads every stride: a linear one
loses to carries, and an integer weighting of the bytes cannot spread both
a 256-line and a 257-line stride. Each set bit is an XOR
of about 22 address bits, computed in the hash stage for host requests and
as a BISnp enters the FIFO head register. The stored tag is the upper 38
bits, which with the index gives back the address. A way holds the tag and
8 state bits, 46 bits, and its payload (requester ID, opcode, command tag)
in 32 bits.

Each entry has two bits in flops. ``valid`` is set at allocation and cleared
at completion. ``open`` is set when a BISnp collides with the entry and
cleared when that conflict is resolved by the ack. A way is free only when
both are clear. An entry that completes while its conflict is open is thus
not reused before the ack.

The write spare entry, entry ``0x400``, sits in flops beside the arrays:
``valid``, ``open``, the 46-bit line address and the requester ID. A write
takes it when its set has no free way. A BISnp's lookup compares its line
with the spare's in the same cycle as the four tags, and a hit on it counts
as a fifth way (way 4). Its ``open`` bit is cleared when the colliding
BISnp's snoop is issued rather than at the ack, because the snoop may still
need its requester ID, which is kept only in its flops. Holding it until the
BIRsp deadlocked in the pipeline model (R29): a write in the spare that
completed between the lookup's read and its decision is not attached, yet
its ``open`` bit kept out a second writeback that the BIRsp then waited for.
The issue waits for nothing on the host port, as long as the mesh takes
snoops while a host write waits.

The pipeline
~~~~~~~~~~~~

Both kinds of message use the single-port tag and payload arrays once. A
host request writes its way, which it found in the flop vectors without a
read, and a BISnp reads all four ways of its set. Completions touch only the
flop vectors. A BISnp's edges count on ``clk_core`` from E0, the edge that
samples it, and a host request's from H0.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - BISnp
     - Host request
   * - input register
     - E0
     - H0
   * - written into the FIFO (BISnp), hashed (host)
     - E1
     - H1
   * - FIFO head, snoop entry reserved (BISnp), read or write head (host)
     - E2
     - H2
   * - stage A: arbitration, record to the snoop engine or way and credit
       reserved
     - E3
     - H3
   * - arrays read (BISnp) or written (host), ``valid`` and ``open`` of the
       set registered
     - E4
     - A + 1
   * - stage D: decision registered, M2S Req queue entered
     - E5
     - A + 2
   * - snoop, BIConflict or M2S Req driven
     - from E6
     - from A + 3

A host request's latency is not a target. What matters is that it passes
the same stages as a BISnp from stage A on and joins the M2S Req queue at
stage D. M2S Req then carries host requests and BIConflicts in pipeline
order. The lookup is the five edges from E0 to E5. When both sources wait,
the arbiter alternates, and a contended BISnp can lose one cycle.

The cycle from E4 to E5 holds the SRAM access, the wire to the compare, the
two half-tag compares of each way, the way select and the hit. Its budget
is under Budgets.

Hazards
~~~~~~~

The pipeline reads tracker state at E4 and acts on it at E5 and later. Any
update made between a check and its use must reach the message.

- Resources are reserved when a message is admitted, not checked then and
  taken later. A BISnp takes its snoop entry, and with it its conflict table
  row, when it leaves the FIFO. A host request takes its way (or the
  spare) and its M2S Req credit as it enters stage A. The set-full check
  counts the ways reserved ahead of it. The credit check admits a read
  only while the credits in hand exceed the reserve plus one plus all that
  is promised, and a write only while they exceed the write reserve (see
  Host request rules) plus all that is promised: host requests from stage A
  on, queued BIConflicts, and each BISnp between its FIFO read and its
  decision, which may still need one (at the FIFO head, in stage A, at E4,
  and a BIConflict at E5). All of these terms are flops, so the check adds
  no logic behind the arbiter's grant. A message of either kind is sent
  only with a credit in hand.
- A completion of a way between a BISnp's read and its decision reaches the
  decision, and the hit on that way counts as completion first.
- The free-way search treats as taken all ways that a BISnp between its
  read and its decision may hit, which are the ways valid or open in that
  BISnp's E4 snapshot. A way freed by a completion in that window is
  therefore not handed out before the hit sets its ``open`` bit.
- The same-line check of a host write compares against all recorded
  snoop entries, which covers BISnps from stage A on, and decides whether
  the write is attached. Reads are not checked against snoop entries.
- A read at the read head is compared with the writes in the write queue
  and waits while one of them that was received before it is to its line,
  so no read passes an earlier write to its line. Each queued write counts
  the reads received ahead of it that are still queued, and only a write
  with no read left ahead of it holds the read at the head. A later write
  never holds the read, so however many writes of its line follow, the
  read waits only for those received before it.
- A BISnp at the FIFO head whose line is already open waits there, with the
  BISnps behind it, until the first one's BIRsp has gone. The device must
  not send such a BISnp, but one ``open`` bit per entry could not carry two
  conflicts.

Conflicts and order
~~~~~~~~~~~~~~~~~~~

A BISnp that hits one or more ways opens one conflict and sends one
BIConflict, tagged with its snoop entry index. The hit-way mask and the
order state stay in the entry's flops. The conflict table row of the same
index gets the four ways' payloads (4 x 32 bits) from the E4 read, written
once after the decision. The row is read once, when a snoop with
completion-first ways is built, for the requester ID of the lowest such way
and their count. When the spare entry is the only completion-first one,
its requester ID comes from its flops and the row is not needed.

At the decision, each colliding way that holds a write (bit 3 of the
opcode in its state byte) and has not completed is attached to the snoop
entry, and so is a colliding spare. An attached write's bit clears on its
NDR completion, and the BIRsp waits until none is left. In the ack-first
order the device has not stored the write's data at the BIRsp otherwise,
and the host caches no longer hold it. A write takes the table's port first and a pending read
waits for a free cycle. E5 thus never stalls.

The order is decided where the messages arrive. Each BIConflictAck, DRS tag
and NDR completion is matched against all snoop entries in the cycle after
its input register. NDR is one ordered channel, and its arrival order
stands. A DRS completion and an ack in the same cycle count as completion
first, which is the safe choice because the snoop then also covers the
requester. Since the order is taken from arrival, and DRS and NDR are
separate channels, the port side must keep a DRS completion ahead of a
later ack (see Neighbours below). When the ack has arrived, the snoop
engine clears the ``open`` bits of the hit ways and issues the snoop.

Snoop engine
~~~~~~~~~~~~

Each entry holds the line address, BITag, BI-ID, opcode, set, hit-way mask,
completion-first mask, attached-write mask (each of five bits, the spare
being the fifth) and response state, about 125 flops. The response state
is the BIRsp opcode and a 3-bit owed count. The count is loaded at the
response with the writes of the line in the write skid, hash stage and head
(five at most), plus one for a set ``writeback`` flag or a write of the
line in the host input register, which the port took at the response's own
edge. Each write attached after that takes one off. The BIRsp waits until
the count is zero and every attached write has completed. The entries are
in flops because a host write or a BISnp at the FIFO head is compared with
all open lines, and a completion or ack with all open entries, in one
cycle. ``SNOOP_ENTRIES`` may be 48 to
96, and the first synthesis set it to 48. The snoop ID is 7 bits for any
value, and the conflict table's 128 rows cover the largest. A write that
enters stage A at the edge at which its snoop entry sends the BIRsp is not
attached, and the freed entry starts clean.

Where entries compete, they take turns by index, so that none waits without
bound however slowly the mesh takes snoops or the link returns BIRsp
credits. A BISnp leaving the FIFO reserves the first free entry above the
one reserved last, the conflict table reads the row of the first waiting
entry above the one read last, and a BIRsp goes to the first entry ready to
answer above the one answered last. Each turn wraps around from the highest
entry to entry 0, and after a core reset every turn starts at entry 0. The
snoop port keeps its next entry in a register, so that the output mux gets
its select early. That entry is chosen in the cycle in which the previous
snoop is issued, as the first entry then ready above it, and it keeps its
turn until its own snoop is issued. While no entry is chosen, the lowest
ready entry is chosen, and a miss is issued in its decision cycle, so an
uncontended snoop still leaves from E6. Otherwise the miss turns ready and
waits for its turn.

Once an entry is ready to snoop, at most ``SNOOP_ENTRIES`` snoops of other
entries are issued before its own. These are the entry chosen at that
moment, or a miss issued in that cycle, and at most one snoop of each other
entry as the turn comes round. Once an entry waits for its table row, the
row in hand and at most ``SNOOP_ENTRIES`` - 1 other rows are read before
its own, and once it is ready to answer, at most ``SNOOP_ENTRIES`` - 1
other BIRsps are sent before its own. With the mesh taking a snoop every
second cycle, for example, a ready entry of ``bih`` waits for at most 48
other snoops, or about 100 cycles.

Host request rules
~~~~~~~~~~~~~~~~~~

Host reads and writes to an open line are forwarded, as described under
Normal operation. A read waits at the read head while its set has no free
way, while M2S Req has no more than the reserve plus one credit
(``CTRL.reserve``, 2 after reset), and while a write to its line received
before it waits in the write queue. A write waits at the write head while
its set has no free way and the spare is taken, and while M2S Req has no
credit above the write reserve. BIConflicts need only a credit in hand. A
device that withholds credits from host reads therefore cannot stall a
conflict handshake or a writeback.

The queues keep a writeback moving when the device holds reads. Take
BISnpInv(X) open, X dirty in a host cache, and four reads of X forwarded
and held by the device with their credits until the BIRsp. Set(X) is full
and credits may sit at the reserve. With one in-order queue, the next read
to set(X) waited at the port and the writeback of X behind it never
entered, so the BIRsp that the device waited for could not be sent. Now
the writeback passes the waiting read, takes the spare, spends the credit
kept for writes and completes. Every write that takes the spare or that
credit completes without waiting for a BIRsp, so both come back.

The reserve is at least 1, and a write of 0 stores 1. With no reserve, two
reads of X forwarded ahead of BISnpInv(X) could take the last two credits,
and a device that held them with their credits until the BIRsp would leave
the BIConflict without one (R22).

Software may write ``CTRL.reserve`` at any time, so writes are checked
against a write reserve of their own. It is the lowest value that the
reserve has held since the last cycle in which the credit check would have
admitted a read, and it is kept in a register beside the credit counter. A
lowered reserve reaches writes in the next cycle. A raised one reaches them
only once the credits would admit a read under it, while reads take it at
once. Every read enters in a cycle whose credits exceed the reserve plus
one plus all that is promised, and the write reserve is never above the
reserve of that cycle until the next such cycle. Once the device has
returned every credit but those of the reads it holds, and no BISnp is in
flight, the credits in hand therefore exceed the write reserve. Take the
reserve at 1, seven open lines with four reads each held by the device with
their credits, 4 credits left, and the reserve then raised to 15. Reads now
wait for 17 credits, but the writebacks still see a reserve of 1, take the
spare one after another and complete, and each BIRsp frees its line's
reads.

Neighbours
~~~~~~~~~~

The design relies on the neighbours' duties in *Interface*, "Neighbours'
duties". Most of them came from the protocol models and the design review,
for these reasons.

- The device holds a host read of a line whose BISnp is outstanding until
  it has the BIRsp. The handler forwards such a read, and a fill served
  earlier could reach a host cache after the snoop had passed it, which
  leaves the line with two owners. It may keep the read's credit until
  then. Meanwhile the device completes writes, answers BIConflicts and
  returns their credits, because a BIRsp may wait for a write and a
  BIConflict for a credit.
- The port side delivers a DRS completion no later than a BIConflictAck
  that the device sent after it. The handler takes the order from arrival,
  and DRS and NDR are separate channels (R21).
- After a core reset, the port side delivers no S2M message that answers
  an M2S message sent before it, and expects no BIRsp for a BISnp sent
  before it. Otherwise a stale completion would retire the new request
  that has taken the same tracker entry (R15). The mesh side is covered by
  the quiet time under Clocks, resets and modes.
- A snoop takes effect after every read fill delivered before it. The
  pass-through's fixed 2 cycles make this hold for the fill data, since
  every snoop leaves later.
- We read the ``writeback`` field of a snoop response as set also when the
  snoop finds the line already evicted but its writeback not yet taken by
  the host port, because the caches held the line dirty and sent its
  writeback before the response (R20).
- The mesh takes snoops without waiting for the handler to take a host
  request. A write waiting for the write spare entry may wait for the issue
  of the snoop that last collided with the spare (R29).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 46

   * - Store
     - Macro
     - Count
     - Organization
   * - tracker tag and state
     - ``fakeram7_256x32``
     - 8
     - two per way: tag bits 0 to 22 in the low macro, tag bits 23 to 37
       and the 8 state bits in the high one
   * - tracker payload
     - ``fakeram7_256x32``
     - 4
     - one per way
   * - conflict table
     - ``fakeram7_128x64``
     - 2
     - 128 rows x 128 bits, side by side
   * - BISnp FIFO
     - ``fakeregfile_32x46``
     - 2
     - 32 entries x 92 bits (88 used), ``wclk`` and ``rclk`` on ``clk_core``

The new memory release withdraws the single-port 256x64 shape
(``fakeram_256x64``, 16.72 x 42.0 um), which held one tag way each. We
rebank each way onto two ``fakeram7_256x32`` (8.36 x 42.0 um) side by side,
which give the same 64 bits per set in the same footprint. The split is in
width, not depth. Both macros of a way get the same address and are read
together, and each holds different bits of the entry. No address bit
selects between them, and there is no bank mux on the read path. Each macro
compares its half of the tag next to its pins, and the two half-matches
are ANDed. Tag and payload now use one shape and share one address bus.

The flow's setup step makes a run-time copy of the platform's views without
``fakeram_256x64`` and with nothing else changed, and a check holds the
netlists and placed designs free of it. The SRAM Liberty files are
typical-only (0.70 V, 25 C). SRAM timing carries a 10% derate, on the
macros' delays and on their setup and hold checks alike (50 ps becomes
55 ps), and the figures that rest on it are marked as estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 1.25 ns
     - set by the port. The link layer, the mesh stop and the pass-through
       run on it, and so do all registers of the block except the
       register port's bus side.
   * - ``clk_reg``
     - 10 ns
     - register bus, asynchronous to ``clk_core``

Crossings between the two clocks go only through the register port's
handshake synchronizers, with the address and data held stable by the
handshake, and through the reset synchronizers. Each is bounded by one
``clk_core`` period.

Each domain has an active-low reset pin, ``rst_core_n`` and ``rst_reg_n``,
asynchronous at the pin and synchronized by two flops in the domain's
clock. Each reset is also synchronized into the other domain for the
register port.

**Core reset alone.** The tracker, the snoop engine, the FIFO pointers, the
credit counters and the registers clear (``CTRL.reserve`` returns to 2).
While it is asserted the handler takes no host request or snoop response,
returns no credit and sends nothing. The link layer resets with the same
pin, and both sides restart with zero credits. Each side synchronizes the
pin itself and may leave reset a cycle apart. Each therefore waits 8 cycles
after release before it returns its initial credits, one per cycle. The
mesh stop is not reset, and it may still answer snoops sent before the
reset. For the quiet time after release (*Interface*, "Resets") the
handler takes snoop responses and drops them (counting each in
``DROP_COUNT``) and issues no snoop, while it takes BISnps and host
requests as usual. The mesh's longest snoop delay must therefore
stay under 1,000 cycles. Revision 1.1 doubled the quiet time from the 512
cycles of release 1.0, so that a mesh stop with snoop delays of up to 1,000
cycles can be attached. A register access accepted before the reset
completes with the data it read before the reset, because the core-side
handshake flops are reset by the register reset, and a new access waits
until the core reset is released. The pass-through has no reset and keeps
running.

**Register reset alone.** The ``clk_reg`` side of the register port clears,
``reg_ack`` and ``reg_rdata`` go low, and no access starts while it is
asserted. The core-side handshake flops are reset by the same reset,
synchronized into ``clk_core``. An access in flight is dropped, and its
write may or may not have taken effect. The registers keep their values and
traffic goes on.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk_core`` 1.25 ns, ``clk_reg`` 10 ns
   * - ``shift``
     - 1
     - both at 10 ns

The scan flops are mux-D. Capture uses the functional paths and needs no
separate timing.

Clock gating
~~~~~~~~~~~~

A register group that loads under an enable takes its clock from
``bih_clock_gate``, which wraps the kit's latch-based clock gate
(``ICGx1``). The gate's test enable is ``scan_en``, so every gated flop
also shifts. We gate each group of 8 bits or more that loads under one
enable. The enable must settle before the gate's own clock pin rises, and
that pin sits a level or two of the tree above the flops it feeds, so an
enable has less of the cycle than a data path to the same flops. The
placed timing checks setup at SS at every gate's enable pin. The SRAMs are
not gated. Their chip enables already stop the arrays, and their clock pins
hang on the register tree.

State whose bits are set and cleared by events of their own is gated as
well, one gate to a group of bits. Such a gate's enable is the OR of one
term for each event that can change a bit of the group. A term may be high
in a cycle in which nothing changes, which costs a little power, but it
must be high in every cycle in which a bit changes. Each term is a flop or
a shallow decode of flops, such as an ID compare, and not the take or grant
that the update itself uses, because those settle late in the cycle. The
enable also includes the core reset, so reset clears the group through its
gate. There are three kinds of such gates.

**Tracker valid and open bits.** Each of the two vectors is split into 16
groups of 16 sets (64 flops), and each group has one gate for its
``valid`` bits and one for its ``open`` bits, 32 gates in all. A group is
named by bits 7:4 of the set, which are bits 9:6 of a tracker tag. The
``valid`` gate opens on an allocation of a way in one of the group's sets
and on a DRS or NDR completion whose tag names one of them. The ``open``
gate opens on a decision that hits a way in one of the sets and on a
resolution in one of them. A decision that misses opens no gate, and
neither does an allocation or completion of the spare. For example, the
DRS tag ``0x049`` (set 0x12, way 1) opens the ``valid`` gate of group 1
alone.

**Entry count.** The tracker entries in use (``STATUS[10:0]``) are counted
in three register stages: 64 counts of 16 entries each, eight sums of eight
counts with the spare added into the first, and the total. Each stage is
clocked only in the cycle after its inputs changed. The tracker passes the
count one bit per set group, the OR of the group's two gate enables, and
load flags carry it one stage down each cycle. A ``group_changed`` flag (16
in all) opens the four counts of its group, a ``block_changed`` flag (8)
opens one sum, and ``total_changed`` opens the total. The spare's state is
registered in ``spare_count`` on the free clock, and a difference between
the two opens the first sum. A change therefore reaches the total three
edges after the tracker's bits take it, as in revision 1.1.

The load flags are not reset. The tracker's reset opens every group gate,
so all flags rise and the three stages are flushed to zero in the three
edges after the bits clear. Flags reset to zero would keep the counts from
before the reset until each group saw traffic again.

**Snoop entries.** Each entry's order state (the hit, completion-first and
attach masks, the BIRsp opcode and the owed count, 20 flops) and six of its
state bits (``open``, ``wait_ack``, ``wait_table``, ``snoop_ready``,
``wait_rsp`` and ``rsp_in``) share one gate, 48 gates in all. The gate
opens on any of these:

- a BISnp with the entry's ID waiting at the FIFO head, for the record,
- the entry's ID on the decision, the ack, the conflict-table read, the
  snoop response or the BIRsp sent,
- the entry's own ``wait_table`` bit, for the table request, and its grant
  in the ready pick, for the snoop issue,
- a write waiting at the write head whose line matches the entry's, for an
  attach,
- a DRS or NDR completion whose tag names the entry's set or the spare,
  while the entry waits for its ack, and for NDR also while it holds an
  attached write.

The attach term covers every attach only because at most one entry is open
per line, which the hold of a second BISnp to an open line at the FIFO head
ensures (see Hazards). ``entry_busy`` stays on the free clock, because
allocation settles too late in the cycle for an enable.

**Checks.** In simulation, an assertion on each of these gates checks in
every cycle that the gated flops' next state equals their present state
while the enable is not high. For the count it checks that a stage whose
flag is low already holds the sum of its inputs. The assertions compare
with ``!==`` and ``===``, so an unknown enable counts as closed and an
unknown difference fails. Each starts once its flops have been reset or
first loaded. They sit in an ``ifndef SYNTHESIS`` block and run on the
RTL in every bench run. The sign-off run applies
``tests/faults/entry_gate_ndr.patch``, which drops the NDR term from the
snoop entries' enable, and requires the bench to fail. With that copy nine of the twelve runs fail. The equivalence
check proves the netlist against the revision 1.2 RTL, gates included, so
it says nothing on whether a gate drops an update. That rests on the
assertions, and no proof against the ungated RTL is made.

``make clock-gating`` finds, in the final netlist, the flops whose clock pin
is driven by a gate through buffers and inverters alone, and lists every
ungated register group with its reason. It fails on an ungated group of 8
bits or more that has no recorded reason. On the first layout of revision
1.2 it counts 190 gates and gives the figures below. Without the
pass-through, whose stages must load every cycle, 9,727 of 10,265 flops
(94.8%) are gated. Release 1.0 had 6,035 of 12,543 flops (48.1%) behind 85
gates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Flops
     - Behind a gate
     - Share
   * - ``u_snoop``
     - 5,418
     - 5,306
     - 97.9%
   * - ``u_tracker``
     - 2,942
     - 2,892
     - 98.3%
   * - ``u_ingress``
     - 1,234
     - 1,026
     - 83.1%
   * - ``u_egress``
     - 412
     - 330
     - 80.1%
   * - ``u_regs`` (62 flops on ``clk_reg``)
     - 251
     - 173
     - 68.9%
   * - ``u_pass_s2m``, ``u_pass_m2s``
     - 2,304
     - 0
     - 0%
   * - reset synchronizers
     - 8
     - 0
     - 0%
   * - block
     - 12,569
     - 9,727
     - 77.4%

The groups of 8 bits or more that stay ungated are these.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Group
     - Flops
     - Reason
   * - pass-through stages
     - 2,304
     - the port team's format names no qualifier bit, so they load every
       cycle (R10)
   * - snoop ``entry_busy``
     - 48
     - one bit an entry, set by allocation, which settles too late in the
       cycle for an enable
   * - entry count ``group_changed``
     - 16
     - load flags of the first stage, taken every cycle from the tracker's
       group enables
   * - entry count ``block_changed``
     - 8
     - load flags of the second stage, taken every cycle from the first
       stage's flags
   * - edge input registers ``host_in``, ``bisnp_in``, ``ndr_in_tag``,
       ``drs_in_tag``
     - 182
     - load every cycle, with no logic between pin and flop
   * - register port ``pin_addr``, ``pin_wdata``
     - 24
     - the same, on ``clk_reg``
   * - register port ``rdata_out``
     - 32
     - on ``clk_reg`` its clock pins draw about 4 uW, and a gate would move
       the read-data crossing's qualifier from the mux to the gate
   * - tracker ``port_state`` of both heads
     - 16
     - loads every cycle, from the vectors or with the cycle's updates
   * - ``used_count`` (snoop), ``free_count`` (egress)
     - 16
     - recomputed every cycle
   * - ``err_status``
     - 8
     - sticky bits, each with its own error pulse and clear bit

The other ungated flops, 188 in all, are in groups under 8 bits. They are
valid and control bits, pointers, short counters, the count's
``spare_count`` and ``total_changed``, and the synchronizers.

Floorplan and clocking
----------------------

**Core size.** Synthesis estimates about 8,500 um2 of cells with scan flops.
From the LEF sizes, the macros take

- 12 x ``fakeram7_256x32`` at 8.36 x 42.0 um: 4,213 um2,
- 2 x ``fakeram7_128x64`` at 16.72 x 21.6 um: 722 um2,
- 2 x ``fakeregfile_32x46`` at 6.08 x 16.8 um: 204 um2,

which is 5,140 um2. At a starting utilization of 48%, counting macros, the
core is (8,500 + 5,140) / 0.48 = 28,420 um2. With a 3:2 aspect ratio and the
long edges north and south, it is 206.5 um wide and 137.6 um high. The
first synthesis fixes the cell area, and the floorplan script derives the
core from the netlist the same way. The low utilization leaves channel for
the through bus.

**Outline.** The RTL as frozen synthesizes to 9,142 um2 of cells with scan
flops, which at 48% gives a core of 212.112 x 140.400 um in a die of
216.432 x 144.720 um (2.16 um margin). From RTL freeze on, the flow takes
this outline as given and no longer derives it from the netlist, and the
floorplan check holds the placed design to it. The check also holds the
start to 48% within a point, counted at scan size after global placement,
and the placed design to at most 4 points above it.

**Tracker row.** The 12 ``fakeram7_256x32`` stand in a row flush with the
south core edge, in six facing pairs. All their pins are on the left edge,
on M4. The left macro of a pair is mirrored (MY) and the right one is not
(R0), and the pair's pins face each other across an 8 um channel. Pairs
stand back to back. The row is 12 x 8.36 + 6 x 8 = 148.3 um long, which
centred leaves 29 um to the west and east edges. A tag pair's channel holds
that way's two half-compares, and a payload pair's channel its read and
write muxes. Ways 0 and 1 sit west of the four payload macros and ways 2
and 3 east of them, and the four hit bits meet at the row's centre, where
stage D sits. The channels also take the hold buffers of the macro inputs,
which need 50 ps of hold in the SRAM model.

Note that a channel's rows are only 5.8 um long between the macros'
halos. We keep them for the compare logic and the hold buffers, and the
flow's tap step places a tap in each, because a cell must lie within 30 um
of a tap on its well (R17). The core's M5 straps at their base pitch of
5.4 um often missed these rows, and the channel cells had the block's worst
drop, 3.4%. At 2.7 um two pairs of straps cross every channel, and the
drop there is under 1%.

**North-west.** The BISnp FIFO and the conflict table sit flush with the
north edge about 20 um from the west edge, pins facing the logic, close to
the link-layer registers that feed them.

**Bands.** The west band holds the link-layer registers, the egress and the
conflict logic. The centre holds the pipeline, the flop vectors above the
tag pairs, and the snoop engine toward the east. The east band holds the
ingress, snoop issue and responses. The register port and the registers sit
at the north centre.

**Through bus.** The 1,152 pass-through bits cross between the tracker row
and the north-west macros on M4 and M6, and over the row on M6, since the
macros block only M1 to M4. No macro touches the west or east edge, and the
pins have each edge's full height. The placer places both stages of each
direction freely, and it puts them near the middle of the die. Bands along
the short edges that held stage 1 at the entry edge and stage 2 at the exit
edge gained setup slack but added 8% of routing demand and took the
overflow from 339 to 993 tracks, gathered where the pass-through pins are
densest (R24). Setup held without them, so the long wires are now from the
pins to the stages and the crossing between the stages is short.

**Pins.** West and east pins go on the horizontal layers M4 (0.048 um
track pitch) and M6 (0.064 um), split evenly between them, ordered by bus
and spread over the edge. Bit i of each pass-through direction enters and
leaves at the same height. The north edge needs vertical layers, M5 (0.048
um) and M7 (0.064 um). The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Pins
     - Count
     - Spacing
   * - west
     - ``s2m_bisnp_``, ``s2m_ndr_``, ``m2s_req_``, ``m2s_birsp_`` (90
       each), ``s2m_drs_`` (18), ``dp_s2m_in``, ``dp_m2s_out`` (1,152)
     - 1,530
     - 0.180 um per layer, one pin in 3.7 M4 or 2.8 M6 tracks
   * - east
     - ``host_req_`` (99), ``snp_req_`` (82), ``snp_rsp_`` (26),
       ``dp_s2m_out``, ``dp_m2s_in`` (1,152)
     - 1,359
     - 0.203 um per layer, one pin in 4.2 M4 or 3.2 M6 tracks
   * - north
     - ``reg_`` (83), clocks and resets (4), ``scan_en``, ``scan_in``,
       ``scan_out`` (35)
     - 122
     - 0.99 um on M5 alone, from x = 89.8 to 209.8 um

The spacing per layer is the edge length over half the pins, for example
137.6 um / 765 = 0.180 um on the west edge. The short edges have 2,866 M4
and 2,150 M6 tracks, of which the west edge uses 30%.

**Power.** M1 and M2 rails, M5 and M6 straps, a macro grid on M5 over the
SRAMs' M4 rails, and M7 to M9 straps. M8 and M9 are the chip's grid and
carry the block's supply pins. Signals stay on M2 to M7. The strap
pitches follow from the drop budget under Budgets.

**Clock.** ``clk_core`` enters at the north centre. Its tree is balanced
over the port registers of both short edges, within 5% of the period
(62 ps) of their mean arrival, as sign-off holds port registers. The SRAM
clock pins hang on the register tree, not on a separate macro tree,
because the lookup cycle assumes that a macro and stage D are clocked
together. ``clk_reg`` gets a small tree of its own at the register port.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a late fix can be made in metal
alone. They come in 48 clusters, each with the cells below, all of the
flow's first threshold voltage (RVT).

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Cell
     - Per cluster
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gates, or inverters with both inputs joined
   * - ``INVx1``, ``INVx3``
     - 2, 1
     - inversion, a mux select, or a constant high from the tie
   * - ``BUFx2``, ``BUFx4f``
     - 1 each
     - a buffer for a long or heavy net
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - complex gates
   * - ``AO22x1``
     - 1
     - a 2:1 mux with an ``INVx1`` on the select, since the library has
       no mux cell
   * - ``XOR2x1``
     - 1
     - parity, compare, or a selectable inversion
   * - ``SDFHx1``
     - 2
     - a register, the scan flop that the scan swap uses
   * - ``TIELOx1``
     - 1
     - holds every spare input of the cluster low

That is 768 spare gates and flops and 48 tie cells, 816 cells and 104 um2,
which in the routed design of run spares-3 is 1.2% of its 69,321 placed
cells and 1.0% of its cell area.

The clusters are placed after global placement and scan stitching. The core
is divided into 8 x 6 tiles, and each tile gets clusters in proportion to
the logic cells that global placement put in it, rounded by largest
remainder. A tile with several clusters splits its cells into equal groups
along its long side, and each cluster aims at the centre of one group. A
cluster then takes a 2.7 um bin that lies wholly on rows (so outside every
macro halo), has room for twice its area among the placed cells, and does
not touch another cluster's bin. Of such bins it takes the emptiest within
8 um of its aim, or the nearest if none is that close, because a cluster
dropped into the densest logic cost up to 21 ps of setup. Its cells are
placed on four rows of that bin and fixed, so detailed placement moves the
logic around them and no later step moves them. The pin channels of the tracker
row are too narrow for a bin, so no cluster lies over the row, and the four
in the south band stand beside it. The centre of the die gets the most.

Every input of a spare, the flops' ``CLK``, ``D``, ``SI`` and ``SE``
included, is tied to its cluster's tie cell, and every output is left open.
The flops' clocks are tied because a spare flop joins a clock net only in
the fix that uses it. Until then it costs no clock power, is no sink of the
tree and is outside timing. The clusters are added after the chains are
stitched, and stitching takes flops by clock, so no spare flop is on a
chain. The CI, floorplan and scan shift checks pass a scan flop that is off
the chains only if it is such a spare, with a tied clock and an open output.
The gates, tie cells and tie nets are kept from repair
(``dont_touch``), while the flops are left free, because a ``dont_touch``
register can stop the tree builder. Instances are named
``spare_NN_CELL_K`` and ``spare_NN_tie``, and the tie net
``spare_NN_tie_low``, where ``NN`` is the cluster. The flow lists the
clusters' centres in ``build/flow/reports/spare_cells.txt``.

Test
----

Full scan with mux-D flops, stitched by placement. Once the clock tree is
built, each chain keeps its flops but visits its leaf clusters from the
latest clock arrival to the earliest, so that a scan input rarely captures
from a flop that clocks before it and needs no hold delay. The clock gates'
test enable is ``scan_en``, and no chain ends on a synchronizer's first
stage.
The pass-through, which the port team owns, is scanned with our chains.

With 48 snoop entries the RTL of revision 1.2 has 12,569 flops, and 66 of
them (the register port's bus side and its synchronizers) are on
``clk_reg``. Chains do not mix clocks. ``clk_reg`` gets one chain of 66
flops and ``clk_core`` sixteen of about (12,569 - 66) / 16 = 781. A load
then takes 781 shift cycles, 7.8 us at 100 MHz. The first synthesis, before
the host port was split into two queues, had 11,824 flops and chains of
about 735.

Verification plan
-----------------

**Protocol models.** Two Murphi models come before the RTL. The message
model has one line, a host read, a host writeback, one BISnp and the
handshake, with both arrival orders of ack and completion. It also runs
the plan's held read and the one-entry read park that followed it, to
record their deadlocks. The pipeline model holds the tracker state and
stages E0 to E5 cycle by cycle, with the reservations, forwarding and holds
above.
They are described, with what they leave out and what they found, in
*Protocol models of the back-invalidate handler*.

**Model findings.** The message model passes with reads to an open line
forwarded and held by the device, also with a second read of the line. It
deadlocks under the plan's read held at the host port (R11) and under a
one-entry read park with a second read of the line (R14). With a duty
switched off it shows the faults behind R20 and R21, and a device that
serves a read while its BISnp is outstanding leaves the line with two
owners. The pipeline model passes with the reservations, forwarding and
holds above. It shows that a reserve of 0 deadlocks when the device holds
reads with their credits (R22) and that a credit check that counts only
decided BIConflicts lets two BISnps spend a host request's credit at a
reserve of 1 (R23). Since the device may keep a held read's credit, the
reserve's lower limit of 1 is needed, not only a guard.

The message model's device stores a write some time after taking it, so a
colliding write can be ordered ack first. Attaching only the writes that
arrive while the BISnp is open then lets the BIRsp out ahead of the data,
and attaching at the decision every colliding write that has not completed
passes (R25). With a device that holds reads of an open line with their
credits until the BIRsp, the pipeline model deadlocks with one in-order
host queue, with two queues and no spare entry, and with two queues and no
credit kept for writes, and passes with all three (R26). It also deadlocks
when the spare's ``open`` bit is held until the BIRsp (R29), lets a new
write overwrite the spare's requester ID before a delayed snoop has taken
it when the bit clears at the ack, and passes when it clears at the
snoop's issue. A mesh that takes no snoop while a host write waits closes
a loop through the spare and deadlocks, hence that duty. A reserve raised
while the device holds reads with their credits deadlocks the writeback
when writes take it at once, and passes with the write reserve under Host
request rules. With two snoop entries and the lowest index first, an entry
waits while the other's snoops or BIRsps go ahead of it without bound, and
with the turns under Snoop engine no entry waits behind more than the
bounds given there. These runs use
a set of two ways, filled by two held reads as four fill a set of the
handler. It also shows that under the E4 rule the free-way
exclusion never acts, since every way that a BISnp in flight hits is still
valid or open while the search runs. We keep the exclusion as a guard, and
it can go if the search path needs the time. The rules the models had to
decide are stated here, the duties among them under Neighbours. Each
counterexample is a testbench case, described in the models' document.

**Testbench.** A SystemVerilog reference model at message level drives a
self-checking testbench, written from this specification and the interface
independently of the RTL. The device and mesh models keep the neighbours'
duties of the interface, and the scoreboard checks all output messages,
credits, errors and register values. Where the order is free, it checks
the set.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Covers
     - Figures
   * - ``workload``
     - sustained traffic at 75% occupancy on sequential lines, mesh delay
       of 72 cycles, and the activity for power, then host requests alone
       on a 257-line stride from line 0 at 768 in flight
     - ``msgs_per_kcycle``, ``occupancy_pct``, ``bisnp_per_kcycle`` from
       the sequential window, ``snoop_entries``,
       ``stride257_msgs_per_kcycle`` (goal missed) and
       ``stride257_occupancy_pct``
   * - ``latency``
     - uncontended misses and hits
     - ``lookup_cycles``
   * - ``random``
     - uniformly random lines at 25%, 50% and 75% occupancy, failing only
       below one request in 80 cycles, with the device completing a request
       of a full set for a waiting head, and again when the other head
       takes the way it freed
     - ``random_msgs_per_kcycle_25``, ``_50``, ``_75`` (goals missed)
   * - ``conflicts``
     - ack and completion in both orders and in one cycle, on DRS and NDR,
       four-way hits, colliding BISnps back to back, eviction during a
       BISnp, an eviction kept at the port by a full set or by credits at
       the reserve, one and two reads of an open dirty line ahead of its
       writeback, reads of an open line forwarded behind the BIConflict,
       two BISnps to one line, a colliding write in a way or in the spare
       ordered ack first and completion first (R25) with the BIRsp two
       cycles after the write's completion, the spare kept until the ack
       and taken again while the snoop waits for ``snp_req_ready``, the
       spare and way 3 both completed first, a writeback passing a
       read that waits on a full set or on credits, with the response ahead
       of its entry (R27), a writeback-flagged response behind held writes
       of its line and with a write of the line at its own edge (also alone
       as ``writeback_order``), and an entry sweep that steers the
       reservation so that each case lands on every entry in turn
     -
   * - ``limits``
     - one free snoop entry, one free way, credit at reserve + 1 with
       back-to-back messages, zero credits, full FIFO, full set, reserve
       changed through ``CTRL``, reserve 1 with two BISnps back to back
       ahead of a host write (four spacings), and a write of 0 to the
       reserve followed by the traffic that deadlocks the pipeline model
       at reserve 0, the device holding four reads of a snooped dirty line
       with their credits while the writeback takes the spare (R26), the
       read and write credit thresholds, a read behind an earlier write to
       its line, a read of X behind ten writes of X while a write of X is
       offered every 2 or 4 cycles for 3,000 cycles, which must reach M2S
       Req within 40 cycles of the last earlier write, a write of X sampled
       1 to 5 edges after a read of another line with a read of X behind it,
       2,000 cycles of reads and writes of eight lines in two sets (these
       three also alone as ``read_behind_writes``), a write passing a
       waiting read, a write waiting for the spare, a way freed at a set
       where both heads wait, taken by the kind that did not enter last
       with the other head on the next way, a read's way and a write's way
       freed in one cycle, the other head sampled from 6 edges before to 3
       edges after the completion that frees a way, the full tracker with
       the spare, the reserve raised from 1 to 15, lowered from 15 to 1 and
       written at random while the device holds four reads of each of seven
       snooped lines with their credits and every snoop finds its line
       dirty, the write reserve's thresholds, snoop entries queueing for a
       snoop port ready one cycle in two, a BIRsp credit every third cycle
       and the conflict table, and each entry in turn the last to answer
       with ready entries on both sides (these also alone as
       ``snoop_fairness``)
     -
   * - ``errors``
     - each error of the interface's table, capture and clearing, tags
       beyond the spare and with reserved bits
     -
   * - ``registers``
     - all registers and unmapped addresses, ``STATUS`` with the spare
     -
   * - ``reset_core``
     - core reset alone in mid-traffic with snoops in the mesh, during a
       register read, and an access of each kind in the first cycle after
     -
   * - ``reset_reg``
     - register reset alone in mid-traffic, and an access in the first
       cycle after
     -
   * - ``passthru``
     - random data in all 576 bits both ways, latency 2 in each cycle
     -
   * - ``mixed``
     - 8,000 cycles of random host reads and writes and BISnps on a pool of
       48 lines, 20% of snoops finding the line dirty, with delays, credit
       gaps and snoop stalls redrawn every 500 cycles, a device keeping the
       credits of held reads in about half of them, and writes of 0 to 4 to
       ``CTRL.reserve``
     -
   * - ``quiet_time``
     - a snoop response in the last quiet cycle, the first snoop on the
       cycle after the quiet time, ``STATUS[24]`` at both edges, a core
       reset in mid-quiet-time that restarts the count, and the ``ID`` read
     - ``quiet_cycles``, ``block_id``

The runs are checked on the RTL and on the synthesized and final netlists.
The project's scripts add a scan shift simulation through each chain, a
short four-state simulation in which no control output is unknown after reset,
and checks that no netlist or placed design contains the withdrawn shape,
that SLVT cells stay within 25%, and that the placed design keeps the
floorplan and scan targets. Equivalence is proved between the RTL and the
last netlist of the flow. The sign-off run covers the rest: coverage,
mutants, crossings, timing in both modes at the slow and fast corners,
electrical rules, power, IR drop, DRC and LVS.

Budgets
-------

The setup corner is SS, 0.63 V, 100 C, with 5% OCV on cells and nets, 10%
on the typical-only SRAMs and 40 ps of uncertainty. Hold is checked at SS
and FF with 10 ps. SLVT cells are at most 25% of the cells, and LVT is
unrestricted.

Lookup cycle
~~~~~~~~~~~~

The figures for the logic come from the SS Liberty (LVT) for a compare
synthesized alone, and the wire from the platform's per-micron estimate.
All are estimates until the placed design is timed.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - E4 to E5
     - ps
   * - SRAM clock to read data, 218 ps typical plus 10%
     - 240
   * - wire from the macro pin to the compare in the channel
     - 5
   * - half-tag compare, 23 bits, both halves in parallel
     - 131
   * - AND of the two halves with ``valid`` or ``open``
     - 52
   * - wire from the way to the row centre, about 65 um with one buffer
     - 45
   * - way select and hit
     - 81
   * - 5% OCV on the logic and wires above (314 ps)
     - 16
   * - scan flop setup
     - 25
   * - clock uncertainty
     - 40
   * - total
     - 635
   * - margin in 1,250 ps
     - 615

The margin would absorb an SRAM three times slower than its typical model.
The lookup therefore stays at five cycles without a bank mux or a second
compare stage.

Ports
~~~~~

Port delays count from the mean clock arrival at the port registers. An
input leaves the period less the outside delay, the uncertainty and the
scan flop's setup for the path from pin to flop. An output leaves the
period less the outside delay and the uncertainty for clock to Q (about 70
ps at SS) and the path to the pin. A port register clocked early or late by
up to the 62 ps of the port-register skew loses that much more.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Outside
     - Pin to flop
     - Flop to pin
   * - port side, ``s2m_``, ``m2s_``
     - 560 ps
     - 625 ps
     - 650 ps
   * - mesh side, ``host_``, ``snp_``
     - 625 ps
     - 560 ps
     - 585 ps
   * - pass-through, ``dp_``
     - 500 ps
     - 685 ps
     - 710 ps
   * - register port, ``reg_`` on ``clk_reg``
     - 4 ns
     - 5,935 ps
     - 5,960 ps

No logic stands between a pin and its flop, except that ``snp_req_ready``
gates the load of the ``snp_req_valid`` flop. Most of these paths are a
buffer and some wire, or a gate more, and the margin is large. The
pass-through is the exception, because the placer puts its stages near the
middle of the die. From a west pin to stage 1, or from stage 2 to a west
pin, is about 130 um of repeated wire, within 685 ps in and 710 ps out. At
placement, with ideal clocks, these paths held and the worst paths were
elsewhere. The routed run with the clock tree decides. Because the minimum
delays are zero, an input whose register is clocked late by the skew needs
hold buffers for that much. Crossings between the clocks and the
asynchronous reset pins are bounded by ``set_max_delay`` of one
``clk_core`` period, with their hold checks removed.

IR drop
~~~~~~~

Sign-off takes power from the workload run at the typical corner, TT,
0.70 V, 25 C, where the 3% limit is 21 mV on each rail. The macros add 14 x
1.5 mW for the single-port ones and 2 x 1.0 mW for the two-clock register
files, 23 mW, which is 33 mA at 0.70 V. The power of the cells comes from
the workload run on the final netlist. At the SS supply of 0.63 V, the same
power draws 11% more current against a limit 10% lower. A grid that holds
at TT with 24% to spare also holds there.

The drop builds up layer by layer from the M9 pins down to the rails. A
strap layer with straps of one net at pitch p, width w and sheet resistance
rho, fed by the layer above at pitch P and loaded evenly at a power density
q, drops at most

  dV = (q / V) x p x P\ :sup:`2` x rho / (8 w)

midway between two feeds. The sheet resistances follow from the platform's
per-micron figures at minimum width (about 0.46 ohm/sq on M5 and 0.4 on M6
to M8). For a starting grid with the platform's M5 and M6 straps, M7 straps
0.544 um wide and M8 and M9 straps 1.6 um wide, each net's drop per W/mm2
is

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Layer
     - Width
     - p
     - P
     - mV per W/mm2
   * - M1 and M2 rails
     - 0.018 um
     - 0.54 um
     - 5.4 um
     - 0.08
   * - M5
     - 0.12 um
     - 5.4 um
     - 5.4 um
     - 0.11
   * - M6
     - 0.288 um
     - 5.4 um
     - 10.8 um
     - 0.15
   * - M7
     - 0.544 um
     - 10.8 um
     - 21.6 um
     - 0.66
   * - M8
     - 1.6 um
     - 21.6 um
     - 21.6 um
     - 0.38
   * - total
     -
     -
     -
     - 1.38

The block's densest spot is the tracker row, where the macros alone put 18
mW on 4,213 um2, 4.3 W/mm2, before the compare logic in the channels. At
that density the grid above drops about 6 mV, and the margin to 21 mV has
to cover the current crowding and vias that this one-dimensional estimate
leaves out, and the logic. The drop grows with the square of the feeding
pitch, which makes the upper layers the lever. The layout halves the M7
pitch to 5.4 um and first set the M8 and M9 pitch to 10.8 um over the whole core (M8
and M9 carry no signals). M6 stays at 5.4 um, because at 10.8 um it freed
tracks for the through bus but took the drop over 3%. The core's M5 straps
are at 2.7 um so that they reach the channel rows of the tracker row, and
the SRAMs have their own M5 grid at 2.16 um over their M4 rails. With this
grid the placed 48-entry design drops 1.43% on VDD and 1.12% on VSS in the
placement's own analysis, with the SRAMs' Liberty power and default
activity, so the figure is an estimate. The run record *Placement:
pass-through bands, pin channels and grid pitch* gives the steps. Note that
the drop of the chip's grid above the M9 pins adds to ours.

Sign-off feeds the block at the worst alignment of the assumed bump array
over its period, where one rail's nearest pad lies 40 um from the BISnp
FIFO's register files at the north edge. For that, M8 and M9 now run at
5.4 um, and the register files have a grid of their own with M6 at 2.16 um
and M7 at 2.7 um. The run record *Bump alignment and the grid at the north
edge* gives the alignments and the figures.

Throughput and snoop rate
~~~~~~~~~~~~~~~~~~~~~~~~~

**Host requests.** With lines that the hash spreads evenly, as sequential
and strided streams are, 75% occupancy is 768 entries in flight, three in
each set. A request always finds a free way, and the pipeline takes one
message per cycle. M2S Req carries host requests and BIConflicts at one per
cycle at most, and a workload must keep the two together under that.

With uniformly random lines, the number of entries in a set is close to
Poisson with a mean of 4 times the occupancy, and an arrival finds its set
full with a probability

  P(N >= 4) = 1 - e\ :sup:`-m` (1 + m + m\ :sup:`2`/2 + m\ :sup:`3`/6)

for a mean m. That is 35% at 75% occupancy (m = 3), 14% at 50% and 2% at
25%. A read to a full set then waits at the read head, and a write once
the spare is taken.

A long stream at a stride that carries between address bits, such as the
padded 257-line stride, fills the sets about as unevenly as random lines.
With the plan's XOR fold it fell to about 5 messages per 1,000 cycles, all
in one set.

The requirement names no address pattern, so the limits hold the stride
and random lines to one message per cycle too, and the design misses them.
The read queue is in order, so a read to a full set stops every read
behind it. The bench measures 464.2 messages per 1,000 cycles on the
stride at 75% occupancy, and 966.9, 680.6 and 431.9 on random lines at
25%, 50% and 75%. Parking the reads that wait would take about 64 entries
in flops, which the size target rules out. The four figures stand as
misses on the pending list.

**BISnps.** A BISnp holds a snoop entry from its FIFO read until its BIRsp
has gone and the entry can be reserved again. From *Interface*, "Fixed
latencies", the handler adds 8 fixed cycles to that loop: 3 from the
reservation at E2 to the decision at E5, 2 until the mesh samples the
snoop, and 3 from the response until the next reservation. The rest is
the mesh's delay. The bench's mesh answers after 72 cycles. An entry then
turns around in 80 cycles, and the sustained rate is ``SNOOP_ENTRIES`` / 80
per cycle, 12.5 per 1,000 cycles per entry.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``SNOOP_ENTRIES``
     - BISnps per 1,000 cycles
   * - 48
     - 600
   * - 64
     - 800
   * - 96
     - 1,000, the pipeline's limit

Size and snoop entries
~~~~~~~~~~~~~~~~~~~~~~

The estimate counts about 400 synthesized cells per snoop entry (120 flops,
a 46-bit line compare and the completion matches) and 21,900 for the rest:
tracker vectors and updates 9,000, pass-through 2,400, ingress and egress
2,500 each, register port 2,000, pipeline and forwarding 2,000, conflict
logic 1,500. At 64 entries that is 47,500 synthesized, and the clock tree
and repair add about 16%, which gives 55,000 placed. Solving 1.16 x
(21,900 + 400 N) = 50,000 gives N = 53, about 660 BISnps per 1,000
cycles.

The first synthesis came out larger. It gave 57,952 cells at 64 entries
and 49,346 at 48, so an entry costs about 540 cells with its share of the
matching logic, and placement added 14% to the 64-entry netlist. At 48
entries that is about 56,000 placed cells, the nearest allowed size to
50,000, so ``SNOOP_ENTRIES`` is 48 and the sustained BISnp rate is 600 per
1,000 cycles. The run record *First full synthesis* gives the figures.

The fixes of the second review (R25 to R29) added 4,944 cells: a second
host queue with its skid, hash stage and head, and the read's compare with
queued writes (about 1,700 in ingress), the spare entry, a second set copy
and free-way search in the tracker (about 1,450), five-bit hit, order and
attach masks in every snoop entry (about 1,150) and their wiring at the top
(about 600). The frozen RTL synthesizes to 56,833 cells, 12,543 of them
flops. ``SNOOP_ENTRIES`` stays at 48, the fewest the architects accept. The
run record *Host queues, write spare entry and polynomial set index* gives
the figures. The clock gates added after the freeze brought release 1.0
to 56,965, and those of revision 1.2 bring release 1.2 to 58,196 cells,
12,569 of them flops.

Layout adds scan replacement, port and clock buffers, repair and the spare
set, and the placed cells of the signed-off blocks count as below (``make
cell-breakdown`` on the final DEF of route-10, rec-12 and rec-13, the last
of them ``bih64``). Taps and SRAMs
are counted apart because sign-off's placed-cell figure leaves them out,
and the fill and decap cells are left out altogether.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.2
     - ``bih64``, release 1.3
   * - logic
     - 43,270
     - 44,467
     - 50,948
   * - scan replacement flops
     - 12,543
     - 12,569
     - 14,281
   * - hold buffers
     - 1,253
     - 1,464
     - 1,790
   * - setup and design repair buffers
     - 6,839
     - 6,609
     - 9,421
   * - port buffers
     - 2,463
     - 2,373
     - 2,361
   * - ``scan_en`` tree
     - 999
     - 1,130
     - 1,171
   * - clock buffers and clock gates
     - 1,061
     - 1,600
     - 1,570
   * - ties
     - 200
     - 200
     - 200
   * - spares
     - 816
     - 816
     - 816
   * - placed cells without taps and SRAMs
     - 69,444
     - 71,228
     - 82,558
   * - taps
     - 5,244
     - 5,244
     - 5,436
   * - SRAMs and register files
     - 16
     - 16
     - 16

Goals
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (testbench)
     - Goal
   * - ``lookup_cycles``
     - at most 5
   * - ``msgs_per_kcycle``
     - at least 1,000
   * - ``stride257_msgs_per_kcycle``, ``random_msgs_per_kcycle_25``,
       ``_50`` and ``_75``
     - at least 1,000 (missed, under Throughput and snoop rate)
   * - ``occupancy_pct``
     - at least 75
   * - ``bisnp_per_kcycle``
     - at least min(1,000, 12.5 x ``snoop_entries``)
   * - ``quiet_cycles``
     - exactly 1,024
   * - ``block_id``
     - exactly ``0xB1C0_0101`` (``bih``) or ``0xB1C1_0101`` (``bih64``)

Release 1.2 also has goals for power, which are given under Releases.

The design review, with the faults found in the plan and the test or run
that covers each, is in *Design review of the back-invalidate handler*.

The 64-entry derivative
-----------------------

``bih64`` is ``bih`` with 64 snoop entries in place of 48, for ports whose
devices back-invalidate heavily. Its top module sets ``SNOOP_ENTRIES`` to
64 and ``ID`` to ``0xB1C1_0101`` on an instance ``u_bih`` of ``bih`` and
does nothing else, so the RTL, ports, clocks, modes, memories, pipeline
and budgets are those of ``bih``, and the chip can take both blocks side by
side. Its netlist has the top module ``bih64``, and its cells and registers
carry the prefix ``u_bih.``. Its goals are ``bih``'s without the die area,
with ``snoop_entries`` exactly 64, so the BISnp rate must reach 800 per
1,000 cycles.

**Size and rate.** The sustained BISnp rate is the number of entries over
the 80-cycle host snoop round trip, 64 / 80 = 800 per 1,000 cycles against
``bih``'s 600. The first synthesis of ``bih64`` gives 66,855 cells with the
16 macros, 14,281 of them flops and 222 clock gates, against 58,212, 12,569
and 190 for ``bih`` (58,196 without the macros, as sign-off counts). That
is 14.8% more cells and 16.6% more cell area. Each added entry costs about
540 cells and 107 flops, as the first synthesis at two sizes predicted
(Size and snoop entries), and two clock gates. With the 22.4% that layout
added to release 1.2 (58,196 synthesized, 71,228 placed), about 82,000
placed cells are expected, under the ceiling of 100,000.

**Outline.** The floorplan script sizes the core from ``bih64``'s own
netlist as it did for ``bih``: 10,660 um2 of cells with every flop at its
scan size and 5,140 um2 of macros, at 48% and 3:2 with the long edges north
and south, give a core of 221.184 x 149.040 um (47.9%) in a die of 225.504
x 153.360 um, 34,584 um2. That is 9.07 um wider and 8.64 um higher than
``bih``, 10.4% more area for 16.6% more cell area. The outline is frozen
from this first synthesis, and the floorplan check holds the placed design
to it.

**Where the entries go.** The macros keep their places relative to the
core: the tracker row is centred on the south edge, and the BISnp FIFO and
the conflict table stand flush north, 20 um from the west edge. The
placer puts the snoop entries west of x = 140 um in both designs, over the
tracker's ways 0 and 1 and under the north-west macros, and the added
entries, about 1,500 um2 of cells, spread over the same area, which the
3,184 um2 of added core holds at the same utilization. The added 8.64 um
of height falls between the tracker row and the north-west macros, so the
channel of the 1,152 pass-through bits grows by 32 rows of cells, from
76.8 um to 85.4 um of M4, while its pin zones grow with the edges. The
entries are not fenced.

**Pins.** Every pin keeps ``bih``'s name, edge and order along its edge,
and each edge keeps its layers. The pin script spreads each edge's zones
over the longer edges, on the west edge 149.04 um / 765 = 0.195 um per
layer (0.180 um in ``bih``), on the east 0.219 um, and the north edge has
9 um more for its 122 pins. Each zone splits its pins between M4 and M6 by
the tracks that fall in it, so a pin's layer may differ from ``bih``'s.
``clk_core`` keeps its place after ``reg_addr[13]``, which puts it 3.4 um
west of the die's centre. ``make DESIGN=bih64 lef-pins`` holds the
abstract to the names, edges and order of release 1.2's ``bih`` abstract.

**Clock tree.** The tree has the structure of ``bih``'s, built by the same
scripts: ``clk_core`` enters at the north edge, the SRAM clock pins hang on
the register tree, and the port registers of both short edges must arrive
within 62.5 ps of their mean. The 32 added gated branches, one record gate
and one state gate per entry, are the kind that raised ``bih``'s
port-register skew from 24 ps to 40.8 ps in release 1.2, and the flop
behind each ``scan_in`` pin, a port register, is often such an entry flop
(R44), so the skew is the tree's main risk here.

**Drop budget.** The grid keeps ``bih``'s strap widths and pitches, which
the scripts lay from the core's edges, so the density of straps is the
same. The logic power grows by roughly the share of the added entries,
about 1.5 mW on the workload, spread over 10% more area. ``bih``'s drop is
set by the BISnp FIFO's register files at the north edge (2.43% on VSS at
the worst alignment of the assumed bump array, 16 um pads on a 54 um grid
per rail), not by the tracker row, and the placement's own analysis of
``bih64`` reads 20% more drop there than ``bih``'s, which scaled from
``bih``'s figure leaves little of the 3% (R43). The worst alignment moves
with the die, so it is searched again over the array's period on
``bih64``'s layout, and sign-off feeds the block there. It lies at
``bih``'s offset moved north by the added height, where the ``VSS`` row
nearest the FIFO falls beyond the north edge.

The run record *The 64-entry derivative, bih64* gives the layouts and the
figures.

Releases
--------

**Release 1.0** is the design as frozen, with a quiet time of 512 cycles and
``ID`` ``0xB1C0_0100``.

**Release 1.1** is revision 1.1 of this specification, with a quiet time of
1,024 cycles and ``ID`` ``0xB1C0_0101``. It was made as a functional ECO in
metal alone on release 1.0's routed database, from its spare cells, and the
run record *ECO 1 and release 1.1* describes it.

**Release 1.2** is an all-layer build of revision 1.2, whose purpose is
lower logic power. It has the function of release 1.1 in its RTL and bench,
and adds the clock gates described under Clock gating. Since no port or
register changes, ``ID`` stays ``0xB1C0_0101``. Its goals are on the power
of the workload run at TT. The logic power, which is ``power_mw`` less
``macro_power_mw``, must be at most 17.8 mW, 10% below release 1.1's
19.8 mW, and the total at most 81.7 mW. Its signed-off layout draws 15.69
mW of logic power and 79.60 mW in all, as the run record *Power recovery
for release 1.2* describes.

**Release 1.3** is revision 1.3, which adds ``bih64`` beside ``bih``.
``bih`` keeps release 1.2's RTL and layout, rebuilt from the same sources
and signed off again, and its goals on power still hold. ``bih64`` is
built, signed off and handed off from the same scripts, with its own
outline, sign-off configuration and views. Both are rebuilt from tag
``v1.3``.

**Release 1.4** is revision 1.4, which puts ``bih`` into a smaller outline,
a die of 201.744 x 136.080 um derived in the run record *Area recovery for
release 1.4*, with release 1.3's RTL, bench, pins and limits, and a goal of
at most 27,500 um2 of die besides the goals on power. Its pins keep their names, edges, order and layers, at positions
that follow the shorter edges. ``bih64`` keeps release 1.3's outline, pins
and synthesized netlist; the scan reorder, which now removes every buffer
that it leaves without a load, moves its cells after the tree, so it is
signed off again.

**Release 1.5** is revision 1.5. Both designs are laid out again from its
RTL, ``bih`` on the outline of releases 1.0 to 1.3 (a die of 216.432 x
144.720 um), and the SRAMs' setup and hold checks carry the 10% derate.
The pins of both designs are those of release 1.3, shape for shape. The
goals on the rate of unevenly spread traffic are missed, as given under
Throughput and snoop rate.

Releases 1.0 and 1.1 are rebuilt from their tags, ``v1.0`` and ``v1.1``,
which hold their sources, the ECO's patches and rules included.
