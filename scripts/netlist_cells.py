#!/usr/bin/env python3
"""Cell counts of a gate netlist, by kind, threshold voltage and module."""
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "wand", "wor", "parameter",
            "localparam", "defparam", "genvar", "generate", "endgenerate"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)
MACROS = ("fakeram", "fakeregfile")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
VT_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def read_modules(path):
    """Return {module: [(cell, instance)]} in file order."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = collections.OrderedDict()
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        # the header ends at the first semicolon
        body = body.split(";", 1)[1] if ";" in body else ""
        instances = []
        for statement in body.split(";"):
            found = STATEMENT.match(statement)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1), found.group(2)))
        modules[name] = instances
    if not modules:
        sys.exit(f"{path}: no module found")
    return modules


def kind(cell):
    if cell.startswith(MACROS):
        return "macro"
    if cell.startswith(PHYSICAL):
        return "physical"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "register"
    return "logic"


def vt(cell):
    match = re.search(r"_ASAP7_75t_(SL|SRAM|L|R)$", cell)
    return VT_SUFFIX[match.group(1)] if match else None


def flatten(modules, top):
    """Leaf cells of top, with the module of the source that holds each."""
    leaves = []

    def walk(module, owner, depth):
        if depth > 64:
            sys.exit("netlist hierarchy too deep")
        for cell, _ in modules[module]:
            if cell in modules:
                walk(cell, cell, depth + 1)
            else:
                leaves.append((cell, owner))

    walk(top, top, 0)
    return leaves


def base_module(name):
    """bih_sync$1 and bih_sync__3f2a are variants of bih_sync."""
    return re.split(r"\$|__", name.lstrip("\\"))[0]


def counts(path, top=None):
    modules = read_modules(path)
    if top is None:
        used = {cell for instances in modules.values() for cell, _ in instances}
        tops = [name for name in modules if name not in used]
        top = tops[0] if len(tops) == 1 else list(modules)[-1]
    leaves = flatten(modules, top)
    by_kind = collections.Counter(kind(cell) for cell, _ in leaves)
    by_vt = collections.Counter(vt(cell) for cell, _ in leaves
                                if kind(cell) not in ("macro", "physical") and vt(cell))
    by_module = collections.defaultdict(collections.Counter)
    for cell, owner in leaves:
        by_module[base_module(owner)][kind(cell)] += 1
    return top, leaves, by_kind, by_vt, by_module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--modules", action="store_true", help="also count by module")
    arguments = parser.parse_args()

    top, leaves, by_kind, by_vt, by_module = counts(arguments.netlist, arguments.top)
    standard = sum(count for name, count in by_kind.items() if name not in ("macro", "physical"))
    logic = by_kind["logic"] + by_kind["register"] + by_kind["clock_gate"]
    print(f"netlist {arguments.netlist} top {top}")
    print(f"{'cells':<34}{len(leaves):>8}")
    print(f"{'standard cells':<34}{standard:>8}")
    print(f"{'logic cells (no buffers, ties)':<34}{logic:>8}")
    for name in ("register", "clock_gate", "logic", "buffer", "tie", "macro", "physical"):
        print(f"  {name:<32}{by_kind[name]:>8}")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        share = 100.0 * by_vt[name] / standard if standard else 0.0
        print(f"  {name:<32}{by_vt[name]:>8}  {share:5.1f}%")
    if arguments.modules:
        print()
        print(f"{'module':<24}{'cells':>8}{'logic':>8}{'registers':>10}{'buffers':>9}")
        for module, count in sorted(by_module.items(), key=lambda item: -sum(item[1].values())):
            total = sum(count.values())
            logic = count["logic"] + count["register"] + count["clock_gate"]
            print(f"{module:<24}{total:>8}{logic:>8}{count['register']:>10}{count['buffer']:>9}")


if __name__ == "__main__":
    main()
