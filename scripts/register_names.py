import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("record", help="register record of the synthesis")
parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"),
                    help="write the synthesis with its registers under the reference's names")
args = parser.parse_args()

text = open(args.reference).read()

# DECLARED RANGES
ranges = {}
for msb, lsb, name in re.findall(r"^\s*(?:wire|reg)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
    ranges[name.lstrip("\\")] = (int(msb), int(lsb)) if msb else None

# REFERENCE REGISTERS
cell = re.compile(r"\\\$(?:a|s|al)?dff\w*\s+#\(.*?\)\s+\S+\s+\((.*?)\);", re.S)
golden = set()
for pins in cell.findall(text):
    name = re.search(r"\.Q\((\\\S+|\w+)\s*\)", pins).group(1).lstrip("\\")
    bits = ranges.get(name)
    if bits is None:
        golden.add(name)
    else:
        golden.update(f"{name}[{bit}]" for bit in range(min(bits), max(bits) + 1))

# SYNTHESIS REGISTERS
candidate = []
for line in open(args.record):
    fields = line.rstrip("\n").split("\t")
    if not line.startswith("#") and len(fields) > 1 and fields[1] == "kept":
        candidate.append(fields[0])


# NAME RULES
# Elaboration names a register written in parts by its part (seg_words[127_96]
# [100]), and release 1.3 keeps arrays unpacked, one word an element
# (entry_data[7][104]), where the present RTL packs them (entry_data[1000]).
def reference_name(name):
    if name in golden:
        return name
    flat = re.sub(r"\[\d+_\d+\]", "", name)
    if flat in golden:
        return flat
    array = re.fullmatch(r"(.*)\[(\d+)\]", flat)
    if array and ranges.get(f"{array[1]}[0]"):
        msb, lsb = ranges[f"{array[1]}[0]"]
        width = abs(msb - lsb) + 1
        element = f"{array[1]}[{int(array[2]) // width}][{int(array[2]) % width}]"
        if element in golden:
            return element
    return None


names = {name: reference_name(name) for name in candidate}
renamed = sum(1 for name, match in names.items() if match and match != name)
unmatched = sorted(name for name, match in names.items() if match is None)
missing = sorted(golden - set(names.values()))
print(f"{len(golden)} reference register bits, {len(candidate) - len(unmatched)} matched by name "
      f"({renamed} by the array rules), {len(unmatched)} synthesis bits and {len(missing)} reference bits unmatched")
for name in unmatched[:10]:
    print(f"  synthesis only: {name}")
for name in missing[:10]:
    print(f"  reference only: {name}")
if unmatched or missing or len(set(names.values())) != len(names):
    raise SystemExit(1)

# RENAMED SYNTHESIS
# Each register cell and its escaped nets take the reference's name.
if args.netlist:
    changes = {name: match for name, match in names.items() if match != name}

    def rename(token):
        base, dollar, rest = token.group(1).partition("$")
        return "\\" + changes.get(base, base) + dollar + rest

    netlist = open(args.netlist[0]).read()
    open(args.netlist[1], "w").write(re.sub(r"\\(\S+)", rename, netlist))
