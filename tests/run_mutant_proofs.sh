#!/usr/bin/env bash
# ============================================================================
# run_mutant_proofs.sh       proofs of the gather and FIFO reset mutants
# ============================================================================
#
# usage: tests/run_mutant_proofs.sh OUTDIR
# GATHER_RTL and FIFO_RTL name other copies of ofu_gather.sv and
# ofu_async_fifo.sv to prove instead of the RTL. FIFO_TASKS picks tasks of
# fifo_reset.sby (default: power_on original mutant).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 1 ] || { echo "usage: $0 OUTDIR" >&2; exit 2; }
mkdir -p "$1"
outdir=$(cd "$1" && pwd)
gather_rtl=${GATHER_RTL:-$root/rtl/ofu_gather.sv}
fifo_rtl=${FIFO_RTL:-$root/rtl/ofu_async_fifo.sv}
fifo_tasks=${FIFO_TASKS:-power_on original mutant}
limit=${PROOF_LIMIT:-600}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout sed; do
    command -v "$tool" >/dev/null || { echo "run_mutant_proofs: $tool not found" >&2; exit 2; }
done
for file in "$gather_rtl" "$fifo_rtl"; do
    [ -f "$file" ] || { echo "run_mutant_proofs: no RTL file $file" >&2; exit 2; }
done

failed=0

# A proof passes only when sby itself reports PASS within the time limit
verdict() {
    local name=$1 job=$2 status=$3 log=$4 result
    grep -E "Assert failed|failed assertion|induction failed|BMC failed|DONE" "$log" || true
    result=$(awk '{print $1; exit}' "$job/status" 2>/dev/null || true)
    if [ "$status" -ne 0 ] || [ "$result" != "PASS" ]; then
        echo "run_mutant_proofs: $name FAIL (status $status, verdict ${result:-none}, log $log)"
        failed=1
    else
        echo "run_mutant_proofs: $name PASS"
    fi
}

# ----------------------------------------------------------------------------
# Gather, token valid without reset
# ----------------------------------------------------------------------------

gather=$outdir/gather_reset
rm -rf "$gather"
mkdir -p "$gather/src"
cp "$root/tests/proof/gather_reset.sby" "$root/tests/proof/gather_reset.sv" \
   "$root/rtl/ofu_clock_gate.sv" "$gather/src/"
cp "$gather_rtl" "$gather/src/ofu_gather.sv"
sed -f "$root/tests/cases/gather_token_valid_unreset.sed" "$gather_rtl" > "$gather/src/ofu_gather_mutant.sv"
grep -q "^module ofu_gather_mutant" "$gather/src/ofu_gather_mutant.sv"
! cmp -s <(sed 1,5d "$gather/src/ofu_gather.sv") <(sed 1,5d "$gather/src/ofu_gather_mutant.sv")

set +e
(cd "$gather/src" && timeout "$limit" sby -f -d ../job gather_reset.sby) > "$gather/sby.log" 2>&1
status=$?
set -e
verdict gather_reset "$gather/job" $status "$gather/sby.log"

# ----------------------------------------------------------------------------
# FIFO, settle compare inverted
# ----------------------------------------------------------------------------

fifo=$outdir/fifo_reset
rm -rf "$fifo"
mkdir -p "$fifo/src"
cp "$root/tests/proof/fifo_reset.sby" "$root/tests/proof/fifo_reset.sv" \
   "$root/rtl/ofu_sync.sv" "$root/rtl/ofu_reset_sync.sv" "$root/rtl/ofu_clock_gate.sv" "$fifo/src/"
cp "$fifo_rtl" "$fifo/src/ofu_async_fifo.sv"
sed -f "$root/tests/cases/fifo_settle_compare_inverted.sed" "$fifo_rtl" > "$fifo/src/ofu_async_fifo_mutant.sv"
! cmp -s "$fifo/src/ofu_async_fifo.sv" "$fifo/src/ofu_async_fifo_mutant.sv"

for task in $fifo_tasks; do
    set +e
    (cd "$fifo/src" && timeout "$limit" sby -f -d "../$task" fifo_reset.sby "$task") > "$fifo/$task.log" 2>&1
    status=$?
    set -e
    verdict "fifo_reset $task" "$fifo/$task" $status "$fifo/$task.log"
done

[ $failed -eq 0 ] || exit 1
echo "run_mutant_proofs: PASS"
