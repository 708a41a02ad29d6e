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

## Targets and results

Figures name the run that made them: `route-6` is the whole sign-off run,
recorded in `runs/signoff.csv`, on the block routed from commit 6689f45
(runs/clock_tree_and_routing.rst), which ended with **SIGNOFF PASS**; `ci` is
`make ci` on a clean clone of commit 2d7ffd2. SRAM timing and power rest on
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | `clk_core` 800 MHz, `clk_reg` 100 MHz | setup +46.1 ps (SS, 5% OCV, 40 ps uncertainty), both modes | route-6 |
| Hold | met at SS and FF, 10 ps uncertainty | +3.3 ps (an SRAM data input at FF) | route-6 |
| Port budgets | 560 / 625 / 500 ps, 4 ns | pass; port-register skew 30 ps (limit 62.5 ps) | route-6 |
| SLVT share | at most 25% of cells | 5.2% (placed) | ci |
| Starting utilization | 48% | 50.0% at the floorplan check (scan flops counted), 53.6% routed | ci, route-6 |
| Static IR drop | 3% per rail | 2.26% VDD, 2.39% VSS, fed at assumed M9 bumps | route-6 |
| Withdrawn 256x64 shape | none in any netlist or placed design | none (own check, every netlist, DEF and database) | ci |
| Lookup latency | at most 5 cycles | 5 (`lookup_cycles`) | route-6 |
| Message rate | 1,000 per 1,000 cycles at 75% occupancy | 1,000 at 77% (`msgs_per_kcycle`, `occupancy_pct`) | route-6 |
| BISnp rate | snoop entries over 80 cycles | 600 per 1,000 cycles with 48 entries | route-6 |
| Size | about 50,000 placed cells, 16 SRAMs | 51,889 synthesized, 68,098 placed (about 6,600 hold buffers) | route-6 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | route-6 |
| Equivalence | placed netlist equal to the RTL | proved | ci, route-6 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | ci |
| Coverage | 90% of RTL lines and branches | 100% of 582 lines, 100% of 206 branches | ci |

The block is signed off: the whole sign-off run route-6 passed every check.
The outline it was signed off with is a die of 211.7 x 140.4 um and a core of
207.4 x 136.1 um. RTL freeze has not been declared yet. Weak points: hold
passes by 3.3 ps, resting on the SRAMs' typical-only views; the IR figure
assumes 16 um bump pads on a 54 um grid per rail, which the chip must match
or better; three mutants survive (an inverted clock at one snoop-entry
record gate, a stuck conflict-table write-data bit, a stuck group bit of the
BIRsp picker) and each needs a sharper test. The Murphi models and their
limits are described in `doc/models.rst`, and faults found in the plan in
`doc/design_review.rst`.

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
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and run records |
| `tools/` | the tools behind synthesis, the router, the simulator and the equivalence checker, with their versions |

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It calls `make ci`: the sign-off command's lock, design, bench and mutant
checks on the RTL, synthesis and the layout flow through global placement
with its checks, the equivalence check of the placed netlist against the RTL,
the early sign-off run on the placed design, and the project's own checks.
`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views (LEF, Liberty, netlist, SPEF, SDC; `make views`) and runs the whole
sign-off and the own checks. `make model` runs the protocol models (it needs
Debian's `rumur`, and runs outside CI).

The project needs the machine's `signoff` command (the sign-off checks), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, Python 3 and GNU make. `build/` holds every result and
is not committed.
