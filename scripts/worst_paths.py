#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
MODES = ("func", "shift")


class PathError(Exception):
    pass


class Stage:
    def __init__(self, pin, cell, delay):
        self.pin = pin
        self.cell = cell
        self.delay = delay

    @property
    def instance(self):
        return self.pin.rsplit("/", 1)[0] if "/" in self.pin else self.pin


class Path:
    def __init__(self, source):
        self.source = source
        self.start = None
        self.end = None
        self.group = None
        self.stages = []
        self.notes = []
        self.slack = None
        self.arrival_seen = False
        self.modes = []

    def data_stages(self):
        # the launch clock tree ends at the startpoint's clock pin
        for index, stage in enumerate(self.stages[:self.arrival]):
            if stage.pin == self.start:
                return self.stages[index:self.arrival]
            if stage.instance == self.start:
                return self.stages[index + 1:self.arrival]
        raise PathError(f"{self.source}: startpoint {self.start} is not on the path")

    def end_pin(self):
        return self.stages[self.arrival - 1].pin


NUMBER = r"-?\d+\.\d+"
STAGE_FULL = re.compile(rf"^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \(([\w$]+)\)$")
STAGE_PIN = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \(([\w$]+)\)$")
NOTE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})(?: [v^])?\s+(.+?)\s*$")
TIME = re.compile(rf"^\s+({NUMBER})\s+data (arrival|required) time$")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
BORROW = re.compile(rf"^(Time Borrowing Information|[\w ]+ nominal pulse width\s+{NUMBER}|library setup time\s+{NUMBER}"
                    rf"|clock latency difference\s+{NUMBER}|max time borrow\s+{NUMBER}|actual time borrow\s+{NUMBER})$")
IGNORED = re.compile(r"^(\s*|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|\[WARNING [A-Z]+-\d+\] .*)$")


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PathError(f"cannot read {path}: {error.strerror}")
    paths = []
    current = None
    waiting = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            if current is not None and current.slack is None:
                raise PathError(f"{where}: path without a slack before it")
            current = Path(where)
            current.start = line.split()[1]
            waiting = True
            paths.append(current)
            continue
        if current is None:
            if IGNORED.match(line):
                continue
            raise PathError(f"{where}: cannot read {line.strip()!r}")
        if line.startswith("Endpoint: "):
            current.end = line.split()[1]
            waiting = True
        elif re.match(r"^\s+\(.*\)$", line) and waiting:
            waiting = False
        elif line.startswith("Path Group: "):
            current.group = line.partition(": ")[2]
        elif line.startswith("Path Type: "):
            waiting = False
        elif STAGE_FULL.match(line):
            found = STAGE_FULL.match(line)
            current.stages.append(Stage(found.group(7), found.group(8), float(found.group(4))))
        elif STAGE_PIN.match(line):
            found = STAGE_PIN.match(line)
            current.stages.append(Stage(found.group(5), found.group(6), float(found.group(2))))
        elif TIME.match(line):
            if TIME.match(line).group(2) == "arrival" and not current.arrival_seen:
                current.arrival_seen = True
                current.arrival = len(current.stages)
        elif SLACK.match(line):
            current.slack = float(SLACK.match(line).group(1))
        elif BORROW.match(line.strip()) or IGNORED.match(line):
            continue
        elif NOTE.match(line):
            current.notes.append(NOTE.match(line).group(3))
        else:
            raise PathError(f"{where}: cannot read {line.strip()!r}")
    for item in paths:
        if item.slack is None or item.end is None or not item.arrival_seen or item.group is None:
            raise PathError(f"{item.source}: path is incomplete")
    return paths


class Endpoint:
    def __init__(self, mode, side, role, is_port, slack, end, start):
        self.modes = [mode]
        self.side = side
        self.role = role
        self.is_port = is_port
        self.slack = slack
        self.end = end
        self.start = start
        self.path = None
        self.read_from = "pins"

    @property
    def start_instance(self):
        return self.start.rsplit("/", 1)[0]

    @property
    def start_is_port(self):
        return "/" not in self.start


def read_endpoints(path, side, mode):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PathError(f"cannot read {path}: {error.strerror}")
    endpoints = []
    worst = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            worst = float(fields[2])
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7 or fields[3] not in ("0", "1"):
            raise PathError(f"{path}:{number}: cannot read the endpoint row {line!r}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise PathError(f"{path}:{number}: slack {fields[4]!r} is not a number")
        endpoints.append(Endpoint(mode, side, fields[2], fields[3] == "1", slack, fields[5], fields[6]))
    if not endpoints or worst is None:
        raise PathError(f"{path}: no {side} endpoint or worst slack")
    if abs(min(item.slack for item in endpoints) - worst) > 0.0005:
        raise PathError(f"{path}: the endpoints' least slack is not the worst slack {worst}")
    return endpoints


def replaced_instances(folder):
    # cells that the ECO swapped, from the frozen and final netlists that sign-off keeps
    start = os.path.join(folder, "frozen", "start.v")
    final = os.path.join(folder, "frozen", "final.v")
    if not os.path.exists(start) and not os.path.exists(final):
        return set()

    def cells(path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise PathError(f"cannot read {path}: {error.strerror}")
        found = dict((name.lstrip("\\"), cell) for cell, name in
                     re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE))
        if not found:
            raise PathError(f"{path}: no cell instance")
        return found
    before = cells(start)
    after = cells(final)
    return {name for name, cell in after.items() if name in before and before[name] != cell}


# cause rules, first match wins; each looks at the endpoint row and, where the report has it,
# the cells along the data path
AND_OR = re.compile(r"^sg13g2_(a21o|a21oi|a221oi|a22oi|o21ai|xor2|xnor2)_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
MACRO_PIN = re.compile(r"/[AB]_\w+(\[\d+\])?$")
SYNCHRONIZER = re.compile(r"(^|\.)(u_\w*sync\w*|u_\w*reset)\.(stage\d|stages\[\d+\])")
CARRY_CELLS = 6
REPEATER_SHARE = 0.5


def data_cells(case):
    if case.path is None:
        return None
    return [stage for stage in case.path.data_stages() if stage.cell not in ("in", "out")]


def is_scan_port(name):
    return re.match(r"^scan_(in|out|en|mode)\b", name) is not None


def carry(case, replaced=None):
    cells = data_cells(case)
    if cells is None:
        return False
    chain = [stage for stage in cells if AND_OR.match(stage.cell)]
    if len(chain) < CARRY_CELLS:
        return False
    return replaced is None or any(stage.instance in replaced for stage in cells)


def repeaters(case):
    cells = data_cells(case)
    if not cells:
        return False
    total = sum(stage.delay for stage in cells)
    buffered = sum(stage.delay for stage in cells if BUFFER.match(stage.cell))
    return total > 0 and buffered / total >= REPEATER_SHARE


def notes(case):
    return case.path.notes if case.path else []


def cells_include(case, pattern):
    return any(pattern.match(stage.cell) for stage in data_cells(case) or [])


SETUP_RULES = [
    ("reset recovery", lambda case, replaced: case.role == "recovery"),
    ("max-delay exception", lambda case, replaced: "max_delay" in notes(case)),
    ("scan shift port", lambda case, replaced: is_scan_port(case.start) or is_scan_port(case.end)),
    ("input port through hold delay cells",
     lambda case, replaced: case.start_is_port and cells_include(case, DELAY_CELL)),
    ("input port budget", lambda case, replaced: case.start_is_port),
    ("output port budget", lambda case, replaced: case.role == "output setup"),
    ("SRAM read", lambda case, replaced: MACRO_PIN.search(case.start) is not None),
    ("SRAM input setup", lambda case, replaced: MACRO_PIN.search(case.end) is not None),
    ("clock gate enable", lambda case, replaced: case.end.endswith("/GATE") or "gating" in case.role),
    ("carry chain through replaced cells", lambda case, replaced: bool(replaced) and carry(case, replaced)),
    ("long wire, repeaters", lambda case, replaced: repeaters(case)),
    ("carry chain", lambda case, replaced: carry(case)),
    ("logic depth", lambda case, replaced: case.path is not None),
    ("register path, cells not reported", lambda case, replaced: True),
]

HOLD_RULES = [
    ("reset removal", lambda case, replaced: case.role == "removal"),
    ("hold from input port", lambda case, replaced: case.start_is_port),
    ("hold at output port", lambda case, replaced: case.role == "output hold"),
    ("hold at SRAM inputs", lambda case, replaced: MACRO_PIN.search(case.end) is not None),
    ("hold between synchronizer stages",
     lambda case, replaced: SYNCHRONIZER.search(case.start_instance) and SYNCHRONIZER.search(case.end)),
    ("hold at scan data input", lambda case, replaced: case.end.endswith("/SCD")),
    ("short register path", lambda case, replaced: True),
]

# what would gain margin next, by cause (a pattern) and units (start -> end); the first match wins
LOGIC = r"carry chain.*|logic depth|long wire, repeaters|register path, cells not reported"
ADVICE = [
    ("reset recovery", r".",
     "Drive the synchronized reset as a balanced tree. It now runs through a chain of rebuffers."),
    ("reset removal", r".", "Nothing needed. Removal follows the clock tree's own skew."),
    ("max-delay exception", r"^port rst_core_n",
     "Run the partitions' reset from one buffered spine. The budget goes to buffers."),
    ("max-delay exception", r".", "Place the synchronizer's first stage beside its source."),
    ("scan shift port", r".", "Nothing needed at the shift clock."),
    ("input port through hold delay cells", r"^port llr_ready",
     "Register llr_ready at the port. That also takes the hold delay cells off the 42-bit load enable."),
    ("input port through hold delay cells", r".", "Register the port first, and fix its hold on that register alone."),
    ("input port budget", r".", "Take the port into a register with no logic before it."),
    ("output port budget", r".", "Drive the port from a register placed at its pin."),
    ("SRAM read", r".", "Register the read data before any logic."),
    ("SRAM input setup", r".", "Register address and data beside the macro."),
    ("clock gate enable", r".", "Register the enable a cycle earlier."),
    (LOGIC, r"^u_dfe -> u_dfe$",
     "Register the update operand before the LMS feedback step. The tap update is off the recurrence."),
    (LOGIC, r"^u_ffe -> u_context$",
     "Register the LMS feedforward step before the live bank takes the tap. It is off the recurrence."),
    (LOGIC, r"^u_ffe -> u_ffe$", "Register the 12 x 8 tap products in two halves."),
    (LOGIC, r"^u_nco -> u_lms$", "Feed the error back-rotation from a registered copy of the phasor."),
    (LOGIC, r"^u_demapper -> u_demapper$", "Register the pairwise minimum before the difference."),
    (LOGIC, r"^u_sequencer -> u_demapper$",
     "Give the demapper its own copy of the phase register to cut the select's fan-out."),
    (LOGIC, r"^u_ffe -> u_derotator$|^u_derotator -> u_slicer$",
     "On the symbol recurrence: move logic between its five stages, never add one."),
    ("carry chain through replaced cells", r".",
     "Size the replaced and-or cells up where they carry the chain."),
    ("carry chain", r".", "Split the sum over two of the five symbol cycles where it is off the recurrence."),
    ("long wire, repeaters", r".", "Place the two units closer, or register the signal halfway."),
    ("logic depth", r".", "Register the path halfway where it is off the recurrence."),
    ("register path, cells not reported", r".", "Report this endpoint's path in full before acting."),
    ("hold from input port", r".", "Nothing needed beyond the hold repair. The input's minimum delay sets it."),
    ("hold at output port", r".", "Nothing needed beyond the hold repair."),
    ("hold at SRAM inputs", r".",
     "Raise the hold margin at the macro's pins alone, or clock the input registers from the macro's leaf."),
    ("hold between synchronizer stages", r".", "Nothing needed. A delay cell between stages would cost resolution time."),
    ("hold at scan data input", r".", "Raise the hold margin at scan data pins. It costs delay cells in the chains only."),
    ("short register path", r".", "Nothing needed beyond the hold repair."),
]


def unit(name, is_port=False):
    if is_port or "/" not in name and not re.search(r"[.$]", name) and not name.startswith("u_"):
        return "port " + re.sub(r"\[\d+\]$", "", name)
    instance = name.rsplit("/", 1)[0] if "/" in name else name
    parts = instance.split(".")
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            kept = [re.sub(r"\[\d+\]", "[*]", item) for item in parts[:index + 1]]
            kept[-1] = re.sub(r"(?<=[a-z_])\d+$", "*", kept[-1])
            return ".".join(kept)
    return "(top level)"


def classify(case, replaced):
    rules = SETUP_RULES if case.side == "max" else HOLD_RULES
    for name, test in rules:
        if test(case, replaced):
            return name
    raise PathError(f"no rule for {case.end}")


def advice(cause, units):
    for name, pattern, text in ADVICE:
        if re.fullmatch(name, cause) and re.search(pattern, units):
            return text
    raise PathError(f"no advice for {cause}")


def word(pin):
    return re.sub(r"\[\d+\]", "[*]", pin)


def worst_cases(folder, side, corner, report, count):
    reported = []
    endpoints = {}
    for mode in MODES:
        base = os.path.join(folder, "timing", mode, corner)
        paths = read_report(os.path.join(base, report))
        if not paths:
            raise PathError(f"{os.path.join(base, report)}: no path")
        rows = read_endpoints(os.path.join(base, "sta.tsv"), side, mode)
        least = {}
        for row in rows:
            least[row.end] = min(least.get(row.end, row.slack), row.slack)
            key = (row.end, row.start)
            kept = endpoints.setdefault(key, row)
            if kept is row:
                continue
            if row.slack < kept.slack - 0.0005:
                kept.slack, kept.role, kept.modes = row.slack, row.role, [mode]
            elif row.slack <= kept.slack + 0.0005:
                kept.modes.append(mode)
        for path in paths:
            path.modes = [mode]
            end = path.end_pin()
            if end in least and least[end] > path.slack + 0.0005:
                raise PathError(f"{path.source}: slack {path.slack} is below the endpoint list's {least[end]}")
        reported += paths

    ranked = sorted(endpoints.values(), key=lambda row: row.slack)
    if len(ranked) < count:
        raise PathError(f"{folder}: {len(ranked)} {report[:-4]} endpoints, fewer than the {count} asked")
    chosen = ranked[:count]
    # an endpoint beyond the five a report keeps for each path group borrows the cells of a
    # reported path to the same register word, from the same start or a start of the same word
    for case in chosen:
        start = case.start if case.start_is_port else case.start_instance
        tests = [("path", lambda path: path.modes[0] in case.modes and path.end_pin() == case.end
                  and path.start == start),
                 ("like path", lambda path: word(path.end_pin()) == word(case.end) and path.start == start),
                 ("like path", lambda path: word(path.end_pin()) == word(case.end) and word(path.start) == word(start))]
        for kind, test in tests:
            found = [path for path in reported if test(path)]
            if found:
                case.path, case.read_from = min(found, key=lambda path: path.slack), kind
                break
    return chosen


def configuration_table(folder, count):
    name = os.path.basename(os.path.normpath(folder))
    if not os.path.isdir(folder):
        raise PathError(f"{folder}: no such run folder")
    replaced = replaced_instances(folder)
    classes = collections.OrderedDict()
    for side, check, corner, report in (("max", "setup", SETUP_CORNER, "setup.rpt"),
                                        ("min", "hold", HOLD_CORNER, "hold.rpt")):
        for case in worst_cases(folder, side, corner, report, count):
            cause = classify(case, replaced)
            units = f"{unit(case.start, case.start_is_port)} -> {unit(case.end, case.is_port)}"
            entry = classes.setdefault((check, cause, units), {"count": 0, "worst": case.slack, "modes": set(),
                                                              "read": collections.Counter()})
            entry["count"] += 1
            entry["worst"] = min(entry["worst"], case.slack)
            entry["modes"].update(case.modes)
            entry["read"][case.read_from] += 1
    rows = []
    for (check, cause, units), entry in classes.items():
        read = ", ".join(f"{number} {kind}" for kind, number in sorted(entry["read"].items()))
        rows.append([check, cause, units, str(entry["count"]), f"{entry['worst']:.3f}",
                     ", ".join(sorted(entry["modes"])), read, advice(cause, units)])
    rows.sort(key=lambda row: (row[0] != "setup", float(row[4])))
    return name, rows, len(replaced)


HEADER = ["Check", "Cause", "Units (start -> end)", "Paths", "Worst slack (ns)", "Modes", "Read from",
          "What would gain margin next"]


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of sign-off runs, by unit and cause.")
    parser.add_argument("folders", nargs="+", help="sign-off run folder, such as build/signoff/carrier_demod")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints taken for setup and for hold")
    parser.add_argument("--out", help="RST file to write (default: standard output)")
    options = parser.parse_args()

    lines = [f".. generated by scripts/worst_paths.py from the sign-off timing reports "
             f"({SETUP_CORNER} setup, {HOLD_CORNER} hold, modes {' and '.join(MODES)})", "",
             "Each report keeps the five worst paths of every path group, so the endpoints are ranked from the "
             "run's endpoint list (sta.tsv) of the same mode and corner. A class is decided from the endpoint's "
             "own reported path (path), from a reported path to the same register word (like path), or from "
             "the endpoint's pins and check alone (pins).", ""]
    try:
        for folder in options.folders:
            name, rows, replaced = configuration_table(folder, options.count)
            lines += [f".. list-table:: {name}: the {options.count} worst setup and hold endpoints by class",
                      "   :header-rows: 1", ""]
            for cells in [HEADER] + rows:
                lines.append(f"   * - {cells[0]}")
                lines += [f"     - {cell}" for cell in cells[1:]]
            lines.append("")
            if replaced:
                lines += [f"The ECO changed the cell of {replaced:,} instances of this run.", ""]
    except PathError as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines).rstrip() + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
