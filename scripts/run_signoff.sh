#!/usr/bin/env bash
# Sign-off of trq_chip and its ECO, from a clean checkout to the GDS
set -u
cd "$(dirname "$0")/.."

# Take every level's folders from the Makefile, since make exports the flow folder to this script
unset FLOW_BUILD SIGNOFF_CONFIG LEVEL

base_flow=build/flow
eco_flow=build/eco/flow
base_out=${SIGNOFF_OUT:-build/signoff/trq_chip}
eco_out=${ECO_SIGNOFF_OUT:-build/eco/signoff/trq_chip_eco}
signoff_args=${SIGNOFF_ARGS:--j 5}
antenna_threads=${ANTENNA_THREADS:-3}
declare -A passed=([base]=0 [eco]=0)
declare -A failed=([base]=0 [eco]=0)
declare -A listed=([base]=0 [eco]=0)
failures=()
open=()

# Run one named check of a level and count it, going on after a failure
# An ECO check goes by its name with eco- before it, in the output and in tb/pending.
check() {
  local level=$1
  local name=$2
  shift 2
  [ "$level" = eco ] && name=eco-$name
  echo "=== check $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed[$level]=$((passed[$level] + 1))
    echo "=== check $name passed in $((SECONDS - start)) s"
    return 0
  elif grep -q "^$name " tb/pending; then
    listed[$level]=$((listed[$level] + 1))
    open+=("$name")
    echo "=== check $name FAILED in $((SECONDS - start)) s, a miss listed in tb/pending"
  else
    failed[$level]=$((failed[$level] + 1))
    failures+=("$name")
    echo "=== check $name FAILED in $((SECONDS - start)) s"
  fi
  return 1
}

# Start a long command in the background with its own log, and wait for it as a check
declare -A job_pid
declare -A job_log
start() {
  local name=$1
  local log=$2
  shift 2
  mkdir -p "$(dirname "$log")"
  echo "=== start $name: $* (log $log)"
  "$@" > "$log" 2>&1 &
  job_pid[$name]=$!
  job_log[$name]=$log
}
result() {
  local name=$1
  [ -n "${job_pid[$name]:-}" ] || { echo "$name was never started"; return 1; }
  wait "${job_pid[$name]}"
  local status=$?
  if grep -q -E '^SIGNOFF ' "${job_log[$name]}"; then
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF ' "${job_log[$name]}"
  else
    tail -3 "${job_log[$name]}"
  fi

  # Only SIGNOFF PASS is signed off; OPEN, whose misses are listed, exits 0 but counts as a failed check here
  if [ "$status" -eq 0 ] && grep -q -E '^SIGNOFF OPEN' "${job_log[$name]}"; then
    return 1
  fi
  return $status
}

# Build the base layout, its GDS and the clock arrivals at each corner
check base layout make LEVEL=base flow-final
check base clock-report make LEVEL=base clock-report
check base handoff make LEVEL=base handoff

# Hold the rebuilt layout to R20's before the ECO starts from it
eco_ready=0
check base release-hash make LEVEL=base release-hash && eco_ready=1
check base release-hash-fault make LEVEL=base release-hash-fault

# Lay out the ECO from the patched copy, with its clock arrivals and hand-off views
if [ "$eco_ready" -eq 1 ]; then
  check eco source make eco-src
  check eco synthesis make eco-synth
  check eco layout make eco-final
  check eco change-fault make eco-change-fault
  check eco fill-fault make eco-fill-fault
  check eco bench-sim make eco-bench-sim
  check eco breach-fault make eco-breach-fault
  check eco breach-lanes make eco-breach-lanes
  check eco race-fault make eco-race-fault
  check eco timing make LEVEL=eco final-timing
  check eco clock-report make LEVEL=eco clock-report
  check eco handoff make LEVEL=eco handoff
else
  check eco layout false
  echo "the ECO was not laid out, because the base layout is not R20's"
fi

# Run both sign-offs side by side, with the antenna checks beside them, since each takes most of an hour
start signoff "$base_flow/logs/signoff.log" signoff run signoff/trq_chip.toml -D flow="$base_flow" --out "$base_out" $signoff_args
if [ -s "$base_flow/final/trq_chip.gds" ]; then
  start antenna "$base_flow/logs/antenna_check.log" make LEVEL=base ANTENNA_THREADS="$antenna_threads" antenna-check
fi
if [ "$eco_ready" -eq 1 ]; then
  start eco-signoff "$eco_flow/logs/signoff.log" \
    signoff run signoff/trq_chip_eco.toml -D flow="$eco_flow" --out "$eco_out" $signoff_args
  if [ -s "$eco_flow/final/trq_chip.gds" ]; then
    start eco-antenna "$eco_flow/logs/antenna_check.log" make LEVEL=eco ANTENNA_THREADS="$antenna_threads" antenna-check
  fi
fi

# Own checks of one level that need no sign-off run
# The base level names its final views, since the stitched ones are its defaults. The ECO level's defaults are
# its final views already, by their absolute paths, which no layout rule makes.
own_checks() {
  local level=$1
  local flow=$base_flow
  [ "$level" = eco ] && flow=$eco_flow
  local final=$flow/final
  local root=${flow%/flow}
  local scan=(SCAN_BUILD="$root/scan-final")
  local reset=(RESET_BUILD="$root/reset-final")
  local pads=(PAD_LIST="$final/pad_list.txt")
  if [ "$level" = base ]; then
    scan+=(SCAN_NETLIST="$final/trq_chip.v")
    reset+=(RESET_NETLIST="$final/trq_chip.v")
    pads+=(PAD_DEF="$final/trq_chip.def")
  fi

  check "$level" clocks python3 scripts/check_clocks.py "$final" "$final/trq_chip.def" "$final/clock_report.txt"
  check "$level" clocks-fault make LEVEL="$level" clocks-fault
  if [ "$level" = eco ]; then
    check eco frozen-figures make eco-frozen-figures
    check eco frozen-figures-fault make eco-frozen-figures-fault
  fi
  check "$level" scan-shift make LEVEL="$level" "${scan[@]}" scan-shift
  check "$level" scan-shift-fault make LEVEL="$level" "${scan[@]}" scan-shift-fault
  check "$level" scan-shift-gate-fault make LEVEL="$level" "${scan[@]}" scan-shift-gate-fault
  check "$level" reset-check make LEVEL="$level" "${reset[@]}" reset-check
  check "$level" reset-check-fault make LEVEL="$level" "${reset[@]}" reset-check-fault
  check "$level" pad-list make LEVEL="$level" "${pads[@]}" pad-list
  check "$level" pad-list-fault make LEVEL="$level" PAD_LIST="$final/pad_list.txt" pad-list-fault
  check "$level" antenna-fault make LEVEL="$level" antenna-check-fault
  check "$level" noise-nets make LEVEL="$level" noise-nets
  check "$level" noise-nets-fault make LEVEL="$level" noise-nets-fault
  check "$level" idle-bench make LEVEL="$level" idle-bench
  check "$level" idle-bench-fault make LEVEL="$level" idle-bench-fault
  check "$level" power-idle make LEVEL="$level" power-idle
  check "$level" current-density-fast make LEVEL="$level" current-density-fast
}

# Own checks of one level that read its sign-off run
report_checks() {
  local level=$1
  local out=$base_out
  [ "$level" = eco ] && out=$eco_out

  check "$level" handoff-readback make LEVEL="$level" SIGNOFF_REPORT="$out/report.json" handoff-readback
  check "$level" handoff-readback-fault make LEVEL="$level" SIGNOFF_REPORT="$out/report.json" handoff-readback-fault
  check "$level" handoff-readback-sdc-fault make LEVEL="$level" SIGNOFF_REPORT="$out/report.json" handoff-readback-sdc-fault
  check "$level" current-density make LEVEL="$level" DENSITY_RUN="$out" current-density
  check "$level" current-density-fault make LEVEL="$level" DENSITY_RUN="$out" current-density-fault
  check "$level" power-targets make LEVEL="$level" POWER_TRAFFIC_RUN="$out" power-targets
  check "$level" power-targets-fault make LEVEL="$level" POWER_TRAFFIC_RUN="$out" power-targets-fault
  check "$level" power-breakdown make LEVEL="$level" POWER_TRAFFIC_RUN="$out" power-breakdown
}

# Run the own checks while the sign-offs run, then those that read them
own_checks base
check base utilization make LEVEL=base placed-check
check base noise-threshold make noise-threshold
check base noise-threshold-fault make noise-threshold-fault
check base mutant-tests make mutant-tests
check base mutant-tests-fault make mutant-tests-fault
[ "$eco_ready" -eq 1 ] && own_checks eco
check base signoff result signoff
report_checks base
check base antenna result antenna
if [ "$eco_ready" -eq 1 ]; then
  check eco signoff result eco-signoff
  report_checks eco
  check eco antenna result eco-antenna
fi

echo
if [ ${#open[@]} -gt 0 ]; then
  echo "failed but listed in tb/pending: ${open[*]}"
fi
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
for level in base eco; do
  echo "$level level: ${passed[$level]} passed, ${failed[$level]} failed, ${listed[$level]} listed misses"
done
echo "$((passed[base] + passed[eco])) passed, $((failed[base] + failed[eco])) failed"
[ $((failed[base] + failed[eco])) -eq 0 ]
