#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

import kit
import netlist

FILL = re.compile(r"^sg13g2_fill_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
# cells that a logic realization is never built from
NOT_LOGIC = re.compile(r"^sg13g2_(buf|dlygate|ebufn|einvn|s?df|dl|s?lgcp|tie|fill|decap|antenna|sighold)")

parser = argparse.ArgumentParser(
    description="Lowest utilization that an ECO for the banned cells can reach in the frozen outline.")
parser.add_argument("--def", dest="def_file", required=True, metavar="FROZEN.def")
parser.add_argument("--netlist", required=True, metavar="FROZEN.v")
parser.add_argument("--liberty", required=True, metavar="KIT.lib", help="the updated kit's Liberty of one corner")
parser.add_argument("--kit", required=True, help="the generated kit that lists the banned cells")
parser.add_argument("--lef", action="append", required=True, metavar="FILE.lef",
                    help="LEF that gives the rows' site and the macros' sizes; may be repeated")
parser.add_argument("--limit", type=float, default=4.0, help="percent of the placed instances that may change")
parser.add_argument("--goal", type=float, default=52.0, help="utilization goal in percent")
options = parser.parse_args()


class BoundError(Exception):
    pass


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<symbol>[!()*&+|^'])|(?P<constant>[01]))")


def function_of(text, pins):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise BoundError(f"cannot read the function {text!r}")
        items.append(match.group(match.lastgroup))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    for item in items:
        if re.fullmatch(r"[A-Za-z_]\w*", item) and item not in pins:
            raise BoundError(f"the function {text!r} names {item}, which is no input")
    index = [0]

    def peek():
        return items[index[0]] if index[0] < len(items) else None

    def take():
        index[0] += 1
        return items[index[0] - 1]

    def primary():
        item = take() if peek() is not None else None
        if item == "!":
            inner = primary()
            node = lambda values, mask: ~inner(values, mask) & mask
        elif item == "(":
            node = disjunction()
            if take() != ")":
                raise BoundError(f"unbalanced parentheses in {text!r}")
        elif item in ("0", "1"):
            node = (lambda values, mask: mask) if item == "1" else (lambda values, mask: 0)
        elif item is not None and item in pins:
            node = lambda values, mask, item=item: values[item]
        else:
            raise BoundError(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            plain = node
            node = lambda values, mask, plain=plain: ~plain(values, mask) & mask
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            left, right = node, primary()
            node = lambda values, mask, left=left, right=right: left(values, mask) ^ right(values, mask)
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in pins or peek() in "!(")):
            if peek() in ("*", "&"):
                take()
            left, right = node, exclusive()
            node = lambda values, mask, left=left, right=right: left(values, mask) & right(values, mask)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            left, right = node, conjunction()
            node = lambda values, mask, left=left, right=right: left(values, mask) | right(values, mask)
        return node

    result = disjunction()
    if peek() is not None:
        raise BoundError(f"cannot read the function {text!r}")
    return result


class Cell:
    def __init__(self, group):
        self.name = group.name()
        area = group.attribute("area")
        if area is None:
            raise BoundError(f"cell {self.name} has no area")
        self.area = float(area)
        self.dont_use = kit.is_dont_use(group)
        self.inputs = []
        self.outputs = {}
        for pin in group.children("pin"):
            direction = pin.attribute("direction")
            if direction == "input":
                self.inputs.append(pin.name())
            elif direction == "output":
                self.outputs[pin.name()] = pin.attribute("function")
        self.sequential = bool(group.children("ff") or group.children("latch") or group.children("statetable"))
        self.logic = None
        if len(self.outputs) == 1 and not self.sequential:
            text = next(iter(self.outputs.values()))
            if text:
                self.logic = function_of(text, set(self.inputs))


def read_library(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BoundError(f"cannot read {path}: {error.strerror}")
    library = kit.parse_liberty(text, path)
    cells = {name: Cell(group) for name, group in kit.cells_of(library, path).items()}
    if not cells:
        raise BoundError(f"{path}: no cells")
    return cells


# DEF: components, their placement and the core rows

def read_def(path):
    components = {}
    rows = []
    units = None
    try:
        handle = open(path)
    except OSError as error:
        raise BoundError(f"cannot read {path}: {error.strerror}")
    with handle:
        declared = None
        inside = False
        statement = []
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not inside:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[:1] == ["ROW"]:
                    if len(fields) < 11 or fields[6] != "DO":
                        raise BoundError(f"{path}:{number}: cannot read {line.strip()!r}")
                    rows.append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]), int(fields[9])))
                elif fields[:1] == ["COMPONENTS"]:
                    if len(fields) != 3 or not fields[1].isdigit():
                        raise BoundError(f"{path}:{number}: cannot read {line.strip()!r}")
                    declared = int(fields[1])
                    inside = True
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                inside = False
                continue
            for field in fields:
                if field != ";":
                    statement.append(field)
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise BoundError(f"{path}:{number}: a component must start with '- name master'")
                status = next((word for word in statement if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
                components[statement[1].replace("\\", "")] = (statement[2], status)
                statement = []
    if declared is None:
        raise BoundError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise BoundError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    if units is None or not rows:
        raise BoundError(f"{path}: no units or no rows")
    return components, rows, units


def read_sites_and_macros(paths):
    sites = {}
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise BoundError(f"cannot read {path}: {error.strerror}")
        kind = None
        name = None
        for line in lines:
            fields = line.split()
            if fields[:1] in (["SITE"], ["MACRO"]) and len(fields) == 2:
                kind, name = fields[0], fields[1]
            elif fields[:1] == ["SIZE"] and kind and len(fields) >= 4:
                size = (float(fields[1]), float(fields[3]))
                (sites if kind == "SITE" else macros)[name] = size
            elif fields[:1] == ["END"] and len(fields) >= 2 and fields[1] == name:
                kind = None
    return sites, macros


# least area of a function over formulas of allowed cells

def variable_tables(count):
    rows = 1 << count
    tables = []
    for variable in range(count):
        table = 0
        for row in range(rows):
            if row >> variable & 1:
                table |= 1 << row
        tables.append(table)
    return tables


class Realizer:
    def __init__(self, cells):
        self.forms = []
        smallest = {}
        for cell in cells.values():
            if cell.dont_use or cell.logic is None or NOT_LOGIC.match(cell.name) or not cell.inputs:
                continue
            key = (len(cell.inputs), self.signature(cell))
            if key not in smallest or cell.area < smallest[key].area:
                smallest[key] = cell
        self.forms = sorted(smallest.values(), key=lambda cell: cell.area)
        if not self.forms:
            raise BoundError("the library has no allowed logic cell")
        self.cache = {}

    @staticmethod
    def signature(cell):
        count = len(cell.inputs)
        mask = (1 << (1 << count)) - 1
        values = dict(zip(cell.inputs, variable_tables(count)))
        return cell.logic(values, mask)

    # Least area of any formula (tree) of allowed cells over the variables. Within a cap the search
    # grows every function reachable, round by round, one cell deeper each, so a result within the
    # cap is the least of all. The cap is raised until the function is found.
    def least_area(self, table, count, start):
        key = (table, count)
        if key not in self.cache:
            cap = 1.5 * start
            while True:
                least, form = self.within(table, count, cap)
                if least is not None:
                    break
                if cap > 20 * start:
                    raise BoundError(f"no allowed realization of a function of {count} inputs within {cap:.1f} um2")
                cap *= 1.25
            self.cache[key] = (least, form)
        return self.cache[key]

    def within(self, table, count, cap):
        mask = (1 << (1 << count)) - 1
        known = {variable: (0.0, None) for variable in variable_tables(count)}
        changed = True
        while changed:
            changed = False
            ordered = sorted(known.items(), key=lambda item: item[1][0])
            for cell in self.forms:
                budget = cap - cell.area
                if budget < 0:
                    break
                found = {}
                self.grow(cell, ordered, budget, [], 0.0, mask, found)
                for result, (cost, form) in found.items():
                    if result not in known or cost < known[result][0] - 1e-9:
                        known[result] = (cost, form)
                        changed = True
        return known.get(table, (None, None))

    def grow(self, cell, ordered, budget, chosen, spent, mask, found):
        if len(chosen) == len(cell.inputs):
            values = {pin: table for pin, (table, cost, form) in zip(cell.inputs, chosen)}
            result = cell.logic(values, mask)
            total = spent + cell.area
            if result not in found or total < found[result][0]:
                found[result] = (total, (cell.name, [form if form else table for table, cost, form in chosen]))
            return
        for table, (cost, form) in ordered:
            if spent + cost > budget + 1e-9:
                break
            chosen.append((table, cost, form))
            self.grow(cell, ordered, budget, chosen, spent + cost, mask, found)
            chosen.pop()


# netlist connectivity

def connectivity(module, cells):
    drivers = {}
    loads = {}
    instances = {}
    for master, name, pins in module.instances:
        instances[name] = (master, pins)
        cell = cells.get(master)
        for pin, expression in pins.items():
            if len(expression) != 1 or expression[0][0] != "net":
                continue
            net = expression[0][1:]
            if cell and pin in cell.outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    ports = set()
    for port in module.ports:
        for net in list(drivers) + list(loads):
            if net[0] == port:
                ports.add(net)
    return instances, drivers, loads, ports


def net_of(pins, pin):
    expression = pins.get(pin)
    if not expression or len(expression) != 1 or expression[0][0] != "net":
        return None
    return expression[0][1:]


def clock_instances(instances, drivers, loads, cells):
    # every cell that drives, through buffers, inverters and clock gates, a clock pin
    found = set()
    work = []
    for name, (master, pins) in instances.items():
        for pin in pins:
            if pin == "CLK" or (master.startswith("RM_") and "CLK" in pin):
                net = net_of(pins, pin)
                if net is not None:
                    work.append(net)
    seen = set()
    while work:
        net = work.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, pin = drivers[net]
        master, pins = instances[name]
        if BUFFER.match(master) or INVERTER.match(master) or CLOCK_GATE.match(master):
            found.add(name)
            source = net_of(pins, "A") if not CLOCK_GATE.match(master) else net_of(pins, "CLK")
            if source is not None:
                work.append(source)
    return found


def hull_steps(options_of_group):
    # the upper concave hull of (changes, saving), as steps of falling saving per change
    points = sorted(set(options_of_group))
    hull = [(0, 0.0)]
    for changes, saving in points:
        if changes == 0:
            continue
        while len(hull) >= 2:
            (c1, s1), (c2, s2) = hull[-2], hull[-1]
            if (s2 - s1) * (changes - c1) <= (saving - s1) * (c2 - c1):
                hull.pop()
            else:
                break
        if saving > hull[-1][1]:
            hull.append((changes, saving))
    return [(c2 - c1, s2 - s1) for (c1, s1), (c2, s2) in zip(hull, hull[1:])]


def main():
    cells = read_library(options.liberty)
    banned = set(kit.summary_banned_cells(options.kit))
    missing = sorted(name for name in banned if name not in cells)
    if missing:
        raise BoundError(f"banned cells missing from {options.liberty}: {', '.join(missing)}")
    components, rows, units = read_def(options.def_file)
    sites, macro_sizes = read_sites_and_macros(options.lef)
    try:
        modules = netlist.read_modules([options.netlist])
    except netlist.NetlistError as error:
        raise BoundError(str(error))
    if len(modules) != 1:
        raise BoundError(f"{options.netlist}: expected one flat module, found {len(modules)}")
    module = next(iter(modules.values()))

    # core area as the rows' outline, cell area without fill
    edges = []
    for site, x, y, count_x, count_y in rows:
        if site not in sites:
            raise BoundError(f"site {site} of the rows is in no LEF given")
        width, height = sites[site]
        edges.append((x / units, y / units, x / units + count_x * width, y / units + count_y * height))
    core = ((max(edge[2] for edge in edges) - min(edge[0] for edge in edges))
            * (max(edge[3] for edge in edges) - min(edge[1] for edge in edges)))
    placed = 0
    area = 0.0
    for name, (master, status) in components.items():
        if FILL.match(master):
            continue
        if master in cells:
            area += cells[master].area
        elif master in macro_sizes:
            area += macro_sizes[master][0] * macro_sizes[master][1]
        else:
            raise BoundError(f"{master} of {name} is in neither the Liberty nor a LEF given")
        if status in ("PLACED", "FIXED", "COVER"):
            placed += 1
    if placed == 0:
        raise BoundError(f"{options.def_file}: no placed instances besides fill")
    budget = int(placed * options.limit / 100.0 - 1e-9)
    if budget * 100.0 / placed >= options.limit:
        budget -= 1

    instances, drivers, loads, ports = connectivity(module, cells)
    netlist_cells = {name for name, (master, pins) in instances.items() if not FILL.match(master)}
    def_cells = {name for name, (master, status) in components.items() if not FILL.match(master)}
    if netlist_cells != def_cells:
        raise BoundError(f"the netlist and the DEF differ in {len(netlist_cells ^ def_cells)} instances")
    clocked = clock_instances(instances, drivers, loads, cells)
    realizer = Realizer(cells)

    # (a) banned cells: least added area, alone and with absorbable inverters
    def sole_inverter_load(net):
        users = loads.get(net, [])
        if len(users) != 1 or net in ports:
            return None
        name, pin = users[0]
        master, pins = instances[name]
        if INVERTER.match(master) and name not in clocked and net_of(pins, "Y") not in ports:
            return name
        return None

    def sole_inverter_driver(net, user):
        if net is None or net not in drivers or net in ports or len(loads.get(net, [])) != 1:
            return None
        name, pin = drivers[net]
        master, pins = instances[name]
        if INVERTER.match(master) and name not in clocked:
            return name
        return None

    taken = set()
    added_alone = 0.0
    groups = []
    alone_by_master = {}
    for name in sorted(instances):
        master, pins = instances[name]
        if master not in banned:
            continue
        cell = cells[master]
        if cell.logic is None:
            # a delay cell: the shortest allowed buffer keeps the function
            least = min(other.area for other in cells.values()
                        if not other.dont_use and BUFFER.match(other.name) and other.logic is not None)
            added_alone += least - cell.area
            alone_by_master.setdefault(master, [0, 0.0])
            alone_by_master[master][0] += 1
            alone_by_master[master][1] += least - cell.area
            continue
        count = len(cell.inputs)
        tables = variable_tables(count)
        mask = (1 << (1 << count)) - 1
        output = next(iter(cell.outputs))
        inverters = []
        out_inverter = sole_inverter_load(net_of(pins, output))
        if out_inverter and out_inverter not in taken:
            inverters.append(("output", out_inverter))
        for index, pin in enumerate(cell.inputs):
            driver = sole_inverter_driver(net_of(pins, pin), name)
            if driver and driver not in taken and driver != out_inverter:
                inverters.append((index, driver))
        options_of_group = []
        alone = None
        for size in range(len(inverters) + 1):
            for subset in itertools.combinations(inverters, size):
                values = dict(zip(cell.inputs, tables))
                credit = 0.0
                for where, inverter in subset:
                    credit += cells[instances[inverter][0]].area
                    if where != "output":
                        values[cell.inputs[where]] = ~tables[where] & mask
                table = cell.logic(values, mask)
                if any(where == "output" for where, inverter in subset):
                    table = ~table & mask
                least, form = realizer.least_area(table, count, cell.area)
                added = least - cell.area - credit
                if not subset:
                    alone = added
                options_of_group.append((len(subset), alone - added))
        taken.update(inverter for where, inverter in inverters)
        added_alone += alone
        alone_by_master.setdefault(master, [0, 0.0])
        alone_by_master[master][0] += 1
        alone_by_master[master][1] += alone
        best = {}
        for changes, saving in options_of_group:
            best[changes] = max(best.get(changes, 0.0), saving)
        groups.append(("absorb", best))

    # (b) other instances: removal of buffers, downsizing, one tie cell of each kind kept
    smallest_of = {}
    for cell in cells.values():
        if cell.dont_use or not cell.outputs:
            continue
        key = tuple(sorted((pin, function) for pin, function in cell.outputs.items())), tuple(sorted(cell.inputs))
        smallest_of.setdefault(key, []).append(cell)
    ties_seen = set()
    for name in sorted(instances):
        master, pins = instances[name]
        if master in banned or name in clocked or name in taken or master not in cells or FILL.match(master):
            continue
        cell = cells[master]
        if CLOCK_GATE.match(master) or master.startswith("RM_"):
            continue
        if TIE.match(master):
            if master in ties_seen:
                groups.append(("remove", {1: cell.area}))
            ties_seen.add(master)
            continue
        if BUFFER.match(master) and cell.logic is not None:
            groups.append(("remove", {1: cell.area}))
            continue
        used = {pin for pin in cell.outputs if net_of(pins, pin) is not None}
        candidates = []
        for other in cells.values():
            if other.dont_use or sorted(other.inputs) != sorted(cell.inputs) or other.sequential != cell.sequential:
                continue
            if all(other.outputs.get(pin) == cell.outputs[pin] for pin in used) and other.outputs:
                candidates.append(other.area)
        if candidates and min(candidates) < cell.area - 1e-9:
            groups.append(("resize", {1: cell.area - min(candidates)}))

    # inverter pairs, where the first drives only the second
    for net, (name, pin) in drivers.items():
        master, pins = instances[name]
        if not INVERTER.match(master) or name in clocked or name in taken:
            continue
        second = sole_inverter_load(net)
        if second and second not in taken and second not in clocked:
            first_area = cells[master].area
            second_area = cells[instances[second][0]].area
            groups.append(("pair", {2: first_area + second_area}))

    # Fractional choice over the hull of each group's options: no set of changes within the
    # budget can save more.
    steps = []
    for kind, best in groups:
        for changes, saving in hull_steps(list(best.items())):
            steps.append((saving / changes, changes, saving, kind))
    steps.sort(key=lambda step: -step[0])
    left = budget
    saved = {}
    used = {}
    for ratio, changes, saving, kind in steps:
        if left <= 0:
            break
        share = min(1.0, left / changes)
        saved[kind] = saved.get(kind, 0.0) + saving * share
        used[kind] = used.get(kind, 0.0) + changes * share
        left -= changes * share

    frozen_pct = 100.0 * area / core
    alone_pct = 100.0 * (area + added_alone) / core
    recovered = sum(saved.values())
    bound_pct = 100.0 * (area + added_alone - recovered) / core
    print(f"frozen {options.def_file}: {placed} placed instances without fill, core {core:.1f} um2")
    print(f"cell area without fill {area:.1f} um2, utilization {frozen_pct:.3f} %")
    print(f"changes allowed beyond the replacement: {budget} ({options.limit} % of {placed})")
    print()
    print(f"{'banned cell':22} {'count':>6} {'least added um2':>16}")
    for master in sorted(alone_by_master):
        number, added = alone_by_master[master]
        print(f"{master:22} {number:6} {added:16.1f}")
    print(f"{'all, each alone':22} {sum(item[0] for item in alone_by_master.values()):6} {added_alone:16.1f}"
          f"   utilization {alone_pct:.3f} %")
    print()
    print(f"{'recovery within the budget':34} {'changes':>8} {'um2':>10}")
    for kind, label in (("absorb", "inverters absorbed by replacements"), ("remove", "buffers and tie cells removed"),
                        ("pair", "inverter pairs removed"), ("resize", "cells downsized")):
        print(f"{label:34} {used.get(kind, 0.0):8.1f} {saved.get(kind, 0.0):10.1f}")
    print(f"{'all':34} {sum(used.values()):8.1f} {recovered:10.1f}")
    print()
    reach = "reaches" if bound_pct <= options.goal else "cannot reach"
    print(f"eco bound: utilization at least {bound_pct:.3f} %, so the ECO {reach} the goal of {options.goal} %")


try:
    main()
except (BoundError, kit.KitError) as error:
    print(f"eco bound: {error}")
    sys.exit(1)
