#!/usr/bin/env python3
"""Passes when the ECO's own bench run failed on the frozen RTL."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--run", default="test=quiet_time")
parser.add_argument("--says", default="", help="text that the run's failure must hold")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"FAIL no readable report: {error}")

bench = report.get("checks", {}).get("bench")
if not bench:
    sys.exit("FAIL the report has no bench check")
items = {item.get("name"): item for item in bench.get("items", [])}
run = items.get(f"run/{args.run}")
if run is None:
    sys.exit(f"FAIL the bench has no run {args.run}")
text = run.get("text", "")
if run.get("status") != "fail":
    sys.exit(f"FAIL run {args.run} passed on the frozen RTL")
# A run that stops before its checks, or on a test that it doesn't know,
# proves nothing.
if "CHECK FAILED" not in text or "unknown test" in text:
    sys.exit(f"FAIL run {args.run} did not fail on a check: {text[:200]}")
if args.says not in text:
    sys.exit(f"FAIL run {args.run} failed on another check than '{args.says}': {text[:200]}")
failed = sorted(name for name, item in items.items() if item.get("status") == "fail")
print(f"PASS run {args.run} fails on the frozen RTL: {text[:200]}")
print(f"failed items: {', '.join(failed)}")
