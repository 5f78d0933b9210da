#!/usr/bin/env bash
# Reset X check
set -u
cd "$(dirname "$0")/../.."

out=$1
design=$2
netlist=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# List the netlist or the RTL, the kit's models of the cells, pads and SRAMs, and the bench
{
  if [ -n "$netlist" ]; then
    echo "$netlist"
  else
    python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design"
  fi
  grep -v '^#' scripts/kit_models.txt | sed "s|^|$kit/|"
  echo tests/reset/reset_check_tb.sv
} > "$out/files.f"

# Pulse the reset in the four-state simulator and watch the control outputs
echo "reset check: simulating ${netlist:-the RTL of $design}"
start=$SECONDS
$RESET_CHECK_SIM "$out/files.f" 2>&1 | tee "$out/sim.log"
simulated=${PIPESTATUS[0]}
echo "reset check: simulation took $((SECONDS - start)) s"

if [ "$simulated" -eq 0 ] && grep -q '^reset check: PASS' "$out/sim.log"; then
  echo "reset check: passed"
  exit 0
fi
echo "reset check: FAILED (simulation exit $simulated)"
exit 1
