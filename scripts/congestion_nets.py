#!/usr/bin/env python3
"""Count the nets of a list that cross a gcell edge over the routing reserve.

Reads the congestion report of a global route and the fix's net list (the
first word of each line), and prints the nets of the list found among the
sources of any edge.
"""

import re
import sys

report, nets = sys.argv[1:3]
listed = {line.split()[0] for line in open(nets) if line.strip()}
text = open(report).read()
edges = text.count("violation type:")
found = set()
for sources in re.findall(r"srcs: (.*)", text):
    found |= {source[4:] for source in sources.split() if source.startswith("net:")} & listed
if len(re.findall(r"srcs: ", text)) != edges:
    sys.exit(f"FAIL {report}: {edges} edges but a different number of source lines")
print(f"{len(found)} of {len(listed)} fix nets on the {edges} edges over the reserve"
      + (f": {' '.join(sorted(found))}" if found else ""))
