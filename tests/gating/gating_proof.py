#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BOXES = [os.path.join(ROOT, "tests", "mutants", "boxes.sv"), os.path.join(ROOT, "tests", "gating", "boxes.sv")]
RELEASE = "0ad4a5f"
DESIGN_TOP = "numfor_demod"
GATE = r"\sg13g2_slgcp_1"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
FUNCTIONAL = {"test_enable": 0, "scan_en": 0, "scan_mode": 0}
INDUCTION = 6
SEARCH = 24
SECONDS = 240

# pipeline registers of these hold other values in idle slots, so they are equal only at their outputs
SLOT_PROTOCOL = {"rtl/carrier/ffe.sv", "rtl/carrier/dfe.sv", "rtl/carrier/demapper.sv"}

# these changed function on purpose since release 1.2, so an equivalence against it does not apply
FUNCTION_CHANGED = {
    "rtl/carrier/context_bank.sv": "a port for commits, which wins also in an exchange",
    "rtl/carrier/context_ctrl.sv": "commits never restart a prefetch or hold the switch",
    "rtl/carrier/llr_pack.sv": "the absent symbol of an odd payload is sent as 0",
    "rtl/carrier/lms.sv": "the step rounds toward zero",
    "rtl/carrier/smp_buffer.sv": "losses counted in 32 bits, with loss records",
    "rtl/carrier/symbol_sequencer.sv": "gap erasure after a loss",
    "rtl/top/hop_scheduler.sv": "plan hold, one announcement a dwell, two-port plan SRAM",
    "rtl/top/ref_server.sv": "two-port reference SRAM",
    "rtl/common/sram_256x32.sv": "replaced by the two-port wrapper",
    "rtl/common/sram_256x32_2p.sv": "new two-port wrapper",
}


class Refused(Exception):
    pass


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, **options)


def yosys(work, name, script, timeout):
    path = os.path.join(work, name + ".ys")
    with open(path, "w") as file:
        file.write(script)
    log = os.path.join(work, name + ".log")
    result = run(["yosys", "-q", "-l", log, path], timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    text = open(log).read() if os.path.exists(log) else ""
    return text, result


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
        name = f"$proof${self.serial}"
        self.items.insert(0, {"cell": False, "attributes": [], "text": f"  wire width {width} {name}"})
        return name

    def add_cell(self, kind, parameters, ports):
        self.serial += 1
        self.items.append({"cell": True, "attributes": [], "type": kind, "name": f"$proof$cell{self.serial}",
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
            name = "\\" + cell["name"].lstrip("\\") + "." + pin.lstrip("\\")
            module.add_port(name, width, "input" if direction == "output" else "output")
            if direction == "output":
                module.connect(spec, name)
            else:
                module.connect(name, spec)
        module.items.remove(cell)



# release sources

def release_tree(source, work):
    git = shutil.which("git")
    if not git:
        raise Refused("git not found, so release 1.2 cannot be read")
    found = run([git, "-C", source, "rev-parse", "--verify", "--quiet", RELEASE + "^{commit}"])
    if found.returncode:
        found = run([git, "-C", ROOT, "rev-parse", "--verify", "--quiet", RELEASE + "^{commit}"])
        source = ROOT
    if found.returncode:
        raise Refused(f"commit {RELEASE} (release 1.2) is not in the repository")
    listing = run([git, "-C", source, "ls-tree", "-r", "--name-only", RELEASE, "rtl"])
    if listing.returncode or not listing.stdout.strip():
        raise Refused(f"no rtl/ in commit {RELEASE}")
    tree = os.path.join(work, "release")
    for path in listing.stdout.split():
        shown = subprocess.run([git, "-C", source, "show", f"{RELEASE}:{path}"], capture_output=True)
        if shown.returncode:
            raise Refused(f"git show {RELEASE}:{path} failed")
        target = os.path.join(tree, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "wb") as file:
            file.write(shown.stdout)
    return tree


def sources(tree):
    found = []
    for folder, _, names in os.walk(os.path.join(tree, "rtl")):
        found += [os.path.relpath(os.path.join(folder, name), tree) for name in names if name.endswith(".sv")]
    return sorted(found)


def changed(old, new):
    paths = sorted(set(sources(old)) | set(sources(new)))
    differ = []
    for path in paths:
        before = os.path.join(old, path)
        after = os.path.join(new, path)
        if not (os.path.exists(before) and os.path.exists(after)) or open(before, "rb").read() != open(after, "rb").read():
            differ.append(path)
    return differ


# parameters as the design sets them

def declared(tree, module):
    text = open(os.path.join(tree, module_file(tree, module))).read()
    return set(re.findall(r"(?<!local)parameter\s+(?:int\s+|integer\s+|logic\s*(?:\[[^\]]*\])?\s*)?(\w+)\s*=", text))


def module_file(tree, module):
    for path in sources(tree):
        if os.path.basename(path) == module + ".sv":
            return path
    raise Refused(f"no file {module}.sv under {tree}/rtl")


def value(text):
    found = re.fullmatch(r"(\d+)'([01]+)", text)
    if found:
        return str(int(found.group(2), 2))
    if re.fullmatch(r"-?\d+", text):
        return text
    raise Refused(f"parameter value {text} is not a number")


def elaborate_options(tree, top, parameters):
    files = " ".join(os.path.join(tree, path) for path in sources(tree))
    overrides = " ".join(f"-G {name}={parameters[name]}" for name in sorted(parameters))
    return f"read_verilog -sv -lib {' '.join(BOXES)}\nread_slang -j 1 {files} --top {top} --ignore-assertions {overrides}"


def children(tree, work, top, parameters, timeout):
    # every other module is a black box here, so the instances keep their parameters
    boxed = " ".join(f"--blackboxed-module {os.path.basename(path)[:-3]}" for path in sources(tree)
                     if os.path.basename(path)[:-3] not in (top, "clock_gate"))
    script = (f"{elaborate_options(tree, top, parameters)} {boxed}\n"
              f"write_rtlil {work}/children.il\n")
    log, result = yosys(work, "children", script, timeout)
    if result.returncode:
        raise Refused(f"elaboration of {top} failed\n{log[-1500:]}")
    text = open(os.path.join(work, "children.il")).read()
    found = {}
    for cell in re.finditer(r"^  cell \\(\w+) (\S+)\n((?:    parameter .*\n)*)", text, re.M):
        kind, name, block = cell.groups()
        if kind == "clock_gate" or kind.startswith("RM_IHP") or kind == GATE[1:]:
            continue
        values = dict(re.findall(r"parameter \\(\w+) (\S+)", block))
        keep = declared(tree, kind)
        found[name] = (kind, tuple(sorted((key, value(number)) for key, number in values.items() if key in keep)))
    return found


def hierarchy(tree, work, timeout):
    # module and parameter set -> its instances, from the design top down
    seen = {}
    queue = [(DESIGN_TOP, ())]
    while queue:
        module, parameters = queue.pop()
        if (module, parameters) in seen:
            continue
        folder = os.path.join(work, f"h{len(seen)}")
        os.makedirs(folder)
        found = children(tree, folder, module, dict(parameters), timeout)
        seen[(module, parameters)] = found
        queue += list(found.values())
    return seen


# netlist of one module alone

def netlist(tree, work, module, parameters, timeout):
    script = (f"{elaborate_options(tree, module, dict(parameters))} --keep-hierarchy\n"
              "proc\n"
              "setattr -mod -set keep_hierarchy 1 *\n"
              f"setattr -mod -unset keep_hierarchy {module} clock_gate$*\n"
              "flatten\n"
              "blackbox A:keep_hierarchy=1\n"
              "opt_clean\n"
              f"write_rtlil {work}/module.il\n")
    log, result = yosys(work, "module", script, timeout)
    if result.returncode:
        raise Refused(f"elaboration of {module} failed\n{log[-1500:]}")
    modules = parse(open(os.path.join(work, "module.il")).read())
    return modules["\\" + module], boxes(modules)


def ports(module):
    found = {}
    for item in module.items:
        match = re.match(r"\s*wire (?:width (\d+) )?(?:offset \S+ )?(?:upto )?(?:signed )?(input|output|inout) \d+ (\S+)$",
                         item.get("text", ""))
        if match:
            found[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return found


def wires(module):
    found = {}
    for item in module.items:
        match = re.match(r"\s*wire (?:width (\d+) )?(?:.* )?(\S+)$", item.get("text", ""))
        if match:
            found[match.group(2)] = int(match.group(1) or 1)
    return found


def names(spec):
    return set(re.findall(r"(?<!\S)(\\\S+|\$\S+)", spec))


def registers(module):
    found = {}
    widths = wires(module)
    for cell in module.cells():
        kind = cell["type"]
        if kind in FLOPS:
            for name in names(cell["ports"][r"\Q"]):
                found[name] = widths[name]
        elif re.search(r"ff|latch|mem|\$sr$", kind) and kind.startswith("$"):
            raise Refused(f"{cell['name']} is a {kind}, which the proof does not model")
    return found


def resets(module):
    # async reset inputs and their active level, for the search from reset
    drivers = {cell["ports"][r"\Y"]: cell for cell in module.cells() if cell["type"] in ("$not", "$logic_not")}
    inputs = ports(module)
    found = {}
    for cell in module.cells():
        if cell["type"] in ("$adff", "$adffe"):
            net, level = cell["ports"][r"\ARST"], cell["parameters"][r"\ARST_POLARITY"] == "1"
        elif cell["type"] in ("$aldff", "$aldffe"):
            net, level = cell["ports"][r"\ALOAD"], cell["parameters"][r"\ALOAD_POLARITY"] == "1"
        else:
            continue
        while net not in inputs and net in drivers:
            net, level = drivers[net]["ports"][r"\A"], not level
        if net in inputs:
            found[net] = level
    return found


def tie(module, constants):
    # scan and test controls are held low, since the gated and ungated copies differ only in scan mode
    for item in module.items:
        text = item.get("text", "")
        match = re.match(r"(\s*wire (?:width (\d+) )?)input \d+ (\\(\w+))$", text)
        if match and match.group(4) in constants:
            item["text"] = match.group(1) + match.group(3)
            width = int(match.group(2) or 1)
            module.connect(match.group(3), f"{width}'{constants[match.group(4)]:0{width}b}")


def demote(module, name):
    for item in module.items:
        match = re.match(r"(\s*wire (?:width \d+ )?)(?:input|output) \d+ (\S+)$", item.get("text", ""))
        if match and match.group(2) == name:
            item["text"] = match.group(1) + name


def renumber(module):
    number = 0
    for item in module.items:
        text = item.get("text", "")
        match = re.match(r"(\s*wire .*(?:input|output|inout) )\d+( \S+)$", text)
        if match:
            number += 1
            item["text"] = f"{match.group(1)}{number}{match.group(2)}"


def prepare(tree, work, module, parameters, timeout):
    os.makedirs(work)
    design, boxes = netlist(tree, work, module, parameters, timeout)
    interface = ports(design)
    ungate(design)
    cut(design, boxes)
    pins = {name: kind for name, kind in ports(design).items() if name not in interface}
    state = registers(design)
    reset = resets(design)
    tie(design, FUNCTIONAL)
    renumber(design)
    return design, interface, pins, state, reset


def first_difference(before, after, label, notes):
    for name in sorted(set(before) | set(after)):
        if name not in before and (name == r"\test_enable" or name.endswith(".test_enable")):
            notes.append(f"new {label} {name[1:]}, " + ("held low" if label == "port" else "not compared"))
            continue
        if name not in before:
            return f"{label} {name[1:]} only in release 1.3"
        if name not in after:
            return f"{label} {name[1:]} only in release 1.2"
        if before[name] != after[name]:
            return f"{label} {name[1:]} is {before[name]} in release 1.2 and {after[name]} in release 1.3"
    return None


def counterexample(work, pair, matched, reset, timeout):
    # a real divergence from reset, to name the first register or output that differs
    settings = " ".join(f"-set-at 1 {net} {int(level)}" for net, level in reset.items())
    log, result = yosys(work, "search", f"read_rtlil {pair}\n"
                                        "async2sync\n"
                                        f"equiv_make -make_assert -blacklist {work}/blacklist.txt gold gate equiv\n"
                                        "hierarchy -top equiv\n"
                                        f"sat -seq {SEARCH} -set-init-zero {settings} -prove-asserts -show-public "
                                        "equiv\n", timeout)
    if result.returncode and "FAIL!" not in log:
        raise Refused(f"the search from reset stopped (exit status {result.returncode})\n{log[-1500:]}")
    if "SUCCESS!" in log:
        return None
    values = {}
    for line in log.splitlines():
        match = re.match(r"\s+(\d+)\s+(\\\S+)\s+\S+\s+\S+\s+(\S+)$", line)
        if match:
            values[(int(match.group(1)), match.group(2))] = match.group(3)
    for step in range(1, SEARCH + 1):
        for name in sorted(matched):
            gold = values.get((step, f"{name}_gold"))
            gate = values.get((step, f"{name}_gate"))
            if gold is not None and gate is not None and gold != gate:
                return f"{name[1:]} differs in cycle {step} from reset (release 1.2 {gold}, release 1.3 {gate})"
    return "a difference within the search, on a signal the trace does not name"


def prove(old_tree, new_tree, work, module, parameters, timeout):
    old, old_ports, old_pins, old_state, reset = prepare(old_tree, os.path.join(work, "old"), module, parameters,
                                                          timeout)
    new, new_ports, new_pins, new_state, _ = prepare(new_tree, os.path.join(work, "new"), module, parameters, timeout)
    notes = []
    problem = first_difference(old_ports, new_ports, "port", notes)
    problem = problem or first_difference(old_pins, new_pins, "instance pin", notes)
    unmatched = first_difference(old_state, new_state, "register", [])
    if problem:
        return "FAILED", problem
    for name in set(new_pins) - set(old_pins):
        demote(new, name)
    if unmatched:
        count = len(set(old_state) ^ set(new_state))
        notes.append(f"{unmatched} ({count} unmatched)")

    old.name = r"\gold"
    new.name = r"\gate"
    pair = os.path.join(work, "pair.il")
    with open(pair, "w") as file:
        file.write(old.text() + new.text())
    matched = (set(old_state) & set(new_state)) | set(new_ports) | set(new_pins)
    matched -= {"\\" + name for name in FUNCTIONAL}
    internal = (set(wires(old)) | set(wires(new))) - matched
    with open(os.path.join(work, "blacklist.txt"), "w") as file:
        file.write("".join(name[1:] + "\n" for name in sorted(internal) if name.startswith("\\")))

    log, result = yosys(work, "proof", f"read_rtlil {pair}\n"
                                       "async2sync\n"
                                       f"equiv_make -blacklist {work}/blacklist.txt gold gate equiv\n"
                                       "hierarchy -top equiv\n"
                                       "equiv_simple -seq 2\n"
                                       f"equiv_induct -seq {INDUCTION}\n"
                                       "equiv_status\n", timeout)
    if result.returncode:
        raise Refused(f"the prover stopped (exit status {result.returncode})\n{log[-1500:]}")
    status = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are "
                       r"unproven", log)
    if not status:
        raise Refused(f"no verdict in the prover's log\n{log[-1500:]}")
    total, proven, unproven = (int(number) for number in status.groups())
    if total == 0:
        raise Refused("nothing was compared")
    if unproven == 0:
        if unmatched:
            return "FAILED", "; ".join(notes) + f"; the {total} matched bits are equal"
        return "PROVED", "; ".join([f"{len(matched)} signals, {total} bits, induction length {INDUCTION}"] + notes)
    open_signals = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", log)
    found = counterexample(work, pair, set(old_state) & set(new_state) | set(new_ports) | set(new_pins), reset,
                           timeout)
    if found:
        return "FAILED", "; ".join(notes + [found])
    first = open_signals[0][0] if open_signals else "?"
    return "FAILED", "; ".join(notes + [f"{unproven} of {total} bits not proved by induction, first {first[1:]}, "
                                        f"and no difference within {SEARCH} cycles from reset"])


def task(old_tree, new_tree, work, module, parameters, timeout):
    try:
        return prove(old_tree, new_tree, work, module, parameters, timeout)
    except Refused as error:
        return "ERROR", str(error)
    except subprocess.TimeoutExpired:
        return "ERROR", f"time-out after {timeout} s"
    except (OSError, KeyError, RuntimeError, IndexError, ValueError) as error:
        return "ERROR", f"{type(error).__name__}: {error}"


def label(module, parameters):
    if not parameters:
        return module
    return module + " (" + ", ".join(f"{name}={number}" for name, number in parameters) + ")"


def check(new_tree, old_tree, work, jobs, timeout, only):
    paths = changed(old_tree, new_tree)
    rows = []
    for path in paths:
        if path in SLOT_PROTOCOL:
            rows.append((os.path.basename(path)[:-3], (), None))
        elif path in FUNCTION_CHANGED and not only:
            rows.append((os.path.basename(path)[:-3], (), ("NOT PROVED", "function changed since release 1.2: "
                                                                          + FUNCTION_CHANGED[path])))
        elif not os.path.exists(os.path.join(old_tree, path)):
            rows.append((os.path.basename(path)[:-3], (), ("FAILED", "new module, no release 1.2 version")))
        elif not os.path.exists(os.path.join(new_tree, path)):
            rows.append((os.path.basename(path)[:-3], (), ("FAILED", "module removed in release 1.3")))
        else:
            rows.append((os.path.basename(path)[:-3], (), "prove"))
    if only:
        rows = [row for row in rows if row[0] in only]

    used = {}
    for (module, parameters), instances in hierarchy(new_tree, os.path.join(work, "hierarchy"), timeout).items():
        for kind, values in instances.values():
            used.setdefault(kind, set()).add(values)
    jobs_list = []
    for module, _, action in rows:
        if action == "prove":
            for parameters in sorted(used.get(module, {()})):
                jobs_list.append((module, parameters))

    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for number, (module, parameters) in enumerate(jobs_list):
            folder = os.path.join(work, f"m{number}_{module}")
            futures[pool.submit(task, old_tree, new_tree, folder, module, parameters, timeout)] = (module, parameters)
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    lines = []
    for module, _, action in rows:
        if action is None:
            lines.append((module, "NOT PROVED", "not proved here (outputs equal only under the slot protocol; "
                                                "covered by the bench)"))
        elif action == "prove":
            for parameters in sorted(used.get(module, {()})):
                verdict, detail = results[(module, parameters)]
                lines.append((label(module, parameters), verdict, detail))
        else:
            lines.append((module, action[0], action[1]))
    return lines


def self_test(work, jobs, timeout):
    # release 1.2 with one group behind a gate whose enable misses the scheduler's hop-with-empty-read case
    tree = os.path.join(work, "bad")
    shutil.copytree(os.path.join(work, "release"), tree)
    path = os.path.join(tree, "rtl", "top", "hop_scheduler.sv")
    text = open(path).read()
    target = "  // a load that would leave together with a hop event waits one cycle, so\n"
    if text.count(target) != 1 or text.count("always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) "
                                               "begin\n      hop_event <= 1'b0;") != 1:
        raise Refused("the self-test's anchor in hop_scheduler.sv is not found exactly once")
    gate = ("  logic event_clk;\n\n"
            "  clock_gate u_event_gate (\n"
            "    .clk         (clk),\n"
            "    .enable      (hop_sync_event || load_waiting),\n"
            "    .test_enable (test_enable),\n"
            "    .gated_clk   (event_clk)\n"
            "  );\n\n")
    text = text.replace(target, gate + target)
    text = text.replace("always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      hop_event <= 1'b0;",
                        "always_ff @(posedge event_clk or negedge rst_n) begin\n    if (!rst_n) begin\n"
                        "      hop_event <= 1'b0;")
    with open(path, "w") as file:
        file.write(text)
    lines = check(tree, os.path.join(work, "release"), os.path.join(work, "bad_work"), jobs, timeout,
                  {"hop_scheduler"})
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT, help="source tree whose rtl/ is release 1.3 (default: this checkout)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=SECONDS, help="seconds per yosys run")
    parser.add_argument("--self-test", action="store_true", help="prove a copy with a bad enable, which must fail")
    parser.add_argument("--keep", help="folder to keep the work in")
    parser.add_argument("modules", nargs="*")
    options = parser.parse_args()

    for tool in ("yosys", "git"):
        if not shutil.which(tool):
            print(f"gating proof: ERROR {tool} not found")
            return 2
    start = time.time()
    work = options.keep or tempfile.mkdtemp(prefix="gating_", dir="/tmp")
    os.makedirs(work, exist_ok=True)
    try:
        old_tree = release_tree(os.path.abspath(options.root), work)
        if options.self_test:
            lines = self_test(work, options.jobs, options.timeout)
        else:
            lines = check(os.path.abspath(options.root), old_tree, work, options.jobs, options.timeout,
                          set(options.modules))
    except Refused as error:
        print(f"gating proof: ERROR {error}")
        return 2
    except subprocess.TimeoutExpired:
        print("gating proof: ERROR time-out")
        return 2
    finally:
        if not options.keep:
            shutil.rmtree(work, ignore_errors=True)

    width = max([len(name) for name, _, _ in lines] + [10])
    for name, verdict, detail in lines:
        print(f"{name:<{width}}  {verdict:<10}  {detail}")
    proved = sum(verdict == "PROVED" for _, verdict, _ in lines)
    bad = [verdict for _, verdict, _ in lines if verdict in ("FAILED", "ERROR")]
    elapsed = time.time() - start
    if options.self_test:
        failed = [detail for name, verdict, detail in lines if verdict == "FAILED" and "hop_event" in detail]
        if len(lines) == 1 and failed:
            print(f"gating proof self-test: PASS (the bad enable fails on hop_event), {elapsed:.0f} s")
            return 0
        print(f"gating proof self-test: FAIL (the bad enable was not caught), {elapsed:.0f} s")
        return 1
    if not lines:
        print(f"gating proof: PASS (no module under rtl/ differs from release 1.2; {elapsed:.0f} s)")
        return 0
    verdict = "FAIL" if bad else "PASS"
    print(f"gating proof: {verdict} ({proved} proved, {len(bad)} failed or in error, "
          f"{len(lines) - proved - len(bad)} not proved here; {elapsed:.0f} s)")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
