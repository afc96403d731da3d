#!/usr/bin/env bash
# ============================================================================
# simulate.sh                four-state simulation of a file list
# ============================================================================
set -euo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: tools/simulate.sh FILES.f TOP SEED [PLUSARGS...]" >&2
    exit 2
fi
files=$1
top=$2
seed=$3
shift 3

[[ -r $files ]] || { echo "simulate.sh: cannot read $files" >&2; exit 2; }

# Exit 1 on $error, $fatal or a failed assertion
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads 4 "$@"
