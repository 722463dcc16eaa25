import argparse
import math
import sys

TOLERANCE = 0.010
NOTE = 0.050
INTERFACES = ("ddr_", "s_axis_", "m_axis_", "reg_")
CHECKS = ("setup", "hold")


def read_slacks(path):
    slacks = {}
    try:
        file = open(path)
    except OSError as error:
        sys.exit(f"compare_models: {error}")
    with file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                if len(fields) != 5 or fields[1] not in ("input", "output"):
                    raise ValueError
                values = [math.inf if value == "INF" else float(value) for value in fields[3:]]
            except ValueError:
                sys.exit(f"compare_models: {path} line {number} unread: {line.rstrip()}")
            key = (fields[0], fields[2])
            if key in slacks:
                sys.exit(f"compare_models: {path} line {number} repeats {fields[0]} at {fields[2]}")
            slacks[key] = (fields[1], dict(zip(CHECKS, values)))
    if not slacks:
        sys.exit(f"compare_models: {path} holds no ports")
    return slacks


def interface(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), "others")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("label")
    parser.add_argument("--summary", help="file for the worst differences by interface")
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    if set(flat) != set(model):
        only = sorted(" ".join(key) for key in set(flat) ^ set(model))
        sys.exit(f"compare_models: the ports or clocks differ: {', '.join(only[:10])}")

    failures = []
    compared = 0
    # Worst (model - flat), largest pessimism (flat - model) and its port
    worst = {}
    for port, clock in sorted(flat):
        direction, flat_slack = flat[(port, clock)]
        if model[(port, clock)][0] != direction:
            sys.exit(f"compare_models: {port} is an {direction} in flat timing and not in the model")
        model_slack = model[(port, clock)][1]
        for check in CHECKS:
            flat_value, model_value = flat_slack[check], model_slack[check]
            if math.isinf(flat_value):
                continue
            compared += 1
            key = (interface(port), direction, check)
            if math.isinf(model_value):
                failures.append(f"FAIL {args.label} {port} {direction} {clock} {check}: no path in the model, "
                                f"flat slack {flat_value:.4f}")
                continue
            difference = model_value - flat_value
            if difference > TOLERANCE:
                failures.append(f"FAIL {args.label} {port} {direction} {clock} {check}: model slack {model_value:.4f} "
                                f"is {difference * 1000:.1f} ps better than flat {flat_value:.4f}")
            entry = worst.setdefault(key, {"ports": 0, "optimism": -math.inf, "pessimism": -math.inf})
            entry["ports"] += 1
            if difference > entry["optimism"]:
                entry["optimism"], entry["optimistic_port"] = difference, f"{port} {clock}"
            if -difference > entry["pessimism"]:
                entry["pessimism"], entry["pessimistic_port"] = -difference, f"{port} {clock}"
    if not compared:
        sys.exit("compare_models: flat timing has no constrained port")

    lines = [f"{'interface':9} {'dir':6} {'check':5} {'bits':>4} {'model-flat':>10} {'pessimism':>9}  most pessimistic"]
    for key in sorted(worst):
        entry = worst[key]
        mark = " (over 50 ps)" if entry["pessimism"] > NOTE else ""
        lines.append(f"{key[0]:9} {key[1]:6} {key[2]:5} {entry['ports']:4} {entry['optimism']:+10.4f} "
                     f"{entry['pessimism']:9.4f}  {entry['pessimistic_port']}{mark}")
    summary = "\n".join(lines)
    if args.summary:
        with open(args.summary, "w") as file:
            file.write(summary + "\n")
    print(f"{args.label}: {compared} port checks against flat timing, tolerance {TOLERANCE * 1000:.0f} ps")
    print(summary)
    for line in failures:
        print(line)
    print(f"{args.label}: {'FAIL' if failures else 'PASS'} ({len(failures)} misses)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
