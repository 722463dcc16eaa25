import argparse
import re
import sys

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w*_\d+$")
STATEMENT = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("probe", help="the probe module and its bind statement")
parser.add_argument("names", help="one line for each bit of the dump, first bit first")
parser.add_argument("--module", default="mseq")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--other-clock", action="append", default=["cfg_clk"])
args = parser.parse_args()
CLOCKS = [args.clock] + args.other_clock

text = open(args.netlist).read()
start = re.search(r"^module\s+%s\b" % re.escape(args.module), text, re.M)
if not start:
    sys.exit("no module %s in %s" % (args.module, args.netlist))
text = text[start.start():text.index("endmodule", start.start())]

# PORTS
# Inputs come first, so that the comparison can tell where the two benches
# start to drive different values. The clocks are left out.
signals = []
names = []
ports = PORT.findall(text)
for direction in ("input", "output"):
    for kind, high, low, port in ports:
        if kind != direction or port in CLOCKS:
            continue
        signals.append(port)
        if high:
            step = -1 if int(high) >= int(low) else 1
            names += ["%s %s[%d]" % (direction, port, bit) for bit in range(int(high), int(low) + step, step)]
        else:
            names.append("%s %s" % (direction, port))

# FLOPS
flops = 0
for master, name, body in STATEMENT.findall(text):
    if not FLOP.match(master):
        continue
    pins = dict(PIN.findall(body))
    output = pins.get("Q") or pins.get("Q_N")
    if not output:
        sys.exit("%s (%s) has no connected output" % (name, master))
    signals.append(output + " " if output.startswith("\\") and not output.endswith(" ") else output)
    names.append(name.lstrip("\\") + ("" if pins.get("Q") else " (Q_N)"))
    flops += 1

if not flops:
    sys.exit("no flops in %s" % args.netlist)

# PROBE
# The state is printed at every falling edge of the clock, half a period away
# from every flop update on it. Verilator takes at most 8,192 bits in the
# arguments of one $write, so the state goes out in slices.
SLICE = 4096
with open(args.probe, "w") as probe:
    probe.write("`timescale 1ns/1ps\n")
    probe.write("module %s_state_probe #(parameter int WIDTH = 1) (input wire clock, input wire [WIDTH-1:0] state);\n"
                % args.module)
    probe.write("  longint cycle = 0;\n\n")
    probe.write("  always @(posedge clock) cycle <= cycle + 1;\n\n")
    probe.write("  always @(negedge clock) begin\n")
    probe.write("    $write(\"STATE %0d %.3f \", cycle, $realtime);\n")
    for high in range(len(names) - 1, -1, -SLICE):
        probe.write("    $write(\"%%b\", state[%d:%d]);\n" % (high, max(high - SLICE + 1, 0)))
    probe.write("    $write(\"\\n\");\n")
    probe.write("  end\n")
    probe.write("endmodule\n\n")
    probe.write("bind %s %s_state_probe #(.WIDTH(%d)) state_probe (.clock(%s), .state({\n    "
                % (args.module, args.module, len(names), args.clock))
    probe.write(",\n    ".join(signals))
    probe.write("}));\n")

with open(args.names, "w") as listing:
    listing.write("\n".join(names) + "\n")

print("%d bits: %d port bits, %d flops" % (len(names), len(names) - flops, flops))
