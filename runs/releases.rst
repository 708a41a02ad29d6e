Releases 1.0 and 1.1
====================

Both releases share one placement. Release 1.0 is the frozen RTL with the
clock gates of the coverage review, the spare cells, a power grid checked
at the worst alignment of the assumed bump array, and a post-route timing
ECO stage. It is commit 65675f6, tagged ``v1.0``. Release 1.1 is revision
1.1 of the specification, made as a functional ECO in metal alone on
release 1.0's routed database. It is commit 29bea34, tagged ``v1.1``. The
sources have since moved on to revision 1.2, so both releases are rebuilt
from their tags.

RTL freeze
----------

The RTL was frozen at commit 14fb674 with a die of 216.432 x 144.720 um and
a core of 212.112 x 140.400 um, as the record *RTL freeze* describes. Up to
release 1.1 the RTL changed once after the freeze, at eb491ed, which gates
seven register groups that the clock-gating review found loading under a
shared enable (record *Clock-gating coverage*). Release 1.1 changed the RTL
only through a patch that make applies to a copy.

Release 1.0
-----------

Release-1.0 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
65675f6 with an empty HOME, on 8 threads. It rebuilt the block, its views
and the sign-off in 38 minutes and ended in SIGNOFF PASS with nothing
open. Every figure equals the one that route-10, the same layout built in
the working tree, recorded under ``bih`` in ``runs/signoff.csv``. The run,
the first call that stopped and the record run after it are described in
*Route-10 and release 1.0*, and the excerpts under ``reports/`` at tag
``v1.0`` come from it. CI (``.ci/run``) on a clean clone of a611766 with an
empty HOME passed its 5 steps in 9 minutes.

Up to release 1.1, the commits after 65675f6 changed only documents, run
records, the layout picture, report excerpts and a make target that
gathers the negative forms of the checks. Release 1.1 put its files beside
release 1.0's and left release 1.0's RTL, bench, flow scripts and
configuration as they were. The Makefile only gained an include of the
ECO's rules and the ECO's CI step, so ``make signoff`` at tag ``v1.1``
signs release 1.0 off again.

Release 1.1
-----------

Revision 1.1 of the specification raises the quiet time after a core reset
to 1,024 cycles (512 in release 1.0), so that a mesh stop whose longest
snoop delay is under 1,000 cycles can be attached, and sets ``ID`` to
``0xB1C0_0101``. We made it as the block's first functional ECO, in metal
alone on release 1.0's routed database. Five cells of one spare cluster
give the quiet counter a tenth bit, one spare AOI21 sets bit 0 of ``ID``,
and only the 16 changed nets were routed again. No cell was added,
removed, moved or resized.

At tag ``v1.1`` the RTL and bench changes are patches in ``eco/``, the ECO
is ``eco/eco1.tcl``, and its sign-off configuration is
``signoff/bih_eco1.toml``, with the same limits. There ``make eco1`` builds
it from a clean checkout, ``make eco1-views`` writes its views and ``make
eco1-signoff`` signs it off. The logic, scan, routing, timing, bench and
equivalence of the change are in *ECO 1 and release 1.1*, and what it
changes for the chip is in *Integration notes for the back-invalidate
handler*, section *Release 1.1*.

Eco1-rec is ``make eco1-signoff SIGNOFF_ARGS=--record`` in the working
build on 8 threads. It ended in SIGNOFF PASS with 30 checks and nothing
open, and the own checks after it passed (withdrawn shape, SLVT share,
scan shift through 17 chains of 12,544 flops, reset X, clock gating, bump
sources). Its figures are recorded under ``bih_eco1`` in
``runs/signoff.csv``, beside release 1.0's.

Release-1.1 ran on a clean clone of 29bea34 with an empty HOME and 8
threads. ``make signoff SIGNOFF_ARGS=--release`` rebuilt release 1.0 and
signed it off again in 42 minutes (SIGNOFF PASS with 31 checks, record 29
of 29). ``make eco1-signoff SIGNOFF_ARGS=--release`` then made the ECO, its
views and its sign-off in 37 minutes (SIGNOFF PASS with 31 checks, nothing
open, record 31 of 31). The own checks passed after each. The ECO's
equivalence target and ``make eco1-bench-fails`` after them proved the
ECO's netlist equal to the patched RTL and saw the ECO's bench run fail on the frozen RTL. CI
on a clean clone of the same commit with an empty HOME passed 6 of 6 steps
in 12 minutes, the ECO's lock, design and bench checks included. Until the
sources took in revision 1.1 (commit 4df302b), the commits after 29bea34
changed only documents.

Rebuilding
----------

Release 1.0 is rebuilt by ``make signoff`` on a clean clone of tag
``v1.0``, and release 1.1 by ``make signoff`` and then ``make
eco1-signoff`` on a clean clone of tag ``v1.1`` (each with
``SIGNOFF_ARGS=--release`` for the release bars). The ECO's patches, make
rules, sign-off configuration and abstract left the main line with
revision 1.2, and *ECO 1 and release 1.1* stays the ECO's record.

Targets and results
-------------------

The release 1.0 figures come from release-1.0 and equal route-10's record.
The release 1.1 figures come from eco1-rec, and release-1.1's record check
found its own figures within them. Every figure through an SRAM rests on
typical-only views and fixed powers, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 22 31 31

   * - Target
     - Specification
     - Release 1.0 (release-1.0)
     - Release 1.1 (eco1-rec, release-1.1)
   * - Clock
     - ``clk_core`` 800 MHz, ``clk_reg`` 100 MHz
     - setup +52.5 ps in both modes (SS, 5% OCV, 40 ps uncertainty)
     - setup +52.5 ps
   * - Hold
     - met at SS and FF, 10 ps uncertainty
     - +5.4 ps at a ``host_req_`` input at FF, and +9.9 ps at the SRAM
       inputs at FF in the flow's report
     - +6.3 ps at a ``host_req_`` input at FF, against another reference
       register
   * - Port budgets
     - 560, 625 and 500 ps, 4 ns
     - pass, with a port-register skew of 24 ps (limit 62.5 ps)
     - pass, skew 24 ps
   * - SLVT share
     - at most 25% of cells
     - 2.2% synthesized, 2.7% placed, 0.9% final
     - 0.9% final
   * - Starting utilization
     - 48%
     - 48.0% at the floorplan (scan flops counted), 52.4% final
     - as release 1.0
   * - Outline
     - die at most 31,323 um2 (frozen)
     - 216.432 x 144.720 um, 31,322 um2
     - as release 1.0 (frozen)
   * - Static IR drop
     - 3% per rail
     - 1.30% VDD, 2.45% VSS at the worst alignment of the assumed bump
       array
     - 1.30% VDD, 2.45% VSS
   * - Withdrawn 256x64 shape
     - none in any netlist or placed design
     - none in any netlist, DEF or database (own check)
     - none
   * - Lookup latency
     - at most 5 cycles
     - 5 (``lookup_cycles``)
     - 5
   * - Message rate
     - 1,000 per 1,000 cycles at 75% occupancy
     - 1,000 at 77% on sequential lines (``msgs_per_kcycle``,
       ``occupancy_pct``)
     - 1,000 at 77%
   * - BISnp rate
     - snoop entries over 80 cycles
     - 600 per 1,000 cycles with 48 entries
     - 600
   * - Size
     - about 50,000 placed cells, 16 SRAMs
     - 56,949 synthesized, 69,444 placed without taps, of which 1,253 are
       hold buffers and 816 spares
     - 56,750 resynthesized (reference only), 69,444 placed, with no cell
       added, removed, moved or resized
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC and LVS pass
     - 0 router violations, DRC and LVS pass, 16 nets routed again
   * - Equivalence
     - final netlist equal to the RTL
     - proved
     - proved against the patched RTL
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 93% (28 of 30), 100% (20 of 20)
     - 93% (28 of 30), 100% (20 of 20)
   * - Coverage
     - 90% of RTL lines and branches
     - 100% of 639 lines, 100% of 232 branches
     - 100% of lines and branches
   * - Power
     - no limit
     - 83.8 mW on the workload at TT, of which 63.9 mW are the memories'
       fixed figures
     - 83.7 mW
   * - Quiet time
     - 1,024 cycles after a core reset (revision 1.1)
     - 512
     - 1,024 (``quiet_cycles``)
   * - ``ID``
     - ``0xB1C0_0101`` (revision 1.1)
     - ``0xB1C0_0100``
     - ``0xB1C0_0101`` (``block_id``)

The placed cells of release 1.0 by kind (``make cell-breakdown`` in
release-1.0 and route-10) are listed below, with 5,244 taps and the 16
SRAMs counted apart. Release 1.1 places the same cells, six of the spares
now carrying the ECO's logic.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Kind
     - Cells
   * - logic
     - 43,270
   * - scan flops
     - 12,543
   * - hold buffers
     - 1,253
   * - setup and design repair buffers
     - 6,839
   * - port buffers
     - 2,463
   * - ``scan_en`` tree
     - 999
   * - clock buffers and gates
     - 1,061
   * - ties
     - 200
   * - spares
     - 816
   * - total
     - 69,444

The same bench gives these figures without a goal, equal in both releases'
records:

.. list-table::
   :header-rows: 1
   :widths: 40 20 30

   * - Lines
     - Occupancy
     - Messages per 1,000 cycles
   * - uniformly random
     - 25%
     - 966.9
   * - uniformly random
     - 50%
     - 680.6
   * - uniformly random
     - 75%
     - 431.9
   * - stride of 257 from line 0
     - 75%
     - 464.2

Open items and weak points
--------------------------

These were open at release 1.0, and release 1.1 kept them. They still hold
for the present sources in general, with the figures given here being the
releases'.

- Hold passes by 5.4 ps at a ``host_req_`` input. The port contract puts
  the minimum input delay of 0 at the mean clock arrival, which leaves the
  path only its port buffer. At FF the SRAM inputs pass by 9.9 ps in the
  flow's own report. The SRAMs' hold times come from typical-only views
  and carry no derate, while their arcs carry 0.90 and 1.10.
- Every figure through an SRAM, the lookup cycle above all, and the SRAM
  power behind the IR figures rest on typical-only views and fixed powers.
- The IR figure assumes 16 um bump pads on a 54 um grid per rail over the
  block. It is signed off at the worst alignment of that array that was
  found, and the chip must bump at least this densely.
- Uniformly random lines, and long strides that carry between address
  bits such as 257 lines, fill the tracker's sets unevenly and run below
  one message per cycle. They have no goal.
- Two mutants survive that no port can observe. One is a conflict-table
  write-data bit that is never read back. The other inverts the clock at
  one snoop entry's record gate, which then loads the same values half a
  cycle early.
- The Liberty views carry no on-chip variation on clock-to-output, and
  their output tables start at the pin's own wire capacitance. The SPEF
  views are the router's extraction, with 8.8% more capacitance than
  sign-off's. Both are described in *Hand-off views and signed-off
  reports* and in the integration notes.

Release 1.1 added five more.

- The register reads can't tell a ``STATUS[24]`` that falls one cycle
  late, because the interface leaves the read's sampling cycle open by
  one. A hand-made mutant that does so survives, and one a cycle early is
  caught. This is a property of the bench and still holds.
- Release 1.0's reference model placed the quiet time two cycles off the
  handler at the ports, and no run of its bench reached the boundary.
  Release 1.1's patched model is exact there. This concerns release 1.0's
  bench at tag ``v1.0`` only, since the bench of the present sources is
  release 1.1's.
- The read mux's old last gate for ``ID`` bit 0 (a ``NOR2xp67``) keeps its
  inputs and drives nothing, because the ECO may remove no cell.
- Scan chain 4 has 781 flops, so ATPG patterns must be made again from the
  release 1.1 netlist.
- The equivalence checker needs the spare flop to carry the RTL
  register's name in its copy of the netlist, or it ends without an
  answer.

The last three come from the metal-only ECO and belong to release 1.1's
layout alone.

Not run
-------

No run was made for this record. Its figures are those of the runs named
above, and what those runs left out is listed in *Route-10 and release
1.0* and *ECO 1 and release 1.1*.
