import argparse
import re
import sys

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w*_\d+$")
STATEMENT = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DEPOSIT = re.compile(r"^(\s*)dut\.([\w.]+)\s*<=\s*(.*);\s*$")
WIDTH = re.compile(r"^(\d+)'")
CLOCK_EDGES = {"CLK": "posedge", "CLK_N": "negedge"}

parser = argparse.ArgumentParser()
parser.add_argument("deposit", help="the bench's deposit include, written for the RTL")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--unused", action="append", default=[], help="a register that the netlist may lack")
args = parser.parse_args()


def reference(name):
    """Hierarchical name of a netlist instance, escaped where needed."""
    return "dut.%s " % name if name.startswith("\\") else "dut.%s" % name


# REGISTER BITS
# Synthesis names each flop after its register bit with a cell type suffix,
# such as \u_traj.u_issue.beat_burst[47]$_DFFE_PP0P_.
flops = {}
for match in STATEMENT.finditer(open(args.netlist).read()):
    master, name, body = match.groups()
    if not FLOP.match(master) or "$" not in name:
        continue
    pins = dict(PIN.findall(body))
    if "Q" not in pins:
        sys.exit("%s (%s) has no Q output" % (name, master))
    clocks = [pin for pin in CLOCK_EDGES if pin in pins]
    if len(clocks) != 1:
        sys.exit("%s (%s) has no single clock pin" % (name, master))
    source = name.lstrip("\\").rsplit("$", 1)[0]
    bit = re.match(r"^(.*)\[(\d+)\]$", source)
    key = (bit.group(1), int(bit.group(2))) if bit else (source, None)
    if key in flops:
        sys.exit("%s and %s hold the same register bit" % (flops[key][0], name))
    flops[key] = (name, clocks[0], pins[clocks[0]])

if not flops:
    sys.exit("no register flops named by synthesis in %s" % args.netlist)


def register_bits(register, width):
    """Flops of bits 0 to width - 1 of a register, or none if the netlist lost it."""
    if width == 1 and (register, None) in flops:
        return [flops[(register, None)]]
    found = [flops.get((register, bit)) for bit in range(width)]
    if not any(found):
        return []
    missing = [str(bit) for bit, flop in enumerate(found) if flop is None]
    if missing:
        sys.exit("%s lacks bit%s %s in the netlist" % (register, "s" if len(missing) > 1 else "", ", ".join(missing)))
    extra = [bit for (name, bit) in flops if name == register and bit is not None and bit >= width]
    if extra:
        sys.exit("%s has %d bits in the netlist, not %d" % (register, max(extra) + 1, width))
    return found


# DEPOSITS
# Each deposit forces the flop's inner output net, so the logic behind it sees
# the value at once, and the force is released just after the flop's next
# clock edge, when the flop has taken its next state from that value. The
# cell's state itself can't be written, and a release earlier than that edge
# would bring back the state from before the deposit.
lines = []
held = {}
skipped = []
task_seen = False
for line in open(args.deposit).read().splitlines():
    deposit = DEPOSIT.match(line)
    if not deposit:
        lines.append(line)
        if line.strip().startswith("task automatic deposit_counters"):
            lines.append("    logic [63:0] value;")
            task_seen = True
        continue
    indent, register, expression = deposit.groups()
    width = WIDTH.match(expression)
    if not width:
        sys.exit("no width in the deposit of %s: %s" % (register, expression))
    width = int(width.group(1))
    bits = register_bits(register, width)
    if not bits:
        if register not in args.unused:
            sys.exit("%s is not in the netlist" % register)
        skipped.append(register)
        lines.append("%s// %s is unused and not in the netlist" % (indent, register))
        continue
    lines.append("%svalue = %s;" % (indent, expression))
    for index, (name, clock, net) in enumerate(bits):
        target = reference(name) + ".buf_Q"
        lines.append("%sif (value[%d]) force %s = 1'b1; else force %s = 1'b0;" % (indent, index, target, target))
        held.setdefault((net, CLOCK_EDGES[clock]), []).append((name, clock, target))

if not task_seen:
    sys.exit("no deposit_counters task in %s" % args.deposit)
if not held:
    sys.exit("no deposited register of %s is in %s" % (args.deposit, args.netlist))

# RELEASES
end = max(index for index, line in enumerate(lines) if line.strip() == "endtask")
lines.insert(end, "    release_deposits();")
lines.append("")
lines.append("  task automatic release_deposits();")
lines.append("    fork")
for (net, edge), group in sorted(held.items()):
    name, clock, _ = group[0]
    lines.append("      begin")
    lines.append("        @(%s %s.%s);" % (edge, reference(name), clock))
    lines.append("        #1ps;")
    lines.extend("        release %s;" % target for _, _, target in group)
    lines.append("      end")
lines.append("    join_none")
lines.append("  endtask")

open(args.output, "w").write("\n".join(lines) + "\n")
count = sum(len(group) for group in held.values())
print("%d flops on %d clock nets preset" % (count, len(held)))
for register in skipped:
    print("%s is unused and not in the netlist" % register)
