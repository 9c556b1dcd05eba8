#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10.0
TOLERANCE = 0.001


class SetupError(Exception):
    pass


def tokens_of(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.split()


def statement(stream, first):
    words = [first]
    while words[-1] != ";":
        words.append(next(stream))
    return words[:-1]


def read_density(words, layer, path):
    # AVERAGE value, or AVERAGE WIDTH (or CUTAREA) list ; TABLEENTRIES list
    if len(words) == 3:
        return {"value": float(words[2])}
    if words[2] in ("WIDTH", "CUTAREA"):
        return {"axis": words[2], "keys": [float(word) for word in words[3:]]}
    raise SetupError(f"{path}: DCCURRENTDENSITY of {layer} not understood: {' '.join(words)}")


def read_lef(path, layers, vias):
    stream = tokens_of(path)
    for word in stream:
        keyword = word.upper()
        if keyword == "LAYER":
            name = next(stream)
            layer = {"type": None, "width": None, "pitch": None, "density": None}
            for word in stream:
                if word == "END":
                    next(stream)
                    break
                words = statement(stream, word)
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer["width"] = float(words[1])
                elif words[0] == "PITCH":
                    layer["pitch"] = float(words[1])
                elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                    layer["density"] = read_density(words, name, path)
                elif words[0] == "TABLEENTRIES" and layer["density"] and "keys" in layer["density"]:
                    layer["density"]["values"] = [float(word) for word in words[1:]]
            layers[name] = layer
        elif keyword == "VIA":
            name = next(stream)
            via = {"layers": [], "rects": defaultdict(list)}
            current = None
            for word in stream:
                if word == "END" and current is not None:
                    if next(stream) == name:
                        break
                    continue
                words = statement(stream, word)
                if words[0].upper() == "LAYER":
                    current = words[1]
                    via["layers"].append(current)
                elif words[0].upper() == "RECT" and current:
                    via["rects"][current].append(tuple(float(value) for value in words[1:5]))
            vias[name] = via
        elif keyword in ("MACRO", "VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"):
            name = next(stream) if keyword not in ("PROPERTYDEFINITIONS", "UNITS") else word
            previous = None
            for word in stream:
                if previous == "END" and word == name:
                    break
                previous = word


def limit_of(layer_name, layers, size):
    # size is the width in um of a wire, or the cut area in um2 of a via cut
    density = layers[layer_name]["density"]
    if "value" in density:
        return density["value"] * size if layers[layer_name]["type"] == "ROUTING" else density["value"]
    keys, values = density["keys"], density["values"]
    if size <= keys[0]:
        value = values[0]
    elif size >= keys[-1]:
        value = values[-1]
    else:
        step = next(index for index in range(1, len(keys)) if size <= keys[index])
        share = (size - keys[step - 1]) / (keys[step] - keys[step - 1])
        value = values[step - 1] + share * (values[step] - values[step - 1])
    return value * size if density["axis"] == "WIDTH" else value


def check_layers(layers, path):
    for name, layer in layers.items():
        density = layer["density"]
        if density and "keys" in density and len(density.get("values", [])) != len(density["keys"]):
            raise SetupError(f"{path}: DCCURRENTDENSITY table of {name} has no matching TABLEENTRIES")


def def_statements(path, section):
    # yields the words of each statement of one section of a DEF file
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            for word in line.split():
                if word == ";":
                    if words:
                        yield words
                    words = []
                else:
                    words.append(word)
    if not inside:
        raise SetupError(f"{path}: no {section} section")


def generated_via(words, units, path):
    fields = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    if "PATTERN" in fields:
        raise SetupError(f"{path}: via {words[1]} has a cut pattern")
    bottom, cut, top = fields["LAYERS"]
    cut_x, cut_y = (int(value) / units for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) / units for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) / units for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) / units for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) / units for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    rects = {
        bottom: [(origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                  origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)],
        top: [(origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
               origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)],
    }
    return {"bottom": bottom, "top": top, "cut": cut, "cuts": rows * columns,
            "cut_area": cut_x * cut_y, "rects": rects}


def lef_via(name, via, layers):
    metals = [layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "ROUTING"]
    cuts = [layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "CUT"]
    if len(metals) != 2 or len(cuts) != 1:
        raise SetupError(f"via {name} is not one cut layer between two metals")
    cut_rects = via["rects"][cuts[0]]
    area = min((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in cut_rects)
    return {"bottom": metals[0], "top": metals[1], "cut": cuts[0], "cuts": len(cut_rects),
            "cut_area": area, "rects": {metal: via["rects"][metal] for metal in metals}}


class Shapes:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect):
        x0, y0, x1, y1 = rect[:4]
        for column in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for row in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.buckets[layer, column, row].append(rect)

    def near(self, layer, x, y):
        return self.buckets.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), [])


def inside(rect, x, y):
    return (rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE
            and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE)


def read_def(path, net, layers, lef_vias):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if units is None:
        raise SetupError(f"{path}: no UNITS DISTANCE MICRONS")

    via_types = {}
    for name, via in lef_vias.items():
        try:
            via_types[name] = lef_via(name, via, layers)
        except SetupError:
            pass
    try:
        for words in def_statements(path, "VIAS"):
            if "VIARULE" in words:
                via_types[words[1]] = generated_via(words, units, path)
            else:
                raise SetupError(f"{path}: via {words[1]} is not generated from a rule")
    except SetupError as error:
        if "no VIAS section" not in str(error):
            raise

    shapes = Shapes()
    placed = Shapes()

    # pins of the net
    try:
        for words in def_statements(path, "PINS"):
            if "NET" not in words or words[words.index("NET") + 1] != net:
                continue
            starts = [index for index, word in enumerate(words) if word == "PORT"] or [0]
            for start, end in zip(starts, starts[1:] + [len(words)]):
                port = words[start:end] if starts != [0] else words
                place = None
                for keyword in ("FIXED", "PLACED", "COVER"):
                    if keyword in port:
                        at = port.index(keyword)
                        place = (int(port[at + 2]) / units, int(port[at + 3]) / units, port[at + 5])
                if place is None or place[2] != "N":
                    raise SetupError(f"{path}: pin {words[1]} is not placed in orientation N")
                for at in [index for index, word in enumerate(port) if word == "LAYER"]:
                    layer = port[at + 1]
                    x0, y0, x1, y1 = (int(port[at + offset]) / units for offset in (3, 4, 7, 8))
                    shapes.add(layer, (place[0] + x0, place[1] + y0, place[0] + x1, place[1] + y1))
    except SetupError as error:
        if "no PINS section" not in str(error):
            raise

    # special wiring of the net
    found = False
    for words in def_statements(path, "SPECIALNETS"):
        if words[1] != net:
            continue
        found = True
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and \
                    (words[index] == "NEW" or words[index - 1] == "+"):
                if words[index] == "SHIELD":
                    index += 1
                layer = words[index + 1]
                width = int(words[index + 2]) / units
                index += 3
                points = []
                while index < len(words) and words[index] not in ("NEW", ";") and \
                        not (words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD",
                                                                           "USE", "SOURCE", "WEIGHT", "PROPERTY")):
                    word = words[index]
                    if word == "+":
                        index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 1
                        continue
                    if word == "(":
                        close = words.index(")", index)
                        values = words[index + 1:close]
                        x = points[-1][0] if values[0] == "*" else int(values[0]) / units
                        y = points[-1][1] if values[1] == "*" else int(values[1]) / units
                        points.append((x, y))
                        index = close + 1
                        continue
                    if word in via_types:
                        x, y = points[-1]
                        columns = rows = 1
                        step_x = step_y = 0.0
                        if index + 1 < len(words) and words[index + 1] == "DO":
                            columns, rows = int(words[index + 2]), int(words[index + 4])
                            step_x, step_y = int(words[index + 6]) / units, int(words[index + 7]) / units
                            index += 7
                        for column in range(columns):
                            for row in range(rows):
                                place_via(shapes, placed, via_types[word], word,
                                          x + column * step_x, y + row * step_y)
                        index += 1
                        continue
                    raise SetupError(f"{path}: {net}: unparsed word {word!r} in special wiring")
                half = width / 2
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    shapes.add(layer, (min(xa, xb) - half, min(ya, yb) - half,
                                       max(xa, xb) + half, max(ya, yb) + half))
                continue
            if words[index] == "RECT" and words[index - 1] == "+":
                layer = words[index + 1]
                x0, y0, x1, y1 = (int(words[index + offset]) / units for offset in (3, 4, 7, 8))
                shapes.add(layer, (x0, y0, x1, y1))
                index += 10
                continue
            if words[index] == "POLYGON" and words[index - 1] == "+":
                raise SetupError(f"{path}: {net}: polygons in special wiring are not handled")
            index += 1
    if not found:
        raise SetupError(f"{path}: no special net {net}")
    return shapes, placed


def place_via(shapes, placed, via, name, x, y):
    bounds = {}
    for metal, rects in via["rects"].items():
        moved = [(x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in rects]
        for rect in moved:
            shapes.add(metal, rect)
        bounds[metal] = moved
    record = {"name": name, "x": x, "y": y, "via": via, "bounds": bounds, "current": 0.0, "rows": 0}
    box = [min(rect[0] for rects in bounds.values() for rect in rects),
           min(rect[1] for rects in bounds.values() for rect in rects),
           max(rect[2] for rects in bounds.values() for rect in rects),
           max(rect[3] for rects in bounds.values() for rect in rects)]
    placed.add((via["bottom"], via["top"]), tuple(box) + (record,))


def wire_width(shapes, layer, xa, ya, xb, yb):
    # the solver's own rule: the width across the segment's longer axis
    across = 3 if abs(xb - xa) > abs(yb - ya) else 2
    best = None
    for rect in shapes.near(layer, (xa + xb) / 2, (ya + yb) / 2):
        if inside(rect, xa, ya) and inside(rect, xb, yb):
            size = rect[across] - rect[across - 2]
            best = size if best is None else max(best, size)
    return best


def distance(rect, x, y):
    return math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))


def node_reach(layers, layer):
    # The solver merges the nodes of a shape that lie within its node pitch (ten routing pitches,
    # at most 10 um), so a via's nodes can sit that far from the via.
    pitch = layers[layer]["pitch"]
    return min(10.0, 10 * pitch) if pitch else 10.0


def find_via(placed, layers, bottom, top, xa, ya, xb, yb):
    reach_bottom, reach_top = node_reach(layers, bottom), node_reach(layers, top)
    span = math.ceil((max(reach_bottom, reach_top) + BUCKET / 2) / BUCKET)
    column, row = math.floor((xa + xb) / 2 / BUCKET), math.floor((ya + yb) / 2 / BUCKET)
    best, best_distance = None, None
    for step_x in range(-span, span + 1):
        for step_y in range(-span, span + 1):
            for entry in placed.buckets.get(((bottom, top), column + step_x, row + step_y), []):
                record = entry[4]
                near_bottom = min(distance(rect, xa, ya) for rect in record["bounds"][bottom])
                near_top = min(distance(rect, xb, yb) for rect in record["bounds"][top])
                if near_bottom > reach_bottom or near_top > reach_top:
                    continue
                if best is None or near_bottom + near_top < best_distance:
                    best, best_distance = record, near_bottom + near_top
    return best


def inputs(arguments):
    lefs, reports = [], []
    for argument in arguments:
        if argument.endswith(".lef"):
            lefs.append(argument)
        elif argument.endswith(".current.csv"):
            reports.append(argument)
        elif os.path.isdir(argument):
            folder = os.path.join(argument, "ir") if os.path.isdir(os.path.join(argument, "ir")) else argument
            found = sorted(glob.glob(os.path.join(folder, "*.current.csv")))
            if not found:
                raise SetupError(f"no current report (*.current.csv) in {folder}")
            reports.extend(found)
        else:
            raise SetupError(f"{argument}: neither a sign-off folder, a current report nor a LEF")
    if not lefs:
        raise SetupError("no technology LEF given")
    if not reports:
        raise SetupError("no current report given")
    return lefs, reports


def layout_of(report):
    folder = os.path.dirname(os.path.abspath(report))
    path = os.path.join(os.path.dirname(folder), "layout", "final.def")
    if not os.path.isfile(path):
        raise SetupError(f"no layout {path} beside {report}")
    return path


def check_report(report, definition, layers, lef_vias, worst, over, counts, minimum):
    net = os.path.basename(report)[:-len(".current.csv")]
    shapes, placed = read_def(definition, net, layers, lef_vias)
    seen = set()

    with open(report, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise SetupError(f"{report}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                layer_a, layer_b = row[0], row[3]
                xa, ya, xb, yb = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise SetupError(f"{report}:{number}: unparsed line {','.join(row)}")
            if len(row) != len(COLUMNS):
                raise SetupError(f"{report}:{number}: unparsed line {','.join(row)}")

            # wire segment
            if layer_a == layer_b:
                layer = layer_a
                if layer not in layers or layers[layer]["type"] != "ROUTING":
                    raise SetupError(f"{report}:{number}: {layer} is no routing layer of the LEF")
                if layers[layer]["density"] is None:
                    raise SetupError(f"{report}:{number}: {layer} has no DCCURRENTDENSITY in the LEF")
                width = wire_width(shapes, layer, xa, ya, xb, yb)
                if width is None:
                    # Outside the net's own wiring the segment lies in a cell or macro pin, whose
                    # shapes are not read, so the layer's minimum width bounds it from below.
                    width = layers[layer]["width"]
                    if width is None:
                        raise SetupError(f"{report}:{number}: {layer} has no WIDTH in the LEF")
                    minimum[net, layer] += 1
                ratio = current * 1e3 / limit_of(layer, layers, width)
                place = f"({xa:.3f} {ya:.3f}) to ({xb:.3f} {yb:.3f}), {width:.3f} um wide, {current:.3e} A"
                key = (net, layer)
                counts[key] += 1
                if ratio > 1:
                    over[key] += 1
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, place)
                continue

            # via
            for layer in (layer_a, layer_b):
                if layer not in layers or layers[layer]["type"] != "ROUTING":
                    raise SetupError(f"{report}:{number}: {layer} is no routing layer of the LEF")
            record = find_via(placed, layers, layer_a, layer_b, xa, ya, xb, yb)
            if record is None:
                record = find_via(placed, layers, layer_b, layer_a, xb, yb, xa, ya)
            if record is None:
                raise SetupError(f"{report}:{number}: no via of {net} between {layer_a} ({xa} {ya}) "
                                 f"and {layer_b} ({xb} {yb}) in {definition}")
            record["current"] += current
            record["rows"] += 1
            seen.add(id(record))
            cut = record["via"]["cut"]
            if cut not in layers or layers[cut]["density"] is None:
                raise SetupError(f"{report}:{number}: cut layer {cut} has no DCCURRENTDENSITY in the LEF")

    # each via carries the sum of its segments, shared by its cuts
    for bucket in placed.buckets.values():
        for entry in bucket:
            record = entry[4]
            if id(record) not in seen:
                continue
            seen.discard(id(record))
            via = record["via"]
            cut = via["cut"]
            per_cut = record["current"] / via["cuts"]
            ratio = per_cut * 1e3 / limit_of(cut, layers, via["cut_area"])
            place = (f"{record['name']} at ({record['x']:.3f} {record['y']:.3f}), {via['cuts']} cuts, "
                     f"{record['current']:.3e} A")
            key = (net, cut)
            counts[key] += 1
            if ratio > 1:
                over[key] += 1
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, place)


def main():
    parser = argparse.ArgumentParser(
        description="Current density of the power grid, from the sign-off current reports, "
                    "against the DC limits (DCCURRENTDENSITY AVERAGE) of the technology LEF.")
    parser.add_argument("inputs", nargs="+",
                        help="sign-off output folders or NET.current.csv files, and the technology LEF")
    options = parser.parse_args()

    worst, over, counts, minimum = {}, defaultdict(int), defaultdict(int), defaultdict(int)
    try:
        lefs, reports = inputs(options.inputs)
        layers, lef_vias = {}, {}
        for lef in lefs:
            if not os.path.isfile(lef):
                raise SetupError(f"no LEF {lef}")
            read_lef(lef, layers, lef_vias)
            check_layers(layers, lef)
        if not any(layer["density"] for layer in layers.values()):
            raise SetupError("the LEF has no DCCURRENTDENSITY")
        for report in reports:
            if not os.path.isfile(report):
                raise SetupError(f"no current report {report}")
            print(f"reading {report}")
            check_report(report, layout_of(report), layers, lef_vias, worst, over, counts, minimum)
    except (SetupError, StopIteration, KeyError, ValueError, IndexError, OSError) as error:
        print(f"em: cannot run: {error}")
        return 2

    print(f"{'net':<8} {'layer':<10} {'items':>8} {'over':>6} {'worst':>8}  place")
    for key in sorted(worst):
        net, layer = key
        ratio, place = worst[key]
        note = f" ({minimum[key]} at minimum width)" if minimum[key] else ""
        print(f"{net:<8} {layer:<10} {counts[key]:>8} {over[key]:>6} {ratio:>8.4f}  {place}{note}")
    total = sum(over.values())
    if total:
        print(f"FAIL: {total} segments or vias over the DC current limit")
        return 1
    print("PASS: every segment and via within the DC current limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
