import re
import sys

KEEP = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
        "set_driving_cell", "set_load", "set_max_transition")
PORT_DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (-clock \[get_clocks \{(\S+)\}\])"
    r"((?: -clock_fall)?)((?: -min| -max)?)((?: -add_delay)?) -reference_pin \[get_pins \{([^}]+)\}\] (.+)$")
OBJECT = re.compile(r"\[get_(ports|clocks|cells|pins|lib_cells) \{[^}]+\}\]")


def statements(text):
    for line in re.sub(r"\\\n", " ", text).splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield line


def words(line):
    """Split at spaces outside brackets."""
    result, depth, start = [], 0, 0
    for index, char in enumerate(line + " "):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == " " and depth == 0:
            if index > start:
                result.append(line[start:index])
            start = index + 1
    if depth:
        raise ValueError("unbalanced brackets")
    return result


def port_delay(match, arrivals):
    command, value, clock_words, clock, fall, side, add, pin, ports = match.groups()
    if pin not in arrivals:
        raise ValueError(f"no measured arrival for {pin}")
    arrival_clock, early, late = arrivals[pin]
    if arrival_clock != clock:
        raise ValueError(f"{pin} is measured on {arrival_clock}, not {clock}")

    # An input counts from the launch edge (late for setup, early for hold),
    # an output from the capture edge (early for setup, late for hold).
    offsets = {"input": {"-max": late, "-min": early}, "output": {"-max": -early, "-min": -late}}
    direction = "input" if command == "set_input_delay" else "output"
    sides = [side.strip()] if side else ["-max", "-min"]
    lines = []
    for each in sides:
        delay = float(value) + offsets[direction][each]
        lines.append(f"{command} {delay:.6f} {clock_words}{fall} {each}{add} {ports}")
    return lines


def exception(line, insertions):
    """Keep an exception on ports and clocks, less the cells and pins inside the block."""
    parts = words(line)
    kept = [parts[0]]
    ports = []
    index = 1
    while index < len(parts):
        part = parts[index]
        if part in ("-from", "-to", "-through"):
            objects = list(OBJECT.finditer(parts[index + 1]))
            items = [item.group(0) for item in objects if item.group(1) in ("ports", "clocks")]
            if not objects:
                raise ValueError(f"unread objects after {part}")
            if not items:
                return []
            if part == "-from":
                ports = [re.search(r"\{(.+)\}", item).group(1) for item in items if "get_ports" in item]
            kept += [part, items[0] if len(items) == 1 else "[list " + " ".join(items) + "]"]
            index += 2
        else:
            kept.append(part)
            index += 1
    if parts[0] != "set_max_delay" or "-ignore_clock_latency" not in parts:
        return [" ".join(kept)]

    # The model's setup arcs count from its clock pin and have each
    # register's insertion taken off already, so the bound from each port
    # is shortened by the latest insertion among the registers it reaches.
    if len(ports) != len(OBJECT.findall(parts[parts.index("-from") + 1])):
        raise ValueError("a bound that ignores clock latency from ports and cells together")
    bound = float(parts[-1])
    target = None
    if "-to" in parts:
        target = re.search(r"\[get_clocks \{(\S+)\}\]", parts[parts.index("-to") + 1])
        if not target:
            raise ValueError("a bound to other than a clock")
        target = target.group(1)
    lines = []
    for port in ports:
        reached = {clock: early for (name, clock), early in insertions.items()
                   if name == port and (target is None or clock == target)}
        if not reached:
            raise ValueError(f"no measured insertion behind {port}")
        for clock, early in sorted(reached.items()):
            lines.append(f"set_max_delay -ignore_clock_latency -from [get_ports {{{port}}}] "
                         f"-to [get_clocks {{{clock}}}] {bound - early:.6f}")
    return lines


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: model_constraints.py BLOCK.sdc ARRIVALS OUT.sdc")
    block, arrival_file, out = sys.argv[1:]

    arrivals, insertions = {}, {}
    with open(arrival_file) as file:
        for line in file:
            fields = line.split()
            try:
                if fields[0] == "reference" and len(fields) == 5:
                    arrivals[fields[2]] = (fields[1], float(fields[3]), float(fields[4]))
                elif fields[0] == "insertion" and len(fields) == 4:
                    insertions[(fields[2], fields[1])] = float(fields[3])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"model_constraints: unread arrival line: {line.rstrip()}")
    if not arrivals:
        sys.exit(f"model_constraints: no reference arrivals in {arrival_file}")

    with open(block) as file:
        text = file.read()
    lines = []
    counts = {"budgets": 0, "dropped": 0}
    for number, line in enumerate(statements(text), 1):
        command = line.split()[0]
        try:
            if command == "current_design":
                continue
            if command in KEEP:
                lines.append(line)
            elif command in ("set_input_delay", "set_output_delay"):
                match = PORT_DELAY.match(line)
                if not match:
                    raise ValueError("port delay without a reference pin")
                lines += port_delay(match, arrivals)
                counts["budgets"] += 1
            elif command == "set_timing_derate":
                # The SRAM derates name cells inside the block.
                if "[get_lib_cells" in line:
                    counts["dropped"] += 1
                else:
                    lines.append(line)
            elif command in ("set_max_delay", "set_false_path"):
                kept = exception(line, insertions)
                if not kept:
                    counts["dropped"] += 1
                lines += kept
            else:
                raise ValueError("command not expected")
        except (ValueError, IndexError) as error:
            sys.exit(f"model_constraints: {block} statement {number}: {error}: {line[:200]}")
    if not counts["budgets"]:
        sys.exit(f"model_constraints: no port budgets in {block}")

    name = block.rsplit("/", 1)[-1]
    header = [f"# Generated by scripts/model_constraints.py from {name}. The port budgets",
              "# count from these arrivals at the reference registers (early, late, ns):"]
    for pin, (clock, early, late) in sorted(arrivals.items()):
        header.append(f"#   {clock} {pin} {early:.6f} {late:.6f}")
    if insertions:
        header.append("# Bounds that ignore clock latency are shortened by these insertions (ns):")
        for (port, clock), early in sorted(insertions.items()):
            header.append(f"#   {port} to {clock} {early:.6f}")
    with open(out, "w") as file:
        file.write("\n".join(header + lines) + "\n")
    print(f"{out}: {counts['budgets']} port budgets at the measured arrivals, "
          f"{counts['dropped']} statements on the block's inside left out")


if __name__ == "__main__":
    main()
