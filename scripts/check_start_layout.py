#!/usr/bin/env python3
"""Check a start layout's DEF against its recorded checksum.

The checksum covers the DEF from its DIEAREA line to the end, so the header
lines before it (the writer's name and version) are left out.
"""

import hashlib
import sys


def main():
    name, path, sums = sys.argv[1:4]
    recorded = {}
    for line in open(sums):
        if line.strip() and not line.startswith("#"):
            digest, label = line.split()
            recorded[label] = digest
    if name not in recorded:
        sys.exit(f"FAIL {name}: no checksum recorded in {sums}")

    digest = hashlib.sha256()
    started = False
    with open(path, "rb") as handle:
        for line in handle:
            started = started or line.startswith(b"DIEAREA")
            if started:
                digest.update(line)
    if not started:
        sys.exit(f"FAIL {name}: {path} has no DIEAREA line")
    if digest.hexdigest() != recorded[name]:
        sys.exit(f"FAIL {name}: {path} differs from the recorded start ({digest.hexdigest()})")
    print(f"PASS {name}: {path} equals the recorded start")


if __name__ == "__main__":
    main()
