#!/usr/bin/env bash
# Bound checks and gate duty on the RTL
set -u
cd "$(dirname "$0")/../.."

out=$1
rtl=${2:-rtl}
shift $(( $# < 2 ? $# : 2 ))
cases=("$@")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out/logs"
start=$SECONDS

# List the RTL of design.json, taken from another folder if one is given
python3 - "$rtl" > "$out/rtl.f" <<'PY'
import json
import os
import sys
for path in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.relpath(path, "rtl")))
PY
{ cat "$out/rtl.f"
  grep -v '^#' scripts/kit_models.txt | sed "s|^|$kit/|"
  echo tb/trq_chip_tb.sv
  echo tests/mutants/trq_mutant_checks.sv
  echo tests/mutants/trq_mutant_tb.sv; } > "$out/files.f"

# Build the bench with the checks bound in, as the bench runs are built
echo "mutant tests: building the RTL of $rtl in Verilator"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module trq_mutant_tb --Mdir "$out/obj" -o bench \
  -f "$out/files.f" > "$out/build.log" 2>&1 || { grep -m 10 "%Error" "$out/build.log"; exit 1; }

# Write the case of a core path reset with the lanes at work, which the bench reads from its own folder
python3 tests/mutants/gen_busy_reset_case.py "$out/cases/tests/cases" > "$out/cases.log" 2>&1 \
  || { tail -5 "$out/cases.log"; exit 1; }

# Run the bench runs of design.json and the reset case, or the cases named, three at a time beside the
# listing of the flops
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
runs+=("+case=busy_reset +seed=1")
if [ ${#cases[@]} -gt 0 ]; then
  mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -E "^\+case=($(IFS='|'; echo "${cases[*]}"))( |$)")
fi
echo "mutant tests: running ${#runs[@]} cases and listing the flops of trq_core"
run_one() {
  local name
  name=$(echo "$1" | tr -d '+' | tr ' ' ',')
  if [ "$1" = "+case=busy_reset +seed=1" ]; then
    (cd "$out/cases" && timeout 120 "$bench" $1 +period_ns=8.6957) > "$out/logs/$name.log" 2>&1
  else
    timeout 120 "$bench" $1 +period_ns=8.6957 > "$out/logs/$name.log" 2>&1
  fi
}
bench=$(realpath "$out/obj/bench")
export -f run_one
export out bench

# List the core's flops with their clocks, for the duty of each unit
libs=$(printf 'read_liberty -lib %s; ' "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib")
yosys -q -p "$libs read_slang --ignore-assertions -D FUNCTIONAL --top trq_core $(tr '\n' ' ' < "$out/rtl.f"); \
  hierarchy -top trq_core; proc; flatten; opt_clean; write_json $out/core.json" > "$out/yosys.log" 2>&1 &
listing=$!

printf '%s\0' "${runs[@]}" | xargs -0 -P 3 -I{} bash -c 'run_one "{}"'
wait $listing || { echo "mutant tests: FAIL the flops could not be listed, see $out/yosys.log"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  verdict=$(grep -h -E '^BENCH' "$out/logs/$name.log" | tail -1)
  printf 'mutant tests: %-28s %s\n' "$name" "${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done

# See that the reset found slots to clear in every lane, else its run shows nothing
bash tests/mutants/check_cleared.sh "$out/logs/case=busy_reset,seed=1.log" | sed 's/^/mutant tests: /'
cleared_status=${PIPESTATUS[0]}

# Hold the gates' duty in the workload's windows to the specification
python3 tests/mutants/check_gate_duty.py "$out/core.json" "$out/logs/case=workload,seed=1.log" | tee "$out/duty.log"
duty_status=${PIPESTATUS[0]}

echo "mutant tests: $failed of ${#runs[@]} runs failed, gate duty $([ "$duty_status" -eq 0 ] && echo ok || echo FAIL)" \
     "($((SECONDS - start)) s)"
[ "$failed" -eq 0 ] && [ "$cleared_status" -eq 0 ] && [ "$duty_status" -eq 0 ]
