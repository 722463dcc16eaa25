import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\n?", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SPARE_FLOP = re.compile(r"spare_\w+_flop\d+$")
PLAIN_NET = re.compile(r"[A-Za-z_]\w*$")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--pairs", help="a register of the golden and its spare flop in the layout, one pair a line")
parser.add_argument("--rename", metavar="GOLDEN", help="give each paired spare flop its register's name")
parser.add_argument("--tie", action="store_true", help="replace each unused spare flop by a low output")
parser.add_argument("--observe", action="store_true", help="make the output of each unused spare flop a port")
args = parser.parse_args()

text = open(args.netlist).read()


def instance_name(name):
    return name.strip().lstrip("\\")


# PAIRS
pairs = {}
if args.pairs:
    for number, line in enumerate(open(args.pairs), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit("%s:%d: a register and a spare flop expected" % (args.pairs, number))
        register, spare = words
        if spare in pairs:
            sys.exit("%s:%d: %s is paired twice" % (args.pairs, number, spare))
        pairs[spare] = register

# GOLDEN NAMES
# Synthesis writes a register as NAME$KIND, so the list may give NAME alone.
renames = {}
if args.rename:
    golden = [instance_name(match.group(2)) for match in STATEMENT.finditer(open(args.rename).read())]
    for spare, register in pairs.items():
        found = [name for name in golden if name == register or name.split("$", 1)[0] == register]
        if len(found) != 1:
            sys.exit("%s matches %d instances of %s" % (register, len(found), args.rename))
        renames[spare] = found[0]

# SPARE FLOPS
edits = []
tied = []
observed = []
seen = set()
for match in STATEMENT.finditer(text):
    master, name, body = match.groups()
    name = instance_name(name)
    seen.add(name)
    if name in renames:
        edits.append((match.start(2), match.end(2), "\\%s " % renames[name]))
        continue
    if name in pairs or not SPARE_FLOP.match(name):
        continue
    output = dict(PIN.findall(body)).get("Q", "")
    if output and not PLAIN_NET.match(output):
        sys.exit("the output net %s of %s is no plain name" % (output, name))
    if args.tie:
        edits.append((match.start(), match.end(), ""))
        if output:
            tied.append(output)
    if args.observe and output:
        observed.append(output)

missing = sorted(set(pairs) - seen)
if missing:
    sys.exit("no instance %s in %s" % (", ".join(missing), args.netlist))

result = []
position = 0
for start, end, replacement in sorted(edits):
    result.append(text[position:start])
    result.append(replacement)
    position = end
result.append(text[position:])
text = "".join(result)

# LOW OUTPUTS
if tied:
    end = text.rindex("endmodule")
    text = text[:end] + "".join(" assign %s = 1'b0;\n" % net for net in tied) + text[end:]

# PORTS
if observed:
    declared = set()

    def declare(match):
        if match.group(2) not in observed:
            return match.group(0)
        declared.add(match.group(2))
        return "%soutput %s;" % (match.group(1), match.group(2))

    text = re.sub(r"^(\s*)wire\s+(\w+)\s*;", declare, text, flags=re.M)
    undeclared = sorted(set(observed) - declared)
    if undeclared:
        sys.exit("no wire declaration of %s" % ", ".join(undeclared))
    end = text.index(");", text.index("module "))
    text = text[:end] + "".join(",\n    %s" % net for net in observed) + text[end:]

open(args.output, "w").write(text)
print("%d spare flops paired, %d tied low, %d observed" % (len(pairs), len(tied), len(observed)))
