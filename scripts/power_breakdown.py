#!/usr/bin/env python3
"""Workload power of a final netlist by unit, register group and clock-tree level,
from the per-instance figures of sign-off's power check."""
import argparse
import collections
import csv
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
REGISTER_SUFFIX = re.compile(r"(\[\d+\])*\$_\w+_$")
FLOP = ("SDF", "DFF", "DHL", "DLL", "ASYNC")

# cells the layout flow adds, by name
LAYOUT_CELLS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|sram_clock_buffer|cts)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|wire|max_cap|max_length|buffer)\d+$")),
    ("scan enable tree", re.compile(r"^scan_en")),
    ("spares", re.compile(r"^spare_")),
    ("fill, taps and ties", re.compile(r"^(FILLER|TAP|PHY|tie|decap)", re.I)),
]


class Failure(Exception):
    pass


def read_power(path):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]))
            except (KeyError, ValueError) as error:
                raise Failure(f"{path}: unreadable row {row}: {error}")
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (cell, dict((pin, net.strip()) for pin, net in PIN.findall(body)))
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells


def unit_of(name, owner):
    if "." in name:
        return name.split(".")[0]
    if name in owner:
        return owner[name]
    for label, pattern in LAYOUT_CELLS:
        if pattern.match(name):
            return label
    return "top level"


def register_group(name):
    base = REGISTER_SUFFIX.sub("", name)
    return re.sub(r"\[\d+\]", "[*]", base)


def logic_owners(cells):
    """Unit of each unnamed logic cell: that of the nearest named cell its output
    reaches, mostly the register it feeds."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append(name)
    owner = {}

    def named(name):
        return "." in name

    for start, (cell, pins) in cells.items():
        if named(start) or not re.match(r"^_\d+_$|^remap\d+$", start):
            continue
        frontier = [start]
        seen = {start}
        found = collections.Counter()
        for _ in range(30):
            following = []
            for name in frontier:
                for pin, net in cells[name][1].items():
                    if pin not in OUTPUTS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if named(load):
                            found[load.split(".")[0]] += 1
                        elif load in owner:
                            found[owner[load]] += 1
                        else:
                            following.append(load)
            if found:
                break
            frontier = following
        if found:
            owner[start] = found.most_common(1)[0][0]
    return owner


def clock_levels(cells, roots):
    """Level of every clock-tree cell and flop, counted in cells from the clock port."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    level = {}
    frontier = [(root, 0) for root in roots]
    while frontier:
        net, depth = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if pin not in ("A", "CLK") or name in level:
                continue
            level[name] = depth + 1
            if cell.startswith(("BUF", "INV", "CKINV", "ICG", "HB")):
                out = pins.get("Y", pins.get("GCLK"))
                if out:
                    frontier.append((out, depth + 1))
    return level


def table(title, header, rows, out):
    out.write(f"{title}\n")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        out.write("  ".join(str(value).rjust(width) if i else str(value).ljust(width)
                            for i, (value, width) in enumerate(zip(row, widths))) + "\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the final netlist that run read")
    parser.add_argument("--report", help="report.json of that run, for the groups")
    parser.add_argument("--registers", type=int, default=15, help="register groups to list")
    parser.add_argument("--json", help="write the tables here too")
    parser.add_argument("--scope", default="", help="instance path above the units, such as u_bih.")
    args = parser.parse_args()
    try:
        power = read_power(args.instances)
        cells = read_netlist(args.netlist)
        if args.scope:
            power = {name.removeprefix(args.scope): value for name, value in power.items()}
            cells = {name.removeprefix(args.scope): value for name, value in cells.items()}
        owner = logic_owners(cells)
        missing = [name for name in cells if name not in power]
        if len(missing) > len(cells) // 100:
            raise Failure(f"{len(missing)} netlist instances have no power figure, such as {missing[:3]}")
        out = sys.stdout
        result = {}

        if args.report:
            figures = json.load(open(args.report))["figures"]
            groups = [(group, figures[f"{group}_power_mw"]) for group in ("clock", "sequential", "combinational", "macro")]
            logic = figures["power_mw"] - figures["macro_power_mw"]
            rows = [[group, f"{mw:.2f}"] for group, mw in groups]
            rows += [["logic (all but macro)", f"{logic:.2f}"], ["total", f"{figures['power_mw']:.2f}"]]
            table("Power by group (mW)", ["group", "mW"], rows, out)
            result["groups"] = rows

        units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        registers = collections.defaultdict(lambda: [0, 0.0])
        for name, (cell, watts) in power.items():
            unit = unit_of(name, owner)
            entry = units[unit]
            entry[0] += 1
            entry[2] += watts
            if cell.startswith("fake"):
                entry[4] += watts
            if cell.startswith(FLOP):
                entry[1] += 1
                entry[3] += watts
                registers[register_group(name)][0] += 1
                registers[register_group(name)][1] += watts
        rows = [[unit, cells_, flops, f"{(total - macro) * 1e3:.3f}", f"{flop_w * 1e3:.3f}", f"{macro * 1e3:.3f}"]
                for unit, (cells_, flops, total, flop_w, macro) in sorted(units.items(), key=lambda item: -(item[1][2] - item[1][4]))]
        table("Power by unit (mW); unnamed logic counts with the unit it feeds",
              ["unit", "cells", "flops", "logic", "of it flops", "memories"], rows, out)
        result["units"] = rows

        rows = [[group, bits, f"{watts * 1e3:.3f}", f"{watts / bits * 1e6:.2f}"]
                for group, (bits, watts) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]]
        table("Largest register groups", ["register", "flops", "mW", "uW a flop"], rows, out)
        result["registers"] = rows

        level = clock_levels(cells, ["clk_core", "clk_reg"])
        levels = collections.defaultdict(lambda: [0, 0, 0, 0.0])
        for name, depth in level.items():
            cell = cells[name][0]
            entry = levels[depth]
            if cell.startswith(FLOP):
                entry[2] += 1
                continue
            if cell.startswith("ICG"):
                entry[1] += 1
            else:
                entry[0] += 1
            entry[3] += power.get(name, (cell, 0.0))[1]
        rows = [[depth, buffers, gates, flops, f"{watts * 1e3:.3f}"] for depth, (buffers, gates, flops, watts) in sorted(levels.items())]
        table("Clock tree by level from the clock ports", ["level", "buffers", "gates", "flops", "mW (buffers and gates)"], rows, out)
        result["clock_levels"] = rows
        if not level:
            raise Failure("no clock tree found below clk_core and clk_reg")

        if args.json:
            json.dump(result, open(args.json, "w"), indent=1)
    except (Failure, OSError, KeyError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
