import argparse
import collections
import re
import sys

PROBE_LINE = re.compile(r"^GATE (\S+) (\d+) (\d+)$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")


def read_counts(path):
    counts = {}
    for line in open(path):
        match = PROBE_LINE.match(line.strip())
        if match:
            name = match.group(1)
            name = re.sub(r"^.*?\.dut\.", "", name)
            name = re.sub(r"\.u_probe$", "", name)
            counts[name] = (int(match.group(2)), int(match.group(3)))
    return counts


def read_netlist(path):
    text = open(path).read()
    gate_nets = {}
    loads = collections.defaultdict(int)
    macro_pins = collections.defaultdict(list)
    for cell, instance, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        instance = instance.lstrip("\\")
        if "sdlclkp" in cell:
            gate_nets[re.sub(r"\.u_gate$", "", instance)] = pins["GCLK"]
        elif cell.startswith("sky130_sram_"):
            for pin in ("clk0", "clk1"):
                if pin in pins:
                    macro_pins[pins[pin]].append(pin)
        elif "CLK" in pins:
            loads[pins["CLK"]] += 1
    return gate_nets, loads, macro_pins


def main():
    parser = argparse.ArgumentParser(description="Each clock gate's flops and duty in the workload window")
    parser.add_argument("log")
    parser.add_argument("netlist")
    parser.add_argument("table")
    args = parser.parse_args()

    # A gate of the netlist without a count, or a count with no window, fails.
    counts = read_counts(args.log)
    gate_nets, loads, macro_pins = read_netlist(args.netlist)
    errors = []
    rows = []
    for gate in sorted(set(counts) | set(gate_nets)):
        if gate not in counts:
            errors.append(f"{gate}: no count in the log")
            continue
        clock_edges, gated_edges = counts[gate]
        if clock_edges == 0:
            errors.append(f"{gate}: no clock edge in the window")
            continue
        net = gate_nets.get(gate)
        flops = loads.get(net, 0) if net else 0
        pins = len(macro_pins.get(net, [])) if net else 0
        note = "removed in synthesis" if net is None else ""
        rows.append((gate, flops, pins, clock_edges, gated_edges, gated_edges / clock_edges, note))

    for error in errors:
        print(f"ERROR {error}", file=sys.stderr)
    if errors or not rows:
        sys.exit(1)

    with open(args.table, "w") as table:
        table.write("gate\tflops\tmacro_pins\tclock_edges\tgated_edges\tduty\tnote\n")
        for gate, flops, pins, clock_edges, gated_edges, duty, note in rows:
            table.write(f"{gate}\t{flops}\t{pins}\t{clock_edges}\t{gated_edges}\t{duty:.4f}\t{note}\n")
    gated_flops = sum(row[1] for row in rows)
    weighted = sum(row[1] * row[5] for row in rows) / gated_flops if gated_flops else 0.0
    print(f"{len(rows)} gates, {gated_flops} flops behind them, flop-weighted duty {weighted:.4f}")


if __name__ == "__main__":
    main()
