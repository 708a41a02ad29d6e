#!/usr/bin/env python3
"""Copy a flat gate netlist with output ports of the top turned into plain wires."""
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        # The drivers stay, and drive a wire that nothing reads.
        declaration = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, found = declaration.subn(r"wire\g<1>" + port + ";", body)
        if found != 1:
            sys.exit(f"{top}: the output declaration of {port} was not found")
    return text[:header.start()] + f"module {top}({kept});" + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    open(arguments.copy, "w").write(drop_ports(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
