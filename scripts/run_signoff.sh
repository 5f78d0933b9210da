#!/usr/bin/env bash
# Sign-off of trq_chip, from a clean checkout to the GDS
set -u
cd "$(dirname "$0")/.."

flow_build=${FLOW_BUILD:-build/flow}
final=$flow_build/final
out=${SIGNOFF_OUT:-build/signoff/trq_chip}
passed=0
failed=0
failures=()
open=()

# Run one named check and count it, going on after a failure
check() {
  local name=$1
  shift
  echo "=== check $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== check $name passed in $((SECONDS - start)) s"
  elif grep -q "^$name " tb/pending; then
    open+=("$name")
    echo "=== check $name FAILED in $((SECONDS - start)) s, a miss listed in tb/pending"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== check $name FAILED in $((SECONDS - start)) s"
  fi
}

# Build the layout, its GDS and the clock arrivals at each corner
check layout make FLOW_BUILD="$flow_build" flow-final
check clock-report make FLOW_BUILD="$flow_build" clock-report
check handoff make FLOW_BUILD="$flow_build" handoff

# Start the own antenna check of the final GDS beside the sign-off command, since it takes most of an hour
antenna_log=$flow_build/logs/antenna_check.log
antenna_job=""
if [ -s "$final/trq_chip.gds" ]; then
  make FLOW_BUILD="$flow_build" ANTENNA_THREADS=${ANTENNA_THREADS:-6} antenna-check > "$antenna_log" 2>&1 &
  antenna_job=$!
fi
antenna_result() {
  [ -n "$antenna_job" ] || { echo "antenna: no final GDS to check"; return 1; }
  wait "$antenna_job"
  local status=$?
  tail -3 "$antenna_log"
  return $status
}

# Run the sign-off command on the whole configuration
check signoff signoff run signoff/trq_chip.toml -D flow="$flow_build" --out "$out" ${SIGNOFF_ARGS:-}

# Read the hand-off views back against the sign-off run's figures
check handoff-readback make FLOW_BUILD="$flow_build" SIGNOFF_REPORT="$out/report.json" handoff-readback
check handoff-readback-fault make FLOW_BUILD="$flow_build" SIGNOFF_REPORT="$out/report.json" handoff-readback-fault

# Check the power grid's current density at the sign-off run's traffic power, and at the fast corner's
check current-density make FLOW_BUILD="$flow_build" DENSITY_RUN="$out" current-density
check current-density-fault make FLOW_BUILD="$flow_build" DENSITY_RUN="$out" current-density-fault
check current-density-fast make FLOW_BUILD="$flow_build" current-density-fast
check power-idle make FLOW_BUILD="$flow_build" power-idle
check power-targets make FLOW_BUILD="$flow_build" POWER_TRAFFIC_RUN="$out" power-targets
check power-targets-fault make FLOW_BUILD="$flow_build" POWER_TRAFFIC_RUN="$out" power-targets-fault
check power-breakdown make FLOW_BUILD="$flow_build" POWER_TRAFFIC_RUN="$out" power-breakdown

# Wake the chip after a long idle with every gate closed, and show that the run catches a gated synchronizer
check idle-bench make idle-bench
check idle-bench-fault make idle-bench-fault

# Judge the reset and select nets against coupling noise, and simulate the pins' glitch thresholds
check noise-nets make FLOW_BUILD="$flow_build" noise-nets
check noise-nets-fault make FLOW_BUILD="$flow_build" noise-nets-fault
check noise-threshold make noise-threshold
check noise-threshold-fault make noise-threshold-fault

# Run the project's own checks of the final layout
check clocks python3 scripts/check_clocks.py "$final" "$final/trq_chip.def" "$final/clock_report.txt"
check clocks-fault make FLOW_BUILD="$flow_build" clocks-fault
check utilization make FLOW_BUILD="$flow_build" placed-check
check scan-shift make FLOW_BUILD="$flow_build" SCAN_NETLIST="$final/trq_chip.v" SCAN_BUILD=build/scan-final scan-shift
check scan-shift-fault make FLOW_BUILD="$flow_build" SCAN_NETLIST="$final/trq_chip.v" SCAN_BUILD=build/scan-final scan-shift-fault
check scan-shift-gate-fault make FLOW_BUILD="$flow_build" SCAN_NETLIST="$final/trq_chip.v" SCAN_BUILD=build/scan-final scan-shift-gate-fault
check reset-check make FLOW_BUILD="$flow_build" RESET_NETLIST="$final/trq_chip.v" RESET_BUILD=build/reset-final reset-check
check reset-check-fault make FLOW_BUILD="$flow_build" RESET_NETLIST="$final/trq_chip.v" RESET_BUILD=build/reset-final reset-check-fault
check pad-list make FLOW_BUILD="$flow_build" PAD_DEF="$final/trq_chip.def" PAD_LIST="$final/pad_list.txt" pad-list
check pad-list-fault make FLOW_BUILD="$flow_build" PAD_LIST="$final/pad_list.txt" pad-list-fault
check antenna-fault make FLOW_BUILD="$flow_build" antenna-check-fault
check antenna antenna_result

echo
if [ ${#open[@]} -gt 0 ]; then
  echo "failed but listed in tb/pending: ${open[*]}"
fi
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed, ${#open[@]} listed misses"
[ "$failed" -eq 0 ]
