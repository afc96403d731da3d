#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh          scan shift simulation of a scan netlist
# ============================================================================
#
# usage: tests/run_scan_shift.sh NETLIST OUTDIR [CHAINS_FILE]
# CHAINS_FILE, when given, holds one line per scan flop: chain index first.

set -euo pipefail

netlist=$1
outdir=$2
chains=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

[ -f "$netlist" ] || { echo "run_scan_shift: no netlist $netlist" >&2; exit 2; }
[ -d "$cells" ]   || { echo "run_scan_shift: no cell models in $cells" >&2; exit 2; }
mkdir -p "$outdir"

# Chain lengths from the stitching record
plusargs=()
if [ -n "$chains" ]; then
    [ -f "$chains" ] || { echo "run_scan_shift: no chain file $chains" >&2; exit 2; }
    for i in 0 1 2 3 4 5 6 7 8; do
        count=$(awk -v c="$i" '$1 == c' "$chains" | wc -l)
        plusargs+=("+len$i=$count")
    done
fi

cat > "$outdir/files.f" <<LIST
-DFUNCTIONAL
-DUNIT_DELAY=
-nospecify
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$root/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v
$root/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v
$(realpath "$netlist")
$root/tests/scan_shift_tb.sv
LIST

set +e
"$root/tools/simulate.sh" "$outdir/files.f" scan_shift_tb 1 "${plusargs[@]}" > "$outdir/sim.log" 2>&1
status=$?
set -e

grep -E "^FIGURE|^chain|SCAN SHIFT" "$outdir/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$outdir/sim.log"; then
    echo "run_scan_shift: FAIL (status $status, log $outdir/sim.log)"
    exit 1
fi
echo "run_scan_shift: PASS"
