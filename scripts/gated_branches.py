#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tomllib

TOKEN = re.compile(r"\d+'[sS]?[bodhBODH][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|<=|==|!=|&&|\|\||\S")
ALWAYS_FF = re.compile(r"^\s*always_ff\s*@\(\s*posedge\s+(\w+)")
CONDITIONAL = re.compile(r"^\s*assign\s+\w+\s*=\s*(.+?)\s*\?.*:.*;")
GATE = re.compile(r"\bmseq_clock_gate\s+(\w+)\s*\(")
HELD_INPUTS = {"scan_en": 0, "test_mode": 0}


class BranchError(Exception):
    pass


def tokens(lines, first, last):
    found = []
    for number in range(first, last + 1):
        text = lines[number - 1].split("//")[0]
        found.extend((word, number) for word in TOKEN.findall(text))
    return found


def group(found, index):
    """Text inside the parentheses that open at found[index], and the index after them."""
    depth = 0
    words = []
    for position in range(index, len(found)):
        word = found[position][0]
        if word == "(":
            depth += 1
            if depth == 1:
                continue
        elif word == ")":
            depth -= 1
            if depth == 0:
                return " ".join(words), position + 1
        words.append(word)
    raise BranchError("unbalanced parentheses")


# PROCESS
# Only begin/end, if/else and plain assignments are read, so any other
# statement stops the check.
class Process:
    def __init__(self, found, line):
        self.found = found
        self.index = 0
        self.line = line
        self.hits = []

    def peek(self):
        return self.found[self.index][0] if self.index < len(self.found) else None

    def statement(self, path):
        word = self.peek()
        if word == "begin":
            self.index += 1
            while self.peek() != "end":
                if self.peek() is None:
                    raise BranchError("no end for begin")
                self.statement(path)
            self.index += 1
        elif word == "if":
            line = self.found[self.index][1]
            condition, self.index = group(self.found, self.index + 1)
            if line == self.line:
                self.hits.append((list(path), condition))
            self.statement(path + [condition])
            if self.peek() == "else":
                self.index += 1
                self.statement(path + [f"!({condition})"])
        elif word in ("case", "casez", "unique", "priority", "for", "while", "repeat", "fork"):
            raise BranchError(f"'{word}' in the process is not read by this check")
        else:
            while self.peek() != ";":
                if self.peek() is None:
                    raise BranchError("statement without ';'")
                self.index += 1
            self.index += 1


def block_end(lines, start):
    found = tokens(lines, start, len(lines))
    index = 0
    while found[index][0] != "@":
        index += 1
    _, index = group(found, index + 1)
    process = Process(found[index:], 0)
    process.statement([])
    return found[index + process.index - 1][1]


def gate_ports(lines, clock, before):
    """Port connections of the last mseq_clock_gate above `before` that drives `clock`."""
    chosen = None
    for number in range(1, before):
        match = GATE.search(lines[number - 1])
        if not match:
            continue
        found = tokens(lines, number, min(len(lines), number + 20))
        start = next(i for i, (word, _) in enumerate(found) if word == "(")
        inside, _ = group(found, start)
        ports = dict(re.findall(r"\.\s*(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", inside))
        if ports.get("gated_clk") == clock:
            chosen = (match.group(1), ports)
    if chosen is None:
        raise BranchError(f"no mseq_clock_gate drives {clock}")
    return chosen


# ASSERTIONS
# On the path to the if, its condition must equal the gate's enable, so that
# every edge that the gate passes takes the if's own arm. The ?: of a
# continuous assignment is proved for its first arm.
def branch_check(lines, line):
    text = lines[line - 1]
    conditional = CONDITIONAL.match(text)
    if conditional:
        condition = conditional.group(1)
        return {"kind": "held", "after": line, "condition": condition,
                "text": [f"  always_comb assert (!({condition}));"]}

    start = next((n for n in range(line, 0, -1) if ALWAYS_FF.match(lines[n - 1])), None)
    if start is None:
        raise BranchError("not in an always_ff block")
    clock = ALWAYS_FF.match(lines[start - 1]).group(1)
    end = block_end(lines, start)
    if end < line:
        raise BranchError("not in an always_ff block")
    found = tokens(lines, start, end)
    index = next(i for i, (word, _) in enumerate(found) if word == "@")
    _, index = group(found, index + 1)
    process = Process(found[index:], line)
    process.statement([])
    if len(process.hits) != 1:
        raise BranchError(f"{len(process.hits)} if statements on the line")
    path, condition = process.hits[0]
    gate, ports = gate_ports(lines, clock, start)
    enable = ports.get("enable")
    scan = ports.get("scan_enable")
    if not enable or not scan:
        raise BranchError(f"gate {gate} lacks its enable or scan enable")
    guard = " && ".join(f"({literal})" for literal in path) or "1'b1"
    return {"kind": "gated", "after": end, "gate": gate, "enable": enable, "path": guard,
            "condition": condition,
            "text": [f"  always_comb if ({guard}) assert (({condition}) == ({enable}));",
                     f"  always_comb assert (!({scan}));"]}


# EXCLUSIONS
def exclusions(configs, target):
    sets = []
    for config in configs:
        entries = tomllib.load(open(config, "rb")).get("coverage", {}).get("exclude", [])
        sets.append({(entry["module"], text) for entry in entries if target in entry.get("reason", "")
                     for text in entry.get("text", [])})
    for config, entries in zip(configs[1:], sets[1:]):
        if entries != sets[0]:
            raise SystemExit(f"ERROR {config}: its exclusions for {target} differ from {configs[0]}'s")
    return sets[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("branches", nargs="+", help="FILE:LINE of each branch")
    parser.add_argument("--config", action="append", default=[])
    parser.add_argument("--target", default="check-gated-branches")
    parser.add_argument("--source", default=".", help="folder that holds rtl/")
    parser.add_argument("--files", required=True, help="design.json, for the file order")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--num-tags", default="27")
    args = parser.parse_args()

    files = json.load(open(args.files))["files"]
    source = pathlib.Path(args.source)
    out = pathlib.Path(args.out)
    failures = 0
    proved = {}

    for branch in args.branches:
        name, line = branch.rsplit(":", 1)
        line = int(line)
        lines = (source / name).read_text().split("\n")
        folder = out / re.sub(r"\W", "_", branch)
        folder.mkdir(parents=True, exist_ok=True)
        try:
            check = branch_check(lines, line)
        except BranchError as error:
            print(f"FAIL {branch}: {error}")
            failures += 1
            continue

        # RTL COPY
        copied = []
        for file in files:
            text = (source / file).read_text().split("\n")
            if file == name:
                text[check["after"]:check["after"]] = check["text"]
            target = folder / file
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text("\n".join(text))
            copied.append(str(target))

        # PROOF
        # Flops, memories and kit cells have no SAT model and their outputs
        # stay free, so the proof holds in every state.
        held = " ".join(f"-set {port} {value}" for port, value in HELD_INPUTS.items())
        script = (f"read_slang --top mseq -G NUM_TAGS={args.num_tags} {args.cells} {' '.join(copied)}; "
                  f"hierarchy -top mseq; proc; flatten; chformal -lower; "
                  f"sat -ignore-unknown-cells {held} -prove-asserts -verify")
        log = folder / "yosys.log"
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        text = log.read_text(errors="replace") if log.exists() else ""
        asserts = text.count("Import proof for assert")
        success = result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text
        if check["kind"] == "gated":
            detail = (f"gate {check['gate']} enable ({check['enable']}), path {check['path']}, "
                      f"condition ({check['condition']})")
        else:
            detail = f"condition ({check['condition']}) with {', '.join(HELD_INPUTS)} low"
        if success and asserts >= len(check["text"]):
            print(f"PASS {branch} {check['kind']}: {detail}, {asserts} assertions")
            proved[name] = proved.get(name, set()) | {line}
        else:
            print(f"FAIL {branch} {check['kind']}: {detail}, {asserts} assertions, see {log}")
            failures += 1

    # Sign-off matches an exclusion by text, so each must name exactly one
    # line of its module, and that line must be proved here.
    if args.config:
        for module, text in sorted(exclusions(args.config, args.target)):
            file = f"rtl/{module}.sv"
            path = source / file
            lines = path.read_text().split("\n") if path.exists() else []
            matches = [n for n, line in enumerate(lines, 1) if text in line]
            if len(matches) != 1:
                print(f"FAIL exclusion {module} '{text}': matches {len(matches)} lines of {file}")
                failures += 1
            elif matches[0] not in proved.get(file, set()):
                print(f"FAIL exclusion {module} '{text}': {file}:{matches[0]} is not proved here")
                failures += 1
            else:
                print(f"PASS exclusion {module} '{text}': {file}:{matches[0]}")

    print(f"{len(args.branches) - failures} of {len(args.branches)} branches proved" if failures == 0
          else f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
