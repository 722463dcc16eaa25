#!/usr/bin/env python3
"""Splice the routed nets of a metal-only fix into its start DEF.

Takes the fix's nets (their connections and wiring) from the router's DEF and
every other line from the start DEF, then compares the two layouts net by net
and writes the nets whose wiring changed and the layers of the shapes that
changed.
"""

import argparse
import re
import sys


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words and words[0] == "-":
            name = words[1]
            order.append(name)
            entries[name] = []
        if name is None:
            sys.exit(f"unparsed line in NETS: {line}")
        entries[name].append(line)
    return start, end, order, entries


def via_layers(lef_files):
    layers = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and words[:1] == ["LAYER"]:
                layers[name].append(words[1].rstrip(";"))
            elif name and words[:1] == ["END"]:
                name = None
    return layers


# Each routing statement becomes a set of shapes: wire segments between
# consecutive points, vias at a point and rectangles.
def shapes(entry, vias):
    text = " ".join(line.strip() for line in entry)
    found = set()
    for statement in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", text)[1:]:
        statement = re.split(r" \+ | ;", statement)[0]
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                extension = tokens[index + 3] if tokens[index + 3] != ")" else None
                previous = points[-1] if points else ("*", "*")
                point = (previous[0] if x == "*" else x, previous[1] if y == "*" else y)
                if points:
                    found.add(("wire", layer, points[-1], point))
                points.append(point)
                index += 5 if extension else 4
            elif token == "RECT":
                found.add(("rect", layer, points[-1], tuple(tokens[index + 2:index + 6])))
                index += 7
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                sys.exit(f"unsupported routing keyword {token}: {statement}")
            else:
                if token not in vias:
                    sys.exit(f"unknown via {token}: {statement}")
                found.add(("via", token, points[-1]))
                index += 1
        if len(points) == 1 and not any(s[0] in ("via", "rect") and s[2] == points[0] for s in found):
            found.add(("point", layer, points[0]))
    return found


def layers_of(shape_set, vias):
    layers = set()
    for shape in shape_set:
        if shape[0] == "via":
            layers.update(vias[shape[1]])
        else:
            layers.add(shape[1])
    return layers


def connections(entry):
    head = " ".join(line.strip() for line in entry)
    head = re.split(r"\+ ROUTED|\+ FIXED|\+ COVER", head)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("routed", nargs="+")
    parser.add_argument("nets", help="the fix's nets, one a line, as the router session wrote them")
    parser.add_argument("output")
    parser.add_argument("report")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--drc", action="append", default=[],
                        help="a marker report of the router: no marker may touch a net of the fix")
    parser.add_argument("--windows", help="a file for each changed net's box of changed shapes, in um, 2 um larger")
    parser.add_argument("--keepout", action="append", default=[],
                        help="NAME:x0,y0,x1,y1 in um, a region that no wire of the fix may enter")
    parser.add_argument("--layer-order", default="li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5")
    args = parser.parse_args()

    start_lines = open(args.start).read().split("\n")
    vias = via_layers(args.lef)
    begin, end, order, start_nets = nets_section(start_lines)

    # The first routed DEF holds the nets of pass a, the last those of pass b.
    passes = {"a": args.routed[0], "b": args.routed[-1]}
    routed = {}
    fix = []
    for line in open(args.nets):
        if not line.strip():
            continue
        name, _, route_pass = line.split()
        if route_pass not in routed:
            routed[route_pass] = nets_section(open(passes[route_pass]).read().split("\n"))[3]
        entry = routed[route_pass].get(name)
        if entry is None:
            sys.exit(f"the DEF of pass {route_pass} has no net {name}")
        if not any(re.search(r"\+ ROUTED", line) for line in entry):
            sys.exit(f"net {name} is not routed in pass {route_pass}")
        fix.append(name)
    routed_nets = {name: routed[route_pass][name] for route_pass in routed for name in fix
                   if name in routed[route_pass] and any("+ ROUTED" in line for line in routed[route_pass][name])}

    spliced = dict(start_nets)
    names = list(order)
    for name in fix:
        if name not in spliced:
            names.append(name)
        spliced[name] = routed_nets[name]

    output = start_lines[:begin] + [f"NETS {len(names)} ;"]
    for name in names:
        output += spliced[name]
    output += start_lines[end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))

    # COMPARISON
    rows = []
    windows = []
    changed_layers = set()
    for name in names:
        before = start_nets.get(name, [])
        after = spliced[name]
        if before == after:
            continue
        if name not in fix:
            sys.exit(f"net {name} changed but is not one of the fix's nets")
        old = shapes(before, vias) if before else set()
        new = shapes(after, vias)
        removed = old - new
        added = new - old
        layers = layers_of(removed | added, vias)
        changed_layers |= layers
        pins_before = connections(before) if before else []
        pins_after = connections(after)
        kind = "new" if not before else ("rewired" if pins_before != pins_after else "rerouted")
        rows.append((name, kind, len(pins_after), len(removed), len(added), layers))
        points = [shape[2] for shape in removed | added] + [shape[3] for shape in removed | added if shape[0] == "wire"]
        xs = [float(point[0]) / 1000 for point in points]
        ys = [float(point[1]) / 1000 for point in points]
        windows.append((name, min(xs) - 2, min(ys) - 2, max(xs) + 2, max(ys) + 2))

    clock_nets = [name for name in names if any("+ USE CLOCK" in line for line in spliced[name])]
    clock_changed = [name for name in clock_nets if name in {row[0] for row in rows}]
    if clock_changed:
        sys.exit(f"clock nets rewired: {' '.join(clock_changed)}")

    markers = []
    fixed = set(fix)
    for path in args.drc:
        text = open(path).read()
        for block in text.split("violation type: ")[1:]:
            kind = block.split("\n")[0].strip()
            sources = re.search(r"srcs: (.*)", block).group(1).split()
            nets = {source[4:] for source in sources if source.startswith("net:")}
            if nets & fixed:
                sys.exit(f"router marker {kind} on the fix's net {' '.join(sorted(nets & fixed))}")
            if "obstruction:" not in sources or len(nets) != 1:
                sys.exit(f"router marker {kind} between {' '.join(sources)} is not between one net and an obstruction")
            markers.append(path)

    if args.windows:
        with open(args.windows, "w") as handle:
            for name, x0, y0, x1, y1 in windows:
                handle.write(f"{name} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")

    # KEEPOUTS
    # Every point of the fix's new wiring, wire ends and vias, must lie outside.
    entered = []
    for keepout in args.keepout:
        name, box = keepout.split(":")
        x0, y0, x1, y1 = (float(value) * 1000 for value in box.split(","))
        for net in fix:
            points = [shape[2] for shape in shapes(spliced[net], vias)] + \
                     [shape[3] for shape in shapes(spliced[net], vias) if shape[0] == "wire"]
            inside = [p for p in points if x0 <= float(p[0]) <= x1 and y0 <= float(p[1]) <= y1]
            if inside:
                entered.append(f"{net} enters {name}")
    if entered:
        sys.exit("; ".join(entered))

    order_of = {layer: index for index, layer in enumerate(args.layer_order.split())}
    with open(args.report, "w") as report:
        report.write(f"{'net':44} {'change':9} {'pins':>4} {'shapes out':>10} {'shapes in':>9}  layers\n")
        for name, kind, pins, removed, added, layers in rows:
            listed = " ".join(sorted(layers, key=lambda layer: order_of.get(layer, 99)))
            report.write(f"{name:44} {kind:9} {pins:4} {removed:10} {added:9}  {listed}\n")
        listed = " ".join(sorted(changed_layers, key=lambda layer: order_of.get(layer, 99)))
        report.write(f"\nnets whose wiring changed: {len(rows)}\n")
        report.write(f"other nets: {len(names) - len(rows)}, wiring unchanged, {len(clock_nets)} clock nets among them\n")
        for path in args.drc:
            count = markers.count(path)
            report.write(f"router markers in {path.split('/')[-1]}: {count}, each between a held net and an obstruction\n")
        for keepout in args.keepout:
            report.write(f"keepout {keepout}: no wire of the fix\n")
        report.write(f"layers changed: {listed}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
