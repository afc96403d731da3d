#!/usr/bin/env bash
# ============================================================================
# run_latency.sh             beat to FIFO write latency with Verilator
# ============================================================================
#
# usage: tests/run_latency.sh [OUTDIR] [PLUSARGS...]
# The RTL file list is taken from design.json unless RTL_FILES gives one.
# PIX_PERIOD sets the clk_pix period in ns (10.716, the 72 fps grade, by
# default). +limit=N changes the bound.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
outdir=${1:-$root/build/tests/latency}
shift $(( $# < 1 ? $# : 1 ))
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

command -v verilator >/dev/null || { echo "run_latency: verilator not found" >&2; exit 2; }
[ -d "$cells" ] || { echo "run_latency: no cell models in $cells" >&2; exit 2; }
[ -f "$root/design.json" ] || { echo "run_latency: no design.json" >&2; exit 2; }
period=${PIX_PERIOD:-10.716}
mkdir -p "$outdir"

# Design files
rtl=${RTL_FILES:-}
[ -n "$rtl" ] || rtl=$(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo "$root/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    echo "$root/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    for f in $rtl; do echo "$root/$f"; done
    echo "$root/tests/latency_tb.sv"
} > "$outdir/files.f"

# Build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module latency_tb -GPIX_PERIOD="$period" -f "$outdir/files.f" --Mdir "$outdir/obj" -o latency_sim \
        > "$outdir/build.log" 2>&1; then
    grep -E "%Error" "$outdir/build.log" | head -20
    echo "run_latency: FAIL (build, log $outdir/build.log)"
    exit 1
fi

# Run
set +e
timeout 600 "$outdir/obj/latency_sim" "$@" > "$outdir/sim.log" 2>&1
status=$?
set -e

echo "run_latency: clk_pix period $period ns"
grep -E "^FIGURE|^NOTE|^ERROR" "$outdir/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^LATENCY PASS" "$outdir/sim.log" \
        || ! grep -q "^FIGURE latency_max" "$outdir/sim.log"; then
    echo "run_latency: FAIL (status $status, log $outdir/sim.log)"
    exit 1
fi
echo "run_latency: PASS"
