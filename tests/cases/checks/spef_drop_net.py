#!/usr/bin/env python3
"""Writes a copy of a SPEF without the parasitics of one net, named as in the netlist."""
import re
import sys
from pathlib import Path

source, target, net = sys.argv[1:4]
lines = Path(source).read_text().splitlines(keepends=True)

escaped = re.sub(r"([\[\]./])", r"\\\1", net)
index = None
for line in lines:
    fields = line.split()
    if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]) and fields[1] in (net, escaped):
        index = fields[0]
        break
if index is None:
    sys.exit(f"net {net} is not in the name map of {source}")

kept = []
dropped = 0
skipping = False
for line in lines:
    if line.startswith(f"*D_NET {index} "):
        skipping = True
    if not skipping:
        kept.append(line)
    else:
        dropped += 1
        if line.startswith("*END"):
            skipping = False
if dropped == 0:
    sys.exit(f"net {net} ({index}) has no *D_NET in {source}")
Path(target).write_text("".join(kept))
print(f"net {net} ({index}): {dropped} lines dropped")
