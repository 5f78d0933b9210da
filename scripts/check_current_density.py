#!/usr/bin/env python3
# Current density of the power grid

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

RAILS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
SUPPLY = "VDD"
BOND_PAD = "bondpad_70x70"
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
BUCKET_UM = 10.0
SHOWN_FAILURES = 10

# The IR solver merges the nodes of a shape that lie closer than this, or than ten of its layer's track pitches
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

failures = defaultdict(int)


def fail(key, message):
    failures[key] += 1
    if failures[key] <= SHOWN_FAILURES:
        print(f"current density: FAIL {message}")


# Read each layer's type, pitch and DC limit from the technology LEF
def read_layers(lef):
    text = re.sub(r"#[^\n]*", "", Path(lef).read_text())
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        pitch = re.search(r"\bPITCH\s+([\d.]+)\s*;", body)
        rules = re.findall(r"\bDCCURRENTDENSITY\s+([^;]*);", body)
        limit = None
        if len(rules) == 1 and re.fullmatch(r"AVERAGE\s+[\d.]+", rules[0].strip()):
            limit = float(rules[0].split()[1])
        elif rules:
            sys.exit(f"current density: can't read the DCCURRENTDENSITY of {name} in {lef}: {rules}")
        layers.append({"name": name, "kind": kind.group(1), "limit": limit,
                       "pitch": float(pitch.group(1)) if pitch else None})
    if not layers:
        sys.exit(f"current density: no routing or cut layer in {lef}")
    return layers


# Write and read the supply shapes of the layout
def read_shapes(def_file, lefs, folder):
    dump = folder / "shapes.tsv"
    command = ["openroad", "-python", "-exit", str(Path(__file__).with_name("power_grid_shapes.py")),
               str(def_file), str(dump), ",".join(RAILS), *map(str, lefs)]
    print(f"current density: reading the supply shapes of {def_file}", flush=True)
    with open(folder / "shapes.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"current density: the shape dump failed, see {folder / 'shapes.log'}")

    shapes = {net: {"rects": defaultdict(list), "vias": defaultdict(list), "cells": []} for net in RAILS}
    units = None
    for number, line in enumerate(dump.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "wire":
                box = tuple(int(value) for value in fields[3:7])
                shapes[fields[1]]["rects"][fields[2]].append(box + (True,))
            elif fields[0] == "pin":
                box = tuple(int(value) for value in fields[3:7])
                shapes[fields[1]]["rects"][fields[2]].append(box + (not fields[9].startswith("CORE"),))
            elif fields[0] == "via":
                box = tuple(int(value) for value in fields[5:9])
                shapes[fields[1]]["vias"][fields[2]].append(
                    {"box": box, "cuts": int(fields[9]), "name": fields[10]})
            elif fields[0] == "cell":
                box = tuple(int(value) for value in fields[4:8])
                shapes[fields[1]]["cells"].append({"name": fields[2], "master": fields[3], "box": box})
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError, KeyError):
            sys.exit(f"current density: can't read line {number} of {dump}: {line}")
    if units is None:
        sys.exit(f"current density: {dump} gives no units")
    return shapes, units


# Index boxes by the buckets that they cover
class Index:
    def __init__(self, items, box_of, bucket):
        self.items = items
        self.bucket = bucket
        self.cells = defaultdict(list)
        for number, item in enumerate(items):
            x0, y0, x1, y1 = box_of(item)
            for column in range(x0 // bucket, x1 // bucket + 1):
                for row in range(y0 // bucket, y1 // bucket + 1):
                    self.cells[column, row].append(number)

    def near(self, x, y, reach=0):
        return self.near_box((x, y, x, y), reach)

    def near_box(self, box, reach):
        found = set()
        columns = range((min(box[0], box[2]) - reach) // self.bucket, (max(box[0], box[2]) + reach) // self.bucket + 1)
        rows = range((min(box[1], box[3]) - reach) // self.bucket, (max(box[1], box[3]) + reach) // self.bucket + 1)
        for column in columns:
            for row in rows:
                found.update(self.cells.get((column, row), ()))
        return found


def inside(box, x, y, margin=0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# Width across the current, as the IR solver takes it from the shape that holds a segment
def across(box, horizontal):
    return box[3] - box[1] if horizontal else box[2] - box[0]


def wire_width(index, segment, reach):
    x0, y0, x1, y1 = segment
    horizontal = abs(x1 - x0) > abs(y1 - y0)
    rects = index.items
    first = [number for number in index.near(x0, y0) if inside(rects[number], x0, y0)]
    second = {number for number in index.near(x1, y1) if inside(rects[number], x1, y1)}
    both = [number for number in first if number in second]
    grid = any(rects[number][4] for number in first) and any(rects[number][4] for number in second)
    if both:
        return max(across(rects[number], horizontal) for number in both), grid

    # Walk a segment that crosses abutting shapes, such as the pad ring's bus, and keep its narrowest section
    if not horizontal:
        x0, y0, x1, y1 = y0, x0, y1, x1
    if x0 > x1:
        x0, y0, x1, y1 = x1, y1, x0, y0
    near = [rects[number] for number in index.near_box(segment, reach)]
    if not horizontal:
        near = [(box[1], box[0], box[3], box[2]) for box in near]
    edges = sorted({x0, x1} | {edge for box in near for edge in (box[0], box[2]) if x0 < edge < x1})
    narrowest = None
    for start, end in zip(edges, edges[1:]):
        middle = (start + end) / 2
        level = y0 + (middle - x0) * (y1 - y0) / (x1 - x0)
        spans = sorted((box[1], box[3]) for box in near if box[0] <= middle <= box[2])
        section = None
        for low, high in spans:
            if section and low <= section[1]:
                section[1] = max(section[1], high)
            elif section and section[0] <= level <= section[1]:
                break
            else:
                section = [low, high]
        if not section or not section[0] <= level <= section[1]:
            return None, grid
        narrowest = min(narrowest or math.inf, section[1] - section[0])
    return narrowest, grid


def via_cuts(index, segment, reach, split_size):
    x0, y0, x1, y1 = segment
    middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
    best = None
    for number in index.near(middle_x, middle_y, reach):
        via = index.items[number]
        if not (inside(via["box"], x0, y0, reach) and inside(via["box"], x1, y1, reach)):
            continue
        box = via["box"]
        distance = math.hypot(max(box[0] - middle_x, 0, middle_x - box[2]),
                              max(box[1] - middle_y, 0, middle_y - box[3]))
        if best is None or distance < best[0]:
            best = (distance, via)
    if best is None:
        return None
    via = best[1]

    # The solver takes a via wider than its node pitch cut by cut, so count a single cut for it
    box = via["box"]
    return (1 if max(box[2] - box[0], box[3] - box[1]) >= split_size else via["cuts"]), via["cuts"]


def read_currents(path, layers, units):
    lines = path.read_text().splitlines()
    if not lines or lines[0].strip() != HEADER:
        sys.exit(f"current density: {path} does not start with the IR solver's header")
    segments = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 7 or fields[0] not in layers or fields[3] not in layers:
                raise ValueError
            coordinates = [float(fields[index]) * units for index in (1, 2, 4, 5)]
            current = abs(float(fields[6]))
            if not all(math.isfinite(value) for value in coordinates + [current]):
                raise ValueError
        except ValueError:
            fail("unread", f"{path.name} line {number} can't be read: {line}")
            continue
        x0, y0, x1, y1 = (round(value) for value in coordinates)
        segments.append((fields[0], fields[3], (x0, y0, x1, y1), current))
    return segments


def check_net(net, run, shapes, layers, units):
    by_name = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers]
    segments = read_currents(run / "ir" / f"{net}.current.csv", by_name, units)
    print(f"current density: {net}: {len(segments)} segments in {run / 'ir' / (net + '.current.csv')}", flush=True)

    # Index the wires and vias of each layer
    bucket = round(BUCKET_UM * units)
    wires = {layer: Index(boxes, lambda box: box[:4], bucket) for layer, boxes in shapes["rects"].items()}
    vias = {layer: Index(items, lambda via: via["box"], bucket) for layer, items in shapes["vias"].items()}

    # Judge every segment against its layer's limit
    worst = {}
    rows = []
    cell_worst = None
    cell_count = 0
    for lower, upper, segment, current in segments:
        if lower == upper:
            layer = lower
            width, grid = wire_width(wires[layer], segment, bucket) if layer in wires else (None, False)
            if width is None:
                fail("unmatched", f"{net} {layer} segment {text_segment(segment, units)} "
                                  f"lies in no supply wire or pin")
                continue
            amount = width / units
            rule = by_name[layer]["limit"]
            unit = "um"
        else:
            low, high = sorted((order.index(lower), order.index(upper)))
            cut = order[low + 1] if high - low == 2 and by_name[order[low + 1]]["kind"] == "CUT" else None
            if cut is None:
                fail("unmatched", f"{net} segment {text_segment(segment, units)} joins {lower} and {upper}, "
                                  f"which no single cut layer joins")
                continue
            layer = cut
            pitches = [by_name[name]["pitch"] for name in (lower, upper)]
            split_size = round(min([NODE_PITCH_UM] + [NODE_PITCH_TRACKS * pitch for pitch in pitches if pitch])
                               * units)
            cuts = via_cuts(vias[layer], segment, split_size, split_size) if layer in vias else None
            if cuts is None:
                fail("unmatched", f"{net} {layer} via {text_segment(segment, units)} matches no via of the net")
                continue
            amount, unit = cuts[0], f"of {cuts[1]} cuts"
            rule = by_name[layer]["limit"]
        if rule is None:
            fail("limit", f"{layer} carries {net} current, and the technology LEF gives it no DCCURRENTDENSITY")
            continue
        limit = rule * amount
        use = 100.0 * current * 1000.0 / limit
        row = (use, layer, segment, current, amount, unit, limit)

        # List a segment that reaches into a standard cell's own pin metal apart, without judging it
        if unit == "um" and not grid:
            cell_count += 1
            cell_worst = max(cell_worst or row, row)
            continue
        rows.append(row)
        if layer not in worst or use > worst[layer][0]:
            worst[layer] = row
        if use > 100.0:
            fail("over", f"{net} {layer} {text_segment(segment, units)}: {current * 1000:.3f} mA over "
                         f"{limit:.3f} mA ({use:.1f}%)")

    # Print the worst segment of each layer
    print(f"\n{net}: worst segment of each layer")
    print(f"  {'layer':10s} {'segment (um)':46s} {'current':>10s} {'width':>12s} {'limit':>10s} {'use':>7s}")
    for name in order:
        if name in worst:
            use, layer, segment, current, amount, unit, limit = worst[name]
            size = f"{amount:.3f} um" if unit == "um" else f"{amount} {unit}"
            print(f"  {layer:10s} {text_segment(segment, units):46s} {current * 1000:7.3f} mA {size:>12s} "
                  f"{limit:7.3f} mA {use:6.1f}%")

    if cell_worst:
        use, layer, segment, current, amount, unit, limit = cell_worst
        print(f"  {cell_count} segments reach into standard-cell pins and are not judged; the worst, "
              f"{layer} {text_segment(segment, units)}, carries {current * 1000:.3f} mA in {amount:.3f} um "
              f"({use:.1f}% of the layer's limit)")

    check_pads(net, run, shapes, rows, segments, units)
    return len(segments)


def text_segment(segment, units):
    x0, y0, x1, y1 = (value / units for value in segment)
    return f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"


# Take the supply voltage from the power net's log, since the ground net's log gives 0 V
def net_current(run, net):
    power = solver_figure(run, net, "Total power", "W")
    volts = solver_figure(run, SUPPLY, "Supply voltage", "V")
    if volts <= 0.0:
        sys.exit(f"current density: {SUPPLY}'s IR log gives a supply of {volts} V")
    return power / volts


def solver_figure(run, net, name, unit):
    path = run / "ir" / f"{net}.log"
    found = re.search(rf"^{name}\s*:\s*(\S+) {unit}$", path.read_text(), re.M)
    if not found:
        sys.exit(f"current density: {path} gives no {name}")
    return float(found.group(1))


# Sum the current into each supply pad's bond pad and find the worst use in its metal. The kit's pad library
# states no current limit for its supply pads in its Liberty views, LEF or datasheets, so the metal of the pad
# and its bond pad is held to the technology LEF instead.
def check_pads(net, run, shapes, rows, segments, units):
    pads = [cell for cell in shapes["cells"] if cell["master"] == RAILS[net]]
    bonds = [cell for cell in shapes["cells"] if cell["master"] == BOND_PAD]
    if not pads:
        fail("pads", f"{net} has no {RAILS[net]} pad")
        return
    print(f"\n{net}: supply pads ({RAILS[net]}); the kit states no current limit for this cell, "
          f"so the pad's metal is held to the technology LEF")
    print(f"  {'pad':14s} {'current':>10s}   {'worst segment in the pad and its bond pad':58s} {'use':>7s}")
    total = 0.0
    for pad in sorted(pads, key=lambda cell: cell["name"]):
        bond = [cell for cell in bonds if touch(cell["box"], pad["box"])]
        if len(bond) != 1:
            fail("pads", f"{pad['name']} touches {len(bond)} bond pads")
            continue
        box = bond[0]["box"]
        current = sum(amps for _, _, segment, amps in segments
                      if inside(box, segment[0], segment[1]) != inside(box, segment[2], segment[3]))
        if current <= 0.0:
            fail("pads", f"{pad['name']} feeds no segment of the grid")
        total += current
        held = [row for row in rows if any(inside(cell["box"], row[2][index], row[2][index + 1])
                                           for cell in (pad, bond[0]) for index in (0, 2))]
        if not held:
            fail("pads", f"no segment lies in {pad['name']} or its bond pad")
            continue
        use, layer, segment, amps, amount, unit, limit = max(held)
        size = f"{amount:.3f} um" if unit == "um" else f"{amount} {unit}"
        print(f"  {pad['name']:14s} {current * 1000:7.3f} mA   {layer + ' ' + text_segment(segment, units):44s} "
              f"{size:>13s} {use:6.1f}%")

    # Compare the pads' sum with the solver's own total, to catch a current file that is cut short
    expected = net_current(run, net)
    print(f"  {'all pads':14s} {total * 1000:7.3f} mA   against {expected * 1000:.3f} mA from the solver's "
          f"total power")
    if abs(total - expected) > 0.01 * expected:
        fail("pads", f"{net} pads carry {total * 1000:.3f} mA, but the solver's total gives {expected * 1000:.3f} mA")


def main():
    parser = argparse.ArgumentParser(description="Current density of every supply segment, via and pad")
    parser.add_argument("run", type=Path, help="sign-off run folder that holds ir/NET.current.csv")
    parser.add_argument("def_file", type=Path, help="layout DEF that the run judged")
    parser.add_argument("tech_lef", type=Path)
    parser.add_argument("lefs", type=Path, nargs="+", help="cell, pad, bond pad and SRAM LEFs")
    parser.add_argument("--work", type=Path, required=True, help="folder for the shape dump")
    args = parser.parse_args()

    # Read the limits, the currents' files and the layout
    args.work.mkdir(parents=True, exist_ok=True)
    for net in RAILS:
        for name in (f"{net}.current.csv", f"{net}.log"):
            if not (args.run / "ir" / name).is_file():
                sys.exit(f"current density: {args.run / 'ir' / name} is missing")
    layers = read_layers(args.tech_lef)
    print("current density: limits of " + ", ".join(
        f"{layer['name']} {layer['limit']}" for layer in layers if layer["limit"] is not None)
        + " (mA per um of width, mA per cut)")
    shapes, units = read_shapes(args.def_file, [args.tech_lef] + args.lefs, args.work)

    # Check each core rail
    total = 0
    for net in RAILS:
        total += check_net(net, args.run, shapes[net], layers, units)

    print()
    print("current density: IOVDD and IOVSS are not checked, since the IR run solves no current for them")
    if failures:
        counts = ", ".join(f"{count} {key}" for key, count in sorted(failures.items()))
        print(f"current density: FAIL on {counts}")
        return 1
    print(f"current density: ok   {total} segments and vias of {', '.join(RAILS)} in {args.run} within the "
          f"technology LEF's limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
