#!/usr/bin/env python3
"""Draw a metal fix over its layout as a PNG.

Left: the whole die, with the other cells grey, macros dark red and the box
of the right panel. Right: that box, with the other cells grey, the spare
cells that the fix uses in cyan, its other spare clusters dim blue, and the
fix's wires by layer (met1 orange, met2 green, met3 and above white).
"""

import argparse
import re
import sys

import numpy

from cone_picture import read_def, read_sizes, write_png

WIRE_COLOURS = {"met1": (255, 150, 0), "met2": (60, 255, 90)}


def fix_wires(path, nets):
    text = open(path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    wires = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in nets:
            continue
        body = " ".join(entry.split("\n"))
        for statement in re.split(r"\+ ROUTED | NEW ", body)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            points = []
            for index, token in enumerate(tokens):
                if token == "(" and index + 2 < len(tokens) and tokens[index - 1] != "RECT":
                    x, y = tokens[index + 1], tokens[index + 2]
                    if not re.match(r"-?\d+|\*", x):
                        continue
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for start, end in zip(points, points[1:]):
                wires.append((layer, start, end))
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("table", help="the fix's table; its spare cells are drawn")
    parser.add_argument("nets", help="the fix's nets, the first word of each line")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--box", default="700,650,1350,1500", help="x0,y0,x1,y1 in um of the right panel")
    parser.add_argument("--height", type=int, default=900)
    args = parser.parse_args()

    units, outline, components, _ = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    used = {line.split(",")[0] for line in open(args.table) if line.startswith("spare_")}
    clusters = {re.match(r"(spare_[a-z]+_\d+)_", name).group(1) for name in used}
    nets = {line.split()[0] for line in open(args.nets) if line.strip()}
    wires = fix_wires(args.def_file, nets)
    if not wires or not used <= set(components):
        sys.exit("the fix's wires or spare cells are not in " + args.def_file)

    x_max = max(x for x, _ in outline)
    y_max = max(y for _, y in outline)
    box = [float(value) * units for value in args.box.split(",")]

    def panel(x0, y0, x1, y1, height, detail):
        scale = height / (y1 - y0)
        width = int((x1 - x0) * scale) + 1
        image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

        def point(x, y):
            return (min(height - 1, max(0, height - 1 - int((y - y0) * scale))),
                    min(width - 1, max(0, int((x - x0) * scale))))

        for name, (master, x, y) in components.items():
            if master in sizes:
                w, h = sizes[master]
                top, left = point(x, y + h * units)
                bottom, right = point(x + w * units, y)
                image[top:bottom + 1, left:right + 1] = (120, 60, 70)
            elif not re.search(r"__(fill|tap|decap|diode)", master) and x0 <= x <= x1 and y0 <= y <= y1:
                image[point(x, y)] = (80, 80, 80)
        if detail:
            for name, (master, x, y) in components.items():
                cluster = re.match(r"(spare_[a-z]+_\d+)_", name)
                if cluster and cluster.group(1) in clusters and name not in used:
                    row, column = point(x, y)
                    image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = (40, 70, 160)
            for layer, start, end in wires:
                colour = WIRE_COLOURS.get(layer, (255, 255, 255))
                steps = max(2, int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) * scale) + 1)
                for step in range(steps + 1):
                    row, column = point(start[0] + (end[0] - start[0]) * step / steps,
                                        start[1] + (end[1] - start[1]) * step / steps)
                    image[row:row + 2, column:column + 2] = colour
            for name in used:
                _, x, y = components[name]
                row, column = point(x, y)
                image[max(0, row - 3):row + 4, max(0, column - 3):column + 4] = (0, 230, 255)
        else:
            corners = [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]
            for index, (x, y) in enumerate(corners):
                x_next, y_next = corners[(index + 1) % 4]
                for step in range(400):
                    row, column = point(x + (x_next - x) * step / 400, y + (y_next - y) * step / 400)
                    image[row:row + 2, column:column + 2] = (0, 230, 255)
        for index, (x, y) in enumerate(outline):
            x_next, y_next = outline[(index + 1) % len(outline)]
            for step in range(400):
                image[point(x + (x_next - x) * step / 400, y + (y_next - y) * step / 400)] = (200, 200, 200)
        return image

    whole = panel(0, 0, x_max, y_max, args.height, False)
    detail = panel(box[0], box[1], box[2], box[3], args.height, True)
    gap = numpy.full((args.height, 12, 3), 255, dtype=numpy.uint8)
    write_png(args.output, numpy.concatenate([whole, gap, detail], axis=1))
    print(f"{len(used)} spare cells and {len(wires)} wire segments of {len(nets)} nets drawn")


if __name__ == "__main__":
    main()
