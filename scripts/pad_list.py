#!/usr/bin/env python3
# Pad list of trq_chip

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

PADS_PER_SIDE = 20
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SIDES = ("west", "south", "east", "north")
OUTPUTS = ("tx_data", "tx_valid", "rx_almost_full", "irq", "spi_miso")
PAD_LEF = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
BOND_LEF = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"

failures = []


def fail(message):
    failures.append(message)
    print(f"pad list: FAIL {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"pad list: the DEF has no {name} section")
    return match.group(1)


# Read pad and bond pad sizes
def cell_sizes(*lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+) ;",
                                             lef.read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def centre(sizes, cell, x, y, orient, units):
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return float(x) / units + width / 2, float(y) / units + height / 2


# Read pads, places and ports
def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                                       text).groups()]

    pads = []
    bonds = {}
    for name, cell, x, y, orient in re.findall(
            r"- (\S+) (sg13g2_IOPad\w+|bondpad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
            section(text, "COMPONENTS")):
        x_centre, y_centre = centre(sizes, cell, x, y, orient, units)
        if cell.startswith("bondpad"):
            bonds[name] = (x_centre, y_centre)
        else:
            pads.append({"instance": name, "cell": cell, "x": x_centre, "y": y_centre})

    ports = {}
    for name, direction, use in re.findall(
            r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)",
            section(text, "PINS"), re.M):
        ports[name] = direction.lower() if use == "SIGNAL" else use.lower()

    # The flow writes the pad nets as special nets, and the supply pads reach their nets by pin name only
    signal_of = {}
    for statement in (section(text, "SPECIALNETS") + section(text, "NETS")).split(";"):
        pins = re.findall(r"\( (\S+) (\S+) \)", statement)
        port = [pin for instance, pin in pins if instance == "PIN"]
        for instance, pin in pins:
            if pin == "pad" and port:
                signal_of[instance] = port[0]

    # Each bond pad is named after its pad by the pad placer
    for pad in pads:
        pad["signal"] = SUPPLY_CELLS.get(pad["cell"]) or signal_of.get(pad["instance"], "")
        pad["direction"] = ports.get(pad["signal"], "")
        pad["bond"] = f"IO_BOND_{pad['instance']}"
        pad["bond_x"], pad["bond_y"] = bonds.pop(pad["bond"], (None, None))
        pad["bond_signal"] = signal_of.get(pad["bond"], "")
    return die, pads, ports, bonds, text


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


def cell_direction(cell):
    if "InOut" in cell:
        return "inout"
    return "output" if "Out" in cell else "input"


def bond_text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Write and check the pad list of a trq_chip DEF")
    parser.add_argument("def_path")
    parser.add_argument("out_path", type=Path)
    parser.add_argument("--run", help="name of the run whose layout the DEF is, for the header")
    args = parser.parse_args()

    print(f"pad list: reading {args.def_path}")
    die, pads, ports, stray_bonds, text = read_def(args.def_path, cell_sizes(PAD_LEF, BOND_LEF))
    sides = place_pads(die, pads)

    # Write the table
    lines = [f"{'pad':32} {'side':6} {'place':>5} {'cell':20} {'signal':16} {'direction':9} "
             f"{'bond x um':>9} {'bond y um':>9}"]
    for side in SIDES:
        for pad in sides[side]:
            lines.append(f"{pad['instance']:32} {side:6} {pad['order']:5d} {pad['cell']:20} {pad['signal']:16} "
                         f"{pad['direction']:9} {bond_text(pad['bond_x']):>9} {bond_text(pad['bond_y']):>9}")
    table = "\n".join(lines) + "\n"
    print(table, end="")

    source = os.path.relpath(args.def_path)
    if source.startswith(".."):
        source = args.def_path
    digest = hashlib.sha256(text.encode()).hexdigest()[:16]
    run = f"run {args.run}, " if args.run else ""
    header = (f"# Pad list of trq_chip, written by scripts/pad_list.py from {source}\n"
              f"# Layout: {run}DEF sha256 {digest}\n"
              f"# Places count from the north end of the west side round the ring anticlockwise.\n"
              f"# Bond pad centres are in um from the lower left corner of the die.\n")
    args.out_path.parent.mkdir(parents=True, exist_ok=True)
    args.out_path.write_text(f"{header}\n{table}")
    print(f"pad list: wrote {args.out_path}")

    # Twenty pads a side, one pad for every signal port
    for side in SIDES:
        if len(sides[side]) != PADS_PER_SIDE:
            fail(f"the {side} side has {len(sides[side])} pads, not {PADS_PER_SIDE}")
    signal_ports = sorted(port for port, direction in ports.items() if direction in ("input", "output", "inout"))
    signals = [pad["signal"] for pad in pads if pad["cell"] not in SUPPLY_CELLS]
    for port in signal_ports:
        if signals.count(port) != 1:
            fail(f"port {port} has {signals.count(port)} pads")
    for pad in pads:
        if pad["cell"] not in SUPPLY_CELLS and pad["signal"] not in signal_ports:
            fail(f"pad {pad['instance']} is on no port")
    if not failures:
        print(f"pad list: ok   {len(pads)} pads, {PADS_PER_SIDE} a side, one for each of {len(signal_ports)} "
              f"signal ports")

    # Port directions as the interface gives them, and pad cells to match
    misdirected = 0
    for pad in pads:
        if pad["cell"] in SUPPLY_CELLS:
            continue
        expected = "output" if pad["signal"].split("[")[0] in OUTPUTS else "input"
        if pad["direction"] != expected or cell_direction(pad["cell"]) != expected:
            fail(f"{pad['signal']} is an {pad['direction'] or 'unknown'} port on an {pad['cell']}, "
                 f"not an {expected}")
            misdirected += 1
    if not misdirected:
        print("pad list: ok   port directions and pad cells as the interface gives them")

    # Every pad has its own bond pad, on its net, straight out from it towards the die edge
    misplaced = 0
    for pad in pads:
        if pad["bond_x"] is None:
            fail(f"{pad['instance']} has no bond pad {pad['bond']}")
            misplaced += 1
            continue
        if pad["bond_signal"] != pad["signal"]:
            fail(f"bond pad {pad['bond']} is on {pad['bond_signal'] or 'no port'}, not {pad['signal']}")
            misplaced += 1
        across = {"west": pad["x"] - pad["bond_x"], "south": pad["y"] - pad["bond_y"],
                  "east": pad["bond_x"] - pad["x"], "north": pad["bond_y"] - pad["y"]}[pad["side"]]
        along = pad["bond_y"] - pad["y"] if pad["side"] in ("west", "east") else pad["bond_x"] - pad["x"]
        if across <= 0 or abs(along) > 0.01:
            fail(f"bond pad {pad['bond']} at ({pad['bond_x']:.1f}, {pad['bond_y']:.1f}) is not straight out "
                 f"from {pad['instance']} at ({pad['x']:.1f}, {pad['y']:.1f})")
            misplaced += 1
    for bond in sorted(stray_bonds):
        fail(f"bond pad {bond} belongs to no pad")
        misplaced += 1
    if not misplaced:
        print(f"pad list: ok   {len(pads)} bond pads, one straight out from each pad on its net")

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
