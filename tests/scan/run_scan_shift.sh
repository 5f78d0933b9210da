#!/usr/bin/env bash
# Scan shift simulation
set -u
cd "$(dirname "$0")/../.."

netlist=$1
out=$2
report=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out/lengths.hex"

# Trace the chains, and simulate even a faulty one, which shows where its data goes
python3 tests/scan/scan_chains.py "$netlist" "$out" $report
traced=$?

# List the netlist, the kit's models of its cells, pads and SRAMs, and the bench
{
  echo "$netlist"
  grep -v '^#' scripts/kit_models.txt | sed "s|^|$kit/|"
  echo tests/scan/scan_shift_tb.sv
} > "$out/files.f"

# Shift every chain in the four-state simulator
echo "scan shift: simulating $netlist"
start=$SECONDS
$SCAN_SHIFT_SIM "$out/files.f" +lengths="$out/lengths.hex" 2>&1 | tee "$out/sim.log"
simulated=${PIPESTATUS[0]}
echo "scan shift: simulation took $((SECONDS - start)) s"

if [ "$traced" -eq 0 ] && [ "$simulated" -eq 0 ] && grep -q '^scan shift: PASS' "$out/sim.log"; then
  echo "scan shift: passed"
  exit 0
fi
echo "scan shift: FAILED (chain trace exit $traced, simulation exit $simulated)"
exit 1
