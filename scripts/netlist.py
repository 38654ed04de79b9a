import gzip
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.lastgroup, match.group()


def constant_bits(text):
    if "'" not in text:
        return ["1'b0"] * 31 + ["1'b1" if int(text) & 1 else "1'b0"]
    size, value = text.split("'")
    base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
    digits = value[value.lower().index(base) + 1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xX" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ValueError("expected %s, found %s" % (expected, value))
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.items[self.position]
        self.position += 1
        return value[1:] if kind == "escaped" else value

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "({[":
                depth += 1
            elif value in ")}]":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            if self.peek() == "{":
                raise ValueError("replication in a netlist is not supported")
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind = self.items[self.position][0]
        if kind == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)

    def parse(self):
        modules = {}
        while self.position < len(self.items):
            if self.take() != "module":
                continue
            module = Module(self.identifier())
            modules[module.name] = module
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    value = self.identifier()
                    if value != ",":
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
        return modules

    def statement(self, module):
        word = self.peek()
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            declared = None
            if self.peek() == "[":
                self.take("[")
                msb = int(self.take())
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                declared = (msb, lsb)
            while True:
                name = self.identifier()
                if declared:
                    module.ranges[name] = declared
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take(";")
        elif word == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            module.assigns.append((left, right))
        else:
            cell = self.identifier()
            if self.peek() == "#":
                self.take("#")
                self.take("(")
                depth = 1
                while depth:
                    value = self.take()
                    depth += {"(": 1, ")": -1}.get(value, 0)
            name = self.identifier()
            pins = []
            self.take("(")
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.identifier()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                pins.append((pin, bits))
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, pins))


def read_netlist(path):
    with open_text(path) as handle:
        return Parser(handle.read()).parse()


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.attributes = {}
        self.groups = []

    def direction(self, pin):
        return self.pins.get(base(pin))


GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            stack = []
            cell = None
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                group = GROUP.match(line) if opens else None
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    depth = len(stack) + 1
                    if kind == "cell" and depth == 2:
                        cell = LibertyCell(name) if wanted is None or name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and kind in ("ff", "latch", "statetable") and depth == 3:
                        cell.groups.append({"kind": kind, "names": name})
                elif cell is not None and 2 <= len(stack) <= 3:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        place = stack[-1]
                        if len(stack) == 2:
                            cell.attributes[(None, key)] = value
                        elif place[0] in ("pin", "bus"):
                            if key == "direction":
                                cell.pins[place[1]] = value
                            elif key in ("function", "state_function"):
                                cell.functions[place[1]] = value
                            else:
                                cell.attributes[(place[1], key)] = value
                        elif place[0] in ("ff", "latch"):
                            cell.groups[-1][key] = value
                for index in range(opens):
                    stack.append((group.group(1), group.group(2).strip().strip('"')) if group and index == 0 else ("", ""))
                for _ in range(closes):
                    stack.pop()
                if len(stack) < 2:
                    cell = None
    return cells


def base(bit):
    return re.sub(r"\[\d+\]$", "", bit)


class Graph:
    """nets of one module, with drivers and loads by bit"""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(target, source)
        self.drivers = {}
        self.loads = {}
        for port in module.port_bits("input"):
            self.drivers.setdefault(self.find(port), []).append(("port", port))
        for port in module.port_bits("output"):
            self.loads.setdefault(self.find(port), []).append(("port", port))
        self.pins = {}
        for cell, name, pins in module.instances:
            library = cells.get(cell)
            connections = {}
            for pin, bits in pins:
                names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - index) for index in range(len(bits))]
                for pin_bit, bit in zip(names, bits):
                    net = self.find(bit)
                    connections[pin_bit] = net
                    direction = library.direction(pin_bit) if library else None
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = (cell, connections)

    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # a constant or a port names the merged net, so that drivers stay visible
        if second.startswith("1'b") or (base(second) in self.module.directions and not first.startswith("1'b")):
            first, second = second, first
        self.alias[second] = first

    def net(self, instance, pin):
        return self.pins[instance][1].get(pin)

    def cell(self, instance):
        return self.pins[instance][0]


def read_def(path):
    """a placed or routed DEF's components, pins and signal nets, as a module"""
    with open(path) as handle:
        text = handle.read()

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    module = Module(re.search(r"^DESIGN (\S+) ;", text, re.M).group(1))
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section("COMPONENTS"), re.M):
        cells[unescape(match.group(1))] = match.group(2)
    pins = {}
    for statement in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", statement, re.S)
        if match and "+ SPECIAL" not in statement:
            port = unescape(match.group(1))
            name = base(port)
            module.directions[name] = match.group(3).lower()
            if name not in module.ports:
                module.ports.append(name)
            index = re.search(r"\[(\d+)\]$", port)
            if index:
                msb, lsb = module.ranges.get(name, (int(index.group(1)), int(index.group(1))))
                module.ranges[name] = (max(msb, int(index.group(1))), min(lsb, int(index.group(1))))
            pins[port] = unescape(match.group(2))
    connections = {name: [] for name in cells}
    for statement in section("NETS").split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        net = unescape(match.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if instance == "PIN":
                module.assigns.append(([unescape(pin)], [net]))
            else:
                connections[unescape(instance)].append((unescape(pin), [net]))
    # fill, taps and other cells without signal pins are left out
    for name, cell in cells.items():
        if connections[name]:
            module.instances.append((cell, name, connections[name]))
    return module


def read_design(path):
    """the top module of a Verilog netlist or a DEF, with the netlist's other modules"""
    if path.endswith(".def"):
        module = read_def(path)
        return module, {module.name: module}
    modules = read_netlist(path)
    return list(modules.values())[-1], modules


def write_verilog(module, path, widths=None):
    """a flat Verilog netlist of a module read from a DEF, for simulation"""
    widths = widths or {}

    def net(name):
        return "\\n:%s " % name

    lines = ["// written by scripts/netlist.py from a DEF; do not edit",
             "module %s (%s);" % (module.name, ", ".join(module.ports))]
    for port in module.ports:
        span = "[%d:%d] " % module.ranges[port] if port in module.ranges else ""
        lines.append("  %s %s%s;" % (module.directions[port], span, port))
    nets = {bits[0] for _, _, pins in module.instances for _, bits in pins}
    nets |= {right[0] for _, right in module.assigns}
    lines += ["  wire %s;" % net(name) for name in sorted(nets)]
    for left, right in module.assigns:
        if module.directions.get(base(left[0])) == "input":
            lines.append("  assign %s = %s;" % (net(right[0]), left[0]))
        else:
            lines.append("  assign %s = %s;" % (left[0], net(right[0])))
    open_bits = 0
    for cell, name, pins in module.instances:
        groups = {}
        for pin, bits in pins:
            match = re.match(r"(.*)\[(\d+)\]$", pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = bits[0]
            else:
                groups[pin] = bits[0]
        connections = []
        for pin, value in groups.items():
            if isinstance(value, dict):
                width = widths.get(cell, {}).get(pin, max(value) + 1)
                bits = []
                for index in range(width - 1, -1, -1):
                    if index in value:
                        bits.append(net(value[index]))
                    else:
                        open_bits += 1
                        lines.append("  wire \\open:%d ;" % open_bits)
                        bits.append("\\open:%d " % open_bits)
                connections.append(".%s({%s})" % (pin, ", ".join(bits)))
            else:
                connections.append(".%s(%s)" % (pin, net(value)))
        lines.append("  %s \\%s  (%s);" % (cell, name, ", ".join(connections)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
