#!/usr/bin/env python3
# Expected traffic and idle power of the gated design, from a measured layout and the RTL's load duty

import argparse
import collections
import re
import sys

# Clock cells that a gate adds on the free-running tree: the gate, and its clock pin's share of the leaf buffers
GATE_CELL_UW = 1.504
# Buffer beside each gate, clocked while the gate is open
GATE_BUFFER_UW = 2.0


def read_instances(path):
    table = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            instance, cell, _, _, _, total = line.rstrip("\n").split("\t")
            table[instance] = (cell, float(total) * 1e6)
    return table


def main():
    parser = argparse.ArgumentParser(description="Estimate the gated design's power from the per-instance power of "
                                                 "an ungated layout and the load duty of each gated register")
    parser.add_argument("--duty", required=True, help="register duty table of the gated RTL (make duty)")
    parser.add_argument("--traffic", required=True, help="per-instance power of the traffic window, ungated layout")
    parser.add_argument("--idle", required=True, help="per-instance power of the idle window, ungated layout")
    parser.add_argument("--breakdown", required=True, help="unit and part table of the ungated layout")
    parser.add_argument("--traffic-mw", type=float, required=True)
    parser.add_argument("--idle-mw", type=float, required=True)
    args = parser.parse_args()

    traffic = read_instances(args.traffic)
    idle = read_instances(args.idle)

    # Leaf clock power per flop: the clock network that the units' registers alone take, over their flops
    flops = [name for name, (cell, _) in idle.items() if re.match(r"sg13g2_s?dfr", cell)]
    with open(args.breakdown) as handle:
        header = next(handle).rstrip("\n").split("\t")
        column = header.index("idle clock network")
        leaf_mw = sum(float(line.split("\t")[column]) for line in handle
                      if not line.startswith(("clock trees, shared", "pads", "FIFOs", "core, other",
                                              "receive: weight matrices")))
    leaf_uw = leaf_mw * 1000 / len(flops)
    print(f"estimate: leaf clock power {leaf_uw:.3f} uW a flop ({leaf_mw:.2f} mW over {len(flops)} flops)")

    # Each gated register with its gate's duty, the new gates apart from the weight matrices'
    gated = []
    gates = {}
    with open(args.duty) as handle:
        next(handle)
        for line in handle:
            kind, name, clock, gate, bits, traffic_duty, idle_duty = line.rstrip("\n").split("\t")
            if kind == "gate":
                gates[name] = (float(traffic_duty), float(idle_duty))
            elif kind == "register" and gate != "-" and ".u_matrix." not in name:
                gated.append((name, gate))
    new_gates = {name: duty for name, duty in gates.items() if ".u_matrix." not in name}

    # Match the layout's flops to the gated registers by name
    by_register = collections.defaultdict(list)
    names = sorted(gated, key=lambda item: -len(item[0]))
    for flop in flops:
        local = flop[len("u_core."):] if flop.startswith("u_core.") else flop
        for name, gate in names:
            if local.startswith(name) and local[len(name):len(name) + 1] in ("[", ".", "$"):
                by_register[(name, gate)].append(flop)
                break
    matched = sum(len(found) for found in by_register.values())
    unmatched = [name for name, gate in gated if (name, gate) not in by_register]
    print(f"estimate: {len(gated)} gated registers, {matched} of the layout's flops matched to them, "
          f"{len(unmatched)} registers without a flop in the layout" + (f": {' '.join(unmatched[:6])}" if unmatched else ""))

    # Take off each gated flop's clock power while its gate is closed, and add the new gates
    saved = {"traffic": 0.0, "idle": 0.0}
    for (name, gate), found in by_register.items():
        duty_traffic, duty_idle = gates[gate]
        for flop in found:
            clock_uw = idle[flop][1] + leaf_uw
            saved["traffic"] += clock_uw * (1 - duty_traffic)
            saved["idle"] += clock_uw * (1 - duty_idle)
    added = {"traffic": sum(GATE_CELL_UW + leaf_uw + GATE_BUFFER_UW * duty[0] for duty in new_gates.values()),
             "idle": sum(GATE_CELL_UW + leaf_uw + GATE_BUFFER_UW * duty[1] for duty in new_gates.values())}
    for window, measured in (("traffic", args.traffic_mw), ("idle", args.idle_mw)):
        expected = measured - saved[window] / 1000 + added[window] / 1000
        print(f"estimate: {window}: {measured:.2f} mW measured ungated, {saved[window] / 1000:.2f} mW saved by "
              f"{matched} gated flops, {added[window] / 1000:.2f} mW added by {len(new_gates)} gates, "
              f"{expected:.2f} mW expected")


if __name__ == "__main__":
    sys.exit(main())
