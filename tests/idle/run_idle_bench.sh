#!/usr/bin/env bash
# Wake-up testbench run
set -u
cd "$(dirname "$0")/../.."

out=$1
rtl=${2:-rtl}
case_name=${IDLE_CASE:-basic}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# List the RTL of design.json, taken from another folder if one is given, the kit's models and the bench
python3 - "$rtl" > "$out/files.f" <<'PY'
import json
import os
import sys
for path in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.relpath(path, "rtl")))
PY
grep -v '^#' scripts/kit_models.txt | sed "s|^|$kit/|" >> "$out/files.f"
echo tests/idle/trq_idle_tb.sv >> "$out/files.f"

# Build in Verilator as the testbench runs are built
echo "idle bench: building the RTL of $rtl in Verilator"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module trq_idle_tb --Mdir "$out/obj" -o bench \
  -f "$out/files.f" > "$out/build.log" 2>&1 || { grep -m 10 "%Error" "$out/build.log"; exit 1; }

# Run the case, showing the steps as they pass, and take the verdict
echo "idle bench: running case $case_name"
start=$SECONDS
"$out/obj/bench" +case="$case_name" +period_ns=8.6957 2>&1 | tee "$out/run.log" | grep --line-buffered -E '^ +[0-9.]+ ns  '
status=${PIPESTATUS[0]}
verdict=$(grep -h -E '^BENCH' "$out/run.log" | tail -1)
echo "idle bench: ${verdict:-no verdict} (exit $status, $((SECONDS - start)) s)"
[ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]
