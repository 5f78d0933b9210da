#!/usr/bin/env bash
# Landing checks of trq_chip
set -u
cd "$(dirname "$0")/.."

# Take every level's folders from the Makefile, since make exports the flow folder to this script
unset FLOW_BUILD SIGNOFF_CONFIG LEVEL

passed=0
failed=0
failures=()
open=()

# Run one named check and count it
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

# Start the ECO level's function groups on the patched copy beside the base level's checks
check eco-source make eco-src
eco_function_log=build/eco/signoff/function.log
eco_function_job=""
if [ -s build/eco/src/design.json ]; then
  mkdir -p build/eco/signoff
  echo "=== start eco-function: make LEVEL=eco signoff-function (log $eco_function_log)"
  make LEVEL=eco signoff-function > "$eco_function_log" 2>&1 &
  eco_function_job=$!
fi
eco_function() {
  [ -n "$eco_function_job" ] || { echo "eco function: the patched copy is missing"; return 1; }
  wait "$eco_function_job"
  local status=$?
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF ' "$eco_function_log" || tail -5 "$eco_function_log"
  return $status
}

check model python3 model/test_model.py
check cases make cases-check
check function make LEVEL=base signoff-function
check idle-bench make idle-bench
check idle-bench-fault make idle-bench-fault
check flow make flow-ci
check equivalence make equiv
check floorplan-fault make flow-check-fault
check scan-shift make scan-shift
check scan-shift-fault make scan-shift-fault
check scan-shift-gate-fault make scan-shift-gate-fault
check reset-check make reset-check
check reset-check-fault make reset-check-fault
check pad-list make pad-list
check pad-list-fault make PAD_FAULT_DEF=build/flow/scan_stitch/trq_chip.def pad-list-fault
check mutant-tests make mutant-tests
check mutant-tests-fault make mutant-tests-fault

# Constraints of the ECO level on the patched copy's synthesized netlist, and its function groups
check eco-synthesis make eco-synth
check eco-early make LEVEL=eco signoff-early
check eco-breach-fault make eco-breach-fault
check eco-breach-lanes make eco-breach-lanes
check eco-race-fault make eco-race-fault
check eco-function eco_function

echo
if [ ${#open[@]} -gt 0 ]; then
  echo "failed but listed in tb/pending: ${open[*]}"
fi
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
