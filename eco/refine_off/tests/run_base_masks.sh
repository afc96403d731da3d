#!/usr/bin/env bash
# ============================================================================
# run_base_masks.sh          base-mask XOR, on the change and a moved cell
# ============================================================================
#
# usage: tests/run_base_masks.sh BASE.gds CHANGED.gds OUTDIR
# The XOR must find no difference between the base and the changed GDS, and
# must find one on a copy of the changed GDS in which one cell is moved.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
base=${1:?usage: tests/run_base_masks.sh BASE.gds CHANGED.gds OUTDIR}
changed=${2:?usage: tests/run_base_masks.sh BASE.gds CHANGED.gds OUTDIR}
outdir=${3:?usage: tests/run_base_masks.sh BASE.gds CHANGED.gds OUTDIR}
python=${PYTHON_EXE:-python3}
lyp=$PDK_ROOT/sky130A/libs.tech/klayout/tech/sky130A.lyp
for file in "$base" "$changed" "$lyp"; do
    [ -f "$file" ] || { echo "run_base_masks: FAIL (no $file)"; exit 1; }
done
rm -rf "$outdir"
mkdir -p "$outdir"
xor=("$python" "$root/scripts/base_masks.py" --lyp "$lyp" --base "$base")

# Base against the change
status=0
"${xor[@]}" --changed "$changed" | tee "$outdir/xor.txt" || status=1

# Base against a copy with one cell moved
"${xor[@]}" --changed "$changed" --move-one "$outdir/moved.gds" > "$outdir/moved.log" 2>&1 \
    || { echo "run_base_masks: FAIL (no moved copy)"; cat "$outdir/moved.log"; exit 1; }
if "${xor[@]}" --changed "$outdir/moved.gds" > "$outdir/moved.txt"; then
    echo "run_base_masks: FAIL (the XOR finds nothing on the copy with a moved cell)"
    status=1
else
    echo "run_base_masks: the XOR fails on the copy with a moved cell, as it must:"
    grep -E "moved|DIFFERS" "$outdir/moved.log" "$outdir/moved.txt" | head -4
fi
rm -f "$outdir/moved.gds"

[ $status -eq 0 ] && echo "run_base_masks: PASS" || echo "run_base_masks: FAIL"
exit $status
