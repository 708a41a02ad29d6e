#!/usr/bin/env python3
"""Clock-gating coverage of a flat gate netlist, and why each register group stays ungated."""
import argparse
import bisect
import collections
import gzip
import re
import sys

# Groups of at least this many bits a copy need a reason of their own.
GROUP_BITS = 8

# Ungated register groups and why, by group name (* matches anything)
REASONS = [
    ("u_pass_*.*_stage",
     "pass-through stage, loads every cycle because the port's format has no qualifier bit"),
    ("u_ingress.host_in", "edge input register, loads every cycle with no logic between pin and flop"),
    ("u_ingress.bisnp_in", "edge input register, loads every cycle with no logic between pin and flop"),
    ("u_egress.ndr_in_tag", "edge input register, loads every cycle with no logic between pin and flop"),
    ("u_egress.drs_in_tag", "edge input register, loads every cycle with no logic between pin and flop"),
    ("u_regs.pin_addr", "edge input register on clk_reg, loads every cycle with no logic between pin and flop"),
    ("u_regs.pin_wdata", "edge input register on clk_reg, loads every cycle with no logic between pin and flop"),
    ("u_regs.rdata_out",
     "on clk_reg at 100 MHz, where its 32 flops draw about 4 uW, and a gate would move the read-data "
     "crossing's qualifier from the mux to the clock gate"),
    ("u_regs.err_status", "sticky bits, each set by its own error pulse and cleared by its own write bit"),
    ("u_tracker.g_head[*].port_state", "loads every cycle, from the vectors or with this cycle's updates"),
    ("u_tracker.u_usage.group_changed",
     "load flags of the entry count's first stage, one a set group, taken every cycle from the tracker's updates"),
    ("u_tracker.u_usage.block_changed",
     "load flags of the entry count's second stage, taken every cycle from the first stage's"),
    ("u_snoop.entry_busy", "one bit an entry, set by allocation, which settles too late in the cycle for a gate's enable"),
    ("u_snoop.used_count", "occupancy counter, recomputed every cycle from this cycle's events"),
    ("u_egress.free_count", "credit balance, recomputed every cycle from credits and grants"),
    ("u_ingress.u_write_queue.g_ahead.skid_ahead_count",
     "reads queued ahead of each write-skid entry, stepped down in every cycle in which the read head "
     "leaves, which is most cycles under read traffic"),
]

OUTPUT_PINS = ("output",)

# Synthesis appends the register's kind to its name, and an E there marks a load enable.
STORAGE_MARK = re.compile(r"\$_(S?DFFE?)_")


class Failure(Exception):
    pass


# Liberty
class CellKind:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.pins = {}          # pin -> direction
        self.clock_pins = []
        self.function = {}      # output pin -> function text
        self.clock_inverted = False
        self.clocked_on = None
        self.gate_clock = None  # clock gate: clock input and gated output
        self.gate_output = None


LIBERTY_ITEM = re.compile(r"""
    ^[ \t]*(?P<group>cell|pin|bus|ff|latch|memory)[ \t]*\([ \t]*"?(?P<group_name>[\w$\[\],]*)"?[ \t]*\)
  | ^[ \t]*(?P<attribute>direction|clock|function|clocked_on|clock_gate_clock_pin|clock_gate_out_pin
      |clock_gating_integrated_cell)[ \t]*:[ \t]*"?(?P<value>[^";\n]*)
""", re.X | re.M)


def read_liberty(paths):
    """Cells of the Liberty files, from one pass over each file's groups and
    the few attributes that the count needs."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cell = None
        pin = None
        groups = set()
        for match in LIBERTY_ITEM.finditer(text):
            group = match.group("group")
            if group == "cell":
                if cell:
                    finish_cell(cell, groups)
                cell = CellKind(match.group("group_name"))
                cells[cell.name] = cell
                pin = None
                groups = set()
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = match.group("group_name")
            elif group:
                groups.add(group)
            else:
                attribute, value = match.group("attribute"), match.group("value").strip()
                if attribute == "clocked_on":
                    cell.clocked_on = value
                elif attribute == "clock_gating_integrated_cell":
                    groups.add("clock_gate")
                elif pin is None:
                    continue
                elif attribute == "direction":
                    cell.pins.setdefault(pin, value)
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.append(pin)
                elif attribute == "function":
                    cell.function[pin] = value.replace(" ", "")
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
                elif attribute == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = pin
        if cell is None:
            raise Failure(f"{path}: no cell in this Liberty file")
        finish_cell(cell, groups)
    return cells


def finish_cell(cell, groups):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if "clock_gate" in groups:
        cell.kind = "clock_gate"
        if cell.gate_clock is None or cell.gate_output is None:
            raise Failure(f"clock gate {cell.name}: no clock or gated clock pin in Liberty")
    elif "ff" in groups and cell.clocked_on:
        cell.kind = "flop"
        cell.clock_inverted = cell.clocked_on.startswith("!")
        cell.clock_pins = [cell.clocked_on.lstrip("!").strip("() ")]
    elif "latch" in groups:
        cell.kind = "latch"
    elif "memory" in groups:
        cell.kind = "sram"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = cell.function.get(outputs[0], "").strip("()")
        if function == inputs[0]:
            cell.kind = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            cell.kind = "inverter"


# Netlist
TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.=:])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire")


class Netlist:
    """The one module of a flat netlist, parsed strictly: any statement that
    is not a declaration, an assign or a cell instance fails."""

    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.lines = [match.start() for match in re.finditer(r"\n", self.text)]
        self.widths = {}
        self.ports = {}       # bit -> direction
        self.instances = []   # (name, cell, {pin: [bits]}, line)
        self.parent = {}
        self._parse()

    def line(self, offset):
        return bisect.bisect_left(self.lines, offset) + 1

    def fail(self, offset, message):
        line = self.line(offset)
        start = self.lines[line - 2] + 1 if line > 1 else 0
        end = self.lines[line - 1] if line - 1 < len(self.lines) else len(self.text)
        raise Failure(f"{self.path}:{line}: {message}: {self.text[start:end].strip()[:120]}")

    def _tokens(self):
        items = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(match.start(), "unparsed text")
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            items.append((kind, value, match.start()))
        return items

    def _parse(self):
        items = self._tokens()
        statements = []
        start = 0
        depth = 0
        for index, (kind, value, _) in enumerate(items):
            if kind == "punct" and value in "([{":
                depth += 1
            elif kind == "punct" and value in ")]}":
                depth -= 1
            elif kind == "punct" and value == ";" and depth == 0:
                statements.append(items[start:index])
                start = index + 1
            elif kind == "name" and value == "endmodule" and depth == 0:
                statements.append(items[start:index + 1])
                start = index + 1
        if start != len(items):
            self.fail(items[start][2], "statement without its semicolon")

        modules = [statement for statement in statements if statement and statement[0][1] == "module"]
        if len(modules) != 1:
            raise Failure(f"{self.path}: {len(modules)} modules, where a flat netlist has one")
        for statement in statements:
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                self.top = statement[1][1]
            elif head == "endmodule":
                if len(statement) != 1:
                    self.fail(statement[0][2], "unparsed statement")
            elif head in DECLARATIONS:
                self._declaration(statement)
            elif head == "assign":
                self._assign(statement)
            elif statement[0][0] in ("name", "escaped"):
                self._instance(statement)
            else:
                self.fail(statement[0][2], "unparsed statement")

    def _range(self, statement, position):
        """(msb, lsb, next) of a [msb:lsb] at position."""
        try:
            bracket, high, colon, low, close = statement[position:position + 5]
            if (bracket[1], colon[1], close[1]) != ("[", ":", "]") or high[0] != "number" or low[0] != "number":
                raise ValueError
            return int(high[1]), int(low[1]), position + 5
        except ValueError:
            self.fail(statement[position][2], "unparsed range")

    def _declaration(self, statement):
        head = statement[0][1]
        position = 1
        width = None
        if position < len(statement) and statement[position][1] == "[":
            high, low, position = self._range(statement, position)
            width = (high, low)
        expect_name = True
        for kind, value, offset in statement[position:]:
            if expect_name and kind in ("name", "escaped"):
                if width:
                    self.widths[value] = width
                if head != "wire":
                    for bit in self.bits(value):
                        self.ports[bit] = head
                expect_name = False
            elif not expect_name and value == ",":
                expect_name = True
            else:
                self.fail(offset, "unparsed declaration")
        if expect_name:
            self.fail(statement[0][2], "unparsed declaration")

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _expression(self, statement, position):
        """Bits of the expression at position, and the position after it."""
        if position >= len(statement):
            self.fail(statement[-1][2], "expression missing")
        kind, value, offset = statement[position]
        if value == "{":
            bits = []
            position += 1
            while True:
                part, position = self._expression(statement, position)
                bits += part
                if position >= len(statement):
                    self.fail(offset, "unclosed concatenation")
                if statement[position][1] == "}":
                    return bits, position + 1
                if statement[position][1] != ",":
                    self.fail(statement[position][2], "unparsed concatenation")
                position += 1
        if kind == "number":
            return constant_bits(value, lambda: self.fail(offset, "unparsed constant")), position + 1
        if kind not in ("name", "escaped"):
            self.fail(offset, "unparsed expression")
        position += 1
        if position < len(statement) and statement[position][1] == "[":
            if position + 2 < len(statement) and statement[position + 2][1] == ":":
                high, low, position = self._range(statement, position)
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)], position
            if (position + 2 < len(statement) and statement[position + 1][0] == "number"
                    and statement[position + 2][1] == "]"):
                return [f"{value}[{int(statement[position + 1][1])}]"], position + 3
            self.fail(statement[position][2], "unparsed bit select")
        return self.bits(value), position

    def _assign(self, statement):
        left, position = self._expression(statement, 1)
        if position >= len(statement) or statement[position][1] != "=":
            self.fail(statement[0][2], "unparsed assign")
        right, position = self._expression(statement, position + 1)
        if position != len(statement) or len(left) != len(right):
            self.fail(statement[0][2], "unparsed assign")
        for bit_left, bit_right in zip(left, right):
            self.join(bit_left, bit_right)

    def _instance(self, statement):
        cell, offset = statement[0][1], statement[0][2]
        if len(statement) < 4 or statement[1][0] not in ("name", "escaped") or statement[2][1] != "(":
            self.fail(offset, "unparsed statement")
        name = statement[1][1]
        pins = {}
        position = 3
        while statement[position][1] != ")":
            if statement[position][1] != "." or statement[position + 1][0] != "name" \
                    or statement[position + 2][1] != "(":
                self.fail(statement[position][2], "unparsed pin connection")
            pin = statement[position + 1][1]
            position += 3
            if statement[position][1] == ")":
                pins[pin] = []
            else:
                pins[pin], position = self._expression(statement, position)
                if statement[position][1] != ")":
                    self.fail(statement[position][2], "unparsed pin connection")
            position += 1
            if statement[position][1] == ",":
                position += 1
        if position != len(statement) - 1:
            self.fail(statement[position][2], "unparsed text after the pin list")
        self.instances.append((name, cell, pins, offset))

    def net(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.parent[second] = first


def constant_bits(text, fail):
    size, _, rest = text.partition("'")
    if not rest:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        if not digits.isdigit():
            fail()
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            bits += ["x"] * per_digit if digit in "xz?" else list(format(int(digit, 16), f"0{per_digit}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return [f"1'b{bit}" for bit in bits[-width:]]


# Clock tracing
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.cells = {}
        self.drivers = {}
        unknown = collections.Counter()
        for name, cell, pins, offset in netlist.instances:
            kind = library.get(cell)
            if kind is None:
                unknown[cell] += 1
                continue
            if kind.kind == "latch":
                netlist.fail(offset, f"latch cell {cell}, which the count does not cover")
            for pin in pins:
                if pin not in kind.pins:
                    netlist.fail(offset, f"pin {pin} is not a pin of {cell}")
            self.cells[name] = (kind, pins)
            for pin, bits in pins.items():
                if kind.pins[pin] in OUTPUT_PINS:
                    for bit in bits:
                        net = netlist.net(bit)
                        if net in self.drivers:
                            netlist.fail(offset, f"net {bit} has a second driver")
                        self.drivers[net] = (name, pin)
        if unknown:
            listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items()))
            raise Failure(f"{netlist.path}: cells not in the Liberty files: {listed}")
        self.inputs = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.inputs[netlist.net(bit)] = bit
        self.traced = {}

    def tied(self, bit):
        """True where a tie cell drives the net at bit."""
        driver = self.drivers.get(self.netlist.net(bit))
        if driver is None:
            return False
        kind, _ = self.cells[driver[0]]
        return kind.function.get(driver[1]) in ("0", "1")

    def trace(self, bit, start):
        """(root clock port, [clock gates], inversions) of the clock net at bit."""
        net = self.netlist.net(bit)
        path = []
        gates = []
        inversions = 0
        while True:
            if net in self.traced:
                root, later_gates, later_inversions = self.traced[net]
                gates += later_gates
                inversions += later_inversions
                break
            path.append((net, len(gates), inversions))
            if net in self.inputs:
                root = self.inputs[net]
                break
            driver = self.drivers.get(net)
            if driver is None:
                raise Failure(f"clock of {start}: net {net} has no driver")
            instance, pin = driver
            kind, pins = self.cells[instance]
            if kind.kind in ("buffer", "inverter"):
                source = next(name for name, direction in kind.pins.items() if direction == "input")
                inversions += kind.kind == "inverter"
            elif kind.kind == "clock_gate" and pin == kind.gate_output:
                gates.append(instance)
                source = kind.gate_clock
            else:
                raise Failure(f"clock of {start}: net {net} is driven by {instance} ({kind.name}), "
                              "neither a buffer, an inverter nor a clock gate")
            if len(pins.get(source, ())) != 1:
                raise Failure(f"clock of {start}: {instance} has no {source} connection")
            net = self.netlist.net(pins[source][0])
        for step_net, gate_count, step_inversions in path:
            self.traced[step_net] = (root, gates[gate_count:], inversions - step_inversions)
        return root, gates, inversions


# Register groups
GENERATE_INDEX = re.compile(r"\.(g_\w+)\[(\d+)\]")


# Hierarchy above the units, such as a derivative's instance of the block
SCOPE = ""


def group_of(name):
    """(unit, group, copy, load) of a register instance name."""
    if SCOPE and name.startswith(SCOPE):
        name = name[len(SCOPE):]
    base, _, suffix = name.partition("$")
    mark = STORAGE_MARK.match("$" + suffix) if suffix else None
    load = ("enable" if mark.group(1).endswith("E") else "every cycle") if mark else "-"
    base = re.sub(r"(\[\d+\])+$", "", base)
    copy = tuple(GENERATE_INDEX.findall(base))
    group = GENERATE_INDEX.sub(r".\1[*]", base)
    unit = group.split(".", 1)[0] if "." in group else "(top)"
    return unit, group, copy, load


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def report(design, out):
    flops = []
    srams = []
    gate_loads = collections.Counter()
    gates = [name for name, (kind, _) in design.cells.items() if kind.kind == "clock_gate"]
    spares = 0
    for name, (kind, pins) in design.cells.items():
        if kind.kind == "flop":
            clock = kind.clock_pins[0]
            if len(pins.get(clock, ())) != 1:
                raise Failure(f"flop {name} has no clock connection")
            # Spare flops wait with their clocks tied until an ECO uses them.
            if name.startswith("spare_") and design.tied(pins[clock][0]):
                spares += 1
                continue
            root, behind, inversions = design.trace(pins[clock][0], name)
            flops.append((name, root, behind, (inversions + kind.clock_inverted) % 2))
            for gate in behind:
                gate_loads[gate] += 1
        elif kind.kind == "sram":
            for clock in kind.clock_pins:
                if len(pins.get(clock, ())) != 1:
                    raise Failure(f"SRAM {name} has no {clock} connection")
                root, behind, _ = design.trace(pins[clock][0], name)
                srams.append((name, clock, root, behind))
    if not flops:
        raise Failure(f"{design.netlist.path}: no flops")

    gated = [flop for flop in flops if flop[2]]
    print(f"Clock gating of {design.netlist.top}, netlist {design.netlist.path}", file=out)
    print(file=out)
    print(f"flops {len(flops)}, behind a clock gate {len(gated)} ({percent(len(gated), len(flops))}), "
          f"clock gates {len(gates)}", file=out)
    if spares:
        print(f"spare flops with tied clocks, not counted {spares}", file=out)
    negative = sum(1 for flop in flops if flop[3])
    if negative:
        print(f"flops on the inverted clock {negative}", file=out)
    idle = sorted(gate for gate in gates if gate_loads[gate] == 0)
    if idle:
        print(f"clock gates that clock no flop: {', '.join(idle)}", file=out)

    # by unit and by clock
    for title, key in (("unit", lambda flop: group_of(flop[0])[0]), ("clock", lambda flop: flop[1])):
        totals = collections.Counter(key(flop) for flop in flops)
        behind = collections.Counter(key(flop) for flop in gated)
        print(file=out)
        print(f"{title:<22} {'flops':>7} {'gated':>7} {'share':>7}", file=out)
        for name in sorted(totals):
            print(f"{name:<22} {totals[name]:>7} {behind[name]:>7} {percent(behind[name], totals[name]):>7}",
                  file=out)
        print(f"{'all':<22} {len(flops):>7} {len(gated):>7} {percent(len(gated), len(flops)):>7}", file=out)

    # SRAMs apart
    print(file=out)
    macros = sorted({name for name, _, _, _ in srams})
    gated_pins = [sram for sram in srams if sram[3]]
    print(f"SRAMs {len(macros)}, clock pins {len(srams)}, behind a clock gate {len(gated_pins)}", file=out)
    for root, count in sorted(collections.Counter(sram[2] for sram in srams).items()):
        print(f"  on {root}: {count} clock pins", file=out)

    # groups
    groups = collections.OrderedDict()
    for name, root, behind, _ in sorted(flops):
        unit, group, copy, load = group_of(name)
        entry = groups.setdefault(group, {"unit": unit, "gated": 0, "ungated": 0, "copies": set(),
                                          "loads": set(), "clocks": set(), "gates": set()})
        entry["copies"].add(copy)
        entry["clocks"].add(root)
        if behind:
            entry["gated"] += 1
            entry["gates"].add(GENERATE_INDEX.sub(r".\1[*]", behind[0]))
        else:
            entry["ungated"] += 1
            entry["loads"].add(load)

    problems = []
    rules = [(text, pattern(text), reason) for text, reason in REASONS]
    used = set()
    rows = []
    for group, entry in groups.items():
        if not entry["ungated"]:
            continue
        copies = len(entry["copies"])
        bits = entry["ungated"] // copies
        reason = next((rule for rule in rules if rule[1].match(group)), None)
        if reason:
            used.add(reason[0])
            text = reason[2]
        elif bits < GROUP_BITS:
            text = f"under {GROUP_BITS} bits"
        else:
            text = "NO REASON"
            problems.append(f"ungated group {group} ({bits} bits) has no recorded reason")
        rows.append((group, entry, copies, bits, text))

    print(file=out)
    print(f"ungated groups, {len(rows)}", file=out)
    print(f"{'group':<40} {'flops':>6} {'copies':>6} {'bits':>5} {'load':<12} reason", file=out)
    for group, entry, copies, bits, text in rows:
        load = "/".join(sorted(entry["loads"]))
        print(f"{group:<40} {entry['ungated']:>6} {copies:>6} {bits:>5} {load:<12} {text}", file=out)

    print(file=out)
    gated_rows = [(group, entry) for group, entry in groups.items() if entry["gated"]]
    print(f"gated groups, {len(gated_rows)}", file=out)
    print(f"{'group':<40} {'flops':>6} {'copies':>6} gate", file=out)
    for group, entry in gated_rows:
        print(f"{group:<40} {entry['gated']:>6} {len(entry['copies']):>6} {', '.join(sorted(entry['gates']))}",
              file=out)

    for text, _, _ in rules:
        if text not in used:
            problems.append(f"reason for {text} matches no ungated group")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--scope", default="", help="instance path above the units, such as u_bih.")
    arguments = parser.parse_args()
    global SCOPE
    SCOPE = arguments.scope
    try:
        library = read_liberty(arguments.liberty)
        design = Design(Netlist(arguments.netlist), library)
        lines = []

        class Both:
            def write(self, text):
                sys.stdout.write(text)
                lines.append(text)

        problems = report(design, Both())
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"clock gating {verdict}")
    if arguments.report:
        with open(arguments.report, "w") as target:
            target.write("".join(lines))
            target.writelines(f"FAIL {problem}\n" for problem in problems)
            target.write(f"clock gating {verdict}\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
