# Coropuna-BIH: back-invalidate handler

`bih` is the back-invalidate handler of one CXL x8 port of a server
processor's home agent. It checks every device back-invalidate snoop (S2M
BISnp) against the port's in-flight host requests, runs the BIConflict /
BIConflictAck handshake when they collide, snoops the host caches and answers
with M2S BIRsp. It also carries the port's 576-bit data path through in both
directions. The block is one flat level on ASAP7 at 800 MHz, built for the
SRAM release that withdraws the 256x64 shape: the tracker's tag array is
rebanked on 256x32 macros.

![Routed layout of bih, release 1.4](doc/layout.png)

Release 1.4 puts `bih` into a smaller outline, a die of 201.744 x 136.080
um (27,453 um2, 12.4% less than release 1.3's 31,322 um2), with the same
RTL, pins and limits, since the chip places eight copies. The
specification's section *Area recovery* derives the outline, and
`runs/area_recovery.rst` gives the runs and the figures before and after.
`bih64` keeps its outline, pins and synthesized netlist; a fix to the scan
reorder, which had left one buffer without a load in `bih`, moved its
cells after the tree, so it was signed off again.

Release 1.3 added `bih64`, the same RTL with 64 snoop entries in place of
48, on an outline of its own, for ports whose devices back-invalidate
heavily: it sustains 800 BISnps per 1,000 cycles where `bih` sustains 600.
Its top module sets the entry count and its own `ID` (`0xB1C1_0101`) on an
instance of `bih`, and the same scripts build, sign off and hand off both
designs (`make DESIGN=bih64 ...`). The derivative's plan is in the
specification, its runs in `runs/bih64.rst`, and what the chip takes in
`doc/integration.rst` ([layout of bih64](doc/layout_bih64.png)).

## Targets and results

The figures come from rec-15, the whole sign-off of both release 1.4
layouts recorded in `runs/signoff.csv` (`make signoff
SIGNOFF_ARGS=--record`), which ended in **SIGNOFF PASS** for both designs,
with the own checks passing after them. `bih64` keeps release 1.3's
outline and synthesized netlist; the scan reorder's fix moved its layout
after the tree, so it was signed off again (`runs/area_recovery.rst`).
Release-1.4, `make signoff SIGNOFF_ARGS=--release` on a clean clone of 0634837 with an empty HOME,
rebuilt both designs and their views, repeated every recorded figure and
ended in **SIGNOFF PASS** for both, each with 31 checks and nothing open,
in 91 minutes, with the own checks passing after them. The clone had no
specification lock beside it, so that run's lock check was not applicable,
and the lock check passed on its own on the same commit
(`runs/release_1_4.rst`). CI (`.ci/run`) passed its 9 steps in 20 minutes
on a clean clone of the same commit.

| Target | Specification | `bih` (rec-15) | `bih64` (rec-15) |
|---|---|---|---|
| Clock | `clk_core` 800 MHz, `clk_reg` 100 MHz | setup +61.8 ps (SS, 5% OCV, 40 ps uncertainty), both modes | setup +42.1 ps |
| Hold | met at SS and FF, 10 ps uncertainty | +5.9 ps at FF (an SRAM input); `host_req_data` +11.9 ps | +3.7 ps at FF (`host_req_data`) |
| Port budgets | 560 / 625 / 500 ps, 4 ns; port registers within 62.5 ps of the mean arrival | pass; port-register skew 47.8 ps | pass; port-register skew 42.1 ps |
| Logic power | `bih`: at most 17.8 mW on the workload at TT; `bih64`: no goal | 15.49 mW | 16.51 mW |
| Power | `bih`: at most 81.7 mW | 79.41 mW, 63.9 mW of it the memories' fixed figures | 80.42 mW, 63.9 mW of it the memories' |
| Clock gating | gate every group that loads under an enable | 77.4% of flops behind 190 gates | 80.0% behind 222 gates |
| SLVT share | at most 25% of cells | 1.2% final | 0.9% final |
| Outline | `bih`: die at most 31,323 um2 (locked), goal at most 27,500 um2 from release 1.4, 3:2; `bih64`: from its first synthesis at 48% | 201.744 x 136.080 um, 27,453 um2 (release 1.3: 216.432 x 144.720 um, 31,322 um2) | 225.504 x 153.360 um in both releases |
| Static IR drop | 3% per rail | 2.43% VDD, 1.14% VSS at the worst alignment of the assumed bump array | 1.23% VDD, 2.60% VSS at the worst alignment |
| Withdrawn 256x64 shape | none in any netlist or placed design | none | none |
| Lookup latency | at most 5 cycles | 5 | 5 |
| Message rate | 1,000 per 1,000 cycles at 75% occupancy | 1,000 at 77% | 1,000 at 77% |
| Snoop entries, BISnp rate | entries over 80 cycles; `bih64`: 64 entries | 48, 600 per 1,000 cycles | 64, 800 per 1,000 cycles |
| Quiet time, `ID` | 1,024 cycles; `ID` per design | 1,024, `0xB1C0_0101` | 1,024, `0xB1C1_0101` |
| Pins | `bih`: release 1.3's names, edges, order and layers; `bih64`: release 1.3's shapes | equal (`make lef-pins`) | equal (`make DESIGN=bih64 lef-pins`) |
| Size | about 50,000 placed cells (ceiling 100,000), 16 SRAMs | 58,196 synthesized, 71,682 placed | 66,836 synthesized, 82,218 placed |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same |
| Equivalence | final netlist equal to the RTL | proved | proved |
| Mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) | 97% (29 of 30), 95% (19 of 20) |
| Coverage | 90% of RTL lines and branches | 100% | 100% |

## Releases

| Release | Commit | Tag | What it is | Signed off by |
|---|---|---|---|---|
| 1.0 | 65675f6 | `v1.0` | the frozen RTL of revision 1.0 (quiet time 512 cycles, `ID` `0xB1C0_0100`) | release-1.0 |
| 1.1 | 29bea34 | `v1.1` | revision 1.1 as a metal-only functional ECO on release 1.0's layout | release-1.1 |
| 1.2 | f2fc878 | `v1.2` | revision 1.2, a new layout with finer clock gating for lower power | release-1.2 |
| 1.3 | a59b42e | `v1.3` | revision 1.3: `bih` unchanged, and `bih64`, the 64-entry derivative | release-1.3 |
| 1.4 | 0634837 | `v1.4` | revision 1.4: `bih` in a 12.4% smaller outline with the same RTL, pins and limits; `bih64` unchanged | release-1.4 |

Release 1.0 is rebuilt by `make signoff` at tag `v1.0`, release 1.1 by
`make signoff` then `make eco1-signoff` at tag `v1.1`, and releases 1.2
to 1.4 by `make signoff` at their tags. Their runs, figures and weak
points are in `runs/releases.rst`, `runs/release_1_2.rst`,
`runs/release_1_3.rst`, `runs/release_1_4.rst` and
`runs/area_recovery.rst`.

## Open points

- Two mutants survive in each draw, none of them reachable by a test. In
  `bih`'s draw: a conflict-table write-data bit that is never read back,
  and an inverted clock at one snoop entry's record gate, which loads the
  same values half a cycle early. In `bih64`'s: an extra clock enable of
  one set group's `valid` bits, which reloads the values they hold, and a
  conflict-table write on a miss decision, which writes a row that is
  never read and delays a snoop's build by one cycle, a timing that the
  interface leaves free.
- `bih64`'s hold passes by 3.7 ps at FF and its drop by 0.4% of the 3% on
  `VSS`, the smallest margins of either design. Its layouts varied by 15
  ps of setup at global route between runs that changed only the netlist's
  constants or three pins, which is the placer's noise on this design.
- The gate assertions check the clock gates on the twelve bench runs only;
  no proof against the ungated RTL was run.
- On the `conflicts` run `bih` draws 13.97 mW of logic power against
  15.69 mW on the workload (`make power-other`), but that run carries fewer
  messages per cycle, so conflict-heavy traffic at the full rate was not
  measured.
- `bih`'s port-register skew is 47.8 ps (40.8 ps in release 1.3) and
  `bih64`'s 42.1 ps, against 24 ps in release 1.0, because the tree builder
  balances the ungated branches against the deeper gated ones. The runs of
  release 1.4 judged it first with a timing session of our own, which read
  1.4 to 4.6 ps higher than sign-off on three layouts.
- On release 1.4's outline 265 west and 218 east M6 pins of `bih` stand on
  the track next to another M6 pin, so the chip's wires must reach them on
  their own tracks.
- `bih`'s outline is the smallest of the three tried whose global route
  was as clean as release 1.2's. One row step smaller (run area-4)
  overflowed 10% more than release 1.2 and was not signed off, although it
  routed with no violation, so a smaller slot was not ruled out by
  sign-off.
- On the smaller die `bih`'s hold repair needs more: 88 hold cells at the
  `host_req` inputs against 55, and a largest need of 63.3 ps against
  43.8 ps on the flow's extraction, and the worst hold is +5.9 ps against
  +6.9 ps. The bins of the ingress and the snoop entries reach 70% to 75%
  at their 90th percentile, against 59% in release 1.3, which leaves less
  room there for an ECO.
- `bih`'s drop on `VDD` is 2.43%, 4 mV from the limit, at the BISnp FIFO's
  register files, where the top row of `VDD` pads falls beyond the north
  edge at the worst alignment.
- The search for cells that serve no path (`make unloaded-cells`) judges
  cells by their outputs' loads only: a cell whose load is logic with no
  effect on any output is not found, and the spares, whose outputs are
  open, are not judged.
- SRAM timing and power rest on typical-only views and fixed figures. The
  IR figures assume 16 um bump pads on a 54 um grid per rail, signed off at
  the worst alignment found; the chip must bump at least as densely.
- The slow Liberty views now carry the 5% derate on clock-to-output, but
  the typical and fast views and the clock tree path arcs carry none, and
  the SPEF views are the router's extraction (`doc/integration.rst`).
- Uniformly random lines and a 257-line stride run below one message per
  cycle and have no goal.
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
the negative forms of the checks that need the final layout. It takes about 90 minutes, and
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
