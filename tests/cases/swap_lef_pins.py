#!/usr/bin/env python3
"""Copy of a LEF abstract in which two pins swap their shapes, for the pin comparison's negative test."""
import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()
found = {}
for name in (first, second):
    match = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no pin {name} in {source}")
    found[name] = match
pieces = sorted(found.items(), key=lambda item: item[1].start())
(name_a, match_a), (name_b, match_b) = pieces
swapped = (text[:match_a.start()] + f"  PIN {name_a}\n{match_b.group(1)}  END {name_a}"
           + text[match_a.end():match_b.start()] + f"  PIN {name_b}\n{match_a.group(1)}  END {name_b}"
           + text[match_b.end():])
open(target, "w").write(swapped)
