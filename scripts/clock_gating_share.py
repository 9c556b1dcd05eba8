#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist

parser = argparse.ArgumentParser(description="Share of registers clocked through a clock gate cell.")
parser.add_argument("netlists", nargs="+", help="synthesized netlist, and the netlists of its partitions if wanted")
parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
parser.add_argument("--aim", type=float, default=0.8,
                    help="least share behind a gate, as a fraction (default: 0.8, the specification's four fifths)")
options = parser.parse_args()

try:
    modules, library = netlist.netlist_modules(options.netlists)
    top = options.top or netlist.guess_top(modules)
    design = netlist.Flat(modules, top, library)
except netlist.NetlistError as error:
    print(f"clock gating: {error}")
    sys.exit(1)


# walk back from a clock pin through buffers and inverters to a gate, a port or other logic
def clock_source(net):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in design.port_of:
            return "port", design.port_of[net][0][0]
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return "undriven" if not drivers else "several drivers", None
        index, pin, _ = drivers[0]
        name, cell, _ = design.cells[index]
        if netlist.CLOCK_GATE_CELL.match(cell):
            return "gate", name
        input_pin = design.single_input(index) if netlist.TRANSPARENT_CELL.match(cell) else None
        if input_pin is None:
            return "logic", name
        net = design.pin_net(index, input_pin)
    return "loop", None


registers = 0
gated = 0
gates_used = set()
ungated_roots = collections.Counter()
ungated_groups = collections.Counter()
for index, (name, cell, connections) in enumerate(design.cells):
    if not netlist.REGISTER_CELL.match(cell) or "CLK" not in connections:
        continue
    registers += 1
    kind, source = clock_source(design.pin_net(index, "CLK"))
    if kind == "gate":
        gated += 1
        gates_used.add(source)
    else:
        ungated_roots[f"{kind} {source}" if source else kind] += 1
        group = re.split(r"[./]", name)[0] if re.search(r"[./]", name) else "the top module's own registers"
        ungated_groups[group] += 1

gate_cells = sum(1 for _, cell, _ in design.cells if netlist.CLOCK_GATE_CELL.match(cell))
if registers == 0:
    print(f"clock gating: no register found in {top}")
    sys.exit(1)

share = gated / registers
print(f"netlist: {' '.join(options.netlists)} (top {top})")
print(f"registers: {registers}")
print(f"behind a clock gate: {gated} ({share:.1%}), through {len(gates_used)} of {gate_cells} gate cells")
met = share >= options.aim
print(f"aim: {options.aim:.0%}, {'met' if met else 'not met'}")
for root, count in ungated_roots.most_common():
    print(f"  ungated, clock from {root}: {count}")
for group, count in ungated_groups.most_common(8):
    print(f"  ungated in {group}: {count}")
boxes = collections.Counter(cell for _, cell in design.blackboxes)
for cell, count in sorted(boxes.items()):
    print(f"not counted: {count} instance(s) of {cell}, which have no netlist here")

if not met:
    sys.exit(1)
