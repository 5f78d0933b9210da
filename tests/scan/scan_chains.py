#!/usr/bin/env python3
# Scan chains of a netlist

import re
import sys
from fractions import Fraction
from pathlib import Path

CHAINS = 24
FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LATCH = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "p2c", "L_HI", "L_LO"}

# Control flops of the soft resets, which a shift must never let act
SOFT_RESET = re.compile(r"u_regs\.(\w+_pending|\w+_owner|core_clear|u_\w+_flush\.(flush|state))"
                        r"|u_(rx|tx)\.(u_flush_sync\.|flush_acknowledge)")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


# Read instances and net drivers
def read_netlist(path):
    cells = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(Path(path).read_text()):
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    return cells, driver


class Netlist:
    def __init__(self, path):
        self.cells, self.driver = read_netlist(path)

    def source(self, net):
        # Follow a net back through buffers, delay cells and inverters to the instance that drives it
        inverted = False
        while net in self.driver:
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                net = pins["A"]
                inverted = not inverted
            else:
                return name, pin, inverted
        return None, net, inverted

    def clock(self, net):
        # Find the clock root in test mode, where each test clock mux takes its A1 input
        inverted = False
        while True:
            name, pin, flip = self.source(net)
            inverted ^= flip
            if name is None:
                raise ValueError(f"clock net {net} has no driver")
            cell, pins = self.cells[name]
            if CLOCK_GATE.match(cell):
                net = pins["CLK"]
            elif CLOCK_MUX.match(cell) and self.source(pins["S"])[:2] == ("u_pad_test_mode.u_cell", "p2c"):
                net = pins["A1"]
            elif cell == "sg13g2_IOPadIn":
                return name, inverted
            else:
                raise ValueError(f"clock net {net} starts at {name} ({cell})")

    def pad(self, name):
        return self.cells[f"u_pad_{name}.u_cell"][1]


# Time of each capture in core clock periods, with the data applied a quarter period after a rising edge
def capture_time(ready, edge):
    time = Fraction(int(ready)) + edge
    while time <= ready:
        time += 1
    return time


def trace_chain(netlist, k):
    # Start at the output register of tx_data[k]
    name, pin, inverted = netlist.source(netlist.pad(f"tx_data_{k}")["c2p"])
    if name is None or not FLOP.match(netlist.cells[name][0]) or pin != "Q" or inverted:
        raise ValueError(f"tx_data[{k}] is not driven straight from a scan flop")

    # Walk back along the scan inputs to a receive pad
    faults = []
    elements = []
    while True:
        cell, pins = netlist.cells[name]
        if FLOP.match(cell):
            root, clock_inverted = netlist.clock(pins["CLK"])
            elements.append(("flop", name, root, clock_inverted))
            net = pins["SCD"]
        elif LATCH.match(cell):
            root, clock_inverted = netlist.clock(pins["GATE_N"])
            elements.append(("latch", name, root, clock_inverted))
            net = pins["D"]
        else:
            raise ValueError(f"chain {k} passes {name} ({cell})")
        name, pin, inverted = netlist.source(net)
        if inverted != (pin == "Q_N"):
            faults.append(f"chain {k} inverts its data ahead of {elements[-1][1]}")
        if name is None:
            raise ValueError(f"chain {k} starts at the undriven net {pin}")
        if name.startswith("u_pad_"):
            break
        if len(elements) > len(netlist.cells):
            raise ValueError(f"chain {k} runs in a loop")
    if name != f"u_pad_rx_data_{k}.u_cell":
        faults.append(f"chain {k} starts at {name}, not at rx_data[{k}]")
    elements.reverse()

    # Time the shift: a rising-edge flop takes its data at the next whole period, an inverted one half a period
    # later, and a lockup latch passes it once its gate clock is low
    ready = Fraction(1, 4)
    for kind, name, root, clock_inverted in elements:
        if root != "u_pad_core_clk.u_cell":
            faults.append(f"{name} is clocked from {root} in test mode")
        if kind == "flop":
            ready = capture_time(ready, Fraction(1, 2) if clock_inverted else Fraction(0))
        else:
            opening = Fraction(0) if clock_inverted else Fraction(1, 2)
            closing = opening + Fraction(1, 2)
            just_after = ready - int(ready) + Fraction(1, 1000)
            if not opening <= just_after < closing:
                ready = capture_time(ready, opening)
    return elements, int(ready), faults


def main():
    netlist_path, out_dir = sys.argv[1], Path(sys.argv[2])
    report = Path(sys.argv[3]) if len(sys.argv) > 3 else None
    out_dir.mkdir(parents=True, exist_ok=True)

    print(f"scan chains: reading {netlist_path}")
    netlist = Netlist(netlist_path)
    flops = {name for name, (cell, _) in netlist.cells.items() if FLOP.match(cell)}
    print(f"scan chains: {len(netlist.cells)} instances, {len(flops)} scan flops")

    # Read the stitch report for comparison
    reported = {}
    if report and not report.exists():
        print(f"scan chains: FAIL the stitch report {report} is missing")
        sys.exit(1)
    if report:
        for line in report.read_text().splitlines():
            fields = line.split(maxsplit=5)
            reported[int(fields[1])] = int(fields[4])

    lengths = []
    seen = set()
    soft_reset = []
    faults = 0
    for k in range(CHAINS):
        try:
            elements, length, chain_faults = trace_chain(netlist, k)
        except ValueError as error:
            print(f"scan chains: FAIL {error}")
            faults += 1
            lengths.append(0)
            continue
        for fault in chain_faults:
            print(f"scan chains: FAIL {fault}")
        faults += len(chain_faults)
        chain_flops = [name for kind, name, _, _ in elements if kind == "flop"]
        latches = len(elements) - len(chain_flops)
        inverted = sum(1 for kind, _, _, clock_inverted in elements if kind == "flop" and clock_inverted)
        again = seen.intersection(chain_flops)
        if again:
            print(f"scan chains: FAIL chain {k} meets {sorted(again)[0]}, which another chain holds")
            faults += 1
        seen.update(chain_flops)
        soft_reset += [(k, position, name) for position, name in enumerate(chain_flops) if SOFT_RESET.search(name)]
        print(f"scan chains: chain {k:2d} {len(chain_flops):4d} flops ({inverted} on the inverted clock), "
              f"{latches} lockup latches, shift length {length}")
        if k in reported and reported[k] != len(chain_flops):
            print(f"scan chains: FAIL chain {k} has {reported[k]} flops in the stitch report")
            faults += 1
        lengths.append(length)

    # Every scan flop must sit in exactly one chain
    missing = flops - seen
    if missing:
        print(f"scan chains: FAIL {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
        faults += 1
    for k, position, name in soft_reset:
        print(f"scan chains: soft-reset flop in chain {k:2d} at {position:3d}: {name}")
    print(f"scan chains: {len(soft_reset)} soft-reset control flops in the chains")
    if not soft_reset:
        print("scan chains: FAIL no soft-reset control flop found")
        faults += 1

    (out_dir / "lengths.hex").write_text("".join(f"{length:04x}\n" for length in lengths))
    print(f"scan chains: wrote {out_dir / 'lengths.hex'}")
    if faults:
        print(f"scan chains: FAILED, {faults} fault{'s' if faults > 1 else ''}")
        sys.exit(1)
    print(f"scan chains: {CHAINS} chains hold all {len(flops)} scan flops")


if __name__ == "__main__":
    main()
