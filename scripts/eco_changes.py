#!/usr/bin/env python3
import argparse
import re
import sys

import kit

PLACED = ("PLACED", "FIXED", "COVER")
FILL = re.compile(r"^sg13g2_fill_")
REPLACEMENT = re.compile(r"(^|[./])eco_replace_")
SKIPPED_PROPERTIES = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT")

parser = argparse.ArgumentParser(
    description="Count the instances that an ECO changed beyond replacing banned cells, against a limit.")
parser.add_argument("--frozen", required=True, metavar="FROZEN.def")
parser.add_argument("--eco", required=True, metavar="ECO.def")
parser.add_argument("--limit", type=float, default=4.0, help="percent of the frozen placed instances")
parser.add_argument("--kit", help="take the banned list from this generated kit (default: select it from the installed kit)")
kit.add_kit_options(parser)
options = parser.parse_args()


class DefError(Exception):
    pass


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.location = None
        self.orientation = None

    def placed(self):
        return self.status in PLACED

    def place(self):
        return (self.placed(), self.location, self.orientation)


def component(words, source, line):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"{source}:{line}: a component must start with '- name master'")
    item = Component(words[1], words[2])
    position = 3
    placements = 0
    while position < len(words):
        if words[position] != "+" or position + 1 >= len(words):
            raise DefError(f"{source}:{line}: expected '+' and a property in {item.name}, found {words[position]!r}")
        keyword = words[position + 1]
        position += 2
        if keyword in PLACED:
            if position + 5 > len(words) or words[position] != "(" or words[position + 3] != ")":
                raise DefError(f"{source}:{line}: {item.name} has no location after {keyword}")
            try:
                item.location = (int(words[position + 1]), int(words[position + 2]))
            except ValueError:
                raise DefError(f"{source}:{line}: {item.name} has a location that is not a number")
            item.orientation = words[position + 4]
            item.status = keyword
            position += 5
            placements += 1
        elif keyword == "UNPLACED":
            item.status = keyword
            placements += 1
        elif keyword in SKIPPED_PROPERTIES:
            while position < len(words) and words[position] != "+":
                position += 1
        else:
            raise DefError(f"{source}:{line}: {item.name} has an unknown property {keyword}")
    if placements > 1:
        raise DefError(f"{source}:{line}: {item.name} is placed more than once")
    return item


def read_components(path):
    design = None
    units = None
    declared = None
    components = {}
    words = []
    start = 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.split()
                if declared is None:
                    if fields[:1] == ["DESIGN"] and len(fields) >= 2:
                        design = fields[1]
                    elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = fields[3]
                    elif fields[:1] == ["COMPONENTS"]:
                        if len(fields) != 3 or fields[2] != ";" or not fields[1].isdigit():
                            raise DefError(f"{path}:{number}: cannot read {line.strip()!r}")
                        declared = int(fields[1])
                    continue
                if not words and fields[:2] == ["END", "COMPONENTS"]:
                    break
                if not words:
                    start = number
                for field in fields:
                    if field == ";":
                        item = component(words, path, start)
                        if item.name in components:
                            raise DefError(f"{path}:{start}: component {item.name} appears twice")
                        components[item.name] = item
                        words = []
                    else:
                        words.append(field)
            else:
                if declared is None:
                    raise DefError(f"{path}: no COMPONENTS section")
                raise DefError(f"{path}: no END COMPONENTS")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if words:
        raise DefError(f"{path}:{start}: component not closed by ';'")
    if len(components) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return design, units, components


def classify(frozen, eco, banned):
    classes = {name: [] for name in ("replaced", "replacement", "added", "removed", "resized", "moved")}
    for name, item in frozen.items():
        if FILL.match(item.master):
            continue
        after = eco.get(name)
        if after is None or FILL.match(after.master):
            classes["replaced" if item.master in banned else "removed"].append(name)
        elif after.master != item.master:
            classes["replaced" if item.master in banned else "resized"].append(name)
        elif after.place() != item.place():
            classes["moved"].append(name)
    for name, item in eco.items():
        if FILL.match(item.master) or (name in frozen and not FILL.match(frozen[name].master)):
            continue
        if REPLACEMENT.search(name) and item.master not in banned:
            classes["replacement"].append(name)
        else:
            classes["added"].append(name)
    return classes


try:
    if options.kit:
        banned = set(kit.summary_banned_cells(options.kit))
    else:
        kit.check_kit_options(options)
        banned = set(kit.installed_banned_cells(options.platform, options.pdk))
    frozen_design, frozen_units, frozen = read_components(options.frozen)
    eco_design, eco_units, eco = read_components(options.eco)
    if frozen_design != eco_design:
        raise DefError(f"the frozen design is {frozen_design} and the ECO design is {eco_design}")
    if frozen_units != eco_units:
        raise DefError(f"database units differ, {frozen_units} frozen and {eco_units} in the ECO")
except (kit.KitError, DefError) as error:
    print(f"eco changes: {error}")
    sys.exit(1)

placed = sum(1 for item in frozen.values() if item.placed() and not FILL.match(item.master))
if placed == 0:
    print(f"eco changes: {options.frozen} has no placed instances besides fill")
    sys.exit(1)
classes = classify(frozen, eco, banned)
changed = sum(len(classes[name]) for name in ("added", "removed", "resized", "moved"))
share = 100.0 * changed / placed

print(f"frozen {options.frozen}")
print(f"eco    {options.eco}")
print(f"design {frozen_design}, {placed} placed instances without fill")
print()
print(f"{'change':34} {'instances':>9} {'% placed':>9}")
rows = [("banned cells replaced (frozen)", "replaced"), ("replacement cells added", "replacement"),
        ("other cells added", "added"), ("removed", "removed"), ("resized", "resized"), ("moved", "moved")]
for label, key in rows:
    print(f"{label:34} {len(classes[key]):9} {100.0 * len(classes[key]) / placed:9.3f}")
print(f"{'changed beyond the replacement':34} {changed:9} {share:9.3f}")
print()
for key in ("added", "removed", "resized"):
    for name in sorted(classes[key])[:10]:
        masters = [table[name].master for table in (frozen, eco) if name in table]
        print(f"  {key:8} {name} {' -> '.join(masters)}")
    if len(classes[key]) > 10:
        print(f"  {key:8} and {len(classes[key]) - 10} more")
if share >= options.limit:
    print(f"eco changes FAIL, {share:.3f} % changed reaches the limit of {options.limit} %")
    sys.exit(1)
print(f"eco changes pass, {share:.3f} % changed is under the limit of {options.limit} %")
