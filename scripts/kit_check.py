#!/usr/bin/env python3
import argparse
import os
import re
import sys

import kit

DONT_USE_TRUE = re.compile(r"^\s*dont_use\s*:\s*true\s*;\s*$", re.IGNORECASE)
DONT_USE_ANY = re.compile(r"^\s*dont_use\s*:\s*\w+\s*;\s*$")

parser = argparse.ArgumentParser(description="Check a generated kit update against the installed kit.")
parser.add_argument("kit", help="folder written by the kit update")
kit.add_kit_options(parser)
options = parser.parse_args()

problems = []


def problem(message):
    problems.append(message)


def check_liberty(corner, banned):
    name = kit.liberty_name(corner)
    origin, original_path = kit.liberty_source(options.platform, options.pdk, corner)
    path = os.path.join(options.kit, name)
    original_text = kit.read_text(original_path)
    text = kit.read_text(path)
    original = kit.parse_liberty(original_text, original_path)
    updated = kit.parse_liberty(text, path)

    if kit.library_units(updated) != kit.library_units(original):
        problem(f"{name}: units differ from {original_path}")
    if updated.name() != original.name():
        problem(f"{name}: library {updated.name()}, original {original.name()}")
    original_cells = kit.cells_of(original, original_path)
    cells = kit.cells_of(updated, path)
    if list(cells) != list(original_cells):
        problem(f"{name}: cell list differs from {original_path}")

    for cell_name, cell in cells.items():
        expected = cell_name in banned or (cell_name in original_cells and kit.is_dont_use(original_cells[cell_name]))
        if kit.is_dont_use(cell) != expected:
            state = "dont_use" if kit.is_dont_use(cell) else "not dont_use"
            problem(f"{name}: cell {cell_name} is {state}")
    for cell_name in banned:
        if cell_name not in cells:
            problem(f"{name}: banned cell {cell_name} is missing")

    # every other line equal, in order
    banned_lines = set()
    for cell_name in banned:
        if cell_name in cells:
            banned_lines.update(range(cells[cell_name].line, cells[cell_name].end_line + 1))
    lines = text.splitlines(keepends=True)
    original_lines = original_text.splitlines(keepends=True)
    position = 0
    for number, line in enumerate(lines, start=1):
        if position < len(original_lines) and line == original_lines[position]:
            position += 1
            continue
        if number in banned_lines and DONT_USE_TRUE.match(line):
            if position < len(original_lines) and DONT_USE_ANY.match(original_lines[position]):
                position += 1
            continue
        problem(f"{name}:{number}: differs from {original_path}:{position + 1}")
        return
    if position != len(original_lines):
        problem(f"{name}: ends early, {len(original_lines) - position} lines of {original_path} missing")


def check_scaled_value(label, before, after):
    if kit.decimal_of(before) == 0:
        if after != before:
            problem(f"{label}: zero became {after}")
    elif not kit.is_scaled(before, after):
        problem(f"{label}: {after} is not {kit.SCALE} x {before}")


def compare_lines(name, original_path, lines, original_lines):
    if len(lines) != len(original_lines):
        problem(f"{name}: {len(lines)} lines, original {original_path} has {len(original_lines)}")
        return False
    return True


def check_tech_lef():
    name = kit.TECH_LEF_NAME
    original_path = kit.tech_lef_source(options.platform)
    path = os.path.join(options.kit, name)
    original_lines = kit.read_text(original_path).splitlines(keepends=True)
    lines = kit.read_text(path).splitlines(keepends=True)
    if not compare_lines(name, original_path, lines, original_lines):
        return
    scaled = {}
    for index, layer, keyword, prefix, value, suffix in kit.lef_capacitance_lines(original_lines, original_path):
        scaled[index] = (f"{layer} {keyword}", prefix, value, suffix)
    for index, (line, original_line) in enumerate(zip(lines, original_lines)):
        if index not in scaled:
            if line != original_line:
                problem(f"{name}:{index + 1}: differs from the original")
            continue
        label, prefix, value, suffix = scaled[index]
        match = kit.LEF_CAPACITANCE.match(line.rstrip("\r\n"))
        if match is None or match.group(1) != prefix or match.group(4) != suffix:
            problem(f"{name}:{index + 1}: {label} line changed beyond its value")
            continue
        check_scaled_value(f"{name} {label}", value, match.group(3))


def check_set_rc():
    name = kit.SET_RC_NAME
    original_path = kit.set_rc_source(options.platform)
    path = os.path.join(options.kit, name)
    original_lines = kit.read_text(original_path).splitlines(keepends=True)
    lines = kit.read_text(path).splitlines(keepends=True)
    if not compare_lines(name, original_path, lines, original_lines):
        return
    scaled = {index: (label, start, end)
              for index, label, start, end in kit.set_rc_capacitance_lines(original_lines, original_path)}
    for index, (line, original_line) in enumerate(zip(lines, original_lines)):
        if index not in scaled:
            if line != original_line:
                problem(f"{name}:{index + 1}: differs from the original")
            continue
        label, start, end = scaled[index]
        tail = len(original_line) - end
        value = line[start:len(line) - tail]
        if line[:start] != original_line[:start] or line[len(line) - tail:] != original_line[end:]:
            problem(f"{name}:{index + 1}: {label} line changed beyond its capacitance")
            continue
        check_scaled_value(f"{name} {label} -capacitance", original_line[start:end], value)


def check_rules():
    name = kit.RULES_NAME
    original_path = kit.rules_source(options.pdk)
    path = os.path.join(options.kit, name)
    original_lines = kit.read_text(original_path).splitlines(keepends=True)
    lines = kit.read_text(path).splitlines(keepends=True)
    if not compare_lines(name, original_path, lines, original_lines):
        return
    scaled = {index: metal for index, metal, table in kit.parse_rules(original_lines, original_path)
              if kit.is_capacitance_table(metal, table)}
    metals = set()
    for index, (line, original_line) in enumerate(zip(lines, original_lines)):
        if index not in scaled:
            if line != original_line:
                problem(f"{name}:{index + 1}: differs from the original")
            continue
        parts, ending = kit.row_fields(line)
        original_parts, original_ending = kit.row_fields(original_line)
        if len(parts) != len(original_parts) or ending != original_ending:
            problem(f"{name}:{index + 1}: row changed beyond its capacitances")
            continue
        for position, (part, original_part) in enumerate(zip(parts, original_parts)):
            if position in (3, 5):
                check_scaled_value(f"{name}:{index + 1}", original_part, part)
                if part != original_part:
                    metals.add(scaled[index])
            elif part != original_part:
                problem(f"{name}:{index + 1}: distance, resistance or spacing changed")
    for metal in kit.SCALED_RULES_METALS:
        if metal not in metals:
            problem(f"{name}: no capacitance of Metal {metal} was scaled")


def check_folder(banned):
    expected = {kit.liberty_name(corner) for corner in kit.CORNERS}
    expected |= {kit.TECH_LEF_NAME, kit.SET_RC_NAME, kit.RULES_NAME, kit.SUMMARY_NAME, "banned.txt"}
    present = set(os.listdir(options.kit))
    for name in sorted(expected - present):
        problem(f"missing {name}")
    for name in sorted(present - expected):
        problem(f"unexpected file {name}")
    listed = kit.summary_banned_cells(options.kit)
    if listed != banned:
        problem(f"{kit.SUMMARY_NAME} bans {', '.join(listed)}, the installed kit gives {', '.join(banned)}")
    if "banned.txt" in present:
        names = open(os.path.join(options.kit, "banned.txt")).read().split()
        if names != banned:
            problem(f"banned.txt lists {', '.join(names)}, the installed kit gives {', '.join(banned)}")
    return present


try:
    kit.check_kit_options(options)
    if not os.path.isdir(options.kit):
        raise kit.KitError(f"no kit folder {options.kit}")
    banned = kit.installed_banned_cells(options.platform, options.pdk)
    present = check_folder(banned)
    checks = [(kit.liberty_name(corner), lambda corner=corner: check_liberty(corner, set(banned)))
              for corner in kit.CORNERS]
    checks += [(kit.TECH_LEF_NAME, check_tech_lef), (kit.SET_RC_NAME, check_set_rc), (kit.RULES_NAME, check_rules)]
    for name, check in checks:
        if name not in present:
            continue
        before = len(problems)
        try:
            check()
        except kit.KitError as error:
            problem(str(error))
        print(f"{name}: {'ok' if len(problems) == before else 'FAIL'}")
except kit.KitError as error:
    problem(str(error))

for message in problems:
    print(f"kit check: {message}")
if problems:
    print(f"kit check FAIL, {len(problems)} problems")
    sys.exit(1)
print(f"kit check pass, banned {len(banned)} cells: {', '.join(banned)}")
