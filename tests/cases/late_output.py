#!/usr/bin/env python3
"""Copy of a Liberty view with one output's clock-to-output 600 ps later."""

import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
start = text.index(f'pin("{pin}")')
end = text.find("pin(", start + 1)
end = len(text) if end < 0 else end


def later(table):
    values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + 600:g}", table.group(2))
    return table.group(1) + values


block = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^;]*)", later, text[start:end])
if block == text[start:end]:
    sys.exit(f"{source}: no delay table at {pin}")
open(target, "w").write(text[:start] + block + text[end:])
