#!/usr/bin/env python3
# Power and IR drop of one window and corner

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CONFIG = Path("signoff/trq_chip.toml")
LIMITS = Path("signoff/trq_chip.limits.toml")
WINDOWS = {
    "traffic": ("traffic_start_ns", "traffic_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
    "whole": None,
}
PARTS = (("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
         ("combinational logic", "combinational_power_mw"), ("SRAMs", "macro_power_mw"),
         ("pads", "pad_power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
         ("leakage", "leakage_power_mw"))


def toml_value(text):
    try:
        return repr(float(text))
    except ValueError:
        return json.dumps(text)


# Write the configuration with only the window and the corner of [power] changed
def write_variant(source, path, window, corner):
    lines = source.read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == "[power]"), None)
    kept = []
    if start is not None:
        end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith("[")), len(lines))
        kept = [line for line in lines[start + 1:end]
                if not re.match(r"\s*(from_ns|to_ns|corner)\s*=", line) and line.strip()]
        head = lines[:start]
        while head and head[-1].startswith("#"):
            head.pop()
        lines = head + lines[end:]
    section = ["", "[power]"] + kept
    if window:
        section += [f"from_ns = {toml_value(window[0])}", f"to_ns = {toml_value(window[1])}"]
    if corner:
        section.append(f"corner = {json.dumps(corner)}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines).rstrip() + "\n" + "\n".join(section) + "\n")


def corner_name(role):
    corners = tomllib.loads(LIMITS.read_text())["corner"]
    names = [corner["name"] for corner in corners if corner["role"] == role]
    if len(names) != 1:
        sys.exit(f"power: no single corner of role {role} in {LIMITS}")
    return names[0]


def main():
    parser = argparse.ArgumentParser(description="Run the sign-off's power and IR groups on a variant of "
                                                 "the configuration and print their figures")
    parser.add_argument("name", help="variant, also the folder under build/power")
    parser.add_argument("--window", default="traffic",
                        help="traffic, idle, whole, or FROM:TO as times in ns or figure names")
    parser.add_argument("--corner", default="typical", help="role of the corner: typical or fast")
    parser.add_argument("--flow", default="build/flow", help="layout build folder")
    parser.add_argument("--config", type=Path, default=CONFIG, help="sign-off configuration of the level")
    parser.add_argument("--folder", type=Path, help="work folder, build/power/NAME unless given")
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    # Pick the window and the corner
    if args.window in WINDOWS:
        window = WINDOWS[args.window]
    elif ":" in args.window:
        window = tuple(args.window.split(":", 1))
    else:
        sys.exit(f"power: unknown window {args.window}")
    corner = corner_name(args.corner)

    # Write the variant
    folder = args.folder or Path("build/power") / args.name
    config = folder / args.config.name
    write_variant(args.config, config, window, corner)
    window_text = f"{window[0]} to {window[1]} ns" if window else "the whole run"
    print(f"power: {config}, window {window_text}, corner {corner}")

    # Run the power and IR groups
    out = folder / "signoff"
    command = ["signoff", "run", str(config), "-D", f"flow={args.flow}", "--only", "power,ir",
               "-j", args.jobs, "--out", str(out)]
    print("power: " + " ".join(command), flush=True)
    status = subprocess.run(command).returncode

    # Print the figures
    report_path = out / "report.json"
    if not report_path.is_file():
        sys.exit(f"power: the sign-off run wrote no {report_path}")
    report = json.loads(report_path.read_text())
    figures = report["figures"]
    missing = [key for key in ("power_mw", "ir_drop_pct") + tuple(key for _, key in PARTS) if key not in figures]
    if missing:
        sys.exit(f"power: the sign-off run gave no {', '.join(missing)}")
    print()
    print(f"{args.name}: figures of the sign-off's power and ir groups, window {window_text}, corner {corner},")
    print(f"  layout {args.flow}, configuration {config}, run folder {out}")
    print(f"  {'total':22s} {figures['power_mw']:9.2f} mW")
    for label, key in PARTS:
        print(f"  {label:22s} {figures[key]:9.3f} mW")
    print(f"  {'window length':22s} {figures.get('workload_ns', 0.0) / 1000.0:9.2f} us")
    for item in report["checks"]["ir"]["items"]:
        drop = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (.+)$", item["text"])
        if not item["name"].startswith("drop/") or not drop:
            sys.exit(f"power: can't read the IR item {item['name']}: {item['text']}")
        rail = item["name"].split("/", 1)[1]
        print(f"  {'IR drop ' + rail:22s} {float(drop.group(1)):9.3f} %  {drop.group(2)} mV at {drop.group(3)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
