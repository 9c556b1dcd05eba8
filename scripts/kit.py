import bisect
import os
import re
from decimal import Decimal, InvalidOperation

SCALE = Decimal("1.1")
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
SELECTION_CORNER = "slow"

BANNED_LOGIC = ("sg13g2_a21o_1", "sg13g2_a21oi_1", "sg13g2_a22oi_1", "sg13g2_a221oi_1", "sg13g2_o21ai_1")
AND_OR_DRIVE_1 = re.compile(r"^sg13g2_(a\d+o|a\d+oi|o\d+a|o\d+ai)_1$")
DELAY_CELLS = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1")
BANNED_DELAY_COUNT = 2

SCALED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SCALED_RULES_METALS = (1, 2, 3, 4, 5)
RULES_NAME = "IHP_rcx_patterns.rules"
TECH_LEF_NAME = "sg13g2_tech.lef"
SET_RC_NAME = "setRC.tcl"
SUMMARY_NAME = "kit_update.txt"


class KitError(Exception):
    pass


def liberty_name(corner):
    return f"sg13g2_stdcell_{CORNERS[corner]}.lib"


def default_platform():
    home = os.environ.get("FLOW_HOME")
    return os.path.join(home, "platforms", "ihp-sg13g2") if home else None


def default_pdk():
    root = os.environ.get("PDK_ROOT")
    return os.path.join(root, "ihp-sg13g2") if root else None


def add_kit_options(parser):
    parser.add_argument("--platform", default=default_platform(),
                        help="flow platform folder (default: $FLOW_HOME/platforms/ihp-sg13g2)")
    parser.add_argument("--pdk", default=default_pdk(),
                        help="PDK folder (default: $PDK_ROOT/ihp-sg13g2)")


def check_kit_options(options):
    for name in ("platform", "pdk"):
        folder = getattr(options, name)
        if not folder:
            raise KitError(f"no --{name} given and its environment variable is not set")
        if not os.path.isdir(folder):
            raise KitError(f"--{name} {folder} is not a folder")


# installed inputs

def liberty_source(platform, pdk, corner):
    # the platform's copy is the one sign-off reads, so it is preferred over the kit's own
    name = liberty_name(corner)
    for origin, path in (("platform", os.path.join(platform, "lib", name)),
                         ("PDK", os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "lib", name))):
        if os.path.isfile(path):
            return origin, path
    raise KitError(f"no Liberty {name} in the platform or the PDK")


def tech_lef_source(platform):
    return existing(os.path.join(platform, "lef", TECH_LEF_NAME))


def set_rc_source(platform):
    return existing(os.path.join(platform, SET_RC_NAME))


def rules_source(pdk):
    return existing(os.path.join(pdk, "libs.tech", "librelane", "openrcx", RULES_NAME))


def existing(path):
    if not os.path.isfile(path):
        raise KitError(f"missing input {path}")
    return path


def read_text(path):
    try:
        with open(path, newline="") as handle:
            return handle.read()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error.strerror}")


# numbers

def decimal_of(text, source="number"):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise KitError(f"{source}: {text!r} is not a number")
    if not value.is_finite():
        raise KitError(f"{source}: {text!r} is not a finite number")
    return value


def scaled_text(text, source="number"):
    # the product is exact in decimal and keeps the original's notation, so the check can compare
    # it exactly instead of within a tolerance
    value = decimal_of(text, source)
    if value == 0:
        return text
    product = value * SCALE
    match = re.fullmatch(r"[+-]?[0-9.]+([eE])([+-]?)([0-9]+)", text)
    if match is None:
        return format(product.normalize(), "f")
    letter, sign, digits = match.groups()
    exponent = product.adjusted()
    mantissa = format(product.scaleb(-exponent).normalize(), "f")
    if exponent < 0:
        sign = "-"
    elif sign == "-":
        sign = "+"
    return f"{mantissa}{letter}{sign}{abs(exponent):0{len(digits)}d}"


def is_scaled(original, scaled):
    return decimal_of(scaled) == decimal_of(original) * SCALE


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<continuation>\\[ \t]*\r?\n)
  | (?P<space>\s+)
  | (?P<symbol>[{}();:,])
  | (?P<word>[^\s{}();:,"\\]+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.end_line = None
        self.attributes = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name):
        values = self.attributes.get(name)
        return values[-1][0] if values else None

    def complex_values(self, name):
        return [arguments for kind, arguments, line in self.complex if kind == name]


class LibertyParser:
    def __init__(self, text, source):
        self.source = source
        self.newlines = [index for index, character in enumerate(text) if character == "\n"]
        self.items = []
        for match in LIBERTY_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("comment", "space", "continuation"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.items.append((kind, match.group(), match.start()))
        self.position = 0

    def line_of(self, offset):
        return bisect.bisect_left(self.newlines, offset) + 1

    def fail(self, offset, message):
        raise KitError(f"{self.source}:{self.line_of(offset)}: {message}")

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return ("end", "", self.newlines[-1] if self.newlines else 0)

    def take(self, expected=None):
        kind, value, offset = self.peek()
        if kind == "end":
            self.fail(offset, "unexpected end of file, a group is not closed")
        if expected is not None and value != expected:
            self.fail(offset, f"expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value, offset

    def parse(self):
        statements = Group("file", [], 0)
        self.body(statements, top=True)
        return statements

    def body(self, group, top=False):
        while True:
            kind, value, offset = self.peek()
            if kind == "end":
                if top:
                    return
                self.fail(offset, f"group {group.kind} ({group.name()}) from line {group.line} is not closed")
            if value == "}":
                if top:
                    self.fail(offset, "unbalanced '}'")
                self.take()
                group.end_line = self.line_of(offset)
                return
            self.statement(group)

    def statement(self, group):
        kind, name, offset = self.take()
        if kind != "word":
            self.fail(offset, f"expected an attribute or group name, found {name!r}")
        separator = self.take()[1]
        if separator == ":":
            words = []
            while self.peek()[1] != ";":
                item_kind, value, item_offset = self.take()
                if value in ("{", "}", ":"):
                    self.fail(item_offset, f"attribute {name}: unexpected {value!r}")
                words.append(unquote(value))
            self.take(";")
            if not words:
                self.fail(offset, f"attribute {name} has no value")
            group.attributes.setdefault(name, []).append((" ".join(words), self.line_of(offset)))
            return
        if separator != "(":
            self.fail(offset, f"{name}: expected ':' or '(', found {separator!r}")
        arguments = []
        while self.peek()[1] != ")":
            item_kind, value, item_offset = self.take()
            if value == ",":
                continue
            if item_kind == "symbol":
                self.fail(item_offset, f"{name}: unexpected {value!r} in its arguments")
            arguments.append(unquote(value))
        self.take(")")
        if self.peek()[1] == "{":
            self.take("{")
            child = Group(name, arguments, self.line_of(offset))
            self.body(child)
            group.groups.append(child)
            return
        if self.peek()[1] == ";":
            self.take()
        group.complex.append((name, arguments, self.line_of(offset)))


def unquote(value):
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def parse_liberty(text, source):
    statements = LibertyParser(text, source).parse()
    libraries = statements.children("library")
    if len(libraries) != 1 or statements.attributes or statements.complex or len(statements.groups) != 1:
        raise KitError(f"{source}: expected exactly one library group")
    return libraries[0]


def cells_of(library, source):
    cells = {}
    for cell in library.children("cell"):
        if cell.name() in cells:
            raise KitError(f"{source}: cell {cell.name()} appears twice")
        cells[cell.name()] = cell
    return cells


def is_dont_use(cell):
    value = cell.attribute("dont_use")
    return value is not None and value.lower() == "true"


def library_units(library):
    units = {name: values[-1][0] for name, values in library.attributes.items() if name.endswith("_unit")}
    for name, arguments, line in library.complex:
        if name.endswith("_unit"):
            units[name] = ", ".join(arguments)
    return units


def numbers_of(text, source):
    return [decimal_of(item.strip(), source) for item in text.split(",") if item.strip()]


def middle_cell_rise(cell, source):
    # cell_rise of the only timing arc, at the middle entry of both indices
    tables = []
    for pin in cell.children("pin"):
        for timing in pin.children("timing"):
            tables += timing.children("cell_rise")
    if len(tables) != 1:
        raise KitError(f"{source}: {cell.name()} has {len(tables)} cell_rise tables, expected one")
    table = tables[0]
    indices = []
    for name in ("index_1", "index_2"):
        found = table.complex_values(name)
        if len(found) != 1 or len(found[0]) != 1:
            raise KitError(f"{source}: cell_rise of {cell.name()} has no single {name}")
        indices.append(numbers_of(found[0][0], source))
    values = table.complex_values("values")
    if len(values) != 1:
        raise KitError(f"{source}: cell_rise of {cell.name()} has no single values table")
    rows = [numbers_of(row, source) for row in values[0]]
    if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
        raise KitError(f"{source}: cell_rise of {cell.name()} does not match its indices")
    first = len(indices[0]) // 2
    second = len(indices[1]) // 2
    return rows[first][second], indices[0][first], indices[1][second]


def banned_cells(library, source):
    cells = cells_of(library, source)
    and_or = sorted(name for name in cells if AND_OR_DRIVE_1.match(name))
    if and_or != sorted(BANNED_LOGIC):
        raise KitError(f"{source}: drive-1 and-or cells {', '.join(and_or)} differ from the banned "
                       f"list {', '.join(BANNED_LOGIC)}")
    delays = {}
    for name in DELAY_CELLS:
        if name not in cells:
            raise KitError(f"{source}: no delay cell {name}")
        delays[name] = middle_cell_rise(cells[name], source)
    ranked = sorted(DELAY_CELLS, key=lambda name: delays[name][0], reverse=True)
    if delays[ranked[BANNED_DELAY_COUNT - 1]][0] == delays[ranked[BANNED_DELAY_COUNT]][0]:
        raise KitError(f"{source}: delay cells tie at {delays[ranked[BANNED_DELAY_COUNT]][0]} ns")
    banned = list(BANNED_LOGIC) + sorted(ranked[:BANNED_DELAY_COUNT])
    return banned, delays


def installed_banned_cells(platform, pdk):
    origin, path = liberty_source(platform, pdk, SELECTION_CORNER)
    library = parse_liberty(read_text(path), path)
    banned, delays = banned_cells(library, path)
    return banned


def summary_banned_cells(kit):
    path = os.path.join(kit, SUMMARY_NAME)
    lines = read_text(path).splitlines()
    if "Banned cells" not in lines:
        raise KitError(f"{path}: no section 'Banned cells'")
    banned = []
    for line in lines[lines.index("Banned cells") + 1:]:
        if not line.strip():
            break
        banned.append(line.split()[0])
    if not banned:
        raise KitError(f"{path}: the section 'Banned cells' is empty")
    return banned


# technology LEF and RC settings

LEF_LAYER = re.compile(r"^LAYER\s+(\S+)\s*$")
LEF_END = re.compile(r"^END\s+(\S+)\s*$")
LEF_CAPACITANCE = re.compile(r"^(\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;\s*)$")


def lef_capacitance_lines(lines, source):
    # (line index, layer, keyword, prefix, value, suffix) for Metal1 to Metal5
    found = []
    layer = None
    for index, line in enumerate(lines):
        text = line.rstrip("\r\n")
        start = LEF_LAYER.match(text)
        if start and layer is None:
            layer = start.group(1)
            continue
        end = LEF_END.match(text)
        if end and layer is not None and end.group(1) == layer:
            layer = None
            continue
        match = LEF_CAPACITANCE.match(text)
        if match and layer in SCALED_LAYERS:
            keyword = re.sub(r"\s+", " ", match.group(2))
            found.append((index, layer, keyword, match.group(1), match.group(3), match.group(4)))
    for layer in SCALED_LAYERS:
        for keyword in ("CAPACITANCE CPERSQDIST", "EDGECAPACITANCE"):
            count = sum(1 for item in found if item[1] == layer and item[2] == keyword)
            if count != 1:
                raise KitError(f"{source}: layer {layer} has {count} {keyword} lines, expected one")
    return found


SET_RC_LAYER = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s")
SET_RC_WIRE = re.compile(r"^\s*set_wire_rc\s+(-signal|-clock)\s")
SET_RC_CAPACITANCE = re.compile(r"(-capacitance\s+)(\S+)")


def set_rc_capacitance_lines(lines, source):
    # (line index, label, start and end of the value) for Metal1 to Metal5 and the wire settings
    found = []
    for index, line in enumerate(lines):
        layer = SET_RC_LAYER.match(line)
        wire = SET_RC_WIRE.match(line)
        if layer and layer.group(1) in SCALED_LAYERS:
            label = layer.group(1)
        elif wire:
            label = "wire " + wire.group(1)[1:]
        else:
            continue
        values = list(SET_RC_CAPACITANCE.finditer(line))
        if len(values) != 1:
            raise KitError(f"{source}:{index + 1}: {label} has {len(values)} -capacitance values, expected one")
        found.append((index, label, values[0].start(2), values[0].end(2)))
    for label in list(SCALED_LAYERS) + ["wire signal", "wire clock"]:
        count = sum(1 for item in found if item[1] == label)
        if count != 1:
            raise KitError(f"{source}: {label} is set {count} times, expected once")
    return found


# extraction rules

RULES_TABLE_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
RULES_NUMBER = r"[+-]?(?:\d+\.?\d*|\.\d+)(?:[eE][+-]?\d+)?"
RULES_ROW = re.compile(rf"^\s*({RULES_NUMBER})\s+({RULES_NUMBER})\s+({RULES_NUMBER})\s+({RULES_NUMBER})\s*$")
RULES_PATTERNS = [
    ("title", re.compile(r"^Extraction Rules for OpenRCX\s*$")),
    ("diagmodel", re.compile(r"^DIAGMODEL\s+(ON|OFF)\s*$")),
    ("layercount", re.compile(r"^LayerCount\s+(\d+)\s*$")),
    ("densityrate", re.compile(rf"^DensityRate\s+(\d+)((?:\s+{RULES_NUMBER})+)\s*$")),
    ("densitymodel", re.compile(r"^DensityModel\s+(\d+)\s*$")),
    ("enddensitymodel", re.compile(r"^END DensityModel\s+(\d+)\s*$")),
    ("section", re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")),
    ("widths", re.compile(rf"^WIDTH Table\s+(\d+)\s+entries:((?:\s+{RULES_NUMBER})*)\s*$")),
    ("overunder", re.compile(r"^Metal\s+(\d+)\s+OVER\s+(\d+)\s+UNDER\s+(\d+)\s*$")),
    ("table", re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)\s+(\d+)\s*$")),
    ("dist", re.compile(rf"^DIST count\s+(\d+)\s+width\s+({RULES_NUMBER})\s*$")),
    ("enddist", re.compile(r"^END DIST\s*$")),
    ("blank", re.compile(r"^\s*$")),
]


def parse_rules(lines, source):
    # (line index, metal, table kind) of every row. Only the order in which OpenRCX writes its
    # rules is accepted, and any other line stops the update.
    rows = []
    state = "start"
    layers = None
    section = None
    table = None
    widths = []
    remaining = 0
    tables = 0

    def fail(index, message):
        raise KitError(f"{source}:{index + 1}: {message}: {lines[index].rstrip()!r}")

    for index, line in enumerate(lines):
        text = line.rstrip("\r\n")
        if state == "rows":
            match = RULES_ROW.match(text)
            if match is None:
                fail(index, f"expected {remaining} more rows of four numbers")
            rows.append((index, section[0], table))
            remaining -= 1
            if remaining == 0:
                state = "enddist"
            continue
        kind = None
        match = None
        for name, pattern in RULES_PATTERNS:
            match = pattern.match(text)
            if match:
                kind = name
                break
        if kind is None:
            fail(index, "line of an unexpected form")
        if kind == "blank":
            if state in ("dist", "enddist"):
                fail(index, "blank line inside a table")
            continue
        if state == "start":
            if kind != "title":
                fail(index, "expected the title line")
            state = "header"
            continue
        if state == "enddist":
            if kind != "enddist":
                fail(index, "more rows than the table's count")
            state = "body"
            continue
        if state == "dist":
            if kind != "dist":
                fail(index, "expected DIST after a table name")
            if decimal_of(match.group(2), source) not in widths:
                fail(index, "table width is not in the section's width table")
            remaining = int(match.group(1))
            tables += 1
            state = "rows" if remaining else "enddist"
            continue
        if state == "widths":
            if kind != "widths":
                fail(index, "expected the width table of a section")
            widths = [decimal_of(value, source) for value in match.group(2).split()]
            if len(widths) != int(match.group(1)):
                fail(index, "width table entries do not match its count")
            state = "body"
            continue
        if state == "header" and kind in ("diagmodel", "layercount", "densityrate", "densitymodel"):
            if kind == "layercount":
                layers = int(match.group(1))
            if kind == "densitymodel":
                if layers is None:
                    fail(index, "DensityModel before LayerCount")
                state = "body"
            continue
        if state == "body" and kind == "section":
            metal = int(match.group(1))
            if not 1 <= metal <= layers:
                fail(index, f"metal {metal} is outside the layer count {layers}")
            section = (metal, match.group(2))
            state = "widths"
            continue
        if state == "body" and kind in ("table", "overunder"):
            if section is None or int(match.group(1)) != section[0]:
                fail(index, "table outside its metal's section")
            table = "OVERUNDER" if kind == "overunder" else match.group(2)
            if table != section[1]:
                fail(index, f"{table} table inside a {section[1]} section")
            state = "dist"
            continue
        if state == "body" and kind == "enddensitymodel":
            state = "end"
            continue
        fail(index, "line out of place")
    if state != "end":
        raise KitError(f"{source}: ends before END DensityModel")
    if not tables:
        raise KitError(f"{source}: no tables")
    return rows


def is_capacitance_table(metal, table):
    # a row holds distance, coupling, fringe and resistance. Coupling falls to zero at the widest
    # spacing and the last column is constant within a table, so the middle two columns are the
    # capacitances. RESOVER rows hold only distances and resistance.
    return metal in SCALED_RULES_METALS and table != "RESOVER"


def row_fields(line):
    # the row split into alternating whitespace and numbers, with the numbers at odd positions
    body = line.rstrip("\r\n")
    ending = line[len(body):]
    parts = re.split(r"(\S+)", body)
    return parts, ending
