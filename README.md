# Coropuna-BIH: back-invalidate handler

`bih` is the back-invalidate handler of one CXL x8 port of a server
processor's home agent. It checks every device back-invalidate snoop (S2M
BISnp) against the port's in-flight host requests, runs the BIConflict /
BIConflictAck handshake when they collide, snoops the host caches and answers
with M2S BIRsp. It also carries the port's 576-bit data path through in both
directions. The block is one flat level on ASAP7 at 800 MHz, built for the
SRAM release that withdraws the 256x64 shape: the tracker's tag array is
rebanked on 256x32 macros.

![Routed layout of bih](doc/layout.png)

## Release 1.0

Release 1.0 is the block as signed off at commit 65675f6 (tag `v1.0`):
the frozen RTL with the clock gates of the coverage review (commit
eb491ed), spare cells, a power grid checked at the worst alignment of the
assumed bump array, and a post-route timing ECO stage. `release-1.0` is
`make signoff SIGNOFF_ARGS=--release` on a clean clone of that
commit with an empty HOME, on 8 threads, which rebuilt the block, its
views and the sign-off in 38 minutes and ended with **SIGNOFF PASS** and
nothing open, its figures equal to those recorded in `runs/signoff.csv`
from route-10, the same layout built in the working tree. The run is
described in `runs/release.rst`, and excerpts of its reports stand in
`reports/`. `ci` is `.ci/run` on a clean clone of commit a611766 with an
empty HOME (5 steps passed in 9 minutes). Up to release 1.1 the commits
after the release commit changed only documents, records, the layout
picture, report excerpts and a make target that gathers the negative forms
of the checks. Release 1.1 added its own files beside release 1.0's and left
release 1.0's RTL, bench, flow scripts and configuration as they were. The
Makefile only gained an include of the ECO's rules and the ECO's CI step,
and `make signoff` on release 1.1's clean clone signed release 1.0 off
again.
SRAM timing and power rest on typical-only views and are estimates.

## Release 1.1

Release 1.1 is revision 1.1 of the specification: a quiet time of 1,024
cycles after a core reset (512 in release 1.0), so that a mesh stop whose
longest snoop delay is under 1,000 cycles can be attached, and `ID` reads
`0xB1C0_0101`. It is the block's first functional ECO, made in metal alone
on release 1.0's routed database from its spare cells: five cells of one
spare cluster give the quiet counter a tenth bit, one spare AOI21 sets bit
0 of `ID`, and only the 16 changed nets are routed again. No cell is added,
removed, moved or resized. Release 1.0's RTL, bench and scripts are
unchanged; the RTL and bench changes are patches in `eco/`, the ECO is
`eco/eco1.tcl`, and its sign-off configuration is `signoff/bih_eco1.toml`,
with the same limits. `make eco1` builds it from a clean checkout,
`make eco1-views` its views, and `make eco1-signoff` signs it off. The
record is `runs/eco1.rst`, and what changes for the chip is in
`doc/integration.rst` under *Release 1.1*.

Release 1.1 is commit 29bea34 (tag `v1.1`). `release-1.1` is, on a clean
clone of that commit with an empty HOME and 8 threads, `make signoff
SIGNOFF_ARGS=--release` (release 1.0 rebuilt and signed off again: SIGNOFF
PASS with 31 checks, record 29 of 29, in 42 minutes) followed by `make
eco1-signoff SIGNOFF_ARGS=--release` (the ECO, its views and its sign-off:
**SIGNOFF PASS** with 31 checks, nothing open, record 31 of 31, in 37
minutes), with the own checks passing after each, and `make eco1-eqcheck
eco1-bench-fails` after them (equivalent; the ECO's run fails on the
frozen RTL). `ci` is `.ci/run` on a clean clone of the same commit with an
empty HOME: 6 of 6 steps passed in 12 minutes, the ECO's lock, design and
bench checks included. The commits after it change only documents.
`eco1-rec` is `make eco1-signoff SIGNOFF_ARGS=--record` in the working
build, on 8 threads: **SIGNOFF PASS** with 30 checks and nothing open, and
the own checks after it passed (withdrawn shape, SLVT share, scan shift
through 17 chains of 12,544 flops, reset X, clock gating, bump sources).
Its figures are recorded under `bih_eco1` in `runs/signoff.csv`, beside
release 1.0's under `bih`. The ECO's equivalence check and the patched
bench's failures on the frozen RTL are in the record.

## Targets and results

| Target | Specification | Release 1.0 (release-1.0) | Release 1.1 (eco1-rec, release-1.1) |
|---|---|---|---|
| Clock | `clk_core` 800 MHz, `clk_reg` 100 MHz | setup +52.5 ps (SS, 5% OCV, 40 ps uncertainty), both modes | setup +52.5 ps |
| Hold | met at SS and FF, 10 ps uncertainty | +5.4 ps (a `host_req_` input at FF); SRAM inputs +9.9 ps at FF in the flow's report | +6.3 ps (a `host_req_` input at FF, against another reference register) |
| Port budgets | 560 / 625 / 500 ps, 4 ns | pass; port-register skew 24 ps (limit 62.5 ps) | pass; skew 24 ps |
| SLVT share | at most 25% of cells | 2.2% synthesized, 2.7% placed, 0.9% final | 0.9% final |
| Starting utilization | 48% | 48.0% at the floorplan (scan flops counted), 52.4% final | unchanged |
| Outline | die at most 31,323 um2 (frozen) | 216.432 x 144.720 um, 31,322 um2 | unchanged (frozen) |
| Static IR drop | 3% per rail | 1.30% VDD, 2.45% VSS at the worst alignment of the assumed bump array | 1.30% VDD, 2.45% VSS |
| Withdrawn 256x64 shape | none in any netlist or placed design | none (own check, every netlist, DEF and database) | none |
| Lookup latency | at most 5 cycles | 5 (`lookup_cycles`) | 5 |
| Message rate | 1,000 per 1,000 cycles at 75% occupancy | 1,000 at 77% on sequential lines (`msgs_per_kcycle`, `occupancy_pct`) | 1,000 at 77% |
| BISnp rate | snoop entries over 80 cycles | 600 per 1,000 cycles with 48 entries | 600 |
| Size | about 50,000 placed cells, 16 SRAMs | 56,949 synthesized, 69,444 placed without taps (1,253 of them hold buffers, 816 spares) | 56,750 resynthesized (reference only), 69,444 placed: no cell added, removed, moved or resized |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass; 16 nets routed again |
| Equivalence | final netlist equal to the RTL | proved | proved against the patched RTL |
| Mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) | 93% (28 of 30), 100% (20 of 20) |
| Coverage | 90% of RTL lines and branches | 100% of 639 lines, 100% of 232 branches | 100% of lines and branches |
| Power | (no limit) | 83.8 mW on the workload at TT, 63.9 mW of it the memories' fixed figures | 83.7 mW |
| Quiet time (release 1.1) | 1,024 cycles after a core reset | 512 | 1,024 (`quiet_cycles`) |
| `ID` (release 1.1) | `0xB1C0_0101` | `0xB1C0_0100` | `0xB1C0_0101` (`block_id`) |

The placed cells by kind (`make cell-breakdown`) are 43,270 logic, 12,543
scan flops, 1,253 hold buffers, 6,839 setup and design repair buffers,
2,463 port buffers, 999 in the `scan_en` tree, 1,061 clock buffers and
gates, 200 ties and 816 spares, with 5,244 taps and 16 SRAMs apart.
Figures without a goal, from the same bench: uniformly random lines run at
966.9, 680.6 and 431.9 messages per 1,000 cycles at 25%, 50% and 75%
occupancy, and a 257-line stride from line 0 at 464.2 at 75%.

The RTL was frozen at commit 14fb674 (runs/rtl_freeze.rst) with a die of
216.432 x 144.720 um and a core of 212.112 x 140.400 um. The only RTL
change since, at eb491ed, gates seven register groups that the clock-gating
review found loading under a shared enable. Open items and weak points:

- Hold passes by 5.4 ps at a `host_req_` input, which the port contract
  (minimum input delay 0 at the mean clock arrival) leaves with only its
  port buffer. The SRAM inputs pass by 9.9 ps at FF in the flow's own
  report; the SRAMs' hold times come from typical-only views and carry no
  derate, while their arcs carry 0.90 and 1.10.
- Every figure through an SRAM, the lookup cycle above all, and the SRAM
  power behind the IR figures rest on typical-only views and fixed powers.
- The IR figure assumes 16 um bump pads on a 54 um grid per rail over the
  block; it is signed off at the worst alignment of that array found, and
  the chip must bump at least this densely.
- Uniformly random lines and a long stride that carries between address
  bits, such as 257 lines, fill the tracker's sets unevenly and run below
  one message per cycle; they have no goal.
- Two mutants survive that no port can observe (a conflict-table
  write-data bit that is never read back, and an inverted clock at one snoop
  entry's record gate, which loads the same values half a cycle early).
- The Liberty views carry no on-chip variation on clock-to-output, and
  their output tables start at the pin's own wire capacitance. The SPEF
  views are the router's extraction, with 8.8% more capacitance than
  sign-off's own. See `doc/integration.rst`.

Open items and weak points of release 1.1, besides those above:

- The register reads can't tell a `STATUS[24]` that falls one cycle late,
  since the interface leaves the read's sampling cycle open by one. A
  hand-made mutant that does so survives; one a cycle early is caught.
- Release 1.0's reference model placed the quiet time two cycles off the
  handler at the ports, and no run of its bench reached the boundary. The
  patched model of release 1.1 is exact there; release 1.0's bench is
  unchanged.
- The read mux's old last gate for `ID` bit 0 (a `NOR2xp67`) keeps its
  inputs and drives nothing, since no cell may be removed.
- Scan chain 4 has 781 flops, so ATPG patterns must be made again from the
  release 1.1 netlist.
- The equivalence checker needs the spare flop to carry the RTL register's
  name in its copy of the netlist, or it ends without an answer.

The Murphi models and their limits are described in `doc/models.rst`,
faults found in the plan in `doc/design_review.rst`, and what chip
integration needs in `doc/integration.rst`.

## What is where

| Path | Contents |
|---|---|
| `doc/spec.rst` | the specification: operation, pipeline, memories, clocks, floorplan, budgets |
| `doc/interface.rst` | ports, message fields, registers, credits, errors and ordering outcomes |
| `doc/design_review.rst` | the review table of the plan, with the test or run that covers each fault |
| `doc/models.rst` | the protocol models and their findings |
| `doc/integration.rst` | notes for chip integration |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro models |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the messages and of the pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and view scripts |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configurations (`bih.toml` for release 1.0, `bih_eco1.toml` for release 1.1), the specification's limits and the pending list |
| `runs/` | run table and run records |
| `views/` | the committed abstract (LEF, Liberty per corner, SDC per mode), rebuilt by `make views`; `views/eco1/` holds release 1.1's, rebuilt by `make eco1-views` |
| `eco/` | the first functional ECO (release 1.1): the RTL and bench patches, the patched design's description, the ECO script and its make rules |
| `reports/` | excerpts of the signed-off run: checks, paths, clocks, port budgets, drop and power (`make reports`) |
| `tools/` | the tools behind synthesis, the router, the simulator and the equivalence checker, with their versions |

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It calls `make ci`: the sign-off command's lock, design, bench and mutant
checks on the RTL, its lock, design and bench checks on the patched RTL of
release 1.1, synthesis and the layout flow through global placement
with its checks, the equivalence check of the placed netlist against the RTL,
the early sign-off run on the placed design, and the project's own checks.
`make signoff` rebuilds the block from a clean checkout to GDS, through the
post-route ECO stage, and the hand-off views (LEF, Liberty, netlist, SPEF,
SDC; `make views`), runs the whole sign-off and then the own checks, the
placed-cell breakdown and the hold report. It takes about 45 minutes on 8
threads. `make signoff SIGNOFF_ARGS=--release` is the release
run. The committed abstract under `views/` must equal a rebuild, so after
a layout change run `make views-update` and commit it; `make reports
REPORTS_RUN=NAME REPORTS_COMMIT=REV` writes the sign-off report excerpts
under `reports/` from the last whole run. For release 1.1, `make
eco1-signoff` builds release 1.0's database if it is missing, makes the
ECO and its views, runs the whole sign-off of `signoff/bih_eco1.toml` and
then the own checks on the ECO's netlist and layout (about 35 minutes once
release 1.0 is built); `make eco1-eqcheck` and `make eco1-bench-fails` are
its equivalence check and the patched bench's runs on the frozen RTL, and
`make eco1-views-update` copies a new abstract to `views/eco1/`.
`make model` runs the protocol
models (it needs Debian's `rumur`, and runs outside CI).

The project needs the machine's `signoff` command (the sign-off checks), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, Python 3 and GNU make. `build/` holds every result and
is not committed.
