#!/usr/bin/env python3
# Pad list of trq_chip

import os
import re
import sys
from pathlib import Path

PADS_PER_SIDE = 20
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SIDES = ("west", "south", "east", "north")
PAD_LEF = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"

failures = []


def fail(message):
    failures.append(message)
    print(f"pad list: FAIL {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"pad list: the DEF has no {name} section")
    return match.group(1)


# Read pad sizes
def pad_sizes(lef):
    sizes = {}
    for name, width, height in re.findall(r"^MACRO (sg13g2_IOPad\w+)\s.*?SIZE ([\d.]+) BY ([\d.]+) ;",
                                         lef.read_text(), re.M | re.S):
        sizes[name] = (float(width), float(height))
    return sizes


# Read pads, places and ports
def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                                       text).groups()]

    pads = []
    for name, cell, x, y, orient in re.findall(
            r"- (\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
            section(text, "COMPONENTS")):
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        pads.append({"instance": name, "cell": cell, "x": float(x) / units + width / 2,
                     "y": float(y) / units + height / 2})

    ports = set()
    for name, use in re.findall(r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION \w+ \+ USE (\w+)",
                                section(text, "PINS"), re.M):
        if use == "SIGNAL":
            ports.add(name)

    # The flow writes the pad nets as special nets
    signal_of = {}
    for statement in (section(text, "SPECIALNETS") + section(text, "NETS")).split(";"):
        pins = re.findall(r"\( (\S+) (\S+) \)", statement)
        port = [pin for instance, pin in pins if instance == "PIN"]
        for instance, pin in pins:
            if pin == "pad" and port:
                signal_of[instance] = port[0]
    for pad in pads:
        pad["signal"] = SUPPLY_CELLS.get(pad["cell"]) or signal_of.get(pad["instance"], "")
    return die, pads, ports


# Put each pad on its nearest die edge, counted round the ring from the north end of the west side
def place_pads(die, pads):
    x_min, y_min, x_max, y_max = die
    for pad in pads:
        distances = {"west": pad["x"] - x_min, "south": pad["y"] - y_min, "east": x_max - pad["x"],
                     "north": y_max - pad["y"]}
        pad["side"] = min(distances, key=distances.get)
    along = {"west": lambda pad: -pad["y"], "south": lambda pad: pad["x"], "east": lambda pad: pad["y"],
             "north": lambda pad: -pad["x"]}
    sides = {}
    for side in SIDES:
        sides[side] = sorted((pad for pad in pads if pad["side"] == side), key=along[side])
        for order, pad in enumerate(sides[side], 1):
            pad["order"] = order
    return sides


def bit(signal, bus):
    match = re.fullmatch(rf"{bus}\[(\d+)\]", signal)
    return int(match.group(1)) if match else None


# Check a bus that runs round a corner in bus order, with its clock and qualifier at the corner
def check_bus(sides, bus, first, second, corner):
    path = [pad["signal"] for pad in sides[first] + sides[second] if pad["signal"] not in SUPPLY_CELLS.values()]
    bits = [bit(signal, bus) for signal in path if bit(signal, bus) is not None]
    if bits != list(range(24)):
        fail(f"{bus} runs {bits} from the {first} side round to the {second} side")
        return
    first_bits = [bit(pad["signal"], bus) for pad in sides[first] if bit(pad["signal"], bus) is not None]
    if not first_bits or len(first_bits) == 24:
        fail(f"{bus} does not turn the corner from the {first} side to the {second} side")
        return
    last_on_first = path.index(f"{bus}[{first_bits[-1]}]")
    between = path[last_on_first + 1:path.index(f"{bus}[{first_bits[-1] + 1}]")]
    if sorted(between) != sorted(corner):
        fail(f"the {first}-{second} corner holds {between}, not {corner}")
        return
    print(f"pad list: ok   {bus} in bus order from the {first} side to the {second} side, "
          f"{' and '.join(corner)} at the corner")


def main():
    def_path, out_path = sys.argv[1], Path(sys.argv[2])
    print(f"pad list: reading {def_path}")
    die, pads, ports = read_def(def_path, pad_sizes(PAD_LEF))
    sides = place_pads(die, pads)

    # Write the table
    lines = [f"{'instance':32} {'side':6} {'order':>5} {'cell':20} {'signal':16} {'x um':>8} {'y um':>8}"]
    for side in SIDES:
        for pad in sides[side]:
            lines.append(f"{pad['instance']:32} {side:6} {pad['order']:5d} {pad['cell']:20} {pad['signal']:16} "
                         f"{pad['x']:8.1f} {pad['y']:8.1f}")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text(f"Pads of {def_path}, ordered from the north end of the west side round the ring "
                        f"anticlockwise\n\n{table}")
    print(f"pad list: wrote {out_path}")

    # Twenty pads a side, one pad for every signal port
    for side in SIDES:
        if len(sides[side]) != PADS_PER_SIDE:
            fail(f"the {side} side has {len(sides[side])} pads, not {PADS_PER_SIDE}")
    signals = [pad["signal"] for pad in pads if pad["cell"] not in SUPPLY_CELLS]
    for port in sorted(ports):
        if signals.count(port) != 1:
            fail(f"port {port} has {signals.count(port)} pads")
    for pad in pads:
        if pad["cell"] not in SUPPLY_CELLS and pad["signal"] not in ports:
            fail(f"pad {pad['instance']} is on no port")
    if not failures:
        print(f"pad list: ok   {len(pads)} pads, {PADS_PER_SIDE} a side, one for each of {len(ports)} signal ports")

    # One core and one I/O supply pair a side, the core pair at mid-side
    for side in SIDES:
        supplies = {pad["signal"]: pad["order"] for pad in sides[side] if pad["cell"] in SUPPLY_CELLS}
        count = sum(1 for pad in sides[side] if pad["cell"] in SUPPLY_CELLS)
        if sorted(supplies) != ["IOVDD", "IOVSS", "VDD", "VSS"] or count != 4:
            fail(f"the {side} side has supplies {sorted(supplies)} in {count} pads")
        elif sorted([supplies["VDD"], supplies["VSS"]]) != [PADS_PER_SIDE // 2, PADS_PER_SIDE // 2 + 1]:
            fail(f"the {side} side's core supply pair is at places {supplies['VDD']} and {supplies['VSS']}")
        else:
            print(f"pad list: ok   {side} side supplies VDD {supplies['VDD']}, VSS {supplies['VSS']}, "
                  f"IOVDD {supplies['IOVDD']}, IOVSS {supplies['IOVSS']}")

    # Receive pads on the west and south, transmit pads on the east and north, both in bus order
    for pad in pads:
        if pad["signal"].startswith("rx_") and pad["side"] not in ("west", "south"):
            fail(f"{pad['signal']} is on the {pad['side']} side")
        if pad["signal"].startswith("tx_") and pad["side"] not in ("east", "north"):
            fail(f"{pad['signal']} is on the {pad['side']} side")
    check_bus(sides, "rx_data", "west", "south", ["rx_clk", "rx_valid"])
    check_bus(sides, "tx_data", "east", "north", ["tx_clk", "tx_ready"])

    # SPI and spare at the east end of the south side, control and test at the west end of the north side
    for side, group, bus in (("south", ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "spare"], "rx_data"),
                             ("north", ["core_clk", "rst_n", "test_mode", "scan_en", "irq"], "tx_data")):
        order = {pad["signal"]: pad["order"] for pad in sides[side]}
        bus_end = max((place for signal, place in order.items() if bit(signal, bus) is not None), default=0)
        misplaced = [signal for signal in group if order.get(signal, 0) <= bus_end]
        if misplaced:
            fail(f"{', '.join(misplaced)} not on the {side} side beyond {bus}")
        else:
            print(f"pad list: ok   {', '.join(group)} on the {side} side beyond {bus}")

    if failures:
        print(f"pad list: FAILED, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        sys.exit(1)
    print("pad list: PASSED")


if __name__ == "__main__":
    main()
