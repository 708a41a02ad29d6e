#!/usr/bin/env python3
"""Fail if SLVT cells are more than the allowed share of a netlist's standard cells."""
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import counts  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-percent", type=float, default=25.0)
    parser.add_argument("--top")
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.netlists:
        if not os.path.isfile(path):
            print(f"FAIL {path}: missing")
            failed += 1
            continue
        _, leaves, by_kind, by_vt, _ = counts(path, arguments.top)
        standard = sum(count for name, count in by_kind.items() if name not in ("macro", "physical"))
        if standard == 0:
            print(f"FAIL {path}: no standard cells")
            failed += 1
            continue
        share = 100.0 * by_vt["SLVT"] / standard
        verdict = "pass" if share <= arguments.max_percent else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {path}: SLVT {by_vt['SLVT']} of {standard} cells, {share:.1f}% "
              f"(at most {arguments.max_percent:g}%)")
    print(f"{len(arguments.netlists) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
