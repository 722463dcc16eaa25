import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("names", help="the bit names that scripts/state_probe.py writes")
parser.add_argument("reference", help="log of the four-state run")
parser.add_argument("candidate", help="log of the run under test")
parser.add_argument("--show", type=int, default=30, help="differing bits to list")
parser.add_argument("--free-input", action="append", default=[], help="an input whose values may differ")
args = parser.parse_args()

names = open(args.names).read().split("\n")[:-1]


def states(path):
    """Cycle, time and bits of each STATE line of a log."""
    found = {}
    for line in open(path, errors="replace"):
        if not line.startswith("STATE "):
            continue
        fields = line.split()
        if len(fields) != 4 or len(fields[3]) != len(names):
            sys.exit("%s: a STATE line without %d bits" % (path, len(names)))
        found[int(fields[1])] = (fields[2], fields[3].lower())
    if not found:
        sys.exit("%s: no STATE lines" % path)
    return found


reference = states(args.reference)
candidate = states(args.candidate)
cycles = sorted(set(reference) & set(candidate))
if not cycles:
    sys.exit("the logs share no cycle")

# FIRST DIFFERING CYCLE
# A bit that either run leaves unknown compares equal, because the four-state
# run starts every flop at x and Verilator at a random value. The bench draws
# its stimulus from $urandom, whose sequence differs between simulators, so
# the comparison ends at the first cycle where an input port differs. The
# inputs named free do not end it, and a flop that loads one shows as the
# first difference.
free = ["input " + name for name in args.free_input]
compared_bits = [index for index, name in enumerate(names) if name.split("[")[0] not in free]
inputs = [index for index in compared_bits if names[index].startswith("input ")]


def differing(first, second, indexes):
    return [index for index in indexes if first[index] != second[index] and first[index] in "01" and second[index] in "01"]


compared = []
parted = None
for cycle in cycles:
    time_reference, bits_reference = reference[cycle]
    time_candidate, bits_candidate = candidate[cycle]
    if differing(bits_reference, bits_candidate, inputs):
        parted = cycle
        break
    compared.append(cycle)
    bits = differing(bits_reference, bits_candidate, compared_bits)
    if not bits:
        continue
    print("first difference at cycle %d (%s ns and %s ns), %d bits" % (cycle, time_reference, time_candidate, len(bits)))
    print("  bit  reference candidate")
    for index in bits[:args.show]:
        print("  %s  %s %s" % (names[index], bits_reference[index], bits_candidate[index]))
    if len(bits) > args.show:
        print("  and %d more" % (len(bits) - args.show))
    sys.exit(1)

if not compared:
    sys.exit("the inputs differ from the first shared cycle on")
print("no difference in %d cycles (%d to %d)" % (len(compared), compared[0], compared[-1]))
if parted is not None:
    print("the inputs part at cycle %d, where the comparison ends" % parted)
