#!/usr/bin/env python3
"""Port timing of the block's Liberty views against the port budgets."""

import argparse
import fnmatch
import re
import sys

# port groups: clock, clock period and outside budget in ps
GROUPS = [
    ("s2m_*, m2s_*", ["s2m_*", "m2s_*"], "clk_core", 1250, 560),
    ("host_*, snp_*", ["host_*", "snp_*"], "clk_core", 1250, 625),
    ("dp_*", ["dp_*"], "clk_core", 1250, 500),
    ("reg_*", ["reg_*"], "clk_reg", 10000, 4000),
]
SETUP_UNCERTAINTY = 40
HOLD_UNCERTAINTY = 10

# The views write clock-to-output without the on-chip variation derate,
# which the chip then applies to the instance, so the reading does too.
DERATE = 0.05

TOKENS = re.compile(r'\s*(?:/\*.*?\*/|("(?:[^"\\]|\\.)*")|([{}();:,])|\\\n|([^\s{}();:,"]+))', re.S)


def parse(text):
    """Liberty as nested groups: (name, arguments, attributes, subgroups)."""
    tokens = [match.group(1) or match.group(2) or match.group(3)
              for match in TOKENS.finditer(text) if match.group(1) or match.group(2) or match.group(3)]
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes, children = {}, []
        while tokens[position] != "}":
            word = tokens[position]
            if tokens[position + 1] == ":":
                value = []
                position += 2
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                attributes[word] = " ".join(value).strip('"')
                position += 1
                continue
            if tokens[position + 1] != "(":
                raise ValueError(f"unread Liberty near {word} {tokens[position + 1]}")
            position += 2
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                children.append(group(word, values))
            else:
                attributes.setdefault(word, []).append(values)
                if tokens[position] == ";":
                    position += 1
        position += 1
        return (name, arguments, attributes, children)

    if tokens[0] != "library":
        raise ValueError("no library group")
    position = 5
    return group("library", [tokens[2]])


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def lookup(table, templates, point):
    """Table value at point = {variable: value}, interpolated bilinearly."""
    name, arguments, attributes, _ = table
    if arguments[0] == "scalar":
        return numbers(attributes["values"][0][0])[0]
    template = templates[arguments[0]]
    axes = []
    for index in (1, 2):
        variable = template[2].get(f"variable_{index}")
        if variable is None:
            break
        values = attributes.get(f"index_{index}", template[2].get(f"index_{index}"))
        axes.append((numbers(values[0][0]), point[variable]))
    rows = [numbers(row) for row in attributes["values"][0]]
    if len(axes) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]

    def place(axis, value):
        below = max([i for i in range(len(axis) - 1) if axis[i] <= value] or [0])
        return below, (value - axis[below]) / (axis[below + 1] - axis[below])

    first, share_1 = place(*axes[0])
    if len(axes) == 1:
        return rows[first][0] + share_1 * (rows[first + 1][0] - rows[first][0])
    second, share_2 = place(*axes[1])
    low = rows[first][second] + share_2 * (rows[first][second + 1] - rows[first][second])
    high = rows[first + 1][second] + share_2 * (rows[first + 1][second + 1] - rows[first + 1][second])
    return low + share_1 * (high - low)


def pins(cell):
    for child in cell[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from (pin for pin in child[3] if pin[0] == "pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--slew", type=float, default=20.0, help="clock and data transition, ps")
    parser.add_argument("--load", type=float, default=5.0, help="output load outside the block, fF")
    args = parser.parse_args()
    point = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew,
             "input_net_transition": args.slew}

    faults = 0
    for path in args.liberty:
        text = open(path).read()
        library = parse(text)
        # A view whose clock-to-output carries the derate already is not derated again.
        derate = 0 if "Clock-to-output carries the on-chip variation derate" in text else DERATE
        if library[2].get("time_unit") != "1ps":
            sys.exit(f"{path}: time unit {library[2].get('time_unit')}, not 1ps")
        templates = {child[1][0]: child for child in library[3] if child[0] == "lu_table_template"}
        cell = next(child for child in library[3] if child[0] == "cell")
        arcs = {}
        latency = {}
        for pin in pins(cell):
            name = pin[1][0]
            # A timer adds an output pin's own capacitance, the wire inside
            # the block, to the load, and the tables start there.
            load = args.load + (float(pin[2].get("capacitance", 0)) if pin[2].get("direction") == "output" else 0)
            here = dict(point, total_output_net_capacitance=load)
            for timing in (child for child in pin[3] if child[0] == "timing"):
                kind = timing[2].get("timing_type")
                tables = [table for table in timing[3] if table[0] in
                          ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                values = [lookup(table, templates, here) for table in tables]
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    latency.setdefault(name, []).extend(values)
                elif kind in ("setup_rising", "hold_rising", "rising_edge") and values:
                    early = kind == "rising_edge" and "sdf_cond" in timing[2]
                    key = "early" if early else kind
                    side = min if early else max
                    arcs.setdefault(name, {}).setdefault(key, []).append(
                        (timing[2]["related_pin"], side(values)))

        print(f"{path} ({cell[1][0]}, {library[2].get('nom_voltage')} V, "
              f"{library[2].get('nom_temperature')} C), transitions {args.slew:g} ps, load {args.load:g} fF")
        for clock, values in sorted(latency.items()):
            print(f"  {clock} insertion delay {min(values):.1f} to {max(values):.1f} ps, "
                  f"midway {(min(values) + max(values)) / 2:.1f} ps")
        print(f"  {'ports':<14} {'in':>5} {'setup':>7} {'hold':>7} {'out':>5} {'late':>7} {'early':>7} "
              f"{'room':>6} {'setup margin':>13} {'hold margin':>12}")
        for label, patterns, clock, period, budget in GROUPS:
            insertion = (min(latency[clock]) + max(latency[clock])) / 2
            names = [name for name in arcs if any(fnmatch.fnmatchcase(name, p) for p in patterns)]

            def worst(kind, side):
                found = [value for name in names for related, value in arcs[name].get(kind, [])
                         if related == clock]
                return side(found) if found else None

            # The Liberty counts from the clock pin and the budgets from the
            # mean register clock, taken as midway along the clock tree paths.
            setup = worst("setup_rising", max) + insertion
            hold = worst("hold_rising", max) - insertion
            late = worst("rising_edge", max) * (1 + derate) - insertion
            early = worst("early", min) * (1 - derate) - insertion
            room = period - budget
            setup_margin = room - SETUP_UNCERTAINTY - max(setup, late)
            hold_margin = min(-hold, early) - HOLD_UNCERTAINTY
            inputs = sum("setup_rising" in arcs[name] for name in names)
            outputs = sum("rising_edge" in arcs[name] for name in names)
            print(f"  {label:<14} {inputs:>5} {setup:>7.1f} {hold:>7.1f} {outputs:>5} {late:>7.1f} {early:>7.1f} "
                  f"{room:>6} {setup_margin:>13.1f} {hold_margin:>12.1f}")
            if setup_margin < 0 or hold_margin < 0:
                faults += 1
                print(f"  FAIL {label}: setup margin {setup_margin:.1f} ps, hold margin {hold_margin:.1f} ps")
        print()
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
