# Coropuna-BIH: back-invalidate handler

`bih` is the back-invalidate handler of one CXL x8 port of a server
processor's home agent. It checks every device back-invalidate snoop (S2M
BISnp) against the port's in-flight host requests, runs the BIConflict /
BIConflictAck handshake when they collide, snoops the host caches and answers
with M2S BIRsp. It also carries the port's 576-bit data path through in both
directions. The block is one flat level on ASAP7 at 800 MHz, built for the
SRAM release that withdraws the 256x64 shape: the tracker's tag array is
rebanked on 256x32 macros.

![Routed layout of bih, release 1.5](doc/layout.png)

Release 1.5 repairs four faults of the RTL and three targets that release
1.4 had eased, in one new layout of each design. A snoop response with
`writeback` set now holds the BIRsp for every write of its line held at the
response plus the flagged writeback, a raised `CTRL.reserve` can no longer
take from writes the credit that reads left them, a read waits only for
the writes of its line received before it, and snoop entries take turns
by index wherever the lowest index used to go first. `bih` is back on
release 1.3's outline, a die of 216.432 x 144.720 um at the required
starting utilization of 48% (48.5% at the floorplan), and the SRAMs' setup
and hold checks now carry the 10% derate. The lookup latency, the fixed
latencies, the message rate and the BISnp rates are unchanged.

`bih64` is the same RTL with 64 snoop entries in place of 48, on an
outline of its own, for ports whose devices back-invalidate heavily: it
sustains 800 BISnps per 1,000 cycles where `bih` sustains 600. Its top
module sets the entry count and its own `ID` (`0xB1C1_0101`) on an
instance of `bih`, and the same scripts build, sign off and hand off both
designs (`make DESIGN=bih64 ...`). The derivative's plan is in the
specification, its runs in `runs/bih64.rst`, and what the chip takes in
`doc/integration.rst` ([layout of bih64](doc/layout_bih64.png)).

## Targets and results

The figures come from rec-17, the whole sign-off of both release 1.5
layouts recorded in `runs/signoff.csv` (`make signoff
SIGNOFF_ARGS=--record` from an empty build, 118 minutes), which repeated
every figure of rec-16, the first recording of these layouts. It ended in
**SIGNOFF OPEN** for both designs: 30 checks passed each, and the only
open items are the four goals on the rate of unevenly spread traffic,
which are missed and listed in `signoff/pending`. The own checks passed
after it. Because the rate goals stay open, release 1.5 is not signed off
by the sign-off command's standard (only SIGNOFF PASS is), and a run with
the release bars, under which nothing may be open, was not made.
`runs/release_1_5.rst` gives the runs and CI.

| Target | Requirement or specification | `bih` (rec-17) | `bih64` (rec-17) |
|---|---|---|---|
| Clock | `clk_core` 800 MHz, `clk_reg` 100 MHz | setup +56.8 ps (SS, 5% OCV, 40 ps uncertainty), both modes | setup +50.8 ps |
| Hold | met at SS and FF, 10 ps uncertainty; SRAM checks derated by 10% (55 ps) | +6.1 ps at FF (an SRAM input) | +1.5 ps at FF (`host_req_data`) |
| Port budgets | 560 / 625 / 500 ps, 4 ns; port registers within 62.5 ps of the mean arrival | pass; port-register skew 34.9 ps | pass; port-register skew 26.0 ps |
| Logic power | `bih`: at most 17.8 mW on the workload at TT; `bih64`: no goal | 15.76 mW | 16.11 mW |
| Power | `bih`: at most 81.7 mW | 79.68 mW, 63.9 mW of it the memories' fixed figures | 80.01 mW, 63.9 mW of it the memories' |
| Clock gating | gate every group that loads under an enable | 77.1% of flops behind 190 gates | 79.7% behind 222 gates |
| SLVT share | at most 25% of cells | 1.2% final | 2.9% final |
| Starting utilization | 48% (the through bus needs channel) | 48.5% at the floorplan, 51.1% placed | 47.9% at the floorplan |
| Outline | `bih`: die at most 31,323 um2 (locked), 3:2; `bih64`: from its first synthesis at 48% | 216.432 x 144.720 um, 31,322 um2 | 225.504 x 153.360 um |
| Static IR drop | 3% per rail | 1.30% VDD, 2.44% VSS at the worst alignment of the assumed bump array | 1.22% VDD, 2.57% VSS at the worst alignment |
| Withdrawn 256x64 shape | none in any netlist or placed design | none | none |
| Lookup latency | at most 5 cycles | 5 | 5 |
| Message rate, sequential lines | one new message per cycle at up to 75% occupancy | 1,000 per 1,000 cycles at 77% | 1,000 at 77% |
| Message rate, 257-line stride | one new message per cycle at 75% occupancy | **missed**: 464.2 per 1,000 cycles | **missed**: 464.2 |
| Message rate, random lines | one new message per cycle at 25%, 50% and 75% occupancy | **missed**: 966.9, 680.6 and 431.9 | **missed**: 966.9, 680.6 and 431.9 |
| Snoop entries, BISnp rate | entries over 80 cycles; `bih64`: 64 entries | 48, 600 per 1,000 cycles | 64, 800 per 1,000 cycles |
| Quiet time, `ID` | 1,024 cycles; `ID` per design | 1,024, `0xB1C0_0101` | 1,024, `0xB1C1_0101` |
| Pins | release 1.3's shapes | equal (`make lef-pins`) | equal (`make DESIGN=bih64 lef-pins`) |
| Size | about 50,000 placed cells (ceiling 100,000), 16 SRAMs | 58,872 synthesized, 71,811 placed | 68,257 synthesized, 81,416 placed |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same |
| Equivalence | final netlist equal to the RTL | proved | proved |
| Mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) | 97% (29 of 30), 95% (19 of 20) |
| Coverage | 90% of RTL lines and branches | 100% | 100% |

The missed rates have one cause: the read queue is in order, so a read to
a full set stops every read behind it, and random lines fill a set with a
probability of 35% at 75% occupancy. Parking the waiting reads would take
about 64 entries in flops (the specification's *Throughput and snoop
rate*).

## Releases

| Release | Commit | Tag | What it is | Signed off by |
|---|---|---|---|---|
| 1.0 | 65675f6 | `v1.0` | the frozen RTL of revision 1.0 (quiet time 512 cycles, `ID` `0xB1C0_0100`) | release-1.0 |
| 1.1 | 29bea34 | `v1.1` | revision 1.1 as a metal-only functional ECO on release 1.0's layout | release-1.1 |
| 1.2 | f2fc878 | `v1.2` | revision 1.2, a new layout with finer clock gating for lower power | release-1.2 |
| 1.3 | a59b42e | `v1.3` | revision 1.3: `bih` unchanged, and `bih64`, the 64-entry derivative | release-1.3 |
| 1.4 | 0634837 | `v1.4` | revision 1.4: `bih` in a 12.4% smaller outline with the same RTL, pins and limits; `bih64` unchanged | release-1.4 |
| 1.5 | e9f4b8e | `v1.5` | revision 1.5: four RTL faults repaired and `bih` back on the 48% outline, both designs laid out again; the rate goals on uneven traffic missed | rec-17 (SIGNOFF OPEN) |

Release 1.0 is rebuilt by `make signoff` at tag `v1.0`, release 1.1 by
`make signoff` then `make eco1-signoff` at tag `v1.1`, and releases 1.2
to 1.5 by `make signoff` at their tags. Their runs, figures and weak
points are in `runs/releases.rst`, `runs/release_1_2.rst`,
`runs/release_1_3.rst`, `runs/release_1_4.rst`,
`runs/area_recovery.rst` and `runs/release_1_5.rst`.

## Open points

- Four goals of the limits are missed in both designs: one message per
  cycle on the 257-line stride and on random lines at 25%, 50% and 75%
  occupancy (table above). They are listed in `signoff/pending`, so
  neither design reaches SIGNOFF PASS.
- Two mutants survive in each design's draw, none of them reachable by a
  test. In `bih`'s: a conflict-table write-data bit that is never read
  back, and an inverted clock at one snoop entry's record gate, which
  loads the same values half a cycle early. In `bih64`'s: an extra clock
  enable of one set group's `valid` bits, which reloads the values they
  hold, and a conflict-table write on a miss decision, which writes a row
  that is never read and delays a snoop's build by one cycle, a timing
  that the interface leaves free. Two mutants that survived rec-16's bench
  in the new turns (a second BISnp's hold at entry 29, and the BIRsp
  turn's start) are caught by cases added after it (runs tb-16 and
  rec-17).
- `bih64`'s hold passes by 1.5 ps at FF on `host_req_data[52]`, and its
  drop by 0.43% of the 3% on `VSS`, the smallest margins of either design.
  `bih`'s worst hold is +6.1 ps at an SRAM input, whose check now carries
  the 10% derate.
- A write of a line taken at the edge of a flagged snoop response is the
  flagged writeback, so the mesh stop must send no other write of that
  line in that cycle (*Interface*, "Snoop response"). The bench's mesh
  keeps that duty; a mesh that breaks it can get a BIRsp ahead of the
  second write's data.
- In the simulator's four-state runs, the RTL's gate assertion "order
  state of entry N changed behind a closed clock gate" fires on snoop
  entries that were never used, whose state is still X, so those runs
  exit 1 while printing BENCH PASS. Sign-off runs the bench in two-state
  Verilator, where it passes; the assertion was not reworked for X.
- The directed cases of release 1.5 run inside existing bench runs,
  because the sign-off command takes at most 12 runs, and alone under
  their own `+test` names.
- The gate assertions check the clock gates on the twelve bench runs only;
  no proof against the ungated RTL was run.
- On the `conflicts` run `bih` drew 13.97 mW of logic power against
  15.69 mW on the workload in release 1.2 (`make power-other`), and that
  run carries fewer messages per cycle, so conflict-heavy traffic at the
  full rate was not measured. It was not run again for release 1.5.
- The search for cells that serve no path (`make unloaded-cells`) judges
  cells by their outputs' loads only: a cell whose load is logic with no
  effect on any output is not found, and the spares, whose outputs are
  open, are not judged.
- SRAM timing and power rest on typical-only views and fixed figures. The
  IR figures assume 16 um bump pads on a 54 um grid per rail, signed off at
  the worst alignment found; the chip must bump at least as densely.
- The slow Liberty views carry the 5% derate on clock-to-output, but the
  typical and fast views and the clock tree path arcs carry none, the SPEF
  views are the router's extraction, and the integration notes' Views
  section still gives readings of releases 1.0 to 1.2 where it names them.
- ATPG was not run; patterns must be made from each design's netlist.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It calls `make ci`. For `bih` that is the sign-off command's lock, design,
bench, coverage and mutant checks on the RTL, synthesis and the layout
flow through global placement with its checks, the equivalence check of
the placed netlist against the RTL, the early sign-off run on the placed
design, and the project's own checks. For `bih64` it is the design and
bench checks, synthesis and the flow through global placement with the
floorplan and scan check, the equivalence check and the early run. CI
leaves `bih64`'s coverage, mutants, own checks and layout beyond placement
to `make signoff`.

`make signoff` rebuilds both designs from a clean checkout to GDS, through
the post-route ECO stage, and their hand-off views (`make views`), runs
each design's whole sign-off, side by side on 4 cores each, and then the
own checks, the placed-cell breakdown, the hold report, the search for
cells that serve no path (`make unloaded-cells`) and the pin comparison
with each design's release 1.3 abstract. `make layout-checks-fail` runs
the negative forms of the checks that need the final layout. It takes about two hours from an empty build, and
`make signoff SIGNOFF_ARGS=--release` is the release run. `make
DESIGN=bih64 TARGET` runs any other target for `bih64` (`bih` is the
default), such as `views-update`, which copies a new abstract to `views/`,
and `reports REPORTS_RUN=NAME`, which writes the report excerpts under
`reports/` (`reports/bih64/`). `make model` runs the protocol models (it
needs Debian's `rumur`, and runs outside CI).

The project needs the machine's `signoff` command (the sign-off checks),
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, Python 3 and GNU make. `build/` holds every result and
is not committed.

| Path | Contents |
|---|---|
| `doc/` | specification, interface, review table, models, integration notes, layout picture |
| `rtl/`, `tb/`, `model/` | RTL and macro models, the testbench with its reference model, the Murphi models |
| `constraints/`, `flow/` | SDC by mode; floorplan, pins, grid, scan, clock tree, routing and view scripts |
| `scripts/`, `tests/` | own checks and helpers, bad inputs and sign-off faults |
| `signoff/`, `designs/` | each design's sign-off configuration, the specification's limits, bump sources, the pending list, and `bih64`'s design description |
| `views/`, `reports/` | the committed abstracts, and excerpts of the signed-off runs' reports |
| `runs/` | run table and run records |
| `tools/` | the programs behind synthesis, the router, the simulator and the equivalence checker |
