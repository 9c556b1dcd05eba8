"""Draws a level's floorplan, or its power grid, from its final DEF as a small palette PNG.

    python3 picture.py DEF --lef LEF... [--block NAME=DEF] [--view floorplan|grid] --title TEXT --out PNG
"""

import argparse
import re
from collections import Counter, defaultdict

import numpy as np

from layout_draw import (SKIPPED_MASTERS, Canvas, box_sum, hex_colour, oriented, pin_edge, pin_group, placed_box,
                         read_def, read_lef)

# RTL units by the first level of the instance names, in data-flow order
UNITS = {
    "carrier_demod": [
        ("sample buffer", "u_buffer|u_smp_gate|smp_"),
        ("sequencer", "u_sequencer"),
        ("feedforward equalizer", "u_ffe"),
        ("carrier loop", "u_derotator|u_phase_detector|u_loop_filter|u_nco"),
        ("slicer and DFE", "u_slicer|u_dfe"),
        ("LMS", "u_lms"),
        ("demapper", "u_demapper"),
        ("LLR packer", "u_pack"),
        ("context", "u_context"),
        ("reference client", "u_refs"),
        ("configuration and hop", "u_regs|u_reset_sync|u_cfg_gate|u_hop_gate|cfg_|hop_"),
    ],
    "numfor_demod": [
        ("hop scheduler", "u_hop_scheduler|u_hop_sync|u_hop_relay|u_core_reset"),
        ("sample ingress", "u_smp_ingress"),
        ("sample distribution", "u_smp_distribute"),
        ("configuration", "u_cfg_decoder|u_cfg_relay"),
        ("reference server", "u_ref_server|u_ref_relay|u_ref_pin|g_ref_pin"),
        ("LLR merge", "u_llr_merge|u_llr_relay|u_llr_pin|g_llr_pin|ready_pin"),
    ],
}
CLOCK_TREE = re.compile(r"clkbuf|clkload|sram_clock")
UNIT_COLOURS = ["#1f77b4", "#ff7f0e", "#d62728", "#17becf", "#2ca02c", "#ffd92f", "#9467bd", "#f781bf",
                "#8c564b", "#a6d854", "#393b79", "#e6ab02"]
CLOCK_COLOUR = "#808080"
SPARE_COLOUR = "#e6007e"
SPARE = re.compile(r"^(spare_\d+)_")
PIN_COLOURS = {"llr": "#1b5e9c", "smp": "#b5450b", "cfg": "#2e7d32", "hop": "#7b1fa2", "ref": "#a0182e",
               "scan": "#00838f", "clk": "#6d4c41", "rst": "#c62828"}
OTHER_PIN_COLOURS = ["#455a64", "#827717", "#ad1457"]
GRID_COLOURS = {"Metal1": "#b8b8b8", "Metal4": "#8fb4d8", "Metal5": "#5b8fc7", "TopMetal1": "#d9822b",
                "TopMetal2": "#8e3b8e"}
GRID_SHAPES = ("STRIPE", "FOLLOWPIN", "RING")
GRID_ALPHA = {"Metal1": 0.3, "Metal4": 0.8, "Metal5": 0.8, "TopMetal1": 0.85, "TopMetal2": 0.9}
DIE_COLOUR = "#f4f4f2"
PARTITION_COLOUR = "#e4e6ea"
EDGE_COLOUR = "#303030"
STRAP_COLOUR = "#c9c9c9"


def first_level(name):
    return re.split(r"[.\[$]", name.replace("\\", ""))[0]


def vote(unnamed, unit, voters_of, clock):
    """One round: each cell takes the majority unit of its voters that already have one."""
    found = {}
    for name in unnamed:
        votes = Counter()
        for voters in voters_of[name]:
            known = [unit[voter] for voter in voters if unit.get(voter, clock) != clock]
            for index in known:
                votes[index] += 1.0 / len(known)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    return found


def assign_units(design, masters, table):
    """Each cell's unit, with registers and named instances by their name, other cells by their nets,
    and those left over and the clock tree under the index after the table's."""
    patterns = [(index, re.compile(f"^({pattern})")) for index, (_, pattern) in enumerate(table)]
    clock = len(table)
    unit = {}
    for name, (master, *_) in design["components"].items():
        if SKIPPED_MASTERS.match(master):
            continue
        level = first_level(name)
        if CLOCK_TREE.match(level):
            unit[name] = clock
            continue
        for index, pattern in patterns:
            if pattern.match(level):
                unit[name] = index
                break

    # A cell takes the majority unit of the cells that it drives, one level of logic a round, since
    # an RTL module holds the logic in front of its own registers. Cells that drive only ports then
    # take the majority of all cells on their nets.
    sinks_of = defaultdict(list)
    neighbours = defaultdict(list)
    for members in design["nets"]:
        if not 2 <= len(members) <= 64:
            continue
        names = [instance for instance, _ in members]
        drivers = [instance for instance, pin in members
                   if masters[design["components"][instance][0]]["directions"].get(pin) == "OUTPUT"]
        for driver in drivers:
            sinks_of[driver].append([name for name in names if name != driver])
        for name in names:
            neighbours[name].append([other for other in names if other != name])
    unnamed = [name for name, (master, *_) in design["components"].items()
               if name not in unit and not SKIPPED_MASTERS.match(master) and masters[master]["class"] != "BLOCK"]
    named = sum(1 for name in unit if masters[design["components"][name][0]]["class"] != "BLOCK")
    cells = named + len(unnamed)
    for voters_of in (sinks_of, neighbours):
        for _ in range(60):
            found = vote(unnamed, unit, voters_of, clock)
            if not found:
                break
            unit.update(found)
            unnamed = [name for name in unnamed if name not in found]
    print(f"picture: {cells} cells, {named} by name, {cells - named - len(unnamed)} by their nets, "
          f"{len(unnamed)} without a unit")
    unit.update((name, clock) for name in unnamed)
    return {name: index for name, index in unit.items()
            if masters[design["components"][name][0]]["class"] != "BLOCK"}


def unit_map(canvas, design, masters, unit, count):
    """Per pixel of the die, the dominant unit and the share of the area that cells cover."""
    die = design["die"]
    columns = int(round((die[2] - die[0]) * canvas.scale))
    rows = int(round((die[3] - die[1]) * canvas.scale))
    cover = np.zeros((count, rows, columns))
    for name, index in unit.items():
        master, x, y, orientation = design["components"][name]
        x1, y1, x2, y2 = placed_box(master, x, y, orientation, masters)
        column_low, column_high = (x1 - die[0]) * canvas.scale, (x2 - die[0]) * canvas.scale
        row_low, row_high = (die[3] - y2) * canvas.scale, (die[3] - y1) * canvas.scale
        first_column, last_column = int(column_low), min(int(np.ceil(column_high)), columns)
        first_row, last_row = int(row_low), min(int(np.ceil(row_high)), rows)
        edges_x = np.arange(first_column, last_column + 1)
        edges_y = np.arange(first_row, last_row + 1)
        share_x = np.clip(np.minimum(edges_x[1:], column_high) - np.maximum(edges_x[:-1], column_low), 0, None)
        share_y = np.clip(np.minimum(edges_y[1:], row_high) - np.maximum(edges_y[:-1], row_low), 0, None)
        cover[index, first_row:last_row, first_column:last_column] += np.outer(share_y, share_x)
    smooth = box_sum(cover, 1) / 9.0
    return smooth.argmax(axis=0), smooth.sum(axis=0)


def draw_cells(canvas, dominant, density, colours, strength):
    palette = np.array([hex_colour(colour) for colour in colours])
    alpha = np.clip(density / 0.4, 0, 1) * strength
    canvas.blend(palette[dominant], alpha)


def label_units(canvas, dominant, density, labels):
    """Names each large unit at the point deepest inside its cells, leaving out labels that would overlap."""
    taken = []
    masks = [(dominant == index) & (density > 0.2) for index in range(len(labels))]
    for index in sorted(range(len(labels)), key=lambda index: -masks[index].sum()):
        if masks[index].sum() < 0.01 * masks[index].size:
            continue
        depth = box_sum(masks[index].astype(float), 16)
        row, column = np.unravel_index(np.argmax(depth), depth.shape)
        x, y = canvas.left + column, canvas.top + row + 4
        half = 3.4 * len(labels[index]) + 4
        box = (x - half, y - 12, x + half, y + 4)
        if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] for other in taken):
            continue
        taken.append(box)
        canvas.text(x, y, labels[index], 11, "#101010", "middle", bold=True, under="#ffffffc0")


def macro_label(name, master):
    path = [part for part in name.replace("\\", "").split(".") if part != "u_macro"]
    size = re.search(r"_(\d+x\d+)_", master)
    return path[-1], size.group(1) if size else master


def draw_macros(canvas, macros, masters, unit_of_name, colours):
    """Each SRAM tinted by its unit, with a bar on the side that its pins face."""
    for name, (master, x, y, orientation) in macros.items():
        box = placed_box(master, x, y, orientation, masters)
        index = unit_of_name(name)
        tint = colours[index] if index is not None else "#9a9a9a"
        canvas.fill(box, "#ffffff")
        canvas.fill(box, tint, 0.35)
        canvas.frame(box, EDGE_COLOUR, 1)
        side = oriented(masters[master]["pin_side"], orientation)
        if side:
            bar = {"N": (box[0], box[3] - 3 / canvas.scale, box[2], box[3]),
                   "S": (box[0], box[1], box[2], box[1] + 3 / canvas.scale),
                   "W": (box[0], box[1], box[0] + 3 / canvas.scale, box[3]),
                   "E": (box[2] - 3 / canvas.scale, box[1], box[2], box[3])}[side]
            canvas.fill(bar, EDGE_COLOUR)
        instance, kind = macro_label(name, master)
        centre_x = canvas.px((box[0] + box[2]) / 2)
        centre_y = canvas.py((box[1] + box[3]) / 2)
        canvas.text(centre_x, centre_y - 1, instance, 11, EDGE_COLOUR, "middle", bold=True)
        canvas.text(centre_x, centre_y + 12, f"SRAM {kind}", 10, EDGE_COLOUR, "middle")


def pin_colour(prefix):
    return PIN_COLOURS.get(prefix, OTHER_PIN_COLOURS[sum(map(ord, prefix)) % len(OTHER_PIN_COLOURS)])


def draw_block_pins(canvas, block, x, y):
    """Short ticks inside a partition's edge where its own pins are."""
    die = block["die"]
    for pin in block["pins"]:
        if pin["at"] is None or pin["name"] in ("VDD", "VSS"):
            continue
        edge = pin_edge(pin, die)
        column, row = int(canvas.px(x + pin["at"][0])), int(canvas.py(y + pin["at"][1]))
        rows = {"N": slice(row, row + 5), "S": slice(row - 5, row)}.get(edge, slice(row, row + 1))
        columns = {"W": slice(column, column + 5), "E": slice(column - 5, column)}.get(edge, slice(column, column + 1))
        canvas.fill_pixels(rows, columns, pin_colour(pin_group(pin["name"])))


def draw_pins(canvas, design):
    """A tick at the die edge per pin, coloured and labelled by port prefix."""
    die = design["die"]
    groups = defaultdict(list)
    for pin in design["pins"]:
        if pin["at"] is None or pin["name"] in ("VDD", "VSS"):
            continue
        groups[(pin_edge(pin, die), pin_group(pin["name"]))].append(pin)
    tick = 7
    labels = defaultdict(list)
    for (edge, prefix), pins in groups.items():
        colour = pin_colour(prefix)
        for pin in pins:
            x, y = canvas.px(pin["at"][0]), canvas.py(pin["at"][1])
            if edge in ("N", "S"):
                row = canvas.py(die[3]) - tick if edge == "N" else canvas.py(die[1])
                canvas.fill_pixels(slice(int(row), int(row) + tick), slice(int(x), int(x) + 1), colour)
            else:
                column = canvas.px(die[0]) - tick if edge == "W" else canvas.px(die[2])
                canvas.fill_pixels(slice(int(y), int(y) + 1), slice(int(column), int(column) + tick), colour)
        along = [canvas.px(pin["at"][0]) if edge in ("N", "S") else canvas.py(pin["at"][1]) for pin in pins]
        text = f"{prefix}_* ({len(pins)})" if len(pins) > 1 else pins[0]["name"]
        labels[edge].append((min(along), max(along), text, colour))

    # labels along each edge, stepped outward where they would overlap
    for edge, entries in labels.items():
        ends = []
        for low, high, text, colour in sorted(entries):
            centre = (low + high) / 2
            half = 3.3 * len(text) + 4
            level = 0
            while level < len(ends) and ends[level] > centre - half:
                level += 1
            if level == len(ends):
                ends.append(0)
            ends[level] = centre + half
            offset = tick + 12 + 13 * level
            if edge == "N":
                canvas.text(centre, canvas.py(die[3]) - offset + 9, text, 11, colour, "middle")
            elif edge == "S":
                canvas.text(centre, canvas.py(die[1]) + offset, text, 11, colour, "middle")
            elif edge == "W":
                canvas.text(canvas.px(die[0]) - offset + 9, centre, text, 11, colour, "middle", angle=-90)
            else:
                canvas.text(canvas.px(die[2]) + offset, centre, text, 11, colour, "middle", angle=90)


def legend_layout(entries, width):
    """Pixel offsets of each swatch, in rows across the picture, and the number of rows."""
    x, row, places = 12, 0, []
    for _, name in entries:
        step = 21 + 6.6 * len(name) + 18
        if x + step > width - 8:
            x, row = 12, row + 1
        places.append((x, row))
        x += step
    return places, row + 1


def draw_legend(canvas, entries, top):
    places, _ = legend_layout(entries, canvas.width)
    for (colour, name), (x, row) in zip(entries, places):
        y = top + 17 * row
        canvas.fill_pixels(slice(int(y) - 9, int(y) + 2), slice(int(x), int(x) + 16), colour)
        if colour in ("#ffffff", DIE_COLOUR):
            canvas.frame_pixels(int(y) - 9, int(y) + 2, int(x), int(x) + 16, EDGE_COLOUR)
        canvas.text(x + 21, y + 1, name, 11, "#202020")


def draw_stripes(canvas, design, layers, alpha):
    for _, layer, shape, width, x1, y1, x2, y2 in design["stripes"]:
        if layer in layers and shape in GRID_SHAPES:
            half = width / 2
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            canvas.fill(box, layers[layer], alpha[layer])


def draw_spares(canvas, components, masters, x=0.0, y=0.0):
    """Each cluster of spare cells as a square of its own colour, at least 7 pixels wide."""
    clusters = defaultdict(list)
    for name, (master, cell_x, cell_y, orientation) in components.items():
        match = SPARE.match(name)
        if match and master in masters:
            clusters[match.group(1)].append(placed_box(master, x + cell_x, y + cell_y, orientation, masters))
    side = 7.0 / (canvas.px(1000.0) - canvas.px(0.0)) * 1000.0
    for boxes in clusters.values():
        centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        square = (centre_x - side / 2, centre_y - side / 2, centre_x + side / 2, centre_y + side / 2)
        canvas.fill(square, SPARE_COLOUR)
        canvas.frame(square, EDGE_COLOUR, 1)
    return len(clusters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a partition, to draw its macros")
    parser.add_argument("--view", choices=("floorplan", "grid"), default="floorplan")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", required=True, help="the run that the picture shows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file, nets=args.view == "floorplan", stripes=True)
    die = design["die"]
    if design["name"] not in UNITS:
        raise SystemExit(f"picture: no units listed for {design['name']}")
    table = UNITS[design["name"]]
    colours = UNIT_COLOURS[:len(table)] + [CLOCK_COLOUR]
    sram = {name: value for name, value in design["components"].items() if value[0].startswith("RM_")}
    partitions = {name: value for name, value in design["components"].items()
                  if masters.get(value[0], {}).get("class") == "BLOCK" and name not in sram}
    blocks = {}
    if args.view == "floorplan":
        for entry in args.block:
            master, path = entry.split("=", 1)
            blocks[master] = read_def(path)

    def unit_of_name(name):
        level = first_level(name)
        for index, (_, pattern) in enumerate(table):
            if re.match(f"^({pattern})", level):
                return index
        return None

    if args.view == "floorplan":
        entries = [(colours[index], label) for index, (label, _) in enumerate(table)]
        entries += [(CLOCK_COLOUR, "clock tree and other buffers"), (SPARE_COLOUR, "spare cell cluster"),
                    (STRAP_COLOUR, "TopMetal straps")]
    else:
        present = {layer for _, layer, shape, *_ in design["stripes"] if shape in GRID_SHAPES}
        entries = [(colour, layer) for layer, colour in GRID_COLOURS.items() if layer in present]
        entries += [("#ffffff", "SRAM")] if sram else []
        entries += [(PARTITION_COLOUR, "partition")] if partitions else []
    _, legend_rows = legend_layout(entries, args.width)
    canvas = Canvas(die, args.width, left=46, right=46, top=56, bottom=44 + 17 * legend_rows)
    canvas.fill(die, DIE_COLOUR)

    if args.view == "floorplan":
        draw_stripes(canvas, design, {"TopMetal1": STRAP_COLOUR, "TopMetal2": STRAP_COLOUR},
                     {"TopMetal1": 0.35, "TopMetal2": 0.35})
        unit = assign_units(design, masters, table)
        dominant, density = unit_map(canvas, design, masters, unit, len(colours))
        draw_cells(canvas, dominant, density, colours, 0.9)
        label_units(canvas, dominant, density, [label for label, _ in table])
    else:
        for master, x, y, orientation in partitions.values():
            canvas.fill(placed_box(master, x, y, orientation, masters), PARTITION_COLOUR)
        draw_stripes(canvas, design, GRID_COLOURS, GRID_ALPHA)

    # partitions as labelled blocks, with their own macros drawn faint
    for name, (master, x, y, orientation) in partitions.items():
        box = placed_box(master, x, y, orientation, masters)
        if args.view == "floorplan":
            canvas.fill(box, PARTITION_COLOUR)
            inner = blocks.get(master, {"components": {}})
            for inner_master, inner_x, inner_y, inner_orientation in inner["components"].values():
                if inner_master.startswith("RM_"):
                    canvas.fill(placed_box(inner_master, x + inner_x, y + inner_y, inner_orientation, masters),
                                "#c4c8d0")
            if master in blocks:
                draw_block_pins(canvas, blocks[master], x, y)
                draw_spares(canvas, inner["components"], masters, x, y)
            centre_x = canvas.px((box[0] + box[2]) / 2)
            centre_y = canvas.py((box[1] + box[3]) / 2)
            canvas.text(centre_x, centre_y, name, 15, EDGE_COLOUR, "middle", bold=True)
            canvas.text(centre_x, centre_y + 16, master, 12, EDGE_COLOUR, "middle")
        canvas.frame(box, EDGE_COLOUR, 2 if args.view == "floorplan" else 1)

    if args.view == "floorplan":
        draw_macros(canvas, sram, masters, unit_of_name, colours)
        draw_spares(canvas, design["components"], masters)
    else:
        for master, x, y, orientation in sram.values():
            canvas.frame(placed_box(master, x, y, orientation, masters), EDGE_COLOUR, 1)
    canvas.frame(die, EDGE_COLOUR, 1)
    draw_pins(canvas, design)

    width, height = die[2] - die[0], die[3] - die[1]
    view = "power grid" if args.view == "grid" else "floorplan"
    canvas.text(10, 18, f"{design['name']} {view}, {width:,.0f} x {height:,.0f} um, {args.title}", 13, "#202020",
                bold=True)
    draw_legend(canvas, entries, canvas.py(die[1]) + 44)

    inputs = " ".join([args.def_file] + [entry.split("=", 1)[1] for entry in args.block if blocks])
    canvas.save(args.out, f"drawn by flow/lib/picture.py ({args.view}) from {inputs}")


if __name__ == "__main__":
    main()
