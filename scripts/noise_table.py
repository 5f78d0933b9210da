#!/usr/bin/env python3
"""Routes, couplings and noise estimates of the reset and select nets"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def fail(text):
    print(f"noise table: FAIL {text}")
    sys.exit(1)


def read_nets(path):
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in channel if line.strip()]
    if not rows or "net" not in header:
        fail(f"{path} holds no nets")
    return {row["net"]: row for row in rows}


def read_estimates(path):
    estimates = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:4] != ["round", "flagged", "net", "estimate"]:
            fail(f"{path} is not a list of estimates")
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                fail(f"{path}: cannot read '{line.strip()}'")
            estimates[fields[2]] = float(fields[3])
    return estimates


def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    """Wire segments by layer and track, the pitch of each layer's tracks, and each net's use"""
    segments = collections.defaultdict(list)
    pitches = {}
    uses = {}
    in_nets = False
    net = None
    with open(path) as channel:
        for line in channel:
            if not in_nets:
                match = re.match(r"TRACKS ([XY]) \d+ DO \d+ STEP (\d+) LAYER (\S+)", line)
                if match:
                    pitches[(match.group(3), "h" if match.group(1) == "Y" else "v")] = int(match.group(2))
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = def_name(text.split()[1])
                uses[net] = "CLOCK" if "+ USE CLOCK" in text else "SIGNAL"
                continue
            if "+ USE CLOCK" in text and net is not None:
                uses[net] = "CLOCK"
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or match.group(1) not in LAYERS:
                continue
            points = POINT.findall(match.group(2))
            if len(points) < 2:
                continue
            (x1, y1), (x2, y2) = points[0], points[1]
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            layer = match.group(1)
            if y1 == y2 and x1 != x2:
                segments[(layer, "h", y1)].append((min(x1, x2), max(x1, x2), net))
            elif x1 == x2 and y1 != y2:
                segments[(layer, "v", x1)].append((min(y1, y2), max(y1, y2), net))
    if not pitches or not segments:
        fail(f"{path} holds no tracks or no routed wires")
    return segments, pitches, uses


def index_nets(segments, wanted):
    own = collections.defaultdict(list)
    for key, spans in segments.items():
        for span in spans:
            if span[2] in wanted:
                own[span[2]].append((key, span))
    return own


def parallel_runs(net, own, segments, pitches):
    """Length that each other net runs beside this one on the next track and the track after, in um"""
    beside = collections.defaultdict(lambda: [0.0, 0.0])
    for (layer, direction, track), (low, high, _) in own.get(net, ()):
        pitch = pitches.get((layer, direction))
        if pitch is None:
            continue
        for step in (1, 2):
            for side in (-1, 1):
                for other_low, other_high, other in segments.get((layer, direction, track + side * step * pitch), ()):
                    if other == net:
                        continue
                    overlap = min(high, other_high) - max(low, other_low)
                    if overlap > 0:
                        beside[other][step - 1] += overlap / 1000.0
    return beside


def read_spef(path, wanted):
    """Total and coupling capacitance of the wanted nets, in fF, with the nets they couple to"""
    names = {}
    scale = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                break
        for line in channel:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = def_name(fields[1])
    if scale is None or not names:
        fail(f"{path} has no capacitance unit or name map")
    by_name = {name: key for key, name in names.items()}
    ids = {by_name[net]: net for net in wanted if net in by_name}
    pin_nets = {}
    found = {}
    current = None
    section = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*D_NET"):
                fields = line.split()
                current = fields[1]
                section = None
                if current in ids:
                    found[ids[current]] = {"total": float(fields[2]) * scale, "coupled": 0.0,
                                           "pairs": collections.defaultdict(float)}
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and line.startswith("*I"):
                pin_nets[line.split()[1]] = current
            elif section == "cap" and current in ids:
                fields = line.split()
                if len(fields) == 4:
                    value = float(fields[3]) * scale
                    if value > 0:
                        own_first = fields[1].split(":")[0] == current or pin_nets.get(fields[1]) == current
                        found[ids[current]]["coupled"] += value
                        found[ids[current]]["pairs"][fields[2] if own_first else fields[1]] += value
    for item in found.values():
        pairs = collections.defaultdict(float)
        for node, value in item["pairs"].items():
            net_key = pin_nets.get(node, node.split(":")[0])
            pairs[names.get(net_key, node)] += value
        item["pairs"] = pairs
    return found


def liberty_cells(path):
    with open(path) as channel:
        text = channel.read()
    starts = [(match.group(1), match.start()) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    if not starts:
        fail(f"{path} holds no cells")
    ends = [start for _, start in starts[1:]] + [len(text)]
    return {name: text[start:end] for (name, start), end in zip(starts, ends)}


def table_rows(body):
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        return []
    return [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]


# Output resistance of a cell in kOhm: the steepest slope of its delay over the load at the least input slew
def drive_resistance(cells, master):
    if master not in cells:
        return None
    slopes = []
    for match in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", cells[master], re.S):
        loads = re.search(r'index_2\s*\(\s*"([^"]*)"', match.group(1))
        rows = table_rows(match.group(1))
        if not loads or not rows:
            continue
        loads = [float(item) for item in loads.group(1).split(",")]
        slopes.append((rows[0][-1] - rows[0][0]) / (loads[-1] - loads[0]))
    return max(slopes) if slopes else None


# Fastest output edge of any cell, in ns
def fastest_edge(cells):
    times = [value for body in cells.values()
             for match in re.finditer(r"(?:rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
             for row in table_rows(match.group(1)) for value in row]
    if not times:
        fail("the edge library holds no transition tables")
    return min(times)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--estimates", action="append", default=[], help="STAGE=FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--limit", type=float, default=0.35, help="greatest glitch as a share of the supply")
    parser.add_argument("--liberty", required=True, help="slow corner library, for the drivers' resistance")
    parser.add_argument("--edge-liberty", required=True, help="fast corner library, for the fastest edge")
    arguments = parser.parse_args()

    nets = read_nets(arguments.nets)
    print(f"noise table: {len(nets)} nets from {arguments.nets}")
    stages = []
    estimates = {}
    for item in arguments.estimates:
        stage, _, path = item.partition("=")
        stages.append(stage)
        estimates[stage] = read_estimates(path)
        print(f"noise table: {len(estimates[stage])} nets flagged at {stage}")
    flagged = set().union(*estimates.values()) if estimates else set()
    strangers = sorted(flagged - set(nets))
    if strangers:
        fail(f"flagged nets that the listing lacks: {', '.join(strangers)}")

    print(f"noise table: reading the routes in {arguments.def_file}")
    segments, pitches, uses = read_def(arguments.def_file)
    print(f"noise table: reading the couplings in {arguments.spef}")
    couplings = read_spef(arguments.spef, nets)
    missing = sorted(set(nets) - set(couplings))
    if missing:
        fail(f"{len(missing)} nets have no parasitics in {arguments.spef}, first {missing[0]}")

    quiet = set(nets)
    own = index_nets(segments, quiet)
    rows = []
    for name, row in nets.items():
        runs = parallel_runs(name, own, segments, pitches)
        switching = {other: lengths for other, lengths in runs.items() if other not in quiet}
        next_track = sum(lengths[0] for lengths in switching.values())
        second_track = sum(lengths[1] for lengths in switching.values())
        closest = sorted(switching.items(), key=lambda item: -item[1][0])[:3]
        item = couplings[name]
        strongest = sorted(item["pairs"].items(), key=lambda pair: -pair[1])[:3]
        rows.append({
            **row,
            "total_fF": item["total"],
            "coupled_fF": item["coupled"],
            "next_track_um": next_track,
            "second_track_um": second_track,
            "beside": ";".join(f"{other}{' (clock)' if uses.get(other) == 'CLOCK' else ''}:{lengths[0]:.1f}"
                               for other, lengths in closest if lengths[0] > 0) or "-",
            "aggressors": ";".join(f"{other}:{value:.2f}" for other, value in strongest) or "-",
            **{f"estimate_{stage}": estimates[stage].get(name) for stage in stages},
        })

    # Order flagged nets first, then by the run beside switching nets
    def order(row):
        worst = max([value for value in (row[f"estimate_{stage}"] for stage in stages) if value is not None], default=0.0)
        return (-worst, -row["next_track_um"], row["net"])
    rows.sort(key=order)

    columns = ["net", "role", "reset_pins", "select_pins", "loads", "driver", "master", "length_um", "layers",
               "total_fF", "coupled_fF", "next_track_um", "second_track_um", "beside", "aggressors"] + \
              [f"estimate_{stage}" for stage in stages]
    with open(arguments.out, "w") as channel:
        channel.write("\t".join(columns) + "\n")
        for row in rows:
            cells = []
            for column in columns:
                value = row[column]
                cells.append("-" if value is None else f"{value:.2f}" if isinstance(value, float) else str(value))
            channel.write("\t".join(cells) + "\n")

    # Write the listing of the flagged and the select nets, and the longest reset and gate test nets
    focus = [row for row in rows if row["net"] in flagged or "select" in row["role"]]
    for role in ("reset", "test"):
        focus += [row for row in sorted(rows, key=lambda row: -float(row["length_um"]))
                  if row not in focus and row["role"] == role][:10]
    with open(arguments.listing, "w") as channel:
        head = f"{'net':<34} {'role':<12} {'driver master':<16} {'um':>6} {'fF':>6} {'cc fF':>6} {'next':>6} {'2nd':>6} " + \
               " ".join(f"{stage[:12]:>12}" for stage in stages)
        channel.write(head + "\n")
        for row in focus:
            values = " ".join(f"{'-' if row[f'estimate_{stage}'] is None else format(row[f'estimate_{stage}'], '.2f'):>12}"
                              for stage in stages)
            channel.write(f"{row['net']:<34} {row['role']:<12} {row['master']:<16} {float(row['length_um']):6.1f} "
                          f"{row['total_fF']:6.1f} {row['coupled_fF']:6.2f} {row['next_track_um']:6.1f} "
                          f"{row['second_track_um']:6.1f} {values}\n")
            channel.write(f"    layers {row['layers']}; beside {row['beside']}; couplings {row['aggressors']}\n")
    print(f"noise table: {len(rows)} nets written to {arguments.out}, {len(focus)} listed in {arguments.listing}")
    for stage in stages:
        worst = max(estimates[stage].items(), key=lambda item: item[1], default=("-", 0.0))
        print(f"noise table: {stage}: {len(estimates[stage])} flagged, worst {worst[0]} at {worst[1]:.2f} of the supply")
    exposed = [row for row in rows if row["next_track_um"] > 0]
    print(f"noise table: {len(exposed)} nets run beside switching nets on the next track, "
          f"{sum(row['next_track_um'] for row in rows):.0f} um in all")

    # Judge each net by its coupled share, or where that is over the limit, by the glitch that its driver allows
    # The second bound is the charge that the fastest edge of the kit injects through the couplings, drained by
    # the driver's resistance at the slow corner: R * Cc / t of the supply.
    cells = liberty_cells(arguments.liberty)
    edge = fastest_edge(liberty_cells(arguments.edge_liberty))
    print(f"noise table: fastest edge {edge * 1000:.1f} ps, from {arguments.edge_liberty}")
    faults = []
    for row in rows:
        share = row["coupled_fF"] / row["total_fF"] if row["total_fF"] > 0 else 1.0
        if share >= arguments.limit:
            resistance = drive_resistance(cells, row["master"])
            if resistance is None or resistance <= 0:
                faults.append(f"{row['net']} has {share:.2f} of its {row['total_fF']:.1f} fF coupled, "
                              f"at least {arguments.limit:.2f}, and its driver {row['master']} has no delay table")
            else:
                held = resistance * row["coupled_fF"] * 1e-3 / edge
                print(f"noise table: {row['net']} has {share:.2f} of its {row['total_fF']:.2f} fF coupled; its driver "
                      f"{row['master']} ({resistance:.2f} kOhm) holds it to {held:.3f} of the supply")
                if held >= arguments.limit:
                    faults.append(f"{row['net']} has {share:.2f} of its {row['total_fF']:.1f} fF coupled and its "
                                  f"driver holds it to {held:.2f}, at least {arguments.limit:.2f}")
        for stage in stages:
            if row[f"estimate_{stage}"] is not None:
                faults.append(f"{row['net']} is named at {stage}, {row[f'estimate_{stage}']:.2f} of the supply")
    worst = max(rows, key=lambda row: row["coupled_fF"] / row["total_fF"] if row["total_fF"] > 0 else 1.0)
    print(f"noise table: worst coupled share {worst['coupled_fF'] / worst['total_fF']:.3f} on {worst['net']}, "
          f"limit {arguments.limit:.2f} of the supply")
    for text in faults:
        print(f"noise table: FAIL {text}")
    if faults:
        fail(f"{len(faults)} faults on the reset and select nets")
    print(f"noise table: ok   all {len(rows)} reset and select nets under {arguments.limit:.2f} of the supply by their "
          f"couplings, and none named by the layout tool")


if __name__ == "__main__":
    main()
