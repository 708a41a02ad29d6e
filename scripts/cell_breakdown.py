#!/usr/bin/env python3
"""Placed cells of a DEF by kind, from the names that synthesis and the router give them."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import read_modules  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
FILL = re.compile(r"^(FILLER|DECAP)")

# Cells that the flow adds, by instance name and master, in order: the
# first rule that matches takes the cell.
ADDED = [
    ("spares", r"spare_\d+_\w+", r".*"),
    ("taps", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+", r"TAPCELL"),
    ("hold buffers", r"hold\d+", r"(BUF|HB)"),
    ("clock buffers and gates", r"clkbuf_\w+|sram_clock_buffer\d+", r"(BUF|CKINV|INV)"),
    ("setup and design repair", r"(rebuffer|split|wire|load_slew|remap)\d+", r".*"),
    # Hold repair may turn an input's buffer into a delay cell.
    ("port buffers", r"(input|output)\d+|scan_(in|out)_buffer_\d+", r"(BUF|HB)"),
    ("scan enable tree", r"scan_en_buffer_\d+_\d+", r"BUF"),
    ("ties", r".*", r"TIE(HI|LO)"),
]

# Cells that keep their synthesized name, by master
SYNTHESIZED = [
    ("SRAM macros", r"fakeram|fakeregfile"),
    ("scan replacement flops", r"SDF"),
    ("clock buffers and gates", r"ICG"),
    ("ties", r"TIE(HI|LO)"),
    ("logic", r".*"),
]

KINDS = ["logic", "scan replacement flops", "SRAM macros", "hold buffers", "setup and design repair",
         "port buffers", "scan enable tree", "clock buffers and gates", "taps", "ties", "spares"]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.S | re.M)
    if header is None or section is None:
        sys.exit(f"cell breakdown: {path} has no COMPONENTS section")
    components = [(name.replace("\\", ""), master) for name, master, _ in COMPONENT.findall(section.group(0))]
    if len(components) != int(header.group(1)):
        sys.exit(f"cell breakdown: {path} declares {header.group(1)} components and lists {len(components)}")
    return components


def master_areas(lef_files):
    """Area in um2 of each macro that the LEF files define."""
    areas = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if size:
                areas[name] = float(size.group(1)) * float(size.group(2))
    if not areas:
        sys.exit("cell breakdown: the LEF files define no macro with a size")
    return areas


def synthesized_names(path):
    modules = read_modules(path)
    return {name.lstrip("\\") for instances in modules.values() for _, name in instances}


def kind_of(name, master, synthesized):
    for kind, name_pattern, master_pattern in ADDED:
        if re.fullmatch(name_pattern, name) and re.match(master_pattern, master):
            return kind
    if name in synthesized:
        return next(kind for kind, pattern in SYNTHESIZED if re.match(pattern, master))

    # The scan swap puts an inverter behind a flop that had Q.
    if name.endswith("_q") and name[:-2] in synthesized and master.startswith("INV"):
        return "scan replacement flops"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/bih/synth/bih.v"),
                        help="synthesized netlist, whose instance names count as logic")
    parser.add_argument("--lef", nargs="+", default=[],
                        help="LEF files that give the cells' sizes; with them, the area of each kind in um2")
    arguments = parser.parse_args()
    areas = master_areas(arguments.lef) if arguments.lef else None

    components = read_def(arguments.def_file)
    synthesized = synthesized_names(arguments.netlist)
    counts = collections.Counter()
    area = collections.Counter()
    fill = 0
    unknown = []
    for name, master in components:
        if FILL.match(master):
            fill += 1
            continue
        kind = kind_of(name, master, synthesized)
        if kind is None:
            unknown.append(f"{name} ({master})")
        else:
            counts[kind] += 1
            if areas is not None:
                if master not in areas:
                    unknown.append(f"{name} ({master}, a master without a size)")
                else:
                    area[kind] += areas[master]

    if unknown:
        for cell in unknown[:10]:
            print(f"cell breakdown: no rule for {cell}", file=sys.stderr)
        sys.exit(f"cell breakdown: {len(unknown)} cells of {arguments.def_file} match no rule")

    total = sum(counts.values())
    print(f"{arguments.def_file}")
    if areas is None:
        for kind in KINDS:
            print(f"{kind:<28}{counts[kind]:>9,}")
        print(f"{'total':<28}{total:>9,}")
        print(f"{'without taps and SRAMs':<28}{total - counts['taps'] - counts['SRAM macros']:>9,}")
    else:
        print(f"{'kind':<28}{'cells':>9}{'um2':>11}")
        for kind in KINDS:
            print(f"{kind:<28}{counts[kind]:>9,}{area[kind]:>11,.1f}")
        print(f"{'total':<28}{total:>9,}{sum(area.values()):>11,.1f}")
        print(f"{'without taps and SRAMs':<28}{total - counts['taps'] - counts['SRAM macros']:>9,}"
              f"{sum(area.values()) - area['taps'] - area['SRAM macros']:>11,.1f}")
        print(f"{'standard cells':<28}{total - counts['SRAM macros']:>9,}"
              f"{sum(area.values()) - area['SRAM macros']:>11,.1f}")
    print(f"{'fill and decap (excluded)':<28}{fill:>9,}")
    print(f"{'components in the DEF':<28}{len(components):>9,}")


if __name__ == "__main__":
    main()
