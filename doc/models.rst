Protocol models of the back-invalidate handler
==============================================

We check the handler's protocol with two small Murphi models beside the
RTL. The message model follows one line through the BIConflict handshake at
message level, with the device, the link and the mesh around the handler.
The pipeline model follows the tracker and the shared pipeline edge by
edge, with the reservations, forwarding and holds that the specification
states. Both run in rumur (v2025.02.02-1, Debian package ``rumur``), whose C
output is compiled with ``gcc -O2 -mcx16`` and run on 4 threads.

``make model`` (or ``make -C model``) builds everything under
``build/model/`` and runs thirty-two configurations. Each one either must
pass, or must find one named counterexample that we keep on record. The
target fails if any result differs, if a model does not build, or if a run
takes more than five minutes. Each run leaves its log, with the full trace
of a counterexample, in ``build/model/NAME.log``. The message runs take a
few seconds together and the pipeline runs about twenty-four minutes with
their compilation. ``make -C model long`` adds two longer pipeline runs, each with a limit of
four hours.

Message model
-------------

``model/messages.m`` holds one line and these actors:

- the mesh, with a reader that sends one host read (a second reader can be
  switched in), and a cache that may hold the line dirty and sends its
  writeback either as an eviction or when snooped;
- the host port, an in-order queue in the mesh followed by the handler's
  one-deep ingress;
- the handler, with a tracker entry per request (``valid``, ``open``, order
  state), one snoop entry and the attached write;
- the link, with M2S Req and S2M NDR as ordered channels and S2M DRS as a
  separate ordered channel;
- the device, which sends one BISnpInv at any time, holds reads of the line
  while that BISnp is outstanding, answers the BIConflict, and stores and
  completes a write some time after taking it, so that a BIConflict taken
  in between is acked ahead of the write's completion.

Every step is one message taken or sent. A message that its receiver does
not expect in its present state (a completion for a free entry, an ack with
no conflict open, a response for an idle snoop entry, a BIConflict or BIRsp
with no BISnp outstanding) is an error. The model checks:

- ownership: the device never believes it owns the line while a host cache
  holds it exclusive or dirty;
- data: when the device takes the BIRsp, memory holds the latest data, so no
  BIRsp leaves ahead of a dirty writeback's completion;
- order: at the ack, each colliding request is ordered completion first
  exactly when its completion arrived first (a DRS completion in the ack's
  cycle counts as first), and exactly when the device served it before
  answering the BIConflict;
- deadlock: no state is stuck, and from every state all requests and the
  BISnp can still finish.

Cover points make the run fail unless it reaches a read of an open line
held by the device, a BIRsp that waits for an attached write, for a flagged
writeback, for a write in the ingress and for a colliding write ordered ack
first, both orders of a read's
completion and the ack, the DRS completion and ack in one cycle, a write
ordered completion first and a BISnp that collides with both requests.

Constants switch in the rules that we keep on record: where a read of an
open line waits (``READ_HOLD``: forwarded, the plan's held read, or the
one-entry read park), a device that serves reads during its BISnp
(``DEVICE_HOLDS_READS``), a DRS completion delivered behind a later ack
(``DRS_AHEAD_OF_LATER_ACK``), the meaning of the ``writeback`` flag
(``MESH_FLAG``), the handler's compare of the response with writes in its
ingress (``INGRESS_CHECK``), the attach of colliding writes that have not
completed by the decision (``ATTACH_COLLIDING_WRITES``, switched off for the
earlier rule, which attached only writes arriving while the BISnp was
open), a second reader (``SECOND_READ``) and the
order check against the device (``CHECK_DEVICE_ORDER``, switched off to show
the ownership failure behind it).

The message model leaves out BISnpCur and BISnpData, more than one line and
BISnp, credits, resets and every timing. The host's own coherence is not
modelled: the readers and the dirty cache send their requests in either
order, because the handler cannot rely on the mesh's order between agents.

Pipeline model
--------------

``model/pipeline.m`` takes one clock edge per step. It holds one tracker set
of ``WAYS`` ways (``valid``, ``open``, tag and kind), the host input
register, a BISnp FIFO of two with its output register, stage A, the array
stage (E4) with the lookup's snapshot, the decision at stage D (E5), the
M2S Req queue with its credit counter and promised count, ``ENTRIES`` snoop
entries with hit mask, order state and attached-write mask, the registers
that keep the entries' turns, and a device that holds reads of a line with
an outstanding BISnp. At the decision every hit way that holds a write
still valid is attached, beside the writes that enter stage A while their
line is open. Host requests name lines A and B, read or write, and BISnps
name A, B or C (C never has host traffic, so a third BISnp can be
outstanding). In each step the environment may present one host request,
one BISnp, one DRS completion, one NDR message (Cmp or ack) and one snoop
response, in any combination that the neighbours' duties allow, and sets
the mesh's snoop ready. With ``BIRSP_CREDIT_GAPS`` it may also withhold
the link's BIRsp credit.

The edges line up with the interface's fixed latencies, counted for each
message from the edge that samples it:

.. list-table::
   :header-rows: 1

   * - Edge
     - BISnp
     - Host request
   * - E0
     - (input register, folded into E1)
     - sampled into the input register
   * - E1
     - written into the FIFO
     - stage A: way and credit reserved, same-line check
   * - E2
     - FIFO read, snoop entry reserved
     - array write (the E4 stage of a BISnp), ``valid`` set
   * - E3
     - stage A
     - stage D: queued for M2S Req
   * - E4
     - array read, snapshot of the set registered
     -
   * - E5
     - decision: ``open`` set, BIConflict queued or snoop issued
     -

A completion or ack changes state at the edge after its input register, so
a DRS tag sampled at E4 acts at E5. After its ack an entry waits for the
mesh's snoop ready, which the environment may hold low for any number of
cycles but not for ever, and one snoop is issued per edge. A miss is
issued at its decision while no entry is chosen for the snoop port, and
otherwise it waits like an entry after its ack.

Snoop entries take turns by index, as in the handler. A BISnp leaving the
FIFO reserves the first free entry above the one reserved last, and a BIRsp
goes to the first entry ready to answer above the one answered last. The
snoop port keeps its chosen entry until that entry's snoop is issued, and
then chooses the first waiting entry above it, or the lowest waiting entry
while none is chosen. Each turn wraps around to entry 0, and every turn
starts at entry 0 in the start state. The handler registers its choice a
cycle ahead, and the model folds that register into the issue, so an entry
can be issued at the edge after it turns ready. With one snoop entry there
is nothing to choose, and a miss's snoop is folded into its response, which
loses nothing because the port then serves no other entry. ``TURNS`` at
false gives every pick to the lowest entry instead: a lower waiting entry
displaces the choice, and a miss goes ahead of a higher one. The model
checks:

- R1: no snoop entry is taken twice, no way is written while it is valid or
  open, and a host request that reaches the head of the M2S Req queue finds
  the credit that it reserved at stage A;
- no way is written while a conflict on it waits for its ack, and the
  spare is not written while a snoop that has it completion first waits
  for its issue, since the spare's requester ID is kept only in its flops;
- a BISnp never hits an entry that is only open, and every way that a lookup
  in flight hits is still valid or open while the free-way search runs;
- order: at the ack, a hit way is ordered completion first exactly when its
  request has completed;
- one BIRsp per BISnp: each BIRsp answers a BISnp that is outstanding, and
  the drain check below makes every BISnp get one;
- deadlock: at any time the environment may stop sending new requests and
  BISnps, and from then on the pipeline must drain. A state from which
  only the idle clock is left is reported as a deadlock;
- turns: with ``COUNT_TURNS``, once an entry waits for the snoop port, at
  most ``ENTRIES`` snoops of other entries are issued before its own, and
  once it is ready to answer, at most ``ENTRIES`` - 1 BIRsps of other
  entries are sent before its own. These are the bounds that
  *Specification* gives under "Snoop engine".

Cover points make the run fail unless it reaches a completion between read
and decision, every snoop entry taken with a BISnp waiting, a set full with
a request waiting, a request held at the credit reserve, a BIConflict
waiting for a credit, a BIRsp waiting for an attached write, one BISnp
hitting two ways, a read held by the device, a colliding write attached
at the decision and a miss waiting for the snoop of the chosen entry. With
``COUNT_TURNS`` they also need an entry passed by a snoop and by a BIRsp of
another entry. Where a configuration cannot reach one of them, the cover
is written to hold there.

The host side can be built in two ways. With ``HOST_QUEUES`` at 1 it is one
in-order queue of ``PORT_DEPTH`` entries, the plan's port. With 2 it is a
read queue and a write queue of one entry each, sampled through their own
ready: the heads alternate when both can go, a write may pass a waiting
read, and a read waits while the write queue holds a write to its line that
came before it.
``SPARE`` adds the write spare entry as a tracker entry beside the set, which
only writes take and which lookups compare like a way. ``WRITE_CREDIT`` keeps
that many credits above the reserve for writes, so a read needs credits
above reserve + 1 + promised. ``WRITEBACK_HOLD`` compares each snoop response
with the writes waiting in the host queues, and on a match the BIRsp waits
until a write attached to the entry has completed, as for a response with
``writeback`` set. ``SPARE_CLOSE`` chooses when the spare's ``open`` bit
clears: ``AT_ACK`` like a way's, ``AT_ISSUE`` when the colliding BISnp's
snoop is issued, as the specification states, or ``AT_BIRSP``.
``SNOOPS_WAIT_FOR_WRITES`` gives a mesh that takes no snoop while the write
queue is full. ``RESERVE_WRITTEN`` lets software switch ``CTRL.reserve``
between ``RESERVE`` and that value between any two edges until arrivals
stop. Reads are checked against the reserve, and writes against the write
reserve, the lowest reserve since the last edge at which the credits would
have admitted a read. ``WRITE_RESERVE_LAGS`` at false checks writes against
the reserve as it stands. The host-queue runs cover a write passing a
waiting read, a read waiting for an earlier write to its line, a read
beside a later one that does not hold it, a write taking the spare while
the set is full and a read waits, a BISnp hitting the spare, a write
passing a read that waits at the credit kept for writes, a BIRsp held for
a write in a host queue, and a write that waits for the spare while the
set is full and the spare's snoop waits to be issued. With a reserve
written they also cover a write that the write reserve admits below a
raised reserve.

Three configurations carry the checks, and all three pass:

- ``pipeline``: 2 ways, 2 snoop entries, reserve 1 and one credit above it,
  BISnps to all three lines, three host requests and three BISnps per run.
  Three BISnps contend for the two entries.
- ``pipeline-two-credits``: two credits above the reserve, BISnps to line A
  only and no limit per run. Two host requests are in flight, back to back.
- ``pipeline-three-ways``: 3 ways, 4 credits, BISnps to A and B, three host
  requests and two BISnps per run. Two undecided BISnps can stand ahead of
  an admitted host request. This run folds a miss's snoop into its response
  (``MISSES_AT_PORT`` at false), which admits every order of the other
  entry's snoop that the port admits, and more. With misses at the port it
  needs 1,035,882 states and about 270 seconds, too close to the limit.

These three keep one host input register, no spare and no writeback hold,
and the link never holds back a BIRsp credit.
The host-queue configurations check the host side against a device that
holds reads of a line with an outstanding BISnp, together with their
credits, until the BIRsp. They use 2 ways, since the model has only the one
set and two held reads fill it as four do in the handler, one snoop entry,
BISnps to A only, reserve 1, 4 credits, four host requests and two BISnps
per run:

- ``pipeline-host-queues``: two queues, the spare, one credit kept for
  writes and the spare's ``open`` bit cleared at the snoop's issue. It
  passes.
- ``pipeline-one-host-queue``: the plan's one in-order queue of two entries
  with neither spare nor write credit deadlocks. The device holds two
  reads of A with their credits, the set is full, and the writeback of A
  at the head of the port never gets a way. The BIRsp, which the device
  needs before it serves the reads, waits for that writeback.
- ``pipeline-one-queue-with-spare``: the same queue with the spare and the
  write credit deadlocks too. A third read of A waits for a way at the head
  and the writeback behind it never reaches the spare.
- ``pipeline-no-spare``: two queues and the write credit without the spare.
  The writeback waits at the write head for a way of the full set.
- ``pipeline-no-write-credit``: two queues and the spare with 3 credits and
  none kept for writes. The two held reads leave the credits at the
  reserve, and the writeback waits at the write head for a credit while
  the spare is free.
- ``pipeline-spare-open-to-birsp``: ``pipeline-host-queues`` with the
  spare's ``open`` bit kept until the BIRsp deadlocks (case 13).
- ``pipeline-spare-open-to-ack``: the same with the bit cleared at the
  ack, like a way's, lets a write take the spare before the snoop has read
  its requester ID (case 14).
- ``pipeline-snoops-behind-writes``: the design's rule with a mesh that
  takes no snoop while the write queue is full deadlocks (case 15).
- ``pipeline-reserve-written``: ``pipeline-host-queues`` with software
  switching the reserve between 1 and 2 at any time. It passes.
- ``pipeline-reserve-raised-at-once``: the same with writes checked
  against the reserve as it stands deadlocks (case 16).

The turn configurations count, for each waiting entry, the snoops and
BIRsps of the other entry. They use 2 ways, 2 snoop entries, reserve 1 and
one credit above it, BISnps to A and B with no limit per run, and two host
requests per run, so most BISnps miss and the misses load the snoop port
as a BISnp flood does in the handler:

- ``pipeline-turns``: the link may also hold back the BIRsp credit for any
  number of edges (``BIRSP_CREDIT_GAPS``). It passes, and no entry waits
  behind more than one snoop or one BIRsp of the other entry.
- ``pipeline-lowest-first-snoops``: lowest entry first, with every BIRsp
  credit in hand. Entry 1 waits for the snoop port while three snoops of
  entry 0 are issued ahead of it (case 17).
- ``pipeline-lowest-first-birsps``: lowest entry first with gaps in the
  BIRsp credit, and three BISnps per run so that only the BIRsp bound can
  fail. Entry 1 is ready to answer while entry 0 is answered twice
  (case 18).

The pipeline model leaves out the mesh's writebacks and the ``writeback``
flag (it answers any issued snoop at any time). A writeback waiting in the
handler holds the BIRsp only through ``WRITEBACK_HOLD``, which stands for
both. It also leaves out the queues' depth of three (one entry each here),
the set hash, BIRsp channel contention other than the credit gaps of the
turn runs, the conflict table's port and its turn, a second BISnp to an
open line (R12, which the device never sends here), resets and error
handling. The two long configurations pass (``make -C model long``, 4
threads each, on the model with the write reserve, the read order and the
turns): the first configuration without its per-run limits in 1,892
seconds (9,447,620 states), and the credit check at reserve 2 in 248
seconds (907,146 states). BISnps to two
lines with two credits above the reserve and no limits are left out for
their size, and the case is cut into the second and third
configurations.

Decisions
---------

The models had to fix these points. Each is a rule that the specification
must state, and the ones marked *new* are not in it yet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Decision in the models
   * - Device and reads
     - *New wording.* The device holds every read of the line that reaches
       it while its BISnp is outstanding, and may serve those that arrived
       ahead of the BIConflict when the BIConflict comes, before its ack.
       It cannot tell on a read's arrival whether a BIConflict will follow.
   * - Device, writes and credits
     - The device completes writes, answers BIConflicts and returns their
       M2S Req credits without waiting for a BIRsp. In the host-queue runs
       it keeps a held read's credit until the BIRsp, and in the others it
       returns it when it sets the read aside.
   * - DRS and ack
     - The link delivers a DRS completion no later than a BIConflictAck
       that the device sent after it.
   * - Fill and snoop
     - The mesh applies a snoop after every read fill that left the handler
       before it. The model delivers the fill when the handler takes the
       DRS tag, because the pass-through is fixed at 2 cycles and every
       snoop leaves later.
   * - Writeback flag
     - ``writeback`` is set for a writeback of the line that the host port
       has not taken when the response leaves, and the BIRsp then waits for
       an attached write's completion. A write of the line that the port
       has taken but that has not entered the pipeline holds the BIRsp in
       the same way.
   * - The E4 snapshot
     - Completions matched at E4 are applied to the snapshot, so they come
       before the read and do not collide. Acks matched at E4 are not, so
       the snapshot's ``open`` bits are those before the edge.
   * - Between read and decision
     - A completion matched at E5 reaches the decision and counts as
       completion first.
   * - Attach and BIRsp in one cycle
     - *New.* A write that enters stage A at the edge at which its snoop
       entry sends the BIRsp is not attached, and the freed entry starts
       clean.
   * - Credit check
     - A host request enters stage A only while the credits in hand exceed
       the reserve plus everything promised: host requests from stage A on
       and queued BIConflicts. The model also counts every BISnp between
       its FIFO read and its decision, which matters only below a reserve
       of 2 (see Findings). Every message, host request or BIConflict, is
       sent only with a credit in hand.
   * - Colliding writes
     - At the decision, each hit way that holds a write whose completion
       has not been matched by that edge is attached to the snoop entry,
       and the BIRsp waits for its completion whether the ack or the
       completion comes first.
   * - Arbitration
     - The host side and the BISnp side alternate when both are ready, and
       so do the read head and the write head.
   * - Host queues
     - A read waits at its head while the write queue holds a write to its
       line that came before it, and a later write does not hold it. A
       write whose set is full takes the spare, and a read leaves one
       credit above the reserve to writes. Writes are checked against the
       write reserve, so a raised reserve reaches them only once the
       credits would admit a read under it (case 16).
   * - Spare and ``open``
     - The spare's ``open`` bit clears when the colliding BISnp's snoop is
       issued, neither at the ack nor at the BIRsp (cases 13 and 14).
   * - Mesh and snoops
     - The mesh takes snoops without waiting for the handler to take a
       host write (case 15).
   * - M2S Req order
     - Host requests pass stage D like BISnps and are queued there, so M2S
       Req keeps pipeline order.
   * - Back-to-back requests
     - A new host request can be sampled in the cycle in which the one
       before it leaves the input register, or the head of its queue.
   * - Snoop entry turns
     - A free entry, the snoop port and the BIRsp each go to the first
       entry above the one served last, wrapping around to entry 0, so
       that no entry waits without bound. A miss is issued at its decision
       only while no entry is chosen for the snoop port.
   * - Entry release
     - One BIRsp per cycle. With a credit in hand the model sends the
       BIRsp and frees the entry at the edge at which the response
       arrives, earlier than the interface's R + 2 and R + 3, which only
       shortens the turnaround.

Results
-------

Rumur v2025.02.02-1, 4 threads, packed state off. The state count of a run
that stops at a counterexample varies from run to run with thread timing.

.. list-table::
   :header-rows: 1
   :widths: 32 38 14 9 7

   * - Run
     - Setting
     - Result
     - States
     - Seconds
   * - ``messages``
     - as specified
     - pass
     - 1,091
     - 0
   * - ``messages-two-reads``
     - a second read of the line
     - pass
     - 9,976
     - 0
   * - ``messages-held-read``
     - read held at the port (plan)
     - deadlock
     - 128
     - 0
   * - ``messages-parked-reads``
     - one-entry read park, two reads
     - deadlock
     - 5,082
     - 0
   * - ``messages-device-serves-reads``
     - device serves reads during its BISnp
     - two owners
     - 68
     - 0
   * - ``messages-late-drs``
     - DRS delivered behind a later ack
     - order wrong
     - 43
     - 0
   * - ``messages-late-drs-ownership``
     - the same, order check off
     - two owners
     - 89
     - 0
   * - ``messages-eviction-in-ingress``
     - no compare with the ingress
     - stale data
     - 404
     - 0
   * - ``messages-eviction-in-mesh``
     - flag only for a dirty line found
     - stale data
     - 371
     - 0
   * - ``messages-flag-for-eviction``
     - flag for every earlier eviction
     - deadlock
     - 475
     - 0
   * - ``messages-write-ack-first``
     - only writes arriving while open are attached
     - stale data
     - 628
     - 0
   * - ``pipeline``
     - 2 ways, reserve 1 + 1, BISnps to A, B, C, 3 + 3 per run
     - pass
     - 1,003,258
     - 204
   * - ``pipeline-two-credits``
     - 2 ways, reserve 1 + 2, BISnps to A
     - pass
     - 148,980
     - 29
   * - ``pipeline-three-ways``
     - 3 ways, 4 credits, BISnps to A, B, 3 + 2 per run, misses folded
     - pass
     - 856,494
     - 240
   * - ``pipeline-no-exclusion``
     - two credits, no free-way exclusion
     - pass
     - 148,980
     - 28
   * - ``pipeline-no-forwarding``
     - two credits, no forwarding into the decision
     - order wrong
     - 4,240
     - 1
   * - ``pipeline-decided-conflicts-only``
     - three ways, credit check without BISnps in flight
     - credit spent
     - 337,493
     - 64
   * - ``pipeline-no-reserve``
     - reserve 0, 2 credits, BISnps to A, B
     - pass
     - 431,902
     - 70
   * - ``pipeline-no-reserve-credits-held``
     - the same, device keeps held reads' credits
     - deadlock
     - 57,842
     - 6
   * - ``pipeline-host-queues``
     - two queues, spare, write credit, device keeps held reads' credits, spare closed at the snoop's issue, 4 + 2 per run
     - pass
     - 605,228
     - 96
   * - ``pipeline-one-host-queue``
     - one in-order queue (plan)
     - deadlock
     - 30,069
     - 1
   * - ``pipeline-one-queue-with-spare``
     - one in-order queue with spare and write credit
     - deadlock
     - 74,097
     - 7
   * - ``pipeline-no-spare``
     - two queues without the spare
     - deadlock
     - 44,656
     - 3
   * - ``pipeline-no-write-credit``
     - two queues, 3 credits, no write credit
     - deadlock
     - 27,330
     - 2
   * - ``pipeline-spare-open-to-birsp``
     - spare closed at the BIRsp
     - deadlock
     - 475,828
     - 66
   * - ``pipeline-spare-open-to-ack``
     - spare closed at the ack
     - spare rewritten
     - 213,836
     - 25
   * - ``pipeline-snoops-behind-writes``
     - mesh takes no snoop while the write queue is full
     - deadlock
     - 314,622
     - 42
   * - ``pipeline-reserve-written``
     - host queues, reserve switched between 1 and 2
     - pass
     - 1,575,992
     - 240
   * - ``pipeline-reserve-raised-at-once``
     - the same, writes checked against the reserve as it stands
     - deadlock
     - 147,987
     - 14
   * - ``pipeline-turns``
     - turns counted, BIRsp credit gaps, BISnps to A, B, 2 + unlimited
     - pass
     - 307,590
     - 105
   * - ``pipeline-lowest-first-snoops``
     - the same, lowest entry first, no credit gaps
     - snoop wait
     - 71,119
     - 11
   * - ``pipeline-lowest-first-birsps``
     - lowest entry first, credit gaps, 2 + 3 per run
     - BIRsp wait
     - 61,115
     - 14
   * - ``pipeline-unlimited`` (long)
     - ``pipeline`` without limits per run
     - pass
     - 9,447,620
     - 1,892
   * - ``pipeline-decided-conflicts-reserve-two`` (long)
     - three ways, reserve 2, 5 credits, without BISnps in flight, misses folded
     - pass
     - 907,146
     - 248

Counterexamples and testbench cases
-----------------------------------

Each counterexample below is a testbench case, with what to drive and what
must come out. The bench's device and mesh models keep the neighbours'
duties, so where a case breaks a duty, the bench drives the legal case next
to it and its models check the duty.

**1. Read held at the port (R11).** The plan's rule hangs: BISnpInv(X) is
open and its snoop finds X dirty, the mesh sends a read of X and then the
writeback of X, and the held read keeps the writeback out, so the BIRsp
never leaves. Drive BISnpInv(X) with X dirty in the mesh model, and a host
read of X sampled at the BISnp's E2 or later. Expect the read on M2S Req
behind the BIConflict (or right away on a miss), the writeback forwarded
and attached, the BIRsp after the writeback's NDR Cmp, and the read's DRS
tag only after that BIRsp.

**2. Two reads of one line (R14).** With the one-entry park, two reads of X
ahead of X's writeback hang the port: the first takes the park, the second
waits at the port with the writeback behind it. Drive BISnpInv(X) with X
dirty and two host reads of X ahead of the writeback. Expect all three
forwarded, the BIRsp after the writeback completes, and both reads served
after it.

**3. Device serves a read during its BISnp.** A read of X that reaches the
device while BISnpInv(X) is outstanding and is served at once ends with two
owners: the BIRsp says the host has nothing, and the reader then installs
the line. Note that a read forwarded after the BIRsp left can still reach
the device first, because M2S Req and M2S BIRsp are separate channels.
Drive BISnpInv(X) with nothing to collide with and a host read of X
sampled after its E2, so that the read is forwarded while the BISnp is
open, and let the device model receive the read before the BIRsp. Expect
the read's DRS tag only after the device model has taken the BIRsp. The device model must flag any read it serves during
its BISnp unless the read reached it ahead of the BIConflict.

**4. DRS completion behind a later ack (R21).** The device serves a read of
X, sends BISnpInv(X), and answers the BIConflict. If the link delivers the
ack first, the handler orders the snoop ahead of the read, the snoop finds
the reader empty, BIRspI goes out, and the reader then installs the line
while the device believes it owns it. Drive a host read of X, let the device
serve it, then BISnpInv(X), and deliver the DRS tag in the same cycle as the
ack, and in a second run one cycle before it. Expect completion first in
both: the snoop has ``after`` = 1, ``after_count`` = 1 and the reader's
``req_id``. The device model must never deliver the DRS tag later.

**5. Eviction in the ingress (R20).** The cache evicts dirty X, the port
takes the writeback and it waits ahead of stage A (set full, or M2S Req
credits at the reserve). BISnpInv(X) arrives, the snoop finds X gone, and
the mesh answers with ``writeback`` clear. Without the compare of the
response with the writes in the ingress, the BIRsp leaves before the write.
Drive exactly that. Expect the BIRsp only after the write has entered the
pipeline, been attached and completed.

**6. Eviction still in the mesh (R20).** As case 5, but the port has not
taken the writeback yet when the mesh answers. A flag set only for a dirty
line found by the snoop lets the BIRsp out ahead of the data. Drive the
writeback with ``host_req_wr_ready`` low when the response leaves, and the
response with ``writeback`` set. Expect the BIRsp only after the write has
been attached and completed.

**7. Flag for an earlier eviction.** The cache evicts dirty X, and the write
is forwarded and completes before BISnpInv(X) arrives. A mesh that flags
that earlier eviction holds the BIRsp for an attached write that never
comes. Drive the eviction, wait for its NDR Cmp, then BISnpInv(X). Expect
the BISnp to miss, the response with ``writeback`` clear, and the BIRsp
right after it. The mesh model must not set the flag here.

**8. Completion between read and decision (R16, R3).** Drive a host write of
X, wait for it on M2S Req, and then drive BISnpInv(X) with nothing
contending. Sample the write's NDR Cmp at the BISnp's E4. Expect the
BIConflict from E6 and, after the ack, a snoop with ``after`` = 1. In a
second run, sample the Cmp at E3: the BISnp then misses and the snoop
leaves from E6 with no BIConflict. Without the forwarding the model orders
the first run ack first.

**9. Credit check at reserve 1 (R1).** Set ``CTRL.reserve`` to 1 and give 4
M2S Req credits. Forward host reads of X and of Z and let the device model
hold both (their BISnps are outstanding). Drive BISnpInv(X) and BISnpInv(Z)
so that they enter stage A in consecutive cycles, and a host write of X that
enters stage A right behind them. Expect M2S Req to carry BIConflict X,
BIConflict Z and then the write, the write only after a credit has come
back, and ``m2s_req_valid`` never high without a credit. A credit check that
counts only decided BIConflicts admits the write with a credit that the two
BIConflicts then take.

**10. Reserve 0 with credits kept.** With ``CTRL.reserve`` at 0 and 2
credits, a host read of X and BISnpInv(X) sampled at the same edge and a
second read of X one cycle later send both reads ahead of the lookup. A
device that keeps the credits of held reads then leaves the BIConflict
without a credit, and nothing moves. Drive a write of 0 to ``CTRL.reserve``
and expect 1 on read-back, and drive the traffic with the device model
returning credits freely. Expect it to complete.

**11. Colliding write ordered ack first (R25).** A cache evicts dirty X and
the write is forwarded. BISnpInv(X) collides with it, and the device answers
the BIConflict before it has stored the write, so the ack arrives ahead of
the write's NDR Cmp. The snoop finds no copy. When only writes arriving
while the BISnp is open are attached, the BIRsp leaves while memory is
stale (``messages-write-ack-first``). Drive a host write of X, let the device
model take it and hold its completion, then drive BISnpInv(X) and return
the BIConflictAck before the Cmp. Expect a snoop with ``after`` = 0 and the
BIRsp only after the write's Cmp. In a second run return the Cmp first, and
expect ``after`` = 1.

**12. Writeback behind held reads (R26).** BISnpInv(X) is open and the
device holds every read of X that reaches it, with its credit, until the
BIRsp. Held reads fill set(X) (two in the model, four in the handler) and
take credits. The writeback of X, for which the BIRsp waits, then finds no
way at the head of a single port (``pipeline-one-host-queue``), waits behind
a further read of set(X) at that head although a spare is there
(``pipeline-one-queue-with-spare``), finds the set full at the write head
without a spare (``pipeline-no-spare``), or finds the credits at the
reserve without a credit kept for writes (``pipeline-no-write-credit``).
Set ``CTRL.reserve`` to 2 and give 7 credits. Drive BISnpInv(X), then four
host reads of X that the device model holds with their credits, a fifth
read to set(X), and the writeback of X, with a snoop response that has
``writeback`` set or that finds the write in the write queue. Expect the
writeback to pass the fifth read, leave with tag ``0x400``, complete, and
only then the BIRsp, after which the device model serves the reads and the
fifth read enters.

**13. Spare open until the BIRsp.** Two reads of X fill set(X) and a write
of X takes the spare. The device sends BISnpInv(X) before the reads reach
it, so it holds them with their credits. The write's Cmp is matched at the
BISnp's E5, so it is ordered completion first and not attached, but the hit
sets the spare's ``open`` bit. After the ack, the snoop finds X dirty in a
cache that read it before the BISnp, and that cache's writeback waits in
the write queue, holding the BIRsp. The set is full of held reads and the
spare stays open until the BIRsp, so nothing moves
(``pipeline-spare-open-to-birsp``). With the bit cleared at the snoop's
issue the run passes (``pipeline-host-queues``). In the handler, drive four
reads of X and a write of X into set(X), BISnpInv(X) so that the device
model holds the reads, the write's Cmp at the BISnp's E4, and a second
writeback of X with the snoop response. Expect the second writeback to
take the spare once the snoop has been issued, and the BIRsp after its
Cmp.

**14. Spare freed at the ack.** As in case 13, two reads of X fill set(X),
a write of X takes the spare and BISnpInv(X) hits all three, and the
write's Cmp arrives before the ack, so the spare is ordered completion
first. Its snoop must carry the write's requester ID, which only the
spare's flops hold. If the spare's bit clears at the ack like a way's and
the mesh holds its snoop ready low for two cycles, a second write of X
finds the set full, takes the spare and overwrites that ID before the
snoop is issued (``pipeline-spare-open-to-ack``). Drive the traffic of case
13 with the Cmp before the ack, hold ``snp_req_ready`` low for several
cycles after the ack, and drive a second write of X. Expect it to wait in
the write queue until the snoop has left, and the snoop to carry
``after`` = 1, ``after_count`` = 1 and the first write's requester ID.

**15. Mesh holding snoops behind writes.** With the spare's bit cleared at
the snoop's issue, a mesh that takes no snoop while it cannot hand over a
host write deadlocks: the write waits for the spare, the spare waits for
the snoop's issue and the snoop waits for the write to be taken
(``pipeline-snoops-behind-writes``). Drive case 14 with the host write
queue full. Expect the snoop to leave while the writes wait, and the
second write to take the spare after it. The mesh model must keep
``snp_req_ready`` independent of ``host_req_rd_ready`` and
``host_req_wr_ready``.

**16. Reserve raised under held reads.** Two reads of X fill set(X), the
device holds them with their credits until the BIRsp of BISnpInv(X), and
2 credits are left at a reserve of 1, one above the reserve for writes.
The writeback of X waits in the write queue and holds the BIRsp. Software
then raises the reserve to 2. A write check against the reserve as it
stands needs 3 credits, so the writeback never enters
(``pipeline-reserve-raised-at-once``). With the write reserve, which stays
at 1 until the credits would admit a read under 2, the run passes. In the
handler, set ``CTRL.reserve`` to 1, drive BISnpInv to seven lines in sets
of their own, hold their responses, and send four reads of each line,
which the device model holds with their credits, so that 4 credits are
left. Write 15 to ``CTRL.reserve`` and let every snoop find its line dirty.
Expect the seven writebacks to take the spare one after another and each
BIRsp after its writeback's Cmp. Repeat with the reserve lowered from 15 to
1 while the reads of three lines wait for credits, and with random values
written throughout.

**17. Misses ahead of a waiting entry.** With the lowest entry first, entry
1 waits for the snoop port while the mesh holds its ready low. Entry 0
answers its BISnp, takes the next BISnp from the FIFO, misses, and its
snoop leaves at the decision ahead of entry 1, as a lower entry than the
choice. This repeats for as long as BISnps arrive
(``pipeline-lowest-first-snoops``). With turns the miss waits while entry 1
is chosen. In the handler, keep the BISnp FIFO full of misses, answer each
snoop 72 cycles after it is taken, and raise ``snp_req_ready`` one cycle in
two (``+test=snoop_fairness``). Expect every entry ready to snoop to see at
most ``SNOOP_ENTRIES`` other snoops before its own.

**18. BIRsps ahead of an entry ready to answer.** With the lowest entry
first and gaps in the BIRsp credit, entries 0 and 1 are ready to answer at
the same edge and entry 0 goes. Entry 0 then takes a new BISnp, is
answered again at the next credit, and entry 1 still waits
(``pipeline-lowest-first-birsps``). In the handler, drive the traffic of
case 17 with ``snp_req_ready`` high and a BIRsp credit returned every third
cycle. Expect every entry ready to answer to see at most
``SNOOP_ENTRIES`` - 1 other BIRsps before its own.

Findings
--------

- The device duty in *Interface* says that the device holds reads that
  reach it after the BIConflict, or all of them when the BISnp collided
  with nothing. A device cannot know on a read's arrival whether a
  BIConflict will follow, so in practice it must hold every read of the
  line while its BISnp is outstanding (case 3), and may serve those that
  came ahead of the BIConflict once that arrives. The table row under
  "Where requests meet" also says "until it has sent that BISnp's BIRsp",
  where the device receives the BIRsp.
- The mesh duty in *Interface* sets ``writeback`` when a snoop finds the
  line dirty, while the field's own definition also covers an eviction
  that the port has not taken. The duty should follow the field: a flag
  for a found dirty line only leaves case 6 open, and a flag for every
  earlier eviction hangs case 7.
- With ``CTRL.reserve`` at 1, now its lowest value, two undecided BISnps
  ahead of a host request can spend the credit that it reserved at stage A
  (case 9). Nothing is lost as long as every message is sent only with a
  credit in hand, but "credits promised count as spent" holds only from a
  reserve of 2, unless the check also counts the BISnps between FIFO read
  and decision. The reserve-2 run passes.
- With the device returning credits freely, a reserve of 0 does not
  deadlock (``pipeline-no-reserve`` passes). The deadlock behind the
  lower limit of 1 needs a device that keeps held reads' credits (case
  10), which *Interface* now allows, so the limit is needed.
- Under the E4 rule the free-way search's exclusion of the ways that a
  BISnp between read and decision may hit never takes effect. Every way
  that such a BISnp hits is still valid or open while the search runs, and
  the run without the exclusion passes. The exclusion is harmless, and it
  could go if the search path needs the time.
- The message model's device now stores a write some time after taking
  it, so a colliding write can be ordered ack first. Attaching only the
  writes that arrive while the BISnp is open then lets the BIRsp overtake
  the data (case 11). The rule of *Specification* that attaches every
  colliding write without its completion at the decision passes, in the
  message model and in every pipeline run.
- Each part of the host-side fix for R26 is needed. Two queues alone, the
  spare alone or the write credit alone each leave a deadlock (case 12),
  and all three together pass with a device that keeps held reads'
  credits.
- The spare's ``open`` bit is set by a hit even when the write's
  completion arrives between read and decision, so that write is not
  attached. Kept until the BIRsp, the bit deadlocks when the BIRsp waits
  for a writeback that needs the spare (case 13). Cleared at the ack like a
  way's, it lets a second write overwrite the spare's requester ID before
  a delayed snoop has read it (case 14). Cleared at the snoop's issue, as
  *Specification* now states, every host-queue check passes. A write may
  then wait for the issue, so the mesh must take snoops while a host write
  waits, or it deadlocks (case 15).
- A reserve that reaches writes at once lets software take from writes
  the credit that the read check left them. Raised while the device holds
  reads with their credits, it deadlocks the writeback that the BIRsp
  waits for (case 16). Writes checked against the lowest reserve since the
  credits last admitted a read pass.
- Lowest entry first lets an entry wait without bound whenever an output
  runs slower than the BISnp demand, at the snoop port (case 17) and at
  the BIRsp (case 18), because a low entry is always ready again before a
  high one gets its turn. With turns by index, as *Specification* now
  states under "Snoop engine", every BISnp is answered within a bound:
  ``pipeline-turns`` passes with no limit on BISnps, and with two entries
  an entry never waits behind more than one snoop or one BIRsp of the
  other entry.
- The pipeline model does not check R12 (a second BISnp to an open line)
  and has R13's queueing at stage D built in, so it covers neither case on
  its own. The message model does cover R14 (cases 2 and
  ``messages-parked-reads``).
