#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts: names, order, direction, use, layers and shapes.

With --sides, shapes, positions and the layer of each pin may differ, and
each pin must keep its edge and its place in the order of the pins along
that edge instead, and each edge its set of layers. With --layers as well,
each pin must also keep its own layers.
"""
import argparse
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1$", re.M | re.S)
SIZE = re.compile(r"^  SIZE (\S+) BY (\S+) ;", re.M)
RECT = re.compile(r"RECT (\S+) (\S+) (\S+) (\S+) ;")
SUPPLY = {"USE POWER ;", "USE GROUND ;"}


def pins(path):
    text = open(path).read()
    found = []
    for name, body in PIN.findall(text):
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        found.append((name, lines))
    if not found:
        raise SystemExit(f"FAIL {path}: no pins")
    size = SIZE.search(text)
    if not size:
        raise SystemExit(f"FAIL {path}: no SIZE")
    return found, (float(size.group(1)), float(size.group(2)))


def placement(name, lines, size):
    """Edge, coordinate along it, and the lines that carry no position."""
    width, height = size
    rects = [tuple(float(value) for value in RECT.search(line).groups()) for line in lines if RECT.search(line)]
    if not rects:
        raise SystemExit(f"FAIL pin {name}: no shape")
    x0 = min(rect[0] for rect in rects)
    y0 = min(rect[1] for rect in rects)
    x1 = max(rect[2] for rect in rects)
    y1 = max(rect[3] for rect in rects)
    gaps = {"W": x0, "E": width - x1, "S": y0, "N": height - y1}
    edge = min(gaps, key=gaps.get)
    along = (y0 + y1) / 2 if edge in "WE" else (x0 + x1) / 2
    layers = {line.split()[1] for line in lines if line.startswith("LAYER ")}
    plain = [line for line in lines if not RECT.search(line) and not line.startswith("LAYER ")]
    return edge, along, plain, layers


def compare_sides(reference, candidate, layers=False):
    faults = []
    (old_pins, old_size), (new_pins, new_size) = reference, candidate
    old = {name: placement(name, lines, old_size) for name, lines in old_pins}
    new = {name: placement(name, lines, new_size) for name, lines in new_pins}

    # Supply pins are straps over the whole die, so only their layers count.
    for name in [name for name in old if SUPPLY & set(old[name][2])]:
        if (old[name][2], old[name][3]) != (new[name][2], new[name][3]):
            faults.append(f"supply pin {name} differs: {sorted(old[name][3])} against {sorted(new[name][3])}")
        del old[name], new[name]
    for name in old:
        if old[name][0] != new[name][0]:
            faults.append(f"pin {name} is on edge {new[name][0]}, not {old[name][0]}")
        elif old[name][2] != new[name][2]:
            faults.append(f"pin {name} differs: {old[name][2][:4]} against {new[name][2][:4]}")
        elif layers and old[name][3] != new[name][3]:
            faults.append(f"pin {name} is on {sorted(new[name][3])}, not {sorted(old[name][3])}")
    for edge in "WESN":
        old_layers = set().union(*(place[3] for place in old.values() if place[0] == edge))
        new_layers = set().union(*(place[3] for place in new.values() if place[0] == edge))
        if old_layers != new_layers:
            faults.append(f"edge {edge} has pins on {sorted(new_layers)}, not {sorted(old_layers)}")
        old_order = sorted((place[1], name) for name, place in old.items() if place[0] == edge)
        new_order = sorted((place[1], name) for name, place in new.items() if place[0] == edge)
        if [name for _, name in old_order] != [name for _, name in new_order]:
            faults.append(f"the order of the pins on edge {edge} differs")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--sides", action="store_true",
                        help="compare edges and order along each edge, not shapes")
    parser.add_argument("--layers", action="store_true",
                        help="with --sides, each pin must also keep its layers")
    args = parser.parse_args()
    if args.layers and not args.sides:
        parser.error("--layers goes with --sides")
    reference = pins(args.reference)
    candidate = pins(args.candidate)
    faults = []
    old_names = [name for name, _ in reference[0]]
    new_names = [name for name, _ in candidate[0]]
    if old_names != new_names:
        names = set(old_names) ^ set(new_names)
        faults.append(f"pin names or order differ ({len(old_names)} against {len(new_names)} pins; "
                      f"{len(names)} names in one only, such as {sorted(names)[:3]})")
    elif args.sides:
        faults = compare_sides(reference, candidate, args.layers)
    else:
        for (name, old), (_, new) in zip(reference[0], candidate[0]):
            if old != new:
                faults.append(f"pin {name} differs: {old[:4]} against {new[:4]}")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if faults:
        print(f"LEF pins FAIL: {len(faults)} differences")
        return 1
    if args.sides and args.layers:
        print(f"LEF pins PASS: {len(old_names)} pins equal in name, direction, edge, order along it and layer")
    elif args.sides:
        print(f"LEF pins PASS: {len(old_names)} pins equal in name, direction, edge and order along it, "
              "and each edge on the same layers")
    else:
        print(f"LEF pins PASS: {len(old_names)} pins equal in name, order, direction, layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
