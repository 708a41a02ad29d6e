#!/usr/bin/env python3
"""Check the block's LEF abstract against the floorplan's pin and layer plan."""

import argparse
import fnmatch
import re
import sys

# edge and layers of each port, by name, as the specification's floorplan
# places them
PIN_PLAN = [
    ("west", {"M4", "M6"}, ["s2m_*", "m2s_*", "dp_s2m_in[*", "dp_m2s_out[*"]),
    ("east", {"M4", "M6"}, ["host_*", "snp_*", "dp_s2m_out[*", "dp_m2s_in[*"]),
    ("north", {"M5"}, ["reg_*", "clk_core", "clk_reg", "rst_core_n", "rst_reg_n",
                       "scan_en", "scan_in[*", "scan_out[*"]),
]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = match.group(2)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
            elif line.strip() and not re.match(r"\s*(DIRECTION|USE|PORT|END|SHAPE)\b", line):
                sys.exit(f"{path}: pin {match.group(1)}: unread line: {line.strip()}")
        pins[match.group(1)] = (use.group(1) if use else None, shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    blocks = []
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if not found:
                sys.exit(f"{path}: obstruction: unread line: {line.strip()}")
            blocks.append((layer, *map(float, found.groups())))
    return float(size.group(1)), float(size.group(2)), pins, blocks


def netlist_ports(path, top):
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no module {top}")
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        names = [name.strip() for name in match.group(5).split(",")]
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for name in names:
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.update(names)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--netlist", help="Verilog netlist whose ports the abstract must hold")
    parser.add_argument("--top", default="bih")
    args = parser.parse_args()

    width, height, pins, blocks = read_lef(args.lef)
    faults = []
    edges = {edge: 0 for edge, _, _ in PIN_PLAN}
    near = 1e-6

    # signal pins
    for name, (use, shapes) in sorted(pins.items()):
        if name in SUPPLY_PINS:
            continue
        plan = [(edge, layers) for edge, layers, patterns in PIN_PLAN
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(plan) != 1:
            faults.append(f"pin {name}: matches {len(plan)} edges of the plan")
            continue
        edge, layers = plan[0]
        if use != "SIGNAL":
            faults.append(f"pin {name}: USE {use}, not SIGNAL")
        if not shapes:
            faults.append(f"pin {name}: no shape")
        for layer, x0, y0, x1, y1 in shapes:
            touches = {"west": abs(x0) < near, "east": abs(x1 - width) < near,
                       "north": abs(y1 - height) < near}[edge]
            if layer not in layers:
                faults.append(f"pin {name}: on {layer}, not {' or '.join(sorted(layers))} ({edge} edge)")
            if not touches:
                faults.append(f"pin {name}: shape {x0} {y0} {x1} {y1} is not on the {edge} edge")
        edges[edge] += 1

    # supply pins
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            faults.append(f"supply pin {name} is missing")
            continue
        found_use, shapes = pins[name]
        if found_use != use:
            faults.append(f"supply pin {name}: USE {found_use}, not {use}")
        layers = {shape[0] for shape in shapes}
        if layers != SUPPLY_LAYERS:
            faults.append(f"supply pin {name}: on {' '.join(sorted(layers))}, not on M8 and M9 alone")

    # obstructions
    for layer in BLOCKED_LAYERS:
        if not any(shape[0] == layer and shape[1] <= near and shape[2] <= near
                   and shape[3] >= width - near and shape[4] >= height - near for shape in blocks):
            faults.append(f"obstruction: {layer} is not blocked over the whole block")
    for layer in sorted({shape[0] for shape in blocks} & SUPPLY_LAYERS):
        faults.append(f"obstruction on {layer}, where the chip's grid lands on the supply pins")

    # ports of the netlist
    if args.netlist:
        ports = netlist_ports(args.netlist, args.top)
        signals = {name for name in pins if name not in SUPPLY_PINS}
        for name in sorted(ports - signals - set(SUPPLY_PINS))[:10]:
            faults.append(f"port {name} of the netlist has no pin")
        for name in sorted(signals - ports)[:10]:
            faults.append(f"pin {name} is no port of the netlist")

    counts = ", ".join(f"{edge} {count}" for edge, count in edges.items())
    print(f"{args.lef}: {width} x {height} um, signal pins {counts}, supply pins "
          f"{' '.join(name for name in SUPPLY_PINS if name in pins)}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults:
        return 1
    print("PASS abstract: pins on their edges and layers, M1 to M7 blocked, supplies on M8 and M9")
    return 0


if __name__ == "__main__":
    sys.exit(main())
