#!/usr/bin/env python3
# Traffic and idle power of trq_chip against the specification's targets

import argparse
import json
import sys
from pathlib import Path


def power_of(path):
    path = Path(path)
    if not path.is_file():
        return None, f"{path} is missing"
    report = json.loads(path.read_text())
    group = report.get("checks", {}).get("power", {})
    if group.get("status") != "pass" or "power_mw" not in report.get("figures", {}):
        return None, f"{path} gives no power figure from a passing power group"
    return float(report["figures"]["power_mw"]), None


def main():
    parser = argparse.ArgumentParser(description="Judge the typical corner's traffic and idle power of the final "
                                                 "layout against their targets")
    parser.add_argument("--traffic", required=True, help="report.json of the sign-off run of the traffic window")
    parser.add_argument("--idle", required=True, help="report.json of the power run of the idle window")
    parser.add_argument("--traffic-limit", type=float, default=100.0, help="mW, the specification's target")
    parser.add_argument("--idle-limit", type=float, default=20.0, help="mW, the specification's target")
    args = parser.parse_args()

    failed = 0
    for window, path, limit in (("traffic", args.traffic, args.traffic_limit), ("idle", args.idle, args.idle_limit)):
        value, problem = power_of(path)
        if problem:
            print(f"power targets: FAIL {window}: {problem}")
            failed += 1
        elif value > limit:
            print(f"power targets: FAIL {window} {value:.2f} mW, over its target of {limit:.2f} mW ({path})")
            failed += 1
        else:
            print(f"power targets: ok   {window} {value:.2f} mW, target {limit:.2f} mW ({path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
