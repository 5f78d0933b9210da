#!/usr/bin/env python3
# Hand-off views read back

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

# Worst slack of a view may differ from the sign-off's by rounding alone
TOLERANCE_NS = 0.005
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
WORST = re.compile(r"^readback: worst (\w+) (\w+) setup (-?[\d.]+) hold (-?[\d.]+)$", re.M)
INSTANCE = re.compile(r"^\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w.\[\]$]*)\s*\(")
MODEL = re.compile(r"^readback: model (\w+) cell (\S+) pins (\d+)$", re.M)

failures = []


def fail(message):
    failures.append(message)
    print(f"readback: FAIL {message}", flush=True)


def check(ok, message):
    if ok:
        print(f"readback: pass {message}", flush=True)
    else:
        fail(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("handoff", type=Path)
parser.add_argument("signoff_report", type=Path)
parser.add_argument("final_def", type=Path)
parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                    help="read FILE as the corner's parasitics in place of the hand-off's")
parser.add_argument("--only", nargs="*", default=[], metavar="MODE_CORNER", help="time only these, as func_slow")
parser.add_argument("--timing-only", action="store_true", help="leave out the manifest, the layout and the netlists")
parser.add_argument("--work", type=Path, required=True, help="folder for the timer's scripts and logs")
arguments = parser.parse_args()
views = arguments.handoff
work = arguments.work
work.mkdir(parents=True, exist_ok=True)
spefs = {corner: views / f"trq_chip_{corner}.spef" for corner in CORNERS}
for item in arguments.spef:
    corner, _, path = item.partition("=")
    spefs[corner] = Path(path)
    print(f"readback: the {corner} corner reads {path}")

# Die box and ports of the final layout
die = None
ports = None
signals = None
components = None
if not arguments.final_def.is_file():
    fail(f"{arguments.final_def} is missing")
else:
    with open(arguments.final_def) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers)
            elif line.startswith("COMPONENTS"):
                components = int(line.split()[1])
            elif line.startswith("PINS"):
                ports = int(line.split()[1])
                signals = 0
            elif line.startswith("END PINS"):
                break
            elif ports is not None and "+ USE SIGNAL" in line:
                signals += 1
    print(f"readback: the final layout has die {die}, {components} cells and {ports} ports, {signals} of them signals")
    if die is None or ports is None or components is None:
        fail(f"{arguments.final_def} gives no die area, component count or pin count")

# Sign-off figures of the same layout
reference = {}
try:
    report = json.loads(arguments.signoff_report.read_text())
    figures = report["figures"]
    judged = [digest for path, digest in report["inputs"].items() if path.endswith(".def")]
    final_digest = sha256(arguments.final_def)
    check(final_digest in judged, f"{arguments.signoff_report} judged {arguments.final_def} "
          f"(sha256 {final_digest[:12]})")
    for mode in MODES:
        for corner, name in CORNERS.items():
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{name}_ns"
                if isinstance(figures.get(key), (int, float)):
                    reference[(mode, corner, kind)] = float(figures[key])
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{arguments.signoff_report} cannot be read: {error}")

# Manifest against the views
if not arguments.timing_only:
    manifest = views / "handoff.txt"
    listed = {}
    if not manifest.is_file():
        fail(f"{manifest} is missing")
    else:
        for line in manifest.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 3 and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                listed[fields[0]] = fields[2]
        expected = {"trq_chip.gds", "trq_chip.v", "trq_chip.lvs.v", "trq_chip.lef", "trq_chip.func.sdc", "trq_chip.shift.sdc"}
        expected |= {f"trq_chip_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")}
        check(set(listed) == expected, f"{manifest} lists {len(listed)} views, expected {len(expected)}"
              + "".join(f", missing {name}" for name in sorted(expected - set(listed))))
        for name, digest in sorted(listed.items()):
            path = views / name
            check(path.is_file() and sha256(path) == digest, f"{name} matches its checksum in the manifest")

# Each mode and corner in its own timer session
every = {f"{mode}_{corner}" for mode in MODES for corner in CORNERS}
selected = set(arguments.only) or every
if selected - every:
    fail(f"no such mode and corner: {' '.join(sorted(selected - every))}")
for mode in MODES:
    for corner in CORNERS:
        if f"{mode}_{corner}" not in selected:
            continue
        log = work / f"{mode}_{corner}.log"
        print(f"readback: timing {mode} at {corner}, log {log}", flush=True)
        environment = dict(os.environ, HANDOFF_DIR=str(views), READBACK_MODE=mode, READBACK_CORNER=corner,
                           READBACK_SPEF=str(spefs[corner]))
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     "scripts/handoff_readback.tcl"], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT)
        text = log.read_text()
        worst = [match for match in WORST.finditer(text) if match[1] == mode and match[2] == corner]
        if result.returncode != 0 or len(worst) != 1 or re.search(r"^Error", text, re.M):
            fail(f"{mode} {corner}: the timer did not read the views (exit {result.returncode}), see {log}")
            continue
        for kind, value in (("setup", float(worst[0][3])), ("hold", float(worst[0][4]))):
            expected = reference.get((mode, corner, kind))
            if expected is None:
                fail(f"{mode} {corner} {kind}: the sign-off report gives no figure")
                continue
            check(abs(value - expected) <= TOLERANCE_NS,
                  f"{mode} {corner} {kind}: worst slack {value:+.4f} ns, sign-off {expected:+.4f} ns, "
                  f"difference {value - expected:+.4f} ns, tolerance {TOLERANCE_NS} ns")
        if mode == "func":
            model = MODEL.search(text)
            check(model is not None and model[2] == "trq_chip" and int(model[3]) == signals,
                  f"timing model {corner}: cell trq_chip with {model[3] if model else 'no'} signal pins, "
                  f"the layout has {signals}")

# Abstract and layout in KLayout
def layout_check(path, name):
    if not path.is_file():
        fail(f"{path} is missing")
        return
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
        return
    tops = layout.top_cells()
    check(len(tops) == 1 and tops[0].name == "trq_chip",
          f"{name}: top cell {' '.join(cell.name for cell in tops)}, expected trq_chip")
    if len(tops) != 1:
        return
    box = tops[0].dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    check(die is not None and all(abs(a - b) < 1e-3 for a, b in zip(found, die)),
          f"{name}: box {found}, die {die}")
    labels = set()
    for index in layout.layer_indexes():
        for shape in tops[0].shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    check(len(labels) == ports, f"{name}: {len(labels)} pins, the layout has {ports} ports")


def netlist_instances(path):
    count = 0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("module trq_chip"):
                inside = True
            elif line.startswith("endmodule"):
                inside = False
            elif inside and INSTANCE.match(line):
                count += 1
    return count


if not arguments.timing_only:
    print("readback: reading the abstract and the layout", flush=True)
    layout_check(views / "trq_chip.lef", "abstract")
    layout_check(views / "trq_chip.gds", "layout")
    lvs = views / "trq_chip.lvs.v"
    if lvs.is_file():
        count = netlist_instances(lvs)
        check(count == components, f"LVS netlist: {count} cells, the layout has {components}")
    else:
        fail(f"{lvs} is missing")

if failures:
    print(f"readback: FAILED, {len(failures)} checks")
    sys.exit(1)
print("readback: PASS")
