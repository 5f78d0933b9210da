#!/usr/bin/env python3
"""ECO level against the frozen layout's own figures: skew, insertion, transmit window, hold cells"""

import argparse
import re
import sys

INSERTION_LIMIT = 3.5
HOLD_SHARE_LIMIT = 8.0
WINDOW_PORTS = re.compile(r"^tx_(data\[\d+\]|valid)$")


# Skew and insertion at the active edge of each mode, corner and clock
def read_clock_report(path):
    rows = {}
    try:
        lines = open(path).readlines()
    except OSError:
        sys.exit(f"compare: FAIL {path} can't be read")
    for line in lines:
        fields = line.split()
        if len(fields) == 12 and fields[0] in ("func", "shift") and fields[1] in ("slow", "typ", "fast"):
            rows[(fields[0], fields[1], fields[2])] = (float(fields[8]), float(fields[11]))
    if not rows:
        sys.exit(f"compare: FAIL {path} holds no skew table")
    return rows


# Worst setup at the slow corner and hold at the fast corner over the transmit outputs
def read_window(path):
    setup = hold = None
    for line in open(path):
        fields = line.split()
        if len(fields) != 7 or not WINDOW_PORTS.match(fields[1]):
            continue
        if fields[0] == "func_slow" and fields[4] != "none":
            setup = min(float(fields[4]), setup if setup is not None else 1e30)
        if fields[0] == "func_fast" and fields[6] != "none":
            hold = min(float(fields[6]), hold if hold is not None else 1e30)
    if setup is None or hold is None:
        sys.exit(f"compare: FAIL {path} gives no transmit output slack")
    return setup, hold


def read_hold_share(path):
    match = re.search(r"hold buffers (\d+), .* ([0-9.]+)%", open(path).read())
    if not match:
        sys.exit(f"compare: FAIL {path} gives no hold buffer share")
    return int(match.group(1)), float(match.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("frozen", help="final folder of the frozen layout")
parser.add_argument("eco", help="final folder of the ECO's layout")
parser.add_argument("--clock-report", help="ECO clock report, if not the final folder's")
args = parser.parse_args()

failures = 0


def judge(ok, text):
    global failures
    print(f"compare: {'ok  ' if ok else 'FAIL'} {text}")
    failures += not ok


# Skew at the slow corner no worse than the frozen layout's for every clock and mode, insertion under the limit
# The typical and fast corners' skews are printed beside R20's, not judged, since the requirement's skew is
# the slow corner's.
frozen = read_clock_report(f"{args.frozen}/clock_report.txt")
eco = read_clock_report(args.clock_report or f"{args.eco}/clock_report.txt")
for key in sorted(frozen):
    if key not in eco:
        judge(False, f"{' '.join(key)}: no row in the ECO's clock report")
        continue
    skew, insertion = eco[key]
    frozen_skew = frozen[key][0]
    if key[1] == "slow":
        judge(skew <= frozen_skew + 0.0005, f"{' '.join(key)}: skew {skew:.3f} ns, frozen {frozen_skew:.3f} ns")
    else:
        print(f"compare: note {' '.join(key)}: skew {skew:.3f} ns, frozen {frozen_skew:.3f} ns")
    judge(insertion <= INSERTION_LIMIT, f"{' '.join(key)}: insertion {insertion:.3f} ns, limit {INSERTION_LIMIT} ns")

# Transmit window no narrower on either side
frozen_setup, frozen_hold = read_window(f"{args.frozen}/ports.txt")
setup, hold = read_window(f"{args.eco}/ports.txt")
judge(setup >= frozen_setup - 0.0005, f"transmit window setup {setup:+.3f} ns at the slow corner, frozen {frozen_setup:+.3f} ns")
judge(hold >= frozen_hold - 0.0005, f"transmit window hold {hold:+.3f} ns at the fast corner, frozen {frozen_hold:+.3f} ns")

# Hold cells under their share of the standard-cell area
count, share = read_hold_share(f"{args.eco}/hold_cells.txt")
frozen_count, frozen_share = read_hold_share(f"{args.frozen}/hold_cells.txt")
judge(share < HOLD_SHARE_LIMIT, f"hold buffers {count} ({share:.2f}%), frozen {frozen_count} ({frozen_share:.2f}%), limit {HOLD_SHARE_LIMIT}%")

if failures:
    sys.exit(f"compare: {failures} figures worse than the frozen layout's or over their limits")
print("compare: every figure holds against the frozen layout's")
