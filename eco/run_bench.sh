#!/usr/bin/env bash
# Testbench runs on the patched copy
set -u
cd "$(dirname "$0")/.."

simulator=$1
design=$2
out=$3/$simulator
rtl=${4:-}
only=${5:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out/logs"

# List the design file's RTL, or the files of those names in another folder, then its bench and the kit's models
python3 - "$design" "$rtl" > "$out/files.f" <<'PY'
import json
import os
import sys
design = json.load(open(sys.argv[1]))
folder = sys.argv[2]
for path in design["files"]:
    print(os.path.join(folder, os.path.basename(path)) if folder else path)
print("\n".join(design["bench"]["files"]))
PY
grep -v '^#' scripts/kit_models.txt | sed "s|^|$kit/|" >> "$out/files.f"

# Take every run of the design file, or those of one case
mapfile -t runs < <(python3 - "$design" "$only" <<'PY'
import json
import sys
design = json.load(open(sys.argv[1]))
for run in design["bench"]["plusargs"]:
    if not sys.argv[2] or f"+case={sys.argv[2]} " in run + " ":
        print(run)
PY
)
if [ "${#runs[@]}" -eq 0 ]; then
  echo "eco bench: no run of case ${only} in $design"
  exit 1
fi

# Build once in Verilator; the four-state simulator compiles at each run
if [ "$simulator" = verilator ]; then
  echo "eco bench: building ${rtl:-the RTL of $design} in Verilator"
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
echo "eco bench: running ${#runs[@]} runs in the $simulator simulator"
printf '%s\0' "${runs[@]}" | xargs -0 -P 4 -I{} bash -c 'run_one "{}"'

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  verdict=$(grep -h -E '^BENCH' "$out/logs/$name.log" | tail -1)
  figures=$(grep -h '^FIGURE' "$out/logs/$name.log" | tr '\n' ' ')
  printf 'eco bench %-10s %-28s %s %s\n' "$simulator" "$name" "${verdict:-no verdict}" "$figures"
  grep -h -A 1 'reservation spacing:' "$out/logs/$name.log" | sed 's/^ */    /' || true
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done
echo "eco bench: $failed of ${#runs[@]} runs failed"
[ "$failed" -eq 0 ]
