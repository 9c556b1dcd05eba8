#!/usr/bin/env python3
import argparse
import collections
import hashlib
import itertools
import os
import re
import sys
import time

import kit
import netlist

SUPPLY_PINS = {"VDD", "VSS", "VPWR", "VGND", "VPB", "VNB"}
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
DRIVE_SUFFIX = re.compile(r"_\d+$")
SPARE_NAME = re.compile(r"spare_\d+_")
PLAIN_WORD = re.compile(r"[A-Za-z0-9_.:/-]+")
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


class InputError(Exception):
    pass


def register_name(instance):
    return SYNTHESIS_SUFFIX.sub("", instance)


def tcl_word(text):
    if PLAIN_WORD.fullmatch(text):
        return text
    if any(character in text for character in "{}\\") or not text:
        raise InputError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


# liberty functions

def compile_function(text, source):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{source}: cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def starts_operand(token):
        return token is not None and token not in ("'", "*", "&", "+", "|", "^", ")")

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {both()})"
        return left

    def both():
        left = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {exclusive()})"
        return left

    def exclusive():
        left = negation()
        while peek() == "^":
            take()
            left = f"({left} ^ {negation()})"
        return left

    def negation():
        if peek() == "!":
            take()
            return f"({negation()} ^ M)"
        value = operand()
        while peek() == "'":
            take()
            value = f"({value} ^ M)"
        return value

    def operand():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if peek() != ")":
                raise InputError(f"{source}: unbalanced function {text!r}")
            take()
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise InputError(f"{source}: cannot read function {text!r}")
        if token not in names:
            names.append(token)
        return f"v{names.index(token)}"

    body = either()
    if peek() is not None:
        raise InputError(f"{source}: cannot read function {text!r}")
    arguments = "".join(f", v{number}" for number in range(len(names)))
    return eval(f"lambda M{arguments}: {body}"), names


def function_tree(text):
    # a Liberty function as a tree of ("and"|"or"|"xor", a, b), ("not", a), ("var", name), ("const", v)
    tokens = FUNCTION_TOKEN.findall(text.strip())
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def starts_operand(token):
        return token is not None and token not in ("'", "*", "&", "+", "|", "^", ")")

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, both())
        return left

    def both():
        left = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, exclusive())
        return left

    def exclusive():
        left = negation()
        while peek() == "^":
            take()
            left = ("xor", left, negation())
        return left

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        value = operand()
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def operand():
        token = take()
        if token == "(":
            value = either()
            take()
            return value
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    return either()


class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.pins = {}
        self.functions = {}
        self.texts = {}
        self.nextstate_type = {}
        self.states = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.latch_enable = None
        self.clock_pins = set()
        self.enable_pin = None
        self.test_pin = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction != "output"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_models(paths):
    models = {}
    for path in paths:
        try:
            with open(path) as handle:
                library = kit.parse_liberty(handle.read(), path)
            cells = kit.cells_of(library, path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        except kit.KitError as error:
            raise InputError(str(error))
        for name, cell in cells.items():
            if name not in models:
                models[name] = cell_model(name, cell, f"{path}: {name}")
    return models


def cell_model(name, cell, source):
    model = CellModel(name)
    for group in cell.children("pin"):
        for pin in group.arguments:
            direction = (group.attribute("direction") or "input").lower()
            if direction == "internal":
                continue
            model.pins[pin] = direction
            function = group.attribute("function") or group.attribute("state_function")
            if direction == "output" and function:
                model.functions[pin] = compile_function(function, source)
                model.texts[pin] = function
            model.nextstate_type[pin] = group.attribute("nextstate_type")
            if (group.attribute("clock_gate_enable_pin") or "").lower() == "true":
                model.enable_pin = pin
            if (group.attribute("clock_gate_test_pin") or "").lower() == "true":
                model.test_pin = pin
            if (group.attribute("clock_gate_clock_pin") or "").lower() == "true":
                model.clock_pins.add(pin)
    if cell.children("bus"):
        raise InputError(f"{source}: bus pins are not read, leave the macro's Liberty out")

    flops = cell.children("ff")
    latches = cell.children("latch")
    if cell.attribute("clock_gating_integrated_cell"):
        model.kind = "gate"
    elif flops or latches:
        model.kind = "register"
        storage = (flops or latches)[0]
        names = storage.arguments
        model.states = {names[0]: False}
        if len(names) > 1:
            model.states[names[1]] = True
        if flops:
            model.next_state = compile_function(storage.attribute("next_state"), source)
            model.clock_pins.update(compile_function(storage.attribute("clocked_on"), source)[1])
        else:
            model.next_state = compile_function(storage.attribute("data_in"), source)
            model.latch_enable = compile_function(storage.attribute("enable"), source)
            model.clock_pins.update(model.latch_enable[1])
        if storage.attribute("clear"):
            model.clear = compile_function(storage.attribute("clear"), source)
        if storage.attribute("preset"):
            model.preset = compile_function(storage.attribute("preset"), source)
    elif any(pin not in model.functions for pin in model.outputs()) or cell.children("statetable"):
        model.kind = "macro"
    elif not model.outputs():
        model.kind = "passive"
    return model


def inferred_model(name, connections, driven):
    # pins of a cell that no Liberty describes, from its simulation model or else from the nets
    model = CellModel(name)
    model.kind = "macro"
    path = os.path.join(netlist.SRAM_MODELS, f"{name}.v")
    declared = netlist.cell_pins([path]).get(name, {}) if os.path.exists(path) else {}
    for pin, nets in connections.items():
        for bit, net in nets:
            if pin in declared:
                direction = "output" if declared[pin] == "output" else "input"
            else:
                direction = "input" if net in driven else "output"
            model.pins[bit] = direction
    return model


# netlist

class Circuit:
    def __init__(self, label, module, models):
        self.label = label
        self.names = ["1'b0", "1'b1"]
        self.ids = {"1'b0": 0, "1'b1": 1}
        self.instances = []
        self.by_name = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.sources = []
        self.nodes = []
        self.sinks = {}
        self.inferred = collections.Counter()
        self.floating = []
        self.gate_names = {}
        self.node_pins = {}
        self.read_ports(module)
        self.read_instances(module, models)
        self.build()

    def net(self, name):
        number = self.ids.get(name)
        if number is None:
            number = len(self.names)
            self.names.append(name)
            self.ids[name] = number
        return number

    def bits(self, module, terms):
        result = []
        for term in terms:
            if term[0] == "const":
                for bit in term[1]:
                    if bit not in "01":
                        raise InputError(f"{self.label}: constant bit {bit!r} is not read")
                    result.append(int(bit))
                continue
            _, name, select = term
            declared = module.ranges.get(name)
            if select is None and declared is None:
                result.append(self.net(name))
                continue
            high, low = select if select is not None else declared
            step = -1 if high >= low else 1
            result += [self.net(f"{name}[{index}]") for index in range(high, low + step, step)]
        return result

    def read_ports(self, module):
        self.ports = []
        for port in module.ports:
            direction = module.direction.get(port)
            if direction is None:
                raise InputError(f"{self.label}: port {port} has no direction")
            for net in self.bits(module, [("net", port, None)]):
                self.ports.append((self.names[net], direction, net))
        self.aliases = {}
        for left, right in module.assigns:
            left_bits = self.bits(module, left)
            right_bits = self.bits(module, right)
            if len(left_bits) != len(right_bits):
                raise InputError(f"{self.label}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.aliases[target] = source
        self.ports = [(port, direction, self.resolve(net)) for port, direction, net in self.ports]

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise InputError(f"{self.label}: assign loop at {self.names[net]}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def read_instances(self, module, models):
        unknown = []
        for cell, name, pins in module.instances:
            if name in self.by_name:
                raise InputError(f"{self.label}: instance {name} appears twice")
            model = models.get(cell)
            connections = {}
            for pin, terms in pins.items():
                nets = [self.resolve(net) for net in self.bits(module, terms)]
                if model is not None and pin in SUPPLY_PINS and pin not in model.pins:
                    continue
                if len(nets) == 1:
                    connections[pin] = [(pin, nets[0])]
                else:
                    # bus pins count down to bit 0, as the kit's macros declare them
                    connections[pin] = [(f"{pin}[{len(nets) - 1 - position}]", net) for position, net in enumerate(nets)]
            if model is not None:
                for pin in connections:
                    for bit, _ in connections[pin]:
                        if bit not in model.pins:
                            raise InputError(f"{self.label}: {name}: cell {cell} has no pin {bit}")
            self.by_name[name] = len(self.instances)
            self.instances.append([name, cell, model, {bit: net for pin in connections for bit, net in connections[pin]}])
            if model is None:
                unknown.append((len(self.instances) - 1, connections))

        driven = {net for _, direction, net in self.ports if direction == "input"}
        for name, cell, model, pins in self.instances:
            if model is not None:
                driven.update(net for bit, net in pins.items() if model.pins[bit] == "output")
        models_made = {}
        for index, connections in unknown:
            name, cell = self.instances[index][:2]
            model = inferred_model(cell, connections, driven)
            known = models_made.setdefault(cell, model)
            known.pins.update(model.pins)
            self.instances[index][2] = known
            self.inferred[cell] += 1

    def build(self):
        for index, (name, cell, model, pins) in enumerate(self.instances):
            for bit, net in pins.items():
                if model.pins.get(bit) == "output":
                    if net in self.drivers or net < 2:
                        raise InputError(f"{self.label}: net {self.names[net]} has more than one driver")
                    self.drivers[net] = (index, bit)
                else:
                    self.loads[net].append((index, bit))
        for port, direction, net in self.ports:
            if direction in ("input", "inout"):
                if net in self.drivers:
                    raise InputError(f"{self.label}: input port {port} is driven inside")
                self.drivers[net] = ("port", port)
                self.sources.append((net, f"port {port}", False))
            else:
                self.loads[net].append(("port", port))
                self.sinks[f"port {port}"] = Sink("port", identity, [net], ("", port), net)

        for index, (name, cell, model, pins) in enumerate(self.instances):
            if model.kind == "passive":
                continue
            if model.kind == "macro":
                for bit, direction in model.pins.items():
                    net = pins.get(bit)
                    if net is None:
                        continue
                    if direction == "output":
                        self.sources.append((net, f"pin {name}/{bit}", False))
                    else:
                        self.sinks[f"pin {name}/{bit}"] = Sink("macro pin", identity, [net], (name, bit), net)
                        self.sinks[f"pin {name}/{bit}"].pins = (index, [bit])
                continue
            if model.kind in ("register", "gate"):
                self.add_storage(index, name, model, pins)
            for bit in model.outputs():
                net = pins.get(bit)
                if net is None:
                    continue
                function, variables = model.functions[bit]
                inputs = [self.variable_net(name, model, pins, variable) for variable in variables]
                self.nodes.append((net, function, inputs, index))
                self.node_pins[net] = variables

        self.order_nodes()
        read = {net for _, _, inputs, _ in self.nodes for net in inputs}
        read.update(net for sink in self.sinks.values() for net in sink.inputs)
        for net in sorted(read):
            if net >= 2 and net not in self.drivers and not self.names[net].startswith("\0"):
                self.floating.append(net)
                self.sources.append((net, f"floating {self.names[net]}", False))

    def variable_net(self, name, model, pins, variable):
        if variable in model.pins:
            return pins.get(variable, 0)
        return self.net(f"\0{name}/{variable}")

    def add_storage(self, index, name, model, pins):
        if model.kind == "register":
            key = f"reg {register_name(name)}"
        else:
            key = f"gate {name}"
            self.gate_names[index] = name
        variables = set()
        for function, names in model.functions.values():
            variables.update(variable for variable in names if variable not in model.pins)
        for variable in sorted(variables):
            net = self.net(f"\0{name}/{variable}")
            self.drivers[net] = ("state", index)
            if variable in model.states:
                self.sources.append((net, key, model.states[variable]))
            else:
                self.sources.append((net, f"{key}:{variable}", False))

        def pin_nets(names):
            return [pins.get(pin, 0) for pin in names]

        if model.kind == "gate":
            chosen = [pin for pin in (model.enable_pin, model.test_pin) if pin]
            if not chosen:
                raise InputError(f"{self.label}: clock gate cell {model.name} has no enable pin")
            self.sinks[f"enable {name}"] = Sink(
                "clock-gate enable", any_of, pin_nets(chosen), (name, chosen[0]), pins.get(chosen[0], 0))
            self.sinks[f"enable {name}"].pins = (index, chosen)
            return
        register = register_name(name)
        function, names = model.next_state
        data = [pin for pin in names if model.nextstate_type.get(pin) in (None, "data")]
        load = (name, data[0]) if len(data) == 1 else None
        self.sinks[f"D {register}"] = Sink("register D", function, pin_nets(names), load,
                                           pins.get(data[0], 0) if load else None)
        self.sinks[f"D {register}"].pins = (index, list(names))
        for kind, storage in (("clear", model.clear), ("preset", model.preset), ("enable", model.latch_enable)):
            if storage is None:
                continue
            function, names = storage
            load = (name, names[0]) if len(names) == 1 else None
            self.sinks[f"{kind} {register}"] = Sink(
                f"register {kind}", function, pin_nets(names), load, pins.get(names[0], 0) if load else None)
            self.sinks[f"{kind} {register}"].pins = (index, list(names))

    def order_nodes(self):
        producer = {node[0]: position for position, node in enumerate(self.nodes)}
        waiting = [0] * len(self.nodes)
        readers = collections.defaultdict(list)
        for position, (net, function, inputs, index) in enumerate(self.nodes):
            for source in set(inputs):
                if source in producer:
                    waiting[position] += 1
                    readers[producer[source]].append(position)
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            for reader in readers[position]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.nodes):
            stuck = [self.instances[self.nodes[p][3]][0] for p, count in enumerate(waiting) if count][:5]
            raise InputError(f"{self.label}: combinational loop through {', '.join(stuck)}")
        self.nodes = [self.nodes[position] for position in order]

    def registers(self):
        return {register_name(name) for name, cell, model, pins in self.instances if model.kind == "register"}

    def evaluate(self, signatures):
        values = [0] * len(self.names)
        mask = signatures.mask
        values[1] = mask
        for net, key, inverted in self.sources:
            values[net] = signatures.value(key) ^ (mask if inverted else 0)
        for net, function, inputs, index in self.nodes:
            values[net] = function(mask, *[values[source] for source in inputs])
        return values

    def sink_values(self, values, mask):
        return {key: sink.function(mask, *[values[net] for net in sink.inputs]) for key, sink in self.sinks.items()}


class Sink:
    def __init__(self, kind, function, inputs, load, data_net):
        self.pins = None
        self.kind = kind
        self.function = function
        self.inputs = inputs
        self.load = load
        self.data_net = data_net


def identity(mask, value):
    return value


def any_of(mask, *values):
    result = 0
    for value in values:
        result |= value
    return result


class Signatures:
    def __init__(self, seed, words, held):
        self.seed = seed
        self.size = words * 8
        self.mask = (1 << (words * 64)) - 1
        self.held = held
        self.cache = {}

    def value(self, key):
        found = self.cache.get(key)
        if found is None:
            port = key[5:] if key.startswith("port ") else None
            if port is not None and port in self.held:
                found = self.mask if self.held[port] else 0
            else:
                digest = hashlib.shake_256(f"{self.seed}\0{key}".encode()).digest(self.size)
                found = int.from_bytes(digest, "little")
            self.cache[key] = found
        return found


def read_circuit(path, models, label, renamed=None):
    try:
        modules = netlist.read_modules([path])
        top = netlist.guess_top(modules)
    except netlist.NetlistError as error:
        raise InputError(str(error))
    module = modules[top]
    if renamed:
        missing = set(renamed) - {register_name(name) for _, name, _ in module.instances}
        module.instances = [(cell, renamed.get(register_name(name), name), pins)
                            for cell, name, pins in module.instances]
        if missing:
            raise InputError(f"{path}: no register {listing(sorted(missing))} to pair with its spare flip-flop")
    used = {cell for cell, _, _ in module.instances}
    nested = sorted(used & set(modules))
    if nested:
        raise InputError(f"{path}: not flat, {top} instantiates {', '.join(nested)}")
    return module, Circuit(label, module, models)


# clock gates, matched by name and else by the registers that each one clocks

def gated_registers(circuit, index):
    name, cell, model, pins = circuit.instances[index]
    start = pins.get(model.outputs()[0]) if model.outputs() else None
    found = set()
    pending = [start] if start is not None else []
    seen = set(pending)
    while pending:
        net = pending.pop()
        for load in circuit.loads.get(net, []):
            if load[0] == "port":
                continue
            load_index, bit = load
            load_name, _, load_model, load_pins = circuit.instances[load_index]
            if load_model.kind == "logic":
                for output in load_model.outputs():
                    next_net = load_pins.get(output)
                    if next_net is not None and next_net not in seen:
                        seen.add(next_net)
                        pending.append(next_net)
            elif bit in load_model.clock_pins:
                found.add(register_name(load_name) if load_model.kind == "register" else f"gate {load_name}")
    return frozenset(found)


def match_gates(routed, patched):
    patched_names = set(patched.gate_names.values())
    by_registers = collections.defaultdict(list)
    for index, name in patched.gate_names.items():
        by_registers[gated_registers(patched, index)].append(name)
    renamed = {}
    unmatched = []
    counts = collections.Counter()
    for index, name in routed.gate_names.items():
        if name in patched_names:
            counts["name"] += 1
            continue
        registers = gated_registers(routed, index)
        candidates = by_registers.get(registers, [])
        if registers and len(candidates) == 1 and candidates[0] not in routed.by_name:
            renamed[name] = candidates[0]
            counts["registers"] += 1
        else:
            unmatched.append(name)
    if renamed:
        routed.sources = [(net, rename_gate_key(key, renamed), inverted) for net, key, inverted in routed.sources]
        routed.sinks = {rename_gate_key(key, renamed): sink for key, sink in routed.sinks.items()}
    matched = {renamed.get(name, name) for name in routed.gate_names.values()}
    unmatched_patched = sorted(name for name in patched_names if name not in matched)
    return counts, sorted(unmatched), unmatched_patched


def rename_gate_key(key, renamed):
    kind, _, rest = key.partition(" ")
    if kind in ("gate", "enable"):
        name, colon, variable = rest.partition(":")
        if name in renamed:
            return f"{kind} {renamed[name]}{colon}{variable}"
    return key


# scan enables in functional mode

def scan_enable_roots(circuit, values):
    roots = collections.Counter()
    active = []
    for name, cell, model, pins in circuit.instances:
        scan_pins = [pin for pin in model.pins if model.nextstate_type.get(pin) == "scan_enable"]
        if model.kind == "gate" and model.test_pin:
            scan_pins.append(model.test_pin)
        for pin in scan_pins:
            net = pins.get(pin, 0)
            if values[net] != 0:
                active.append(f"{name}/{pin}")
            depth = 0
            while True:
                driver = circuit.drivers.get(net)
                if driver is None:
                    root = "1'b1" if net == 1 else "1'b0" if net == 0 else f"undriven net {circuit.names[net]}"
                    break
                if driver[0] == "port":
                    root = f"port {driver[1]}"
                    break
                if driver[0] == "state":
                    root = f"register {circuit.instances[driver[1]][0]}"
                    break
                driver_model = circuit.instances[driver[0]][2]
                inputs = [pin for pin in driver_model.inputs() if pin in circuit.instances[driver[0]][3]]
                if driver_model.kind != "logic" or len(inputs) != 1:
                    kind = "tie cell" if driver_model.kind == "logic" and not inputs else "gate"
                    root = f"{kind} {circuit.instances[driver[0]][1]}"
                    break
                net = circuit.instances[driver[0]][3][inputs[0]]
                depth += 1
            roots[(root, "scan flop" if model.kind == "register" else "clock gate")] += 1
            roots[("depth", root)] = max(roots[("depth", root)], depth)
    return roots, active


# patch extraction

class Patch:
    def __init__(self, routed, patched, routed_values, patched_values, models, mask, limit, max_fanout, families):
        self.max_fanout = max_fanout
        self.families = set(families)
        self.added = collections.Counter()
        self.routed = routed
        self.patched = patched
        self.routed_values = routed_values
        self.patched_values = patched_values
        self.models = models
        self.mask = mask
        self.limit = limit
        self.gates = []
        self.made = {}
        self.inverters = {}
        self.stand_ins = 0
        self.shared = {}
        self.used_nets = set()
        self.near = {}
        self.index = collections.defaultdict(list)
        for net, value in enumerate(routed_values):
            if net < 2 or value in (0, mask):
                continue
            driver = routed.drivers.get(net)
            if driver is None or driver[0] == "state":
                continue
            if driver[0] != "port" and routed.instances[driver[0]][2].kind == "gate":
                continue
            self.index[value].append(net)
        taken = set(routed.by_name) | set(routed.names)
        self.prefix = "fix_gate"
        self.number = 0
        self.taken = taken
        self.new_registers = set()
        self.excluded = set()
        self.texts = {}

    def new_name(self):
        while True:
            name = f"{self.prefix}_{self.number}"
            self.number += 1
            if name not in self.taken:
                self.taken.add(name)
                return name

    def nearness(self, sink):
        # nets that the old driver cone reads count first, then the nets around the register
        distance = {}
        start = sink.data_net
        if start is not None:
            frontier = [start]
            distance[start] = 0
            for level in range(1, 7):
                following = []
                for net in frontier:
                    driver = self.routed.drivers.get(net)
                    if driver is None or driver[0] in ("port", "state"):
                        continue
                    for bit, source in self.routed.instances[driver[0]][3].items():
                        if source not in distance and self.routed.instances[driver[0]][2].pins.get(bit) != "output":
                            distance[source] = level
                            following.append(source)
                frontier = following
        owner = self.routed.by_name.get(sink.load[0]) if sink.load else None
        if owner is not None:
            frontier = list(self.routed.instances[owner][3].values())
            seen = {owner}
            for level in range(20, 26):
                following = []
                for net in frontier:
                    distance.setdefault(net, level)
                    users = list(self.routed.loads.get(net, []))
                    driver = self.routed.drivers.get(net)
                    if driver is not None and driver[0] not in ("port", "state"):
                        users.append(driver)
                    for user in users[:64]:
                        if user[0] == "port" or user[0] in seen:
                            continue
                        seen.add(user[0])
                        following += list(self.routed.instances[user[0]][3].values())
                frontier = following if len(seen) < 20000 else []
        return distance

    # Every copy of the signal is full: two inverters in series take the load of a patch gate that
    # already reads a copy, and serve that gate and every later one that needs the signal or its
    # complement. Inverters, since the spare mixes hold no buffer.
    def share(self, value):
        if value in self.shared:
            return self.shared[value]
        for position, (name, cell, inputs, output) in enumerate(self.gates):
            for pin, operand in inputs:
                if operand[0] != "net":
                    continue
                net = self.routed.ids[operand[1]]
                read = self.routed_values[net]
                if net not in self.used_nets or read not in (value, value ^ self.mask):
                    continue
                first = self.single_input_gate(net, True)
                second = self.unary(("patch", first), True)
                self.gates[position] = (name, cell, [(other, ("patch", second) if other == pin else source)
                                                     for other, source in inputs], output)
                self.shared[read] = second
                self.shared[read ^ self.mask] = first
                return self.shared[value]
        return None

    # a copy of the signal that can take one more load within the fanout limit comes first
    def choose(self, candidates):
        candidates = [net for net in candidates if net not in self.excluded]
        if not candidates:
            return None

        def rank(net):
            fanout = len(self.routed.loads.get(net, [])) + self.added[net]
            return (fanout >= self.max_fanout, self.near.get(net, 100), fanout, self.routed.names[net])
        chosen = min(candidates, key=rank)
        if len(self.routed.loads.get(chosen, [])) + self.added[chosen] >= self.max_fanout:
            return None
        self.added[chosen] += 1
        return chosen

    def single_input_cell(self, inverting):
        for name in sorted(self.models, key=lambda cell: (len(cell), cell)):
            model = self.models[name]
            if model.kind == "logic" and len(model.outputs()) == 1 and len(model.inputs()) == 1:
                function, variables = model.functions[model.outputs()[0]]
                if variables and function(1, 0) == int(inverting) and function(1, 1) == int(not inverting):
                    return name, model.inputs()[0], model.outputs()[0]
        raise PatchError(f"no {'inverter' if inverting else 'buffer'} in the Liberty")

    def constant_gate(self, value):
        for name in sorted(self.models, key=lambda cell: (len(cell), cell)):
            model = self.models[name]
            if model.kind == "logic" and len(model.outputs()) == 1 and not model.inputs():
                function, variables = model.functions[model.outputs()[0]]
                if function(1) == value:
                    gate = self.new_name()
                    self.gates.append((gate, name, [], model.outputs()[0]))
                    return gate
        raise PatchError(f"no tie cell for {value} in the Liberty")

    def unary(self, operand, inverting):
        # An inverter or buffer; where the spares hold none of its family near enough to use, a
        # two-input gate of the spare families with its other input tied takes its place.
        cell, input_pin, output_pin = self.single_input_cell(inverting)
        name = self.new_name()
        if not self.families or family(cell) in self.families:
            self.gates.append((name, cell, [(input_pin, operand)], output_pin))
            return name
        # the stand-ins take turns among the families, so that no one family runs short near the patch
        choices = [(wanted, tie) for wanted, tie in
                   ((("sg13g2_nand2", 1), ("sg13g2_xor2", 1), ("sg13g2_nor2", 0)) if inverting
                    else (("sg13g2_and2", 1), ("sg13g2_or2", 0))) if wanted in self.families]
        self.stand_ins += 1
        turn = self.stand_ins % len(choices) if choices else 0
        for wanted, tie in choices[turn:] + choices[:turn]:
            cell = min((name for name in self.models if family(name) == wanted), key=lambda name: (len(name), name))
            model = self.models[cell]
            first, second = sorted(model.inputs())[:2]
            self.gates.append((name, cell, [(first, operand), (second, ("const", tie))], model.outputs()[0]))
            return name
        raise PatchError(f"no {'inverter' if inverting else 'buffer'} among the spare families")

    def operand_gate(self, operand):
        # a buffer in front of any operand, so that loads can move to a gate of the patch
        return self.unary(operand, False)

    def single_input_gate(self, chosen, inverting):
        name = self.unary(("net", self.routed.names[chosen]), inverting)
        return name

    def realize(self, net, top, trail):
        value = self.patched_values[net]
        if value == 0 or value == self.mask:
            if top:
                return ("patch", self.constant_gate(1 if value else 0))
            return ("const", 1 if value else 0)
        if not top:
            # the signal itself where a copy has room for one more load, else an inverter of its
            # complement, which serves every later gate that reads the signal
            candidates = self.index.get(value)
            chosen = self.choose(candidates) if candidates else None
            if chosen is not None:
                self.used_nets.add(chosen)
                return ("net", self.routed.names[chosen])
            inverted = [net for net in self.index.get(value ^ self.mask, [])
                        if net in self.inverters and net not in self.excluded]
            if inverted:
                return ("patch", self.inverters[inverted[0]])
            candidates = self.index.get(value ^ self.mask)
            chosen = self.choose(candidates) if candidates else None
            if chosen is not None:
                self.used_nets.add(chosen)
                self.inverters[chosen] = self.single_input_gate(chosen, True)
                return ("patch", self.inverters[chosen])
            usable = [net for net in self.index.get(value, []) + self.index.get(value ^ self.mask, [])
                      if net not in self.excluded]
            shared = self.share(value) if usable else None
            if shared is not None:
                return ("patch", shared)
            if usable:
                raise PatchError(f"{trail}: every routed copy of patched net {self.patched.names[net]} and of its"
                                 f" complement has {self.max_fanout} loads already")
        driver = self.patched.drivers.get(net)
        if driver is not None and driver[0] not in ("port", "state") \
                and self.patched.instances[driver[0]][2].kind == "register":
            register = register_name(self.patched.instances[driver[0]][0])
            if register in self.new_registers:
                if top:
                    return ("patch", self.operand_gate(("reg", register)))
                return ("reg", register)
        if top and (driver is None or driver[0] in ("port", "state")):
            # the new function already exists as a routed register, port or macro output
            found = self.realize(net, False, trail)
            if found[0] == "net":
                return ("patch", self.single_input_gate(self.routed.ids[found[1]], False))
            return found
        if driver is None or driver[0] in ("port", "state"):
            what = "an input port" if driver and driver[0] == "port" else "a register" if driver else "nothing"
            raise PatchError(f"{trail}: patched net {self.patched.names[net]} is driven by {what}"
                             " and no routed net carries its value")
        index, output_pin = driver
        name, cell, model, pins = self.patched.instances[index]
        if model.kind != "logic":
            raise PatchError(f"{trail}: patched net {self.patched.names[net]} comes from {model.kind} {name},"
                             " which the routed netlist lacks")
        if (index, output_pin) in self.made:
            return ("patch", self.made[(index, output_pin)])
        if len(self.gates) >= self.limit:
            raise PatchError(f"{trail}: the patch passes {self.limit} gates")
        function, variables = model.functions[output_pin]
        inputs = []
        for pin in variables:
            inputs.append((pin, self.realize(pins.get(pin, 0), False, f"{trail} <- {name}/{pin}")))
        if self.families and family(cell) not in self.families:
            self.texts[(function, tuple(variables))] = model.texts.get(output_pin)
            gate = self.recast(function, variables, inputs, pins, f"{trail} <- {name} ({cell})")
        else:
            gate = self.new_name()
            self.gates.append((gate, cell, inputs, output_pin))
        self.made[(index, output_pin)] = gate
        return ("patch", gate)

    def recast(self, function, variables, inputs, pins, trail):
        # a cell outside the spare families becomes one spare cell of the same inputs, some of them
        # inverted, with the fewest inverters
        count = len(variables)
        table = [function(1, *[(row >> bit) & 1 for bit in range(count)]) for row in range(1 << count)]
        best = None
        for name in sorted(self.models):
            model = self.models[name]
            if family(name) not in self.families or model.kind != "logic" or len(model.outputs()) != 1:
                continue
            output = model.outputs()[0]
            candidate, order = model.functions[output]
            if len(order) != count:
                continue
            for permutation in itertools.permutations(range(count)):
                for flips in range(1 << count):
                    cost = bin(flips).count("1")
                    if best is not None and cost >= best[0]:
                        continue
                    if all(candidate(1, *[((row >> permutation[slot]) & 1) ^ ((flips >> slot) & 1)
                                          for slot in range(count)]) == table[row]
                           for row in range(1 << count)):
                        best = (cost, name, order, permutation, flips, output)
        if count == 3 and (best is None or best[0] > 1):
            pair = self.recast_pair(table, best[0] if best is not None else None)
            if pair is not None:
                return self.place_pair(pair, inputs, pins)
        if best is None:
            text = self.texts.get((function, tuple(variables)))
            if text is None:
                raise PatchError(f"{trail}: no cell of the families {' '.join(sorted(self.families))} gives its function")
            operands = {variable: operand for variable, (pin, operand) in zip(variables, inputs)}
            values = {variable: self.patched_values[pins.get(pin, 0)] for variable, (pin, operand) in zip(variables, inputs)}
            operand = self.map_tree(function_tree(text), operands, values, trail)[0]
            return operand[1] if operand[0] == "patch" else self.operand_gate(operand)
        _, name, order, permutation, flips, output = best
        connected = []
        for slot, pin in enumerate(order):
            source_pin, operand = inputs[permutation[slot]]
            if (flips >> slot) & 1:
                operand = self.complement(operand, self.patched_values[pins.get(source_pin, 0)])
            connected.append((pin, operand))
        gate = self.new_name()
        self.gates.append((gate, name, connected, output))
        return gate

    def family_cell(self, wanted):
        for name, function, order, output in self.two_input_cells():
            if family(name) == wanted:
                return name, order, output
        return None

    def map_tree(self, tree, operands, values, trail):
        # a cell's function taken apart into two-input spare gates and inverters; returns the operand
        # and its value
        kind = tree[0]
        if kind == "var":
            return operands[tree[1]], values[tree[1]]
        if kind == "const":
            return ("const", tree[1]), self.mask if tree[1] else 0
        if kind == "not":
            inner = tree[1]
            if inner[0] in ("and", "or"):
                cell = self.family_cell("sg13g2_nand2" if inner[0] == "and" else "sg13g2_nor2")
                if cell is not None:
                    left, left_value = self.map_tree(inner[1], operands, values, trail)
                    right, right_value = self.map_tree(inner[2], operands, values, trail)
                    value = (left_value & right_value) if inner[0] == "and" else (left_value | right_value)
                    return ("patch", self.two_input_gate(cell, left, right)), value ^ self.mask
            operand, value = self.map_tree(inner, operands, values, trail)
            return self.complement(operand, value), value ^ self.mask
        left, left_value = self.map_tree(tree[1], operands, values, trail)
        right, right_value = self.map_tree(tree[2], operands, values, trail)
        wanted = {"and": "sg13g2_and2", "or": "sg13g2_or2", "xor": "sg13g2_xor2"}[kind]
        cell = self.family_cell(wanted)
        if cell is None:
            raise PatchError(f"{trail}: no {wanted} among the spares")
        value = {"and": left_value & right_value, "or": left_value | right_value,
                 "xor": left_value ^ right_value}[kind]
        return ("patch", self.two_input_gate(cell, left, right)), value

    def two_input_gate(self, cell, left, right):
        name, order, output = cell
        gate = self.new_name()
        self.gates.append((gate, name, [(order[0], left), (order[1], right)], output))
        return gate

    def two_input_cells(self):
        cells = []
        for name in sorted(self.models):
            model = self.models[name]
            if family(name) in self.families and model.kind == "logic" and len(model.outputs()) == 1:
                function, order = model.functions[model.outputs()[0]]
                if len(order) == 2:
                    cells.append((name, function, order, model.outputs()[0]))
        return cells

    def recast_pair(self, table, single_cost):
        # a three-input function as two spare gates, outer(inner(a, b), c), with the fewest inverters
        best = None
        cells = self.two_input_cells()
        for permutation in itertools.permutations(range(3)):
            for flips in range(8):
                cost = 1 + bin(flips).count("1")
                if (single_cost is not None and cost >= single_cost) or (best is not None and cost >= best[0]):
                    continue
                for inner in cells:
                    for outer in cells:
                        for slot in range(2):
                            def value(row):
                                bits = [((row >> permutation[k]) & 1) ^ ((flips >> k) & 1) for k in range(3)]
                                first = inner[1](1, bits[0], bits[1])
                                arguments = [first, bits[2]] if slot == 0 else [bits[2], first]
                                return outer[1](1, *arguments)
                            if all(value(row) == table[row] for row in range(8)):
                                best = (cost, permutation, flips, inner, outer, slot)
                                break
                        if best is not None and best[0] == cost:
                            break
                    if best is not None and best[0] == cost:
                        break
        return best

    def place_pair(self, pair, inputs, pins):
        _, permutation, flips, inner, outer, slot = pair
        operands = []
        for k in range(3):
            source_pin, operand = inputs[permutation[k]]
            if (flips >> k) & 1:
                operand = self.complement(operand, self.patched_values[pins.get(source_pin, 0)])
            operands.append(operand)
        first = self.new_name()
        self.gates.append((first, inner[0], [(inner[2][0], operands[0]), (inner[2][1], operands[1])], inner[3]))
        outer_operands = [("patch", first), operands[2]] if slot == 0 else [operands[2], ("patch", first)]
        gate = self.new_name()
        self.gates.append((gate, outer[0], list(zip(outer[2], outer_operands)), outer[3]))
        return gate

    def complement(self, operand, value):
        # a routed copy of the complement, an inverter already made, or a new inverter
        if operand[0] == "const":
            return ("const", 1 - operand[1])
        candidates = self.index.get(value ^ self.mask)
        chosen = self.choose(candidates) if candidates else None
        if chosen is not None:
            self.used_nets.add(chosen)
            return ("net", self.routed.names[chosen])
        if operand[0] == "net":
            source = self.routed.ids[operand[1]]
            if source not in self.inverters:
                self.inverters[source] = self.single_input_gate(source, True)
            return ("patch", self.inverters[source])
        return ("patch", self.unary(operand, True))


# Cuts. Where a changed register input differs through a signal that several registers share (a
# select or an enable), moving that signal's loads inside the changed cone to one new gate mends
# them all, in place of a new gate at every register input.

class CutSearch:
    def __init__(self, routed, patched, patched_values, values, changed, common, mask, max_fanout):
        self.routed = routed
        self.mask = mask
        self.max_fanout = max_fanout
        self.changed = set(changed)
        self.common = set(common)
        self.patched_values = patched_values
        self.patched_sinks = patched.sink_values(patched_values, mask)
        self.values = values
        self.overrides = {}
        self.nodes_at = collections.defaultdict(list)
        for position, node in enumerate(routed.nodes):
            self.nodes_at[node[3]].append(position)
        self.sinks_at = collections.defaultdict(list)
        for key, sink in routed.sinks.items():
            if sink.pins is not None:
                self.sinks_at[sink.pins[0]].append(key)
        self.reach_memo = {}
        self.sinks = routed.sink_values(values, mask)

    def instance_reach(self, index, budget):
        # sink keys that an instance's outputs reach through logic, or None past the budget
        if index in self.reach_memo:
            return self.reach_memo[index]
        found = set()
        pending = [index]
        seen = {index}
        while pending:
            current = pending.pop()
            name, cell, model, pins = self.routed.instances[current]
            for bit in model.outputs():
                net = pins.get(bit)
                for load in self.routed.loads.get(net, []) if net is not None else []:
                    if load[0] == "port":
                        found.add(f"port {load[1]}")
                        continue
                    load_index, pin = load
                    if self.routed.instances[load_index][2].kind == "logic":
                        if load_index not in seen:
                            seen.add(load_index)
                            pending.append(load_index)
                            if len(seen) > budget:
                                self.reach_memo[index] = None
                                return None
                    else:
                        found.update(self.load_sinks(load_index, pin))
        self.reach_memo[index] = found
        return found

    def load_sinks(self, index, pin):
        keys = [key for key in self.sinks_at.get(index, []) if pin in self.routed.sinks[key].pins[1]]
        return keys or [f"unread {index}/{pin}"]

    def load_reach(self, load):
        index, pin = load
        if self.routed.instances[index][2].kind == "logic":
            return self.instance_reach(index, 400)
        return set(self.load_sinks(index, pin))

    def forward(self, indices):
        positions = set()
        keys = set()
        pending = list(indices)
        seen = set(pending)
        while pending:
            current = pending.pop()
            keys.update(self.sinks_at.get(current, []))
            if self.routed.instances[current][2].kind != "logic":
                continue
            for position in self.nodes_at.get(current, []):
                positions.add(position)
                for load in self.routed.loads.get(self.routed.nodes[position][0], []):
                    if load[0] == "port":
                        keys.add(f"port {load[1]}")
                    elif load[0] not in seen and self.routed.instances[load[0]][2].kind == "logic":
                        seen.add(load[0])
                        pending.append(load[0])
                    elif load[0] not in seen:
                        seen.add(load[0])
                        keys.update(self.sinks_at.get(load[0], []))
        return sorted(positions), keys

    def evaluate(self, overrides, indices):
        values = list(self.values)
        positions, keys = self.forward(indices)
        nodes = self.routed.nodes
        for position in positions:
            net, function, inputs, index = nodes[position]
            override = overrides.get(index)
            if override:
                pins = self.routed.node_pins[net]
                arguments = [override.get(pin, values[source]) for pin, source in zip(pins, inputs)]
            else:
                arguments = [values[source] for source in inputs]
            values[net] = function(self.mask, *arguments)
        sinks = dict(self.sinks)
        for key in keys:
            sink = self.routed.sinks.get(key)
            if sink is None:
                continue
            override = overrides.get(sink.pins[0]) if sink.pins else None
            if override:
                arguments = [override.get(pin, values[net]) for pin, net in zip(sink.pins[1], sink.inputs)]
            else:
                arguments = [values[net] for net in sink.inputs]
            sinks[key] = sink.function(self.mask, *arguments)
        return values, sinks, keys

    def mismatch(self, sinks):
        return sum(bin(sinks[key] ^ self.patched_sinks[key]).count("1") for key in self.changed)

    def candidates(self, routed_index, depth=8):
        # routed nets in the changed cone, with their loads whose every sink is a changed one
        nets = set()
        frontier = [self.routed.sinks[key].inputs for key in self.changed]
        frontier = {net for inputs in frontier for net in inputs}
        for level in range(depth):
            following = set()
            for net in frontier:
                if net < 2 or net in nets:
                    continue
                nets.add(net)
                driver = self.routed.drivers.get(net)
                if driver is None or driver[0] in ("port", "state"):
                    continue
                if self.routed.instances[driver[0]][2].kind != "logic":
                    continue
                following.update(self.routed.instances[driver[0]][3][bit]
                                 for bit in self.routed.instances[driver[0]][2].inputs()
                                 if bit in self.routed.instances[driver[0]][3])
            frontier = following
        found = []
        for net in sorted(nets):
            loads = []
            for load in self.routed.loads.get(net, []):
                if load[0] == "port":
                    continue
                reach = self.load_reach(load)
                if reach and reach <= self.changed:
                    loads.append(load)
            if loads and len(loads) <= self.max_fanout:
                found.append((net, loads))
        return found

    def search(self, patched, new_values, cost, limit=6, log=print):
        cuts = []
        best_total = self.mismatch(self.sinks)
        visible = 0
        for key in self.changed:
            visible |= self.sinks[key] ^ self.patched_sinks[key]
        candidates = self.candidates(None)
        log(f"cut search: {len(candidates)} routed nets with loads inside the changed cone,"
            f" {len(new_values)} new patched signals, mismatch {best_total} pattern bits")
        while best_total and len(cuts) < limit:
            best = None
            for net, loads in candidates:
                if any(net == cut[0] for cut in cuts):
                    continue
                indices = {load[0] for load in loads}
                for value, patched_net in new_values:
                    # a cut changes its signal only where the change shows at a register input
                    if (self.values[net] ^ value) & ~visible & self.mask:
                        continue
                    overrides = {index: dict(pins) for index, pins in self.overrides.items()}
                    for index, pin in loads:
                        overrides.setdefault(index, {})[pin] = value
                    _, sinks, keys = self.evaluate(overrides, indices | set(self.overrides))
                    if any(key in self.common and key not in self.changed
                           and sinks[key] != self.patched_sinks[key] for key in keys):
                        continue
                    if any(key.startswith("unread ") for key in keys):
                        continue
                    total = self.mismatch(sinks)
                    if total >= best_total or (best is not None and total > best[0][0]):
                        continue
                    gates = cost(patched_net)
                    if gates is None:
                        continue
                    rank = (total, gates, -len(loads))
                    if best is None or rank < best[0]:
                        best = (rank, net, loads, value, patched_net, overrides)
            if best is None:
                break
            rank, net, loads, value, patched_net, overrides = best
            total = rank[0]
            self.overrides = overrides
            indices = set(overrides)
            self.values, self.sinks, _ = self.evaluate(overrides, indices)
            cuts.append((net, loads, patched_net))
            log(f"  cut at {self.routed.names[net]}: {len(loads)} loads take patched"
                f" {'the complement of ' if patched_net[1] else ''}{patched.names[patched_net[0]]},"
                f" mismatch {best_total} -> {total}")
            best_total = total
        return cuts, best_total


def spare_registers(routed):
    return [index for index, (name, cell, model, pins) in enumerate(routed.instances)
            if model.kind == "register" and SPARE_NAME.match(name)]


def new_state_bits(routed, patched, routed_values, patched_values, mask):
    # registers that only the patched netlist has, each checked against a spare flip-flop: reset to
    # 0 by the same reset, and clocked straight from a clock port, since the spares are ungated
    names = sorted(patched.registers() - routed.registers())
    if not names:
        return []
    spares = spare_registers(routed)
    if not spares:
        raise PatchError(f"new state bits {listing(names)} but the routed netlist has no spare flip-flop")
    routed_sinks = routed.sink_values(routed_values, mask)
    patched_sinks = patched.sink_values(patched_values, mask)
    spare_clear = routed_sinks.get(f"clear {register_name(routed.instances[spares[0]][0])}")
    for name in names:
        if f"preset {name}" in patched.sinks:
            raise PatchError(f"new state bit {name} resets to 1, and a spare flip-flop resets to 0")
        if f"clear {name}" not in patched_sinks:
            raise PatchError(f"new state bit {name} has no reset, and a spare flip-flop has one")
        if spare_clear is None or patched_sinks[f"clear {name}"] != spare_clear:
            raise PatchError(f"new state bit {name} is reset by another signal than the spare flip-flops")
        index = next(position for position, instance in enumerate(patched.instances)
                     if patched.instances[position][2].kind == "register" and register_name(instance[0]) == name)
        instance_name, cell, model, pins = patched.instances[index]
        for pin in model.clock_pins:
            net = pins.get(pin)
            while True:
                driver = patched.drivers.get(net)
                if driver is None:
                    raise PatchError(f"new state bit {name}: clock pin {pin} is undriven")
                if driver[0] == "port":
                    break
                if driver[0] == "state":
                    raise PatchError(f"new state bit {name} is clocked by a register")
                driver_name, driver_cell, driver_model, driver_pins = patched.instances[driver[0]]
                inputs = [bit for bit in driver_model.inputs() if bit in driver_pins]
                if driver_model.kind != "logic" or len(inputs) != 1:
                    raise PatchError(f"new state bit {name} is clocked through {driver_cell} {driver_name},"
                                     " and a spare flip-flop is on the free-running clock")
                net = driver_pins[inputs[0]]
    return names


def new_signals(routed, patched, routed_values, patched_values, changed, mask, depth=8):
    # patched signals in the changed cones that no routed net carries
    known = set(routed_values)
    frontier = {net for key in changed for net in patched.sinks[key].inputs}
    seen = set()
    found = {}
    for level in range(depth):
        following = set()
        for net in frontier:
            if net < 2 or net in seen:
                continue
            seen.add(net)
            value = patched_values[net]
            if value not in known and value not in (0, mask) and value not in found:
                found[value] = net
            driver = patched.drivers.get(net)
            if driver is None or driver[0] in ("port", "state"):
                continue
            name, cell, model, pins = patched.instances[driver[0]]
            if model.kind == "logic":
                following.update(pins[bit] for bit in model.inputs() if bit in pins)
        frontier = following
    signals = []
    for value, net in sorted(found.items(), key=lambda item: patched.names[item[1]]):
        signals.append((value, (net, False)))
        if value ^ mask not in known and value ^ mask not in found:
            signals.append((value ^ mask, (net, True)))
    return signals


def register_instances(routed, patched, registers):
    # each new state bit as the patched netlist's register, on a spare flip-flop's clock and reset
    spare_name, spare_cell, spare_model, spare_pins = routed.instances[spare_registers(routed)[0]]
    spare_clock = [routed.names[spare_pins[pin]] for pin in spare_model.clock_pins]
    spare_clear = [routed.names[spare_pins[pin]] for pin in spare_model.clear[1]]
    made = []
    for register, gate in registers:
        index = next(position for position, instance in enumerate(patched.instances)
                     if instance[2].kind == "register" and register_name(instance[0]) == register)
        name, cell, model, pins = patched.instances[index]
        data_pin = patched.sinks[f"D {register}"].load[1]
        clear_pins = model.clear[1] if model.clear else []
        connected = {}
        for pin, direction in model.pins.items():
            if pin == data_pin:
                connected[pin] = ("patch", gate)
            elif pin in model.clock_pins:
                connected[pin] = ("net", spare_clock[0])
            elif pin in clear_pins:
                connected[pin] = ("net", spare_clear[0])
            elif direction == "output" and model.functions.get(pin) and \
                    patched.instances[index][3].get(pin) is not None and \
                    patched.drivers.get(patched.instances[index][3][pin], (None,))[0] == index:
                connected[pin] = ("reg", register)
        made.append((cell, register, connected))
    return made


class PatchError(Exception):
    pass


def family(cell):
    return DRIVE_SUFFIX.sub("", cell)


def applied(module, patch_gates, loads, registers=()):
    # the routed module with the patch gates and new state bits added and the loads moved to them
    gate_output = {name: f"{name}/{output}" for name, cell, inputs, output in patch_gates}
    instances = list(module.instances)
    moved = collections.defaultdict(dict)
    moved_ports = {}
    for instance, pin, gate in loads:
        if instance:
            moved[instance][pin] = gate_output[gate]
        else:
            moved_ports[pin] = gate_output[gate]
    for position, (cell, name, pins) in enumerate(instances):
        changes = moved.get(name)
        if changes is None and not moved_ports:
            continue
        new_pins = dict(pins)
        for pin, net in (changes or {}).items():
            base, _, bit = pin.partition("[")
            if bit:
                terms = list(routed_terms(module, new_pins[base]))
                terms[len(terms) - 1 - int(bit[:-1])] = ("net", net, None)
                new_pins[base] = terms
            else:
                new_pins[pin] = [("net", net, None)]
        if moved_ports:
            for pin, terms in new_pins.items():
                new_pins[pin] = [("net", f"{term[1]}\0moved", None) if term[0] == "net" and term[1] in moved_ports
                                 else term for term in routed_terms(module, terms)]
        instances[position] = (cell, name, new_pins)
    for name, cell, inputs, output in patch_gates:
        pins = {output: [("net", gate_output[name], None)]}
        for pin, (kind, value) in inputs:
            if kind == "net":
                pins[pin] = [("net", value, None)]
            elif kind == "patch":
                pins[pin] = [("net", gate_output[value], None)]
            elif kind == "reg":
                pins[pin] = [("net", f"{value}/Q", None)]
            else:
                pins[pin] = [("const", [str(value)])]
        instances.append((cell, name, pins))
    for cell, name, connected in registers:
        pins = {}
        for pin, (kind, value) in connected.items():
            net = {"patch": lambda: gate_output[value], "net": lambda: value, "reg": lambda: f"{value}/Q"}[kind]()
            pins[pin] = [("net", net, None)]
        instances.append((cell, name, pins))
    copy = netlist.Module(module.name)
    copy.ports = module.ports
    copy.direction = module.direction
    copy.ranges = module.ranges
    copy.instances = instances
    copy.assigns = list(module.assigns) + [([("net", port, None)], [("net", net, None)])
                                           for port, net in moved_ports.items()]
    return copy


def routed_terms(module, terms):
    result = []
    for term in terms:
        if term[0] == "net" and (term[2] is not None or term[1] in module.ranges):
            high, low = term[2] if term[2] is not None else module.ranges[term[1]]
            step = -1 if high >= low else 1
            result += [("net", f"{term[1]}[{index}]", None) for index in range(high, low + step, step)]
        else:
            result.append(term)
    return result


def write_patch(path, routed_path, patched_path, gates, loads, registers=(), free=None):
    lines = [f"# generated by scripts/fix_patch.py from routed {routed_path} and patched {patched_path}",
             "set fix_registers {"]
    for register, gate in registers:
        lines.append(f"  {{{tcl_word(register)} {tcl_word(gate)}}}")
    lines += ["}", "set fix_gates {"]
    for name, cell, inputs, output in gates:
        pins = " ".join(f"{tcl_word(pin)} {{{kind} {tcl_word(str(value))}}}" for pin, (kind, value) in inputs)
        lines.append(f"  {{{tcl_word(name)} {tcl_word(family(cell))} {{{pins}}} {tcl_word(output)}}}")
    lines.append("}")
    lines.append("set fix_loads {")
    for instance, pin, gate in loads:
        lines.append(f"  {{{tcl_word(instance) if instance else '{}'} {tcl_word(pin)} {tcl_word(gate)}}}")
    lines.append("}")
    if free is not None:
        lines.append("set fix_free {")
        lines += [f"  {tcl_word(name)}" for name in free]
        lines.append("}")
    text = "\n".join(lines) + "\n"
    try:
        with open(path, "w") as handle:
            handle.write(text)
    except OSError as error:
        raise InputError(f"cannot write {path}: {error.strerror}")


def compare(routed, patched, signatures, skipped):
    routed_values = routed.evaluate(signatures)
    patched_values = patched.evaluate(signatures)
    routed_sinks = routed.sink_values(routed_values, signatures.mask)
    patched_sinks = patched.sink_values(patched_values, signatures.mask)
    common = sorted(key for key in routed_sinks if key in patched_sinks and key not in skipped)
    changed = [key for key in common if routed_sinks[key] != patched_sinks[key]]
    return routed_values, patched_values, common, changed


def listing(names, count=6):
    names = sorted(names)
    if not names:
        return "none"
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(
        description="Find the gates that turn a routed netlist into the function of a patched synthesis.")
    parser.add_argument("--routed", required=True, metavar="NETLIST")
    parser.add_argument("--patched", required=True, metavar="NETLIST")
    parser.add_argument("--liberty", required=True, action="append", metavar="FILE",
                        help="cell functions, given once per library; macro pins come from the kit's simulation models")
    parser.add_argument("--out", required=True, metavar="PATCH")
    parser.add_argument("--hold", action="append", metavar="PORT=VALUE",
                        help="input port held in functional mode (default scan_en, scan_mode and test_mode at 0)")
    parser.add_argument("--skip-port", action="append", metavar="PORT",
                        help="output port left out of the comparison (default scan_out)")
    parser.add_argument("--words", type=int, default=16, help="64-bit words of random patterns")
    parser.add_argument("--max-gates", type=int, default=32)
    parser.add_argument("--families", help="cell families that the patch may use, the spares' (all when left out)")
    parser.add_argument("--max-fanout", type=int, required=True, help="loads that a routed net may have after the patch")
    parser.add_argument("--prefix", default="fix_gate", help="name of the patch's gates and nets, before their number")
    parser.add_argument("--reuse-unloaded", action="store_true",
                        help="list the old drivers that the patch leaves without loads, for the fix stage to reuse")
    parser.add_argument("--registers", metavar="FILE",
                        help="spare flip-flops that an earlier fix took, one 'instance register' pair a line")
    options = parser.parse_args()
    started = time.time()

    try:
        models = read_models(options.liberty)
        # a register that an earlier fix put on a spare flip-flop keeps the spare's name
        renamed = {}
        if options.registers:
            with open(options.registers) as handle:
                for number, line in enumerate(handle, 1):
                    words = line.split()
                    if len(words) != 2 or not SPARE_NAME.match(words[0]):
                        raise InputError(f"{options.registers}:{number}: expected a spare instance and a register")
                    renamed[words[1]] = words[0]
        routed_module, routed = read_circuit(options.routed, models, options.routed)
        _, patched = read_circuit(options.patched, models, options.patched, renamed)
        held = {}
        for item in options.hold or []:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise InputError(f"--hold {item}: the value must be 0 or 1")
            held[port] = int(value)
    except InputError as error:
        print(f"fix_patch: {error}", file=sys.stderr)
        return 2

    input_ports = {port for port, direction, net in routed.ports if direction != "output"}
    if not options.hold:
        held = {port: 0 for port in input_ports
                if re.sub(r"\[\d+\]$", "", port) in ("scan_en", "scan_mode", "test_mode")}
    skipped_ports = set(options.skip_port or ["scan_out"])
    skipped = {f"port {port}" for port, direction, net in routed.ports + patched.ports
               if direction == "output" and re.sub(r"\[\d+\]$", "", port) in skipped_ports}

    # registers and clock gates
    routed_registers = routed.registers()
    patched_registers = patched.registers()
    matched = routed_registers & patched_registers
    print(f"registers: routed {len(routed_registers)}, patched {len(patched_registers)}, matched {len(matched)}")
    print(f"  routed only: {listing(routed_registers - patched_registers)}")
    print(f"  patched only: {listing(patched_registers - routed_registers)}")
    counts, unmatched_routed, unmatched_patched = match_gates(routed, patched)
    print(f"clock gates: {counts['name']} matched by name, {counts['registers']} by the registers they clock")
    print(f"  not compared, routed: {listing(unmatched_routed)}; patched: {listing(unmatched_patched)}")
    for circuit in (routed, patched):
        if circuit.inferred:
            kinds = ", ".join(f"{cell} x{count}" for cell, count in sorted(circuit.inferred.items()))
            print(f"  {circuit.label}: pins of {kinds} taken from the simulation models or the nets")
        if circuit.floating:
            print(f"  {circuit.label}: {len(circuit.floating)} nets read but undriven, each a free variable")

    # first comparison
    signatures = Signatures(1, options.words, held)
    routed_values, patched_values, common, changed = compare(routed, patched, signatures, skipped)
    roots, active = scan_enable_roots(routed, routed_values)
    held_text = ", ".join(f"{port}={value}" for port, value in sorted(held.items())) or "none"
    print(f"functional mode: {held_text}")
    for (root, kind), count in sorted((key, value) for key, value in roots.items() if key[0] != "depth"):
        print(f"  {count} {kind} scan enables from {root} through up to {roots[('depth', root)]} buffers or inverters")
    if active:
        print(f"  scan enables not at 0: {listing(active)}")
    kinds = collections.Counter(routed.sinks[key].kind for key in common)
    print(f"sinks compared: {len(common)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
    routed_only = [key for key in routed.sinks if key not in patched.sinks and key not in skipped]
    patched_only = [key for key in patched.sinks if key not in routed.sinks and key not in skipped]
    print(f"  not compared: skipped {listing(skipped)}; routed only {listing(routed_only)};"
          f" patched only {listing(patched_only)}; register clock pins")
    print(f"changed sinks: {len(changed)}")
    for key in changed:
        print(f"  {key}")

    # patch
    patch = Patch(routed, patched, routed_values, patched_values, models, signatures.mask, options.max_gates,
                  options.max_fanout, options.families.split() if options.families else [])
    loads = []
    failed = []

    # new state bits, each for a spare flip-flop
    try:
        new_registers = new_state_bits(routed, patched, routed_values, patched_values, signatures.mask)
    except PatchError as error:
        print(f"fix_patch: {error}", file=sys.stderr)
        return 1
    patch.new_registers = set(new_registers)
    patch.prefix = options.prefix
    print(f"new state bits: {listing(new_registers)}")

    # shared selects and enables first, then each register input that still differs
    search = CutSearch(routed, patched, patched_values, routed_values, changed, common, signatures.mask,
                       options.max_fanout)
    costs = {}

    def cost(patched_net):
        # gates that a cut to this signal would take, found by a trial that is then undone
        if patched_net not in costs:
            kept = (list(patch.gates), dict(patch.made), dict(patch.inverters), set(patch.used_nets),
                    collections.Counter(patch.added), patch.number, set(patch.taken), dict(patch.shared))
            try:
                operand = patch.realize(patched_net[0], False, "trial")
                if patched_net[1]:
                    patch.complement(operand, patch.patched_values[patched_net[0]])
                costs[patched_net] = len(patch.gates) - len(kept[0])
            except PatchError:
                costs[patched_net] = None
            patch.gates = kept[0]
            patch.made, patch.inverters, patch.used_nets, patch.added, patch.number, patch.taken, patch.shared = kept[1:]
        return costs[patched_net]

    cuts, left = search.search(patched, new_signals(routed, patched, routed_values, patched_values, changed,
                                                    signatures.mask), cost)
    if cuts:
        positions, _ = search.forward({load[0] for net, cut_loads, patched_net in cuts for load in cut_loads})
        patch.excluded = {routed.nodes[position][0] for position in positions}
    for net, cut_loads, patched_net in cuts:
        patch.near = {}
        operand = patch.realize(patched_net[0], False, f"cut at {routed.names[net]}")
        if patched_net[1]:
            operand = patch.complement(operand, patch.patched_values[patched_net[0]])
        gate = operand[1] if operand[0] == "patch" else patch.operand_gate(operand)
        for index, pin in cut_loads:
            loads.append((routed.instances[index][0], pin, gate))
    remaining = [key for key in changed if search.sinks[key] != search.patched_sinks[key]]
    if cuts:
        print(f"register inputs left to mend one by one after the cuts: {len(remaining)}")

    for key in remaining:
        routed_sink = routed.sinks[key]
        patched_sink = patched.sinks[key]
        if routed_sink.load is None or patched_sink.data_net is None:
            failed.append(f"{key}: no single data pin to move")
            continue
        patch.near = patch.nearness(routed_sink)
        kept = (list(patch.gates), dict(patch.made), dict(patch.inverters), set(patch.used_nets), dict(patch.shared))
        try:
            gate = patch.realize(patched_sink.data_net, True, key)[1]
        except PatchError as error:
            failed.append(str(error))
            patch.gates = kept[0]
            patch.made, patch.inverters, patch.used_nets, patch.shared = kept[1:]
            continue
        instance, pin = routed_sink.load
        if not instance:
            driver = routed.drivers.get(routed_sink.data_net)
            if driver and driver[0] not in ("port", "state"):
                driver_model = routed.instances[driver[0]][2]
                function, variables = driver_model.functions.get(driver[1], (None, []))
                if variables and len(variables) == 1 and function(1, 0) == 0 and function(1, 1) == 1:
                    instance, pin = routed.instances[driver[0]][0], variables[0]
        loads.append((instance, pin, gate))
    registers = []
    for register in new_registers:
        data_net = patched.sinks[f"D {register}"].data_net
        patch.near = {}
        try:
            gate = patch.realize(data_net, True, f"D {register}")[1]
        except PatchError as error:
            failed.append(str(error))
            continue
        registers.append((register, gate))
    for message in failed:
        print(f"  not patched: {message}")
    if failed:
        print(f"fix_patch: {len(failed)} changes could not be patched", file=sys.stderr)
        return 1

    # a gate over the fanout limit gets copies, each with the same inputs and its share of the loads
    for name, cell, inputs, output in list(patch.gates):
        users = [position for position, load in enumerate(loads) if load[2] == name]
        internal = sum(1 for gate in patch.gates for pin, source in gate[2] if source == ("patch", name))
        room = options.max_fanout - internal
        if len(users) + internal <= options.max_fanout:
            continue
        for start in range(max(room, 1), len(users), options.max_fanout):
            copy = patch.new_name()
            patch.gates.append((copy, cell, list(inputs), output))
            for position in users[start:start + options.max_fanout]:
                loads[position] = (loads[position][0], loads[position][1], copy)

    print(f"patch gates: {len(patch.gates)}")
    for register, gate in registers:
        print(f"  new state bit {register} on a spare flip-flop, next state from {gate}")
    for name, cell, inputs, output in patch.gates:
        reads = "".join(f" {pin}={kind} {value}" for pin, (kind, value) in inputs)
        fanout = sum(1 for load in loads if load[2] == name)
        fanout += sum(1 for gate in patch.gates for pin, source in gate[2] if source == ("patch", name))
        print(f"  {name} {family(cell)} (as {cell}){reads} -> {output}, {fanout} loads")
    print(f"routed nets used: {listing([routed.names[net] for net in patch.used_nets], 20)}")
    for instance, pin, gate in loads:
        print(f"  load {instance or 'port'} {pin} -> {gate}")

    # self-check on fresh patterns
    try:
        checked_module = applied(routed_module, patch.gates, loads, register_instances(routed, patched, registers))
        checked = Circuit(f"{options.routed} with the patch", checked_module, models)
    except InputError as error:
        print(f"fix_patch: self-check could not build the patched routed netlist: {error}", file=sys.stderr)
        return 1
    match_gates(checked, patched)
    check_signatures = Signatures(2, options.words, held)
    _, _, checked_common, still = compare(checked, patched, check_signatures, skipped)
    lost = sorted(set(common) - set(checked_common))
    unloaded = []
    for name, cell, model, pins in checked.instances:
        if model.kind == "logic" and name in routed.by_name and model.outputs():
            outputs = [pins.get(pin) for pin in model.outputs()]
            before = any(routed.loads.get(routed.instances[routed.by_name[name]][3].get(pin)) for pin in model.outputs())
            if before and not any(checked.loads.get(net) for net in outputs if net is not None):
                unloaded.append((name, cell))
    if unloaded:
        print(f"old drivers left without loads: {listing([f'{name} ({cell})' for name, cell in unloaded])}")
    if still or lost:
        print(f"fix_patch: self-check failed, {len(still)} sinks still differ after the patch", file=sys.stderr)
        for key in still[:40]:
            print(f"  {key}", file=sys.stderr)
        for key in lost[:40]:
            print(f"  {key} (no longer found)", file=sys.stderr)
        print(f"run time {time.time() - started:.1f} s")
        return 1
    print(f"self-check: all {len(checked_common)} sinks equal the patched netlist on fresh patterns")

    try:
        write_patch(options.out, options.routed, options.patched, patch.gates, loads, registers,
                    [name for name, cell in unloaded] if options.reuse_unloaded else None)
    except InputError as error:
        print(f"fix_patch: {error}", file=sys.stderr)
        return 2
    print(f"wrote {options.out}, run time {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
