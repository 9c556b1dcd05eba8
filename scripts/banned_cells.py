#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import kit
import netlist

parser = argparse.ArgumentParser(description="Fail on any instance of a cell that the late kit update bans.")
parser.add_argument("netlists", nargs="+", metavar="NETLIST.v", help="structural Verilog")
parser.add_argument("--kit", help="take the banned list from this generated kit (default: select it from the installed kit)")
kit.add_kit_options(parser)
options = parser.parse_args()

try:
    if options.kit:
        banned = kit.summary_banned_cells(options.kit)
    else:
        kit.check_kit_options(options)
        banned = kit.installed_banned_cells(options.platform, options.pdk)
except kit.KitError as error:
    print(f"banned cells: {error}")
    sys.exit(1)
banned = set(banned)
print(f"banned cells: {', '.join(sorted(banned))}")

failed = False
for path in options.netlists:
    try:
        modules = netlist.read_modules([path])
    except netlist.NetlistError as error:
        print(f"{path}: FAIL, {error}")
        failed = True
        continue
    count = sum(len(module.instances) for module in modules.values())
    if count == 0:
        print(f"{path}: FAIL, no instances read")
        failed = True
        continue
    found = Counter()
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in banned:
                print(f"{path}: module {module.name}: {cell} {name}")
                found[(module.name, cell)] += 1
    if found:
        failed = True
        print(f"{path}: FAIL, {sum(found.values())} banned instances of {count}")
        for (module, cell), number in sorted(found.items()):
            print(f"  {module:24} {cell:22} {number:6}")
    else:
        print(f"{path}: pass, {count} instances in {len(modules)} modules, none banned")

sys.exit(1 if failed else 0)
