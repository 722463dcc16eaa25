#!/usr/bin/env python3
"""Draw the clock gate copies of a DEF and the flops behind each as a PNG."""
import argparse
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "background": (0, 0, 0),
    "outline": (200, 200, 200),
    "cell": (75, 75, 75),
    "macro": (140, 55, 95),
    "ungated": (55, 70, 100),
    "gate": (255, 255, 255),
    "window": (255, 255, 160),
}

# Bright enough to stand out on grey and pink, and far apart in hue
PALETTE = [
    (255, 60, 60),
    (255, 160, 0),
    (255, 240, 0),
    (140, 255, 40),
    (0, 200, 80),
    (0, 230, 230),
    (40, 140, 255),
    (150, 90, 255),
    (255, 70, 230),
    (255, 170, 170),
]

FLOP = re.compile(r"__\w*df[a-z]+_\d+$")
GATE = re.compile(r"__sdlclkp_\d+$")
FILLER = re.compile(r"__(fill|tap|decap|diode)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


# DEF AND LEF
def statements(path):
    section = None
    parts = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section:
                if stripped.startswith("END " + section):
                    section = None
                    continue
                parts.append(stripped)
                if stripped.endswith(";"):
                    yield section, " ".join(parts)
                    parts = []
                continue
            word = stripped.split(" ", 1)[0]
            if word in ("COMPONENTS", "PINS", "NETS"):
                section = word
                yield word, ""
            elif word in ("UNITS", "DIEAREA"):
                yield word, stripped


def read_def(path):
    units = 1000
    outline = []
    components = {}
    clock_nets = {}
    sections = set()
    for section, text in statements(path):
        if not text:
            sections.add(section)
        elif section == "UNITS":
            units = int(text.split()[3])
        elif section == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", text)]
            outline = list(zip(values[0::2], values[1::2]))
        elif section == "COMPONENTS":
            words = text.split()
            place = PLACEMENT.search(text)
            if place:
                x, y, orientation = place.groups()
                components[words[1].replace("\\", "")] = (words[2], int(x), int(y), orientation)
        elif section == "NETS":
            head = text.split(" + ", 1)[0].rstrip(" ;")
            connections = [(cell.replace("\\", ""), pin) for cell, pin in CONNECTION.findall(head)]
            for cell, pin in connections:
                if pin == "GCLK" and GATE.search(components.get(cell, ("",))[0]):
                    clock_nets[cell] = connections
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, outline, components, clock_nets, sections


def read_lef(paths):
    masters = {}
    for path in paths:
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1\b", open(path).read(), re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "block": bool(kind and kind.group(1) == "BLOCK"),
                "pins": pins,
            }
    return masters


def oriented(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


# PICTURE
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


class Panel:
    def __init__(self, image, column, window, width):
        self.image = image
        self.column = column
        self.x0, self.y0, x1, y1 = window
        self.scale = (width - 1) / (x1 - self.x0)
        self.width = width
        self.height = int((y1 - self.y0) * self.scale) + 1

    def point(self, x, y):
        return self.height - 1 - int((y - self.y0) * self.scale), self.column + int((x - self.x0) * self.scale)

    def fill(self, row_top, row_bottom, column_left, column_right, colour):
        row_top, row_bottom = max(0, row_top), min(self.height - 1, row_bottom)
        column_left = max(self.column, column_left)
        column_right = min(self.column + self.width - 1, column_right)
        if row_top <= row_bottom and column_left <= column_right:
            self.image[row_top:row_bottom + 1, column_left:column_right + 1] = colour

    def box(self, x0, y0, x1, y1, colour, gap=0):
        row_top, column_left = self.point(x0, y1)
        row_bottom, column_right = self.point(x1, y0)
        self.fill(row_top, row_bottom - gap, column_left, column_right - gap, colour)

    def dot(self, x, y, radius, colour):
        row, column = self.point(x, y)
        self.fill(row - radius, row + radius, column - radius, column + radius, colour)

    def line(self, x0, y0, x1, y1, colour):
        row_start, column_start = self.point(x0, y0)
        row_end, column_end = self.point(x1, y1)
        steps = max(abs(row_end - row_start), abs(column_end - column_start)) + 1
        rows = numpy.linspace(row_start, row_end, steps).round().astype(int)
        columns = numpy.linspace(column_start, column_end, steps).round().astype(int)
        keep = (rows >= 0) & (rows < self.height) & (columns >= self.column) & (columns < self.column + self.width)
        self.image[rows[keep], columns[keep]] = colour


# CLUSTER COLOURS
def colour_clusters(boxes, gates, margin):
    # Clusters whose boxes come within the margin should differ in colour, and
    # more so the closer their gates are, because their fans of lines then start
    # at one spot. The busiest cluster chooses first and takes the cheapest colour.
    boxes = numpy.array(boxes, dtype=float)
    gates = numpy.array(gates, dtype=float)
    apart_x = numpy.maximum(boxes[:, None, 0] - boxes[None, :, 2], boxes[None, :, 0] - boxes[:, None, 2])
    apart_y = numpy.maximum(boxes[:, None, 1] - boxes[None, :, 3], boxes[None, :, 1] - boxes[:, None, 3])
    spacing = numpy.abs(gates[:, None, :] - gates[None, :, :]).sum(axis=2)
    weight = numpy.where((apart_x < margin) & (apart_y < margin), margin / (spacing + margin), 0.0)
    numpy.fill_diagonal(weight, 0.0)
    colours = numpy.full(len(boxes), -1)
    for index in numpy.argsort(-weight.sum(axis=1), kind="stable"):
        cost = numpy.zeros(len(PALETTE))
        chosen = colours >= 0
        numpy.add.at(cost, colours[chosen], weight[index, chosen])
        start = index % len(PALETTE)
        order = [(start + step) % len(PALETTE) for step in range(len(PALETTE))]
        colours[index] = min(order, key=lambda choice: cost[choice])
    return colours


def densest_window(points, side, outline):
    points = numpy.array(points, dtype=float)
    offsets = numpy.abs(points[:, None, :] - points[None, :, :])
    inside = (offsets <= side / 2).all(axis=2)
    best = int(numpy.argmax(inside.sum(axis=1)))
    centre_x, centre_y = points[inside[best]].mean(axis=0)
    x_max = max(x for x, _ in outline)
    y_max = max(y for _, y in outline)
    x0 = max(min(centre_x - side / 2, x_max - side), 0)
    y0 = max(min(centre_y - side / 2, y_max - side), 0)
    return x0, y0, x0 + side, y0 + side


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--zoom", default="", help="x0,y0,x1,y1 in um")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    units, outline, components, clock_nets, sections = read_def(args.def_file)
    if "NETS" not in sections:
        sys.exit("no NETS section in " + args.def_file)
    gates = sorted(name for name, (master, *_) in components.items() if GATE.search(master))
    if not gates:
        sys.exit("no sdlclkp cell in " + args.def_file)
    missing = [name for name in gates if name not in clock_nets]
    if missing:
        sys.exit(f"no GCLK net for {len(missing)} clock gates in {args.def_file}, first {missing[0]}")
    masters = read_lef(args.lef)

    def size(master):
        width, height = masters[master]["size"] if master in masters else (0.46, 2.72)
        return width * units, height * units

    # CLUSTERS
    flops = {}
    sram_pins = {}
    for gate in gates:
        for cell, pin in clock_nets[gate]:
            master = components.get(cell, ("",))[0]
            if FLOP.search(master):
                flops[cell] = gate
            elif masters.get(master, {}).get("block") and pin in masters[master]["pins"]:
                _, x, y, orientation = components[cell]
                width, height = size(master)
                pin_x, pin_y = (value * units for value in masters[master]["pins"][pin])
                pin_x, pin_y = oriented(pin_x, pin_y, width, height, orientation)
                sram_pins.setdefault(gate, []).append((x + pin_x, y + pin_y))
    members = {gate: [] for gate in gates}
    for cell, gate in flops.items():
        members[gate].append(cell)

    def centre(cell):
        master, x, y, orientation = components[cell]
        width, height = size(master)
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x + width / 2, y + height / 2

    boxes = []
    for gate in gates:
        xs, ys = zip(*(centre(cell) for cell in members[gate] + [gate]))
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    choices = colour_clusters(boxes, [centre(gate) for gate in gates], 20 * units)
    colour_of = {gate: PALETTE[choice] for gate, choice in zip(gates, choices)}

    if args.zoom:
        window = tuple(float(value) * units for value in args.zoom.split(","))
        if len(window) != 4 or window[2] <= window[0] or window[3] <= window[1]:
            sys.exit("--zoom takes x0,y0,x1,y1 in um with x1 > x0 and y1 > y0")
    else:
        window = densest_window([centre(gate) for gate in gates], 400 * units, outline)

    # DRAWING
    x_max = max(x for x, _ in outline)
    y_max = max(y for _, y in outline)
    die_height = int(y_max * (args.width - 1) / x_max) + 1
    zoom_width = int((die_height - 1) * (window[2] - window[0]) / (window[3] - window[1])) + 1
    image = numpy.zeros((die_height, args.width + 16 + zoom_width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]
    die = Panel(image, 0, (0, 0, x_max, y_max), args.width)
    zoom = Panel(image, args.width + 16, window, zoom_width)

    for panel, flop_radius, gate_radius in ((die, 1, 1), (zoom, 3, 4)):
        for name, (master, x, y, orientation) in components.items():
            if FILLER.search(master) or name in flops or GATE.search(master):
                continue
            width, height = size(master)
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            colour = COLOURS["ungated"] if FLOP.search(master) else COLOURS["cell"]
            if masters.get(master, {}).get("block"):
                panel.box(x, y, x + width, y + height, COLOURS["macro"])
            elif panel is zoom:
                panel.box(x, y, x + width, y + height, colour, 1)
            else:
                panel.dot(*centre(name), flop_radius if FLOP.search(master) else 0, colour)
        if panel is zoom:
            for cell, gate in flops.items():
                panel.line(*centre(gate), *centre(cell), colour_of[gate])
        for cell, gate in flops.items():
            panel.dot(*centre(cell), flop_radius, colour_of[gate])
        for gate in gates:
            for pin_x, pin_y in sram_pins.get(gate, []):
                panel.line(*centre(gate), pin_x, pin_y, COLOURS["gate"])
                panel.dot(pin_x, pin_y, 1, COLOURS["gate"])
        for gate in gates:
            panel.dot(*centre(gate), gate_radius + (2 if gate in sram_pins else 0), COLOURS["gate"])

    # Outline and window last, so no cell covers them
    corners = [(window[0], window[1]), (window[0], window[3]), (window[2], window[3]), (window[2], window[1])]
    for panel in (die, zoom):
        for polygon, colour in ((outline, COLOURS["outline"]), (corners, COLOURS["window"])):
            for index, (x, y) in enumerate(polygon):
                panel.line(x, y, *polygon[(index + 1) % len(polygon)], colour)
    write_png(args.output, image)

    counts = [len(members[gate]) for gate in gates]
    ungated = sum(1 for name, (master, *_) in components.items() if FLOP.search(master) and name not in flops)
    print(f"{len(gates)} gate copies, {len(flops)} gated flops, {ungated} ungated flops, "
          f"{sum(len(pins) for pins in sram_pins.values())} SRAM clock pins behind gates, "
          f"{sum(counts) / len(counts):.1f} flops per copy on average and {max(counts)} at most")


if __name__ == "__main__":
    main()
