#!/usr/bin/env bash
# Testbench runs on the RTL
set -u
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
out=${BENCH_OUT:-build/bench}/$simulator
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out/logs"

# List the RTL, the kit's models of the cells that the RTL instantiates, and the bench
python3 - > "$out/files.f" <<'PY'
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))
PY
grep -v '^#' scripts/kit_models.txt | sed "s|^|$kit/|" >> "$out/files.f"

mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

# Build once in Verilator; the four-state simulator compiles at each run
if [ "$simulator" = verilator ]; then
  echo "bench: building in Verilator"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
    --x-initial unique --x-assign unique --top-module trq_chip_tb --Mdir "$out/obj" -o bench \
    -f "$out/files.f" > "$out/build.log" 2>&1 || { grep -m 10 "%Error" "$out/build.log"; exit 1; }
fi

# Run four at a time and collect the verdicts
run_one() {
  local name
  name=$(echo "$1" | tr -d '+' | tr ' ' ',')
  if [ "$simulator" = verilator ]; then
    "$out/obj/bench" $1 +period_ns=8.6957 > "$out/logs/$name.log" 2>&1
  else
    $FOUR_STATE_SIM "$out/files.f" $1 +period_ns=8.6957 > "$out/logs/$name.log" 2>&1
  fi
}
export -f run_one
export simulator out
printf '%s\0' "${runs[@]}" | xargs -0 -P 4 -I{} bash -c 'run_one "{}"'

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  verdict=$(grep -h -E '^BENCH' "$out/logs/$name.log" | tail -1)
  figures=$(grep -h '^FIGURE' "$out/logs/$name.log" | tr '\n' ' ')
  printf 'bench %-10s %-28s %s %s\n' "$simulator" "$name" "${verdict:-no verdict}" "$figures"
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done
echo "bench: $failed of ${#runs[@]} runs failed"
[ "$failed" -eq 0 ]
