"""Reading DEF and LEF for the pictures, and a small raster canvas that ImageMagick finishes."""

import re
import subprocess

import numpy as np

SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna)")
SKIPPED_PINS = {"SCD", "SCE", "CLK", "GCLK"}


def read_lef(paths):
    """Each macro's class, size and the side that its signal pins face, from LEF views."""
    macros = {}
    for path in paths:
        macro = pin = None
        use = "SIGNAL"
        in_obstruction = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "size": (0.0, 0.0), "pins": [], "directions": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1].rstrip(";")
            elif words[0] == "DIRECTION" and pin:
                macro["directions"][pin] = words[1].rstrip(";")
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1:
                in_obstruction = False
            elif words[0] == "RECT" and pin and not in_obstruction and use == "SIGNAL":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macro["pins"].append(((x1 + x2) / 2, (y1 + y2) / 2))
    for macro in macros.values():
        macro["pin_side"] = pin_side(macro)
    return macros


def pin_side(macro):
    width, height = macro["size"]
    if not macro["pins"] or macro["class"] != "BLOCK":
        return None
    x, y = np.mean(macro["pins"], axis=0)
    distances = {"S": y, "N": height - y, "W": x, "E": width - x}
    return min(distances, key=distances.get)


def oriented(side, orientation):
    """The side that a macro's side faces once placed with a DEF orientation."""
    mirror_y = {"N": "S", "S": "N", "E": "E", "W": "W"}
    mirror_x = {"N": "N", "S": "S", "E": "W", "W": "E"}
    rotate_180 = {"N": "S", "S": "N", "E": "W", "W": "E"}
    rotate_90 = {"N": "W", "W": "S", "S": "E", "E": "N"}
    if side is None:
        return None
    if orientation == "FS":
        return mirror_y[side]
    if orientation == "FN":
        return mirror_x[side]
    if orientation == "S":
        return rotate_180[side]
    if orientation == "E":
        return rotate_90[rotate_180[rotate_90[side]]]
    if orientation == "W":
        return rotate_90[side]
    return side


def read_def(path, nets=False, stripes=False):
    """Die, components, pins and, when asked, the nets' instance pins and the supply stripes."""
    design = {"components": {}, "pins": [], "nets": [], "stripes": []}
    units = 1000.0
    section = None
    net = None
    collecting = False
    special_net = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                units = float(words[3])
            elif head == "DESIGN":
                design["name"] = words[1]
            elif head == "DIEAREA":
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                design["die"] = (values[0], values[1], values[2], values[3])
            elif head in ("COMPONENTS", "PINS") or (head == "NETS" and nets) or (head == "SPECIALNETS" and stripes):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS" and head == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", line)
            if placed:
                x, y, orientation = placed.groups()
                design["components"][words[1]] = (words[2], float(x) / units, float(y) / units, orientation)

        elif section == "PINS":
            if head == "-":
                pin = {"name": words[1], "layer": None, "box": None, "at": None}
                design["pins"].append(pin)
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if layer and pin["box"] is None:
                pin["layer"] = layer.group(1)
                pin["box"] = tuple(float(value) / units for value in layer.groups()[1:])
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", line)
            if placed:
                pin["at"] = (float(placed.group(1)) / units, float(placed.group(2)) / units)

        elif section == "NETS":
            if head == "-":
                net = []
                design["nets"].append(net)
                collecting = True
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if collecting:
                text = line
                if "+" in line or ";" in line:
                    text = re.split(r"[+;]", line)[0]
                    collecting = False
                for instance, pin_name in re.findall(r"\( (\S+) (\S+) \)", text):
                    if instance != "PIN" and pin_name not in SKIPPED_PINS:
                        net.append((instance, pin_name))

        elif section == "SPECIALNETS":
            if head == "-":
                special_net = words[1]
            wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if wire:
                layer, width, shape, x1, y1, x2, y2 = wire.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if int(width) > 0:
                    ends = [float(value) / units for value in (x1, y1, x2, y2)]
                    design["stripes"].append((special_net, layer, shape, int(width) / units, *ends))
    return design


def placed_box(master, x, y, orientation, masters):
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_edge(pin, die):
    x, y = pin["at"]
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def pin_group(name):
    return re.split(r"[_\[]", name)[0]


def hex_colour(text):
    text = text.lstrip("#")
    return np.array([int(text[index:index + 2], 16) for index in (0, 2, 4)], dtype=float)


def box_sum(array, radius):
    """Sum over a (2 radius + 1) square around each pixel of the last two axes."""
    if radius <= 0:
        return array
    padded = np.pad(array, [(0, 0)] * (array.ndim - 2) + [(radius + 1, radius), (radius + 1, radius)])
    total = padded.cumsum(axis=-1).cumsum(axis=-2)
    size = 2 * radius + 1
    return total[..., size:, size:] - total[..., :-size, size:] - total[..., size:, :-size] + total[..., :-size, :-size]


class Canvas:
    """A picture of a die: microns map to pixels with north up, and text goes to ImageMagick."""

    def __init__(self, die, width, left, right, top, bottom):
        self.die = die
        self.scale = (width - left - right) / (die[2] - die[0])
        self.left = left
        self.top = top
        self.width = width
        self.height = top + bottom + int(round((die[3] - die[1]) * self.scale))
        self.pixels = np.full((self.height, self.width, 3), 255.0)
        self.drawing = []

    def px(self, x):
        return self.left + (x - self.die[0]) * self.scale

    def py(self, y):
        return self.top + (self.die[3] - y) * self.scale

    def span(self, x1, y1, x2, y2, grow=False):
        """Pixel rows and columns of a box in microns; with grow, at least one pixel each way."""
        column_low, column_high = self.px(x1), self.px(x2)
        row_low, row_high = self.py(y2), self.py(y1)
        columns = [int(round(column_low)), int(round(column_high))]
        rows = [int(round(row_low)), int(round(row_high))]
        if grow:
            columns[1] = max(columns[1], columns[0] + 1)
            rows[1] = max(rows[1], rows[0] + 1)
        columns = [min(max(value, 0), self.width) for value in columns]
        rows = [min(max(value, 0), self.height) for value in rows]
        return slice(*rows), slice(*columns)

    def fill(self, box, colour, alpha=1.0, grow=True):
        rows, columns = self.span(*box, grow=grow)
        region = self.pixels[rows, columns]
        region[...] = region * (1 - alpha) + hex_colour(colour) * alpha

    def fill_pixels(self, rows, columns, colour, alpha=1.0):
        rows = slice(max(rows.start, 0), min(rows.stop, self.height))
        columns = slice(max(columns.start, 0), min(columns.stop, self.width))
        region = self.pixels[rows, columns]
        region[...] = region * (1 - alpha) + hex_colour(colour) * alpha

    def frame(self, box, colour, width=1, alpha=1.0):
        rows, columns = self.span(*box, grow=True)
        self.frame_pixels(rows.start, rows.stop, columns.start, columns.stop, colour, width, alpha)

    def frame_pixels(self, top, bottom, left, right, colour, width=1, alpha=1.0):
        self.fill_pixels(slice(top, top + width), slice(left, right), colour, alpha)
        self.fill_pixels(slice(bottom - width, bottom), slice(left, right), colour, alpha)
        self.fill_pixels(slice(top + width, bottom - width), slice(left, left + width), colour, alpha)
        self.fill_pixels(slice(top + width, bottom - width), slice(right - width, right), colour, alpha)

    def blend(self, image, alpha):
        """Lays an RGB array over the die, with a per-pixel alpha."""
        rows, columns = self.span(*self.die)
        region = self.pixels[rows, columns]
        region[...] = region * (1 - alpha[..., None]) + image * alpha[..., None]

    def text(self, x, y, words, size=12, colour="#202020", anchor="start", bold=False, angle=0, under=None):
        """Text at pixel x, y (its baseline); under draws a white box behind it."""
        font = "DejaVu-Sans-Bold" if bold else "DejaVu-Sans"
        quoted = words.replace("\\", "\\\\").replace("'", "\\'")
        commands = ["push graphic-context", f"font '{font}'", f"font-size {size}", f"text-anchor {anchor}",
                    f"translate {x:.1f},{y:.1f}", f"rotate {angle}"]
        if under:
            width = 0.6 * size * len(words)
            start = {"start": 0, "middle": -width / 2, "end": -width}[anchor]
            commands += [f"fill '{under}'", "stroke none",
                         f"rectangle {start - 2:.1f},{-size:.1f} {start + width + 2:.1f},{0.3 * size:.1f}"]
        commands += [f"fill '{colour}'", "stroke none", f"text 0,0 '{quoted}'", "pop graphic-context"]
        self.drawing.extend(commands)

    def save(self, path, comment, colours=128):
        """Writes a palette PNG with the text drawn on and a comment naming the generator and inputs."""
        header = f"P6 {self.width} {self.height} 255\n".encode()
        raster = np.clip(np.round(self.pixels), 0, 255).astype(np.uint8).tobytes()
        drawing = ["-draw", "\n".join(self.drawing)] if self.drawing else []
        command = ["convert", "ppm:-", *drawing, "+dither",
                   "-colors", str(colours), "-set", "comment", comment,
                   "-define", "png:exclude-chunks=date,time,bKGD,cHRM", f"PNG8:{path}"]
        subprocess.run(command, input=header + raster, check=True)
