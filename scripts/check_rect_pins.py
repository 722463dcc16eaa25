import fnmatch
import sys

PIN_LENGTH = 2.0
LAYERS = {"north": "met2", "south": "met2", "west": "met3", "east": "met3"}
AXES = {"north": "X", "south": "X", "west": "Y", "east": "Y"}

# Middle of the channel between the west and middle macro columns
WEST_COLUMN = 78.2
MIDDLE_COLUMN = 857.44
RAM_WIDTH = 683.1
CHANNEL = (WEST_COLUMN + RAM_WIDTH + MIDDLE_COLUMN) / 2
ROOT_REACH = 30.0
ROOTS = ["core_clk", "scan_en"]


def lane(bus, index):
    return [f"{bus}[{bit}]" for bit in range(32 * index, 32 * index + 32)]


# PIN ORDER
# A list is held name by name, a set only as a whole. The order inside the
# strobes, AW, B, AR and the R handshake, ID and response is left open.
NORTH = [lane("ddr_wdata", 2), lane("ddr_wdata", 0),
         {"ddr_wstrb*"}, {"ddr_wvalid"}, {"ddr_wready"}, {"ddr_wlast"},
         {"ddr_aw*"}, {"ddr_b*"}, lane("ddr_wdata", 1), {"ddr_ar*"},
         {"ddr_rvalid", "ddr_rready", "ddr_rlast", "ddr_rid*", "ddr_rresp*"},
         lane("ddr_rdata", 0), lane("ddr_rdata", 2), lane("ddr_rdata", 1), lane("ddr_rdata", 3),
         lane("ddr_wdata", 3)]
WEST = [["s_axis_tvalid", "s_axis_tready"] + [f"s_axis_tdata[{bit}]" for bit in range(128)]]
SOUTH = [["m_axis_tvalid"] + [f"m_axis_tuser[{bit}]" for bit in range(16)]
         + [f"m_axis_tdata[{bit}]" for bit in range(128)]]

# EDGES AND ROWS
SIDES = [
    ("north_side", "north", None, ["ddr_*"]),
    ("west_side", "west", None, ["s_axis_*"]),
    ("south_east", "south", "east", ["m_axis_*"]),
    ("south_west", "south", "west",
     ["reg_*", "core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_*", "test_mode"]),
]
ROWS = [
    ("ddr", "north_side", "north", 100.0, 5.52, NORTH),
    ("s_axis", "west_side", "west", 1880.0, 4.76, WEST),
    ("m_axis", "south_east", "south", 1260.0, 7.36, SOUTH),
]


# Reads the header, the tracks and the pins, and stops at the end of PINS.
def read_def(path):
    units, die, declared = None, None, None
    tracks = {}
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(words[3])
            elif line.startswith("DIEAREA"):
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif line.startswith("TRACKS"):
                tracks[(words[-2], words[1])] = (int(words[2]), int(words[6]))
            elif line.startswith("PINS"):
                declared = int(words[1])
                break
        for line in handle:
            if line.startswith("END PINS"):
                break
            body.append(line)
    if units is None or die is None or declared is None:
        sys.exit(f"check_rect_pins.py: no UNITS, DIEAREA or PINS in {path}")
    pins = {}
    for statement in "".join(body).split(";"):
        tokens = statement.split()
        if len(tokens) > 1 and tokens[0] == "-":
            pins[tokens[1]] = tokens
    return units, die, tracks, declared, pins


def transform(box, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orientation]
    xs, ys = zip(*(turn(x, y) for x, y in corners))
    return min(xs), min(ys), max(xs), max(ys)


# Layer and absolute box of every shape, and the placement status of every port.
def shapes(tokens):
    found, pending, statuses = [], [], []
    for index, token in enumerate(tokens):
        if token == "LAYER":
            opening = tokens.index("(", index)
            numbers = [int(word) for word in tokens[opening:opening + 8] if word.lstrip("-").isdigit()]
            pending.append((tokens[index + 1], numbers))
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            statuses.append(token)
            for layer, box in pending:
                x1, y1, x2, y2 = transform(box, orientation)
                found.append((layer, (x + x1, y + y1, x + x2, y + y2)))
            pending = []
    return found, statuses


def on_edge(box, edge, half, die, reach):
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    middle = (left + right) / 2
    inside = left <= x1 and x2 <= right and bottom <= y1 and y2 <= top
    touching = {"north": y2 == top and top - y1 <= reach,
                "south": y1 == bottom and y2 - bottom <= reach,
                "west": x1 == left and x2 - left <= reach,
                "east": x2 == right and right - x1 <= reach}[edge]
    within = {None: True, "west": x2 <= middle, "east": x1 >= middle}[half]
    return inside and touching and within


def rank(groups, name):
    for number, group in enumerate(groups):
        if isinstance(group, list):
            if name in group:
                return number, group.index(name)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in group):
            return number, 0
    return None


def main(path):
    units, die, tracks, declared, pins = read_def(path)
    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")

    def um(value):
        return value / units

    # Count and status
    check("pin_count", len(pins) == declared, f"{len(pins)} pin statements, {declared} declared")
    geometry = {name: shapes(tokens) for name, tokens in pins.items()}
    unplaced = sorted(name for name, (_, statuses) in geometry.items()
                      if not statuses or any(status not in ("FIXED", "PLACED") for status in statuses))
    check("pin_status", not unplaced, f"neither FIXED nor PLACED {unplaced[:5]}")

    # The supply pins are met5 straps over the core, not edge pins.
    supply = sorted(name for name, tokens in pins.items() if "POWER" in tokens or "GROUND" in tokens)
    signals = sorted(set(pins) - set(supply))

    # Edges
    edge_of = {}
    members = {}
    for side, edge, half, patterns in SIDES:
        names = [name for name in signals if name not in edge_of
                 and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        edge_of.update((name, edge) for name in names)
        off = [name for name in names if not geometry[name][0]
               or not all(on_edge(box, edge, half, die, PIN_LENGTH * units) for _, box in geometry[name][0])]
        members[side] = [name for name in names if name not in off]
        place = f"the {half} half of the {edge} edge" if half else f"the {edge} edge"
        check(side, not off, f"{len(names)} pins for {place}; elsewhere {off[:5]}")
    stray = [name for name in signals if name not in edge_of]
    check("unplanned", not stray, f"{len(signals)} signal pins, {len(supply)} supply pins {supply}; "
          f"in no pin group {stray[:5]}")

    # Layers and tracks
    wrong_layer, off_grid = [], []
    for name, edge in edge_of.items():
        for layer, (x1, y1, x2, y2) in geometry[name][0]:
            if layer != LAYERS[edge]:
                wrong_layer.append(name)
            start, step = tracks.get((layer, AXES[edge]), (None, None))
            doubled = x1 + x2 if AXES[edge] == "X" else y1 + y2
            if start is None or (doubled - 2 * start) % (2 * step):
                off_grid.append(name)
    check("pin_layers", not wrong_layer, f"met2 on the north and south edges, met3 on the west; "
          f"otherwise {sorted(set(wrong_layer))[:5]}")
    check("track_grid", not off_grid, f"centres along the edge off their layer's tracks {sorted(set(off_grid))[:5]}")

    # Order and spacing
    # Pins off their edge are left to the edge checks, so the rows hold only the
    # pins in place.
    for row, side, edge, first, pitch, groups in ROWS:
        axis = AXES[edge]
        place = {}
        for name in members[side]:
            x1, y1, x2, y2 = geometry[name][0][0][1]
            place[name] = (x1 + x2) / 2 if axis == "X" else (y1 + y2) / 2
        order = sorted(place, key=place.get)
        keys = [rank(groups, name) for name in order]
        unranked = [name for name, key in zip(order, keys) if key is None]
        behind = next((index for index in range(1, len(order)) if keys[index] and keys[index - 1]
                       and (keys[index] < keys[index - 1] or place[order[index]] == place[order[index - 1]])), None)
        detail = f"{len(order)} pins along {axis}"
        if order:
            detail += f", {order[0]} at {um(place[order[0]])} to {order[-1]} at {um(place[order[-1]])} um"
        if behind is not None:
            detail += f"; {order[behind]} at {um(place[order[behind]])} um after {order[behind - 1]}"
        if unranked:
            detail += f"; not in the order {unranked[:5]}"
        check(f"{row}_order", behind is None and not unranked, detail)

        _, step = tracks.get((LAYERS[edge], axis), (None, None))
        slack = step / units if step else 0.0
        misses = [(abs(um(place[name]) - first - index * pitch), name) for index, name in enumerate(order)]
        worst = max(misses, default=(0.0, None))
        check(f"{row}_spacing", bool(order) and worst[0] <= slack,
              f"{pitch} um apart from {first} um within {slack} um; worst {worst[1]} off by {worst[0]:.3f} um")

    # Clock and scan enable roots
    far = []
    detail = []
    for name in ROOTS:
        boxes = geometry.get(name, ([], []))[0]
        centre = um(boxes[0][1][0] + boxes[0][1][2]) / 2 if boxes else None
        detail.append(f"{name} at {centre} um")
        if centre is None or abs(centre - CHANNEL) > ROOT_REACH:
            far.append(name)
    check("root_channel", not far, f"within {ROOT_REACH} um of x {CHANNEL:.2f} um: {', '.join(detail)}")

    failures = results.count(False)
    print("PIN CHECK FAILED (%d)" % failures if failures else "PIN CHECK PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_rect_pins.py DEF")
    sys.exit(main(sys.argv[1]))
