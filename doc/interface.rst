Interface of the back-invalidate handler
========================================

The handler ``bih`` has one clock domain per side of the register port and
talks to three neighbours: the port's link layer on the west edge, the mesh
stop on the east edge and the register bus on the north edge. This page
gives every port, message field and register, and the outcome wherever two
requests can meet on one line, set, entry, channel or cycle. Bit ranges are
inclusive, and a field marked *reserved* is driven as zero and ignored on
input.

This is revision 1.5 of the interface. Its ports, messages, registers and
latencies are those of revision 1.1, and ``bih64`` of revision 1.3 has 64
snoop entries in place of 48 and otherwise this interface, with its own
``ID`` value so that software can tell the two apart. Snoop entry IDs are
then 0 to 63, and every other ID in a BISnp response or BIConflictAck is
one that no entry has. Revision 1.5 makes four rules exact: the writes
that a response with ``writeback`` set holds the BIRsp for, with the
mesh's duty in the response's own cycle, the write reserve that a write of
``CTRL.reserve`` leaves to writes, a read waiting only for earlier writes
of its line, and the turns that snoop entries take.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - 800 MHz (1.25 ns). The link layer, the mesh stop and the pass-through
       are synchronous to it.
   * - ``clk_reg``
     - in
     - 100 MHz (10 ns), asynchronous to ``clk_core``. Only the register
       port uses it.
   * - ``rst_core_n``
     - in
     - Active-low core reset, asynchronous at the pin. It is synchronized
       by two flops in ``clk_core``, so the core logic enters and leaves
       reset two to three ``clk_core`` edges after the pin.
   * - ``rst_reg_n``
     - in
     - Active-low register reset, asynchronous at the pin, synchronized by
       two flops in ``clk_reg``.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[16:0]``
     - in
     - Scan chain inputs. Chains 0 to 15 are on ``clk_core``, chain 16 on
       ``clk_reg``.
   * - ``scan_out[16:0]``
     - out
     - Scan chain outputs, in the same order. Low until the chains are
       stitched.

Both clocks must run while their reset is asserted, and each reset pin must stay low for at least 3 cycles of its own clock (``rst_reg_n`` also for at least 3 ``clk_core`` cycles), so that every synchronizer sees it. Every flop is reset
synchronously or not at all.

Channel rules
-------------

**Credit channels (west).** A sender may send one message per cycle by
raising ``valid`` for that cycle, and only while it holds a credit for the
channel. The receiver returns one credit per cycle in which it raises
``crd``. Both sides start with zero credits after the core reset.

**Valid/ready channels (east).** The east channels use valid/ready with a
ready latency of one cycle: the sender may raise ``valid`` in cycle *t* only
if ``ready`` was high in cycle *t - 1*, and every cycle with ``valid`` high is
one transfer. The receiver that raises ``ready`` in cycle *t - 1* must take a
message in cycle *t*. The host request channel has one ready per kind: the
mesh stop may send a read in cycle *t* only if ``host_req_rd_ready`` was
high in cycle *t - 1*, and a write only if ``host_req_wr_ready`` was. Each side drives its signals from flops. The one
input with logic ahead of its flop is ``snp_req_ready``: it gates the load
of the ``snp_req_valid`` flop, because the handler must know ``ready`` of
cycle *t - 1* at the edge that starts cycle *t*.

**Register port (north).** A four-phase handshake on ``clk_reg``. The bus
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and keeps them stable until ``reg_ack`` rises. The handler raises
``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read (zero
for a write). The bus then drops ``reg_req``, and the handler drops
``reg_ack``. A new access starts only after ``reg_ack`` has fallen.

Every input other than ``snp_req_ready`` goes straight to a flop, and every
output comes straight from a flop.

Ports
-----

West edge, port link layer
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s2m_bisnp_valid``
     - in
     - 1
     - S2M BISnp message
   * - ``s2m_bisnp_data``
     - in
     - 88
     - BISnp fields
   * - ``s2m_bisnp_crd``
     - out
     - 1
     - BISnp credit return (32 credits, the FIFO depth)
   * - ``s2m_ndr_valid``
     - in
     - 1
     - S2M NDR message
   * - ``s2m_ndr_data``
     - in
     - 88
     - NDR fields
   * - ``s2m_ndr_crd``
     - out
     - 1
     - NDR credit return (8 credits)
   * - ``s2m_drs_valid``
     - in
     - 1
     - S2M DRS completion tag (the data itself uses the pass-through)
   * - ``s2m_drs_tag``
     - in
     - 16
     - DRS tag
   * - ``s2m_drs_crd``
     - out
     - 1
     - DRS tag credit return (8 credits)
   * - ``m2s_req_valid``
     - out
     - 1
     - M2S Req message
   * - ``m2s_req_data``
     - out
     - 88
     - M2S Req fields
   * - ``m2s_req_crd``
     - in
     - 1
     - M2S Req credit from the link layer (at most 32 outstanding)
   * - ``m2s_birsp_valid``
     - out
     - 1
     - M2S BIRsp message
   * - ``m2s_birsp_data``
     - out
     - 88
     - BIRsp fields
   * - ``m2s_birsp_crd``
     - in
     - 1
     - M2S BIRsp credit from the link layer (at most 32 outstanding)
   * - ``dp_s2m_in``
     - in
     - 576
     - Device-to-host data path, entry side
   * - ``dp_m2s_out``
     - out
     - 576
     - Host-to-device data path, exit side

East edge, mesh stop
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_req_valid``
     - in
     - 1
     - Host request
   * - ``host_req_data``
     - in
     - 96
     - Host request fields
   * - ``host_req_rd_ready``
     - out
     - 1
     - The handler takes a host read in the next cycle
   * - ``host_req_wr_ready``
     - out
     - 1
     - The handler takes a host write in the next cycle
   * - ``snp_req_valid``
     - out
     - 1
     - Snoop to the host caches
   * - ``snp_req_data``
     - out
     - 80
     - Snoop fields
   * - ``snp_req_ready``
     - in
     - 1
     - The mesh takes a snoop in the next cycle
   * - ``snp_rsp_valid``
     - in
     - 1
     - Snoop response
   * - ``snp_rsp_data``
     - in
     - 24
     - Snoop response fields
   * - ``snp_rsp_ready``
     - out
     - 1
     - The handler takes a snoop response in the next cycle
   * - ``dp_s2m_out``
     - out
     - 576
     - Device-to-host data path, exit side
   * - ``dp_m2s_in``
     - in
     - 576
     - Host-to-device data path, entry side

North edge, register port
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Access request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Access done
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high

Message formats
---------------

A line address is the 46-bit physical line address, PA[51:6].

Host request (``host_req_data``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 45:0
     - ``addr``
     - Line address
   * - 49:46
     - ``opcode``
     - Bit 49 set: a write, which completes on NDR (Cmp). Bit 49 clear: a
       read, which completes on DRS. Bits 48:46 are passed to the device
       unchanged.
   * - 61:50
     - ``req_id``
     - Requester ID
   * - 77:62
     - ``cmd_tag``
     - The requester's command tag
   * - 95:78
     - reserved
     -

M2S Req (``m2s_req_data``, 88 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 45:0
     - ``addr``
     - Line address
   * - 49:46
     - ``opcode``
     - The host request's opcode, or ``4'hF`` for BIConflict
   * - 65:50
     - ``tag``
     - Host request: its tracker entry in bits 10:0, which is
       ``{1'b0, set[7:0], way[1:0]}`` for a way and ``0x400`` for the
       write spare entry. BIConflict: its snoop entry index in bits 6:0. The
       other bits are zero.
   * - 87:66
     - reserved
     -

A host request never carries opcode ``4'hF``, because the opcode's bit 49
set with bits 48:46 all ones is not a host opcode. A host request with that
opcode is forwarded like any write, and the device tells the two apart by
the value alone only if the mesh obeys this rule.

S2M BISnp (``s2m_bisnp_data``, 88 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 45:0
     - ``addr``
     - Line address
   * - 47:46
     - ``opcode``
     - 0 BISnpCur, 1 BISnpData, 2 BISnpInv, 3 taken as BISnpInv
   * - 59:48
     - ``bi_tag``
     - BITag, returned in the BIRsp
   * - 71:60
     - ``bi_id``
     - BI-ID, returned in the BIRsp
   * - 87:72
     - reserved
     -

S2M NDR (``s2m_ndr_data``, 88 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``opcode``
     - 0 Cmp, 1 Cmp-S, 2 Cmp-E (each a completion), 4 BIConflictAck. Other
       values are dropped and set the error bit ``ndr_opcode``.
   * - 18:3
     - ``tag``
     - Completion: the tracker entry in bits 10:0. BIConflictAck: the snoop
       entry index in bits 6:0.
   * - 87:19
     - reserved
     -

S2M DRS tag (``s2m_drs_tag``, 16 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 10:0 name the tracker entry whose read completes. Bits 15:11 are
reserved.

Snoop (``snp_req_data``, 80 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 45:0
     - ``addr``
     - Line address
   * - 47:46
     - ``kind``
     - 0 SnpCur, 1 SnpData, 2 SnpInv, from the BISnp opcode
   * - 54:48
     - ``snoop_id``
     - Snoop entry index, returned in the response
   * - 55
     - ``after``
     - 1 when at least one colliding host request completed before the
       BIConflictAck, so the snoop is ordered after it and must also reach
       its requester
   * - 58:56
     - ``after_count``
     - Number of colliding host requests that completed first (0 to 5)
   * - 70:59
     - ``req_id``
     - Requester ID of the first of them (lowest way, with the spare entry
       after way 3), zero when none
   * - 79:71
     - reserved
     -

Snoop response (``snp_rsp_data``, 24 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - ``snoop_id``
     - The snoop's entry index
   * - 8:7
     - ``state``
     - What the host caches keep: 0 invalid, 1 shared, 2 exclusive, 3 taken
       as exclusive
   * - 9
     - ``writeback``
     - 1 when the mesh has a writeback of the line for ``host_req`` that
       the handler had not taken before the edge that samples this
       response: a snoop that found the line dirty, or an eviction still
       waiting at the port. A write of the line that the handler takes at
       that same edge is the writeback that the flag names. In the cycle
       in which the mesh sends a response with ``writeback`` set, a write
       of that line that it sends must therefore be the flagged writeback.
   * - 23:10
     - reserved
     -

M2S BIRsp (``m2s_birsp_data``, 88 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``opcode``
     - 0 BIRspI, 1 BIRspS, 2 BIRspE, from the response state
   * - 13:2
     - ``bi_tag``
     - The BISnp's BITag
   * - 25:14
     - ``bi_id``
     - The BISnp's BI-ID
   * - 71:26
     - ``addr``
     - The BISnp's line address
   * - 87:72
     - reserved
     -

Normal operation
----------------

**Host requests.** Every accepted host request is given a tracker entry in
the set that its line address hashes to, and leaves on M2S Req with that
entry as its tag. The set index is the line address, read as a polynomial
over GF(2) with bit *i* the coefficient of *x*\ :sup:`i`, modulo
*x*\ :sup:`8` + *x*\ :sup:`4` + *x*\ :sup:`3` + *x* + 1. For example,
line ``0x100`` is in set ``0x1B``, ``0x101`` in ``0x1A`` and ``0x12345`` in
``0x7B``. The stored tag is ``addr[45:8]``, which with the set gives back the
address. The way is the lowest free way of the set. An entry is free when
neither its ``valid`` nor its ``open`` bit is set. The entry stays valid
until its completion arrives: a DRS tag for a read, an NDR completion (Cmp,
Cmp-S or Cmp-E) for a write.

A write whose set has no free way takes the *write spare entry* instead,
tracker entry ``0x400``, when that is free. It is one entry in flops outside
the sets and holds writes only, so that a set filled by reads the device is
holding can never keep a writeback out. Reads never take it.

**BISnps.** Every BISnp is looked up in the tracker. It collides with every
valid or open entry of its set whose tag equals its line's, and with the
spare entry when that is valid or open and holds its line. A BISnp that
collides with nothing is snooped to the host at once. A BISnp that collides
sends one BIConflict on M2S Req with its snoop entry index as the tag, and
waits for the BIConflictAck on NDR. For each colliding entry, the first of
its completion and the ack to arrive decides the order:

- completion first: the snoop is ordered after the host request and also
  covers its requester (``after`` = 1);
- ack first: the snoop is ordered ahead of the host request.

A completion on DRS and an ack on NDR taken in the same cycle count as
completion first. A completion and an ack on NDR arrive in NDR order. When
the ack has arrived, the ``open`` bits of the colliding entries clear and the
snoop is issued. The handler answers with one BIRsp per BISnp once the
snoop response has arrived and every host write attached to the snoop has
completed. A host write is attached to a BISnp when it enters the pipeline
while the BISnp's line is open, and when the BISnp collides with it and its
completion has not arrived by the decision. The BIRsp thus waits for the
completion of a colliding write whichever of ack and completion comes
first, since the device has not yet stored the data that the host caches
gave up. The BIRsp also waits for the writes of the line that the handler
holds between the port and stage A at the edge that samples the response,
and, when the response has ``writeback`` set, for the flagged writeback. A
write of the line taken at that edge is waited for once, as the flagged
writeback when the flag is set. With the flag set and no such write, the
BIRsp waits for the next write of the line that the handler takes. Each
of these writes must be attached to the BISnp and complete, so the device
never gets the BIRsp ahead of the dirty data, however long the writeback
waits in the handler's ingress.

**Pipeline order.** Host requests and BISnps enter one pipeline, one message
per cycle. Host reads and host writes wait in two queues, each in the order
received, so a read that waits for a way or a credit never stops a write.
When a BISnp and a host request can both enter, the kind that did not enter
last goes first, and the arbiter chooses between a read and a write in the
same way. A head that waits for a way or a credit is not a candidate, and
the turn between reads and writes passes only when one of them enters. A
read never enters ahead of a write to the same line received before it. A
write may enter ahead of a read received before it, even to the same line. A
message's place in this pipeline is its *pipeline order*. M2S Req carries
host requests and BIConflicts in pipeline order.

Fixed latencies
---------------

Edges are counted on ``clk_core`` from E0, the edge that samples
``s2m_bisnp_valid`` high. The figures hold when nothing contends: the FIFO is
empty, no host request is waiting, a snoop entry is free, the quiet time is
over, the output channel is free and has a credit or ``ready``.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - BISnp leaves the FIFO and reserves its snoop entry
     - E2
   * - Registered hit/miss decision (the lookup)
     - E5, so the lookup takes 5 cycles
   * - Miss: ``snp_req_valid`` driven high
     - from E6
   * - Hit: BIConflict driven on ``m2s_req_valid``
     - from E6
   * - Snoop response sampled at edge R: ``m2s_birsp_valid`` driven high
     - from R + 2 (no attached write outstanding)
   * - Last attached write's NDR completion sampled at edge C, after the
       response: ``m2s_birsp_valid`` driven high
     - from C + 2
   * - The snoop entry can be reserved again by a FIFO read
     - at R + 3

A bench therefore sees a miss's snoop 6 cycles after it drives the BISnp,
and the lookup is that figure less one. An entry's turnaround, from its
reservation to the next reservation, is the mesh's delay plus 8 cycles,
where the mesh's delay counts from the edge at which it samples the snoop
to the edge at which the handler samples the response. The planned round
trip of 80 cycles is thus a mesh delay of 72 cycles.

A host request sampled at edge H0 is driven on ``m2s_req_valid`` no later
than H0 + 6 when nothing contends. Its latency is not a target.

The lookup reads the tracker at E4. A completion (DRS tag or NDR Cmp) of a
colliding entry that is sampled at E4 or later counts as completion first,
and one sampled at E3 or earlier comes before the read, so that entry does
not collide.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host read to a line with an open BISnp (one that has left the FIFO
       and has not sent its BIRsp)
     - Not held. The read is forwarded as usual, after the BISnp's
       BIConflict in M2S Req order when it sent one, and the device holds
       it until it receives that BISnp's BIRsp (see the neighbours'
       duties). Holding it in the handler would fill the read queue with
       requests that wait for the BIRsp.
   * - Host write to a line with an open BISnp
     - Never held for the BISnp. It is forwarded as usual and attached to
       the BISnp, whose BIRsp waits for the write's NDR completion.
   * - Snoop response with ``writeback`` set, the writeback not yet taken
       at the port
     - The BIRsp waits until the next write of the line that the port
       takes has been attached and has completed, and also for the writes
       of the next row.
   * - Snoop response while host writes to the same line, taken at the
       port before the response's edge, have not yet entered the pipeline
       (they may wait for a free way or a credit)
     - The handler compares the response's line with every write it holds
       between the port and stage A. The BIRsp waits until each matching
       write has been attached and has completed, whatever the
       ``writeback`` bit.
   * - Snoop response sampled at the edge at which the port takes a write
       of its line
     - The BIRsp waits until the write has been attached and has
       completed, and counts it once. With ``writeback`` set it is the
       flagged writeback, so no later write is waited for. With
       ``writeback`` clear it is held as in the row above.
   * - Host write to an open line entering stage A at the edge at which that
       line's BIRsp is sent
     - Not attached: the BISnp is answered, and the write is forwarded as
       an ordinary write.
   * - Host request to a line with a BISnp still in the FIFO
     - No check. The BISnp is behind the request in pipeline order, so its
       lookup collides with the request.
   * - Host read to a set with no free way
     - Waits at the head of the read queue until a way is free. Writes go
       on.
   * - Host write to a set with no free way
     - Takes the write spare entry, or waits at the head of the write queue
       while that is taken too. It then waits only for writes, which the
       device completes without waiting for a BIRsp.
   * - Host read and host write both waiting at their heads for a way of
       one set (the write because the spare is taken too) when a way of
       the set is freed
     - The way is free for both heads in the same cycle, and the turn
       between reads and writes decides, so the head of the kind that did
       not enter last takes it. The other head waits on. Its kind keeps
       the turn until it enters, so it takes the next way freed in the set
       (or a write the spare, if that frees first), unless the credits
       then admit only a write. When a read's way and a write's way are
       freed in the same cycle, both heads enter, and the one with the
       turn takes the lower way.
   * - Host request sampled at the port while the other head waits for a
       way of its set, around the completion that frees one
     - When nothing else contends (its queue is empty, no BISnp is waiting
       and both heads have credits), a request sampled at least one edge
       before the edge that samples the completion (DRS tag or NDR
       completion) competes for the way as a waiting head, and the turn
       decides as above. One sampled at that edge or later finds the way
       taken by the waiting head and waits for the next one.
   * - Host read with M2S Req credits at or below the reserve plus one
     - Waits. The reserve (``CTRL.reserve``, 2 after reset) is kept for
       BIConflicts, and one credit above it for writes. Credits promised to
       requests and BIConflicts already in the pipeline count as spent.
   * - Host write with M2S Req credits at or below the write reserve
     - Waits, counting promised credits as for a read. The write reserve
       is described with ``CTRL`` under Registers.
   * - Host read received after a host write to the same line that has not
       yet entered the pipeline
     - Waits until the write has entered.
   * - Host write received after a host read that is waiting
     - May enter ahead of it, even to the same line. The mesh stop must not
       rely on a write staying behind an earlier read.
   * - BISnp colliding with a host write whose completion has not arrived
       by the decision
     - The write is attached. The BIRsp waits for its NDR completion, whether
       the ack or the completion comes first.
   * - Two BISnps to one line
     - The device must not send a second BISnp to a line before the first
       one's BIRsp. If it does, the second waits at the FIFO head until the
       first one's BIRsp has been sent, and BISnps behind it wait too.
   * - BISnp with no snoop entry free
     - Waits at the FIFO head. Entries are reserved when a BISnp leaves the
       FIFO, so a BISnp that has left the FIFO always has one.
   * - BISnp leaving the FIFO while several snoop entries are free
     - It reserves the first free entry above the entry reserved last,
       wrapping around from the highest entry to entry 0. The first BISnp
       after a core reset reserves entry 0.
   * - Completion of a colliding entry between the lookup's read and its
       decision
     - Counts as completion first.
   * - Completion of an entry before the lookup's read
     - The entry is no longer valid, so the BISnp does not collide with it.
   * - Completion on DRS and BIConflictAck on NDR in one cycle
     - Completion first.
   * - Completion and BIConflictAck both on NDR
     - NDR order decides.
   * - Several colliding entries
     - One BIConflict. Each entry is ordered on its own, and ``after_count``
       counts those that completed first.
   * - BISnp colliding with the write spare entry
     - As for a way. The spare's ``open`` bit clears when that BISnp's snoop
       is issued, that is loaded into the handler's snoop output register,
       rather than at the ack, because the snoop may carry the spare's
       requester ID. The snoop may then still wait there for
       ``snp_req_ready``, and the spare may be taken again meanwhile.
   * - Conflict table write and a pending snoop-build read in one cycle
     - The write goes first and the read waits. Nothing is lost.
   * - Allocation of a way that a BISnp in flight has hit
     - Never. The free-way search treats every way that a BISnp between
       its read and its decision may hit as taken.
   * - Several snoop entries ready to snoop, or to answer
     - They take turns by entry index. A BIRsp goes to the first entry
       ready to answer above the entry of the last BIRsp, wrapping around
       to entry 0. The next entry to snoop is chosen in the cycle in which
       the previous snoop is issued, as the first entry then ready above
       it, and keeps its turn until its own snoop is issued. While no entry
       is chosen, the lowest ready entry is chosen, and a miss is issued in
       its decision cycle. After a core reset every turn starts at entry 0.
       Once an entry is ready to snoop, at most ``SNOOP_ENTRIES`` snoops of
       other entries are issued before its own. An entry whose response
       was sampled at edge R, with no write holding its BIRsp, sees at most
       ``SNOOP_ENTRIES`` - 1 other BIRsps driven from R + 2 before its own.
       Both bounds hold whatever the rates of ``snp_req_ready`` and of
       BIRsp credits.
   * - Several hits whose completions came first, each waiting for its
       conflict table row
     - Rows are read one at a time, each for the first waiting entry above
       the one read last. Once an entry waits, the row in hand and at most
       ``SNOOP_ENTRIES`` - 1 other rows are read before its own, and the
       entry is then ready to snoop.
   * - Snoop responses for the same entry twice
     - The second finds the entry not waiting and is an error.

Credits
-------

.. list-table::
   :header-rows: 1

   * - Channel
     - Credits
     - Handler's rule
   * - S2M BISnp
     - 32
     - One credit returned per BISnp read from the FIFO.
   * - S2M NDR
     - 8
     - One credit per message. ``crd`` is high in the second cycle after the
       one in which the message is valid, or later while the initial credits
       are still being returned.
   * - S2M DRS
     - 8
     - One credit per message. ``crd`` is high in the second cycle after the
       one in which the message is valid, or later while the initial credits
       are still being returned.
   * - M2S Req
     - up to 32
     - Counter starts at zero, one added per ``m2s_req_crd`` cycle, one
       spent per message sent.
   * - M2S BIRsp
     - up to 32
     - As for M2S Req.

After the core reset is released, the handler waits 8 cycles, counting the
cycle in which it leaves reset, so its first credit is high 7 cycles after
``snp_rsp_ready`` first rises. It then returns its initial receive credits one per cycle on each of its three
receive channels (32 on BISnp, 8 on NDR and 8 on DRS). The link layer must
do the same for M2S Req and M2S BIRsp, because its own synchronizer can
release a cycle apart from the handler's.

Errors
------

Each error drops the message without any change of state, sets its sticky
bit in ``ERR_STATUS`` and, if no error is captured yet, fills ``ERR_CAPTURE``
(of errors in one cycle, the lowest-numbered). An NDR or DRS message dropped
as an error still returns its credit.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Cause
     - Captured value
   * - 0
     - ``drs_free``
     - DRS tag for a tracker entry that is not valid
     - the tag's bits 10:0
   * - 1
     - ``ndr_free``
     - NDR completion for a tracker entry that is not valid
     - the tag's bits 10:0
   * - 2
     - ``ack_unopen``
     - BIConflictAck for a snoop entry with no BIConflict waiting
     - the tag's bits 6:0
   * - 3
     - ``rsp_idle``
     - Snoop response for a snoop entry that is not waiting for one
     - the snoop ID
   * - 4
     - ``req_crd``
     - M2S Req credit beyond 32
     - 0
   * - 5
     - ``birsp_crd``
     - M2S BIRsp credit beyond 32
     - 0
   * - 6
     - ``bisnp_over``
     - BISnp with the FIFO full (sent without a credit)
     - 0
   * - 7
     - ``ndr_opcode``
     - NDR message with an unknown opcode
     - the opcode

A completion tag from ``0x401`` to ``0x7FF``, or one whose reserved bits
(15:11) are not zero, names no entry and counts as a tag for a free entry.
So does an ack tag with any of its reserved bits (15:7) set.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. Every
other address reads as zero and ignores writes. All registers live in the
``clk_core`` domain and are reset by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0xB1C0_0101``
     - Block identifier in [31:16] and version in [15:0]. ``bih`` reads
       ``0xB1C0_0101`` in releases 1.1 to 1.3 (``0xB1C0_0100`` in release
       1.0), and ``bih64`` reads ``0xB1C1_0101``.
   * - ``0x0004``
     - ``CTRL``
     - RW
     - ``0x0000_0002``
     - [3:0] ``reserve``: M2S Req credits kept for BIConflicts (1 to 15; a write of 0 stores 1, because with no reserve a
       device that holds reads with their credits could starve the
       BIConflicts). Reads are checked against this value. Writes are
       checked against the write reserve, the lowest value that
       ``reserve`` has held since the last cycle in which the credits
       would have admitted a read. A lowered value reaches writes in the
       next cycle, and a raised one only once the credits in hand exceed
       it plus one plus those promised. The field may be written at any
       time, and no value takes from writes the credit that reads left
       them.
       Other bits read as zero.
   * - ``0x0008``
     - ``STATUS``
     - RO
     - 
     - [10:0] tracker entries in use (valid or open, 0 to 1,025, the
       spare included); [23:16]
       snoop entries in use; [24] quiet time active
   * - ``0x000C``
     - ``ERR_STATUS``
     - RW1C
     - 0
     - Sticky error bits 7:0 as in the error table. Writing 1 clears a bit.
   * - ``0x0010``
     - ``ERR_CAPTURE``
     - RO
     - 0
     - [15:0] captured value, [18:16] the error's bit number, [31] valid.
       Cleared when ``ERR_STATUS`` becomes zero. An error in the cycle in
       which a write clears the last set bit keeps its bit set, and
       ``ERR_CAPTURE`` keeps its value.
   * - ``0x0014``
     - ``DROP_COUNT``
     - RO
     - 0
     - Snoop responses dropped during the quiet time, saturating at
       ``0xFFFF_FFFF``
   * - ``0x0018``
     - ``BISNP_COUNT``
     - RO
     - 0
     - BISnps written into the FIFO (not one dropped as ``bisnp_over``),
       wrapping
   * - ``0x001C``
     - ``CONFLICT_COUNT``
     - RO
     - 0
     - BISnps that collided (BIConflicts sent), wrapping

Resets
------

**Core reset alone.** The tracker, the snoop engine, the FIFO pointers, all
credit counters and the control and status registers clear. While it is
asserted, ``host_req_rd_ready``, ``host_req_wr_ready`` and
``snp_rsp_ready`` are low, no credit is
returned and nothing is sent. After release the handler returns its initial
credits as above. For the quiet time of 1,024 cycles after release, snoop
responses are taken and dropped (each counts in ``DROP_COUNT``) and no
snoop is issued. BISnps and host requests are taken as usual, and
``STATUS[24]`` is high for exactly the quiet time. The mesh stop's longest
snoop delay, from a snoop to its response, must be under 1,000 cycles.
The quiet time is the 1,024 cycles from the one in which the handler
leaves reset, the cycle before ``snp_rsp_ready`` first rises. A snoop
response sampled at the edge at which ``snp_rsp_ready`` first rises, or at
any of the 1,022 edges after it, is dropped, and the first snoop appears at
the port 1,024 cycles after ``snp_rsp_ready`` first rises. Release 1.0 had a quiet time of 512 cycles and a bound
of 500. A register access that the handler accepted before the core reset
completes with the data that it read before the reset. A new access waits
until the core reset has been released. The handler accepts an access in
the ``clk_core`` cycle after the second ``clk_reg`` edge that samples
``reg_req`` high. A core reset pin that falls before that ``clk_reg`` edge
makes the access wait, and one that falls more than one ``clk_core`` cycle
after it leaves the access to complete with pre-reset data.

**Register reset alone.** The ``clk_reg`` side of the register port clears:
``reg_ack`` and ``reg_rdata`` go low, and no access starts while it is
asserted. The bus may raise ``reg_req`` in any ``clk_reg`` cycle after
``rst_reg_n`` rises, and the access starts once the synchronized reset has
released. The core-side handshake flops are reset by this reset,
synchronized into ``clk_core``, so an access in flight is dropped and its
write may or may not have taken effect. Nothing else changes.

Neighbours' duties
------------------

- The link layer resets with ``rst_core_n``, starts with zero credits, and
  returns its initial M2S credits no sooner than 8 cycles after it leaves
  reset.
- The device keeps at most one BISnp outstanding per line.
- While a BISnp to a line is outstanding, the device holds every host read
  of that line that reaches it until it receives the BISnp's BIRsp. When
  the BISnp's BIConflict arrives, the reads that reached the device before
  it may be served. It may keep such a read's M2S Req credit until then. It
  completes writes, answers BIConflicts with BIConflictAck, and returns the
  credits of writes and BIConflicts without waiting for any BIRsp.
- The port side delivers a DRS completion no later than a BIConflictAck
  that the device sent after it, so the handler sees the two in the order
  the device decided them.
- After a core reset the port side delivers no S2M message that answers an
  M2S message sent before the reset, and expects no BIRsp for a BISnp sent
  before it.
- The mesh answers every snoop within 1,000 cycles (500 for release 1.0),
  so that no response to a snoop sent before a core reset arrives after
  the quiet time. When a snoop finds a
  dirty line, the mesh first sends the line's writeback as a host write.
  It sets ``writeback`` in the response, and sends writes of the line in
  the response's cycle, as that field's description states. A snoop takes
  effect after any read fill that the mesh delivered before it.
- The mesh takes snoops without waiting for the handler to take a host
  request, because a write that waits for the spare entry may wait for a
  snoop's issue.
- The mesh never sends host opcode ``4'hF``.

Data path pass-through
----------------------

``dp_s2m_out`` equals ``dp_s2m_in`` delayed by exactly 2 ``clk_core`` cycles,
and ``dp_m2s_out`` equals ``dp_m2s_in`` delayed by exactly 2 cycles, in all
576 bits, every cycle, with no stall and no reset.
