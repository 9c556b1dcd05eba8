#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

import netlist

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
CLASSES = ["partition copies", "SRAMs", "clock network", "clock gates", "registers", "wire and port buffers",
           "combinational logic", "spares", "fill and antenna cells"]
OUTSIDE_UNITS = ("clock network", "spares", "partition copies")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
WIRE_BUFFER = re.compile(r"^(rebuffer|split|fanout|wire|buffer|input|output|hold|load_slew|max_cap|max_length)\d")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
UNIT_RULE = ("Power by unit in mW. A named cell belongs to the first level of its name, and a first level of one "
             "cell (a clock gate wrapper) to the level's own logic. An unnamed cell belongs to the unit with the most "
             "register, gate, SRAM or named cell pins that it reaches forward through unnamed cells, counted over "
             "every path and split evenly on a tie. A register is ungated where its clock pin toggles at the rate "
             "of the clock port at the root of its tree.")


class Failure(Exception):
    pass


def liberty(paths):
    directions, clocks, sequential = {}, set(), set()
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                if match := re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line):
                    cell, pin = match.group(1), None
                    directions[cell] = {}
                elif match := re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\[]+)', line):
                    pin = match.group(1)
                elif match := re.match(r'\s*direction\s*:\s*"?(\w+)', line):
                    directions[cell].setdefault(pin, match.group(1))
                elif re.match(r'\s*clock\s*:\s*"?true', line):
                    clocks.add((cell, pin))
                elif cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
    return directions, clocks, sequential


def read_level(folder):
    def path(name):
        if not os.path.isfile(os.path.join(folder, name)):
            raise Failure(f"{name} is missing")
        return os.path.join(folder, name)

    # report figures and the run that they come from
    with open(path("report.json")) as handle:
        report = json.load(handle)
    figures, check = report.get("figures", {}), report.get("checks", {}).get("power", {})
    missing = [name for name in FIGURES + ["workload_ns"] if not isinstance(figures.get(name), (int, float))]
    texts = " ".join(item.get("text", "") for item in check.get("items", []) if item.get("name") == "total")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", texts)
    if missing or not run:
        raise Failure(f"report.json has no {', '.join(missing) or 'power total with its run, mode and corner'}")

    # a build folder that has moved since the run leaves stale library paths, so look for them under this one
    with open(path("power/power.tcl")) as handle:
        listed = re.search(r"set ::so::libs \[list (.*)\]", handle.read())
    if not listed:
        raise Failure("power/power.tcl names no libraries")
    libraries, moved = re.findall(r'"([^"]+)"', listed.group(1)), []
    for position, name in enumerate(libraries):
        parts = name.split("/")
        found = [os.path.normpath(os.path.join(folder, "..", "..", *parts[start:])) for start in range(1, len(parts) - 1)]
        found = [candidate for candidate in found if os.path.isfile(candidate)]
        if not os.path.isfile(name) and found:
            libraries[position] = found[0]
            moved.append(f"Library {name} was read from {found[0]}.")
    directions, clocks, sequential = liberty(libraries)

    power = {}
    with open(path("power/instances.tsv")) as handle:
        if handle.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure("power/instances.tsv has no header line")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = [float(value) * 1e3 for value in fields[2:6]]
            except ValueError:
                raise Failure(f"power/instances.tsv:{number}: cannot read {line.strip()!r}")
    for figure, column in (("internal_power_mw", 0), ("switching_power_mw", 1)):
        total = sum(row[column] for row in power.values())
        if abs(total - figures[figure]) > 1e-3 * figures[figure] + 1e-6:
            raise Failure(f"power/instances.tsv adds up to {total:.4f} mW against the report's {figure} {figures[figure]:.4f}")

    activity = {}
    with open(path("activity/activity.tcl")) as handle:
        for number, line in enumerate(handle, 1):
            if match := ACTIVITY.match(line.strip()):
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            elif line.startswith("set "):
                raise Failure(f"activity/activity.tcl:{number}: cannot read {line.strip()!r}")

    try:
        design = netlist.Flat(netlist.read_modules([path("layout/final.v")]), report["top"], directions)
    except netlist.NetlistError as error:
        raise Failure(f"layout/final.v: {error}")
    names = [name for name, _, _ in design.cells]
    absent = [name for name in names if name not in power] + [name for name, _ in design.blackboxes]
    if absent:
        raise Failure(f"power/instances.tsv or a library lacks {len(absent)} instances of the netlist, {absent[0]} first")

    def inputs(index):
        _, cell, connections = design.cells[index]
        return [nets[0] for pin, nets in connections.items() if directions[cell][pin] == "input" and nets]

    # clock network, traced back from every clock pin to a port
    clock_network, roots = set(), {}

    def root(net):
        if net not in roots:
            roots[net] = None
            found = design.drivers.get(net, [])
            index, cell = (found[0][0], design.cells[found[0][0]][1]) if len(found) == 1 else (None, "")
            if net in design.port_of:
                roots[net] = design.port_of[net][0][0]
            elif CLOCK_GATE.match(cell):
                roots[net] = root(design.cells[index][2]["CLK"][0])
            elif cell.startswith("sg13g2_") and cell not in sequential and inputs(index):
                clock_network.add(index)
                roots[net] = root(inputs(index)[0]) if len(inputs(index)) == 1 else None
        return roots[net]

    clock_pins = {(index, pin) for index, (_, cell, connections) in enumerate(design.cells)
                  for pin in connections if (cell, pin) in clocks}
    for index, pin in clock_pins:
        root(design.cells[index][2][pin][0])

    def classify(index):
        name, cell, _ = design.cells[index]
        if not cell.startswith("sg13g2_"):
            return "SRAMs" if cell.startswith("RM_IHPSG13_") else "partition copies"
        if "output" not in directions[cell].values():
            return "fill and antenna cells"
        for kind, matched in (("spares", name.startswith("spare_")), ("clock gates", CLOCK_GATE.match(cell)),
                              ("registers", cell in sequential), ("clock network", index in clock_network),
                              ("wire and port buffers", WIRE_BUFFER.match(name))):
            if matched:
                return kind
        return "combinational logic"

    kind = [classify(index) for index in range(len(names))]
    mw = [power[name][3] for name in names]
    own = sum(row[3] for row in power.values())
    copies = [design.cells[index][1] for index, value in enumerate(kind) if value == "partition copies"]
    if not copies and abs(figures["power_mw"] - own) > 1e-3 * own:
        raise Failure(f"the report's total is {figures['power_mw'] - own:.3f} mW above instances.tsv with no partition copy")
    classes = collections.defaultdict(lambda: [0, 0.0])
    for value, figure in zip(kind, mw):
        classes[value][0] += 1
        classes[value][1] += figure
    if copies:
        classes["partition copies"][1] = figures["power_mw"] - own

    # units of named cells, then of unnamed cells by the units that they drive
    first_level = collections.Counter(name.split(".")[0] for name in names if "." in name)

    def named_unit(index):
        name = names[index]
        if kind[index] == "partition copies":
            return f"inputs of {name}"
        if "." in name and first_level[name.split(".")[0]] > 1:
            return re.sub(r"\[\d+\]", "", name.split(".")[0])
        return report["top"] if "." in name or kind[index] in ("registers", "clock gates", "SRAMs") else None

    reached = {}

    def loads(index):
        if index not in reached:
            reached[index] = found = collections.Counter()
            _, cell, connections = design.cells[index]
            for net in (net for pin, nets in connections.items() if directions[cell][pin] == "output" for net in nets):
                found["output ports"] += net in design.port_of
                for load, _, _ in design.loads.get(net, []):
                    if kind[load] not in ("clock network", "spares"):
                        found.update({named_unit(load): 1} if named_unit(load) else loads(load))
        return reached[index]

    sys.setrecursionlimit(100000)
    units = collections.defaultdict(lambda: [0.0] * 7)
    groups = collections.defaultdict(list)
    for index in (index for index in range(len(names)) if kind[index] not in OUTSIDE_UNITS):
        counts = {named_unit(index): 1} if named_unit(index) else +loads(index)
        best = [unit for unit, count in counts.items() if count == max(counts.values())] or ["unattributed"]
        for unit in best:
            units[unit][{"registers": 0, "clock gates": 1, "SRAMs": 3}.get(kind[index], 2)] += mw[index] / len(best)
        if kind[index] != "registers":
            continue

        # clock and D toggles against the root clock of the register, which toggles twice a cycle
        pin = next((pin for cell, pin in clock_pins if cell == index), None)
        port = roots[design.cells[index][2][pin][0]] if pin else None
        rates = [activity.get(name) for name in (f"{names[index]}.{pin}", f"{names[index]}.D", port)]
        if port is None or None in rates:
            raise Failure(f"no clock port or no clock and D activity for {names[index]}")
        units[best[0]][4] += 1
        units[best[0]][5 if rates[0] >= 0.99 * rates[2] else 6] += mw[index]
        group = re.sub(r"\[\d+\]", "", names[index].split("$")[0])
        groups[group].append((mw[index], rates[0] / rates[2], 2 * rates[1] / rates[2]))
    return dict(folder=folder, report=report, run=run.groups(), moved=moved, notes=check.get("notes", []),
                own=own, copies=copies, classes=classes, units=units, groups=groups)


def table(caption, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths))).rstrip()
    return "\n".join([f".. table:: {caption}", "", rule, line(header), rule, *map(line, cells[1:]), rule, ""])


def level_text(level, levels):
    report, figures, run, classes = level["report"], level["report"]["figures"], level["run"], level["classes"]
    title = f"{report['name']} ({report['top']})"
    text = [title, "~" * len(title), "", f"Sign-off run {level['folder']}, verdict {report['verdict']}.", *level["moved"]]
    text += [f"The report notes that {note}." for note in level["notes"]] + [""]
    rows = [(name[:-3].replace("_", " "), f"{figures[name]:.3f} mW") for name in FIGURES]
    rows += [("workload", f"{run[0]}, {figures['workload_ns'] / 1e3:.1f} us"), ("mode and corner", f"{run[1]}, {run[2]}")]
    text.append(table("Power figures of the report", ["Figure", "Value"], rows))
    whole = figures["power_mw"]
    rows = [(name, classes[name][0], f"{classes[name][1]:.3f}", f"{100 * classes[name][1] / whole:.1f} %")
            for name in CLASSES if name in classes]
    rows.append(("total", sum(count for count, _ in classes.values()), f"{whole:.3f}", "100.0 %"))
    text.append(table("Power by class, share of the report's total", ["Class", "Count", "mW", "Share"], rows))
    if level["copies"]:
        each = classes["partition copies"][1] / len(level["copies"])
        same = [other["report"]["name"] for other in levels if other["report"]["top"] == level["copies"][0]
                and abs(other["report"]["figures"]["power_mw"] - each) < 1e-3 * each]
        text += [f"The run's instance power table lists the {len(level['copies'])} partition copies at 0 mW. The report's "
                 f"total is the {level['own']:.3f} mW of the top's own cells plus {each:.3f} mW for each copy, which its "
                 f"macro power also holds. " + (f"That is the total of the partition's run {' and '.join(same)}."
                                                if same else "No partition run given here has that total."), ""]
    units = level["units"]
    rows = [(unit, *(f"{value:.3f}" for value in units[unit][:4]), f"{sum(units[unit][:4]):.3f}", int(units[unit][4]),
             f"{units[unit][5]:.3f}", f"{units[unit][6]:.3f}") for unit in sorted(units, key=lambda unit: -sum(units[unit][:4]))]
    rows += [(f"({name})", "", "", "", "", f"{classes[name][1]:.3f}", "", "", "") for name in OUTSIDE_UNITS if name in classes]
    rows.append(("total", "", "", "", "", f"{sum(power for _, power in classes.values()):.3f}", "", "", ""))
    text.append(table(UNIT_RULE, ["Unit", "Registers", "Clock gates", "Combinational", "SRAM", "Total", "Register count",
                                  "Ungated registers", "Gated registers"], rows))
    rows = []
    for group, entries in sorted(level["groups"].items(), key=lambda item: -sum(entry[0] for entry in item[1]))[:15]:
        power, clock, data = (sum(values) for values in zip(*entries))
        rows.append((group, len(entries), f"{power:.3f}", f"{clock / len(entries):.3f}", f"{data / len(entries):.3f}"))
    text.append(table("Register groups of most power, with the mean clock and D toggles per cycle of their root clock",
                      ["Group", "Count", "mW", "Clock toggles", "D toggles"], rows))
    return "\n".join(text)


def change_text(before, after):
    rows = [("total", before["report"]["figures"]["power_mw"], after["report"]["figures"]["power_mw"])]
    rows += [(name, before["classes"].get(name, [0, 0.0])[1], after["classes"].get(name, [0, 0.0])[1])
             for name in CLASSES if name in before["classes"] or name in after["classes"]]
    first, second = before["units"], after["units"]
    rows += [(f"unit {unit}", sum(first[unit][:4]), sum(second[unit][:4]))
             for unit in sorted(set(first) | set(second), key=lambda unit: -sum(first[unit][:4]))]
    names = [before["report"]["name"], after["report"]["name"]]
    title = f"{names[0]} to {names[1]}"
    return "\n".join([title, "~" * len(title), "", table(
        "Power before and after in mW", ["Class or unit", *names, "Change"],
        [(name, f"{old:.3f}", f"{new:.3f}", f"{round(new - old, 3) + 0.0:+.3f}") for name, old, new in rows])])


parser = argparse.ArgumentParser(description="Power tables by class and unit from sign-off run folders.")
parser.add_argument("folders", nargs="+", metavar="FOLDER")
parser.add_argument("--out", help="write the tables here instead of to standard output")
options = parser.parse_args()

levels = []
for folder in options.folders:
    try:
        levels.append(read_level(folder))
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"power breakdown: {folder}: {error}", file=sys.stderr)
        sys.exit(1)

text = [f".. Generated by scripts/power_breakdown.py from {', '.join(options.folders)}.", ""]
text += [level_text(level, levels) for level in levels]
for position, level in enumerate(levels):
    earlier = [other for other in levels[:position] if other["report"]["top"] == level["report"]["top"]]
    if earlier:
        text.append(change_text(earlier[-1], level))
with open(options.out, "w") if options.out else sys.stdout as handle:
    handle.write("\n".join(text) + "\n")
