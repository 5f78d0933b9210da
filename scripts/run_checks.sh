#!/usr/bin/env bash
# Landing checks of trq_chip
set -u
cd "$(dirname "$0")/.."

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

check model python3 model/test_model.py
check cases make cases-check
check function make signoff-function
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

echo
if [ ${#open[@]} -gt 0 ]; then
  echo "failed but listed in tb/pending: ${open[*]}"
fi
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
