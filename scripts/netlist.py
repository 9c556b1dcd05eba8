import os
import re

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")

REGISTER_CELL = re.compile(r"^sg13g2_s?df")
LATCH_CELL = re.compile(r"^sg13g2_dl")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")
TRANSPARENT_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    result = []
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "constant":
            value = re.sub(r"\s", "", value)
        result.append((kind, value))
    return result


class Parser:
    def __init__(self, text, source):
        self.items = tokens(text)
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.source}: unexpected end of file")
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.source}: expected {value!r}, found {item[1]!r}")
        self.position += 1
        return item[1]

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise NetlistError(f"{self.source}: expected a number, found {value!r}")
        self.position += 1
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return (high, low)

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            value = self.take()
            if value == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    raise NetlistError(f"{self.source}: module {module.name} has ANSI ports, not read")
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in DECLARATIONS:
                self.declaration(module, value)
            elif value == "assign":
                self.assign(module)
            elif self.peek()[0] == "name" or self.peek()[1] == "#":
                self.instance(module, value)
            else:
                raise NetlistError(f"{self.source}: module {module.name}: cannot read {value!r}")

    def declaration(self, module, kind):
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bits = self.optional_range()
        while True:
            name = self.take()
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek()[1] == "=":
                raise NetlistError(f"{self.source}: net declaration with a value is not read")
            if self.take() == ";":
                return

    def assign(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.source}: instance array {name} is not read")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.source}: instance {name} of {cell} has positional connections")
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek()[1] != ")":
                pins[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # an expression is kept as a list of terms: ("net", name, select) or ("const", bits)
    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list()
                self.take("}")
                self.take("}")
                return inner * count
            terms = self.expression_list()
            self.take("}")
            return terms
        kind, value = self.peek()
        if kind == "constant":
            self.take()
            return [("const", constant_bits(value))]
        if kind == "number":
            self.take()
            return [("const", [c for c in format(int(value), "032b")])]
        name = self.take()
        select = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            select = (high, low)
        return [("net", name, select)]

    def expression_list(self):
        terms = self.expression()
        while self.peek()[1] == ",":
            self.take(",")
            terms = terms + self.expression()
        return terms


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = list(format(int(digits), "b"))
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * step
            else:
                bits += list(format(int(digit, base), f"0{step}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        found = Parser(text, path).modules()
        if not found:
            raise NetlistError(f"{path}: no module")
        modules.update(found)
    return modules


def cell_pins(paths=None):
    # pin directions of the kit's cells and SRAMs, from their simulation models
    if paths is None:
        paths = [CELL_MODELS] + sorted(
            os.path.join(SRAM_MODELS, name) for name in os.listdir(SRAM_MODELS) if name.startswith("RM_"))
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            directions = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b(?:\s+wire)?(?:\s*\[[^\]]*\])?([^;]*);",
                                          match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        directions[name] = kind
            pins[match.group(1)] = directions
    return pins


class Flat:
    # leaf cells, with every connection resolved to one net number
    def __init__(self, modules, top, library):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.library = library
        self.modules = modules
        self.parent = []
        self.keys = {}
        self.cells = []
        self.blackboxes = []
        self.ports = {}
        constant = {}
        for value in "01xz":
            constant[value] = self.node(("const", value))
        self.constant = constant
        top_module = modules[top]
        for port in top_module.ports:
            bits = self.bits_of(top_module, port, None)
            self.ports[port] = (top_module.direction.get(port),
                                [(index, self.node(("", name, index))) for name, index in bits])
        self.expand(top_module, "")
        self.finish()

    def node(self, key):
        number = self.keys.get(key)
        if number is None:
            number = len(self.parent)
            self.parent.append(number)
            self.keys[key] = number
        return number

    def find(self, number):
        root = number
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[number] != root:
            self.parent[number], number = root, self.parent[number]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def bits_of(self, module, name, select):
        declared = module.ranges.get(name)
        if select is None:
            if declared is None:
                return [(name, None)]
            high, low = declared
        else:
            high, low = select
            if declared is None:
                if high != low or high != 0:
                    raise NetlistError(f"module {module.name}: select of scalar {name}")
                return [(name, None)]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def port_bits(self, module, path, port):
        return [self.node((path, name, index)) for name, index in self.bits_of(module, port, None)]

    def resolve(self, module, path, terms):
        result = []
        for term in terms:
            if term[0] == "const":
                result += [self.constant[bit] for bit in term[1]]
            else:
                result += [self.node((path, name, index)) for name, index in self.bits_of(module, term[1], term[2])]
        return result

    def expand(self, module, path):
        for left, right in module.assigns:
            left_bits = self.resolve(module, path, left)
            right_bits = self.resolve(module, path, right)
            right_bits = [self.constant["0"]] * max(0, len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                self.union(target, source)
        for cell, name, pins in module.instances:
            instance_path = f"{path}{name}"
            child = self.modules.get(cell)
            if child is not None:
                for pin, terms in pins.items():
                    if pin not in child.direction:
                        raise NetlistError(f"{instance_path}: module {cell} has no port {pin}")
                    outer = self.resolve(module, path, terms)
                    inner = self.port_bits(child, instance_path + "/", pin)
                    if len(outer) != len(inner):
                        outer = ([self.constant["z"]] * len(inner) + outer)[-len(inner):]
                    for first, second in zip(outer, inner):
                        self.union(first, second)
                self.expand(child, instance_path + "/")
            elif cell in self.library:
                directions = self.library[cell]
                connections = {}
                for pin, terms in pins.items():
                    if pin not in directions:
                        raise NetlistError(f"{instance_path}: cell {cell} has no pin {pin}")
                    connections[pin] = self.resolve(module, path, terms)
                self.cells.append((instance_path, cell, connections))
            else:
                self.blackboxes.append((instance_path, cell))

    def finish(self):
        self.drivers = {}
        self.loads = {}
        for index, (name, cell, connections) in enumerate(self.cells):
            directions = self.library[cell]
            for pin, nets in connections.items():
                for bit, net in enumerate(nets):
                    net = self.find(net)
                    connections[pin][bit] = net
                    table = self.drivers if directions[pin] == "output" else self.loads
                    table.setdefault(net, []).append((index, pin, bit))
        self.port_of = {}
        for port, (direction, bits) in self.ports.items():
            bits[:] = [(index, self.find(net)) for index, net in bits]
            for index, net in bits:
                self.port_of.setdefault(net, []).append((port, index, direction))
        self.constant = {value: self.find(net) for value, net in self.constant.items()}

    def port_net(self, port, index=None):
        if port not in self.ports:
            raise NetlistError(f"no port {port}")
        for bit, net in self.ports[port][1]:
            if bit == index:
                return net
        raise NetlistError(f"no port {port}" + ("" if index is None else f"[{index}]"))

    def pin_net(self, cell_index, pin):
        nets = self.cells[cell_index][2].get(pin)
        return nets[0] if nets else None

    def single_input(self, cell_index):
        name, cell, connections = self.cells[cell_index]
        inputs = [pin for pin in connections if self.library[cell][pin] == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def output_pin(self, cell_index):
        name, cell, connections = self.cells[cell_index]
        outputs = [pin for pin in connections if self.library[cell][pin] == "output"]
        return outputs[0] if len(outputs) == 1 else None


def netlist_modules(paths):
    modules = read_modules(paths)
    library = cell_pins()
    for name in modules:
        library.pop(name, None)
    return modules, library


def guess_top(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}")
    return tops[0]
