"""Draws the global route's congestion from its route guides as a PNG heat map.

Each gcell shows the larger share of its horizontal and vertical edges that the guides' wires use,
of the tracks that the flow's layer adjustments leave, less the share that a macro's obstructions
cover on each layer. Colours run from blue (empty) over green and yellow to red (full); magenta marks
demand over capacity.

    python3 congestion.py DEF GUIDES TECH_LEF MACRO_LEF... --title TEXT --out PNG [--width 800]
"""

import argparse
import re

import numpy as np

from layout_draw import Canvas

GCELL_UM = 7.2
ADJUSTMENT = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15, "TopMetal1": 0.15}


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer:
            pitches.setdefault(layer, {})["direction"] = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches.setdefault(layer, {})["pitch"] = float(words[1])
    return {name: value for name, value in pitches.items() if name in ADJUSTMENT and "pitch" in value}


def macro_views(lefs):
    """Each macro's size and the share of its area that its obstructions cover on each layer."""
    views = {}
    for path in lefs:
        macro = layer = None
        in_obstruction = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                views[macro] = {"size": None, "blocked": {}}
            elif words[:1] == ["SIZE"] and macro:
                views[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["OBS"]:
                in_obstruction = True
            elif words[:1] == ["END"] and len(words) == 1:
                in_obstruction = False
            elif in_obstruction and words[:1] == ["LAYER"]:
                layer = words[1]
            elif in_obstruction and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                views[macro]["blocked"][layer] = views[macro]["blocked"].get(layer, 0.0) + (x2 - x1) * (y2 - y1)
    for view in views.values():
        width, height = view["size"]
        view["blocked"] = {layer: min(1.0, area / (width * height)) for layer, area in view["blocked"].items()}
    return views


def read_def(path, views):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros, names = [], []
    for name, master, x, y in re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", components):
        if master in views:
            width, height = views[master]["size"]
            macros.append((float(x) / units, float(y) / units, width, height, views[master]["blocked"]))
            names.append(name)
    return units, die, macros, names


def read_guides(path, units):
    segments = []
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4] in ADJUSTMENT:
            segments.append(([float(value) / units for value in words[:4]], words[4]))
    return segments


def heat_map(die, macros, segments, pitches):
    """Per gcell, the larger of its horizontal and vertical edge use over capacity."""
    # as in the router, the last row and column of gcells reach to the die's edge
    columns = int(die[2] // GCELL_UM)
    rows = int(die[3] // GCELL_UM)
    last_width = (die[2] - (columns - 1) * GCELL_UM) / GCELL_UM
    last_height = (die[3] - (rows - 1) * GCELL_UM) / GCELL_UM
    layers = sorted({layer for _, layer in segments} & set(pitches))
    capacity = {"HORIZONTAL": np.zeros((rows, columns)), "VERTICAL": np.zeros((rows, columns))}
    demand = {"HORIZONTAL": np.zeros((rows, columns)), "VERTICAL": np.zeros((rows, columns))}
    for layer in layers:
        direction = pitches[layer]["direction"]
        tracks = np.floor(GCELL_UM / pitches[layer]["pitch"]) * (1 - ADJUSTMENT[layer])
        layer_capacity = np.full((rows, columns), tracks)
        for x, y, width, height, blocked in macros:
            edges_x = np.arange(columns + 1) * GCELL_UM
            edges_y = np.arange(rows + 1) * GCELL_UM
            cover_x = np.clip(np.minimum(edges_x[1:], x + width) - np.maximum(edges_x[:-1], x), 0, None) / GCELL_UM
            cover_y = np.clip(np.minimum(edges_y[1:], y + height) - np.maximum(edges_y[:-1], y), 0, None) / GCELL_UM
            layer_capacity *= 1 - blocked.get(layer, 0.0) * np.outer(cover_y, cover_x)
        if direction == "HORIZONTAL":
            layer_capacity[-1, :] *= last_height
        else:
            layer_capacity[:, -1] *= last_width
        capacity[direction] += layer_capacity

    # A guide over several gcells along its layer's direction is a wire, which uses one track of
    # each gcell edge it crosses; guides of one gcell are vias and pin access.
    for (x1, y1, x2, y2), layer in segments:
        if layer not in layers:
            continue
        column_low, column_high = (min(columns - 1, int(np.floor(x / GCELL_UM + 1e-6))) for x in (x1, x2 - 1e-3))
        row_low, row_high = (min(rows - 1, int(np.floor(y / GCELL_UM + 1e-6))) for y in (y1, y2 - 1e-3))
        if pitches[layer]["direction"] == "HORIZONTAL" and column_high > column_low:
            demand["HORIZONTAL"][row_low, column_low:column_high] += 1
        elif pitches[layer]["direction"] == "VERTICAL" and row_high > row_low:
            demand["VERTICAL"][row_low:row_high, column_low] += 1
    with np.errstate(divide="ignore", invalid="ignore"):
        shares = [np.where(capacity[side] > 0, demand[side] / capacity[side], np.where(demand[side] > 0, np.inf, np.nan))
                  for side in capacity]
    share = np.fmax(*shares)
    return share


STOPS = np.array([0.0, 0.4, 0.7, 0.9, 1.0])
PALETTE = np.array([[40, 60, 170], [40, 170, 90], [220, 220, 40], [230, 120, 30], [200, 30, 30]])
OVER = [220, 40, 220]
BLOCKED = [30, 30, 30]


def colours(share):
    image = np.zeros(share.shape + (3,))
    for channel in range(3):
        image[..., channel] = np.interp(np.nan_to_num(share, nan=0.0), STOPS, PALETTE[:, channel])
    image[share > 1.0] = OVER
    image[np.isnan(share)] = BLOCKED
    return image


def draw(share, die, macros, names, title, width, out, inputs):
    canvas = Canvas(die, width, left=12, right=12, top=30, bottom=58)
    rows, columns = canvas.span(*die)
    pixel_x = (np.arange(columns.start, columns.stop) + 0.5 - canvas.left) / canvas.scale + die[0]
    pixel_y = die[3] - (np.arange(rows.start, rows.stop) + 0.5 - canvas.top) / canvas.scale
    gcell_x = np.clip((pixel_x // GCELL_UM).astype(int), 0, share.shape[1] - 1)
    gcell_y = np.clip((pixel_y // GCELL_UM).astype(int), 0, share.shape[0] - 1)
    canvas.pixels[rows, columns] = colours(share)[gcell_y[:, None], gcell_x[None, :]]

    # macros outlined, so the channels between them show
    for (x, y, macro_width, macro_height, _), name in zip(macros, names):
        box = (x, y, x + macro_width, y + macro_height)
        canvas.frame(box, "#ffffff", 2)
        label = [part for part in name.replace("\\", "").split(".") if part != "u_macro"][-1]
        canvas.text(canvas.px(x + macro_width / 2), canvas.py(y + macro_height / 2) + 5, label, 12, "#ffffff",
                    "middle", bold=True)
    canvas.frame(die, "#ffffff", 1)
    canvas.text(10, 19, title, 13, "#202020", bold=True)

    # colour scale
    top = canvas.py(die[1]) + 14
    left, length = 20, 300
    for step in range(length):
        share_here = step / (length - 1)
        colour = [np.interp(share_here, STOPS, PALETTE[:, channel]) for channel in range(3)]
        canvas.pixels[int(top):int(top) + 12, left + step] = colour
    for share_here in (0.0, 0.2, 0.4, 0.6, 0.8, 1.0):
        column = left + share_here * (length - 1)
        canvas.fill_pixels(slice(int(top) + 12, int(top) + 16), slice(int(column), int(column) + 1), "#202020")
        canvas.text(column, top + 28, f"{share_here:.0%}", 11, "#202020", "middle")
    canvas.text(left + length + 34, top + 11, "of the tracks used per gcell edge", 11, "#202020")
    for offset, colour, text in ((0, OVER, "over capacity"), (110, BLOCKED, "no tracks")):
        column = left + length + 34 + offset
        canvas.pixels[int(top) + 18:int(top) + 30, column:column + 16] = colour
        canvas.text(column + 21, top + 28, text, 11, "#202020")
    canvas.save(out, f"drawn by flow/lib/congestion.py from {inputs}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guides")
    parser.add_argument("tech_lef")
    parser.add_argument("macro_lefs", nargs="*")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", required=True, help="the run that the picture shows")
    args = parser.parse_args()

    units, die, macros, names = read_def(args.def_file, macro_views(args.macro_lefs))
    share = heat_map(die, macros, read_guides(args.guides, units), layer_pitches(args.tech_lef))
    design = re.search(r"^DESIGN (\S+)", open(args.def_file).read(4096), re.MULTILINE).group(1)
    title = f"{design} global route congestion ({GCELL_UM} um gcells), {args.title}"
    draw(share, die, macros, names, title, args.width, args.out, f"{args.def_file} {args.guides}")
    finite = share[np.isfinite(share)]
    print(f"congestion: {share.shape[1]} x {share.shape[0]} gcells, {int(np.sum(share > 1.0))} over capacity, "
          f"busiest {finite.max():.0%}")


if __name__ == "__main__":
    main()
