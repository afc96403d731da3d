#!/usr/bin/env bash
# ============================================================================
# run_xprop.sh               four-state check of control outputs after reset
# ============================================================================
#
# usage: tests/run_xprop.sh [OUTDIR] [SEED] [PLUSARGS...]
# The simulator is reached through SIM, which defaults to the tools hook.
# The RTL file list is taken from design.json unless RTL_FILES gives one.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
outdir=${1:-$root/build/tests/xprop}
seed=${2:-1}
shift $(( $# < 2 ? $# : 2 ))
SIM=${SIM:-$root/tools/simulate.sh}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

[ -x "$SIM" ] || command -v "$SIM" >/dev/null || { echo "run_xprop: no simulator $SIM" >&2; exit 2; }
[ -d "$cells" ] || { echo "run_xprop: no cell models in $cells" >&2; exit 2; }
[ -f "$root/design.json" ] || { echo "run_xprop: no design.json" >&2; exit 2; }
mkdir -p "$outdir"

# Design files
rtl=${RTL_FILES:-}
[ -n "$rtl" ] || rtl=$(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "-nospecify"
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo "$root/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    echo "$root/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    for f in $rtl; do echo "$root/$f"; done
    echo "$root/tests/xprop_tb.sv"
} > "$outdir/files.f"

# Run
set +e
timeout 900 "$SIM" "$outdir/files.f" xprop_tb "$seed" "$@" > "$outdir/sim.log" 2>&1
status=$?
set -e

grep -E "^NOTE|XPROP" "$outdir/sim.log" || true
grep -m 5 -iE "error" "$outdir/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^XPROP PASS" "$outdir/sim.log"; then
    echo "run_xprop: FAIL (status $status, log $outdir/sim.log)"
    exit 1
fi
echo "run_xprop: PASS"
