#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tempfile

import kit

DONT_USE_LINE = re.compile(r"^(\s*dont_use\s*:\s*)(\w+)(\s*;\s*)$")

parser = argparse.ArgumentParser(
    description="Build the late kit update (banned cells and Metal1 to Metal5 capacitance) from the installed kit.")
parser.add_argument("--out", required=True, help="output folder, replaced as a whole")
kit.add_kit_options(parser)
options = parser.parse_args()


def ban_cells(text, source, banned):
    library = kit.parse_liberty(text, source)
    cells = kit.cells_of(library, source)
    lines = text.splitlines(keepends=True)
    inserts = {}
    for name in banned:
        cell = cells.get(name)
        if cell is None:
            raise kit.KitError(f"{source}: banned cell {name} not found")
        found = cell.attributes.get("dont_use")
        if found:
            # an existing attribute is set in place rather than repeated
            for value, line in found:
                match = DONT_USE_LINE.match(lines[line - 1].rstrip("\r\n"))
                if match is None:
                    raise kit.KitError(f"{source}:{line}: dont_use of {name} is not on a line of its own")
                ending = lines[line - 1][len(lines[line - 1].rstrip("\r\n")):]
                lines[line - 1] = match.group(1) + "true" + match.group(3) + ending
            continue
        opening = lines[cell.line - 1]
        if not opening.rstrip().endswith("{") or cell.line >= len(lines):
            raise kit.KitError(f"{source}:{cell.line}: cell {name} does not open its group at the end of the line")
        indent = re.match(r"[ \t]*", lines[cell.line]).group()
        ending = opening[len(opening.rstrip("\r\n")):]
        inserts[cell.line] = f"{indent}dont_use : true;{ending}"
    result = []
    for number, line in enumerate(lines, start=1):
        result.append(line)
        if number in inserts:
            result.append(inserts[number])
    return "".join(result)


def scale_lef(text, source):
    lines = text.splitlines(keepends=True)
    changes = []
    for index, layer, keyword, prefix, value, suffix in kit.lef_capacitance_lines(lines, source):
        new = kit.scaled_text(value, f"{source}:{index + 1}")
        ending = lines[index][len(lines[index].rstrip("\r\n")):]
        lines[index] = prefix + new + suffix + ending
        changes.append((f"{layer} {keyword}", value, new))
    return "".join(lines), changes


def scale_set_rc(text, source):
    lines = text.splitlines(keepends=True)
    changes = []
    for index, label, start, end in kit.set_rc_capacitance_lines(lines, source):
        value = lines[index][start:end]
        new = kit.scaled_text(value, f"{source}:{index + 1}")
        lines[index] = lines[index][:start] + new + lines[index][end:]
        changes.append((f"{label} -capacitance", value, new))
    return "".join(lines), changes


def scale_rules(text, source):
    lines = text.splitlines(keepends=True)
    counts = {}
    for index, metal, table in kit.parse_rules(lines, source):
        if not kit.is_capacitance_table(metal, table):
            continue
        parts, ending = kit.row_fields(lines[index])
        changed = 0
        for position in (3, 5):
            new = kit.scaled_text(parts[position], f"{source}:{index + 1}")
            changed += new != parts[position]
            parts[position] = new
        lines[index] = "".join(parts) + ending
        rows, values = counts.get(metal, (0, 0))
        counts[metal] = (rows + 1, values + changed)
    return "".join(lines), counts


def build(platform, pdk):
    outputs = {}
    report = []

    sources = {}
    for corner in kit.CORNERS:
        sources[corner] = kit.liberty_source(platform, pdk, corner)
        print(f"liberty {corner}: {sources[corner][0]} {sources[corner][1]}")

    # banned cells, chosen on the selection corner
    origin, path = sources[kit.SELECTION_CORNER]
    banned, delays = kit.banned_cells(kit.parse_liberty(kit.read_text(path), path), path)
    delay_table = {kit.SELECTION_CORNER: delays}
    texts = {}
    for corner, (origin, path) in sources.items():
        texts[corner] = kit.read_text(path)
        if corner != kit.SELECTION_CORNER:
            library = kit.parse_liberty(texts[corner], path)
            cells = kit.cells_of(library, path)
            delay_table[corner] = {name: kit.middle_cell_rise(cells[name], path)
                                   for name in kit.DELAY_CELLS if name in cells}
        outputs[kit.liberty_name(corner)] = ban_cells(texts[corner], path, banned)

    # one name a line, for the layout flow
    outputs["banned.txt"] = "".join(f"{name}\n" for name in banned)

    report.append("Banned cells")
    for name in banned:
        note = ""
        if name in delays:
            note = f"  cell_rise {delays[name][0]} ns at the {kit.SELECTION_CORNER} corner"
        report.append(f"  {name}{note}")
    report.append("")
    report.append("Delay cells, cell_rise at the middle of both indices (ns, input slew ns, load pF)")
    for corner in kit.CORNERS:
        entries = delay_table[corner]
        for name in kit.DELAY_CELLS:
            if name in entries:
                delay, slew, load = entries[name]
                report.append(f"  {corner:5} {name:22} {delay:>10}  {slew:>8}  {load:>8}")
    report.append("")
    report.append("Liberty sources")
    for corner, (origin, path) in sources.items():
        report.append(f"  {corner:5} {origin:8} {path}")
    report.append("")

    # wire capacitance
    lef_path = kit.tech_lef_source(platform)
    outputs[kit.TECH_LEF_NAME], lef_changes = scale_lef(kit.read_text(lef_path), lef_path)
    set_rc_path = kit.set_rc_source(platform)
    outputs[kit.SET_RC_NAME], set_rc_changes = scale_set_rc(kit.read_text(set_rc_path), set_rc_path)
    rules_path = kit.rules_source(pdk)
    outputs[kit.RULES_NAME], rules_counts = scale_rules(kit.read_text(rules_path), rules_path)

    report.append(f"Scaled capacitance (x{kit.SCALE})")
    for name, changes in ((kit.TECH_LEF_NAME, lef_changes), (kit.SET_RC_NAME, set_rc_changes)):
        for label, before, after in changes:
            report.append(f"  {name:18} {label:32} {before:>12} -> {after}")
    report.append("")
    report.append(f"Extraction rules rows scaled in {kit.RULES_NAME} (coupling and fringe columns)")
    for metal in kit.SCALED_RULES_METALS:
        rows, values = rules_counts.get(metal, (0, 0))
        if rows == 0:
            raise kit.KitError(f"{rules_path}: no capacitance tables for Metal {metal}")
        report.append(f"  Metal {metal}  {rows:4} rows  {values:4} nonzero values")
    total = sum(rows for rows, values in rules_counts.values())
    report.append(f"  total    {total:4} rows")
    report.append(f"Sources: {lef_path}, {set_rc_path}, {rules_path}")

    outputs[kit.SUMMARY_NAME] = "\n".join(report) + "\n"
    return outputs


def write_folder(folder, outputs):
    # the whole kit is written beside the old one and then swapped in, so a failed run leaves the
    # previous kit or none and never a mixture
    folder = os.path.abspath(folder)
    parent = os.path.dirname(folder)
    os.makedirs(parent, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=os.path.basename(folder) + ".new.", dir=parent)
    try:
        for name, text in outputs.items():
            with open(os.path.join(staging, name), "w", newline="") as handle:
                handle.write(text)
        old = None
        if os.path.lexists(folder):
            old = tempfile.mkdtemp(prefix=os.path.basename(folder) + ".old.", dir=parent)
            os.rmdir(old)
            os.rename(folder, old)
        os.chmod(staging, 0o755)
        os.rename(staging, folder)
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise
    if old is not None:
        shutil.rmtree(old)


try:
    kit.check_kit_options(options)
    outputs = build(options.platform, options.pdk)
    write_folder(options.out, outputs)
except kit.KitError as error:
    print(f"kit update failed: {error}", file=sys.stderr)
    sys.exit(1)
except OSError as error:
    print(f"kit update failed: {error}", file=sys.stderr)
    sys.exit(1)

print(outputs[kit.SUMMARY_NAME], end="")
print(f"kit written to {options.out}")
