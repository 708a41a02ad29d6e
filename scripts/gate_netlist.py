"""Flat gate netlists and the cell models that simulate them, for the own checks."""
import os
import re
import signal
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MACRO_MODELS = [os.path.join(ROOT, "rtl/models", name + ".sv")
                for name in ("fakeram7_256x32", "fakeram7_128x64", "fakeregfile_32x46")]
LAYOUT_NETLISTS = ["6_final.v", "5_route.v", "4_cts.v", "3_place.v", "3_3_place_gp.v"]

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.=:#])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
SKIPPED = {"timescale", "parameter", "localparam", "defparam"}

# Cells that the chain and driver traces pass through: input A, output Y
REPEATER = re.compile(r"^(BUF|INV|HB|CKINVDC)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
VT_FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is not None:
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            yield kind, value


def constant_bits(text):
    """Bits of a constant, most significant first, as 1'b0, 1'b1 or 1'bx."""
    size, base, digits = "32", "d", text
    if "'" in text:
        size, rest = text.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:]
    digits = digits.replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return ["1'b" + bit for bit in bits[-width:]]


class Netlist:
    """One flat module: ports, instances with their pins as lists of bits,
    and the nets that assign statements join."""

    def __init__(self, path, top=None):
        self.path = path
        self.ports = {}      # name -> (direction, [bits], msb first)
        self.widths = {}     # vector name -> (msb, lsb)
        self.instances = {}  # name -> (cell, {pin: [bits]})
        self.parent = {}
        with open(path) as source:
            text = source.read()
        self._parse(list(tokens(text)), top)

    # union of nets joined by assign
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
            # a constant stays the name of its group
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, items, position):
        """Bits of one expression starting at items[position]; returns (bits, next)."""
        kind, value = items[position]
        if value == "{":
            bits = []
            position += 1
            while items[position][1] != "}":
                part, position = self._expression(items, position)
                bits += part
                if items[position][1] == ",":
                    position += 1
            return bits, position + 1
        if kind == "number":
            return constant_bits(value), position + 1
        position += 1
        if position < len(items) and items[position][1] == "[":
            high = int(items[position + 1][1])
            if items[position + 2][1] == ":":
                low = int(items[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)], position
            return [f"{value}[{high}]"], position + 3
        return self.bits(value), position

    def _parse(self, items, top):
        position = 0
        count = len(items)
        found = False
        while position < count:
            kind, value = items[position]
            if value != "module":
                position += 1
                continue
            name = items[position + 1][1]
            end = position
            while items[end][1] != "endmodule":
                end += 1
            if top is None or name == top:
                self.top = name
                self._module(items[position + 2:end])
                found = True
                break
            position = end + 1
        if not found:
            raise SystemExit(f"{self.path}: module {top or ''} not found")

    def _module(self, items):
        # statements end at semicolons outside parentheses
        statements = []
        depth = 0
        start = 0
        for index, (kind, value) in enumerate(items):
            if value in "([{" and kind == "punct":
                depth += 1
            elif value in ")]}" and kind == "punct":
                depth -= 1
            elif value == ";" and depth == 0:
                statements.append(items[start:index])
                start = index + 1
        directions = {}
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0][1]
            if head in DECLARATIONS:
                self._declaration(statement, directions)
            elif head == "assign":
                self._assign(statement[1:])
            elif head in SKIPPED or statement[0][0] not in ("name", "escaped"):
                continue
            else:
                self._instance(statement)
        for name, direction in directions.items():
            self.ports[name] = (direction, self.bits(name))

    def _declaration(self, statement, directions):
        head = statement[0][1]
        position = 1
        width = None
        while position < len(statement):
            kind, value = statement[position]
            if value == "[":
                width = (int(statement[position + 1][1]), int(statement[position + 3][1]))
                position += 5
                continue
            if kind in ("name", "escaped") and value not in ("wire", "reg", "logic", "signed"):
                if width is not None:
                    self.widths[value] = width
                if head in ("input", "output", "inout"):
                    directions[value] = head
            position += 1

    def _assign(self, statement):
        equals = next(index for index, item in enumerate(statement) if item[1] == "=")
        left, _ = self._expression(statement[:equals], 0)
        right, _ = self._expression(statement[equals + 1:] + [("punct", ";")], 0)
        for bit_left, bit_right in zip(left[::-1], right[::-1]):
            self.join(bit_left, bit_right)

    def _instance(self, statement):
        cell = statement[0][1]
        position = 1
        if statement[position][1] == "#":
            depth = 0
            position += 1
            while True:
                value = statement[position][1]
                depth += value == "("
                depth -= value == ")"
                position += 1
                if depth == 0:
                    break
        name = statement[position][1]
        position += 2
        pins = {}
        while position < len(statement):
            if statement[position][1] == ".":
                pin = statement[position + 1][1]
                if statement[position + 3][1] == ")":
                    pins[pin] = []
                    position += 4
                else:
                    bits, position = self._expression(statement, position + 3)
                    pins[pin] = bits
                    position += 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def connections(self):
        """{net: [(instance, pin, bit index)]} over every instance pin."""
        loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    loads.setdefault(self.net(bit), []).append((instance, pin, index))
        return loads


class CellModels:
    """The kit's Verilog models, with modules written for the other Vt flavours
    and for the macros, as a simulation library under a build folder."""

    def __init__(self, kit_dir, macro_models=()):
        self.kit_files = sorted(os.path.join(kit_dir, name) for name in os.listdir(kit_dir)
                                if name.endswith(".v") and name != "dff.v")
        self.macro_files = list(macro_models)
        self.pins = {}   # module -> [(pin, direction)]
        for path in self.kit_files:
            self._read_ports(path, ansi=False)
        for path in self.macro_files:
            self._read_ports(path, ansi=True)

    def _read_ports(self, path, ansi):
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = []
            if ansi and header:
                direction = None
                for part in header.split(","):
                    found = re.match(r"\s*(input|output|inout)?\b.*?(\w+)\s*$", part, re.S)
                    direction = found.group(1) or direction
                    pins.append((found.group(2), direction))
            elif header:
                directions = {}
                for declared in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                    for pin in re.findall(r"\w+", re.sub(r"\[.*?\]", "", declared.group(2))):
                        directions[pin] = declared.group(1)
                pins = [(pin.strip(), directions.get(pin.strip())) for pin in header.split(",")]
            self.pins[name] = pins

    def base(self, cell):
        """Module that simulates a cell: the RVT one for L and SL cells."""
        flavour = VT_FLAVOUR.match(cell)
        return flavour.group(1) + "R" if flavour else cell

    def direction(self, cell, pin):
        for name, direction in self.pins.get(self.base(cell), ()):
            if name == pin:
                return direction
        return None

    def missing(self, cells):
        return sorted(cell for cell in cells if self.base(cell) not in self.pins)

    def write(self, cells, folder, output_delay_ns):
        """Writes the library for the given cells and returns its files.

        Flop and latch outputs and macro outputs get output_delay_ns, so that a
        register behind a deeper clock branch still takes the old value in a
        simulation without cell delays."""
        os.makedirs(folder, exist_ok=True)
        files = []
        for path in self.kit_files:
            with open(path) as source:
                text = source.read()
            text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,\s*(int_fwire_IQN?)\s*\)",
                          rf"buf #({output_delay_ns}) (\1, \2)", text)
            copy = os.path.join(folder, os.path.basename(path))
            with open(copy, "w") as target:
                target.write(text)
            files.append(copy)

        lines = ["`timescale 1ns/1ps"]
        for cell in sorted(cells):
            base = self.base(cell)
            if base == cell or base not in self.pins:
                continue
            pins = self.pins[base]
            lines.append(f"module {cell} ({', '.join(pin for pin, _ in pins)});")
            for pin, direction in pins:
                lines.append(f"  {direction} {pin};")
            connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
            lines.append(f"  {base} base ({connections});")
            lines.append("endmodule")
        flavours = os.path.join(folder, "flavours.v")
        with open(flavours, "w") as target:
            target.write("\n".join(lines) + "\n")
        files.append(flavours)

        for path in self.macro_files:
            with open(path) as source:
                text = source.read()
            name = re.search(r"\bmodule\s+(\w+)", text).group(1)
            text = re.sub(rf"\bmodule\s+{name}\b", f"module {name}_array", text, count=1)
            header = re.search(rf"\bmodule\s+{name}_array\s*\((.*?)\)\s*;", text, re.S).group(1)
            wrapper = ["", "`timescale 1ns/1ps", f"module {name} ("]
            body = []
            ports = []
            for part in header.split(","):
                found = re.match(r"\s*(input|output)\s+(?:logic\s+)?(\[[^\]]*\])?\s*(\w+)\s*$", part, re.S)
                direction, width, pin = found.group(1), found.group(2) or "", found.group(3)
                ports.append(f"  {direction} {width} {pin}")
                if direction == "output":
                    body.append(f"  wire {width} {pin}_array;")
                    body.append(f"  assign #({output_delay_ns}) {pin} = {pin}_array;")
            wrapper.append(",\n".join(ports) + "\n);")
            connections = []
            for part in header.split(","):
                pin = re.search(r"(\w+)\s*$", part).group(1)
                direction = re.match(r"\s*(input|output)", part).group(1)
                connections.append(f".{pin}({pin}_array)" if direction == "output" else f".{pin}({pin})")
            body.append(f"  {name}_array array ({', '.join(connections)});")
            copy = os.path.join(folder, os.path.basename(path))
            with open(copy, "w") as target:
                target.write(text + "\n".join(wrapper + body + ["endmodule", ""]))
            files.append(copy)
        return files


def trace_forward(netlist, loads, net, wanted, ports=()):
    """Follows a net through buffers and inverters to the pins that wanted(cell,
    pin) accepts and to the given port nets. Returns [(instance, pin, inversions)],
    with no instance and the port's name for a port."""
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        net, inversions = queue.pop()
        if net in ports:
            found.append((None, ports[net], inversions))
        for instance, pin, _ in loads.get(net, ()):
            cell, pins = netlist.instances[instance]
            if wanted(cell, pin):
                found.append((instance, pin, inversions))
            elif REPEATER.match(cell) and pin == "A" and pins.get("Y"):
                following = netlist.net(pins["Y"][0])
                if following not in seen:
                    seen.add(following)
                    queue.append((following, inversions + bool(INVERTER.match(cell))))
    return found


def driver(netlist, loads, models, net):
    """(instance, pin) that drives a net, or None."""
    for instance, pin, _ in loads.get(net, ()):
        cell, _ = netlist.instances[instance]
        if models.direction(cell, pin) == "output":
            return instance, pin
    return None


def latest_netlist(results=os.path.join(ROOT, "build/bih/flow/results")):
    """The newest netlist that the layout flow wrote after placement."""
    found = [os.path.join(results, name) for name in LAYOUT_NETLISTS
             if os.path.exists(os.path.join(results, name))]
    if not found:
        raise SystemExit(f"no placed or routed netlist in {results}")
    return max(found, key=os.path.getmtime)


def run_limited(command, seconds):
    """Exit status of a command, or "time-out" once it has run for seconds."""
    process = subprocess.Popen(command, start_new_session=True)
    try:
        return process.wait(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "time-out"
