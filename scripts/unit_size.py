#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import netlist

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
CORNER = "slow_1p08V_125C"
CELL_LIBERTY = os.path.join(LIBRARY_DIR, f"sg13g2_stdcell_{CORNER}.lib")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
KINDS = ("register", "combinational", "clock gate", "macro")


class SizeError(Exception):
    pass


def read_liberty(path, macro=False):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    cells = {}
    depth = 0
    name = None
    area = None
    kind = None
    for number, line in enumerate(text.splitlines(), 1):
        opening = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if depth == 1 and opening:
            name, area, kind = opening.group(1), None, "macro" if macro else "combinational"
        elif name and depth == 2:
            found = re.match(r"\s*area\s*:\s*([-+0-9.eE]+)\s*;", line)
            if found:
                area = float(found.group(1))
            elif not macro and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                kind = "register"
            elif not macro and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                kind = "clock gate"
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise SizeError(f"{path}:{number}: unbalanced braces")
        if name and depth == 1:
            if area is None:
                raise SizeError(f"{path}: cell {name} has no area")
            cells[name] = (kind, area)
            name = None
    if depth != 0 or not cells:
        raise SizeError(f"{path}: no complete library read")
    return cells


def cell_library(modules, blackboxes, liberty, macro_dirs):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    library = read_liberty(liberty)
    for cell in sorted(used - set(modules) - set(library) - set(blackboxes)):
        candidates = [os.path.join(folder, f"{cell}_{CORNER}.lib") for folder in macro_dirs]
        found = [path for path in candidates if os.path.exists(path)]
        if not found:
            raise SizeError(f"cell {cell} is in no library: not in {liberty}, none of "
                            f"{', '.join(candidates)}, and not named by --blackbox")
        library.update(read_liberty(found[0], macro=True))
    return library


def empty_sums():
    return {kind: [0, 0.0] for kind in KINDS}


def add(total, part, times=1):
    for kind in KINDS:
        total[kind][0] += part[kind][0] * times
        total[kind][1] += part[kind][1] * times


# cells of a module and everything below it, by kind
def module_sums(name, modules, library, memo, boxes, path):
    if name in memo:
        return memo[name]
    sums = empty_sums()
    for cell, instance, _ in modules[name].instances:
        if cell in modules:
            add(sums, module_sums(cell, modules, library, memo, boxes, path + instance + "."))
        elif cell in library:
            kind, area = library[cell]
            sums[kind][0] += 1
            sums[kind][1] += area
        else:
            boxes.append((path + instance, cell))
    memo[name] = sums
    return sums


def load(path, top):
    modules = netlist.read_modules([path])
    if top is None:
        top = netlist.guess_top(modules)
    if top not in modules:
        raise SizeError(f"{path}: no module {top}")
    return modules, top


def level_sums(modules, top, library):
    boxes = []
    total = module_sums(top, modules, library, {}, boxes, "")
    return total, boxes


def cell_types(modules, top, library):
    counts = collections.Counter()

    def walk(name, times):
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                walk(cell, times)
            elif cell in library:
                counts[cell] += times
    walk(top, 1)
    return counts


def register_names(modules, top, library, prefix=""):
    names = []
    for cell, instance, _ in modules[top].instances:
        if cell in modules:
            names += register_names(modules, cell, library, prefix + instance + ".")
        elif cell in library and library[cell][0] == "register":
            names.append(prefix + instance)
    return names


def unit_of(name, units):
    for unit in units:
        if name.startswith(unit + "."):
            return unit
    return None


def base_module(name):
    return re.sub(r"(\$\d+|__[0-9a-f]+)+$", "", name)


def figures(sums):
    cells = sum(count for count, _ in sums.values())
    area = sum(area for _, area in sums.values())
    return cells, area


def row(unit, module, places, sums, level_area=None):
    cells, area = figures(sums)
    register, combinational, gate, macro = (sums[kind] for kind in KINDS)
    share = f"{100 * area / level_area:.1f}" if level_area else ""
    return [unit, module, str(places), f"{cells:,}", f"{area:,.0f}",
            f"{register[0]:,}", f"{register[1]:,.0f}", f"{combinational[0]:,}", f"{combinational[1]:,.0f}",
            str(gate[0]), str(macro[0]), f"{macro[1]:,.0f}", share]


HEADER = ["Unit", "Module", "Places", "Cells", "Area (um2)", "Registers", "Register area (um2)",
          "Combinational cells", "Combinational area (um2)", "Clock gates", "SRAM macros",
          "Macro area (um2)", "Share of area (%)"]


def list_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [HEADER] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def level_report(units_path, flat_path, top, liberty, macro_dirs, blackboxes):
    modules, top = load(units_path, top)
    flat_modules, flat_top = load(flat_path, top)
    library = cell_library({**modules, **flat_modules}, blackboxes, liberty, macro_dirs)

    total, boxes = level_sums(modules, top, library)
    flat_total, flat_boxes = level_sums(flat_modules, flat_top, library)
    _, level_area = figures(total)
    if level_area == 0:
        raise SizeError(f"{units_path}: no cell with an area in {top}")

    # first-level instances, with generate copies in one row
    groups = collections.OrderedDict()
    own = empty_sums()
    boxed = collections.Counter()
    memo = {}
    for cell, instance, _ in modules[top].instances:
        if cell in modules:
            key = re.sub(r"\[\d+\]", "[*]", instance)
            entry = groups.setdefault(key, {"modules": set(), "places": 0, "sums": empty_sums(), "names": []})
            entry["modules"].add(base_module(cell))
            entry["places"] += 1
            entry["names"].append(instance)
            add(entry["sums"], module_sums(cell, modules, library, memo, [], instance + "."))
        elif cell in library:
            kind, area = library[cell]
            own[kind][0] += 1
            own[kind][1] += area
        else:
            boxed[cell] += 1

    rows = []
    for key, entry in sorted(groups.items(), key=lambda item: -figures(item[1]["sums"])[1]):
        rows.append(row(key, ", ".join(sorted(entry["modules"])), entry["places"], entry["sums"], level_area))
    rows.append(row("(top level)", top, 1, own, level_area))
    rows.append(row("**total, per unit**", "", "", total))
    rows.append(row("**flat synthesis**", "", "", flat_total))

    notes = ["Cells and area include the SRAM macros, as the synthesis counts them."]
    cells, area = figures(total)
    flat_cells, flat_area = figures(flat_total)
    if (cells, round(area, 3)) == (flat_cells, round(flat_area, 3)):
        notes.append("The units add up to the flat synthesis exactly.")
    else:
        types = cell_types(modules, top, library)
        flat_types = cell_types(flat_modules, flat_top, library)
        moved = sorted(((types[name] - flat_types[name], name) for name in set(types) | set(flat_types)
                        if types[name] != flat_types[name]), key=lambda item: -abs(item[0]))
        listed = ", ".join(f"{name} {count:+,}" for count, name in moved[:4])
        notes.append(f"The units add up to {cells - flat_cells:+,} cells ({100 * (cells - flat_cells) / flat_cells:+.2f} %) "
                     f"and {area - flat_area:+,.0f} um2 ({100 * (area - flat_area) / flat_area:+.2f} %) against the "
                     f"flat synthesis. The per-unit run keeps every module border, so logic is neither merged nor "
                     f"moved across one. The cell types that differ most are: {listed}.")

    # registers are kept under their source names, so the flat netlist's can be placed by name
    unit_names = sorted((name for entry in groups.values() for name in entry["names"]), key=len, reverse=True)
    kept = collections.Counter(unit_of(name, unit_names) for name in register_names(modules, top, library))
    flat = collections.Counter(unit_of(name, unit_names)
                               for name in register_names(flat_modules, flat_top, library))
    differing = [f"{unit or '(top level)'} {kept[unit]:,} against {flat[unit]:,}"
                 for unit in sorted(set(kept) | set(flat), key=lambda unit: unit or "")
                 if kept[unit] != flat[unit]]
    if differing:
        notes.append("Registers by unit differ from the flat netlist's, placed by name: " + "; ".join(differing) + ".")
    else:
        notes.append("Every unit has the same registers, by name, as in the flat netlist.")

    for cell, count in sorted(boxed.items()):
        notes.append(f"Not counted: {count} instance(s) of {cell}, a black box at this level.")
    if sorted(boxed.items()) != sorted(collections.Counter(cell for _, cell in flat_boxes).items()):
        raise SizeError(f"{units_path} and {flat_path} hold different black boxes")
    return top, rows, notes


def main():
    parser = argparse.ArgumentParser(description="Cells and area of each unit of a synthesized level.")
    parser.add_argument("levels", nargs="+", metavar="UNITS=FLAT",
                        help="netlist of the synthesis that keeps the hierarchy, and the flow's flat netlist")
    parser.add_argument("--liberty", default=CELL_LIBERTY,
                        help="standard-cell Liberty")
    parser.add_argument("--macro-dir", action="append",
                        help="folder of the SRAM macros' Liberty, searched in order "
                             "(default: the Liberty's own folder, then the kit's SRAM folder)")
    parser.add_argument("--blackbox", action="append", default=[], help="a module that no netlist here holds")
    parser.add_argument("--out", help="RST file to write (default: standard output)")
    options = parser.parse_args()

    macro_dirs = options.macro_dir or [os.path.dirname(options.liberty), SRAM_DIR]
    lines = [f".. generated by scripts/unit_size.py from synthesized netlists and {options.liberty}", ""]
    try:
        for level in options.levels:
            units_path, separator, flat_path = level.partition("=")
            if not separator or not units_path or not flat_path:
                raise SizeError(f"expected UNITS=FLAT, found {level!r}")
            top, rows, notes = level_report(units_path, flat_path, None, options.liberty, macro_dirs,
                                              options.blackbox)
            lines += list_table(f"{top}: cells and area by unit at synthesis", rows)
            lines.append("")
            lines += [f"Per unit: {units_path}. Flat: {flat_path}.", ""]
            for note in notes:
                lines += [note, ""]
    except (SizeError, netlist.NetlistError) as error:
        print(f"unit size: {error}", file=sys.stderr)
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
