#!/usr/bin/env bash
# Equivalence of the stitched netlist

set -euo pipefail
shopt -s nullglob

# Arguments: netlist, synthesis stages, work folder
netlist=$1
stages=$2
work=$3
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-600}
repository=$(pwd)

# Stop on missing inputs
for input in "$netlist" "$stages/ladder.txt" design.json; do
    if [[ ! -e $input ]]; then
        echo "equiv: FAIL, $input is missing"
        exit 1
    fi
done

# Work in the real folder, with the inputs one folder below, since eqcheck refuses symbolic links
mkdir -p "$work"
work=$(realpath "$work")
inputs=$work/inputs
rm -rf "$inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/reference.log"
mkdir -p "$inputs"

# Read the top and the RTL files
top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])")
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

# Name the libraries of synthesis, slow corner, SRAMs last
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# Write the reference, keeping the pads that nothing reads as synthesis does
echo "equiv: writing the reference of $top from ${#rtl[@]} RTL files"
if ! gatesyn ref --top "$top" --threads "$threads" --all-boxes \
    "${library_options[@]}" \
    -o "$inputs/reference.v" --findings "$inputs/findings.txt" "${rtl[@]}" > "$work/reference.log" 2>&1; then
    tail -20 "$work/reference.log"
    echo "equiv: FAIL, no reference (see $work/reference.log)"
    exit 1
fi
echo "equiv: reference findings by kind:" $(cut -d' ' -f1 "$inputs/findings.txt" | sort | uniq -c | tr -s ' ')

# Let an x of the reference take any value where the RTL leaves one open.
# A read past the end of an array of 5 or 6 entries is x in the reference and any value in the netlist, and
# under golden_x: free the netlist would have to match every value, also from states that no reset reaches.
golden_x=free
open_values='^(x|undriven|full_case|parallel_case) |can pass the end'
if grep -qE "$open_values" "$inputs/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open, so an x of the reference may take any value:"
    grep -E "$open_values" "$inputs/findings.txt" | sed -e 's/^warning //' -e 's/: simulation gives.*//' -e 's/^/equiv:   /'
fi

# Copy the netlist and the stages beside it
echo "equiv: copying $netlist and $stages"
cp "$netlist" "$inputs/netlist.v"
cp -r "$stages" "$inputs/stages"

# Pass the held inputs through their pads in both designs and in the stages, which guide the search
python3 "$repository/tools/bypass_pads.py" --port scan_en --port test_mode \
    "$inputs/reference.v" "$inputs/netlist.v" "$inputs"/stages/*.v

# Write the job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'rx_clk', 'tx_clk', 'spi_sclk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the check, with a hard stop shortly after its own budget
echo "equiv: checking in $work, $threads threads, $wall s budget"
cd "$work"
status=0
timeout --kill-after=30 $((wall + 120)) eqcheck --config job.yaml || status=$?

# Report what the result rests on
if [[ -s report.json ]]; then
    python3 - <<'EOF'
import json
report = json.load(open("report.json"))
print(f"equiv: verdict {report['verdict']}, {report['resources']['wall_s']:.0f} s")
for assumption in report.get("assumes", []):
    print(f"equiv: assumes {assumption}")
EOF
fi

# Pass on exit 0 alone
if [[ $status -ne 0 ]]; then
    echo "equiv: FAIL, eqcheck exit $status (see $work/eqcheck.log)"
    exit 1
fi
echo "equiv: PASS, the netlist equals the RTL"
