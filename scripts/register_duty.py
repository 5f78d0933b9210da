#!/usr/bin/env python3
# Register load duty in the workload's windows

import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdks")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
           KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib",
           KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]
CORE_SCOPE = "duty_top.tb.dut.u_core"
CLOCKS = {"core_clk": "core_clk", "rx_clock": "rx_clock", "tx_clock": "tx_clock", "spi_clock": "spi_clock"}
WRAPPER = """`timescale 1ns/1ps
module duty_top;
  trq_chip_tb tb ();
  real dump_from_ns;
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", dump_from_ns)) dump_from_ns = 0.0;
    #(dump_from_ns);
    $dumpfile(`DUMP_FILE);
    $dumpvars(0, tb.dut);
  end
endmodule
"""


def run(command, log):
    print("duty:", " ".join(str(part) for part in command[:6]), "...", flush=True)
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"duty: command failed, see {log}")


# List every flop of the core by its register, with its bits and its clock
def list_registers(design, work):
    script = work / "registers.ys"
    netlist = work / "core.json"
    lines = [f"read_liberty -lib {path}" for path in LIBERTY]
    lines += [f"read_slang --ignore-assertions -D FUNCTIONAL --top trq_core {' '.join(design['files'])}",
              "hierarchy -top trq_core", "proc", "flatten", "opt_clean", f"write_json {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", script], work / "yosys.log")
    module = json.loads(netlist.read_text())["modules"]["trq_core"]

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            for bit in net["bits"]:
                if isinstance(bit, int):
                    names[bit].append(name)

    # Name each bit by the deepest net that holds it, which is the register in its own module
    def own_name(bit):
        candidates = names.get(bit)
        if not candidates:
            return None
        return min(candidates, key=lambda name: (-name.count("."), len(name)))

    # Name each flop by the register that the front end says drives it, else by the net that holds its output
    registers = {}
    for cell_name, cell in module["cells"].items():
        if "ff" not in cell["type"]:
            continue
        clock = own_name(cell["connections"]["CLK"][0]) or "?"
        for bit in cell["connections"]["Q"]:
            name = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else own_name(bit) or "?"
            entry = registers.setdefault(name, {"bits": 0, "clock": clock})
            entry["bits"] += 1
    return registers


# Build the bench with a trace from the start of the traffic window and run the workload
def simulate(design, work, start_ns):
    wrapper = work / "duty_top.sv"
    dump = work / "duty.vcd"
    wrapper.write_text(WRAPPER)
    files = work / "files.f"
    models = [line for line in Path("scripts/kit_models.txt").read_text().splitlines() if not line.startswith("#")]
    files.write_text("\n".join(design["files"] + design["bench"]["files"] + [str(KIT / model) for model in models]
                               + [str(wrapper)]) + "\n")
    run(["verilator", "--binary", "--timing", "--assert", "--trace", "-j", "4", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL", f'-DDUMP_FILE="{dump}"', "--x-initial", "unique",
         "--x-assign", "unique", "--top-module", "duty_top", "--Mdir", work / "obj", "-o", "duty", "-f", files],
        work / "build.log")
    log = work / "run.log"
    run([work / "obj" / "duty", "+case=workload", "+seed=1", "+period_ns=8.6957", f"+dump_from_ns={start_ns}"], log)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", log.read_text(), re.M))
    if "BENCH PASS" not in log.read_text():
        sys.exit(f"duty: the workload run did not pass, see {log}")
    return dump, figures


# Read the trace's signals under the core and their codes
def read_header(handle):
    scope = []
    signals = collections.defaultdict(list)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            path = ".".join(scope)
            if path == CORE_SCOPE or path.startswith(CORE_SCOPE + "."):
                local = (path[len(CORE_SCOPE) + 1:] + "." if path != CORE_SCOPE else "") + words[4]
                signals[local].append(words[3])
        elif words[0] == "$enddefinitions":
            return signals
    sys.exit("duty: the trace has no header end")


def main():
    parser = argparse.ArgumentParser(description="Measure how often each register group of the core changes in "
                                                 "the traffic and idle windows of the workload")
    parser.add_argument("--work", default="build/duty")
    parser.add_argument("--dump-from", type=float, default=230000.0, help="trace start, ns, ahead of the traffic")
    parser.add_argument("--out", default="build/duty/duty.tsv")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path("design.json").read_text())

    registers = list_registers(design, work)
    print(f"duty: {len(registers)} registers, {sum(entry['bits'] for entry in registers.values())} flops", flush=True)
    dump, figures = simulate(design, work, args.dump_from)
    windows = {"traffic": (int(figures["traffic_start_ns"]) * 1000, int(figures["traffic_end_ns"]) * 1000),
               "idle": (int(figures["idle_start_ns"]) * 1000, int(figures["idle_end_ns"]) * 1000)}
    if windows["traffic"][0] < args.dump_from * 1000:
        sys.exit("duty: the trace starts after the traffic window")

    # Map codes to registers, gated clocks and domain clocks
    with open(dump) as handle:
        signals = read_header(handle)
        # Take a struct's fields and a vector's slices together, as the trace holds each as one value
        def resolve(name):
            name = re.sub(r"\[\d+:\d+\]$", "", name)
            parts = name.split(".")
            for cut in range(len(parts), 0, -1):
                if ".".join(parts[:cut]) in signals:
                    return ".".join(parts[:cut])
            return name

        merged = {}
        for name, entry in registers.items():
            target = merged.setdefault(resolve(name), {"bits": 0, "clock": entry["clock"]})
            target["bits"] += entry["bits"]
        registers = merged
        owners = collections.defaultdict(list)
        missing = []
        for name in registers:
            codes = signals.get(name) or [code for local, found in signals.items()
                                          if re.fullmatch(re.escape(name) + r"(\[\d+\])+", local) for code in found]
            if not codes:
                missing.append(name)
            for code in codes:
                owners[code].append(("register", name))
        gates = sorted(local[:-len(".gated_clk")] for local in signals if local.endswith(".gated_clk"))
        for gate in gates:
            owners[signals[gate + ".gated_clk"][0]].append(("gate", gate))
        for clock in CLOCKS:
            owners[signals[clock][0]].append(("clock", clock))
        if missing:
            print(f"duty: {len(missing)} registers have no trace signal: {' '.join(missing[:8])}")
            sys.exit("duty: registers missing from the trace")

        # Count changes per window at distinct times, and rising edges of clocks and gated clocks
        changed = {window: collections.Counter() for window in windows}
        edges = {window: collections.Counter() for window in windows}
        last_time = {}
        values = {}
        time = 0
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            if code not in owners:
                continue
            previous = values.get(code)
            values[code] = value
            window = next((name for name, (start, end) in windows.items() if start <= time < end), None)
            if window is None or previous is None:
                continue
            for kind, name in owners[code]:
                if kind == "register":
                    if last_time.get(name) != time:
                        last_time[name] = time
                        changed[window][name] += 1
                elif value == "1" and previous == "0":
                    edges[window][(kind, name)] += 1

    # Find the free-running clock behind each register's clock and each gate
    domains = {signals[clock][0]: clock for clock in CLOCKS}
    gate_domain = {gate: domains.get(signals.get(gate + ".clk", ["?"])[0], "?") for gate in gates}
    gate_of_output = {signals[gate + ".gated_clk"][0]: gate for gate in gates}

    def domain_of(clock):
        code = signals.get(clock, ["?"])[0]
        if code in domains:
            return domains[code]
        return gate_domain.get(gate_of_output.get(code), "?")

    def gate_of(clock):
        return gate_of_output.get(signals.get(clock, ["?"])[0], "-")

    # Write one row per register and one per gate, as a share of the edges of their free-running clock
    rows = ["kind\tname\tclock\tgate\tflops\ttraffic_duty\tidle_duty"]
    for name, entry in sorted(registers.items()):
        domain = domain_of(entry["clock"])
        duty = [changed[window][name] / max(1, edges[window][("clock", domain)]) for window in windows]
        rows.append(f"register\t{name}\t{domain}\t{gate_of(entry['clock'])}\t{entry['bits']}\t{duty[0]:.4f}\t{duty[1]:.4f}")
    for gate in gates:
        domain = gate_domain[gate]
        duty = [edges[window][("gate", gate)] / max(1, edges[window][("clock", domain)]) for window in windows]
        rows.append(f"gate\t{gate}\t{domain}\t-\t-\t{duty[0]:.4f}\t{duty[1]:.4f}")
    for clock in CLOCKS:
        rows.append(f"clock\t{clock}\t{clock}\t-\t-\t{edges['traffic'][('clock', clock)]}\t"
                    f"{edges['idle'][('clock', clock)]}")
    Path(args.out).write_text("\n".join(rows) + "\n")

    # Print the flop-weighted duty of each module instance, lanes and entries taken together
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, entry in registers.items():
        unit = ".".join(re.sub(r"\[\d+\]", "[]", name).split(".")[:-1]) or "core"
        domain = domain_of(entry["clock"])
        units[unit][0] += entry["bits"]
        for index, window in enumerate(windows):
            units[unit][index + 1] += entry["bits"] * changed[window][name] / max(1, edges[window][("clock", domain)])
    print(f"duty: {'unit':44s} {'flops':>6s} {'traffic':>8s} {'idle':>8s}")
    for unit, (flops, traffic, idle) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"duty: {unit:44s} {flops:6d} {traffic / flops:8.3f} {idle / flops:8.3f}")
    print(f"duty: windows {windows}, table in {args.out}")


if __name__ == "__main__":
    main()
