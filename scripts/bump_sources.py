#!/usr/bin/env python3
"""Write the sign-off supply sources for an assumed bump array over the block."""
import argparse
import math
import re
import sys


def read_layout(path, layer, nets):
    """Die box and the straps of each net on one layer, in um, from a DEF."""
    units = None
    die = None
    straps = {net: [] for net in nets}
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for line in layout:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                    continue
            if die is None:
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = [int(value) for value in match.groups()]
                    continue
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if not in_special:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = stripe.search(line)
            if match and match.group(1) == layer and net in straps:
                width = int(match.group(2))
                x1, y1 = int(match.group(3)), int(match.group(4))
                x2 = x1 if match.group(5) == "*" else int(match.group(5))
                y2 = y1 if match.group(6) == "*" else int(match.group(6))
                if x1 != x2:
                    sys.exit(f"bump_sources: {net} has a horizontal {layer} strap, and pads are "
                             f"taken over vertical straps only")
                straps[net].append((x1, min(y1, y2), max(y1, y2), width))
    if units is None or die is None:
        sys.exit(f"bump_sources: {path} has no UNITS or DIEAREA line")
    for net, found in straps.items():
        if not found:
            sys.exit(f"bump_sources: {path} has no {layer} strap on {net}")
    scale = 1.0 / units
    box = [value * scale for value in die]
    return box, {net: sorted((x * scale, low * scale, high * scale, width * scale)
                             for x, low, high, width in found)
                 for net, found in straps.items()}


def pad_centres(origin, pitch, pad, box):
    """Centres of every pad of one rail's grid that overlaps the die."""
    x0, y0, x1, y1 = box
    first_column = math.ceil((x0 - pad / 2 - origin[0]) / pitch)
    last_column = math.floor((x1 + pad / 2 - origin[0]) / pitch)
    first_row = math.ceil((y0 - pad / 2 - origin[1]) / pitch)
    last_row = math.floor((y1 + pad / 2 - origin[1]) / pitch)
    for row in range(first_row, last_row + 1):
        for column in range(first_column, last_column + 1):
            yield origin[0] + column * pitch, origin[1] + row * pitch


def feed_points(centre, pad, straps, points, step):
    """Points on each strap whose centre line lies under the pad, spaced along the strap."""
    x, y = centre
    offsets = [(index - (points - 1) / 2) * step for index in range(points)]
    found = []
    for strap_x, low, high, _width in straps:
        if abs(strap_x - x) > pad / 2:
            continue
        for offset in offsets:
            if low <= y + offset <= high:
                found.append((strap_x, y + offset))
    return found


def micron(value):
    return f"{round(value, 3):g}"


def toml_points(name, layer, points):
    lines = [f"sources.{name} = ["]
    for start in range(0, len(points), 4):
        row = ", ".join(f'["{layer}", {micron(x)}, {micron(y)}]' for x, y in points[start:start + 4])
        lines.append(f"  {row},")
    lines.append("]")
    return lines


def array_sources(args, box, straps, offset):
    """Feed points of each net, and the number of its pads that feed the die."""
    origins = {
        args.power: (box[0] + offset[0], box[1] + offset[1]),
        args.ground: (box[0] + offset[0] + args.stagger[0], box[1] + offset[1] + args.stagger[1]),
    }
    sources = {}
    pads = {}
    for net, origin in origins.items():
        sources[net] = []
        pads[net] = 0
        for centre in pad_centres(origin, args.pitch, args.pad, box):
            found = feed_points(centre, args.pad, straps[net], args.points, args.point_step)
            if found:
                pads[net] += 1
                sources[net].extend(found)
        if not sources[net]:
            sys.exit(f"bump_sources: no pad of {net} lies over one of its {args.layer} straps")
    return sources, pads


def toml_text(args, size, offset, sources, pads):
    command = "scripts/bump_sources.py " + " ".join(
        f"--{name} {' '.join(micron(value) for value in values)}" for name, values in
        (("die", args.die), ("pad", [args.pad]), ("pitch", [args.pitch]), ("offset", offset),
         ("stagger", args.stagger), ("points", [args.points]), ("point-step", [args.point_step])))
    lines = [
        "# Generated by scripts/bump_sources.py (make bump-sources); do not edit.",
        f"# {command}",
        f"# Made for a die of {micron(size[0])} x {micron(size[1])} um from the {args.layer} straps of "
        f"{args.layout.split('/')[-1]}.",
        f"# {args.pad:g} um pads on a {args.pitch:g} um grid per rail, the nearest {args.power} pad "
        f"centred at ({micron(offset[0] % args.pitch)}, {micron(offset[1] % args.pitch)}) um,",
        f"# {args.ground} pads {micron(args.stagger[0])} um east and {micron(args.stagger[1])} um north of "
        f"them: {pads[args.power]} {args.power} and {pads[args.ground]} {args.ground} pads over the die.",
        "",
        "[power]",
    ]
    for net in (args.power, args.ground):
        lines += toml_points(net, args.layer, sources[net])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="layout whose die and straps are read")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um that the array is made for; the layout must match")
    parser.add_argument("--pad", type=float, default=16.0, help="square pad size in um")
    parser.add_argument("--pitch", type=float, default=54.0, help="pad pitch of each rail in um, both ways")
    parser.add_argument("--offset", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="centre of one power pad from the die's lower left corner, in um")
    parser.add_argument("--stagger", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="ground pads' place from the power pads, in um")
    parser.add_argument("--points", type=int, default=3, help="feed points along each strap under a pad")
    parser.add_argument("--point-step", type=float, default=6.0, help="spacing of the feed points in um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--sweep", nargs=2, type=float, metavar=("XSTEP", "YSTEP"),
                        help="write one file for each shift of the array over its period, in these steps")
    parser.add_argument("--span", nargs=2, type=float, metavar=("X", "Y"),
                        help="with --sweep, only the shifts within this far of the offset, in um")
    parser.add_argument("-o", "--output", help="output file, or folder with --sweep; standard output by default")
    args = parser.parse_args()

    box, straps = read_layout(args.layout, args.layer, [args.power, args.ground])
    size = (box[2] - box[0], box[3] - box[1])
    if any(abs(have - want) > 0.0005 for have, want in zip(size, args.die)):
        sys.exit(f"bump_sources: the layout's die is {micron(size[0])} x {micron(size[1])} um, and the "
                 f"array is made for {micron(args.die[0])} x {micron(args.die[1])} um")

    if args.sweep:
        # Shifts that differ by a whole pitch give the same array.
        folder = args.output or "."
        steps = [round(args.pitch / step) for step in args.sweep]
        ranges = [range(count) for count in steps]
        if args.span:
            ranges = [range(-round(span / step), round(span / step) + 1) for span, step in zip(args.span, args.sweep)]
        for column in ranges[0]:
            for row in ranges[1]:
                shift = (column * args.pitch / steps[0], row * args.pitch / steps[1])
                offset = [round(base + move, 3) for base, move in zip(args.offset, shift)]
                sources, pads = array_sources(args, box, straps, offset)
                name = f"{folder}/shift_{micron(shift[0])}_{micron(shift[1])}.toml"
                with open(name, "w") as out:
                    out.write(toml_text(args, size, offset, sources, pads))
        return

    sources, pads = array_sources(args, box, straps, args.offset)
    text = toml_text(args, size, args.offset, sources, pads)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
