#!/usr/bin/env python3
"""Frozen check's exceptions: the cells that the ECO's logic change removes"""

import re
import sys

listing, config = sys.argv[1], sys.argv[2]
removed = []
for line in open(listing):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "removed":
        removed.append(fields[1])
if not removed:
    raise SystemExit(f"frozen exceptions: {listing} lists no removed cell")

# Write the names ten a line between the markers of the configuration
text = open(config).read()
start = "# Removed cells, written by eco/frozen_except.py from the logic change's listing\n"
end = "# End of the removed cells\n"
if text.count(start) != 1 or text.count(end) != 1:
    raise SystemExit(f"frozen exceptions: {config} needs one pair of markers")
lines = []
for index in range(0, len(removed), 10):
    lines.append("    " + ", ".join(f'"{name}"' for name in removed[index:index + 10]) + ",")
block = start + "except = [\n" + "\n".join(lines) + "\n]\n" + end
head, rest = text.split(start)
_, tail = rest.split(end)
open(config, "w").write(head + block + tail)
print(f"frozen exceptions: {len(removed)} removed cells written to {config}")
