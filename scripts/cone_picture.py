#!/usr/bin/env python3
"""Draw the R channel's cone over the placed cells of a DEF as a PNG."""
import argparse
import fnmatch
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "cell": (70, 70, 70),
    "macro": (120, 60, 70),
    "lookup": (255, 200, 0),
    "cone": (0, 200, 255),
    "end": (255, 60, 60),
    "pin": (120, 255, 120),
}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    outline = list(zip(die[0::2], die[1::2]))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("no COMPONENTS section in " + path)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
        name, master, x, y = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for block in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", block)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if name and place:
            pins.append((name.group(1).replace("\\", ""), int(place.group(1)), int(place.group(2))))
    return units, outline, components, pins


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", open(path).read(), re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("cone_list")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cone-pattern", default="")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    units, outline, components, pins = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    kinds = {}
    for line in open(args.cone_list):
        words = line.split()
        if len(words) == 2 and words[0] in ("lookup", "cone", "end"):
            kinds[words[1].replace("\\", "")] = words[0]
    if args.cone_pattern:
        for name in components:
            if fnmatch.fnmatchcase(name, args.cone_pattern):
                kinds[name] = "cone"
    found = sum(1 for name in kinds if name in components)
    if not found:
        sys.exit("no cell of the list is in " + args.def_file)

    x_max = max(x for x, _ in outline)
    y_max = max(y for _, y in outline)
    scale = args.width / x_max
    height = int(y_max * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)

    def point(x, y):
        return min(height - 1, max(0, height - 1 - int(y * scale))), min(args.width - 1, max(0, int(x * scale)))

    for name, (master, x, y) in components.items():
        if master in sizes:
            width, tall = sizes[master]
            row_top, column = point(x, y + tall * units)
            row_bottom, column_end = point(x + width * units, y)
            image[row_top:row_bottom + 1, column:column_end + 1] = COLOURS["macro"]
        elif name not in kinds and not re.search(r"__(fill|tap|decap|diode)", master):
            image[point(x, y)] = COLOURS["cell"]
    for kind in ("lookup", "cone", "end"):
        for name, own in kinds.items():
            if own != kind or name not in components:
                continue
            row, column = point(components[name][1], components[name][2])
            image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = COLOURS[kind]
    for name, x, y in pins:
        if re.match(r"ddr_r(id|last|valid)", name):
            row, column = point(x, y)
            image[max(0, row - 3):row + 4, max(0, column - 3):column + 4] = COLOURS["pin"]
    for index, (x, y) in enumerate(outline):
        x_next, y_next = outline[(index + 1) % len(outline)]
        for step in range(200):
            image[point(x + (x_next - x) * step / 200, y + (y_next - y) * step / 200)] = (200, 200, 200)
    write_png(args.output, image)
    print(f"{found} cells of the list drawn")


if __name__ == "__main__":
    main()
