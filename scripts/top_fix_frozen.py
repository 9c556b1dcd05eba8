#!/usr/bin/env python3
"""Stands in for sign-off's frozen check of a fix variant whose layout equals its start, which the
sign-off command does not run (integration notes, open items): the top's fix variant, and the
partition's late announcement fix, whose netlist is the hold and gap fix's.

A metal-only fix inside the partition leaves the top's own layout as it is, so the top's fix
DEF must equal its kit-update DEF line for line, and the fixed partition's abstract must keep
the kit-update abstract's size, class and every pin's name, direction, use and shapes. The
abstract's obstructions and the pins' antenna areas may differ, since the fix reroutes nets
inside the partition; the obstruction count is printed.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--start-def", required=True, help="the top's kit-update DEF")
parser.add_argument("--fix-def", required=True, help="the top's fix DEF")
parser.add_argument("--start-lef", required=True, help="the partition's kit-update abstract")
parser.add_argument("--fix-lef", required=True, help="the partition's fix abstract")
parser.add_argument("--macro", default="carrier_demod")
options = parser.parse_args()


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def compare_def(start, fix):
    start_lines = read(start)
    fix_lines = read(fix)
    if not any(line.startswith("COMPONENTS ") for line in start_lines):
        raise CheckError(f"{start} has no COMPONENTS section")
    for number, (left, right) in enumerate(zip(start_lines, fix_lines), 1):
        if left != right:
            return f"line {number} differs: '{left.strip()[:80]}' against '{right.strip()[:80]}'"
    if len(start_lines) != len(fix_lines):
        return f"{len(start_lines)} lines against {len(fix_lines)}"
    return None


def macro_view(path, name):
    """SIZE, CLASS, the pins (name -> direction, use, sorted shapes) and the obstruction count."""
    lines = read(path)
    inside = False
    size = macro_class = None
    pins = {}
    obstructions = 0
    pin = None
    section = None
    layer = None
    for raw in lines:
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1 and words[1] == name:
            inside = True
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        if pin is None and section is None:
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "CLASS":
                macro_class = " ".join(words[1:-1])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "OBS":
                section = "OBS"
            continue
        if section == "OBS":
            if words[0] == "END":
                section = None
            elif words[0] in ("RECT", "POLYGON"):
                obstructions += 1
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            pins[pin]["shapes"].append((layer, " ".join(words[:-1])))
        elif words[0].startswith("ANTENNA"):
            pins[pin]["antenna"] = pins[pin].get("antenna", 0) + 1
        elif words[0] not in ("PORT", "END", "SHAPE"):
            raise CheckError(f"{path}: unparsed line in pin {pin}: {raw.strip()}")
    if size is None:
        raise CheckError(f"{path}: no macro {name} with a SIZE")
    if not pins:
        raise CheckError(f"{path}: macro {name} has no pins")
    for pin_name, pin_data in pins.items():
        pin_data["shapes"].sort()
        if not pin_data["shapes"]:
            raise CheckError(f"{path}: pin {pin_name} has no shape")
    return size, macro_class, pins, obstructions


try:
    failures = []
    difference = compare_def(options.start_def, options.fix_def)
    if difference:
        failures.append(f"the top's fix DEF is not its kit-update DEF: {difference}")
    start = macro_view(options.start_lef, options.macro)
    fix = macro_view(options.fix_lef, options.macro)
except CheckError as error:
    print(f"top fix frozen: {error}")
    print("top fix frozen: FAIL")
    sys.exit(2)

(start_size, start_class, start_pins, start_obs), (fix_size, fix_class, fix_pins, fix_obs) = start, fix
if start_size != fix_size:
    failures.append(f"abstract size {fix_size} against {start_size}")
if start_class != fix_class:
    failures.append(f"abstract class {fix_class} against {start_class}")
for name in sorted(set(start_pins) | set(fix_pins)):
    if name not in fix_pins:
        failures.append(f"pin {name} is gone from the fix abstract")
    elif name not in start_pins:
        failures.append(f"pin {name} is new in the fix abstract")
    elif any(start_pins[name][key] != fix_pins[name][key] for key in ("direction", "use", "shapes")):
        failures.append(f"pin {name} changed")
print(f"top DEF: {'equal' if not difference else 'different'}; abstract {options.macro}: size {fix_size[0]} x {fix_size[1]}, "
      f"{len(fix_pins)} pins, {fix_obs} obstruction shapes against {start_obs}")
if failures:
    for failure in failures[:20]:
        print(f"top fix frozen: {failure}")
    print("top fix frozen: FAIL")
    sys.exit(1)
print("top fix frozen: PASS")
