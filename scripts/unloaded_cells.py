#!/usr/bin/env python3
"""Cells that serve no path in a flat gate netlist.

A cell serves no path when none of its outputs reaches a load: no input pin
of a cell that itself serves a path, and no output port. The search repeats
until no more cells drop out, so a buffer whose only load serves no path
drops out too. Cells with no output on a net (the spares, whose outputs
are left open, and any tap or fill in the netlist) are not judged. The report
also lists, by cell and pin, the outputs that drive nothing on cells that
do serve a path (an SRAM's unread bits, a full adder's unused carry).

Exits 1 when more cells serve no path than --max-dead allows, and 2 when
a cell's pins are unknown or the netlist can't be read.
"""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import KIT_MODELS, MACRO_MODELS, CellModels, Netlist  # noqa: E402


def lef_sizes(paths):
    """{macro: area in um2} from the SIZE lines of LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for the cells' areas")
    parser.add_argument("--max-dead", type=int, default=0,
                        help="cells that may serve no path (default 0)")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    models = CellModels(KIT_MODELS, MACRO_MODELS)
    cells = {cell for cell, _ in netlist.instances.values()}
    missing = models.missing(cells)
    if missing:
        print(f"ERROR no pin directions for {len(missing)} cells: {', '.join(missing[:5])}")
        return 2
    sizes = lef_sizes(args.lef)
    if args.lef:
        unsized = sorted(cell for cell in cells if cell not in sizes)
        if unsized:
            print(f"ERROR no LEF size for {len(unsized)} cells: {', '.join(unsized[:5])}")
            return 2

    port_nets = set()
    for name, (direction, bits) in ((n, p[:2]) for n, p in netlist.ports.items()):
        if direction in ("output", "inout"):
            port_nets.update(netlist.net(bit) for bit in bits)

    outputs = {}  # instance -> [(pin, net)]
    loads = collections.defaultdict(set)  # net -> instances with an input on it
    for instance, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            direction = models.direction(cell, pin)
            if direction is None:
                print(f"ERROR {cell} has no pin {pin} (instance {instance})")
                return 2
            for bit in bits:
                net = netlist.net(bit)
                if direction == "output":
                    if not net.startswith("1'b"):
                        outputs.setdefault(instance, []).append((pin, net))
                else:
                    loads[net].add(instance)

    dead = set()
    changed = True
    while changed:
        changed = False
        for instance, driven in outputs.items():
            if instance in dead:
                continue
            if all(net not in port_nets and not (loads[net] - dead - {instance})
                   for _, net in driven):
                dead.add(instance)
                changed = True

    unused = collections.Counter()
    for instance, driven in outputs.items():
        if instance in dead:
            continue
        cell = netlist.instances[instance][0]
        for pin, net in driven:
            if net not in port_nets and not (loads[net] - dead):
                unused[(cell, pin)] += 1

    print(f"cells that serve no path in {args.netlist}")
    by_cell = collections.Counter(netlist.instances[instance][0] for instance in dead)
    area = 0.0
    print(f"{'cell':32s} {'count':>6s} {'um2':>9s}")
    for cell, count in sorted(by_cell.items()):
        cell_area = sizes.get(cell, 0.0) * count
        area += cell_area
        print(f"{cell:32s} {count:6d} {cell_area:9.2f}")
    print(f"{'all':32s} {len(dead):6d} {area:9.2f}" + ("" if args.lef else " (no LEF given)"))
    for instance in sorted(dead)[:20]:
        print(f"  {instance} ({netlist.instances[instance][0]})")
    print("outputs that drive nothing, on cells that serve a path")
    print(f"{'cell':32s} {'pin':10s} {'count':>6s}")
    for (cell, pin), count in sorted(unused.items()):
        print(f"{cell:32s} {pin:10s} {count:6d}")
    print(f"{'all':32s} {'':10s} {sum(unused.values()):6d}")
    judged = len(outputs)
    unjudged = collections.Counter(cell for instance, (cell, _) in netlist.instances.items()
                                   if instance not in outputs)
    print(f"not judged, with no output on a net: {sum(unjudged.values())} cells "
          f"({', '.join(f'{count} {cell}' for cell, count in unjudged.most_common(4))}"
          f"{', ...' if len(unjudged) > 4 else ''})")
    if len(dead) > args.max_dead:
        print(f"FAIL {len(dead)} of {judged} cells serve no path (at most {args.max_dead})")
        return 1
    print(f"PASS {len(dead)} of {judged} cells serve no path (at most {args.max_dead})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
