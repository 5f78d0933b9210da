#!/usr/bin/env python3
# Power of trq_chip by unit and part

import argparse
import collections
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdks")) / "ihp-sg13g2" / "libs.ref"
LEFS = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", KIT / "sg13g2_io/lef/sg13g2_io.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]
PARTS = ("clock network", "registers", "logic", "SRAMs", "pads")

# Units by instance name, first match wins
UNITS = [
    (r"^u_core\.gen_lane\[\d\]\.u_lane\.u_requant\.", "lanes: requantizer"),
    (r"^u_core\.gen_lane\[\d\]\.u_lane\.u_distortion\.", "lanes: distortion"),
    (r"^u_core\.gen_lane\[\d\]\.u_lane\.u_price\.", "lanes: price"),
    (r"^u_core\.gen_lane\[\d\]\.u_lane\.u_survivors\.", "lanes: survivors"),
    (r"^u_core\.gen_lane\[\d\]\.u_lane\.", "lanes: macroblock and banks"),
    (r"^u_core\.u_select\.", "selector"),
    (r"^u_core\.u_pack\.u_queue\.", "packer: queue"),
    (r"^u_core\.u_pack\.u_run\.", "packer: run"),
    (r"^u_core\.u_pack\.", "packer: trackers"),
    (r"^u_core\.u_rx\.u_dequant\.", "receive: dequantizer"),
    (r"^u_core\.u_rx\.u_matrix\.", "receive: weight matrices"),
    (r"^u_core\.u_rx\.", "receive: port"),
    (r"^u_core\.u_tx\.", "transmit"),
    (r"^u_core\.u_bcast\.", "broadcast"),
    (r"^u_core\.u_(regs|spi|reset)\.", "control, SPI and resets"),
    (r"^u_core\.u_\w*fifo_ram\.", "FIFOs"),
    (r"^u_core\.", "core, other"),
]


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


# Output pins of every master, from the LEF views
def output_pins():
    outputs = collections.defaultdict(set)
    for path in LEFS:
        macro = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
    return outputs


# Masters and net connections of the layout
def read_def(path):
    masters = {}
    nets = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.startswith("    - "):
                words = line.split()
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                text = line.strip()
                if line.startswith("    - "):
                    current = []
                    nets.append(current)
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                if current is not None:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]):
                        current.append((inst.replace("\\", ""), pin))
                    if "+" in text or text.endswith(";"):
                        current = None
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off's per-instance power by unit and part")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", action="append", required=True, help="NAME=instances.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = output_pins()
    masters, nets = read_def(args.def_file)
    print(f"power breakdown: {len(masters)} instances, {len(nets)} nets", flush=True)

    # Drivers and loads of each instance
    fanout = collections.defaultdict(list)
    for net in nets:
        drivers = [inst for inst, pin in net if inst in masters and pin in outputs.get(masters[inst], ())]
        loads = [(inst, pin) for inst, pin in net if inst in masters and pin not in outputs.get(masters[inst], ())]
        for driver in drivers:
            fanout[driver].extend(loads)

    def kind(inst):
        master = masters[inst]
        if master.startswith("RM_IHPSG13"):
            return "SRAM"
        if master.startswith("sg13g2_IOPad") or master.startswith("bondpad"):
            return "pad"
        if re.match(r"sg13g2_(s?dfr|s?dll|dlh|dfrbp|sdfrbp|slgcp|lgcp)", master):
            return "sequential"
        return "logic"

    # Clock network: the cells from the clock pads' outputs to the clock pins, through buffers, inverters, delay
    # cells, muxes and gates
    clock_cells = set()
    pads = [inst for inst in masters if re.match(r"u_pad_(core_clk|rx_clk|tx_clk|spi_sclk)\.u_cell$", inst)]
    if len(pads) != 4:
        sys.exit(f"power breakdown: found {len(pads)} clock pads, expected 4")
    queue = collections.deque(pads)
    while queue:
        inst = queue.popleft()
        for load, pin in fanout.get(inst, ()):
            master = masters[load]
            if load in clock_cells or kind(load) in ("SRAM", "pad"):
                continue
            if re.match(r"sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)", master) and pin in ("A", "A0", "A1", "CLK"):
                clock_cells.add(load)
                queue.append(load)

    # Attribute each unnamed cell to the unit of the first named register or SRAM it reaches
    memo = {}

    def attributed(inst):
        if inst in memo:
            return memo[inst]
        unit = unit_of(inst)
        if unit:
            memo[inst] = unit
            return unit
        seen = {inst}
        queue = collections.deque([inst])
        found = None
        while queue and found is None and len(seen) < 20000:
            current = queue.popleft()
            for load, _ in fanout.get(current, ()):
                if load in seen:
                    continue
                seen.add(load)
                unit = unit_of(load)
                if unit:
                    found = unit
                    break
                queue.append(load)
        memo[inst] = found or "unattributed"
        return memo[inst]

    def place(inst):
        master = masters.get(inst)
        if master is None:
            return None, None
        if kind(inst) == "pad":
            return "pads", "pads"
        if kind(inst) == "SRAM":
            return attributed(inst) if unit_of(inst) else "unattributed", "SRAMs"
        if inst in clock_cells:
            loads = {attributed(load) for load, _ in fanout.get(inst, ())}
            return (loads.pop() if len(loads) == 1 else "clock trees, shared"), "clock network"
        if kind(inst) == "sequential":
            return attributed(inst), "registers"
        return attributed(inst), "logic"

    # Sum each window's table
    tables = {}
    for item in args.window:
        name, path = item.split("=", 1)
        table = collections.defaultdict(float)
        missing = 0
        with open(path) as handle:
            next(handle)
            for line in handle:
                instance, cell, _, _, _, total = line.rstrip("\n").split("\t")
                unit, part = place(instance)
                if unit is None:
                    missing += 1
                    continue
                table[(unit, part)] += float(total) * 1000
        if missing:
            sys.exit(f"power breakdown: {missing} instances of {path} are not in the layout")
        tables[name] = table
        totals = {part: sum(value for (unit, kind_), value in table.items() if kind_ == part) for part in PARTS}
        print(f"power breakdown: {name}: " + ", ".join(f"{part} {value:.3f} mW" for part, value in totals.items())
              + f", total {sum(totals.values()):.3f} mW")

    units = sorted({unit for table in tables.values() for unit, _ in table})
    with open(args.out, "w") as handle:
        handle.write("unit\t" + "\t".join(f"{name} {part}" for name in tables for part in PARTS + ("total",)) + "\n")
        for unit in units:
            cells = []
            for table in tables.values():
                values = [table.get((unit, part), 0.0) for part in PARTS]
                cells += [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"]
            handle.write(unit + "\t" + "\t".join(cells) + "\n")
    print(f"power breakdown: table in {args.out}")


if __name__ == "__main__":
    main()
