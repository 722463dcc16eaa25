#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = ("core_clk", "cfg_clk")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def bit_names(netnames):
    """Name of every bit as written by the netlist writer, with its wire and index."""
    names = collections.defaultdict(list)
    for name, net in netnames.items():
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if len(bits) == 1 and offset == 0:
                index = None
            elif net.get("upto"):
                index = offset + len(bits) - 1 - position
            else:
                index = offset + position
            names[bit].append((name, index))
    return names


def rank(alias):
    name, _ = alias
    return (name.startswith("$"), -name.count("."), len(name), name)


def display(alias):
    name, index = alias
    return name if index is None else f"{name}[{index}]"


def verilog(alias):
    name, index = alias
    word = name if SIMPLE_NAME.match(name) else f"\\{name} "
    return word if index is None else f"{word}[{index}]"


def register_base(bit_name):
    return re.sub(r"\[\d+\]", "", bit_name)


def compact(bases):
    return " ".join(f"{base}({count})" for base, count in sorted(bases.items(), key=lambda item: (-item[1], item[0])))


# A register keeps the name it has in its own module. Units are instances
# u_NAME of modules in mseq_NAME.sv, which picks that name among the aliases
# of a bit that ports give it.
def source_module(cell):
    path = cell.get("attributes", {}).get("src", "").split(":")[0]
    return re.sub(r"^.*/mseq_|\.sv$", "", path)


def instance_module(alias):
    parts = alias[0].split(".")
    return parts[-2][2:] if len(parts) > 1 and parts[-2].startswith("u_") else None


def polarity(cell, parameter):
    value = cell["parameters"].get(parameter, "1")
    return int(str(value), 2) & 1 if isinstance(value, str) else int(value) & 1


# GROUPS
def find_groups(design_json):
    module = json.load(open(design_json))["modules"]["mseq"]
    names = bit_names(module["netnames"])
    best = {bit: min(aliases, key=rank) for bit, aliases in names.items()}
    ports = {module["ports"][port]["bits"][0]: port for port in CLOCK_PORTS}

    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (cell_name, cell)

    gates = {}
    for cell_name, cell in module["cells"].items():
        if "sdlclkp" in cell["type"]:
            hierarchy = cell["attributes"].get("hdlname", cell_name).replace(" ", ".")
            clock = cell["connections"]["CLK"][0]
            gates[cell["connections"]["GCLK"][0]] = {
                "name": hierarchy.rsplit(".u_gate", 1)[0],
                "clock": ports.get(clock, "?"),
                "enable": best[cell["connections"]["GATE"][0]],
            }

    groups = {}
    for cell_name, cell in module["cells"].items():
        if "dff" not in cell["type"] and "dlatch" not in cell["type"]:
            continue
        connections = cell["connections"]
        clock_bit = connections.get("CLK", [None])[0]
        gate = gates.get(clock_bit)
        clock = gate["clock"] if gate else ports.get(clock_bit)
        if clock is None:
            sys.exit(f"flop {cell_name} has a clock from neither a port nor a clock gate")
        enable = connections.get("EN", [None])[0]
        if isinstance(enable, str):
            enable = None if enable == "1" else "0"
        if enable == "0":
            continue
        home = source_module(cell)
        bits = [display(min(names[bit], key=lambda alias: (instance_module(alias) != home, rank(alias))))
                for bit in connections["Q"]]
        if enable is None:
            key = (clock_bit, None, 1, register_base(bits[0]))
        else:
            key = (clock_bit, enable, polarity(cell, "EN_POLARITY"), None)
        group = groups.setdefault(key, {
            "clock": clock,
            "gate": gate["name"] if gate else "",
            "gate_enable": gate["enable"] if gate else None,
            "enable": best[enable] if enable is not None else None,
            "polarity": key[2],
            "types": set(),
            "bits": [],
        })
        group["types"].add(cell["type"].lstrip("$"))
        group["bits"].extend(bits)

    ordered = sorted(groups.values(), key=lambda group: (-len(group["bits"]), group["bits"][0]))
    for number, group in enumerate(ordered):
        group["id"] = f"G{number:03d}"
    return ordered


def write_groups(groups, groups_path, bits_path, bind_path):
    probes = []
    with open(groups_path, "w") as table:
        table.write("group\tclock\tgate\tgate_probe\tenable\tpolarity\tenable_probe\tbits\ttypes\tregisters\n")
        for group in groups:
            enable_probe = gate_probe = ""
            if group["enable"] is not None:
                enable_probe = str(len(probes))
                probes.append(group["enable"])
            if group["gate_enable"] is not None:
                if group["gate_enable"] in probes:
                    gate_probe = str(probes.index(group["gate_enable"]))
                else:
                    gate_probe = str(len(probes))
                    probes.append(group["gate_enable"])
            bases = collections.Counter(register_base(bit) for bit in group["bits"])
            table.write("\t".join([
                group["id"], group["clock"], group["gate"], gate_probe,
                display(group["enable"]) if group["enable"] else "", str(group["polarity"]), enable_probe,
                str(len(group["bits"])), " ".join(sorted(group["types"])), compact(bases),
            ]) + "\n")

    with open(bits_path, "w") as table:
        table.write("group\tbit\n")
        for group in groups:
            for bit in group["bits"]:
                table.write(f"{group['id']}\t{bit}\n")

    # The probe reads each enable where the flattened design declares it.
    with open(bind_path, "w") as bind:
        terms = ",\n    ".join(verilog(probe) for probe in reversed(probes))
        bind.write(f"bind mseq mseq_enable_probe #(.COUNT({len(probes)})) u_enable_probe (\n"
                   f"  .clk(core_clk),\n  .enable({{\n    {terms}\n  }})\n);\n")
    return len(probes)


# DUTY
def readable(enable):
    memory = re.match(r"^\$memory\\(.+?)\$wren\[(\d+)\]\[\d+\]\[(\d+)\]", enable)
    if memory:
        return f"write of {memory.group(1)}[{memory.group(2)}] from bit {memory.group(3)}"
    return enable


def read_counts(path):
    with open(path) as counts:
        header = counts.readline().split()
        if len(header) != 2 or header[0] != "cycles":
            sys.exit(f"{path}: no cycle count on its first line")
        cycles = int(header[1])
        high = {}
        for line in counts:
            index, count = line.split()
            high[int(index)] = int(count)
    if cycles == 0:
        sys.exit(f"{path}: no core clock edge inside the window")
    return cycles, high


def write_census(groups_path, counts_path, out_path):
    cycles, high = read_counts(counts_path)
    rows = []
    with open(groups_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))

    def duty(probe, active=1):
        if probe == "":
            return 1.0
        if int(probe) not in high:
            sys.exit(f"{counts_path}: probe {probe} has no count")
        fraction = high[int(probe)] / cycles
        return fraction if active == 1 else 1.0 - fraction

    with open(out_path, "w") as out:
        out.write(f"# core_clk edges in the window: {cycles}\n")
        out.write("group\tbits\tclock\tgated\tgate\tgate_duty\tenable\tduty\tload_duty\ttypes\tregisters\n")
        for row in rows:
            enable_duty = duty(row["enable_probe"], int(row["polarity"]))
            gate_duty = duty(row["gate_probe"]) if row["gate"] else 1.0
            # A flop behind a gate loads only on edges that the gate passes.
            load_duty = enable_duty if not row["gate"] else min(enable_duty, gate_duty)
            if row["gate"] and row["enable_probe"] == "":
                load_duty = gate_duty
            out.write("\t".join([
                row["group"], row["bits"], row["clock"], "yes" if row["gate"] else "no", row["gate"],
                f"{gate_duty:.6f}" if row["gate"] else "",
                readable(row["enable"]) if row["enable"] else "(none)", f"{enable_duty:.6f}", f"{load_duty:.6f}",
                row["types"], row["registers"],
            ]) + "\n")
    return cycles, len(rows)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    find = steps.add_parser("groups")
    find.add_argument("design_json")
    find.add_argument("out_dir")
    census = steps.add_parser("duty")
    census.add_argument("groups")
    census.add_argument("counts")
    census.add_argument("out")
    args = parser.parse_args()

    if args.step == "groups":
        groups = find_groups(args.design_json)
        probes = write_groups(groups, f"{args.out_dir}/groups.tsv", f"{args.out_dir}/group_bits.tsv",
                              f"{args.out_dir}/enable_bind.sv")
        enabled = [group for group in groups if group["enable"] is not None]
        print(f"{len(groups)} groups: {len(enabled)} with an enable ({sum(len(g['bits']) for g in enabled)} bits), "
              f"{len(groups) - len(enabled)} without ({sum(len(g['bits']) for g in groups if g['enable'] is None)} "
              f"bits); {probes} probes")
    else:
        cycles, count = write_census(args.groups, args.counts, args.out)
        print(f"{count} groups, {cycles} core_clk edges in the window")


if __name__ == "__main__":
    main()
