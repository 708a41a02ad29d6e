#!/usr/bin/env python3
"""Scale the clock-to-output tables of a block's Liberty view by the on-chip variation derate."""

import argparse
import re
import sys

MARK = "/* Clock-to-output carries the on-chip variation derate"
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def scaled(line, factor):
    return NUMBER.sub(lambda number: f"{float(number.group()) * factor:.2f}".rstrip("0").rstrip("."), line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--late", type=float, required=True, help="factor on the latest clock-to-output")
    parser.add_argument("--early", type=float, required=True, help="factor on the earliest clock-to-output")
    args = parser.parse_args()

    lines = open(args.liberty).read().split("\n")
    if any(line.strip().startswith(MARK) for line in lines):
        sys.exit(f"{args.liberty}: already derated")

    # The writer puts the earliest clock-to-output into the timing groups
    # with an sdf_cond and the latest into those without.
    output, group, depth, arcs = [], None, 0, 0
    for line in lines:
        if group is None:
            if line.strip() == "timing() {":
                group, depth = [line], 1
            else:
                output.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth:
            continue
        text = "\n".join(group)
        if re.search(r"timing_type : (rising|falling)_edge;", text):
            factor = args.early if "sdf_cond" in text else args.late
            table, values = False, False
            for index, row in enumerate(group):
                if TABLE.match(row):
                    table = True
                elif table and (values or row.lstrip().startswith("values(")):
                    group[index] = scaled(row, factor)
                    values = not row.rstrip().endswith(");")
                elif row.strip() == "}":
                    table = False
            arcs += 1
        output.extend(group)
        group = None
    if group is not None or not arcs:
        sys.exit(f"{args.liberty}: no clock-to-output arc read")

    library = next(index for index, line in enumerate(output) if line.startswith("library ("))
    output.insert(library + 1, f"  {MARK}: {args.late:g} late, {args.early:g} early. */")
    open(args.liberty, "w").write("\n".join(output))
    print(f"{args.liberty}: {arcs} clock-to-output arcs scaled by {args.late:g} late and {args.early:g} early")


if __name__ == "__main__":
    main()
