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

Figures name the run that made them: `route-8` is the whole sign-off run,
recorded in `runs/signoff.csv`, on the block built from the frozen RTL
(commit 14fb674) with the flow of commit a1e830a
(runs/host_queues.rst), which ended with **SIGNOFF PASS**, and the
project's own checks on the same build. `make signoff` on a clean clone
of commit b5db9a4 then rebuilt the block to GDS and gave **SIGNOFF PASS**
again, with every figure within 2% of that record, and its own checks
passed. `ci` is `make ci` on a clean clone of b5db9a4 with an empty HOME
(5 steps passed in about 10 minutes). SRAM timing and power rest on
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | `clk_core` 800 MHz, `clk_reg` 100 MHz | setup +53.7 ps (SS, 5% OCV, 40 ps uncertainty), both modes | route-8 |
| Hold | met at SS and FF, 10 ps uncertainty | +9.0 ps (an SRAM data input at FF) | route-8 |
| Port budgets | 560 / 625 / 500 ps, 4 ns | pass; port-register skew 19 ps (limit 62.5 ps) | route-8 |
| SLVT share | at most 25% of cells | 2.4% synthesized, 2.7% placed, 0.9% routed | route-8 |
| Starting utilization | 48% | 48.0% at the floorplan (scan flops counted), 50.3% placed, 54.1% routed | route-8 |
| Static IR drop | 3% per rail | 2.67% VDD, 2.79% VSS, fed at assumed M9 bumps | route-8 |
| Withdrawn 256x64 shape | none in any netlist or placed design | none (own check, every netlist, DEF and database) | route-8, ci |
| Lookup latency | at most 5 cycles | 5 (`lookup_cycles`) | route-8 |
| Message rate | 1,000 per 1,000 cycles at 75% occupancy | 1,000 at 77% on sequential lines (`msgs_per_kcycle`, `occupancy_pct`) | route-8 |
| BISnp rate | snoop entries over 80 cycles | 600 per 1,000 cycles with 48 entries | route-8 |
| Size | about 50,000 placed cells, 16 SRAMs | 56,817 synthesized, 75,900 placed (8,819 of them hold buffers) | route-8 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | route-8 |
| Equivalence | placed netlist equal to the RTL | proved | route-8, ci |
| Mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) | route-8 |
| Coverage | 90% of RTL lines and branches | 100% of 637 lines, 100% of 244 branches | route-8 |

Figures without a goal, from the same bench: uniformly random lines run at
966.9, 680.6 and 431.9 messages per 1,000 cycles at 25%, 50% and 75%
occupancy, and a 257-line stride from line 0 at 464.2 at 75%.

The block is signed off, and the RTL is frozen at commit 14fb674
(runs/rtl_freeze.rst) with a die of 216.432 x 144.720 um and a core of
212.112 x 140.400 um, the outline that the 48% starting utilization gave.
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Weak points: hold passes by 9.0 ps,
resting on the SRAMs' typical-only views; the IR figure assumes 16 um bump
pads on a 54 um grid per rail, which the chip must match or better; a long
stride that carries between address bits, such as 257 lines, fills the
tracker's sets about as unevenly as random lines; two mutants survive that
no port can observe (a conflict-table write-data bit that is never read
back, and an inverted clock at one snoop entry's record gate, which loads
the same values half a cycle early). The Murphi models and their limits are
described in `doc/models.rst`, and faults found in the plan in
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
| `views/` | the committed abstract (LEF, Liberty per corner, SDC per mode), rebuilt by `make views` |
| `reports/` | excerpts of the signed-off run: checks, paths, clocks, port budgets, drop and power (`make reports`) |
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
