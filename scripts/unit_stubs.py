import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("modules", nargs="*")
parser.add_argument("--rtl", default="rtl")
args = parser.parse_args()

stubs = []
for module in args.modules:
    text = open(f"{args.rtl}/{module}.sv").read()
    header = re.search(rf"^module {module}\b.*?^\);", text, re.S | re.M)
    if not header:
        raise SystemExit(f"no port list for {module}")

    # The scan enable reads 0 where an older parent leaves it unconnected.
    ports = re.sub(r"(input\s+logic\s+scan_en)\s*,", r"\1 = 1'b0,", header.group(0))
    stubs.append(ports + "\nendmodule\n")

open(args.output, "w").write("\n".join(stubs))
