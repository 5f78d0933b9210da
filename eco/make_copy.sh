#!/usr/bin/env bash
# Patched copy of the release sources
set -u
cd "$(dirname "$0")/.."

out=${1:-build/eco/src}
stage=$(dirname "$out")/stage
check=$(dirname "$out")/cases_check
rm -rf "$stage" "$check"
mkdir -p "$stage/tests"

# Copy the sources that the patches change, and the design file
echo "eco copy: copying rtl, tb and tests/cases"
cp -r rtl tb "$stage/"
cp -r tests/cases "$stage/tests/cases"
rm -rf "$stage/tests/cases/__pycache__"
cp design.json "$stage/design.json"

# Apply each patch exactly, with no fuzz and no offset, so that a moved line stops the copy
for name in rtl tb; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$stage" < "eco/$name.patch" \
      > "$stage/$name.patch.log" 2>&1; then
    cat "$stage/$name.patch.log"
    echo "eco copy: eco/$name.patch does not apply"
    exit 1
  fi
  if grep -E -q 'offset|fuzz|FAILED|reversed' "$stage/$name.patch.log"; then
    cat "$stage/$name.patch.log"
    echo "eco copy: eco/$name.patch does not apply cleanly"
    exit 1
  fi
  sed 's/^/eco copy: /' "$stage/$name.patch.log"
  rm "$stage/$name.patch.log"
done

# Point the design file at the copy's RTL, bench and cases
python3 - "$stage/design.json" "$out" <<'PY'
import json
import sys

path, root = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [f"{root}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{root}/{name}" for name in bench["files"]]
bench["data"] = [f"{root}/{name}" for name in bench["data"]]
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
PY

# Regenerate the patched cases and compare them with the patched case files
echo "eco copy: regenerating the patched cases"
PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model python3 "$stage/tests/cases/gen_cases.py" "$check" > "$check.log" 2>&1 || {
  tail -5 "$check.log"
  echo "eco copy: the patched case generator failed"
  exit 1
}
if ! diff -r -x gen_cases.py -x __pycache__ "$check" "$stage/tests/cases" > /dev/null; then
  diff -r -q -x gen_cases.py -x __pycache__ "$check" "$stage/tests/cases"
  echo "eco copy: the patched cases differ from the patched generator's output"
  exit 1
fi
echo "eco copy: patched cases equal the patched generator's output"

# Move the copy into place, keeping the dates of files whose content is unchanged
mkdir -p "$out"
rsync -rc --delete "$stage/" "$out/"
rm -rf "$stage" "$check"
echo "eco copy: $out is up to date"
