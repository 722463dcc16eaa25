#!/usr/bin/env python3
"""Compare the masks of two GDS files of one layout around a metal fix.

The DEFs of the two layouts differ only in the nets of the fix (the splice
proves it), so their GDS files can differ only where those nets' shapes
changed. In each of the given windows every drawn layer is flattened from
both files, cells included, and merged, and the exclusive OR is that mask's
change. A layer with no change in any window is the same mask. Fails if a
layer outside --allowed changes.
"""

import argparse
import sys

import klayout.db as db

NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp",
}
DRAWN = (20, 44)


def window_region(layout, key, box):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec_overlapping(index, box))
    return region & db.Region(box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("windows", help="lines of NAME x0 y0 x1 y1 in um")
    parser.add_argument("report")
    parser.add_argument("--allowed", default="", help="layer names that may change, space separated")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    dbu = layouts[0].dbu
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype in DRAWN:
                keys.add((info.layer, info.datatype))

    windows = []
    for line in open(args.windows):
        name, *box = line.split()
        x0, y0, x1, y1 = (round(float(value) / dbu) for value in box)
        windows.append((name, db.Box(x0, y0, x1, y1)))
    if not windows:
        sys.exit("FAIL no window to compare")

    # Windows overlap, so each layer's shapes are gathered over all of them
    # before the comparison.
    changes = {}
    for key in sorted(keys):
        before = db.Region()
        after = db.Region()
        for name, box in windows:
            before += window_region(layouts[0], key, box)
            after += window_region(layouts[1], key, box)
        difference = before.merged() ^ after.merged()
        if not difference.is_empty():
            changes[key] = (difference.count(), difference.area() * dbu * dbu)

    with open(args.report, "w") as report:
        report.write(f"{len(windows)} windows around the fix's nets, {len(keys)} drawn layers compared in each\n")
        report.write(f"{'layer':>9} {'name':8} {'XOR polygons':>12} {'XOR area um2':>13}\n")
        for key in sorted(keys):
            count, area = changes.get(key, (0, 0.0))
            report.write(f"{key[0]:>5}/{key[1]:<3} {NAMES.get(key, ''):8} {count:12} {area:13.4f}\n")
        names = [NAMES.get(key, f"{key[0]}/{key[1]}") for key in sorted(changes)]
        report.write(f"\nmask layers changed: {' '.join(names) if names else 'none'}\n")
        report.write(f"masks: {len(names)}\n")
    print(open(args.report).read(), end="")

    outside = [name for name in names if name not in set(args.allowed.split())]
    if outside:
        sys.exit(f"FAIL layers outside the allowed set changed: {' '.join(outside)}")
    print("PASS only allowed layers changed")


if __name__ == "__main__":
    main()
