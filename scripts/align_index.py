#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

from gated_branches import ALWAYS_FF, HELD_INPUTS, BranchError, Process, block_end, group, tokens

RESET_PINS = ("core_rst_n", "cfg_rst_n")
RESET_EDGES = 2                  # flops of the core reset synchronizer
CORE_CLOCK = "core_clk"
CONFIG_CLOCK = "cfg_clk"
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_2"
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
LABEL = re.compile(r"^\s*(?:if\s*\(.*\)\s*)?(\w+)\s*:\s*assert\b")
ARRAY = re.compile(r"([A-Za-z_]\w*)\s*\[")
SOURCE = re.compile(r"^(.*):(\d+)\.(\d+)-\d+\.\d+$")


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return result.returncode, (log.read_text(errors="replace") if log.exists() else "")


def elaborate(files, cells, num_tags, folder, census=False):
    """Flattened design as JSON, with memories as flops and checks as $assert cells."""
    steps = [f"read_slang --top mseq -G NUM_TAGS={num_tags} {cells} {' '.join(map(str, files))}",
             "hierarchy -top mseq", "proc", "flatten"]
    if census:
        steps.append(f"write_json {folder}/census.json")
    else:
        steps += ["memory_map", "opt_clean", "chformal -lower", f"write_json {folder}/elaborated.json"]
    code, text = run_yosys("; ".join(steps), folder / ("census.log" if census else "elaborate.log"))
    if code != 0:
        raise SystemExit(f"ERROR elaboration failed, see {folder}")


def input_bits(module):
    counts = collections.Counter()
    for port in module["ports"].values():
        if port["direction"] == "output":
            counts.update(bit for bit in port["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                counts.update(bit for bit in bits if isinstance(bit, int))
    return counts


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


# CENSUS
# A read past the end shows as a $bmux whose top inputs are all x, a write
# past the end as a $demux whose top outputs go nowhere. A memory port with a
# variable address is held to the memory's size. A $shiftx, which this check
# cannot size, stops it.
def census(design_json, source, files):
    module = json.load(open(design_json))["modules"]["mseq"]
    readers = input_bits(module)
    sites = collections.defaultdict(list)
    problems = []
    for cell in module["cells"].values():
        kind = cell["type"]
        location = cell["attributes"].get("src", "").split("|")[0]
        parameters = cell["parameters"]
        reach = size = None
        if kind == "$bmux":
            width, select = number(parameters["WIDTH"]), number(parameters["S_WIDTH"])
            data = cell["connections"]["A"]
            filled = [n for n in range(2 ** select) if any(bit != "x" for bit in data[n * width:(n + 1) * width])]
            reach, size = 2 ** select, max(filled) + 1 if filled else 0
            action = "read"
        elif kind == "$demux":
            width, select = number(parameters["WIDTH"]), number(parameters["S_WIDTH"])
            data = cell["connections"]["Y"]
            used = [n for n in range(2 ** select) if any(readers[bit] for bit in data[n * width:(n + 1) * width])]
            reach, size = 2 ** select, max(used) + 1 if used else 0
            action = "write"
        elif kind in ("$memrd_v2", "$memwr_v2"):
            address = cell["connections"]["ADDR"]
            if all(isinstance(bit, str) for bit in address):
                continue
            memory = module["memories"][parameters["MEMID"].lstrip("\\")]
            significant = max(n for n, bit in enumerate(address) if bit != "0") + 1
            reach, size = 2 ** significant, number(memory["size"])
            action = "read" if kind == "$memrd_v2" else "write"
        elif kind == "$shiftx":
            problems.append(f"shifter at {location} is not sized by this check")
            continue
        else:
            continue
        if reach <= size:
            continue
        match = SOURCE.match(location)
        if not match:
            problems.append(f"{action} past the end without a source line ({kind})")
            continue
        line, column = int(match.group(2)), int(match.group(3))
        file = next((name for name in files if match.group(1).endswith(name)), None)
        if file is None:
            problems.append(f"{action} past the end in {match.group(1)}, which is not a design file")
            continue
        text = (source / file).read_text().split("\n")[line - 1][column - 1:]
        array = ARRAY.match(text)
        if not array:
            problems.append(f"{file}:{line}: no indexed name at column {column}")
            continue
        depth, start = 0, array.end() - 1
        for position in range(start, len(text)):
            depth += {"[": 1, "]": -1}.get(text[position], 0)
            if depth == 0:
                break
        else:
            problems.append(f"{file}:{line}: index continues past the line")
            continue
        sites[(file, line)].append({"action": action, "array": array.group(1), "size": size,
                                    "index": text[start + 1:position].strip(), "reach": reach})
    return sites, problems


# GUARDS
# A write or read inside an always_ff block is checked on the path to its
# statement. Reads outside one happen every cycle, and the read guard names
# the cycles in which their value is stored.
class StatementPath(Process):
    def statement(self, path):
        word = self.peek()
        if word not in (None, "begin", "if") and self.found[self.index][1] == self.line:
            self.hits.append((list(path), None))
        super().statement(path)


def guard(lines, line, read_guard):
    start = next((n for n in range(line, 0, -1) if ALWAYS_FF.match(lines[n - 1])), None)
    end = block_end(lines, start) if start else 0
    if end < line:
        return read_guard
    found = tokens(lines, start, end)
    index = next(i for i, (word, _) in enumerate(found) if word == "@")
    _, index = group(found, index + 1)
    process = StatementPath(found[index:], line)
    process.statement([])
    hits = [path for path, condition in process.hits if condition is None]
    if len(hits) != 1:
        raise BranchError(f"{len(hits)} statements begin on the line")
    path = [re.sub(r"^!\(\s*!\s*(\w+)\s*\)$", r"\1", literal) for literal in hits[0]]
    return " && ".join(f"({literal})" for literal in path) or None


# PROOF COPY
def site_check(line, accesses, condition):
    """Lines that name each index of a site and assert them below the array's size."""
    text, bounds = [], []
    for number, access in enumerate(accesses):
        name = f"checked_index_{line}_{number}"
        text += [f"  logic [7:0] {name};", f"  assign {name} = 8'({access['index']});"]
        bounds.append(f"{name} < 8'd{access['size']}")
    bound = " && ".join(bounds)
    text.append(f"  always_comb if ({condition}) assert ({bound});" if condition
                else f"  always_comb assert ({bound});")
    return text


def proof_copy(folder, files, source, unit, snippet, checks):
    """RTL copy with the snippet and checks before the unit's endmodule, and the item of each assertion line."""
    items = {}
    for file in files:
        text = (source / file).read_text().split("\n")
        if file == unit:
            end = max(n for n, line in enumerate(text) if line.startswith("endmodule"))
            added = [""]
            for line in snippet:
                label = LABEL.match(line)
                if label:
                    items[end + len(added) + 1] = label.group(1)
                added.append(line)
            added += ["", "  // INDEX CHECKS"]
            for name, lines in checks:
                added += lines[:-1]
                items[end + len(added) + 1] = name
                added.append(lines[-1])
            text[end:end] = added
        target = folder / file
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("\n".join(text))
    return items


# MODEL
# Every flop is stepped by the core clock. A flop behind a clock gate takes
# the gate's enable, or its scan enable, as its load enable. The flops of the
# register clock are removed and their outputs left free, as are the free
# nets, so the model covers every value they could take.
def model(elaborated, target, free, unit, items):
    design = json.load(open(elaborated))
    module = design["modules"]["mseq"]
    cells = module["cells"]
    port = {name: module["ports"][name]["bits"][0] for name in (CORE_CLOCK, CONFIG_CLOCK)}
    next_bit = max(bit for cell in cells.values() for bits in cell["connections"].values()
                   for bit in bits if isinstance(bit, int)) + 1

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit

    def logic_cell(kind, a, b):
        out = fresh()
        cells[f"$index_proof_{out}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [out]}}
        return out

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            ports = cell["connections"]
            gates[ports["GCLK"][0]] = (ports["CLK"][0], ports["GATE"][0], ports["SCE"][0])
            del cells[name]

    counts = collections.Counter()
    for name, cell in list(cells.items()):
        if "CLK" not in cell["connections"]:
            continue
        if cell["type"] not in FLOPS:
            raise SystemExit(f"ERROR {name}: clocked cell {cell['type']} is not modelled")
        clock, enables = cell["connections"]["CLK"][0], []
        while clock in gates:
            clock, enable, scan = gates[clock]
            enables.append(logic_cell("$or", enable, scan))
        if clock == port[CONFIG_CLOCK]:
            del cells[name]
            counts["register clock, removed"] += 1
            continue
        if clock != port[CORE_CLOCK]:
            raise SystemExit(f"ERROR {name}: clock is neither {CORE_CLOCK} nor {CONFIG_CLOCK}")
        cell["connections"]["CLK"] = [port[CORE_CLOCK]]
        if not enables:
            counts["core clock"] += 1
            continue
        while len(enables) > 1:
            enables.append(logic_cell("$and", enables.pop(), enables.pop()))
        cell["type"] = FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = enables
        counts["core clock through a gate"] += 1

    cut = set()
    for net in free:
        if net not in module["netnames"]:
            raise SystemExit(f"ERROR free net {net} is not in the design")
        cut.update(bit for bit in module["netnames"][net]["bits"] if isinstance(bit, int))
    for cell in cells.values():
        for port_name, bits in cell["connections"].items():
            if cell["port_directions"].get(port_name) == "output":
                cell["connections"][port_name] = [fresh() if bit in cut else bit for bit in bits]

    # Each $assert is named after its item, so that a job can keep its own.
    numbers = collections.Counter()
    for name, cell in list(cells.items()):
        if cell["type"] != "$assert":
            continue
        location = SOURCE.match(cell["attributes"]["src"].split("|")[0])
        line = int(location.group(2))
        if not location.group(1).endswith(unit) or line not in items:
            raise SystemExit(f"ERROR assertion at {cell['attributes']['src']} belongs to no item")
        item = list(items).index(line)
        cells[f"\\check_{item}_{numbers[item]}"] = cells.pop(name)
        numbers[item] += 1
    json.dump(design, open(target, "w"))
    return counts, numbers, [name for name in module["netnames"] if "checked_index_" in name]


# SAT JOBS
def last_values(vcd, wires):
    """Values of the wires at the last step of a trace."""
    names, values = {}, {}
    for line in vcd.read_text().split("\n"):
        parts = line.split()
        if parts[:1] == ["$var"] and parts[4].lstrip("\\") in wires:
            names[parts[3]] = parts[4].lstrip("\\")
        elif parts and parts[0][0] == "b" and len(parts) == 2 and parts[1] in names:
            values[names[parts[1]]] = int(parts[0][1:], 2) if set(parts[0][1:]) <= {"0", "1"} else None
    return values


# The reset pins are low for the first steps, which the synchronizer needs
# to reset the core, and are free after them. A search with the reset
# released holds the pins high from then on and starts where the core
# leaves reset.
def sat_job(model_json, folder, item, mode, depth, timeout, boxes, show=(), released=False):
    folder.mkdir(parents=True, exist_ok=True)
    held = " ".join(f"-set {pin} {value}" for pin, value in HELD_INPUTS.items())
    skip = 2 * RESET_EDGES if released else RESET_EDGES
    reset = " ".join(f"-set-at {step} {pin} {int(step > RESET_EDGES)}" for pin in RESET_PINS
                     for step in range(1, (skip + depth if released else RESET_EDGES) + 1))
    induction = "-tempinduct" if mode == "prove" else "-tempinduct -tempinduct-baseonly"
    script = (f"read_json {model_json}; hierarchy -top mseq; async2sync; dffunmap; "
              + ("" if item is None else f"delete t:$assert mseq/check_{item}_* %d; ")
              + "select -set cone t:$assert %ci*; delete c:* @cone %d; opt_clean; stat; "
              f"sat -ignore-unknown-cells {held} {reset} -seq {skip} -prove-asserts {induction} "
              f"-maxsteps {depth} -timeout {timeout} -dump_vcd {folder}/trace.vcd"
              + "".join(f" -show {name}" for name in show))
    code, text = run_yosys(script, folder / "yosys.log")
    asserts = re.search(r"^\s+(\d+)\s+\$assert$", text, re.M)
    result = {"log": folder / "yosys.log", "asserts": int(asserts.group(1)) if asserts else 0,
              "trace": folder / "trace.vcd"}
    base = re.findall(r"\[base case (\d+)\]", text)
    step = re.findall(r"\[induction step (\d+)\]", text)
    unmodelled = set(re.findall(r"No SAT model available for cell \S+ \((\S+)\)", text)) - boxes
    if code != 0 or "TIMEOUT" in text or result["asserts"] == 0 or unmodelled:
        result["verdict"] = "undecided"
    elif "model found for base case: FAIL!" in text and result["trace"].exists():
        result.update(verdict="trace", step=int(base[-1]) + skip,
                      values=last_values(result["trace"], show))
    elif "Induction step proven: SUCCESS!" in text:
        result.update(verdict="proved", length=int(step[-1]))
    elif "proved base case for" in text and mode == "bmc":
        result.update(verdict="clear", steps=int(base[-1]) + skip)
    else:
        result["verdict"] = "undecided"
    return result


def macros(cells):
    """Black boxes whose outputs the proof leaves free: every cell model but the clock gate's."""
    return set(re.findall(r"^module\s+(\w+)", pathlib.Path(cells).read_text(), re.M)) - {GATE_CELL}


def search(model_json, folder, names, indices, args, released=False):
    """Each item alone from reset, as far as the trace depth."""
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(sat_job, model_json, folder / f"item_{number}", number, "bmc", args.trace_depth,
                            args.timeout, macros(args.cells), shown(name, indices), released)
                for number, name in enumerate(names)]
        return [job.result() for job in jobs]


def shown(name, indices):
    line = name.rsplit(":", 1)[-1]
    return [index for index in indices if re.search(rf"checked_index_{line}_\d+$", index)]


def found(result):
    indices = ", ".join(f"{name.split('.')[-1]} = {value}" for name, value in sorted(result["values"].items()))
    return f"at step {result['step']}" + (f" ({indices})" if indices else "") + f", trace {result['trace']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--unit", required=True, help="RTL file whose arrays are checked")
    parser.add_argument("--snippet", required=True, help="invariants added to the unit's copy")
    parser.add_argument("--read-guard", required=True, help="cycles in which a continuous read is stored")
    parser.add_argument("--free", nargs="*", default=[], help="nets left free in the model")
    parser.add_argument("--source", default=".", help="folder that holds rtl/")
    parser.add_argument("--files", required=True, help="design.json, for the file order")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--num-tags", default="27")
    parser.add_argument("--max-length", type=int, default=12, help="longest induction")
    parser.add_argument("--trace-depth", type=int, default=40, help="steps searched for a trace")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one SAT problem")
    parser.add_argument("--unguarded", action="store_true", help="also search each read without its guard")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    files = json.load(open(args.files))["files"]
    source = pathlib.Path(args.source)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0

    # CENSUS OF THE SOURCE
    elaborate([source / file for file in files], args.cells, args.num_tags, out, census=True)
    sites, problems = census(out / "census.json", source, files)
    for problem in problems:
        print(f"FAIL census {problem}")
        failures += 1
    checks, reads = [], []
    unit_lines = (source / args.unit).read_text().split("\n")
    for (file, line), accesses in sorted(sites.items()):
        name = f"{file}:{line}"
        for access in accesses:
            print(f"{access['action'].upper()} {name} {access['array']}[{access['index']}]: "
                  f"{access['size']} entries, index reaches {access['reach'] - 1}")
        if file != args.unit:
            print(f"FAIL {name} outside {args.unit}, where the checks are added")
            failures += 1
            continue
        try:
            condition = guard(unit_lines, line, args.read_guard)
        except BranchError as error:
            print(f"FAIL {name} {error}")
            failures += 1
            continue
        checks.append((name, site_check(line, accesses, condition), condition))
        if condition == args.read_guard:
            reads.append((name, site_check(line, accesses, None)))
    if not checks:
        print("FAIL census no access past the end of an array was found")
        sys.exit(1)

    # GUARDED PROOF
    snippet = pathlib.Path(args.snippet).read_text().rstrip("\n").split("\n")
    folder = out / "guarded"
    items = proof_copy(folder, files, source, args.unit, snippet, [check[:2] for check in checks])
    elaborate([folder / file for file in files], args.cells, args.num_tags, folder)
    counts, numbers, indices = model(folder / "elaborated.json", folder / "model.json", args.free, args.unit, items)
    print("model: " + ", ".join(f"{count} flops on the {kind}" for kind, count in counts.items()))
    names = list(items.values())
    total = sum(numbers.values())
    joint = sat_job(folder / "model.json", folder / "joint", None, "prove", args.max_length, args.timeout,
                    macros(args.cells))
    detail = f"of {total} assertions in {len(names)} items with {' and '.join(HELD_INPUTS)} low"
    sited = {check[0]: check[2] for check in checks}
    if joint["verdict"] == "proved" and joint["asserts"] == total:
        print(f"PASS proof {detail}, by induction of length {joint['length']}")
        for name in names:
            print(f"PASS {name} " + ("invariant" if name not in sited else
                                     f"when {sited[name]}" if sited[name] else "in every cycle"))
    else:
        print(f"FAIL proof {detail}, {joint['verdict']} with {joint['asserts']} assertions, see {joint['log']}")
        failures += 1
        for name, result in zip(names, search(folder / "model.json", folder, names, indices, args)):
            if result["verdict"] == "trace":
                print(f"FAIL {name} {found(result)}")
                failures += 1
            elif result["verdict"] == "clear":
                print(f"UNPROVED {name} no trace within {result['steps']} steps")
            else:
                print(f"UNPROVED {name} search undecided, see {result['log']}")

    # READS WITHOUT THEIR GUARD
    # These list the cycles that read past the end, and do not fail the check.
    if args.unguarded and reads:
        folder = out / "unguarded"
        items = proof_copy(folder, files, source, args.unit, [], reads)
        elaborate([folder / file for file in files], args.cells, args.num_tags, folder)
        _, _, indices = model(folder / "elaborated.json", folder / "model.json", args.free, args.unit, items)
        names = list(items.values())
        for name, result in zip(names, search(folder / "model.json", folder, names, indices, args, True)):
            if result["verdict"] == "trace":
                print(f"OPEN {name} without the guard, past the end {found(result)}")
            elif result["verdict"] == "clear":
                print(f"NOTE {name} without the guard, no trace within {result['steps']} steps")
            else:
                print(f"NOTE {name} without the guard, search undecided, see {result['log']}")

    print(f"{len(sites)} lines that index past the end of an array, all proved in range" if failures == 0
          else f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
