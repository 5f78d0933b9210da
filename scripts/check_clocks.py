#!/usr/bin/env python3
# Clock report and clock targets of trq_chip

import re
import sys
from pathlib import Path

# Targets of the specification, Clocks and timing
SKEW_LIMIT_NS = 0.6
DERATE = 0.05
INSERTION_LIMIT_NS = 3.5
HOLD_SHARE_LIMIT_PCT = 8.0
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CLOCKS = {"func": ("core_clk", "rx_clk", "tx_clk", "spi_sclk"), "shift": ("core_clk",)}
TRANSMIT_CLOCKS = {"func": "tx_clk", "shift": "core_clk"}
TRANSMIT_REGISTERS = 25

PAD = re.compile(
    r"^(?P<mode>\w+)_(?P<corner>\w+)\s+(?P<clock>\w+)\s+pad\s+(?P<input>\S+)\s+(?P<input_rise>-?[\d.]+)\s+(?P<input_fall>-?[\d.]+)"
    r"\s+(?P<output>\S+)\s+(?P<output_rise>-?[\d.]+)\s+(?P<output_fall>-?[\d.]+)\s+sinks\s+(?P<sinks>\d+)\s+unreached\s+(?P<unreached>\d+)$")
SINK = re.compile(
    r"^(?P<mode>\w+)_(?P<corner>\w+)\s+(?P<clock>\w+)\s+(?P<kind>flop|latch|SRAM)\s+(?P<edge>rise|fall)\s+(?P<pin>\S+)"
    r"\s+(?P<rise>-?[\d.]+|none)\s+(?P<fall>-?[\d.]+|none)$")
TRANSMIT = re.compile(
    r"^(?P<mode>\w+)_(?P<corner>\w+)\s+(?P<clock>\w+)\s+tx output registers\s+(?P<flops>\d+)\s+(?P<first>-?[\d.]+) \.\.\s+"
    r"(?P<last>-?[\d.]+)\s+skew\s+(?P<skew>-?[\d.]+)\s+mean insertion\s+(?P<insertion>-?[\d.]+)$")
MEETING = re.compile(
    r"^(?P<mode>\w+)_(?P<corner>\w+)\s+(?P<clock>\w+)\s+(?P<pin>\S+/[AB]_CLK)\s+meeting flops\s+(?P<flops>\d+)"
    r"(\s+(?P<first>-?[\d.]+) \.\.\s+(?P<last>-?[\d.]+) mean\s+(?P<mean>-?[\d.]+)\s+pin\s+(?P<offset>[+-][\d.]+) from their mean)?$")
GATE = re.compile(
    r"^(?P<mode>\w+)_(?P<corner>\w+)\s+(?P<clock>[\w-]+)\s+gate\s+(?P<gate>\S+)\s+fanout\s+(?P<fanout>\d+)\s+"
    r"arrival\s+(?P<arrival>-?[\d.]+|none)\s+setup\s+(?P<setup>-?[\d.]+|none)\s+hold\s+(?P<hold>-?[\d.]+|none)$")
HOLD_SHARE = re.compile(r"^hold buffers (?P<count>\d+), (?P<area>[\d.]+) um2 of (?P<cells>[\d.]+) um2 standard cells, "
                        r"(?P<share>[\d.]+)%$")
MACRO = re.compile(r"^- (\S+) (RM_IHPSG13_(1P|2P)_\S+)")
CLOCK_GATE = re.compile(r"^- (\S+) sg13g2_slgcp_1\b")

failures = []


def fail(message):
    failures.append(message)
    print(f"clocks: FAIL {message}")


def check(ok, message):
    if ok:
        print(f"clocks: pass {message}")
    else:
        fail(message)


if len(sys.argv) != 4:
    sys.exit("usage: check_clocks.py FINAL_FOLDER DEF REPORT")
final = Path(sys.argv[1])
def_file = Path(sys.argv[2])
report_file = Path(sys.argv[3])

# List every SRAM clock pin and every clock gate of the layout
macro_pins = set()
clock_gates = set()
if not def_file.is_file():
    fail(f"{def_file} is missing")
else:
    for line in def_file.read_text().splitlines():
        match = MACRO.match(line.strip())
        if match:
            name = match.group(1).replace("\\", "")
            macro_pins.add(f"{name}/A_CLK")
            if match.group(3) == "2P":
                macro_pins.add(f"{name}/B_CLK")
        match = CLOCK_GATE.match(line.strip())
        if match:
            clock_gates.add(match.group(1).replace("\\", ""))
    print(f"clocks: the layout holds {len(macro_pins)} SRAM clock pins and {len(clock_gates)} clock gates")
    check(len(macro_pins) > 0, "the layout holds SRAM clock pins")

# Read each corner's arrivals
pads = {}
sinks = {}
transmit = {}
meetings = {}
gates = {}
for corner in CORNERS:
    path = final / f"clocks_{corner}.txt"
    if not path.is_file():
        fail(f"{path} is missing")
        continue
    print(f"clocks: reading {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        pad = PAD.match(line)
        sink = SINK.match(line)
        registers = TRANSMIT.match(line)
        meeting = MEETING.match(line)
        gate = GATE.match(line)
        row = pad or sink or registers or meeting or gate
        if not row:
            fail(f"{path}:{number} cannot be read: {line}")
            continue
        if row["corner"] != corner:
            fail(f"{path}:{number} is of corner {row['corner']}")
            continue
        key = (row["mode"], corner, row["clock"])
        if pad:
            pads[key] = pad.groupdict()
        elif sink:
            sinks.setdefault(key, []).append(sink.groupdict())
        elif registers:
            transmit[(row["mode"], corner)] = registers.groupdict()
        elif gate:
            gates.setdefault((row["mode"], corner), {})[gate["gate"]] = gate.groupdict()
        else:
            meetings.setdefault((row["mode"], corner), {})[meeting["pin"]] = meeting.groupdict()


def arrival(sink, edge):
    return float(sink[sink["edge"] if edge == "active" else edge])


def spread(rows, edge, pad):
    """First and last sink at one edge, with skew, insertion and the insertion after the pad"""
    timed = sorted(((arrival(sink, edge), sink["pin"]) for sink in rows), key=lambda item: (item[0], item[1]))
    start = {side: {"rise": float(pad[f"{side}_rise"]), "fall": float(pad[f"{side}_fall"])} for side in ("input", "output")}
    delays = {side: max(arrival(sink, edge) - start[side][sink["edge"] if edge == "active" else edge] for sink in rows)
              for side in ("input", "output")}
    return {"first": timed[0], "last": timed[-1], "skew": timed[-1][0] - timed[0][0],
            "mean": sum(time for time, _ in timed) / len(timed), "insertion": delays["input"], "after_pad": delays["output"]}


# Every sink with both arrivals, and the sink count that the layout tool gave
figures = {}
latches = {}
for mode in MODES:
    for corner in CORNERS:
        for clock in CLOCKS[mode]:
            key = (mode, corner, clock)
            pad = pads.get(key)
            rows = sinks.get(key, [])
            if pad is None:
                fail(f"{mode} {corner} {clock}: no pad line, so no arrivals reported")
                continue
            check(len(rows) == int(pad["sinks"]), f"{mode} {corner} {clock}: {len(rows)} sinks listed of the "
                  f"{pad['sinks']} that the clock reaches")
            unread = [f"the {'rising' if edge == 'rise' else 'falling'} edge at {sink['pin']}"
                      for sink in rows for edge in ("rise", "fall") if sink[edge] == "none"]
            for item in unread:
                fail(f"{mode} {corner} {clock}: no arrival of {item}")
            read = [sink for sink in rows if "none" not in (sink["rise"], sink["fall"])]
            counted = [sink for sink in read if sink["kind"] in ("flop", "SRAM")]
            if not counted:
                fail(f"{mode} {corner} {clock}: no flop or SRAM clock pin with an arrival")
                continue
            figures[key] = {edge: spread(counted, edge, pad) for edge in ("rise", "fall", "active")}
            figures[key]["flops"] = sum(sink["kind"] == "flop" for sink in counted)
            figures[key]["pins"] = sum(sink["kind"] == "SRAM" for sink in counted)
            figures[key]["falling"] = sum(sink["edge"] == "fall" for sink in counted)
            timed = [sink for sink in read if sink["kind"] in ("flop", "latch")]
            latches[key] = {"latches": sum(sink["kind"] == "latch" for sink in read), **spread(timed, "active", pad)}

# Skew and insertion of every clock in every mode and corner, at the edge that each flop and SRAM pin samples on
for key, row in figures.items():
    mode, corner, clock = key
    active = row["active"]
    check(active["skew"] <= SKEW_LIMIT_NS,
          f"{mode} {corner} {clock}: skew {active['skew']:.3f} ns over {row['flops']} flops and {row['pins']} SRAM pins "
          f"at their active edges, from {active['first'][1]} to {active['last'][1]}, limit {SKEW_LIMIT_NS} ns")
    check(active["insertion"] <= INSERTION_LIMIT_NS,
          f"{mode} {corner} {clock}: insertion {active['insertion']:.3f} ns from the clock pad at the active edges, "
          f"limit {INSERTION_LIMIT_NS} ns")

# Skew over the transmit output registers in every mode and corner
for mode in MODES:
    for corner in CORNERS:
        row = transmit.get((mode, corner))
        if row is None:
            fail(f"{mode} {corner}: no transmit output register line")
            continue
        check(row["clock"] == TRANSMIT_CLOCKS[mode] and int(row["flops"]) == TRANSMIT_REGISTERS,
              f"{mode} {corner}: {row['flops']} transmit output registers on {row['clock']}, expected "
              f"{TRANSMIT_REGISTERS} on {TRANSMIT_CLOCKS[mode]}")
        skew = float(row["skew"])
        check(skew < SKEW_LIMIT_NS, f"{mode} {corner}: transmit output registers' skew {skew:.3f} ns, "
              f"limit under {SKEW_LIMIT_NS} ns")

# Every SRAM clock pin reached in every mode and corner
arrivals = {}
for (mode, corner, clock), rows in sinks.items():
    flops = [arrival(sink, "active") for sink in rows if sink["kind"] == "flop" and "none" not in (sink["rise"], sink["fall"])]
    mean = sum(flops) / len(flops) if flops else 0.0
    for sink in rows:
        if sink["kind"] == "SRAM" and "none" not in (sink["rise"], sink["fall"]):
            time = arrival(sink, "active")
            arrivals.setdefault((mode, corner), {})[sink["pin"]] = (clock, time, time - mean)
for mode in MODES:
    for corner in CORNERS:
        reached = set(arrivals.get((mode, corner), {}))
        missing = sorted(macro_pins - reached)
        extra = sorted(reached - macro_pins)
        if mode == "func":
            check(not missing, f"{mode} {corner}: {len(reached)} of {len(macro_pins)} SRAM clock pins have an arrival"
                  + (f", missing {' '.join(missing)}" if missing else ""))
        else:
            check(not missing, f"{mode} {corner}: {len(reached)} of {len(macro_pins)} SRAM clock pins on core_clk"
                  + (f", missing {' '.join(missing)}" if missing else ""))
        check(not extra, f"{mode} {corner}: no arrival at a pin outside the layout's SRAMs"
              + (f", found {' '.join(extra)}" if extra else ""))

# Every SRAM clock pin against the flops that meet it, in every mode and corner
for mode in MODES:
    for corner in CORNERS:
        rows = meetings.get((mode, corner), {})
        missing = sorted(pin for pin in macro_pins if pin not in rows or int(rows[pin]["flops"]) == 0)
        check(not missing, f"{mode} {corner}: {len(macro_pins) - len(missing)} of {len(macro_pins)} SRAM clock pins "
              f"have the flops that meet them timed" + (f", missing {' '.join(missing)}" if missing else ""))

# Every clock gate with its clock's arrival and its enable check met, in every mode and corner
for mode in MODES:
    for corner in CORNERS:
        rows = gates.get((mode, corner), {})
        missing = sorted(gate for gate in clock_gates if gate not in rows)
        extra = sorted(gate for gate in rows if gate not in clock_gates)
        unread = sorted(gate for gate, row in rows.items() if "none" in (row["arrival"], row["setup"], row["hold"]))
        check(not missing and not extra and not unread,
              f"{mode} {corner}: {len(rows)} of {len(clock_gates)} clock gates listed with an arrival and both enable checks"
              + (f", missing {' '.join(missing[:5])}" if missing else "") + (f", not in the layout {' '.join(extra[:5])}" if extra else "")
              + (f", unread {' '.join(unread[:5])}" if unread else ""))
        read = [row for row in rows.values() if "none" not in (row["setup"], row["hold"])]
        if read:
            setup = min(read, key=lambda row: float(row["setup"]))
            hold = min(read, key=lambda row: float(row["hold"]))
            check(float(setup["setup"]) >= 0 and float(hold["hold"]) >= 0,
                  f"{mode} {corner}: enable checks met, worst setup {float(setup['setup']):.3f} ns at {setup['gate']}, "
                  f"worst hold {float(hold['hold']):.3f} ns at {hold['gate']}")

# Hold buffers against the standard cell area
hold_path = final / "hold_cells.txt"
hold = None
if not hold_path.is_file():
    fail(f"{hold_path} is missing")
else:
    lines = [line for line in hold_path.read_text().splitlines() if line.strip()]
    hold = HOLD_SHARE.match(lines[0]) if len(lines) == 1 else None
    if hold is None:
        fail(f"{hold_path} cannot be read")
    else:
        share = float(hold["share"])
        check(share < HOLD_SHARE_LIMIT_PCT, f"hold buffers {share:.2f}% of the standard cell area, "
              f"limit under {HOLD_SHARE_LIMIT_PCT}%")

# Write the clock report
with open(report_file, "w") as report:
    report.write("Clock report of trq_chip\n\n")
    report.write("Arrivals are in ns, midway between early and late, each counted from its own edge at the clock's pin of the "
                 "chip,\nwith the routed layout's parasitics. Insertion counts from the clock pad's input. Each corner's "
                 "clocks_CORNER.txt\nholds the arrival of both edges at every sink.\n\n")
    report.write("Skew and insertion over the flops and SRAM clock pins of each clock, at the rising and the falling edge of "
                 "its source,\nand at the edge that each pin samples on (active), which the limits of "
                 f"{SKEW_LIMIT_NS} ns and {INSERTION_LIMIT_NS} ns judge. The column\n\"falling\" counts the pins that "
                 "sample on the falling edge.\n\n")
    report.write(f"{'':<25} {'':>5} {'':>4} {'':>7} {'skew':^20} {'insertion':^20}\n")
    report.write(f"{'mode':<6} {'corner':<5} {'clock':<12} {'flops':>5} {'SRAM':>4} {'falling':>7} "
                 f"{'rise':>6} {'fall':>6} {'active':>6} {'rise':>6} {'fall':>6} {'active':>6}\n")
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS[mode]:
                row = figures.get((mode, corner, clock))
                if row:
                    report.write(f"{mode:<6} {corner:<5} {clock:<12} {row['flops']:>5} {row['pins']:>4} {row['falling']:>7} "
                                 + " ".join(f"{row[edge]['skew']:6.3f}" for edge in ("rise", "fall", "active")) + " "
                                 + " ".join(f"{row[edge]['insertion']:6.3f}" for edge in ("rise", "fall", "active")) + "\n")
    report.write("\nSkew with the derates at the active edge, not judged: the late arrival of the last pin less the early "
                 f"arrival of the first,\nestimated as {1 + DERATE:.2f} and {1 - DERATE:.2f} times their midway arrivals, "
                 "with no credit for the clock path that they share\n\n")
    report.write(f"{'mode':<6} {'corner':<5} {'clock':<12} {'midway':>6} {'derated':>7}\n")
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS[mode]:
                row = figures.get((mode, corner, clock))
                if row:
                    active = row["active"]
                    derated = (1 + DERATE) * active["last"][0] - (1 - DERATE) * active["first"][0]
                    report.write(f"{mode:<6} {corner:<5} {clock:<12} {active['skew']:6.3f} {derated:7.3f}\n")
                    print(f"clocks: note {mode} {corner} {clock}: skew {derated:.3f} ns with the derates on the whole "
                          f"path, against {active['skew']:.3f} ns midway")
    report.write("\nFirst and last sink at the active edge\n\n")
    report.write(f"{'mode':<6} {'corner':<5} {'clock':<9} {'first':<60} {'arrival':>7} {'last':<60} {'arrival':>7}\n")
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS[mode]:
                row = figures.get((mode, corner, clock))
                if row:
                    (first, first_pin), (last, last_pin) = row["active"]["first"], row["active"]["last"]
                    report.write(f"{mode:<6} {corner:<5} {clock:<9} {first_pin:<60} {first:7.3f} {last_pin:<60} {last:7.3f}\n")
    report.write("\nLockup latches, at the edge that opens them, with the flops and without the SRAM pins, as the sign-off "
                 "counts its\nclock figures; these are not judged\n\n")
    report.write(f"{'mode':<6} {'corner':<5} {'clock':<9} {'latches':>7} {'skew':>6} {'mean':>6} {'first':<60} {'last'}\n")
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS[mode]:
                row = latches.get((mode, corner, clock))
                if row:
                    report.write(f"{mode:<6} {corner:<5} {clock:<9} {row['latches']:>7} {row['skew']:6.3f} {row['mean']:6.3f} "
                                 f"{row['first'][1]:<60} {row['last'][1]}\n")
    report.write("\nTransmit output registers, the flops that drive tx_data and tx_valid\n\n")
    report.write(f"{'mode':<6} {'corner':<5} {'clock':<9} {'flops':>5} {'first':>6} {'last':>6} {'skew':>6} "
                 f"{'mean insertion':>14}\n")
    for mode in MODES:
        for corner in CORNERS:
            row = transmit.get((mode, corner))
            if row:
                report.write(f"{mode:<6} {corner:<5} {row['clock']:<9} {row['flops']:>5} {float(row['first']):6.3f} "
                             f"{float(row['last']):6.3f} {float(row['skew']):6.3f} {float(row['insertion']):14.3f}\n")
    report.write("\nArrival at every SRAM clock pin, against the mean of its clock's flops, both at the active edge\n\n")
    report.write(f"{'mode':<6} {'corner':<5} {'clock':<9} {'pin':<52} {'arrival':>7} {'to mean':>7}\n")
    for mode in MODES:
        for corner in CORNERS:
            for pin, (clock, arrival, offset) in sorted(arrivals.get((mode, corner), {}).items()):
                report.write(f"{mode:<6} {corner:<5} {clock:<9} {pin:<52} {arrival:7.3f} {offset:+7.3f}\n")
    report.write("\nEvery SRAM clock pin against the flops that meet it: those that launch into its port and those that "
                 "capture its read data,\non the pin's clock, with their first and last arrival and the pin's offset from "
                 "their mean, at the active edge\n\n")
    report.write(f"{'mode':<6} {'corner':<5} {'clock':<9} {'pin':<52} {'flops':>5} {'first':>6} {'last':>6} "
                 f"{'pin to mean':>11}\n")
    for mode in MODES:
        for corner in CORNERS:
            for pin, row in sorted(meetings.get((mode, corner), {}).items()):
                if int(row["flops"]):
                    report.write(f"{mode:<6} {corner:<5} {row['clock']:<9} {pin:<52} {row['flops']:>5} "
                                 f"{float(row['first']):6.3f} {float(row['last']):6.3f} {float(row['offset']):+11.3f}\n")
                else:
                    report.write(f"{mode:<6} {corner:<5} {row['clock']:<9} {pin:<52} {0:>5}\n")
    report.write("\nEvery clock gate in func mode: its clock, the registers below it, the arrival of its clock at the gate "
                 "and the worst\nsetup and hold slack of its enable check, at every corner\n\n")
    report.write(f"{'gate':<60} {'clock':<8} {'fanout':>6} " + " ".join(f"{'at ' + corner:>9}" for corner in CORNERS)
                 + " " + " ".join(f"{kind + ' ' + corner:>11}" for corner in CORNERS for kind in ("setup", "hold")) + "\n")
    for gate in sorted(clock_gates):
        rows = [gates.get(("func", corner), {}).get(gate) for corner in CORNERS]
        if None in rows:
            report.write(f"{gate:<60} not listed at every corner\n")
            continue
        report.write(f"{gate:<60} {rows[0]['clock']:<8} {rows[0]['fanout']:>6} "
                     + " ".join(f"{row['arrival']:>9.9}" for row in rows) + " "
                     + " ".join(f"{row[kind]:>11.9}" for row in rows for kind in ("setup", "hold")) + "\n")
    if hold:
        report.write(f"\nHold buffers: {hold['count']}, {float(hold['area']):.0f} um2 of {float(hold['cells']):.0f} um2 "
                     f"standard cells, {float(hold['share']):.2f}%\n")
    if failures:
        report.write(f"\nFailed: {len(failures)} checks\n")
        report.writelines(f"  {message}\n" for message in failures)
print(f"clocks: wrote {report_file}")

if failures:
    print(f"clocks: FAILED, {len(failures)} checks")
    sys.exit(1)
print("clocks: PASS")
