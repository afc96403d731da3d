#!/usr/bin/env bash
# ============================================================================
# run_parked_port.sh         SRAM parked-port check, on the RTL and a fault
# ============================================================================
#
# usage: tests/run_parked_port.sh [OUTDIR]
# Runs the workload test of the testbench on the RTL, which must pass with no
# parked-port error from the SRAM models, and on a copy whose 512x32 wrapper
# gates the write port to its selected cycles only, which the models' check
# must stop.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
outdir=${1:-$root/build/tests/parked_port}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
fault=$root/tests/cases/sram_write_hold_removed.sed

command -v verilator >/dev/null || { echo "run_parked_port: verilator not found" >&2; exit 2; }
[ -d "$cells" ] || { echo "run_parked_port: no cell models in $cells" >&2; exit 2; }
rm -rf "$outdir"
mkdir -p "$outdir/fault/rtl"

# Faulty copy of the RTL
rtl=$(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
for f in $rtl; do cp "$root/$f" "$outdir/fault/rtl/"; done
sed -f "$fault" "$root/rtl/ofu_sram_512x32.sv" > "$outdir/fault/rtl/ofu_sram_512x32.sv"
if cmp -s "$root/rtl/ofu_sram_512x32.sv" "$outdir/fault/rtl/ofu_sram_512x32.sv"; then
    echo "run_parked_port: FAIL (the fault does not apply to ofu_sram_512x32.sv)"
    exit 1
fi

# Builds and runs the workload test on one RTL folder; prints the log path
run_case() {
    local name=$1 source_dir=$2
    local dir=$outdir/$name
    mkdir -p "$dir"
    {
        echo "-DFUNCTIONAL"
        echo "-DUNIT_DELAY="
        echo "$cells/primitives.v"
        echo "$cells/sky130_fd_sc_hd.v"
        echo "$root/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"
        echo "$root/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"
        for f in $rtl; do echo "$source_dir/$(basename "$f")"; done
        echo "$root/model/ofu_model_pkg.sv"
        echo "$root/tb/ofu_tb.sv"
    } > "$dir/files.f"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
            --top-module ofu_tb -f "$dir/files.f" --Mdir "$dir/obj" -o bench \
            > "$dir/build.log" 2>&1; then
        echo "run_parked_port: FAIL (build of $name, log $dir/build.log)"
        exit 1
    fi
    set +e
    (cd "$root" && timeout 300 "$dir/obj/bench" +test=workload +seed=1 +period_ns=10.716) > "$dir/sim.log" 2>&1
    set -e
}

run_case rtl "$root/rtl"
run_case fault "$outdir/fault/rtl"

status=0
if grep -q -e "left selected" -e "BENCH FAIL" -e "%Error" "$outdir/rtl/sim.log" || ! grep -q "^BENCH PASS" "$outdir/rtl/sim.log"; then
    echo "run_parked_port: FAIL (the RTL did not pass, log $outdir/rtl/sim.log)"
    status=1
fi
if ! grep -q "port 0 left selected" "$outdir/fault/sim.log"; then
    echo "run_parked_port: FAIL (the check missed the fault, log $outdir/fault/sim.log)"
    status=1
else
    echo "run_parked_port: fault caught: $(grep -m1 'left selected' "$outdir/fault/sim.log")"
fi
[ $status -eq 0 ] && echo "run_parked_port: PASS"
exit $status
