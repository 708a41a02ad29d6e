#!/usr/bin/env python3
"""Four-state reset simulation of gate netlists: no control output is unknown after reset."""
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = gate_netlist.ROOT

# Outputs that must be known, and low while the core reset is asserted
CONTROLS = ["host_req_rd_ready", "host_req_wr_ready", "snp_rsp_ready", "s2m_bisnp_crd", "s2m_ndr_crd", "s2m_drs_crd",
            "m2s_req_valid", "m2s_birsp_valid", "snp_req_valid", "reg_ack"]
# Inputs at rest: valids, the request and credits low, the mesh ready, data unknown
IDLE = {"snp_req_ready": "1'b1", "scan_en": "1'b0", "scan_in": "'0"}
CORE_PERIOD_NS = 1.25
REG_PERIOD_NS = 10.0


def write_bench(path, netlist, reset_cycles, after_cycles, settle_cycles, data):
    """reset_cycles and settle_cycles count clk_reg cycles, after_cycles clk_core cycles."""
    connections = []
    for name, (direction, bits) in sorted(netlist.ports.items()):
        if name in ("clk_core", "clk_reg", "rst_core_n", "rst_reg_n") or direction == "output":
            connections.append(f".{name}({name})")
        elif name in IDLE:
            connections.append(f".{name}({IDLE[name]})")
        elif len(bits) > 1 or name == "reg_write":
            connections.append(f".{name}({data})")
        else:
            connections.append(f".{name}(1'b0)")
    outputs = [(name, len(bits)) for name, (direction, bits) in sorted(netlist.ports.items())
               if direction == "output"]
    controls = [name for name in CONTROLS if name in netlist.ports]
    missing = sorted(set(CONTROLS) - set(controls))
    if missing:
        raise SystemExit(f"reset check: the netlist has no port {', '.join(missing)}")

    lines = [
        "`timescale 1ns/1ps",
        "module reset_x_tb;",
        f"  localparam int CONTROLS = {len(controls)};",
        f"  localparam int RESET_REG_CYCLES = {reset_cycles};",
        f"  localparam int SETTLE_CYCLES = {settle_cycles};",
        f"  localparam int AFTER_CYCLES = {after_cycles};",
        "  localparam int RELEASE_CYCLES = 4;",
        "",
        "  logic clk_core = 1'b0;",
        "  logic clk_reg = 1'b0;",
        "  logic rst_core_n = 1'b0;",
        "  logic rst_reg_n = 1'b0;",
    ]
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines += [
        "  wire [CONTROLS-1:0] control = {" + ", ".join(controls) + "};",
        "  string names [CONTROLS] = '{" + ", ".join(f'"{name}"' for name in controls) + "};",
        "  int unknown [CONTROLS];",
        "  int active [CONTROLS];",
        "  int first_fault [CONTROLS];",
        "  int rdata_faults = 0;",
        "  int credits [3];",
        "  bit in_reset = 1'b1;",
        "",
        f"  always #{CORE_PERIOD_NS / 2} clk_core = ~clk_core;",
        f"  always #{REG_PERIOD_NS / 2} clk_reg = ~clk_reg;",
        "",
        f"  {netlist.top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // one sample a core cycle, between edges",
        "  task automatic sample(int cycle);",
        "    for (int index = 0; index < CONTROLS; index++) begin",
        "      logic value;",
        "      value = control[CONTROLS - 1 - index];",
        "      if ($isunknown(value)) begin",
        "        if (unknown[index] == 0 && active[index] == 0) first_fault[index] = cycle;",
        "        unknown[index]++;",
        "      end else if (in_reset && value) begin",
        "        if (unknown[index] == 0 && active[index] == 0) first_fault[index] = cycle;",
        "        active[index]++;",
        "      end",
        "    end",
        "    // no access is made, so reg_rdata stays as the register reset left it",
        "    if (reg_rdata !== '0) rdata_faults++;",
        "    if (!in_reset) begin",
        "      credits[0] += s2m_bisnp_crd === 1'b1;",
        "      credits[1] += s2m_ndr_crd === 1'b1;",
        "      credits[2] += s2m_drs_crd === 1'b1;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    int failed;",
        "    int reset_core_cycles;",
        "    int settle_core_cycles;",
        "    for (int index = 0; index < CONTROLS; index++) begin",
        "      unknown[index] = 0;",
        "      active[index] = 0;",
        "      first_fault[index] = -1;",
        "    end",
        "    credits = '{0, 0, 0};",
        "",
        "    // both resets from the start, sampled once the synchronizers have passed them",
        f"    reset_core_cycles = int'(RESET_REG_CYCLES * {REG_PERIOD_NS / CORE_PERIOD_NS});",
        f"    settle_core_cycles = int'(SETTLE_CYCLES * {REG_PERIOD_NS / CORE_PERIOD_NS});",
        "    for (int cycle = 0; cycle < reset_core_cycles; cycle++) begin",
        "      @(negedge clk_core);",
        "      if (cycle >= settle_core_cycles) sample(cycle);",
        "    end",
        "    @(negedge clk_reg);",
        "    rst_core_n = 1'b1;",
        "    rst_reg_n = 1'b1;",
        "",
        "    // release, judged once the synchronizers have passed it",
        "    in_reset = 1'b0;",
        "    for (int cycle = 0; cycle < AFTER_CYCLES; cycle++) begin",
        "      @(negedge clk_core);",
        "      if (cycle >= RELEASE_CYCLES) sample(reset_core_cycles + cycle);",
        "    end",
        "",
        "    failed = 0;",
        "    for (int index = 0; index < CONTROLS; index++) begin",
        "      $display(\"OUTPUT %s unknown %0d high_in_reset %0d first %0d\", names[index],",
        "               unknown[index], active[index], first_fault[index]);",
        "      if (unknown[index] != 0 || active[index] != 0) failed++;",
        "    end",
        "    $display(\"OUTPUT reg_rdata nonzero %0d\", rdata_faults);",
        "    if (rdata_faults != 0) failed++;",
        "    $display(\"CREDITS bisnp %0d ndr %0d drs %0d\", credits[0], credits[1], credits[2]);",
    ]
    for name, width in outputs:
        if name not in controls and name != "reg_rdata":
            lines.append(f"    $display(\"UNKNOWN %s %0d of {width} bits at the end\", \"{name}\", "
                         f"$countbits({name}, 1'bx, 1'bz));")
    lines += [
        "    if (failed == 0) $display(\"RESET X PASS\");",
        "    else $error(\"RESET X FAIL: %0d outputs\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def check(netlist_path, out, args):
    start = time.time()
    os.makedirs(out, exist_ok=True)
    netlist = gate_netlist.Netlist(netlist_path)
    models = gate_netlist.CellModels(args.cells, gate_netlist.MACRO_MODELS)
    cells = {cell for cell, _ in netlist.instances.values()}
    missing = models.missing(cells)
    if missing:
        print(f"no model for {', '.join(missing)}")
        return False
    files = models.write(cells, os.path.join(out, "cells"), output_delay_ns=0.01)
    bench = os.path.join(out, "reset_x_tb.sv")
    write_bench(bench, netlist, args.reset_cycles, args.after_cycles, args.settle_cycles,
                "'x" if args.data == "x" else "'0")
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files + [os.path.abspath(netlist_path), bench]) + "\n")
    log = os.path.join(out, "sim.log")
    read = time.time()
    status = gate_netlist.run_limited([args.simulator, file_list, "reset_x_tb", log], args.time_limit)
    with open(log, errors="replace") as text:
        output = text.read()
    results = re.findall(r"^(?:OUTPUT|CREDITS|UNKNOWN) .*$", output, re.M)
    print("\n".join(results))
    passed = "RESET X PASS" in output and status == 0
    if not passed:
        print("\n".join(line for line in output.strip().splitlines()[-3:] if line not in results))
    print(f"netlist read in {read - start:.0f} s, simulated in {time.time() - read:.0f} s, exit {status}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*",
                        help="default: the synthesized netlist and the newest placed or routed one")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/bih/own_checks/reset_x"))
    parser.add_argument("--reset-cycles", type=int, default=8, help="clk_reg cycles of both resets")
    parser.add_argument("--settle-cycles", type=int, default=4,
                        help="clk_reg cycles into the reset before outputs are judged")
    parser.add_argument("--after-cycles", type=int, default=600, help="clk_core cycles after the release")
    parser.add_argument("--data", choices=["x", "zero"], default="x",
                        help="data inputs while their valid or request is low")
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIM", os.path.join(ROOT, "tools/gate_sim.sh")))
    parser.add_argument("--cells", default=gate_netlist.KIT_MODELS)
    parser.add_argument("--time-limit", type=int, default=600, help="seconds for each simulation")
    args = parser.parse_args()

    netlists = args.netlists or [os.path.join(ROOT, "build/bih/synth/bih.v"), gate_netlist.latest_netlist()]
    failed = []
    for netlist_path in netlists:
        stem = os.path.splitext(os.path.basename(netlist_path))[0]
        print(f"reset check: {netlist_path}")
        if not os.path.exists(netlist_path) or not check(netlist_path, os.path.join(args.out, stem), args):
            failed.append(netlist_path)
    if failed:
        print(f"RESET X FAIL: {', '.join(failed)}")
        sys.exit(1)
    print(f"RESET X PASS: {len(netlists)} netlists")


if __name__ == "__main__":
    main()
