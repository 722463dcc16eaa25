#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

import numpy

UNITS = ["u_sched", "u_traj", "u_align", "u_rob", "u_compress", "u_wstage", "u_regs", "u_cfg_port"]
UNIT_ROWS = UNITS + ["spare pool", "others", "clock tree"]
CLASSES = ["flops", "clock gates", "tree buffers and inverters", "hold buffers", "other logic", "SRAMs"]
FIGURES = [
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("total", "power_mw"),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
FLOP = re.compile(r"__s?e?df")
GATE = re.compile(r"__s?dlclkp")
TREE_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf\w*|buf|inv|bufinv|bufbuf)_\d+$")
COPY = re.compile(r"_copy_\d+$")


class Failure(Exception):
    pass


# INPUTS
def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path}: no figures ({error})")
    missing = [key for _, key in FIGURES if key not in figures]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    return figures


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read the row {line.strip()!r}")
            if any(math.isnan(value) for value in values):
                raise Failure(f"{path}:{number}: not a number in {line.strip()!r}")
            power[fields[0]] = (fields[1], *values)
    return power


def net_names(expression):
    expression = expression.strip()
    parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    names = [part.strip().lstrip("\\").strip() for part in parts]
    return [name for name in names if name and not re.match(r"\d+'[bh]", name)]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
    pins = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for match in pattern.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        instances[name] = (cell, {pin.group(1): net_names(pin.group(2)) for pin in pins.finditer(match.group(3))})
    if not instances:
        raise Failure(f"{path}: no cell instance found")
    return instances


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as tcl:
        for line in tcl:
            match = line_pattern.match(line)
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no pin activity found")
    return activity


# NETLIST STRUCTURE
def connect(instances):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def trace_clocks(instances, loads, clock_ports):
    tree, gates, sinks = set(), set(), collections.defaultdict(list)
    front, seen = list(clock_ports), set(clock_ports)
    while front:
        net = front.pop()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if GATE.search(cell) and pin == "CLK":
                gates.add(name)
                sinks[net].append(name)
                outputs = pins["GCLK"]
            elif TREE_CELL.search(cell):
                tree.add(name)
                outputs = [out for out_pin, nets in pins.items() if out_pin in OUTPUT_PINS for out in nets]
            else:
                sinks[net].append(name)
                continue
            for out in outputs:
                if out not in seen:
                    seen.add(out)
                    front.append(out)
    return tree, gates, sinks


def clock_source(instances, drivers, tree, flop):
    net = instances[flop][1]["CLK"][0]
    while net in drivers:
        name, _ = drivers[net]
        if name not in tree:
            return name if GATE.search(instances[name][0]) else None
        net = next(nets[0] for pin, nets in instances[name][1].items() if pin not in OUTPUT_PINS)
    return None


def instance_class(name, cell, tree):
    if "sram" in cell:
        return "SRAMs"
    if FLOP.search(cell):
        return "flops"
    if GATE.search(cell):
        return "clock gates"
    if name in tree:
        return "tree buffers and inverters"
    if name.startswith("hold"):
        return "hold buffers"
    return "other logic"


def prefix_unit(name):
    head = name.split(".")[0]
    if head in UNITS:
        return head
    if name.startswith("spare_"):
        return "spare pool"
    return None


def assign_units(instances, loads, tree):
    units = {name: prefix_unit(name) for name in instances}
    for name in tree:
        units[name] = "clock tree"
    outputs = {name: [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
               for name, (_, pins) in instances.items()}

    # Each pass takes the majority unit of a cell's loads as the pass before
    # left them, so that buffer chains and logic cones fill in from their ends.
    while True:
        settled = dict(units)
        changed = 0
        for name, unit in settled.items():
            if unit is not None:
                continue
            votes = collections.Counter(settled[load] for net in outputs[name] for load, _ in loads[net]
                                        if settled.get(load) not in (None, "clock tree"))
            if votes:
                units[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
                changed += 1
        if not changed:
            break
    return {name: unit or "others" for name, unit in units.items()}


# MEASURED COSTS
def fit(rows, values):
    matrix, target = numpy.array(rows, dtype=float), numpy.array(values, dtype=float)
    coefficients, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ coefficients
    spread = ((target - target.mean()) ** 2).sum()
    return coefficients, 1.0 - (residual ** 2).sum() / spread if spread else 1.0


def measure(instances, power, activity, loads, tree, gates, sinks, clock_rate):
    flop_cells = collections.Counter(cell for cell, _ in instances.values() if FLOP.search(cell))
    common = flop_cells.most_common(1)[0][0]
    rows, values = [], []
    for name, (cell, _) in instances.items():
        if cell == common:
            rows.append([activity.get(f"{name}.CLK", (0.0, 0.0))[0], activity.get(f"{name}.Q", (0.0, 0.0))[0], 1.0])
            values.append(power[name][1])
    (clock_energy, data_energy, flop_floor), flop_fit = fit(rows, values)

    rows, values = [], []
    for name in gates:
        duty = activity.get(f"{name}.GATE", (0.0, 1.0))[1]
        driven = len(loads[instances[name][1]["GCLK"][0]])
        rows.append([1.0, duty, driven * duty])
        values.append(power[name][4])
    (gate_fixed, gate_duty, gate_sink), gate_fit = fit(rows, values)

    leaf = [name for name in tree
            if any(net in sinks for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS for net in nets)]
    leaf_sinks = sum(len(sinks[net]) for name in leaf for pin, nets in instances[name][1].items()
                     if pin in OUTPUT_PINS for net in nets)
    leaf_power = sum(power[name][4] for name in leaf)
    return {
        "flop_cell": common.replace("sky130_fd_sc_hd__", ""),
        "flop_count": flop_cells[common],
        "clock_energy_j": clock_energy,
        "data_energy_j": data_energy,
        "flop_fit": flop_fit,
        "flop_clock_w": clock_energy * clock_rate,
        "gate_fixed_w": gate_fixed,
        "gate_duty_w": gate_duty,
        "gate_sink_w": gate_sink,
        "gate_fit": gate_fit,
        "gate_count": len(gates),
        "gate_mean_w": sum(values) / len(values) if values else 0.0,
        "leaf_cells": len(leaf),
        "leaf_sinks": leaf_sinks,
        "leaf_sink_w": leaf_power / leaf_sinks if leaf_sinks else 0.0,
    }


def gate_copy_w(costs, duty, driven):
    return costs["gate_fixed_w"] + costs["gate_duty_w"] * duty + costs["gate_sink_w"] * driven * duty


# TABLES
def mw(watts):
    return f"{watts * 1e3:.3f}"


def rst_table(header, rows):
    table = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    return "\n".join(lines + [rule])


def write_tsv(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(cell) for cell in row) + "\n")


# CENSUS
def read_census(path, bits_path):
    groups = {}
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    header = lines[0].rstrip("\n").split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        row["bits"] = int(row["bits"])
        row["load_duty"] = float(row["load_duty"])
        row["members"] = []
        groups[row["group"]] = row
    with open(bits_path) as table:
        table.readline()
        for line in table:
            group, bit = line.rstrip("\n").split("\t")
            groups[group]["members"].append(bit)
    return groups


def place_census(groups, flop_sources, gate_duty):
    """Clock of each census bit in the netlist, by register bit name."""
    by_name = {re.sub(r"\$_.*$", "", name): name for name in flop_sources}
    placed = set()
    for group in groups.values():
        group["netlist"] = []
        group["unplaced"] = []
        for bit in group["members"]:
            flop = by_name.get(bit)
            if flop is None:
                group["unplaced"].append(bit)
            else:
                placed.add(flop)
                group["netlist"].append(flop)

    # Synthesis names some packed arrays by element where the census names
    # them by word, so the rest are matched by register name alone.
    spare = collections.defaultdict(list)
    for bit, flop in by_name.items():
        if flop not in placed:
            spare[re.sub(r"\[\d+\]", "", bit)].append(flop)
    unmatched = 0
    for group in groups.values():
        group["by_name"] = 0
        for bit in group["unplaced"]:
            candidates = spare.get(re.sub(r"\[\d+\]", "", bit))
            if candidates:
                group["netlist"].append(candidates.pop())
                group["by_name"] += 1
            else:
                unmatched += 1
        flops = group["netlist"]
        group["ungated"] = sum(1 for flop in flops if flop_sources[flop] is None)
        group["gated"] = len(flops) - group["ungated"]
        duties = [gate_duty[flop_sources[flop]] for flop in flops if flop_sources[flop] is not None]
        group["clock_duty"] = (group["ungated"] + sum(duties)) / len(flops) if flops else 1.0
    outside = sum(1 for flop in flop_sources if flop not in placed and not flop.startswith("spare_"))
    outside -= sum(group["by_name"] for group in groups.values())
    return unmatched, outside


def overactive(groups, activity, clock_rate):
    """Groups whose flops toggle more often in the gate-level activity than the census lets them load."""
    found = []
    for group in groups.values():
        loads_per_s = group["load_duty"] * clock_rate / 2
        fastest = max((activity.get(f"{flop}.Q", (0.0, 0.0))[0] for flop in group["netlist"]), default=0.0)
        if fastest > loads_per_s * 1.001 + 1.0:
            found.append(group)
    return found


def gating_estimate(groups, costs, cluster, min_bits, max_duty):
    chosen = [group for group in groups.values()
              if group["bits"] >= min_bits and group["load_duty"] < max_duty and group["ungated"] > 0]
    bits = sum(group["ungated"] for group in chosen)
    flop_saving = sum(group["ungated"] * (1.0 - group["load_duty"]) for group in chosen) * costs["flop_clock_w"]
    copies = sum(math.ceil(group["ungated"] / cluster) for group in chosen)
    copy_cost = sum(math.ceil(group["ungated"] / cluster) * gate_copy_w(costs, group["load_duty"], 0)
                    + costs["gate_sink_w"] * group["ungated"] * group["load_duty"] for group in chosen)
    leaf_saving = (bits - copies) * costs["leaf_sink_w"]
    return len(chosen), bits, copies, flop_saving, copy_cost, leaf_saving


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--out", help="folder for the TSV files and the text")
    parser.add_argument("--census", help="enable census table")
    parser.add_argument("--census-bits", help="its bit list (default: group_bits.tsv beside it)")
    parser.add_argument("--sram-mw", type=float, default=5.0, help="specification figure per SRAM")
    parser.add_argument("--tolerance-mw", type=float, default=0.1)
    parser.add_argument("--clock", action="append", default=None, help="clock port (default core_clk, cfg_clk)")
    args = parser.parse_args()
    try:
        text, tables = report(args)
    except (Failure, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    print(text)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "power_breakdown.rst"), "w") as out:
            out.write(text + "\n")
        for name, (header, rows) in tables.items():
            write_tsv(os.path.join(args.out, f"{name}.tsv"), header, rows)
    return 0


def report(args):
    run = args.run
    figures = read_figures(os.path.join(run, "report.json"))
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    instances = read_netlist(os.path.join(run, "layout", "final.v"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))

    missing = [name for name in instances if name not in power]
    if missing:
        raise Failure(f"{len(missing)} cells of the netlist have no power row, such as {missing[0]}")
    physical = {name for name in power if name not in instances}
    physical_w = sum(power[name][4] for name in physical)

    clock_ports = args.clock or ["core_clk", "cfg_clk"]
    drivers, loads = connect(instances)
    tree, gates, sinks = trace_clocks(instances, loads, clock_ports)
    units = assign_units(instances, loads, tree)
    for name in physical:
        units[name] = "others"
    classes = {name: instance_class(name, power[name][0], tree) for name in power}

    # SUMS
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        for key in ((units[name], classes[name]), ("unit", units[name]), ("class", classes[name])):
            entry = sums[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
    cells_w = sum(row[4] for row in power.values())
    srams = sum(1 for name in power if classes[name] == "SRAMs")
    specified_w = srams * args.sram_mw * 1e-3
    difference_mw = (cells_w + specified_w) * 1e3 - figures["power_mw"]
    if abs(difference_mw) > args.tolerance_mw:
        raise Failure(f"the rows add up to {(cells_w + specified_w) * 1e3:.3f} mW with the SRAMs' "
                      f"specification figure, {difference_mw:+.3f} mW off sign-off's {figures['power_mw']:.3f} mW")

    clock_rate = activity.get(clock_ports[0], (0.0, 0.0))[0]
    if clock_rate <= 0.0:
        raise Failure(f"no toggle rate for {clock_ports[0]} in the activity")
    costs = measure(instances, power, activity, loads, tree, gates, sinks, clock_rate)

    out, tables = [], {}

    # SIGN-OFF FIGURES
    rows = [[label, f"{figures[key]:.3f}"] for label, key in FIGURES]
    out += ["Sign-off figures", "----------------", "", rst_table(["Figure", "mW"], rows), ""]
    tables["signoff"] = (["figure", "mw"], rows)

    # UNITS AND CLASSES
    header = ["Unit", "Cells"] + [name[0].upper() + name[1:] for name in CLASSES] + ["Total"]
    rows = []
    for unit in UNIT_ROWS:
        if ("unit", unit) not in sums:
            continue
        rows.append([unit, sums[("unit", unit)][0]] + [mw(sums[(unit, name)][4]) for name in CLASSES]
                    + [mw(sums[("unit", unit)][4])])
    rows.append(["cells", len(power)] + [mw(sums[("class", name)][4]) for name in CLASSES] + [mw(cells_w)])
    rows.append(["SRAM specification figure", srams] + [""] * len(CLASSES) + [mw(specified_w)])
    rows.append(["total", ""] + [""] * len(CLASSES) + [mw(cells_w + specified_w)])
    out += ["Power by unit", "-------------", "",
            "Cells with no unit in their name take the unit of most of their loads, through any chain of "
            "buffers. Cells on a clock net from the clock ports to the sinks form the clock tree row. "
            f"The {len(physical):,} filler and tap cells that the netlist omits are counted under others "
            f"({mw(physical_w)} mW).", "",
            rst_table(header, rows), "",
            f"The rows add up to {(cells_w + specified_w) * 1e3:.3f} mW with {srams} x {args.sram_mw:g} mW for "
            f"the SRAMs, {difference_mw:+.4f} mW from sign-off's {figures['power_mw']:.3f} mW.", ""]
    tables["units"] = ([cell.lower() for cell in header], rows)

    header = ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"]
    rows = []
    for name in CLASSES:
        count, internal, switching, leakage, total = sums[("class", name)]
        rows.append([name, count, mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{100 * total / (cells_w + specified_w):.1f}%"])
    rows.append(["SRAM specification figure", srams, "", "", "", mw(specified_w),
                 f"{100 * specified_w / (cells_w + specified_w):.1f}%"])
    out += ["Power by class", "--------------", "", rst_table(header, rows), ""]
    tables["classes"] = ([cell.lower() for cell in header], rows)

    # FLOPS
    flop_sources = {name: clock_source(instances, drivers, tree, name)
                    for name, (cell, _) in instances.items() if FLOP.search(cell)}
    split = {"gated": [0, 0.0], "ungated": [0, 0.0]}
    for name, source in flop_sources.items():
        entry = split["gated" if source else "ungated"]
        entry[0] += 1
        entry[1] += power[name][4]
    rows = [[kind, count, mw(total), f"{total / count * 1e6:.2f}" if count else ""]
            for kind, (count, total) in split.items()]
    out += ["Flops", "-----", "",
            "A flop is gated when the first cell above its clock pin that is not a tree buffer is a clock gate.", "",
            rst_table(["Flops", "Count", "mW", "uW each"], rows), ""]
    tables["flops"] = (["flops", "count", "mw", "uw_each"], rows)

    # CLOCK GATES
    gate_groups = collections.defaultdict(list)
    for name in gates:
        gate_groups[COPY.sub("", name)].append(name)
    behind = collections.defaultdict(list)
    for flop, source in flop_sources.items():
        if source:
            behind[COPY.sub("", source)].append(flop)
    gate_duty = {name: activity.get(f"{name}.GATE", (0.0, 1.0))[1] for name in gates}
    rows = []
    for base in sorted(gate_groups, key=lambda base: (-len(gate_groups[base]), base)):
        copies = gate_groups[base]
        duties = sorted({gate_duty[name] for name in copies})
        duty = f"{duties[0]:.3f}" if len(duties) == 1 else f"{duties[0]:.3f} to {duties[-1]:.3f}"
        flops = behind[base]
        rows.append([base, len(copies), duty, len(flops), mw(sum(power[name][4] for name in copies)),
                     mw(sum(power[name][4] for name in flops))])
    rows.append(["all", len(gates), "", sum(row[3] for row in rows),
                 mw(sum(power[name][4] for name in gates)),
                 mw(sum(power[name][4] for flops in behind.values() for name in flops))])
    out += ["Clock gates", "-----------", "",
            "Each gate with its copies (NAME_copy_N), the duty of the GATE pins in the activity, and the "
            "flops that they clock.", "",
            rst_table(["Gate", "Copies", "GATE duty", "Flops", "Gates mW", "Flops mW"], rows), ""]
    tables["gates"] = (["gate", "copies", "gate_duty", "flops", "gates_mw", "flops_mw"], rows)

    # MEASURED COSTS
    rows = [
        [f"{costs['flop_cell']} internal energy per clock transition",
         f"{costs['clock_energy_j'] * 1e15:.2f} fJ", f"fit over {costs['flop_count']:,} flops, R2 {costs['flop_fit']:.4f}"],
        [f"{costs['flop_cell']} clocked every cycle", f"{costs['flop_clock_w'] * 1e6:.3f} uW",
         f"at {clock_rate:.4g} clock transitions per s"],
        [f"{costs['flop_cell']} internal energy per output transition", f"{costs['data_energy_j'] * 1e15:.2f} fJ", ""],
        ["clock gate copy, fixed", f"{costs['gate_fixed_w'] * 1e6:.3f} uW",
         f"fit over {costs['gate_count']} copies, R2 {costs['gate_fit']:.4f}"],
        ["clock gate copy, per unit of GATE duty", f"{costs['gate_duty_w'] * 1e6:.3f} uW", ""],
        ["clock gate copy, per driven flop and unit of duty", f"{costs['gate_sink_w'] * 1e6:.3f} uW", ""],
        ["clock gate copy, mean", f"{costs['gate_mean_w'] * 1e6:.3f} uW", ""],
        ["leaf buffer per driven sink", f"{costs['leaf_sink_w'] * 1e6:.3f} uW",
         f"{costs['leaf_cells']} leaf cells, {costs['leaf_sinks']:,} sinks"],
    ]
    out += ["Measured costs", "--------------", "",
            "Least-squares fits to the rows of the power table: a flop's internal power against the toggle "
            "rates of its CLK and Q pins, and a gate copy's total against its GATE duty and the flops it "
            "clocks at that duty.", "",
            rst_table(["Quantity", "Value", "Basis"], rows), ""]
    tables["costs"] = (["quantity", "value", "basis"], rows)

    # SRAM PORTS
    port_rows = []
    for name in sorted(name for name in power if classes[name] == "SRAMs"):
        clock_pins = [pin for pin in instances[name][1] if re.match(r"clk\d$", pin)]
        for pin in sorted(clock_pins):
            port = pin[-1]
            selected = 1.0 - activity.get(f"{name}.csb{port}", (0.0, 0.0))[1]
            port_w = power[name][1] / len(clock_pins)
            port_rows.append((name, port, selected, port_w))

    if args.census:
        bits_path = args.census_bits or os.path.join(os.path.dirname(args.census), "group_bits.tsv")
        groups = read_census(args.census, bits_path)
        unmatched, outside = place_census(groups, flop_sources, gate_duty)
        out += census_sections(groups, (unmatched, outside), costs, port_rows, gate_groups, behind, gate_duty, tables)
        out += census_check(groups, activity, clock_rate, gate_groups, gate_duty)
    return "\n".join(out).rstrip(), tables


def census_check(groups, activity, clock_rate, gate_groups, gate_duty):
    found = overactive(groups, activity, clock_rate)
    by_name = [group for group in found if group["by_name"]]
    lines = ["Census against the gate-level activity", "-" * 38, "",
             f"A flop's output can change at most once per load, so no flop of a group should toggle more often "
             f"than the group's load duty allows. {len(found)} of {len(groups)} groups do, and "
             f"{len(by_name)} of these hold bits matched by register name alone.", ""]
    rows = []
    for group in groups.values():
        gate = group["gate"]
        if gate and gate != "-":
            names = gate_groups.get(f"{gate}.u_gate", [])
            if names:
                rows.append((gate, float(group.get("gate_duty") or 0.0), gate_duty[f"{gate}.u_gate"]))
    for gate, census_duty, netlist_duty in sorted(set(rows)):
        lines.append(f"- {gate}: enable duty {census_duty:.3f} in the census, GATE duty {netlist_duty:.3f} "
                     "in the activity.")
    return lines + [""]


def census_sections(groups, missing, costs, port_rows, gate_groups, behind, gate_duty, tables):
    out = []
    rows = []
    for group in sorted(groups.values(), key=lambda group: (-group["ungated"], group["group"])):
        rows.append([group["group"], group["bits"], group["ungated"], group["gated"], group["gate"] or "-",
                     f"{group['load_duty']:.3f}", f"{group['clock_duty']:.3f}", group["enable"], group["registers"]])
    header = ["Group", "Bits", "Ungated", "Gated", "RTL gate", "Load duty", "Clock duty", "Enable", "Registers"]
    tables["census"] = ([cell.lower().replace(" ", "_") for cell in header], rows)
    short = [row[:8] + [" ".join(row[8].split()[:2]) + (" ..." if len(row[8].split()) > 2 else "")] for row in rows[:30]]
    out += ["Register groups by ungated bits", "-------------------------------", "",
            "The 30 groups of the enable census with the most flops on an ungated clock in the netlist. "
            "Load duty is the share of core_clk edges in the window at which the group loads, and clock "
            f"duty the share at which its flops are clocked now. {missing[0]} census bits have no flop "
            f"in the netlist, and {missing[1]} flops of the netlist other than spares belong to no group.", "",
            rst_table(header, short), ""]

    # GATING THE GROUPS
    rows = []
    for cluster in (4, 8, 16, 32):
        chosen, bits, copies, flop_saving, copy_cost, leaf_saving = gating_estimate(groups, costs, cluster, 16, 0.5)
        rows.append([cluster, chosen, bits, copies, mw(flop_saving), mw(leaf_saving), mw(copy_cost),
                     mw(flop_saving + leaf_saving - copy_cost)])
    behind_busy = [group for group in groups.values()
                   if group["bits"] >= 16 and group["load_duty"] < 0.5 and group["clock_duty"] > group["load_duty"]
                   and group["gated"] > 0]
    busy_bits = sum(group["gated"] for group in behind_busy)
    busy_saving = sum(group["gated"] * (group["clock_duty"] - group["load_duty"]) for group in behind_busy) \
        * costs["flop_clock_w"]
    out += ["Estimate: gating groups of 16 bits or more below duty 0.5", "-" * 57, "",
            "For each group, the ungated flops are clocked at its load duty d instead of every cycle, so each "
            "saves the flop's clock energy on (1 - d) of the edges. Their sinks leave the tree's leaf buffers and "
            "the new gate copies take their place. Each copy of N flops costs fixed + duty x d + per flop x N x d "
            "from the fit above.", "",
            rst_table(["N", "Groups", "Flops", "Copies", "Flops save", "Leaves save", "Copies cost", "Net"], rows), "",
            f"Another {busy_bits} flops of such groups are behind a gate that opens more often than they load. "
            f"Gating them by their own enables would save up to {mw(busy_saving)} mW more in the flops, "
            "which the table leaves out.", ""]
    tables["estimate_groups"] = (["n", "groups", "flops", "copies", "flops_save_mw", "leaves_save_mw",
                                  "copies_cost_mw", "net_mw"], rows)

    # SRAM PORT GATES
    rows = []
    saving = cost = 0.0
    for name, port, selected, port_w in port_rows:
        port_saving = port_w * (1.0 - selected)
        port_cost = gate_copy_w(costs, selected, 1)
        saving += port_saving
        cost += port_cost
        rows.append([name, port, f"{selected:.3f}", mw(port_w), mw(port_saving), mw(port_cost)])
    rows.append(["all", "", "", mw(sum(row[3] for row in port_rows)), mw(saving), mw(cost)])
    out += ["Estimate: gating each SRAM port's clock by its enable", "-" * 53, "",
            "The SRAM view charges a port's clock energy on every edge, selected or not. Each SRAM's clock "
            "power is split evenly between its two clock pins, as the kit's view gives both the same energy. "
            "Gating a port by its enable (csb low) keeps (enable duty) of that power, and each gate is one copy "
            "driving one pin. The specification's 5 mW per SRAM is left as it stands.", "",
            rst_table(["SRAM", "Port", "Enable duty", "Clock mW", "Saves", "Gate costs"], rows), "",
            f"Net saving {mw(saving - cost)} mW.", ""]
    tables["estimate_srams"] = (["sram", "port", "enable_duty", "clock_mw", "save_mw", "gate_mw"], rows)

    # LARGER CLUSTERS
    rows = []
    present = sum(len(copies) for copies in gate_groups.values())
    present_w = sum(gate_copy_w(costs, gate_duty[name], 0) for copies in gate_groups.values() for name in copies)
    for cluster in (4, 8, 16, 32):
        copies = 0
        saving = 0.0
        for base, names in gate_groups.items():
            needed = max(1, math.ceil(len(behind[base]) / cluster))
            duty = sum(gate_duty[name] for name in names) / len(names)
            saving += max(0, len(names) - needed) * (gate_copy_w(costs, duty, 0) + costs["leaf_sink_w"])
            copies += min(needed, len(names))
        rows.append([cluster, copies, mw(saving)])
    out += ["Estimate: the present gates in larger clusters", "-" * 46, "",
            f"The {present} copies cost {mw(present_w)} mW without the flops' own clock load, which stays. "
            "A copy that goes saves that fixed and duty part and one leaf sink.", "",
            rst_table(["N", "Copies", "Saves"], rows), ""]
    tables["estimate_clusters"] = (["n", "copies", "save_mw"], rows)
    return out


if __name__ == "__main__":
    sys.exit(main())
