#!/usr/bin/env bash
# ============================================================================
# run_spare_reach.sh         spare reach on a DEF and on a cut copy
# ============================================================================
#
# usage: tests/run_spare_reach.sh DEF OUTDIR [LEF...]
# The check must pass on the DEF and fail on a copy from which every cell of
# cluster 00, at the south end of the spine, is taken out.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:?usage: tests/run_spare_reach.sh DEF OUTDIR [LEF...]}
outdir=${2:?usage: tests/run_spare_reach.sh DEF OUTDIR [LEF...]}
shift 2
lefs=("$@")
[ ${#lefs[@]} -gt 0 ] || lefs=("$root/build/tech/cells.lef")
[ -f "$def" ] || { echo "run_spare_reach: FAIL (no DEF $def)"; exit 1; }
rm -rf "$outdir"
mkdir -p "$outdir"
check=(python3 "$root/scripts/spare_reach.py" --settings "$root/flow/settings.tcl" --lef "${lefs[@]}")

# Routed DEF
status=0
"${check[@]}" --def "$def" | tee "$outdir/reach.txt" || status=1

# Copy without cluster 00
awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0}
     inside && $1 == "-" && $2 ~ /^spare_00_/ {skip = 1}
     !skip {print}
     skip && /;[ \t]*$/ {skip = 0}' "$def" > "$outdir/cut.def"
removed=$(( $(grep -c 'spare_00_' "$def") - $(grep -c 'spare_00_' "$outdir/cut.def") ))
if "${check[@]}" --def "$outdir/cut.def" > "$outdir/cut.txt"; then
    echo "run_spare_reach: FAIL (the check passes on the copy without cluster 00)"
    status=1
else
    echo "run_spare_reach: the check fails on the copy without cluster 00, as it must:"
    grep -E 'FAIL|clusters' "$outdir/cut.txt" | head -4
fi
[ "$removed" -gt 0 ] || { echo "run_spare_reach: FAIL (cluster 00 not found in $def)"; status=1; }

[ $status -eq 0 ] && echo "run_spare_reach: PASS" || echo "run_spare_reach: FAIL"
exit $status
