#!/usr/bin/env bash
# ============================================================================
# run_skid_proof.sh          induction proof of the ingress skid buffer
# ============================================================================
#
# usage: tests/run_skid_proof.sh [OUTDIR]
# SKID_RTL names another copy of ofu_ingress.sv to prove instead of the RTL.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
outdir=${1:-$root/build/ofu/checks/skid_proof}
rtl=${SKID_RTL:-$root/rtl/ofu_ingress.sv}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
    command -v "$tool" >/dev/null || { echo "run_skid_proof: $tool not found" >&2; exit 2; }
done
[ -f "$rtl" ] || { echo "run_skid_proof: no RTL file $rtl" >&2; exit 2; }

# Sources
mkdir -p "$outdir"
rm -rf "$outdir/src"
mkdir "$outdir/src"
cp "$root/tests/proof/ingress_skid.sby" "$root/tests/proof/skid_check.sv" \
   "$root/tests/proof/clock_gate_cut.sv" "$outdir/src/"
cp "$rtl" "$outdir/src/ofu_ingress.sv"

# Proof
set +e
(cd "$outdir/src" && timeout 300 sby -f -d ../job ingress_skid.sby) > "$outdir/sby.log" 2>&1
status=$?
set -e

grep -E "Assert failed|failed assertion|induction failed|BMC failed|DONE" "$outdir/sby.log" || true
verdict=$(awk '{print $1; exit}' "$outdir/job/status" 2>/dev/null || true)
if [ $status -ne 0 ] || [ "$verdict" != "PASS" ]; then
    echo "run_skid_proof: FAIL (status $status, verdict ${verdict:-none}, log $outdir/sby.log)"
    exit 1
fi
echo "run_skid_proof: PASS"
