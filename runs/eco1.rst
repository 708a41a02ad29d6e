ECO 1 and release 1.1
=====================

Revision 1.1 of the specification doubles the quiet time after a core
reset, from 512 to 1,024 cycles, and sets ``ID`` to ``0xB1C0_0101``. We
made it as the block's first functional ECO, in metal alone on release
1.0's routed database (``build/flow/eco/results/6_final.odb``, after the
timing ECO stage). The frozen RTL, bench and scripts are unchanged, so
``make signoff`` still rebuilds release 1.0. The RTL and bench changes are
the patches ``eco/rtl.patch`` and ``eco/bench.patch``, which make applies
to a copy in ``build/eco1/src``, and ``eco/eco1.tcl`` is the ECO.

The logic
---------

The counter's next state and end of count were read from the routed
netlist. Synthesis keeps each register's true value and gives only its
inverted output, so ``_018208_`` is ``not q8``, the quiet-time flop's end
gate is an ``OA33x2`` whose second term is (low count not full) or reset
or ``not q8``, and bit 8 takes ``(q8 xor c8)`` outside reset. The tenth bit
needs ``c = c8 and q8`` and a flop that takes ``(q9 xor c)`` outside reset,
and the end gate's term must also hold while ``q9`` is low. Four gates do
it:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Spare
     - Net it drives
     - Function
   * - ``spare_23_nor2x1_0``
     - ``eco1_quiet_carry``
     - ``c``, from (low count not full) and ``not q8``
   * - ``spare_23_xor2x1_0``
     - ``eco1_quiet_toggle_n``
     - ``not (q9 xor c)``, from the new flop's ``QN`` and ``c``
   * - ``spare_23_nor2x1_1``
     - ``eco1_quiet_count9_next``
     - reset or the above, inverted: the new flop's ``D``
   * - ``spare_23_nand2x1_0``
     - ``eco1_quiet_end_n``
     - ``not (c and q9)``, since the XOR gives ``q9`` whenever ``c`` is
       high; it replaces ``not q8`` at the end gate's ``B3``
   * - ``spare_23_sdfhx1_0``
     - ``eco1_quiet_count9_n``
     - bit 9, on the counter's gated clock ``clknet_0__018192_``
   * - ``spare_35_aoi21x1_0``
     - ``_013331_`` (read data bit 0)
     - (mapped read) and (other sources low or index 0), in place of the
       ``NOR2xp67`` that drove it

The read mux's last gate for bit 0 was a NOR of "not a mapped read" and the
other sources. The AOI21 takes the same two nets and the inverted decode of
index 0, which the ``ID`` bits that are set already use, so the old gate
keeps its inputs and drives nothing. Each group took the cluster whose
cells lie nearest, on average, to the logic that it joins. The script
finds every net from the registers that the RTL names and checks each
cell's type, so it stops on any other database.

.. code-block:: text

   group        spare                      x_um     y_um from_logic_um
   quiet_count  spare_23_nor2x1_0         98.66   138.91     2.59
   quiet_count  spare_23_nor2x1_1         98.71   138.65     2.26
   quiet_count  spare_23_xor2x1_0         97.36   138.65     3.61
   quiet_count  spare_23_nand2x1_0        98.50   138.10     2.05
   quiet_count  spare_23_sdfhx1_0         97.66   138.10     2.88
   read_id      spare_35_aoi21x1_0       154.98   136.22    15.56

Cluster 23 sits at (98.0, 138.5) next to the counter. The nearest cluster
with an AOI21 to the read mux, whose gates run from y = 124 to 141 um, is
cluster 35 at (154.7, 135.8).

Scan
----

The new flop joins scan chain 4 by metal, between bits 8 and 6 of the
counter, which were neighbours on the chain and share its clock net. Its
``SE`` joins their ``scan_en`` branch. Chain 4 now holds 781 flops, and the
ECO writes the chains as they run to its own
``build/eco1/flow/reports/scan_chains.txt``, which equals release 1.0's
report but for that length. Left off the chains, the flop's faults would go
untested, and the scan shift check would also have to list a live flop
off the chains as an exception. The hop to bit 6 is the closest new path
for hold (below).

Routing
-------

Only the 16 nets whose pins changed were routed again: the five new nets,
``_018208_`` (``not q8``), ``_019965_`` (low count not full), ``net8863``
(reset), the counter's clock net ``clknet_0__018192_``, its ``scan_en``
branch ``scan_en_net_0_421``, the read mux's ``_014037_``, ``_014030_`` and
``net11605``, read data bit 0 ``_013331_``, and the tie nets of clusters
23 and 35. The router's incremental run ended with no violation after
four passes, and found no antenna violation. Its one warning, 50.7 um of
wire on ten clock nets written as taper, is the same as in release 1.0's
routing. The ECO, its final report and its GDS took under a minute on 8
threads.

.. code-block:: text

   [INFO FLW-0970] ECO1: 0 cells added, 0 removed, 0 moved, 0 resized, 16 nets routed again, 0 antenna violations

Timing of the change
--------------------

The ECO reports the worst path to every endpoint that the change reaches,
before and after, on the flow's own extraction (``eco1_slack.txt``). The
new flop's clock pin is on the counter's leaf net and is clocked 0.1 to
0.3 ps after the counter's other flops (339.0 ps late at the slow corner,
153.4 ps early at the fast one). The closest new path is the scan hop from
the new flop to bit 6, at +27.8 ps of hold at the fast corner, against
+26.4 ps for the hop from bit 8 that it replaced.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Endpoint
     - Corner
     - Check
     - Release 1.0 (ps)
     - ECO (ps)
   * - ``u_snoop.quiet_time`` D
     - slow
     - setup
     - +469.4
     - +469.4
   * - ``u_snoop.quiet_time`` D
     - fast
     - hold
     - +35.5
     - +53.7
   * - ``spare_23_sdfhx1_0`` D (bit 9)
     - slow
     - setup
     - 
     - +639.7
   * - ``spare_23_sdfhx1_0`` D (bit 9)
     - fast
     - hold
     - 
     - +48.1
   * - ``u_snoop.quiet_count[6]`` SI
     - fast
     - hold
     - +26.4
     - +27.8
   * - ``u_regs.read_data[0]`` D
     - slow
     - setup
     - +453.3
     - +452.4
   * - ``u_regs.read_data[0]`` D
     - fast
     - hold
     - +62.5
     - +74.0

Over the whole block the flow's figures did not move: setup +40.3 ps and
hold +9.9 ps at the fast corner, before and after.

Bench
-----

The patched bench has a twelfth run, ``quiet_time``, with directed cases
for the change:

- ``ID`` reads ``0xB1C0_0101``.
- A response sampled in the last quiet cycle is dropped and counted in
  ``DROP_COUNT``, and the one in the next cycle is taken (it names an idle
  entry, so it also raises the idle-response error).
- With a colliding BISnp and a miss waiting, the first snoop is driven in
  the cycle right after the quiet time.
- ``STATUS[24]`` reads high in a read that resolves right after the
  release and in the last two quiet cycles, and low in the first two
  cycles after. Each read is timed through the register port's crossing,
  whose acceptance the interface fixes to within one ``clk_core`` cycle. A
  ``DROP_COUNT`` read checks that window first.
- A core reset at half the quiet time restarts it: responses at the old end
  are still dropped, ``STATUS[24]`` is still high there, and the first
  snoop comes 1,024 cycles after the new release.

The run prints ``quiet_cycles``, from the edge at which ``snp_rsp_ready``
first rises after the release to the edge that drives the first snoop,
and ``block_id``. Sign-off holds them to 1,024 and ``0xB1C0_0101`` as goals
of the ECO's configuration.

Writing these cases showed that release 1.0's reference model placed the
quiet time two cycles off the handler at the ports: it expected a response
at the last quiet edge to be taken, and allowed the first snoop two edges
early. No run of release 1.0 reached the boundary, so it passed. The patched
model counts the quiet time from the first cycle out of reset, as the
interface now states; release 1.0's own bench is unchanged.

``make eco1-bench-fails`` runs the patched bench on the frozen RTL, where
``quiet_time`` fails at the ``ID`` read, and on a copy of it with only the
``ID`` changed, where it fails on the first snoop of the old 512-cycle
quiet time. ``workload``, ``passthru`` and ``reset_core`` fail on both, on
snoops that the longer quiet time forbids, and ``registers`` on the ``ID``:

.. code-block:: text

   PASS run test=quiet_time fails on the frozen RTL: BENCH FAIL, after: CHECK FAILED at edge 130: read of 0000 gave b1c00100
   PASS run test=quiet_time fails on the frozen RTL: BENCH FAIL, after: CHECK FAILED at edge 558: snoop issued during the quiet time

Coverage of the patched RTL stays at 100% of lines and branches. The first
mutant run on it caught 27 of 30: besides release 1.0's two survivors, an
inverted spare bit in the NDR completion's set match survived, which
release 1.0 caught in ``passthru``, because the longer quiet time now holds
off most of that run's snoops. A conflicts case in which every snoop
entry holds a conflict on way 0 of its own set, and one completion must
order only its own set's conflict, catches it, and the count is 28 of 30
again, 20 of 20 in control logic. No drawn mutant falls in the quiet
counter or the ``ID``. Hand-made mutants on a scratch copy, run once and
not committed, were all caught (a 1,023-cycle quiet time, a count that the
core reset does not clear, a quiet time not set by the reset,
``STATUS[24]`` ending a cycle early) but one: ``STATUS[24]`` ending a
cycle late, which the register reads can't resolve.

Equivalence
-----------

Sign-off's ``equiv`` compares the ECO's netlist with a fresh synthesis of
the patched RTL, and ``rtl`` with the patched RTL; both passed.
Release 1.1's make target for the ECO's equivalence check, whose name
``tools/README.rst`` gives, proves the same with the equivalence checker. Its
first run ended without an answer after 26 minutes, since no register of
the RTL had the new flop's name. The checker's copy of the netlist now
gives the spare flop the register's name, and the proof took 48 seconds.
The same netlist against the frozen RTL is not equivalent (a difference at
``snp_req_data[10]``), as it must be.

What failed on the way
----------------------

- The ECO's chain trace stopped twice: at an inverter that repair had put
  on a scan path, and at a ``scan_in`` buffer that hold repair had
  replaced by a delay cell. It now starts at the port and passes buffers,
  inverters and delay cells, and its report equals release 1.0's for every
  other chain.
- ``frozen`` failed on ``clock_tree`` with the new flop as a new sink,
  which the configuration now lists under ``except`` with its reason.
- The first whole sign-off of the ECO ran before the bench had its new run,
  so ``bench``, ``gatesim``, ``coverage``, ``mutants`` and ``goals``
  failed on the unknown test, and every other check passed. It was run
  again with the finished bench.

Sign-off
--------

Eco1-rec is ``make eco1-signoff SIGNOFF_ARGS=--record`` in the working
build on 8 threads, after the bench was finished. It took 33 minutes and
ended in SIGNOFF PASS, and the own checks after it passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 284 s
   PASS  goals        13 of 13 items passed, 0 s
   figures: ... bench_block_id=2.9822e+09 bench_quiet_cycles=1024 ... setup_slack_ns=0.052543 hold_slack_ns=0.006306 ...
   SIGNOFF PASS bih_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SCAN SHIFT PASS: 17 chains, 12544 flops
   RESET X PASS: 2 netlists
   clock gating PASS

The ``frozen`` check gives 0 cells added, removed, resized and moved and 16
nets rerouted, and lists the one ``except`` entry as used. Against release
1.0's record:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (release-1.0)
     - ECO (eco1-rec)
   * - setup, SS (ps)
     - +52.5
     - +52.5
   * - hold, FF (ps)
     - +5.4
     - +6.3
   * - port-register skew (ps)
     - 24
     - 24
   * - static drop, VDD / VSS
     - 1.30% / 2.45%
     - 1.30% / 2.45%
   * - power on the workload (mW)
     - 83.8
     - 83.7
   * - placed cells without taps and SRAMs
     - 69,444
     - 69,444
   * - cell area (um2)
     - 10,324
     - 10,324
   * - wire length (um)
     - 905,824
     - 905,880
   * - timed endpoints
     - 54,490
     - 54,494
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - quiet time (cycles), ``ID``
     - 512, ``0xB1C0_0100``
     - 1,024, ``0xB1C0_0101``

Hold moved by 0.9 ps at the same ``host_req_`` input, not at the change.
Sign-off takes the port budgets from the register nearest the mean clock
arrival, and with one more sink on the tree that is now
``u_tracker.open_bits[791]`` where release 1.0 had
``u_snoop.g_entry[36].line[23]``. Power fell by 0.1 mW because the
workload's snoops start later after the longer quiet time. The drop did not
move, and the bump sources generated from the ECO's layout equal release
1.0's. The ECO's synthesized netlist (56,750 cells) is only the reference
of the equivalence checks: the layout is release 1.0's.

The abstract under ``views/eco1`` is the ECO's. Its LEF equals release
1.0's, as ``make eco1-views`` checks, since no pin, obstruction or outline
changed. Its SDC views are equal to release 1.0's. Its Liberty views are
written anew from the ECO's extraction: compared table by table with a
short script that was not kept, tables of equal shape differ by at most
3.7 ps at SS (a minimum pulse width of ``clk_core``), 1.6 ps at TT and
1.3 ps at FF, and two tables at SS gained an index point. The script did
not check that equal shapes have equal indices.

Release 1.1
-----------

Release 1.1 is commit 29bea34, which holds the record above. On a clean
clone of it with an empty HOME and 8 threads, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt release 1.0 from nothing and signed it off
again in 42 minutes, and ``make eco1-signoff SIGNOFF_ARGS=--release`` then
made the ECO on that database, its views and its sign-off in 37 minutes.
Both ended in SIGNOFF PASS with nothing open and every figure within the
record, and the own checks passed after each:

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS bih: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      6 of 6 items passed, 13 s
   PASS  frozen       8 of 8 items passed, 408 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS bih_eco1: 31 passed; not applicable: antenna, levels, faults
   SCAN SHIFT PASS: 17 chains, 12544 flops

The ECO's equivalence target and ``make eco1-bench-fails`` on the same
clone proved the ECO's netlist equal to the patched RTL and saw the ECO's bench run fail on the
frozen RTL, at the ``ID`` and at the old quiet time. CI (``.ci/run``) on a
clean clone of the same commit with an empty HOME passed its six steps in
12 minutes, 131 seconds of it the ECO's lock, design and bench checks.

Not run
-------

The ECO script repeats the timing ECO stage's set-up lines and the chain
tracer of the scan order step, and its make rules repeat the shape of the
timing ECO's and of the equivalence rule, because factoring them out would
change release 1.0's scripts.

ATPG was not run on the new chain. The SRAM figures still rest on
typical-only views, and the SPEF views are still the router's extraction.
The scratch mutants above were run once and are not part of any check.
