# Held inputs through their pads

import argparse
import re
import sys

# The equivalence checker compares pad cells at their pins, so a constant on a port stops at its pad.
# Replace the input pad of each held port by a wire, in both designs alike, so that the constant reaches the core.


def bypass(path, ports):
    with open(path) as source:
        text = source.read()

    for port in ports:
        # Find the one input pad cell of the port
        pattern = re.compile(r"sg13g2_IOPadIn\s+\\u_pad_" + re.escape(port) + r"\.u_cell\s+\((.*?)\);", re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"bypass pads: {path} holds {len(found)} input pads of {port}, not one")

        # Read its two pins, plain or escaped names
        pins = dict(re.findall(r"\.(p2c|pad)\(\s*(\\\S+ |[^\s()]+)\s*\)", found[0]))
        if sorted(pins) != ["p2c", "pad"]:
            sys.exit(f"bypass pads: the pad of {port} in {path} has pins {sorted(pins)}")

        # Drive the core side from the port side
        wire = f"assign {pins['p2c'].strip()} = {pins['pad'].strip()} ;"
        text = pattern.sub(lambda match: wire, text)

    with open(path, "w") as target:
        target.write(text)


parser = argparse.ArgumentParser()
parser.add_argument("--port", action="append", required=True)
parser.add_argument("designs", nargs="+")
arguments = parser.parse_args()
for design in arguments.designs:
    bypass(design, arguments.port)
print(f"bypass pads: wires for the pads of {', '.join(arguments.port)} in {len(arguments.designs)} files")
