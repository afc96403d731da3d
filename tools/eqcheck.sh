#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh                 proves a netlist equal to the RTL
# ============================================================================
set -euo pipefail

if [[ $# -lt 4 ]]; then
    echo "usage: tools/eqcheck.sh NETLIST OUT_DIR TECH_DIR RTL..." >&2
    exit 2
fi
netlist=$(realpath "$1")
out=$2
tech=$(realpath "$3")
shift 3
root=$(pwd)
sources=()
for file in "$@"; do
    sources+=("$(realpath "$file")")
done

# eqcheck refuses paths through a link and inputs in its working folder:
# work in the real folder, with the inputs one folder below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

cell_lib=$(sed -n 's/^set slow_libs *{\([^ ]*\) .*/\1/p' "$tech/setup.tcl")
[[ -r $cell_lib ]] || { echo "eqcheck.sh: no slow cell library in $tech/setup.tcl" >&2; exit 1; }
macro_libs=$(sed -n 's/^set macro_libs *{\(.*\)}/\1/p' "$tech/setup.tcl")
lib_args=(--lib "$cell_lib")
for lib in $macro_libs; do
    lib_args+=(--lib "$root/$lib")
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top ofu "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r'module\s+ofu\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit("eqcheck.sh: no module ofu in the netlist")
ports = [p.strip() for p in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit("eqcheck.sh: the netlist has no port scan_out")
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit("eqcheck.sh: no single output declaration of scan_out")
open(sys.argv[2], 'w').write(text)
PYTHON

stages=${SYNTH_STAGES:-$root/build/ofu/synth/stages}
[[ -d $stages ]] || { echo "eqcheck.sh: no synthesis stages in $stages" >&2; exit 1; }
cp -r "$stages" "$work/in/stages"
job_libs="'$cell_lib'"
for lib in $macro_libs; do
    job_libs+=", '$(realpath "$root/$lib")'"
done
sed "s|'@LIBS@'|$job_libs|" "$root/tools/eqcheck_job.yaml" > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [[ $status -ne 0 ]]; then
    echo "eqcheck.sh: not proved (exit $status), see $work/run.log" >&2
    exit 1
fi
