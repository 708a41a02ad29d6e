Design review of the back-invalidate handler
============================================

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. R1 to R10 come from that review.
R11 to R24 were found later, while the interface, the specification, the
protocol models and the layout were worked out. R25 to R28 come from a
second review of the plan, which worked cases through it by reading alone.
R30 to R41 come from a review of the clock-gating plan of revision 1.2,
made by reading the RTL, the documents and release 1.0's timing reports.
R42 to R46 come from a review of the plan for ``bih64``, the 64-entry
derivative of revision 1.3, made by reading the requirements, the
specification, the RTL and testbench, and the first layout's reports.
R47 to R56 come from a review of the area recovery of release 1.4, made by
reading the requirements, the specification's floorplan and its
derivation of the new outline, and the layouts of release 1.3 and of the
new outline, with a timing session of its own on the final databases.
R57 to R63 were found in release 1.4 by working cases through its RTL in
simulation and by setting its targets and constraints against the
requirements.
Each row gives the failing case, the fix now in the specification (or why
there is none), and the testbench run or other check that covers it. The
models' counterexamples are described as testbench cases in *Protocol
models of the back-invalidate handler*. Testbench runs are named by their
``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one snoop entry free, BISnp B1 leaves the FIFO at E2 but took
       its entry only at E5, so B2 to B4, leaving in the next three cycles,
       also saw it free, and B2 reached its decision without one. Three
       back-to-back host requests passed a credit check at reserve + 1 the
       same way, and two requests passed a set with one free way.
     - high
     - Resources are reserved at admission. A BISnp takes its entry at the
       FIFO read, a host request its way and credit as it enters stage A,
       and every check counts what is in flight ahead.
     - ``limits``, pipeline model
   * - R2
     - A BISnp hitting two ways owed two conflict records in one cycle, and
       a second colliding BISnp in the next cycle made three writes in two
       cycles on the single-port table that acks also read. A record was
       lost and its snoop never resolved.
     - high
     - One conflict and one BIConflict per BISnp, tagged with its snoop
       entry. Hit mask and order stay in the entry's flops, and the table
       row holds the four payloads, written once and read once.
     - ``conflicts`` (four-way hit, colliding BISnps back to back)
   * - R3
     - Ack at cycle t, DRS completion at t + 1. The ack waited for a table
       read while the completion was matched in flops at t + 2, so the
       snoop was ordered after the request although the ack came first.
       An NDR completion behind the ack was reordered the same way.
     - high
     - Acks, DRS tags and NDR completions are matched against the snoop
       entries in the cycle after their input registers. NDR keeps its
       arrival order, and a DRS completion with an ack in one cycle is
       completion first.
     - ``conflicts`` (a cycle apart both ways and in one cycle, on DRS and
       NDR), message model
   * - R4
     - A core evicts dirty line X while BISnpInv(X) is open. The write was
       held until BIRsp, so the snoop found the line gone, BIRsp told the
       device that memory was current, and the write landed after stale
       data was used. A mesh that answers a dirty snoop only after its
       writeback is taken hung the port.
     - high
     - A host write to an open line is never held. It is forwarded and
       attached, and the BIRsp waits for its NDR completion.
     - ``conflicts`` (eviction during a BISnp), message model
   * - R5
     - The handler and the link layer leave a core reset up to a cycle
       apart, and a credit returned in that cycle was lost for good. Snoop
       responses still in the mesh matched new entries after the reset, so
       a BIRsp went out before the host caches were snooped.
     - high
     - Both sides return credits from 8 cycles after release. For 512
       cycles after release, responses are dropped and counted and no
       snoop is issued, and the mesh answers within 500 cycles.
     - ``reset_core``
   * - R6
     - A core reset during a register read cleared the ack and read-data
       flops while the register side, a synchronizer stage behind, took the
       ack and latched zero, or sampled the data as it changed.
     - medium
     - The core-side handshake flops are reset by the register reset
       synchronized into ``clk_core``. An accepted access completes with
       its pre-reset data, and the core reset only holds off new ones.
     - ``reset_core`` (reset during a read), sign-off crossing check
   * - R7
     - At 768 entries with uniformly random lines, about 35% of arrivals
       find their set full and the in-order host port waits, so the rate
       falls to about 0.3 message per cycle.
     - medium
     - None in the structure. Parking those requests would take about 64
       entries in flops, which the size target rules out. The goal holds
       for evenly spread lines, and random rates are reported without a
       goal.
     - ``workload``, ``random``
   * - R8
     - A snoop entry was promised at the FIFO read, three cycles before
       its allocation, and could be promised again only a cycle after its
       release, so it turned over in 84 cycles and 64 entries gave 762
       BISnps per 1,000 cycles.
     - medium
     - The round trip is defined as the entry's turnaround from reservation
       to reservation, which is the mesh's delay plus 8 cycles, and the
       bench's mesh answers in 72.
     - ``workload`` (``bisnp_per_kcycle`` against 12.5 x
       ``snoop_entries``)
   * - R9
     - About 120 flops, a 46-bit line compare and the completion matches
       make a snoop entry about 400 cells, not 250, so 64 entries put the
       block near 55,000 placed cells.
     - medium
     - The estimate is revised, and the first synthesis sets
       ``SNOOP_ENTRIES`` within 48 to 96.
     - first synthesis's cell count in the run records, which set 48
       entries
   * - R10
     - With bit 575 taken as a valid, flit A followed by flit B with bit
       575 low left as A's 575 bits with B's bit 575.
     - medium
     - The pass-through stages load every cycle and are not clock-gated.
     - ``passthru``
   * - R11
     - BISnpInv(X) is open and its snoop finds X dirty, so the mesh sends
       the writeback of X on the host port, and the BIRsp must wait for it
       (R4). The plan held a read of X at the in-order host port, so the
       writeback behind it was never taken and the port deadlocked.
     - high
     - A one-entry read park was tried first and failed (R14). Host reads
       to an open line are now forwarded, behind the BISnp's BIConflict in
       M2S Req order, and the device holds them until the BIRsp while it
       completes writes, answers BIConflicts and returns credits.
     - message model (passes with the rule, and the plan's held read
       deadlocks), ``conflicts`` (a read of an open dirty line ahead of its
       writeback, reads forwarded behind the BIConflict)
   * - R12
     - The plan left a second BISnp to an open line undefined. With one
       ``open`` bit per tracker entry, two conflicts on one entry cleared
       each other's bit, so the way could be reused while the second
       conflict still waited.
     - high
     - The second BISnp waits at the FIFO head, with those behind it,
       until the first one's BIRsp has gone. The device must not send it.
     - ``conflicts`` (two BISnps to one line), pipeline model
   * - R13
     - BISnp(X) enters stage A at t and host write W(X) at t + 1. The plan
       queued host requests for M2S Req at E3, two edges after their stage
       A, while the BIConflict could follow only its decision at t + 2, so
       both reached the queue at t + 3 and W could leave first.
     - medium
     - Host requests pass the same stages as BISnps and enter the M2S Req
       queue at stage D, so M2S Req is in pipeline order.
     - ``conflicts`` (write right behind a BISnp to its line), pipeline
       model
   * - R14
     - With the read park of R11's first fix, BISnps to X and Z are open
       and both lines are dirty in host caches. The mesh sends reads of X
       and Z, then the two writebacks. The read of X takes the park, the
       read of Z waits at the port, and neither writeback can be taken, so
       neither BIRsp can go and the parked read never leaves. The same
       happens with two reads of X.
     - high
     - The park is removed. Reads are forwarded and held by the device as
       in R11, so no request waits in the handler for a BIRsp.
     - message model (two reads of the line pass with the rule and
       deadlock with the park), ``conflicts`` (two reads of an open dirty
       line ahead of its writeback)
   * - R15
     - A host read in entry set 0x12, way 1 (tag 0x049) is forwarded before
       a core reset. After it, a new request takes the same entry, and the
       device's DRS tag 0x049 for the old read retires the new request
       before its data has come.
     - high
     - The port side delivers no S2M message that answers an M2S message
       sent before the reset, and expects no BIRsp for an earlier BISnp,
       a neighbours' duty in *Interface*.
     - ``reset_core``, whose device model drops its messages in flight at
       the reset
   * - R16
     - The plan relied on forwarding the decision at E5 to the free-way
       search. If a completion freed way w of set s between BISnp B's read
       and its decision, and a search in that cycle saw it free, w would go
       to a new request, and B's hit would set ``open`` on the new entry
       and count its completion as the colliding one.
     - low
     - The search treats each way valid or open in the E4 snapshot of a
       BISnp between read and decision as taken. The pipeline model shows
       that with the interface's E4 rule the window never opens, so the
       exclusion is a guard.
     - pipeline model (with and without the exclusion), ``conflicts``
       (completion between read and decision)
   * - R17
     - The 8 um channel between a facing SRAM pair leaves rows 5.8 um long
       between the halos, which need a tap within 30 um on their well. The
       core's M5 straps at 5.4 um often missed these rows, and their cells
       had the block's worst drop, 3.4%.
     - medium
     - The channel rows are kept for the compare logic and hold buffers.
       The flow's tap step places a tap in each, and core M5 straps at
       2.7 um cross every channel, which brings the drop there under 1%.
     - early sign-off in CI (tap rule), floorplan check, placement run
       record
   * - R18
     - The plan split the flops evenly into 17 chains of about 750. The
       ``clk_reg`` domain has only about 70, and chains do not mix clocks,
       so one chain is short and the sixteen ``clk_core`` chains carry the
       rest.
     - low
     - Sixteen ``clk_core`` chains of about 780 flops in the frozen RTL
       and one ``clk_reg`` chain of 66.
     - scan shift simulation, floorplan and scan check
   * - R19
     - The plan allowed merging stage A into E2 if timing allowed. That
       makes the lookup 4 cycles, which meets the goal but breaks the fixed
       latencies that the testbench checks.
     - low
     - The merge is dropped, and the lookup is five cycles.
     - ``latency``
   * - R20
     - A core evicts dirty line X, and the writeback waits in ingress for a
       free way or a credit. BISnpInv(X) arrives, the snoop finds X gone
       and the mesh answers at once. No write is attached yet, so the BIRsp
       goes out and the device reads memory before the data has come.
     - high
     - The mesh sends the writeback first and then a response with
       ``writeback`` set, and such a response holds the BIRsp until a
       write has been attached and has completed.
     - message model, ``conflicts`` (eviction during a BISnp, an eviction
       kept at the port by a full set or by credits at the reserve)
   * - R21
     - The device completes a read of X on DRS and then sends the
       BIConflictAck on NDR. The link delivers the ack first, the handler
       orders the snoop ahead of the read, and the reader keeps a copy
       that the snoop does not reach.
     - high
     - The port side delivers a DRS completion no later than an ack sent
       after it, a neighbours' duty in *Interface*.
     - message model (with the rule switched off), ``conflicts``
   * - R22
     - ``CTRL.reserve`` = 0 with 2 credits. Two reads of X are forwarded
       ahead of BISnpInv(X), and the device holds both, with their credits,
       until the BIRsp. The BIConflict never gets a credit, and nothing
       moves.
     - medium
     - ``CTRL.reserve`` takes 1 to 15, and a write of 0 stores 1. The
       device also returns M2S Req credits without waiting for any BIRsp.
     - pipeline model (reserve 0 with held credits deadlocks), ``limits``
       (after a write of 0 the reserve reads 1 and the model's traffic
       completes)
   * - R23
     - ``CTRL.reserve`` = 1. Two BISnps stand between their FIFO read and
       their decision when a host write enters stage A, and a credit check
       that counts only decided BIConflicts admits the write with the
       credit that the two BIConflicts then take.
     - medium
     - The credit check counts as promised each BISnp at the FIFO head,
       in stage A or at E4, and a BIConflict at E5, and every message is
       sent only with a credit in hand. At the reset value of 2 the case
       cannot arise.
     - pipeline model, ``limits`` (reserve 1, two BISnps back to back and
       a host write behind them at four spacings)
   * - R24
     - The plan put stage 1 of each pass-through direction at its entry
       edge and stage 2 at its exit edge. Bands 12 um wide along the short
       edges holding them added 8% of routing demand and took the overflow
       from 339 to 993 tracks, gathered at mid height where the
       pass-through pins are densest.
     - medium
     - The placer places the stages freely, near the middle of the die.
       Setup held without the bands, and the long wires are from the pins
       to the stages.
     - placement runs place-1 and place-2. Routed timing of the ``dp_``
       ports with the clock tree is not yet measured.
   * - R25
     - A core has evicted dirty line X, and its write is in the tracker
       without its NDR completion. BISnpInv(X) collides with it, the ack
       arrives first, the snoop finds no copy and the BIRsp goes out while
       the write is still on its way. The device takes stale memory as
       current, and the write later overwrites its update.
     - high
     - At the decision each colliding write that has not completed is
       attached to the snoop entry, so the BIRsp waits for its completion
       in either order.
     - message model (the earlier attach rule gives stale data),
       ``conflicts`` (a colliding write ordered ack first, then completion
       first)
   * - R26
     - BISnpInv(X) is open and X is dirty in a host cache. The device holds
       four forwarded reads of X, with their credits, until the BIRsp, so
       set(X) is full and credits sit at the reserve. The writeback of X,
       which the BIRsp waits for, could not enter, nor could it pass a read
       waiting at the head of the in-order host port. Nothing moved.
     - high
     - Reads and writes wait in two queues with a ready each. A write whose
       set is full takes a write spare entry in flops, which BISnps also
       look up, and one credit above the reserve is kept for writes. A read
       never passes an earlier write to its line.
     - pipeline model (one in-order queue, two queues without the spare
       and two queues without the write credit each deadlock), ``limits``
       (the device holding reads of an open line with their credits),
       ``mixed``
   * - R27
     - BISnps to X and Y are open and X is dirty. A read of Y waits at the
       host port, the cache's writeback of X queues behind it, and the
       response for X arrives first on its own channel. No write is
       attached, so the BIRsp goes out ahead of the data.
     - high
     - Already handled by R20's fix. The mesh sets ``writeback`` while the
       handler has not taken the write, and a write held between the port
       and stage A holds the BIRsp by its line. The write no longer waits
       behind a read either (R26).
     - ``conflicts`` (a response while the writeback waits behind a held
       read), pipeline model (a response while a write to its line waits in
       a host queue)
   * - R28
     - The XOR fold of the four low address bytes puts the n-th line of a
       257-line stride (a 16 KB row padded by one line) in set n ^ n = 0.
       Four requests fill set 0 and the host port stops with the tracker
       0.4% full.
     - medium
     - The set is the line address modulo a degree-8 irreducible
       polynomial, so the stride no longer collapses onto one set. The
       38-bit tag with the set still gives back the address. Carries make a
       long 257-line stream about as uneven as random lines, so its rate
       is reported without a goal, as R7's random rate is.
     - ``workload`` (a 257-line stride from line 0 at 75% occupancy,
       ``stride257_msgs_per_kcycle``)
   * - R29
     - With R26's fix, the spare's ``open`` bit was held until the BIRsp.
       Two held reads fill set(A) and a write of A is in the spare. Its
       completion arrives between BISnp(A)'s read and decision, so it is
       completion first and not attached, but the hit sets the spare's
       ``open`` bit. A second writeback of A, which the BIRsp waits for,
       then finds neither a way nor the spare.
     - high
     - The spare's ``open`` bit clears when the colliding BISnp's snoop is
       issued, once the snoop has taken the spare's requester ID. The mesh
       takes snoops without waiting for a host request to be taken.
     - pipeline model (held to the BIRsp it deadlocks, cleared at the ack
       the requester ID can be lost, and a mesh that holds snoops behind
       host writes deadlocks), ``limits``
   * - R30
     - The plan opened each snoop entry's gate with the arbiter's takes: the
       record take (the FIFO head's pop with its ID compare, behind the
       host side's eligibility), the attach take (the write head's leave
       with the encode of its line match) and the allocation take (the head
       load). In release 1.0's SS setup report the paths through the record
       and attach takes already end with under 80 ps of slack. A gate's
       enable must arrive earlier than a flop's data, because the gate
       clocks above its flops and its setup is longer, so these terms would
       fail setup.
     - medium
     - The enable takes shallow supersets of the events. A record is
       covered by a BISnp with the entry's ID waiting at the FIFO head
       (``rec_head_valid``, ``rec_id``), and an attach by the write head's
       line compare with the entry (``write_head_valid``, ``host_match``),
       which holds because at most one entry is open per line.
       ``entry_busy``, which allocation sets, stays on the free clock.
     - setup at SS at each gate's enable pin, in the placed and signed-off
       timing
   * - R31
     - The plan's DRS and NDR terms in the entry enable were the
       completion's way matches, which pass through the 1,024-to-1 read of
       the entry's ``valid`` bit. In release 1.0 that path already ends at
       the entries' ``snoop_ready`` and ``wait_table`` flops with about 80
       ps of slack, and with the tracker gated the ``valid`` bits launch
       from gated clocks.
     - medium
     - The terms use the completion pulse (``drs_clear``, ``ndr_clear``)
       with the compare of the tag against the entry's set or the spare,
       ANDed with the entry's ``wait_ack`` bit, and for NDR with
       ``wait_ack`` or a non-empty attach mask. A spare completion thus no
       longer opens the gates of idle entries.
     - gate assertions in every bench run, setup at SS at the enable pins
   * - R32
     - In the plan's entry count the spare's change had a load flag of its
       own beside the eight block flags, and the total's flag was the OR of
       the block flags alone. With the tracker idle, a write to a full set
       takes the spare. No set group changes, block 0 takes the spare's
       change, the total does not, and ``STATUS.used`` reads one low until
       traffic in some group opens the total. A spare completion does the
       same, and ``spare_count`` behind a group gate would miss the change
       itself.
     - medium
     - Block 0's load flag includes the spare's change (its state against
       ``spare_count``), so the total's flag, the OR of the block flags,
       follows it. ``spare_count`` stays on the free clock.
     - count assertions in all bench runs
   * - R33
     - With the count's load flags reset to zero, a core reset with 300
       entries in use clears the ``valid`` bits but leaves the flags low,
       so the first stage keeps its counts from before the reset and
       ``STATUS.used`` reads 300 until each group sees traffic again.
     - medium
     - The load flags are not reset. The tracker's reset opens every group
       gate, so the flags rise and the count is flushed to zero three edges
       after the bits clear, as in the ungated count.
     - ``reset_core`` with the count assertions, four-state reset
       simulation
   * - R34
     - The plan gated the egress credit balance ``free_count``, whose
       enable would carry the host grant, the arbiter's latest signal, to
       save the clock of 8 flops.
     - low
     - ``free_count`` stays on the free clock, with its recorded reason.
     - ``make clock-gating``
   * - R35
     - The plan's issue and table-read terms were the takes. The issue take
       carries the pick's ID compare, a mux, the output hold and the quiet
       time, and the table take the 48-wide table pick, both of medium
       depth for an enable.
     - low
     - The enable uses the entry's grant in the ready pick, a decode of
       the pick's flops, and its ``wait_table`` bit, which cover both takes.
     - setup at SS at the enable pins
   * - R36
     - An ``ICGx1`` cannot drive the clock pins of 64 flops alone, so each
       tracker group gate gets buffer levels below it and its clock pin
       rises earlier than its flops by their delay. Every enable loses that
       time against a data path to the same flops.
     - low
     - None beyond R30, R31 and R35. The tracker's group enables are
       decodes of stage flops, a few levels deep.
     - setup at SS at each gate's enable pin
   * - R37
     - ``entry_set`` has no reset, so for an entry never recorded a
       completion makes the set compare, and the gate's enable, unknown. An
       assertion written as "enable low implies no change" passes on an
       unknown enable, so a missed term could go unseen. The workload has
       no conflicts, so only some runs reach the order state.
     - medium
     - The assertions compare with ``!==`` and ``===``, so an unknown
       enable counts as closed and an unknown next state fails. A copy
       without the NDR term (``tests/faults/entry_gate_ndr.patch``) makes
       nine of the twelve runs fail, and it is a fault entry of the
       sign-off run.
     - all bench runs with the assertions, the sign-off fault entry
       ``entry_gate_ndr.patch``
   * - R38
     - The routine equivalence check proves the new netlist against the new
       RTL and says nothing of the gating. A proof against the ungated RTL
       matches the tracker and snoop gates cycle by cycle only while every
       term is a combinational superset, which the attach term is not
       without the one-open-line rule, and the count's stages need an
       inductive invariant that register pairing does not give.
     - low
     - The gating is checked by the assertions. No proof against the
       ungated RTL is claimed unless one is run.
     - gate assertions in all bench runs, equivalence of the netlist with
       the revision 1.2 RTL
   * - R39
     - About 3,700 flops move behind gates, which moves the clock arrivals
       that the chain order follows, and 105 more gates hang on the
       ``scan_en`` net, whose path to the gates' test enable is untimed as
       in release 1.0.
     - low
     - Every new gate's test enable is ``scan_en``, so every gated flop
       shifts.
     - scan shift simulation of every chain, shift-mode hold timing
   * - R40
     - The count's load flags form new ungated groups of 8 bits or more,
       ``entry_busy`` stays ungated, and the reasons recorded for the bits
       that the plan gates no longer apply, so the clock-gating check and
       the specification's tables would not match the design.
     - low
     - ``group_changed``, ``block_changed`` and ``entry_busy`` have
       recorded reasons, those of the ``valid`` and ``open`` bits, the
       count and the entry state are removed, and the tables under Clock
       gating give the new figures.
     - ``make clock-gating``, ``make clock-gating-fail``
   * - R41
     - The plan's term for the ``open`` bits opened a group's gate on every
       BISnp decision, misses included. The workload has no conflicts, so
       each of its BISnps would clock 64 ``open`` bits for nothing.
     - low
     - The ``open`` enable takes a decision only when it hits a way
       (``dec_valid_q`` with a bit of ``dec_hit_q`` set).
     - power of the workload at TT against release 1.2's logic power goal
   * - R42
     - The plan searches the worst bump alignment again at the new die, but
       the configuration kept ``bih``'s offset and sources, made for the
       216.432 x 144.720 um die. At ``bih64``'s die that offset puts a VSS
       feed about 4 um from the BISnp FIFO, where in ``bih`` the same row
       fed nothing and left the FIFO 40 um from VSS, which set ``bih``'s
       2.43%. Sign-off would have read the drop near the best alignment.
     - high
     - ``bih64`` has an offset of its own, first ``bih``'s moved north by
       the 8.64 um of added height, then the worst that the sweep finds on
       its layout, and its sources are made from its own final layout.
     - ``make DESIGN=bih64 bump-sweep``, ``make DESIGN=bih64
       check-bump-sources``, sign-off ``ir`` of ``bih64``
   * - R43
     - The drop budget named the tracker row as the spot that sets the
       drop, but ``bih``'s worst points are the FIFO's register files at
       the north edge. The placement's own analysis reads 20% more VSS drop
       there in ``bih64`` than in ``bih``, which applied to ``bih``'s 17.0
       mV gives 20.4 mV against the limit of 21 mV.
     - medium
     - The specification names the FIFO as the spot, and the drop is judged
       by sign-off at the worst alignment with ``bih64``'s workload. The
       north-west grid is made denser only if that leaves under 0.2% of
       margin.
     - sign-off ``ir`` of ``bih64`` at the worst alignment
   * - R44
     - Each scan chain runs from its latest-clocked flops to its earliest,
       so the flop behind each ``scan_in`` pin, a port register, is among
       the latest of the whole tree. In release 1.2 the worst port register
       at TT and FF is the first flop of a chain, a snoop entry's gated
       flop. In ``bih64`` five chains again start on gated entry flops, so
       any late branch among the 128 entry gates adds to the port-register
       skew.
     - medium
     - None unless the skew comes near its limit. Then each chain would
       start on an ungated flop near its ``scan_in`` pin.
     - sign-off ``clocks`` (port registers) of ``bih64`` at SS, TT and FF
   * - R45
     - ``bih64`` read the same ``ID`` as ``bih``. On a chip with both,
       software could not tell 48 entries from 64, and ``STATUS[23:16]`` =
       48 means every entry busy on one port and 16 free on the other.
     - medium
     - ``ID`` is a parameter of ``bih`` with ``bih``'s value as its
       default, and ``bih64`` sets it to ``0xB1C1_0101``. The interface
       gives both values.
     - ``registers`` on each design, with the bench's expected ``ID``
       given by its description
   * - R46
     - Figures of the derivative's section did not add up: 16.6% was
       given as the growth in cells where it is that of cell area (cells
       grow 14.8%), 14% of layout growth gives 76,200 placed cells and not
       82,000, the added height is 32 rows and not four, and release 1.2's
       synthesized cells were given as two different figures.
     - low
     - Corrected: 14.8% more cells and 16.6% more cell area, the 22.4% of
       release 1.2 and about 82,000 placed cells, and 32 rows. The two
       cell counts differ by the 16 macros, which synthesis counts and
       sign-off's figure leaves out, and the section now says so.
     - none (document)
   * - R47
     - The channel's density limit of 45% was derived as the ratio of the
       channel's M2 and M4 height to the height beside the north-west group
       (76%) times a placer target of 0.60. It left out M6 and the through
       traffic, which take the same tracks at both cuts, and the targets
       that the placer used were 0.54 (rec-12), 0.60 (area-1) and 0.65 with
       the blockage (area-3). The blockage acts in global placement only,
       and the channel ends at 31%, not 45%.
     - medium
     - The limit is derived from the tracks left for the cells' own wiring
       after the through traffic (1,462 in the channel against 1,912
       beside it, 76%) and the target of the outline without a blockage
       (0.60, area-1). The specification gives the final density of the
       channel and where the cells went.
     - global route and ``scripts/density_map.py`` of each run, in the run
       record
   * - R48
     - The blockage moves overflow onto the tracker row (45% of what is
       left) and pushes the bins that hold the snoop entries and the
       ingress to 70% and 75% at the 90th percentile, past the 65% that
       the specification named as what repair needs.
     - medium
     - The specification no longer takes 65% as a bound: density is judged
       by setup after the tree, which held (+42.2 ps in area-3, +41.0 ps
       in area-5, +42.6 ps in rec-12). The tracker row's overflow is given
       in the run record.
     - setup after the tree (``4_cts`` report) and sign-off ``slack``
   * - R49
     - The channel was named as the figure that limits the outline, but the
       outline was only the largest that meets the goal, and one row step
       smaller (area-4) also routed with no violation. The rule that
       rejected area-4 was not in the specification.
     - medium
     - The specification states the rule that every layout has followed,
       a global route as clean as the last release's before routing, and
       gives area-4 as the outline that crosses it (4,388 tracks against
       4,006).
     - global route of area-4
   * - R50
     - The run record that the specification cites did not exist, and the
       specification's floorplan section and the integration notes still
       gave the old outline, pin spacing and track counts.
     - low
     - The record is committed with the skew, drop, density and hold
       figures, and both documents give the new outline.
     - none (documents)
   * - R51
     - To keep each pin's layer, 265 M6 pins on the west edge and 218 on
       the east now sit on the track next to another M6 pin. A neighbour
       must then arrive on the same track, and the block must sit on the
       chip's M4 and M6 tracks, where two tracks a pin forgave a half-track
       offset.
     - medium
     - The integration notes give the rule: the block's origin on a
       multiple of 0.192 um in y, and each west and east pin met on its own
       track. The pins stay on their tracks by construction, from the
       block's track grid.
     - ``make lef-pins`` (names, edges, order and layers against release
       1.3), detailed routing of the block with no violation
   * - R52
     - The bump sources were made again at release 1.3's offset, which on
       the new die is milder (the nearest VSS pad 32 um from the register
       files, not 40 um), and no sweep had been run.
     - high
     - The sweep over the whole period and a finer pass around its worst
       point, then sign-off at the candidates, put the offset at (49.86,
       32.1) um, where ``VDD`` reads 2.43%. The sources are made from the
       final layout there.
     - ``make bump-sweep``, ``make check-bump-sources``, sign-off ``ir``
   * - R53
     - The specification held the worst drop to be local to the register
       files and not set by density. Release 1.3's report shows cells 5 to
       8 um away at 14.4 of the 17.0 mV, so most of it is shared and grows
       with density, and the smaller die holds as few as 3 x 2 pads of a
       rail against 4 x 2.
     - medium
     - Corrected in the specification. The drop is judged by sign-off at
       the worst alignment found on the new die.
     - sign-off ``ir`` at the committed bump sources
   * - R54
     - On area-3 the port registers' clock arrival spread to about 64 ps
       from the mean at SS, against 62.5 ps. The late ones are S2M
       pass-through stages in the tracker row's channels behind a BUFx2 of
       the tree with an 89.6 ps edge. Sign-off read 65.6 ps with 19
       registers over.
     - high
     - The tree repair resizes every buffer slower than 75 ps for ``bih``
       (90 ps before), from the 8 ps by which routed edges read slower than
       the placement's estimate. Area-5 reads about 50 ps on the flow's
       extraction, and its sign-off 44.3 ps (rec-14) and 47.8 ps
       (rec-15, the release) with no register over.
     - sign-off ``clocks`` (``port_skew/func/SS/clk_core``)
   * - R55
     - The hold that the mesh-side inputs need grows on the smaller die:
       ``host_req`` needs up to 64.8 ps of delay from its pins (43.8 ps in
       rec-12), and the hold cells grow from 1,464 to 1,904, placed by the
       ECO into dense bins.
     - medium
     - None in the plan. The ECO stage repairs hold to 10 ps on extracted
       wires, and the record gives the need, the cells and where they sit
       for each input group. Rec-15, the release, has 1,672 hold cells,
       and sign-off reads +11.9 ps on ``host_req_data`` at FF and +5.9 ps
       at worst.
     - sign-off ``slack`` (hold at FF and SS), ``make flow-hold-report``
   * - R56
     - Smaller errors: the tracker row is 150.06 um long on the 0.432 um
       grid, not 148.3 um; release 1.3's drop appeared as three figures
       from three runs; the free area left out the overlap of halos and
       was 808 um2 too large.
     - low
     - Corrected, with the run named for each figure.
     - none (document)
   * - R57
     - A cache writes X back and keeps it (W1, held at the write head at
       the response), the snoop then finds X dirty, and the response has
       ``writeback`` set for the mesh's W2, sent 40 cycles later. The owed
       count took the held W1 for the flag's writeback, and the BIRsp went
       once W1 completed, ahead of W2's data.
     - high
     - The BIRsp waits for every write of the line taken before the
       response's edge and for the flagged writeback. A write taken at the
       response's own edge is the flagged writeback, owed once, and the
       mesh sends no other write of the line in that cycle.
     - ``conflicts`` (also alone as ``writeback_order``), ``mixed``
   * - R58
     - ``CTRL.reserve`` at 1, seven snooped lines with four reads each held
       by the device with their M2S Req credits, 4 credits left. Software
       writes 15, and every snoop finds its line dirty. Each writeback
       needed more than 15 credits, none was forwarded, no BIRsp went and
       the device returned no credit: a deadlock.
     - high
     - Writes are checked against a write reserve, the lowest value that
       the reserve has held since the last cycle in which the credits
       would have admitted a read, so no write of the reserve takes from
       writes the credit that reads left them.
     - ``limits`` (reserve raised, lowered and written at random, and the
       write reserve's thresholds), model run ``pipeline-reserve-written``
   * - R59
     - Ten writes of X, then a read of X, while the mesh keeps offering
       writes of X: the read was held by every write of X in the queue,
       later ones too, and waited 3,000 cycles.
     - medium
     - Each queued write counts the reads received ahead of it and still
       queued, and only a write with none ahead holds a read, so a read
       waits only for the writes of its line received before it.
     - ``limits`` (also alone as ``read_behind_writes``), model run
       ``pipeline-host-queues``
   * - R60
     - With the snoop port ready one cycle in two, or a BIRsp credit one
       cycle in three, and the FIFO kept full of misses, the lowest index
       went first at the snoop port, the BIRsp and the reservation, and an
       entry near the top waited the whole run (7,956 cycles).
     - high
     - Entries take turns by index at the reservation, the snoop port, the
       conflict table and the BIRsp, each turn starting above the last one
       served, so every entry's wait is bounded by the entry count.
     - ``limits`` (also alone as ``snoop_fairness``)
   * - R61
     - The rate goal was judged on sequential lines alone, while the
       requirement names no address pattern. The 257-line stride and
       random lines run below one message per cycle.
     - medium
     - The limits carry goals of 1,000 on the stride and on random lines
       at 25%, 50% and 75%. They are missed, because the in-order read
       queue stops behind a read to a full set, and stand on the pending
       list.
     - sign-off ``goals``
   * - R62
     - Release 1.4's core held 54.9% to 55.4% at scan size against the
       required start of 48%, and the floorplan check took 46% to 60%.
     - medium
     - The outline is release 1.3's again, 48.5% at the floorplan, and the
       check holds the start to 48% within a point.
     - ``make flow-ci`` (start on the floorplan), ``make flow-check-fails``
   * - R63
     - The SRAM derate scaled the macros' delays only. Their setup and hold
       checks stayed at the typical views' 50 ps.
     - medium
     - The checks carry the same 10% (``-cell_check``, early and late) in
       both modes, 55 ps.
     - sign-off ``slack`` (library hold time 55 ps at the SRAM pins)
