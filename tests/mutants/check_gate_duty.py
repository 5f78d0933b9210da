#!/usr/bin/env python3
# Clocked share of each unit against the specification

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# The specification, Clock gating, run G2: flops, gated flops, and the share of edges that reach a flop in
# the traffic and the idle window, flop-weighted over the unit
SPECIFIED = {
    "lanes: requantizer":          (864, 852, 0.858, 0.014),
    "lanes: distortion":           (645, 645, 0.976, 0.0),
    "lanes: price":                (873, 873, 0.937, 0.0),
    "lanes: survivors":            (862, 862, 0.874, 0.0),
    "lanes: macroblock and banks": (662, 646, 0.254, 0.024),
    "selector":                    (1280, 1243, 0.099, 0.029),
    "packer: queue":               (728, 706, 0.232, 0.080),
    "packer: run":                 (376, 313, 0.466, 0.168),
    "packer: trackers":            (430, 351, 0.205, 0.184),
    "receive: dequantizer":        (201, 201, 0.984, 0.0),
    "receive: weight matrices":    (1027, 1024, 0.003, 0.003),
    "receive: port":               (151, 67, 0.943, 0.556),
    "transmit":                    (209, 120, 0.618, 0.426),
    "broadcast":                   (160, 64, 0.944, 0.600),
    "control, SPI and resets":     (205, 89, 0.569, 0.566),
}

# The table's figures were summed by register name, which gives every bit of a vector that several gates
# load the duty of one of them. Counted by flop, the packer's queue reads 0.084 at idle against 0.080, so
# the figures are held to 0.005.
TOLERANCE = 0.005

# Units by instance, the first match counting
UNITS = (
    ("gen_lane[].u_lane.u_requant.", "lanes: requantizer"),
    ("gen_lane[].u_lane.u_distortion.", "lanes: distortion"),
    ("gen_lane[].u_lane.u_price.", "lanes: price"),
    ("gen_lane[].u_lane.u_survivors.", "lanes: survivors"),
    ("gen_lane[].u_lane.", "lanes: macroblock and banks"),
    ("u_select.", "selector"),
    ("u_pack.u_queue.", "packer: queue"),
    ("u_pack.u_run.", "packer: run"),
    ("u_pack.", "packer: trackers"),
    ("u_rx.u_dequant.", "receive: dequantizer"),
    ("u_rx.u_matrix.", "receive: weight matrices"),
    ("u_rx.", "receive: port"),
    ("u_tx.", "transmit"),
    ("u_bcast.", "broadcast"),
    ("u_regs.", "control, SPI and resets"),
    ("u_spi.", "control, SPI and resets"),
    ("u_reset.", "control, SPI and resets"),
)

GATE_SCOPE = "trq_mutant_tb.tb.dut.u_core."
DOMAINS = {"core_clk": "trq_mutant_tb.u_core_clk", "rx_clock": "trq_mutant_tb.u_rx_clock",
           "tx_clock": "trq_mutant_tb.u_tx_clock"}
WINDOW_SLACK_NS = 1.0


def fail(message):
    print(f"gate duty: FAIL {message}", flush=True)
    return 1


def unit_of(name):
    general = re.sub(r"\[\d+\]", "[]", name)
    for prefix, unit in UNITS:
        if general.startswith(prefix):
            return unit
    return None


# Read every flop of the core with the gate that clocks it, None where its clock runs free, and each gate's
# clock domain
def read_flops(netlist):
    module = json.loads(Path(netlist).read_text())["modules"]["trq_core"]
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            for bit in net["bits"]:
                if isinstance(bit, int):
                    names[bit].append(name)

    # Name a net by its deepest holder, which for a gated clock is the gate's own output
    def deepest(bit):
        found = names.get(bit)
        return min(found, key=lambda name: (-name.count("."), len(name))) if found else None

    flops = []
    for cell_name, cell in module["cells"].items():
        if "ff" not in cell["type"]:
            continue
        clock = deepest(cell["connections"]["CLK"][0]) or ""
        gate = clock[:-len(".gated_clk")] if clock.endswith(".gated_clk") else None
        for bit in cell["connections"]["Q"]:
            name = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else deepest(bit)
            flops.append((name or cell_name, gate))

    domain_of_bit = {module["netnames"][domain]["bits"][0]: domain for domain in DOMAINS}
    domains = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_slgcp_1" and cell_name.endswith(".u_cell"):
            domains[cell_name[:-len(".u_cell")]] = domain_of_bit.get(cell["connections"]["CLK"][0])
    return flops, domains


# Read the edge counts of the gates and the domains, and the windows of the workload's run
def read_run(log):
    text = Path(log).read_text()
    edges = {}
    for path, traffic, idle in re.findall(r"^EDGES (\S+) (\d+) (\d+)$", text, re.M):
        if path.startswith(GATE_SCOPE) and path.endswith(".u_duty"):
            path = path[len(GATE_SCOPE):-len(".u_duty")]
        edges[path] = (int(traffic), int(idle))
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    windows = re.search(r"^WINDOWS traffic (\S+) (\S+) idle (\S+) (\S+)$", text, re.M)
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None
    return edges, figures, windows, passed


def main():
    parser = argparse.ArgumentParser(description="Hold the clocked share of every unit in the workload's "
                                                 "windows to the specification")
    parser.add_argument("netlist", help="the core as Yosys writes it in JSON")
    parser.add_argument("log", help="log of the workload's run")
    args = parser.parse_args()

    edges, figures, windows, passed = read_run(args.log)
    if not passed:
        return fail(f"the workload's run did not pass, see {args.log}")
    if windows is None or any(DOMAINS[domain] not in edges for domain in DOMAINS):
        return fail(f"no windows or no edge counts of the domains in {args.log}")

    # Check that the monitors counted in the bench's own windows
    marks = ("traffic_start_ns", "traffic_end_ns", "idle_start_ns", "idle_end_ns")
    if any(mark not in figures for mark in marks):
        return fail(f"the workload's run gives no traffic and idle windows, see {args.log}")
    for mark, counted in zip(marks, windows.groups()):
        if abs(float(counted) - float(figures[mark])) > WINDOW_SLACK_NS:
            return fail(f"gates counted at {float(counted):.1f} ns where the bench's {mark} is {figures[mark]}")
    print(f"gate duty: traffic {figures['traffic_start_ns']} to {figures['traffic_end_ns']} ns, idle "
          f"{figures['idle_start_ns']} to {figures['idle_end_ns']} ns, {len(edges) - len(DOMAINS)} gates counted",
          flush=True)

    # Weight every flop by the share of edges that reach it
    flops, domains = read_flops(args.netlist)
    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    errors = 0
    for name, gate in flops:
        unit = unit_of(name)
        if unit is None:
            errors += fail(f"no unit for register {name}")
            continue
        entry = totals[unit]
        entry[0] += 1
        if gate is None:
            entry[2] += 1.0
            entry[3] += 1.0
            continue
        if gate not in edges or domains.get(gate) is None:
            errors += fail(f"no count or no clock domain for gate {gate} of {name}")
            continue
        traffic_opens, idle_opens = edges[gate]
        traffic_edges, idle_edges = edges[DOMAINS[domains[gate]]]
        entry[1] += 1
        entry[2] += traffic_opens / max(1, traffic_edges)
        entry[3] += idle_opens / max(1, idle_edges)
    if errors:
        return 1

    # Compare unit by unit
    print(f"gate duty: {'unit':30s} {'flops':>11s} {'gated':>11s} {'traffic':>13s} {'idle':>13s}", flush=True)
    for unit, (flops_specified, gated_specified, traffic_specified, idle_specified) in SPECIFIED.items():
        count, gated, traffic, idle = totals.pop(unit, [0, 0, 0.0, 0.0])
        traffic = traffic / max(1, count)
        idle = idle / max(1, count)
        print(f"gate duty: {unit:30s} {count:5d}/{flops_specified:5d} {gated:5d}/{gated_specified:5d} "
              f"{traffic:.3f}/{traffic_specified:.3f} {idle:.3f}/{idle_specified:.3f}", flush=True)
        if count != flops_specified or gated != gated_specified:
            errors += fail(f"{unit}: {count} flops, {gated} gated, where the specification has "
                           f"{flops_specified} and {gated_specified}")
        if abs(traffic - traffic_specified) > TOLERANCE:
            errors += fail(f"{unit}: clocked in {traffic:.3f} of traffic edges, specified "
                           f"{traffic_specified:.3f}")
        if abs(idle - idle_specified) > TOLERANCE:
            errors += fail(f"{unit}: clocked in {idle:.3f} of idle edges, specified {idle_specified:.3f}")
    for unit in totals:
        errors += fail(f"{unit} is not in the specification's table")

    if errors:
        print(f"gate duty: FAIL, {errors} figures differ from the specification", flush=True)
        return 1
    print(f"gate duty: ok   {len(flops)} flops, every unit within {TOLERANCE} of the specification", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
