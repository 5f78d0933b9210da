#!/usr/bin/env python3
"""Glitch thresholds of the reset, select and clock gate test pins"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

CORNERS = {
    "slow": ("mos_ss", 1.08, 125.0),
    "typ": ("mos_tt", 1.20, 25.0),
    "fast": ("mos_ff", 1.32, -40.0),
}

# Pins under test: the cell, the pin, and the states it rests in while a glitch comes
PINS = [
    ("sg13g2_sdfrbpq_1", "RESET_B", ("clock low", "clock high")),
    ("sg13g2_sdfrbpq_2", "RESET_B", ("clock low", "clock high")),
    ("sg13g2_dllrq_1", "RESET_B", ("open", "closed")),
    ("sg13g2_mux2_1", "S", ("output low", "output high")),
    ("sg13g2_mux2_2", "S", ("output low", "output high")),
    ("sg13g2_mux2_2", "A0", ("rest high", "rest low")),
    ("sg13g2_buf_1", "A", ("rest high", "rest low")),
    ("sg13g2_buf_2", "A", ("rest high", "rest low")),
    ("sg13g2_buf_8", "A", ("rest high", "rest low")),
    ("sg13g2_buf_16", "A", ("rest high", "rest low")),
    ("sg13g2_slgcp_1", "SCE", ("enable low",)),
]

# Glitch widths at half height in ps; 0 stands for a level held for 5 ns
WIDTHS = (50, 100, 200, 400, 0)
EDGE = 50e-12
GLITCH_AT = 6e-9
HELD = 5e-9
SETTLE = 2e-9
STEPS = 7


class SimulatorFault(Exception):
    pass


def subcircuit(path, cell):
    """Transistors of one cell as (drain, gate, source, bulk, model, w, l, ng, m)"""
    devices = []
    inside = False
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields:
                continue
            if fields[0].lower() == ".subckt" and fields[1] == cell:
                inside = True
                continue
            if inside and fields[0].lower() == ".ends":
                break
            if inside and fields[0][0] in "MmXx":
                values = dict(field.lower().split("=", 1) for field in fields[6:] if "=" in field)
                devices.append(tuple(fields[1:6]) + tuple(values.get(key) for key in ("w", "l", "ng", "m")))
    return sorted(devices)


def check_views(cdl, spice):
    """The decks read the kit's SPICE view, which must hold the CDL's transistors for every cell tested"""
    for cell in sorted({pin[0] for pin in PINS}):
        from_cdl = subcircuit(cdl, cell)
        from_spice = subcircuit(spice, cell)
        if not from_cdl:
            raise SimulatorFault(f"{cell} is not in {cdl}")
        if from_cdl != from_spice:
            raise SimulatorFault(f"{cell} differs between {cdl} and {spice}")
        print(f"noise threshold: {cell}, {len(from_cdl)} transistors, alike in the CDL and the SPICE view")


def glitch_points(rest, peak, width_ps):
    """Triangle from the rest level towards the peak and back, its half-height width given; 0 holds the peak"""
    if width_ps == 0:
        return [(GLITCH_AT, rest), (GLITCH_AT + EDGE, peak), (GLITCH_AT + EDGE + HELD, peak),
                (GLITCH_AT + 2 * EDGE + HELD, rest)]
    half = width_ps * 1e-12
    return [(GLITCH_AT, rest), (GLITCH_AT + half, peak), (GLITCH_AT + 2 * half, rest)]


def pwl(name, node, points):
    return f"{name} {node} 0 PWL(" + " ".join(f"{time:.4e} {level:.5f}" for time, level in points) + ")"


def end_time(width_ps):
    return GLITCH_AT + (HELD + 2 * EDGE if width_ps == 0 else 2 * width_ps * 1e-12) + SETTLE


def deck(cell, pin, state, corner, width_ps, height, spice, models):
    library, supply, temperature = CORNERS[corner]
    low = supply * height
    lines = [f"{cell} {pin} glitch, {state}, {corner} corner",
             f".lib {models} {library}",
             f".include {spice}",
             f".temp {temperature}",
             f"Vsupply vdd 0 {supply}"]
    if pin == "RESET_B":
        # Reset first, then take a 1 in, and rest with the clock low or high before the glitch
        start = [(0, 0), (0.5e-9, 0), (0.55e-9, supply)]
        lines.append(pwl("Vreset", "reset", start + glitch_points(supply, supply - low, width_ps)))
        if cell.startswith("sg13g2_dllrq"):
            # The latch is open while GATE_N is low
            gate_end = 0 if state == "open" else supply
            lines.append(f"Vgate gate 0 PWL(0 {supply} 1n {supply} 1.05n 0 3n 0 3.05n {supply} 5n {supply} 5.05n {gate_end})")
            lines.append(f"Vdata d 0 {supply}")
            lines.append(f"Xcell q d gate reset vdd 0 {cell}")
        else:
            clock_end = supply if state == "clock high" else 0
            lines.append(f"Vclock clk 0 PWL(0 0 1n 0 1.05n {supply} 3n {supply} 3.05n 0 5n 0 5.05n {clock_end})")
            lines.append(f"Vdata d 0 {supply}")
            lines.append("Vscan_enable sce 0 0")
            lines.append("Vscan_data scd 0 0")
            lines.append(f"Xcell q clk d reset scd sce vdd 0 {cell}")
        lines.append("Cload q 0 5f")
        measure = f"meas tran result FIND v(q) AT={end_time(width_ps) - 0.1e-9:.4e}"
    elif pin == "SCE":
        # Hold the enable low and raise the clock at the glitch's peak, or in the middle of a held level
        # The gate's latch is open while the clock is low and closes on its rising edge, so a glitch that is
        # still high there passes one clock edge to the gated registers.
        rise = GLITCH_AT + (EDGE + HELD / 2 if width_ps == 0 else width_ps * 1e-12)
        lines.append(pwl("Vtest", "sce", [(0, 0)] + glitch_points(0, low, width_ps)))
        lines.append(f"Vclock clk 0 PWL(0 0 1n 0 1.05n {supply} 3n {supply} 3.05n 0 {rise - EDGE:.4e} 0 {rise:.4e} {supply})")
        lines.append("Venable gate 0 0")
        lines.append(f"Xcell gclk clk gate sce vdd 0 {cell}")
        lines.append("Cload gclk 0 5f")
        measure = f"meas tran result MAX v(gclk) FROM={rise:.4e} TO={end_time(width_ps):.4e}"
    elif state in ("rest high", "rest low"):
        # Rest the data input at a rail and glitch it towards the other one; a mux selects it with S low
        rest = supply if state == "rest high" else 0.0
        peak = rest - low if state == "rest high" else low
        lines.append(pwl("Vinput", "a", [(0, rest)] + glitch_points(rest, peak, width_ps)))
        if pin == "A0":
            lines.append(f"Vother a1 0 {supply - rest}")
            lines.append("Vselect s 0 0")
            lines.append(f"Xcell x a a1 s vdd 0 {cell}")
        else:
            lines.append(f"Xcell x a vdd 0 {cell}")
        lines.append("Cload x 0 5f")
        kind = "MIN" if state == "rest high" else "MAX"
        measure = f"meas tran result {kind} v(x) FROM={GLITCH_AT - 1e-9:.4e} TO={end_time(width_ps):.4e}"
    else:
        # Select the low input at rest, so that a rising glitch on S turns the output towards the other one
        first, second = (0, supply) if state == "output low" else (supply, 0)
        lines.append(f"Vfirst a0 0 {first}")
        lines.append(f"Vsecond a1 0 {second}")
        lines.append(pwl("Vselect", "s", [(0, 0)] + glitch_points(0, low, width_ps)))
        lines.append(f"Xcell x a0 a1 s vdd 0 {cell}")
        lines.append("Cload x 0 5f")
        kind = "MAX" if state == "output low" else "MIN"
        measure = f"meas tran result {kind} v(x) FROM={GLITCH_AT - 1e-9:.4e} TO={end_time(width_ps):.4e}"
    lines += [".control", f"tran 10p {end_time(width_ps):.4e}", measure, "quit", ".endc", ".end"]
    return "\n".join(lines) + "\n"


def simulate(folder, name, text):
    path = os.path.join(folder, name + ".sp")
    with open(path, "w") as channel:
        channel.write(text)
    environment = dict(os.environ, PDK="ihp-sg13g2")
    run = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=folder, env=environment, capture_output=True,
                         text=True, timeout=300)
    with open(os.path.join(folder, name + ".log"), "w") as channel:
        channel.write(run.stdout + run.stderr)
    match = re.search(r"^result\s*=\s*([-+0-9.eE]+)", run.stdout, re.MULTILINE)
    failed = re.search(r"^\s*Error|simulation interrupted|doAnalyses: TRAN", run.stdout + run.stderr, re.IGNORECASE | re.MULTILINE)
    if run.returncode != 0 or failed or not match:
        raise SimulatorFault(f"ngspice failed or gave no result on {path} (exit {run.returncode}), see {name}.log")
    return float(match.group(1))


def flipped(pin, state, value, supply):
    if pin == "SCE":
        return value > supply / 2
    if pin == "RESET_B":
        return value < supply / 2
    if state in ("rest high", "rest low"):
        return value < supply / 2 if state == "rest high" else value > supply / 2
    return value > supply / 2 if state == "output low" else value < supply / 2


def threshold(task):
    """Least glitch height, as a share of the supply, that flips the cell, by bisection"""
    folder, cell, pin, state, corner, width_ps, spice, models = task
    supply = CORNERS[corner][1]
    stem = f"{cell}_{pin}_{state.replace(' ', '_')}_{corner}_{width_ps}"
    low, high = 0.0, 1.0
    if not flipped(pin, state, simulate(folder, stem + "_full", deck(cell, pin, state, corner, width_ps, high, spice, models)), supply):
        return task, None
    for step in range(STEPS):
        middle = (low + high) / 2
        value = simulate(folder, f"{stem}_{step}", deck(cell, pin, state, corner, width_ps, middle, spice, models))
        if flipped(pin, state, value, supply):
            high = middle
        else:
            low = middle
    return task, high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--models", default=None, help="model library; the kit's low-voltage MOS corners by default")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=float, default=0.35, help="the specification's glitch limit, a share of the supply")
    parser.add_argument("--margin", type=float, default=0.15, help="the margin that the limit keeps under the least held level")
    parser.add_argument("--pin", action="append", default=[], help="CELL:PIN to simulate alone; all pins by default")
    arguments = parser.parse_args()

    kit = os.path.join(arguments.pdk_root, "ihp-sg13g2")
    cdl = os.path.join(kit, "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl")
    spice = os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    models = arguments.models or os.path.join(kit, "libs.tech/ngspice/models/cornerMOSlv.lib")
    folder = os.path.join(arguments.out, "decks")
    os.makedirs(folder, exist_ok=True)
    shutil.copy(os.path.join(kit, "libs.tech/ngspice/.spiceinit"), os.path.join(folder, ".spiceinit"))

    pins = [item for item in PINS if not arguments.pin or f"{item[0]}:{item[1]}" in arguments.pin]
    if len(pins) != (len(arguments.pin) if arguments.pin else len(PINS)):
        print(f"noise threshold: FAIL unknown pins among {', '.join(arguments.pin)}")
        sys.exit(1)

    try:
        check_views(cdl, spice)
        tasks = [(folder, cell, pin, state, corner, width, spice, models)
                 for cell, pin, states in pins for state in states for corner in CORNERS for width in WIDTHS]
        print(f"noise threshold: {len(tasks)} searches of {STEPS + 1} runs on {arguments.jobs} jobs")
        results = {}
        pool = concurrent.futures.ThreadPoolExecutor(arguments.jobs)
        try:
            for done, (task, share) in enumerate(pool.map(threshold, tasks), 1):
                _, cell, pin, state, corner, width, _, _ = task
                results[(cell, pin, state, corner, width)] = share
                text = "none up to the full supply" if share is None else f"{share:.3f} of the supply"
                print(f"noise threshold: [{done}/{len(tasks)}] {cell} {pin} {state}, {corner}, "
                      f"{'held' if width == 0 else f'{width} ps'}: {text}", flush=True)
        finally:
            pool.shutdown(cancel_futures=True)
    except (SimulatorFault, subprocess.TimeoutExpired) as fault:
        print(f"noise threshold: FAIL {fault}")
        sys.exit(1)

    # Take the worst state of each pin, by corner and width
    table = os.path.join(arguments.out, "thresholds.txt")
    with open(table, "w") as channel:
        header = f"{'cell':<18} {'pin':<8} {'corner':<6} " + " ".join(f"{'held' if width == 0 else f'{width} ps':>8}" for width in WIDTHS)
        channel.write(header + "\n")
        for cell, pin, states in pins:
            for corner in CORNERS:
                cells = []
                for width in WIDTHS:
                    shares = [results[(cell, pin, state, corner, width)] for state in states]
                    shares = [share for share in shares if share is not None]
                    cells.append(f"{min(shares):8.3f}" if shares else f"{'-':>8}")
                channel.write(f"{cell:<18} {pin:<8} {corner:<6} " + " ".join(cells) + "\n")
    with open(table) as channel:
        print(channel.read(), end="")
    held = [share for (cell, pin, state, corner, width), share in results.items() if width == 0 and share is not None]
    if not held:
        print("noise threshold: FAIL no held level flips any pin")
        sys.exit(1)
    print(f"noise threshold: least held level that flips a pin {min(held):.3f} of the supply, written to {table}")

    # Check that the limit keeps its margin under every pin's threshold
    low = [(share, key) for key, share in results.items() if share is not None and share < arguments.limit + arguments.margin]
    for share, (cell, pin, state, corner, width) in sorted(low):
        print(f"noise threshold: FAIL {cell} {pin} {state}, {corner}, {'held' if width == 0 else f'{width} ps'}: "
              f"{share:.3f} of the supply, under the limit {arguments.limit:.2f} with its margin {arguments.margin:.2f}")
    if low:
        sys.exit(1)
    print(f"noise threshold: ok   every threshold at or above {arguments.limit + arguments.margin:.2f} of the supply, "
          f"the limit {arguments.limit:.2f} with its margin")


if __name__ == "__main__":
    main()
