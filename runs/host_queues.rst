Host queues, write spare entry and polynomial set index
=======================================================

A second review of the plan found four faults in the design as signed off
at route-6 (R25 to R28 in *Design review of the back-invalidate handler*),
and the pipeline model a fifth in the first fix (R29). The RTL now keeps
host reads and writes in two queues with a ready each, gives writes a spare
tracker entry and a credit above the BIConflict reserve, attaches every
colliding write at the decision, and takes the set index modulo a degree-8
polynomial. These runs took that RTL through synthesis, layout and sign-off
on 8 threads.

Synthesis
---------

The split added 4,944 cells to the 51,889 of route-6. Synthesis's own
estimate met the period by 11 ps. Its first version hashed the BISnp's set
as the FIFO head loaded, which put about 15 XOR levels behind the
``next_valid`` select and left 10 ps. The set is now hashed as the FIFO is
written and kept in the register file's spare bits.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells before (route-6 RTL)
     - Cells after (frozen RTL)
   * - ``bih_snoop``
     - 21,021
     - 22,179
   * - ``bih_tracker``
     - 12,035
     - 13,482
   * - ``bih_ingress`` with the host queues
     - 1,512
     - 3,203
   * - top level
     - 8,341
     - 8,936
   * - whole block
     - 51,889
     - 56,833

Layout
------

The floorplan gave a core of 212.1 x 140.4 um at 48% (207.4 x 136.1 um
before), and the flow ran from it to GDS in two and a half minutes. Route-7
was the first layout of commit 6ddc5e3. Route-8 adds the spare entry's
release at the snoop's issue (R29) and the frozen outline, and is the
layout of the RTL freeze. Global routing ended with 2,252 tracks over the
adjusted capacity on 2,041 gcell edges, none of them short of tracks, and
detailed routing with no violation.

.. list-table::
   :header-rows: 1

   * - Stage (route-8)
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - clock tree
     - +46.4
     - 0
     - +15.0 (fast)
   * - global route
     - +30.0
     - 0
     - +15.0 (fast)
   * - final, the flow's report
     - +45.7
     - 0
     - met

Route-7 was signed off in part (``--only slack,electrical,clocks,structure,
crossings,placement,macros,grid,routing,sdc,constrained,exceptions``), and
all twelve checks passed: setup +60.9 ps, hold +11.0 ps at FF, port-register
skew 23 ps, clock slew 32.7 ps, 74,979 placed cells at 54.0%.

Bench
-----

The first bench on the new RTL gave random-line rates of 966.9, 143.8 and 0
messages per 1,000 cycles at 25%, 50% and 75% occupancy, against 898.8,
512.5 and 265 before. With the RTL unchanged, the stall was traced to the
bench's device model. At edge 3995 the write head waited at a full set with
the spare held, and the device completed one entry of the set for it. At
4001 the read head, eligible in the same cycle, took that way, as the
alternation between reads and writes allows. The device then never freed
another entry for the same head, and no new read came to raise the count.
The device now frees an entry again for a head still waiting once its last
completion has arrived. A stall check, which fails on the old device model,
now ends a run that takes no host request in 80 cycles.

.. list-table::
   :header-rows: 1

   * - Figure (messages per 1,000 cycles)
     - route-6 RTL
     - frozen RTL
   * - ``msgs_per_kcycle`` (sequential, 77% occupancy)
     - 1,000
     - 1,000
   * - random lines at 25%, 50%, 75%
     - 898.8, 512.5, 265
     - 966.9, 680.6, 431.9
   * - 257-line stride from line 0 at 75%
     - about 5 (the review's arithmetic, one set)
     - 464.2

The stride no longer falls onto one set. A long stream spreads about as
unevenly as random lines, because integer steps carry between the bits that
the polynomial index combines, so its figure has no goal, like the random
ones.

Coverage is 637 of 637 lines and 244 of 244 branches. The mutants check
catches 28 of 30 and 20 of 20 in control. Neither survivor can reach a
port: a stuck write-data bit of the conflict table that holds an opcode bit,
which the table never reads back, and an inverted clock at one snoop
entry's record gate, which loads the same flop outputs half a cycle early,
while every reader of that record is still masked by the entry's state.

Models
------

The pipeline model deadlocks with one in-order host queue, without the
spare and without the write credit, and passes with all three. With the
spare's ``open`` bit held to the BIRsp it deadlocked, and cleared at the ack
it let a new write overwrite the requester ID that a delayed snoop still
needed, hence the release at the snoop's issue. ``make model`` runs 27
configurations in about 14 minutes, each with its recorded result. The two
long configurations were not run again on the present model.

Sign-off of route-8
-------------------

The whole ``signoff run signoff/bih.toml --record`` on route-8, at commit
a1e830a with the layout built from the frozen RTL, passed every check that
applies, in 36 minutes:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 180 s
   PASS  gatesim      22 of 22 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 882 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  clocks       16 of 16 items passed, 2175 s
   PASS  sdc          23 of 23 items passed, 2178 s
   SIGNOFF PASS bih: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-8
   * - setup slack, worst of both modes and three corners
     - +46.1 ps
     - +53.7 ps
   * - hold slack (an SRAM data input at FF)
     - +3.3 ps
     - +9.0 ps
   * - port-register skew (limit 62.5 ps)
     - 30 ps
     - 19 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 34 ps
     - 33 ps
   * - synthesized cells, placed cells
     - 51,889, 68,098
     - 56,817, 75,900
   * - cell area, utilization
     - 9,832 um2, 53.6%
     - 10,827 um2, 54.1%
   * - router violations
     - 0
     - 0
   * - power on the workload
     - 84.4 mW
     - 84.6 mW
   * - static drop, worst rail (limit 3%)
     - 2.39%
     - 2.79% (19.6 mV)

The die grew to 216.4 x 144.7 um, and sign-off still feeds the grid at the
same bump sites as before (the chip's assumed array of 16 um pads on a 54 um
grid per rail, in *Integration notes*). The worst drop on both rails, 2.67%
on VDD and 2.79% on VSS, is now at the BISnp FIFO's register files, flush
with the north edge at about (25 to 40, 134) um. The die is 4.3 um taller,
so they sit that much further from the top rows of bumps, which stayed
where they were. The project's own checks (``make checks``) passed on the
same build: no withdrawn shape in any netlist or database, SLVT at 2.4% of
the synthesized and 0.9% of the final cells, every one of the 17 chains
shifted through the routed netlist, and no control output unknown after
reset. Their negative forms (``make checks-fail``, ``make own-checks-fail``)
still fail on their faulty inputs.

``make signoff`` on a clean clone of commit b5db9a4 (the freeze) rebuilt
the block from the RTL to GDS and the hand-off views and ran the whole
sign-off and the own checks. It passed again, and this time the record
check compared its figures with route-8's:

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS bih: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 17 chains, 12543 flops
   RESET X PASS: 2 netlists

What was not checked
--------------------

The SRAM timing and power rest on typical-only views and the
specification's macro powers, so the hold margin at the SRAM inputs, the
power and the drop are estimates. The bench has no directed case in which
one host head takes a way freed for the other. Only the random run's
stall check and its traffic exercise that.
