#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed or routed netlist."""
import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = gate_netlist.ROOT
SCAN_PORTS = {"scan_en", "scan_in", "scan_out"}


def read_report(path):
    """[(clock, flops, first, last)] in chain order."""
    chains = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit():
                if int(fields[0]) != len(chains):
                    sys.exit(f"scan shift: {path} lists chain {fields[0]} out of order")
                first, last = (re.sub(r"\\([\[\]])", r"\1", name) for name in fields[3:])
                chains.append((fields[1], int(fields[2]), first, last))
    return chains


def clock_root(netlist, loads, models, net, inputs):
    """Clock port behind a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net in inputs:
            return inputs[net]
        source = gate_netlist.driver(netlist, loads, models, net)
        if source is None:
            return None
        cell, pins = netlist.instances[source[0]]
        if gate_netlist.REPEATER.match(cell):
            net = netlist.net(pins["A"][0])
        elif cell.startswith("ICG"):
            net = netlist.net(pins["CLK"][0])
        else:
            return None
    return None


def trace_chains(netlist, models, count):
    """Follows scan_in[i] through SI and QN to scan_out. Returns the chains as
    [(flops, inversions)] and a list of faults."""
    loads = netlist.connections()
    scan_outputs = {netlist.net(bit): bit for bit in netlist.ports["scan_out"][1]}
    faults = []

    def scan_input(cell, pin):
        return pin == "SI" and models.direction(cell, "SI") == "input"

    chains = []
    on_chain = set()
    for index in range(count):
        net = netlist.net(f"scan_in[{index}]")
        flops = []
        inversions = 0
        while True:
            stops = gate_netlist.trace_forward(netlist, loads, net, scan_input, scan_outputs)
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                names = ", ".join(stop[0] or stop[1] for stop in stops[:4]) or "nothing"
                faults.append(f"chain {index}: {where} reaches {len(stops)} scan inputs ({names})")
                break
            instance, pin, through = stops[0]
            inversions += through
            if instance is None:
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if instance in on_chain:
                faults.append(f"chain {index}: {instance} is reached twice")
                break
            on_chain.add(instance)
            flops.append(instance)
            cell, pins = netlist.instances[instance]
            output = "QN" if pins.get("QN") else "Q"
            inversions += output == "QN"
            if not pins.get(output):
                faults.append(f"chain {index} stops at {instance}, whose output is open")
                break
            net = netlist.net(pins[output][0])
        chains.append((flops, inversions))

    # Spare flops wait off the chains, clocked by a tie cell, until an ECO.
    def idle_spare(name):
        _, pins = netlist.instances[name]
        if not name.startswith("spare_") or not pins.get("CLK"):
            return False
        source = gate_netlist.driver(netlist, loads, models, netlist.net(pins["CLK"][0]))
        return source is not None and netlist.instances[source[0]][0].startswith("TIE")

    scan_flops = [name for name, (cell, _) in netlist.instances.items()
                  if models.direction(cell, "SI") == "input"]
    off_chain = [name for name in scan_flops if name not in on_chain and not idle_spare(name)]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    plain = [name for name, (cell, _) in netlist.instances.items()
             if re.match(r"^(DFF|DHL|DLL)", cell)]
    if plain:
        faults.append(f"{len(plain)} flops or latches have no scan input, such as {plain[0]}")
    return chains, loads, faults


def compare_report(netlist, loads, models, chains, report):
    faults = []
    inputs = {netlist.net(bit): bit for direction, bits in netlist.ports.values()
              if direction == "input" for bit in bits}
    roots = {}
    if len(chains) != len(report):
        faults.append(f"the netlist has {len(chains)} scan ports, the report {len(report)} chains")
    for index, ((flops, _), (clock, length, first, last)) in enumerate(zip(chains, report)):
        if len(flops) != length:
            faults.append(f"chain {index} holds {len(flops)} flops, the report {length}")
        if flops and (flops[0], flops[-1]) != (first, last):
            faults.append(f"chain {index} runs from {flops[0]} to {flops[-1]}, the report from {first} to {last}")
        clocks = {}
        for flop in flops:
            _, pins = netlist.instances[flop]
            net = netlist.net(pins["CLK"][0])
            if net not in roots:
                roots[net] = clock_root(netlist, loads, models, net, inputs)
            root = roots[net]
            clocks.setdefault(root, flop)
        if set(clocks) != {clock}:
            others = ", ".join(f"{root} ({flop})" for root, flop in clocks.items() if root != clock)
            faults.append(f"chain {index} on {clock} also holds flops clocked by {others}")
    return faults


def write_bench(path, netlist, lengths, inversions, cycles, seed):
    count = len(lengths)
    generator = random.Random(seed)
    patterns = [generator.getrandbits(cycles) for _ in lengths]
    parities = ", ".join(str(inverted % 2) for inverted in inversions)
    lengths = ", ".join(str(length) for length in lengths)
    connections = []
    for name, (direction, bits) in sorted(netlist.ports.items()):
        if name in ("clk_core", "clk_reg", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name.startswith("rst_"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{parities}}};",
        "",
        "  logic clk_core = 1'b0;",
        "  logic clk_reg = 1'b0;",
        "  logic scan_en = 1'b1;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int first_mismatch [CHAINS];",
        "",
        "  // shift clocks, both at 100 MHz",
        "  always #5 clk_core = ~clk_core;",
        "  always #5 clk_reg = ~clk_reg;",
        "",
        f"  {netlist.top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
    ]
    for index, pattern in enumerate(patterns):
        lines.append(f"    pattern[{index}] = {cycles}'h{pattern:x};")
    lines += [
        "  end",
        "",
        "  // scan_out after the edge of cycle holds the bit shifted in LENGTH - 1 cycles before",
        "  task automatic check(int cycle);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (cycle >= LENGTH[chain] - 1) begin",
        "        logic expected;",
        "        expected = pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERTS[chain];",
        "        checked[chain]++;",
        "        if (scan_out[chain] !== expected) begin",
        "          if (mismatches[chain] == 0) first_mismatch[chain] = cycle;",
        "          mismatches[chain]++;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    int failed;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      checked[chain] = 0;",
        "      mismatches[chain] = 0;",
        "      first_mismatch[chain] = -1;",
        "    end",
        "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        "      @(negedge clk_core);",
        "      if (cycle > 0) check(cycle - 1);",
        "      if (cycle < CYCLES) begin",
        "        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"CHAIN %0d length %0d inverts %0d checked %0d mismatches %0d first %0d\",",
        "               chain, LENGTH[chain], INVERTS[chain], checked[chain], mismatches[chain],",
        "               first_mismatch[chain]);",
        "      if (mismatches[chain] != 0 || checked[chain] == 0) failed++;",
        "    end",
        "    if (failed == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $error(\"SCAN SHIFT FAIL: %0d chains\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="default: the newest placed or routed netlist")
    parser.add_argument("--report", default=os.path.join(ROOT, "build/bih/flow/reports/scan_chains.txt"))
    parser.add_argument("--out", help="build folder (default build/bih/own_checks/scan_shift/NETLIST)")
    parser.add_argument("--margin", type=int, default=100, help="bits checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIM", os.path.join(ROOT, "tools/gate_sim.sh")))
    parser.add_argument("--cells", default=gate_netlist.KIT_MODELS)
    parser.add_argument("--time-limit", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    start = time.time()
    netlist_path = os.path.abspath(args.netlist or gate_netlist.latest_netlist())
    stem = os.path.splitext(os.path.basename(netlist_path))[0]
    out = os.path.abspath(args.out or os.path.join(ROOT, "build/bih/own_checks/scan_shift", stem))
    os.makedirs(out, exist_ok=True)
    print(f"scan shift: {netlist_path}")

    netlist = gate_netlist.Netlist(netlist_path)
    models = gate_netlist.CellModels(args.cells, gate_netlist.MACRO_MODELS)
    cells = {cell for cell, _ in netlist.instances.values()}
    missing = models.missing(cells)
    if missing:
        sys.exit(f"scan shift: no model for {', '.join(missing)}")
    for port in SCAN_PORTS:
        if port not in netlist.ports:
            sys.exit(f"scan shift: the netlist has no port {port}")

    # chains as built, against the report
    count = len(netlist.ports["scan_in"][1])
    chains, loads, faults = trace_chains(netlist, models, count)
    lengths = [len(flops) for flops, _ in chains]
    inversions = [inverted for _, inverted in chains]
    if not os.path.exists(args.report):
        faults.append(f"no scan report {args.report}")
    else:
        report = read_report(args.report)
        faults += compare_report(netlist, loads, models, chains, report)
        # The simulation expects the reported lengths, so that it does not
        # rest on the trace. Every SDFH flop inverts.
        if len(report) == count:
            inversions = [length + inverted - len(flops)
                          for (_, length, _, _), (flops, inverted) in zip(report, chains)]
            lengths = [length for _, length, _, _ in report]
    for index, (flops, inverted) in enumerate(chains):
        print(f"chain {index:2d}: {len(flops):5d} flops, inversion parity {inverted % 2}")
    parsed = time.time()
    print(f"netlist read and traced in {parsed - start:.1f} s")
    for fault in faults:
        print(f"FAULT {fault}")

    # shift simulation
    cycles = max(lengths) + args.margin
    files = models.write(cells, os.path.join(out, "cells"), output_delay_ns=0.01)
    bench = os.path.join(out, "scan_shift_tb.sv")
    write_bench(bench, netlist, lengths, inversions, cycles, args.seed)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files + [netlist_path, bench]) + "\n")
    log = os.path.join(out, "sim.log")
    print(f"shifting {cycles} cycles: {args.simulator} {file_list} scan_shift_tb, log {log}")
    status = gate_netlist.run_limited([args.simulator, file_list, "scan_shift_tb", log], args.time_limit)
    simulated = time.time()
    with open(log, errors="replace") as text:
        output = text.read()
    results = re.findall(r"^CHAIN .*$", output, re.M)
    print("\n".join(results))
    passed = "SCAN SHIFT PASS" in output and status == 0 and len(results) == count
    if not passed:
        print("\n".join(output.strip().splitlines()[-5:]))
        faults.append(f"shift simulation failed (exit {status})")
    print(f"simulation took {simulated - parsed:.0f} s, {simulated - start:.0f} s in all")

    if faults:
        print(f"SCAN SHIFT FAIL: {len(faults)} faults")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {count} chains, {sum(len(flops) for flops, _ in chains)} flops")


if __name__ == "__main__":
    main()
