# Coropuna-BIH: back-invalidate handler

`bih` is the back-invalidate handler of one CXL x8 port of a server
processor's home agent. It checks every device back-invalidate snoop (S2M
BISnp) against the port's in-flight host requests, runs the BIConflict /
BIConflictAck handshake when they collide, snoops the host caches and answers
with M2S BIRsp. It also carries the port's 576-bit data path through in both
directions. The block is one flat level on ASAP7 at 800 MHz, built for the
SRAM release that withdraws the 256x64 shape: the tracker's tag array is
rebanked on 256x32 macros.

![Routed layout of bih, release 1.2](doc/layout.png)

Release 1.2 is an all-layer build of revision 1.2 of the specification,
which has revision 1.1's function (a quiet time of 1,024 cycles after a
core reset, `ID` `0xB1C0_0101`) in the RTL itself, and gates the clocks of
the tracker's valid and open bits, its entry count and the snoop entries'
state. Pins, timing budgets and `ID` are those of release 1.1, and the
logic power on the workload is 15.69 mW against release 1.1's 19.8 mW.
The power work is in `runs/power_recovery.rst`, and what changes for the
chip in `doc/integration.rst`.

## Targets and results

Release 1.2's figures come from rec-12, the whole sign-off of its layout
recorded in `runs/signoff.csv`. Release-1.2, `make signoff
SIGNOFF_ARGS=--release` on a clean clone of f2fc878 with an empty HOME and
8 threads, repeated every one of them and ended in **SIGNOFF PASS** with
32 checks and nothing open, in 47 minutes, with the own checks passing
after it. CI (`.ci/run`) passed its 5 steps in 12 minutes on a clean clone
of the same commit. Release 1.1's figures come from eco1-rec.

| Target | Specification | Release 1.2 (rec-12) | Release 1.1 (eco1-rec) |
|---|---|---|---|
| Clock | `clk_core` 800 MHz, `clk_reg` 100 MHz | setup +49.7 ps (SS, 5% OCV, 40 ps uncertainty), both modes | setup +52.5 ps |
| Hold | met at SS and FF, 10 ps uncertainty | +6.9 ps at FF (an SRAM input) | +6.3 ps (a `host_req_` input) |
| Port budgets | 560 / 625 / 500 ps, 4 ns; port registers within 62.5 ps of the mean arrival | pass; port-register skew 40.8 ps | pass; 24 ps |
| Logic power (goal) | at most 17.8 mW on the workload at TT, 10% below release 1.1 | 15.69 mW | 19.8 mW |
| Power (goal) | at most 81.7 mW | 79.60 mW, 63.9 mW of it the memories' fixed figures | 83.7 mW |
| Clock gating | gate every group that loads under an enable | 77.4% of flops behind 190 gates | 48.1% behind 85 gates |
| SLVT share | at most 25% of cells | 2.2% synthesized, 2.6% final | 0.9% final |
| Outline | die at most 31,323 um2 (frozen) | 216.432 x 144.720 um, 31,322 um2 | unchanged |
| Static IR drop | 3% per rail | 1.30% VDD, 2.43% VSS at the worst alignment of the assumed bump array | 1.30% VDD, 2.45% VSS |
| Withdrawn 256x64 shape | none in any netlist or placed design | none | none |
| Lookup latency | at most 5 cycles | 5 | 5 |
| Message rate | 1,000 per 1,000 cycles at 75% occupancy | 1,000 at 77% | 1,000 at 77% |
| BISnp rate | snoop entries over 80 cycles | 600 per 1,000 cycles with 48 entries | 600 |
| Quiet time, `ID` | 1,024 cycles, `0xB1C0_0101` | 1,024, `0xB1C0_0101` | 1,024, `0xB1C0_0101` |
| Pins | those of release 1.1 | equal (`make lef-pins`) | equal to release 1.0's |
| Size | about 50,000 placed cells, 16 SRAMs | 58,196 synthesized, 71,228 placed without taps (1,464 hold buffers, 816 spares) | 69,444 placed |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same |
| Equivalence | final netlist equal to the RTL | proved | proved against the patched RTL |
| Mutants | 85% of 30, 70% of 20 in control | 87% (26 of 30), 100% (20 of 20) | 93% (28 of 30), 100% |
| Coverage | 90% of RTL lines and branches | 100% of lines and branches | 100% |

## Releases

| Release | Commit | Tag | What it is | Signed off by |
|---|---|---|---|---|
| 1.0 | 65675f6 | `v1.0` | the frozen RTL of revision 1.0 (quiet time 512 cycles, `ID` `0xB1C0_0100`) | release-1.0 |
| 1.1 | 29bea34 | `v1.1` | revision 1.1 as a metal-only functional ECO on release 1.0's layout | release-1.1 |
| 1.2 | f2fc878 | `v1.2` | revision 1.2, a new layout with finer clock gating for lower power | release-1.2 |

Release 1.0 is rebuilt by `make signoff` at tag `v1.0`, and release 1.1 by
`make signoff` then `make eco1-signoff` at tag `v1.1`. Their runs, figures
and weak points are in `runs/releases.rst`, and release 1.2's release run
in `runs/release_1_2.rst`.

## Open points

- Four mutants survive (26 of 30, limit 85%). Two no port can observe: a
  conflict-table write-data bit that is never read back, and an inverted
  clock at one snoop entry's record gate, which loads the same values half
  a cycle early. Two the locked bench doesn't reach: bit 2 of the entry
  count of sets 252 to 255, which needs four entries of those sets in use
  at once while `STATUS` is read, and an inverted spare bit in the snoop
  entries' NDR completion match, which needs an NDR completion of another
  set, or of the spare, while an entry waits for its ack on that way. Both
  are listed in `signoff/pending`.
- The gate assertions check the new gates on the twelve bench runs only;
  no proof against the ungated RTL was run.
- The workload has no conflicts, so the saving on the `open` bits and the
  snoop entries' order state is smaller on conflict-heavy traffic.
- The port-register skew rose from 24 ps to 40.8 ps (limit 62.5 ps),
  because the tree builder balances the ungated branches against the
  deeper gated ones (`runs/power_recovery.rst`).
- Hold passes by 6.9 ps at an SRAM input and by 10.2 ps at the
  `host_req_` and `dp_m2s_` inputs, which the port contract (minimum input
  delay 0 at the mean arrival) leaves with little more than their port
  buffers. SRAM timing and power rest on typical-only views and fixed
  figures.
- The IR figure assumes 16 um bump pads on a 54 um grid per rail, signed
  off at the worst alignment found; the chip must bump at least as densely.
- Uniformly random lines and a 257-line stride run below one message per
  cycle and have no goal. The register reads can't tell a `STATUS[24]`
  that falls one cycle late.
- The Liberty views carry no on-chip variation on clock-to-output, and the
  SPEF views are the router's extraction (`doc/integration.rst`).
- ATPG was not run; patterns must be made from the release 1.2 netlist.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It calls `make ci`: the sign-off command's lock, design, bench, coverage
and mutant checks on the RTL, synthesis and the layout flow through global
placement with its checks, the equivalence check of the placed netlist
against the RTL, the early sign-off run on the placed design, and the
project's own checks. `make signoff` rebuilds the block from a clean
checkout to GDS, through the post-route ECO stage, and the hand-off views
(`make views`), runs the whole sign-off and then the own checks, the
placed-cell breakdown, the hold report and the pin comparison with release
1.1. It takes about 50 minutes on 8 threads, and `make signoff
SIGNOFF_ARGS=--release` is the release run. After a layout change, `make
views-update` copies the new abstract to `views/`, and `make reports
REPORTS_RUN=NAME` writes the report excerpts under `reports/`. `make model`
runs the protocol models (it needs Debian's `rumur`, and runs outside CI).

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
| `signoff/` | the sign-off configuration, the specification's limits, bump sources and the pending list |
| `views/`, `reports/` | the committed abstract, and excerpts of the signed-off run's reports |
| `runs/` | run table and run records |
| `tools/` | the programs behind synthesis, the router, the simulator and the equivalence checker |
