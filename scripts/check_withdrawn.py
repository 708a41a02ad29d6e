#!/usr/bin/env python3
"""Fail if a netlist, DEF or database holds an instance of the withdrawn SRAM shape."""
import argparse
import gzip
import re
import sys

WITHDRAWN = "fakeram_256x64"


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as file:
        return file.read()


def verilog_instances(text):
    text = re.sub(rb"/\*.*?\*/", b" ", text, flags=re.S)
    text = re.sub(rb"//[^\n]*", b" ", text)
    pattern = rb"(?:^|;)\s*" + WITHDRAWN.encode() + rb"\s+(\\\S+|[\w$\[\]]+)\s*[(#]"
    return [match.group(1).decode() for match in re.finditer(pattern, text, re.M)]


def def_instances(text):
    section = re.search(rb"^COMPONENTS\b.*?^END COMPONENTS", text, re.S | re.M)
    if section is None:
        return []
    pattern = rb"-\s+(\S+)\s+" + WITHDRAWN.encode() + rb"\b"
    return [match.group(1).decode() for match in re.finditer(pattern, section.group(0))]


def check(path):
    text = read(path)
    name = path[:-3] if path.endswith(".gz") else path
    if name.endswith((".v", ".sv")):
        found = verilog_instances(text)
    elif name.endswith(".def"):
        found = def_instances(text)
    elif name.endswith(".odb"):
        # A database also names the masters that were read, which must not include it either.
        # Its names are plain bytes, so a file without any cell name was not read as one.
        if b"_ASAP7_75t_" not in text:
            raise OSError(0, "no cell names found, so the database can't be searched")
        found = [f"{text.count(WITHDRAWN.encode())} references"] if WITHDRAWN.encode() in text else []
    else:
        sys.exit(f"{path}: not a netlist, DEF or database")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.files:
        try:
            found = check(path)
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            failed += 1
            continue
        if found:
            print(f"FAIL {path}: {WITHDRAWN} in {', '.join(found[:5])}")
            failed += 1
        else:
            print(f"pass {path}")
    print(f"{len(arguments.files) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
