#!/usr/bin/env python3
import argparse
import re
import sys
import time

import klayout.db as db

# GDS layer of each routing metal in IHP SG13G2
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

parser = argparse.ArgumentParser(
    description="Minimum metal area on the whole merged GDS, hierarchy and hardened blocks included.")
parser.add_argument("gds")
parser.add_argument("--lef", required=True, help="technology LEF, whose AREA of each metal is its limit")
parser.add_argument("--top", help="top cell (default: the only one)")
parser.add_argument("--threads", type=int, default=4)
options = parser.parse_args()


def limits_of(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
        if name in METALS:
            match = re.search(r"^\s*AREA\s+([\d.]+)\s*;", body, re.M)
            if match:
                found[name] = float(match.group(1))
    return found


limits = limits_of(options.lef)
if not limits:
    sys.exit(f"min area: no metal AREA in {options.lef}")

layout = db.Layout()
layout.read(options.gds)
top = layout.cell(options.top) if options.top else layout.top_cell()
if top is None:
    sys.exit(f"min area: no top cell in {options.gds}")
store = db.DeepShapeStore()
store.threads = options.threads

failed = 0
for name, limit in limits.items():
    start = time.monotonic()
    index = layout.find_layer(METALS[name], 0)
    if index is None:
        print(f"{name:10} no shapes")
        continue
    shapes = db.Region(top.begin_shapes_rec(index), store)
    small = shapes.merged().with_area(0, round(limit / layout.dbu ** 2), False)
    flat = list(small.each())
    failed += len(flat)
    print(f"{name:10} limit {limit:6.3f} um2  {len(flat):5} below  {time.monotonic() - start:6.1f} s")
    for polygon in flat[:10]:
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"  {polygon.area() * layout.dbu ** 2:.4f} um2 at {box}")

print("min area: " + ("PASS" if not failed else f"FAIL, {failed} shapes below the limit"))
sys.exit(1 if failed else 0)
