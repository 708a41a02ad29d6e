#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts: names, order, direction, use, layers and shapes."""
import argparse
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1$", re.M | re.S)


def pins(path):
    text = open(path).read()
    found = []
    for name, body in PIN.findall(text):
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        found.append((name, lines))
    if not found:
        raise SystemExit(f"FAIL {path}: no pins")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    reference = pins(args.reference)
    candidate = pins(args.candidate)
    faults = []
    if [name for name, _ in reference] != [name for name, _ in candidate]:
        names = set(name for name, _ in reference) ^ set(name for name, _ in candidate)
        faults.append(f"pin names or order differ ({len(reference)} against {len(candidate)} pins; "
                      f"{len(names)} names in one only, such as {sorted(names)[:3]})")
    else:
        for (name, old), (_, new) in zip(reference, candidate):
            if old != new:
                faults.append(f"pin {name} differs: {old[:4]} against {new[:4]}")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if faults:
        print(f"LEF pins FAIL: {len(faults)} differences")
        return 1
    print(f"LEF pins PASS: {len(reference)} pins equal in name, order, direction, layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
