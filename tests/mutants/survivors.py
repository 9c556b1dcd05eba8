#!/usr/bin/env python3
import copy
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "mutants")
RTL = os.path.join(ROOT, "rtl")
LMS = os.path.join(RTL, "carrier", "lms.sv")
SUM = ": cosine_product + sine_product;"
GATE = r"\sg13g2_slgcp_1"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
SECONDS = 300
STEPS = 20
CHECKS = {"sequencer_check"}

HOP_BUS = ["common/clock_gate.sv", "top/relay_stage.sv", "top/bus_stage.sv", "top/smp_distribute.sv"]
PHASE_PATH = ["common/clock_gate.sv", "carrier/phase_detector.sv", "carrier/loop_filter.sv"]
SEQUENCER = ["common/clock_gate.sv", "carrier/symbol_sequencer.sv"]
LMS_ALONE = ["common/clock_gate.sv", "carrier/lms.sv"]

# survivor number in the command's draw, its change, the view whose ports are compared and the expected verdict.
# Release 1.2's survivor 9 (1.2-9) is no longer drawn and its proof stays. Its survivor 0, the scheduler's
# read_active without reset, is no longer drawn either, and on the current scheduler the induction does not
# close within 40 steps, so it is not listed.
CASES = [
    ("0", "bit 15 of 'cosine_product + sine_product' inverted", "lms", LMS_ALONE, ("sum", 15), "SUCCESS"),
    ("0", "bad input: bit 22 of 'cosine_product + sine_product' inverted", "lms", LMS_ALONE, ("sum", 22), "FAIL"),
    ("1.2-9", "u_smp_distribute.u_stage2.hop_event_out is never reset", "hop_bus_view", HOP_BUS,
     ("reset", "u_smp_distribute.u_stage2.hop_event_out"), "SUCCESS"),
    ("1.2-9", "bad input: u_smp_distribute.u_stage2.hop_event_out inverted", "hop_bus_view", HOP_BUS,
     ("invert", "u_smp_distribute.u_stage2.hop_event_out"), "FAIL"),
    ("19", "detect slot before every loop update", "sequencer_check", SEQUENCER, None, "SUCCESS"),
    ("19", "bad input: u_sequencer.phase_onehot inverted", "sequencer_check", SEQUENCER,
     ("invert", "u_sequencer.phase_onehot"), "FAIL"),
    ("19", "u_phase_detector.phase_error is never reset", "phase_path_view", PHASE_PATH,
     ("reset", "u_phase_detector.phase_error"), "SUCCESS"),
    ("19", "bad input: u_phase_detector.phase_error inverted", "phase_path_view", PHASE_PATH,
     ("invert", "u_phase_detector.phase_error"), "FAIL"),
    ("29", "u_smp_distribute.head_hop_load is never reset", "hop_bus_view", HOP_BUS,
     ("reset", "u_smp_distribute.head_hop_load"), "SUCCESS"),
    ("29", "bad input: u_hop_relay.flags_out is never reset", "hop_bus_view", HOP_BUS,
     ("reset", "u_hop_relay.flags_out"), "FAIL"),
]


class Module:
    def __init__(self, name, items, box):
        self.name = name
        self.items = items
        self.box = box
        self.serial = 0

    def cells(self, kind=None):
        return [item for item in self.items if item["cell"] and (kind is None or item["type"] == kind)]

    def fresh(self, width):
        self.serial += 1
        name = f"$survivor${self.serial}"
        self.items.insert(0, {"cell": False, "attributes": [], "text": f"  wire width {width} {name}"})
        return name

    def add_cell(self, kind, parameters, ports):
        self.serial += 1
        self.items.append({"cell": True, "attributes": [], "type": kind, "name": f"$survivor$cell{self.serial}",
                           "parameters": parameters, "ports": ports})

    def add_port(self, name, width, direction):
        numbers = [int(found) for found in re.findall(r"^\s*wire .*(?:input|output) (\d+) ", self.text(), re.M)]
        self.items.insert(0, {"cell": False, "attributes": [],
                              "text": f"  wire width {width} {direction} {max(numbers, default=0) + 1} {name}"})

    def connect(self, left, right):
        self.items.append({"cell": False, "attributes": [], "text": f"  connect {left} {right}"})

    def text(self):
        lines = [f"module {self.name}"]
        for item in self.items:
            lines += item["attributes"]
            if item["cell"]:
                lines.append(f"  cell {item['type']} {item['name']}")
                lines += [f"    parameter {name} {value}" for name, value in item["parameters"].items()]
                lines += [f"    connect {name} {spec}" for name, spec in item["ports"].items()]
                lines.append("  end")
            else:
                lines.append(item["text"])
        return "\n".join(lines + ["end", ""])


def parse(text):
    modules = {}
    boxed = False
    lines = iter(text.splitlines())
    for line in lines:
        if line == r"attribute \blackbox 1":
            boxed = True
        if not line.startswith("module "):
            continue
        name = line.split()[1]
        items = []
        attributes = []
        for line in lines:
            if line == "end":
                break
            if line.startswith("  attribute "):
                attributes.append(line)
            elif line.startswith("  cell "):
                _, kind, cell = line.split(maxsplit=2)
                item = {"cell": True, "attributes": attributes, "type": kind, "name": cell,
                        "parameters": {}, "ports": {}}
                for line in lines:
                    if line == "  end":
                        break
                    word, key, value = line.split(maxsplit=2)
                    item["parameters" if word == "parameter" else "ports"][key] = value
                items.append(item)
                attributes = []
            else:
                items.append({"cell": False, "attributes": attributes, "text": line})
                attributes = []
        modules[name] = Module(name, items, boxed)
        boxed = False
    return modules


def boxes(modules):
    ports = {}
    for name, module in modules.items():
        if module.box:
            ports[name] = {}
            for item in module.items:
                found = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ (\S+)$", item.get("text", ""))
                if found:
                    ports[name][found.group(3)] = (int(found.group(1) or 1), found.group(2))
    return ports


def aliases(module):
    names = {}
    for item in module.items:
        found = re.match(r"  connect (\S+) (\S+)$", item.get("text", ""))
        if found and not found.group(2)[0].isdigit():
            names[found.group(1)] = found.group(2)
    return names


def canonical(names, spec):
    while spec in names:
        spec = names[spec]
    return spec


def ungate(module):
    # a gated flop becomes a flop with an enable on the free-running clock, which is what the gate's latch gives
    names = aliases(module)
    gates = {canonical(names, cell["ports"][r"\GCLK"]): cell for cell in module.cells(GATE)}
    for flop in module.cells():
        clock = canonical(names, flop["ports"].get(r"\CLK", ""))
        if clock not in gates:
            continue
        if flop["type"] not in FLOPS:
            raise RuntimeError(f"{flop['name']} ({flop['type']}) is clocked by a clock gate")
        enables = []
        while clock in gates:
            gate = gates[clock]
            enable = module.fresh(1)
            module.add_cell("$or", {r"\A_SIGNED": "0", r"\B_SIGNED": "0", r"\A_WIDTH": "1", r"\B_WIDTH": "1",
                                    r"\Y_WIDTH": "1"},
                            {r"\A": gate["ports"][r"\GATE"], r"\B": gate["ports"][r"\SCE"], r"\Y": enable})
            enables.append(enable)
            clock = canonical(names, gate["ports"][r"\CLK"])
        if flop["type"].endswith("e"):
            if flop["parameters"][r"\EN_POLARITY"] != "1":
                raise RuntimeError(f"{flop['name']} has an active-low enable behind a clock gate")
            enables.append(flop["ports"][r"\EN"])
        else:
            flop["type"] += "e"
        enable = enables[0]
        for other in enables[1:]:
            joined = module.fresh(1)
            module.add_cell("$and", {r"\A_SIGNED": "0", r"\B_SIGNED": "0", r"\A_WIDTH": "1", r"\B_WIDTH": "1",
                                     r"\Y_WIDTH": "1"}, {r"\A": enable, r"\B": other, r"\Y": joined})
            enable = joined
        flop["parameters"][r"\EN_POLARITY"] = "1"
        flop["ports"][r"\EN"] = enable
        flop["ports"][r"\CLK"] = clock
    module.items = [item for item in module.items if not (item["cell"] and item["type"] == GATE)]
    for cell in module.cells():
        if any(canonical(names, spec) in gates for spec in cell["ports"].values()):
            raise RuntimeError(f"a gated clock still reaches {cell['name']}")


def cut(module, ports):
    # a macro's pins become ports of the view, so both copies read the same data and must drive the same pins
    for cell in module.cells():
        if cell["type"] == GATE or cell["type"] not in ports:
            continue
        for pin, spec in cell["ports"].items():
            width, direction = ports[cell["type"]][pin]
            name = "\\cut." + cell["name"].lstrip("\\") + "." + pin.lstrip("\\")
            module.add_port(name, width, "input" if direction == "output" else "output")
            if direction == "output":
                module.connect(spec, name)
            else:
                module.connect(name, spec)
        module.items.remove(cell)


def flop_of(module, wire):
    found = [cell for cell in module.cells() if cell["type"] in FLOPS and cell["ports"].get(r"\Q") == "\\" + wire]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} flops drive {wire} in {module.name}")
    return found[0]


def invert(module, cell, pin, width, mask):
    spec = cell["ports"][pin]
    wire = module.fresh(width)
    ports = {r"\A": wire, r"\B": f"{width}'{mask:0{width}b}", r"\Y": spec} if pin == r"\Y" else \
            {r"\A": spec, r"\B": f"{width}'{mask:0{width}b}", r"\Y": wire}
    module.add_cell("$xor", {r"\A_SIGNED": "0", r"\B_SIGNED": "0", r"\A_WIDTH": str(width), r"\B_WIDTH": str(width),
                             r"\Y_WIDTH": str(width)}, ports)
    cell["ports"][pin] = wire


def mutate(module, change):
    kind, target = change
    if kind == "reset":
        flop = flop_of(module, target)
        if flop["type"] not in ("$aldff", "$aldffe", "$adff", "$adffe"):
            raise RuntimeError(f"{target} has no reset to remove")
        flop["type"] = "$dffe" if flop["type"].endswith("e") else "$dff"
        for pin in (r"\ALOAD", r"\AD", r"\ARST"):
            flop["ports"].pop(pin, None)
        for parameter in (r"\ALOAD_POLARITY", r"\ARST_POLARITY", r"\ARST_VALUE"):
            flop["parameters"].pop(parameter, None)
    elif kind == "invert":
        flop = flop_of(module, target)
        width = int(flop["parameters"][r"\WIDTH"])
        invert(module, flop, r"\D", width, (1 << width) - 1)
    else:
        text = open(LMS).read()
        if text.count(SUM) != 1:
            raise RuntimeError(f"the sum of the back-rotation is not found exactly once in {LMS}")
        line = text[:text.index(SUM)].count("\n") + 1
        found = [cell for cell in module.cells("$add")
                 if any(f"lms.sv:{line}." in attribute for attribute in cell["attributes"])]
        if len(found) != 1:
            raise RuntimeError(f"{len(found)} sums found at lms.sv line {line}")
        invert(module, found[0], r"\Y", int(found[0]["parameters"][r"\Y_WIDTH"]), 1 << target)


def yosys(work, name, script):
    path = os.path.join(work, name + ".ys")
    with open(path, "w") as file:
        file.write(script)
    log = os.path.join(work, name + ".log")
    result = subprocess.run(["yosys", "-q", "-l", log, path], capture_output=True, text=True, timeout=SECONDS)
    if result.returncode and name != "proof":
        raise RuntimeError(f"yosys stopped in {name} (exit status {result.returncode})\n{result.stderr[-2000:]}")
    return open(log).read(), result.returncode


def prove(work, view, files, change, check):
    sources = " ".join(os.path.join(RTL, file) for file in files)
    if view != "lms":
        sources += f" {HERE}/{view}.sv"
    yosys(work, "read", f"read_verilog -sv -lib {HERE}/boxes.sv\n"
                        f"read_slang -j 1 {sources} --top {view}\n"
                        f"hierarchy -top {view}\n"
                        "proc\n"
                        "flatten\n"
                        "chformal -lower\n"
                        "opt_clean\n"
                        f"write_rtlil {work}/read.il\n")
    modules = parse(open(os.path.join(work, "read.il")).read())
    design = modules["\\" + view]
    ungate(design)
    cut(design, boxes(modules))
    if check:
        if change:
            mutate(design, change)
        pair = design.text()
        top = view
        steps = ""
    else:
        mutant = copy.deepcopy(design)
        mutant.name = f"\\{view}_mutant"
        mutate(mutant, change)
        pair = design.text() + mutant.text()
        top = "miter"
        steps = f"miter -equiv -flatten -make_assert {view} {view}_mutant miter\nhierarchy -top miter\n"
    with open(os.path.join(work, "pair.il"), "w") as file:
        file.write(pair)
    log, status = yosys(work, "proof", f"read_rtlil {work}/pair.il\n"
                                       "async2sync\n"
                                       f"{steps}"
                                       "opt -fast\n"
                                       "sat -tempinduct -prove-asserts -set-assumes -set-init-zero "
                                       f"-maxsteps {STEPS} {top}\n")
    if re.search(r"Induction step proven: SUCCESS", log):
        return "SUCCESS", re.findall(r"induction with length (\d+)", log)[-1]
    if re.search(r"model found for base case: FAIL", log):
        return "FAIL", None
    if re.search(r"Reached maximum number of time steps", log):
        raise RuntimeError(f"undecided, the induction did not close within {STEPS} steps")
    raise RuntimeError(f"no verdict from the prover (exit status {status})\n{log[-2000:]}")


if not shutil.which("yosys"):
    print("survivor proof: ERROR yosys not found")
    sys.exit(2)

failures = 0
for number, name, view, files, change, expected in CASES:
    if sys.argv[1:] and number not in sys.argv[1:]:
        continue
    check = view in CHECKS
    with tempfile.TemporaryDirectory() as work:
        try:
            verdict, length = prove(work, view, files, change, check)
        except (RuntimeError, OSError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
            print(f"survivor {number}, {name}: ERROR {error}")
            sys.exit(2)
    if verdict == "SUCCESS":
        outcome = f"{'holds' if check else 'equal outputs'} (induction length {length})"
    else:
        outcome = "fails" if check else "outputs differ"
    print(f"survivor {number}, {name}, {view}: {outcome}")
    failures += verdict != expected

if failures:
    print("survivor proof: FAIL")
    sys.exit(1)
print("survivor proof: PASS")
