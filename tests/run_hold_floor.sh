#!/usr/bin/env bash
# ============================================================================
# run_hold_floor.sh          ECO hold floor on the routed block
# ============================================================================
#
# usage: tests/run_hold_floor.sh RESULTS OUTDIR
# The routed block must have no end under the ECO's hold floor, a floor
# just above its worst end must find that end, and extraction must stop
# without a working extractor.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=${1:?usage: tests/run_hold_floor.sh RESULTS OUTDIR}
outdir=${2:?usage: tests/run_hold_floor.sh RESULTS OUTDIR}
: "${PNR:?PNR names the place-and-route command}"
[ -f "$results/eco/ofu.odb" ] || { echo "run_hold_floor: FAIL (no routed block in $results)"; exit 1; }
rm -rf "$outdir"
mkdir -p "$outdir"
if env STAGE_DIR="$outdir" OFU_RESULTS="$results" $PNR "$root/tests/hold_floor.tcl" > "$outdir/hold_floor.log" 2>&1; then
    grep -E '^(ok|FAIL)' "$outdir/hold_floor.log"
    echo "run_hold_floor: PASS"
else
    grep -E '^(ok|FAIL)|Error' "$outdir/hold_floor.log" || tail -5 "$outdir/hold_floor.log"
    echo "run_hold_floor: FAIL"
    exit 1
fi
