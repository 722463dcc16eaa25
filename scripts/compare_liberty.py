import argparse
import re
import sys

NUMBER = re.compile(r"((?<![\w.])-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("label")
# The model's values are printed to five decimals, and the float rounding of
# a clock period moves the last one in a pulse width table.
parser.add_argument("--tolerance", type=float, default=0.00001, help="largest difference of a value")
arguments = parser.parse_args()


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        sys.exit("FAIL %s: %s" % (arguments.label, error))


reference = read_lines(arguments.reference)
candidate = read_lines(arguments.candidate)
label = arguments.label
if len(reference) != len(candidate):
    print("FAIL %s: %d lines against %d" % (label, len(candidate), len(reference)))
    sys.exit(1)

# Text must match exactly and every value to within the tolerance
values = 0
apart = []
text_lines = []
pin = timing_type = "-"
for number, (old, new) in enumerate(zip(reference, candidate), 1):
    match = PIN.match(old)
    if match:
        pin, timing_type = match.group(1), "-"
    match = TIMING_TYPE.match(old)
    if match:
        timing_type = match.group(1)
    old_parts = NUMBER.split(old)
    new_parts = NUMBER.split(new)
    if len(old_parts) != len(new_parts) or old_parts[0::2] != new_parts[0::2]:
        text_lines.append(number)
        continue
    for old_value, new_value in zip(old_parts[1::2], new_parts[1::2]):
        values += 1
        difference = abs(float(new_value) - float(old_value))
        if difference > 0:
            apart.append((difference, number, pin, timing_type))

largest = max(apart, default=(0.0, 0, "-", "-"))
over = [entry for entry in apart if entry[0] > arguments.tolerance + 1e-9]
for line in text_lines[:5]:
    print("  line %d: %s" % (line, candidate[line - 1].strip()[:120]))
for difference, line, pin, timing_type in sorted(over, reverse=True)[:5]:
    print("  line %d, pin %s, %s: %.5f apart" % (line, pin, timing_type, difference))
if text_lines or over:
    print("FAIL %s: of %d lines %d differ in text, of %d values %d are more than %.5f apart (largest %.5f)"
          % (label, len(reference), len(text_lines), values, len(over), arguments.tolerance, largest[0]))
    sys.exit(1)
detail = "equal" if not apart else "%d apart by at most %.5f (line %d, pin %s, %s)" % (len(apart), *largest)
print("PASS %s: %d lines, same text, %d values %s" % (label, len(reference), values, detail))
