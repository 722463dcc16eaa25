#!/usr/bin/env python3
"""The worst setup and hold paths of a sign-off run, from its timing reports."""
import argparse
import glob
import os
import re
import sys

NUMBER = re.compile(r"^-?\d+\.\d+$|^\d+$")


def point(line):
    """Delay, time and description of a report line, or None."""
    tokens = line.split()
    numbers = 0
    while numbers < len(tokens) and NUMBER.match(tokens[numbers]):
        numbers += 1
    if numbers < 2 or numbers == len(tokens):
        return None
    rest = tokens[numbers:]
    if rest[0] in ("^", "v"):
        rest = rest[1:]
    return float(tokens[numbers - 2]), float(tokens[numbers - 1]), " ".join(rest)


def paths(report, mode, corner, check):
    found, block = [], None
    for line in open(report):
        if line.startswith("Startpoint:"):
            block = [line]
            found.append(block)
        elif block is not None:
            block.append(line)
    return [read(block, report, mode, corner, check) for block in found]


def read(lines, report, mode, corner, check):
    head = "".join(lines[:6])
    start = re.search(r"^Startpoint: (\S+)", head, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", head, re.M).group(1)
    clocks = re.findall(r"clocked by (\S+?)\)", head)
    group = re.search(r"^Path Group: (.+)$", "".join(lines[:8]), re.M)
    path = {"mode": mode, "corner": corner, "check": check, "start": start, "end": end,
            "launch clock": clocks[0] if clocks else "-", "capture clock": clocks[-1] if clocks else "-",
            "outside": 0.0, "edges": [], "pins": [], "slack": None,
            "group": group.group(1).strip() if group else "-", "report": report}
    for line in lines:
        if "slack (" in line:
            path["slack"] = float(line.split()[0])
            continue
        parsed = point(line)
        if not parsed:
            continue
        delay, time, what = parsed
        if what.startswith("clock ") and what.endswith("edge)"):
            path["edges"].append(time)
        elif what in ("input external delay", "output external delay"):
            path["outside"] += delay
        elif what in ("max_delay", "min_delay"):
            path["edges"].append(time)
        else:
            pin = what.split(" (")[0]
            path["pins"].append((pin, time, len(path["edges"])))
    if path["slack"] is None:
        sys.exit(f"signoff_excerpt: {report}: no slack for the path from {start} to {end}")

    # Clock arrival at the launching and the capturing register, where the
    # path has one
    launch = [time - path["edges"][0] for pin, time, side in path["pins"]
              if side == 1 and pin.rsplit("/", 1)[0] == start and "/" in pin]
    capture = [time - path["edges"][-1] for pin, time, side in path["pins"]
               if side == 2 and pin.rsplit("/", 1)[0] == end and "/" in pin]
    path["launch"] = launch[0] if launch and len(path["edges"]) >= 1 else None
    path["capture"] = capture[-1] if capture and len(path["edges"]) >= 2 else None
    return path


def table(rows, period):
    print("| # | Mode, corner | Start | End | Clocks | Slack (ns) | Outside share | Launch, capture clock (ns) |")
    print("|---|---|---|---|---|---|---|---|")
    for number, path in enumerate(rows, 1):
        share = f"{path['outside']:.3f} ns, {100 * path['outside'] / period:.1f}%" if path["outside"] else "inside"
        latency = "-" if path["launch"] is None and path["capture"] is None else \
            f"{path['launch'] if path['launch'] is not None else 0:.3f}, " \
            f"{path['capture'] if path['capture'] is not None else 0:.3f}"
        print(f"| {number} | {path['mode']}, {path['corner']} | {path['start']} | {path['end']} | "
              f"{path['launch clock']} to {path['capture clock']} | {path['slack']:+.4f} | {share} | {latency} |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder")
    parser.add_argument("--period", type=float, required=True, help="core_clk period of the configuration")
    parser.add_argument("--setup", type=int, default=10)
    parser.add_argument("--hold", type=int, default=5)
    args = parser.parse_args()

    found = {"setup": [], "hold": []}
    for check in found:
        reports = sorted(glob.glob(os.path.join(args.run, "timing", "*", "*", f"{check}.rpt")))
        if not reports:
            sys.exit(f"signoff_excerpt: no {check} reports under {args.run}/timing")
        for report in reports:
            corner_dir = os.path.dirname(report)
            mode, corner = os.path.basename(os.path.dirname(corner_dir)), os.path.basename(corner_dir)
            found[check] += paths(report, mode, corner, check)
        if not found[check]:
            sys.exit(f"signoff_excerpt: the {check} reports under {args.run}/timing hold no path")

    for check, count in (("setup", args.setup), ("hold", args.hold)):
        chosen = sorted(found[check], key=lambda path: path["slack"])[:count]
        print(f"Worst {count} {check} paths over every mode and corner\n")
        table(chosen, args.period)
        print()
        # Sign-off reports a few paths of each group. Where all of a group's
        # paths made the list, worse paths of that group than the list's last
        # may be missing from the report.
        for report in sorted({path["report"] for path in chosen}):
            for group in sorted({path["group"] for path in chosen if path["report"] == report}):
                listed = [path for path in found[check] if path["report"] == report and path["group"] == group]
                taken = [path for path in chosen if path["report"] == report and path["group"] == group]
                if len(taken) == len(listed) and len(chosen) == count and taken[-1] is not chosen[-1]:
                    print(f"note: all {len(listed)} reported {check} paths of group {group} in "
                          f"{os.path.relpath(report, args.run)} are listed; the report holds no more of them")
        print()


if __name__ == "__main__":
    main()
