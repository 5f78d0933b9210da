#!/usr/bin/env python3
# Hand-off constraints of the routed layout

import sys
from pathlib import Path

CONDITIONAL = """# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
"""
ROUTED = """# Propagate the clocks through the routed trees
set_propagated_clock [all_clocks]
"""


def fail(message):
    print(f"handoff sdc: FAIL {message}")
    sys.exit(1)


source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# Replace the flow's conditional propagation, which a fresh timing session would skip
if text.count(CONDITIONAL) != 1:
    fail(f"{source} holds the conditional clock propagation {text.count(CONDITIONAL)} times, not once")
title, _, body = text.partition("\n")
routed = f"{title}\n# Hand-off copy for the routed layout, written by {Path(__file__).name} from {source}\n" \
         + body.replace(CONDITIONAL, ROUTED)
if "clock_tree_built" in routed:
    fail(f"{target} still depends on a flow variable")

target.write_text(routed)
print(f"handoff sdc: wrote {target}, which propagates every clock")
