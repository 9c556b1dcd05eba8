#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import netlist
import simulation

CHAINS = {"carrier_demod": 2, "numfor_demod": 10}
MARGIN = 64

parser = argparse.ArgumentParser(
    description="Traces every scan chain of a stitched netlist and shifts a pattern through all of them.")
parser.add_argument("netlists", nargs="+", help="netlist of the level, and of the partition for the top")
parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
parser.add_argument("--timeout", type=float, default=3600.0, help="seconds")
options = parser.parse_args()

try:
    modules, library = netlist.netlist_modules(options.netlists)
    top = options.top or netlist.guess_top(modules)
    if top not in CHAINS:
        raise netlist.NetlistError(f"no scan bench for {top}, only for {', '.join(CHAINS)}")
    design = netlist.Flat(modules, top, library)
    if design.blackboxes:
        missing = sorted({cell for _, cell in design.blackboxes})
        raise netlist.NetlistError(f"no netlist for {', '.join(missing)}: give the partition's netlist too")
    for port in ("scan_in", "scan_out"):
        width = len(design.ports.get(port, (None, []))[1])
        if width != CHAINS[top]:
            raise netlist.NetlistError(f"{top} has {width} {port} bits, {CHAINS[top]} chains expected")
except netlist.NetlistError as error:
    print(f"scan: {error}")
    sys.exit(2)


# loads reached from a net through buffers, inverters and delay cells
def chain_loads(net):
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, index, direction in design.port_of.get(net, []):
            if port == "scan_out":
                found.append(("port", index, inverted))
        for index, pin, _ in design.loads.get(net, []):
            cell = design.cells[index][1]
            if netlist.REGISTER_CELL.match(cell) and pin == "SCD":
                found.append(("register", index, inverted))
            elif netlist.LATCH_CELL.match(cell) and pin == "D":
                found.append(("latch", index, inverted))
            elif netlist.TRANSPARENT_CELL.match(cell) and design.single_input(index) == pin:
                output = design.pin_net(index, design.output_pin(index))
                if output is not None:
                    stack.append((output, inverted ^ cell.startswith("sg13g2_inv")))
    return found


Chain = collections.namedtuple("Chain", "registers latches inverted end problem")
on_chain = set()
chains = []
for chain in range(CHAINS[top]):
    net = design.port_net("scan_in", chain)
    registers = latches = 0
    inverted = False
    end = None
    problem = None
    last = "scan_in"
    while True:
        loads = chain_loads(net)
        if not loads:
            problem = f"ends after {registers} registers: the output of {last} reaches no scan input"
            break
        if len(loads) > 1:
            problem = f"forks after {registers} registers at the output of {last}"
            break
        kind, index, flip = loads[0]
        inverted ^= flip
        if kind == "port":
            end = index
            break
        if index in on_chain:
            problem = f"joins another chain or itself at {design.cells[index][0]}"
            break
        on_chain.add(index)
        last = design.cells[index][0]
        if kind == "register":
            registers += 1
        else:
            latches += 1
        net = design.pin_net(index, "Q")
        if net is None:
            problem = f"ends at {last}, whose output is not connected"
            break
    if problem is None and end != chain:
        problem = f"comes out at scan_out[{end}]"
    if problem is None and inverted:
        problem = "inverts the data"
    chains.append(Chain(registers, latches, inverted, end, problem))


def is_spare(index):
    return re.match(r"spare_\d+_", re.split(r"[./]", design.cells[index][0])[-1].lstrip("\\")) is not None


# Spare registers are stitched at placement like every other register, used or not.
all_registers = [index for index, (_, cell, _) in enumerate(design.cells) if netlist.REGISTER_CELL.match(cell)]
spares = [index for index in all_registers if is_spare(index)]
off_chain = [design.cells[index][0] for index in all_registers if index not in on_chain]

failures = []
print(f"{top}: {len(all_registers)} registers, {CHAINS[top]} chains, "
      f"{len(spares)} spare registers of which {sum(index in on_chain for index in spares)} on a chain")
for chain, traced in enumerate(chains):
    if traced.problem:
        failures.append(f"chain {chain} {traced.problem}")
if off_chain:
    failures.append(f"{len(off_chain)} registers are on no chain, such as {', '.join(off_chain[:3])}")

simulated = {}
if not options.trace_only:
    work = os.path.join(simulation.BUILD, "scan", top)
    file_list = os.path.join(work, "files.f")
    log = os.path.join(work, "sim.log")
    bench = [os.path.join(simulation.ROOT, "tests", "scan", name)
             for name in ("scan_driver.sv", f"{top}_scan_tb.sv")]
    try:
        simulation.write_file_list(file_list, simulation.netlist_files(options.netlists) + bench,
                                   defines=["FUNCTIONAL"])
    except simulation.SetupError as error:
        print(f"scan: {error}")
        sys.exit(2)
    longest = max(traced.registers for traced in chains)
    print(f"shift simulation, log in {os.path.relpath(log, simulation.ROOT)}")
    status, output = simulation.run(file_list, f"{top}_scan_tb", log, gates=True, timeout=options.timeout,
                                    plusargs=[f"+max_length={longest + MARGIN}"])
    finished = False
    for line in output.splitlines():
        if line == "SCAN end":
            finished = True
        match = re.match(r"SCAN chain (\d+) (.*)$", line)
        if match:
            simulated[int(match.group(1))] = match.group(2)
        elif line.startswith("simulation:"):
            print(line)
    if not finished or status != 0:
        failures.append(f"the shift simulation did not finish cleanly (exit status {status})")

print(f"{'chain':>5} {'traced':>8} {'lockup':>7}  simulated")
for chain, traced in enumerate(chains):
    result = simulated.get(chain, "not simulated" if options.trace_only else "no result")
    print(f"{chain:>5} {traced.registers:>8} {traced.latches:>7}  {result}")
    if options.trace_only:
        continue
    match = re.match(r"length (\d+) intact$", result)
    if not match:
        failures.append(f"chain {chain} shift: {result}")
    elif int(match.group(1)) != traced.registers:
        failures.append(f"chain {chain} shifts through {match.group(1)} registers, {traced.registers} traced")

if failures:
    for failure in failures:
        print(f"scan: {failure}")
    print("scan: FAIL")
    sys.exit(1)
print("scan: chains traced, no shift simulated" if options.trace_only else "scan: PASS")
