#!/usr/bin/env python3
"""Failing setup ends by class, and each worst path's stages, from grade_timing.tcl."""
import argparse
import collections
import re
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v]\s+)?(\S.*)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit(name):
    if not name:
        return "port"
    head = name.split(".", 1)[0]
    if head.startswith("spare_"):
        return "spares"
    return head if "." in name else "top"


def start_kind(pin):
    if "/" not in pin:
        return "input " + re.sub(r"\[\d+\]$", "", pin).split("_", 1)[0] + "_"
    return "SRAM" if ".u_macro" in pin else "register"


def end_kind(pin):
    if "/" not in pin:
        return "output " + re.sub(r"\[\d+\]$", "", pin).split("_", 1)[0] + "_"
    name = pin.rsplit("/", 1)[1]
    if ".u_macro" in pin:
        return "SRAM pin"
    if name == "GATE":
        return "clock gate"
    if name == "SCE":
        return "scan enable"
    if name in ("RESET_B", "SET_B"):
        return "register reset"
    return "register"


def classify(start, end):
    return f"{start_kind(start)} {unit(instance(start))} to {end_kind(end)} {unit(instance(end))}"


def read_endpoints(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["slack", "start", "end", "launch", "capture"]:
            sys.exit(f"grade_paths: {path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"grade_paths: {path}:{number}: cannot read '{line.strip()}'")
            rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


def read_paths(path):
    blocks, block = [], None
    with open(path) as file:
        for line in file:
            if line.startswith("Startpoint:"):
                block = [line]
                blocks.append(block)
            elif block is not None:
                block.append(line)
    return [stages(block) for block in blocks]


def stages(lines):
    start = lines[0].split()[1]
    end = next(line.split()[1] for line in lines if line.startswith("Endpoint:"))
    points, edges, extra = [], [], {}
    section = 0
    for line in lines:
        text = line.strip()
        if "slack (" in text:
            extra["slack"] = float(text.split()[0])
            continue
        match = LINE.match(line)
        if not match:
            continue
        delay, time, _, what = match.groups()
        delay, time = float(delay), float(time)
        if section == 0 and not what.startswith("clock "):
            # A bound that ignores clock latency starts at the register's pin.
            section = 1
            edges.append(0.0)
        if what.startswith("clock ") and what.endswith("edge)"):
            section += 1
            edges.append(time)
            continue
        if what == "max_delay" and section == 1:
            section += 1
            edges.append(time)
            continue
        if section == 1:
            pin = PIN.match(what)
            points.append((delay, time, pin.group(1) if pin else what, pin.group(2) if pin else ""))
        elif section == 2:
            if what in ("library recovery time", "clock gating setup time"):
                what = "library setup time"
            for key in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                        "output external delay", "data required time"):
                if what == key:
                    extra[key] = delay if key != "data required time" else time
            pin = PIN.match(what)
            if pin and instance(pin.group(1)) == end:
                extra["capture"] = time
    if len(edges) < 2 or "slack" not in extra:
        sys.exit(f"grade_paths: cannot read the path from {start} to {end}")
    period = edges[1] - edges[0]

    # Launch: clock latency up to the start's clock pin, or the input's budget.
    launch = budget_in = start_delay = 0.0
    index = None
    start_pin = start
    for position, (delay, time, pin, cell) in enumerate(points):
        if pin == "input external delay":
            budget_in = delay
        elif cell == "in" and pin == start:
            start_delay, index = delay, position
            break
        elif instance(pin) == start and pin.rsplit("/", 1)[1] not in ("CLK", "clk0", "clk1"):
            start_delay, index, start_pin = delay, position, pin
            launch = time - delay - edges[0]
            break
    if index is None:
        sys.exit(f"grade_paths: no start pin of {start} in its path")
    data = points[index + 1:]
    cells = wires = 0.0
    count = 0
    for position, (delay, time, pin, cell) in enumerate(data):
        following = data[position + 1] if position + 1 < len(data) else None
        if following and instance(following[2]) == instance(pin) and instance(pin):
            wires += delay
        elif following is None:
            wires += delay
        else:
            cells += delay
            count += 1
    end_pin = data[-1][2] if data else end
    capture = extra["capture"] - edges[1] if "capture" in extra else 0.0
    path = {
        "start": start_pin, "end": end_pin, "period": period, "slack": extra["slack"],
        "input budget": budget_in, "clock to output": start_delay,
        "cells": cells, "cell count": count, "wires": wires,
        "setup": -extra.get("library setup time", 0.0),
        "output budget": -extra.get("output external delay", 0.0),
        "uncertainty": -extra.get("clock uncertainty", 0.0),
        "skew": capture + extra.get("clock reconvergence pessimism", 0.0) - launch,
    }

    # What the stages leave of the cycle: for an input, the clock arrival that
    # its budget counts from.
    used = sum(path[key] for key in ("input budget", "clock to output", "cells", "wires", "setup",
                                     "output budget", "uncertainty", "slack"))
    path["other"] = used - period - path["skew"]
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of grade_timing.tcl")
    parser.add_argument("--title", default="")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    ends = read_endpoints(f"{args.folder}/endpoints.tsv")
    failing = [row for row in ends if row[0] < 0]
    paths = read_paths(f"{args.folder}/paths.rpt")
    if not paths:
        sys.exit(f"grade_paths: {args.folder}/paths.rpt holds no path")

    if failing:
        print(f"{args.title}failing setup ends: {len(failing)}, worst {min(r[0] for r in failing):.3f} ns, "
              f"total {sum(r[0] for r in failing):.3f} ns")
    else:
        print(f"{args.title}failing setup ends: none")
    classes = collections.OrderedDict()
    for slack, start, end in failing:
        classes.setdefault(classify(start, end), []).append(slack)
    print("\n| Class | Ends | Worst (ns) |\n|---|---|---|")
    for name, slacks in classes.items():
        print(f"| {name} | {len(slacks)} | {min(slacks):.3f} |")

    paths = sorted(paths, key=lambda path: path["slack"])[:args.count]
    period = max(path["period"] for path in paths)
    print(f"\nWorst {len(paths)} paths: each stage in ns and in % of the path's cycle "
          f"(the period, or the bound of a crossing)\n")
    print("| # | Class | Start | End | Slack | Budget | Clock to Q | Cells (count) | Wires | Setup "
          "| Uncertainty | Skew credit | Other |")
    print("|" + "---|" * 13)
    for number, path in enumerate(paths, 1):
        share = lambda value: f"{value:.2f} ({100 * value / path['period']:.0f}%)"
        print(f"| {number} | {classify(path['start'], path['end'])} | {path['start']} | {path['end']} | "
              f"{path['slack']:.3f} | {share(path['input budget'] + path['output budget'])} | "
              f"{share(path['clock to output'])} | {share(path['cells'])} ({path['cell count']}) | "
              f"{share(path['wires'])} | {share(path['setup'])} | {share(path['uncertainty'])} | "
              f"{share(path['skew'])} | {share(path['other'])} |")


if __name__ == "__main__":
    main()
