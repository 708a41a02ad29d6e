#!/usr/bin/env python3
"""Placement density of a DEF in square bins, overall and around each unit.

The bins cover the core, the rows' bounding box. A bin's density is the
area of the standard cells whose origin lies in it (taps included, fill and
decap left out) over the bin's free area, the part of the bin outside the
macros and their halos. The report gives the distribution of
the bins, the densest bins with the unit that has most cells there, and for
each unit the mean density of the bins that hold its cells, weighted by its
cells, and its 90th percentile. Synthesis keeps the names of registers and
memories but not of gates, so a unit counts its registers, and the gates
stand under "other".
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import master_areas  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|DECAP)")

# Units by instance name, first match wins; the rest counts as the top's glue.
UNITS = [
    ("ingress", r"u_ingress\."),
    ("snoop entries", r"u_snoop\.g_entry"),
    ("snoop engine", r"u_snoop\."),
    ("tracker", r"u_tracker\."),
    ("egress", r"u_egress\."),
    ("pass-through", r"u_pass_"),
    ("registers", r"u_regs\."),
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(rebuffer|split|wire|load_slew|remap)\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("clock tree", r"clkbuf_|sram_clock_buffer"),
    ("taps", r"TAP_|PHY_EDGE"),
    ("spares", r"spare_"),
]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"density map: {path} lacks UNITS, DIEAREA or COMPONENTS")
    dbu = float(units.group(1))
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    if not rows:
        sys.exit(f"density map: {path} has no rows")
    heights = sorted({int(y) for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(int(x) for x, _, _, _ in rows) / dbu, heights[0] / dbu,
            max(int(x) + int(count) * int(step) for x, _, count, step in rows) / dbu,
            (heights[-1] + row_height) / dbu)
    cells = []
    for name, master, rest in COMPONENT.findall(section.group(0)):
        placed = PLACED.search(rest)
        if placed is None:
            sys.exit(f"density map: {name} is not placed")
        cells.append((name.replace("\\", ""), master, int(placed.group(1)) / dbu,
                      int(placed.group(2)) / dbu, placed.group(3)))
    return dbu, core, cells


def union_area(rectangles, window):
    """Area of the union of rectangles within a window, all as (lx, ly, ux, uy)."""
    clipped = []
    for lx, ly, ux, uy in rectangles:
        lx, ly = max(lx, window[0]), max(ly, window[1])
        ux, uy = min(ux, window[2]), min(uy, window[3])
        if ux > lx and uy > ly:
            clipped.append((lx, ly, ux, uy))
    edges = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' sizes")
    parser.add_argument("--bin", type=float, default=10.8, help="bin side in um (default 10.8, five rows)")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo in um")
    parser.add_argument("--top", type=int, default=8, help="densest bins to list")
    arguments = parser.parse_args()

    areas = master_areas(arguments.lef)
    dbu, (die_lx, die_ly, die_ux, die_uy), cells = read_def(arguments.def_file)
    core_lx, core_ly, core_ux, core_uy = die_lx, die_ly, die_ux, die_uy
    side = arguments.bin
    columns = int((die_ux - die_lx) / side + 0.999)
    rows = int((die_uy - die_ly) / side + 0.999)

    def bin_of(x, y):
        return min(int((x - die_lx) / side), columns - 1), min(int((y - die_ly) / side), rows - 1)

    # Free area of each bin: the bin less its overlap with each macro and halo
    free = {(i, j): side * side for i in range(columns) for j in range(rows)}
    for i in range(columns):
        width = min(side, die_ux - die_lx - i * side)
        for j in range(rows):
            height = min(side, die_uy - die_ly - j * side)
            free[i, j] = width * height
    macros = []
    used = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    missing = set()
    for name, master, x, y, orient in cells:
        if FILL.match(master):
            continue
        if master not in areas:
            missing.add(master)
            continue
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name, master, x, y))
            continue
        cell_bin = bin_of(x, y)
        used[cell_bin] += areas[master]
        by_unit[unit_of(name)][cell_bin] += 1
    if missing:
        sys.exit(f"density map: no size for {', '.join(sorted(missing))}")
    lef_text = "".join(open(path).read() for path in arguments.lef)
    blocked = []
    for name, master, x, y in macros:
        size = re.search(rf"^MACRO {master}\n.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef_text, re.M | re.S)
        width, height = float(size.group(1)), float(size.group(2))
        blocked.append((x - arguments.halo, y - arguments.halo,
                        x + width + arguments.halo, y + height + arguments.halo))
    for i in range(columns):
        for j in range(rows):
            bx, by = die_lx + i * side, die_ly + j * side
            window = (bx, by, min(bx + side, die_ux), min(by + side, die_uy))
            free[i, j] -= union_area(blocked, window)

    density = {key: used[key] / free[key] for key in free if free[key] > 0.25 * side * side}
    values = sorted(density.values())
    if not values:
        sys.exit("density map: no bin has free area")

    def percentile(sorted_values, fraction):
        return sorted_values[min(len(sorted_values) - 1, int(fraction * len(sorted_values)))]

    total_free = sum(free[key] for key in density)
    total_used = sum(used[key] for key in density)
    all_free = sum(free.values())
    all_used = sum(used.values())
    print(f"{arguments.def_file}: core {die_ux - die_lx:.3f} x {die_uy - die_ly:.3f} um, {columns} x {rows} bins "
          f"of {side:g} um; {all_used:,.0f} um2 of cells over {all_free:,.0f} um2 free, {100 * all_used / all_free:.1f}%")
    print("bins: median {:.0f}%, 90th percentile {:.0f}%, 98th {:.0f}%, densest {:.0f}%; {} of {} over 70%".format(
        100 * percentile(values, 0.5), 100 * percentile(values, 0.9), 100 * percentile(values, 0.98),
        100 * values[-1], sum(1 for value in values if value > 0.7), len(values)))
    print(f"densest bins (lower left corner in um, density, unit with most cells):")
    for key in sorted(density, key=density.get, reverse=True)[:arguments.top]:
        owner = max(by_unit, key=lambda unit: by_unit[unit][key])
        print(f"  ({die_lx + key[0] * side:6.1f}, {die_ly + key[1] * side:6.1f})  {100 * density[key]:4.0f}%  {owner}")
    print(f"{'unit':<16}{'cells':>8}{'mean %':>8}{'p90 %':>7}  centre (um)")
    for unit, bins in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        count = sum(bins.values())
        weighted = [(density.get(key, 0.0), number) for key, number in bins.items()]
        mean = sum(value * number for value, number in weighted) / count
        expanded = sorted(value for value, number in weighted for _ in range(number))
        cx = sum((die_lx + (key[0] + 0.5) * side) * number for key, number in bins.items()) / count
        cy = sum((die_ly + (key[1] + 0.5) * side) * number for key, number in bins.items()) / count
        print(f"{unit:<16}{count:>8,}{100 * mean:>8.0f}{100 * percentile(expanded, 0.9):>7.0f}  ({cx:.0f}, {cy:.0f})")

if __name__ == "__main__":
    main()
