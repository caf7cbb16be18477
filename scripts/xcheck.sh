#!/bin/bash
# Four-state run of the RTL from power-up with unknown registers and memories
set -euo pipefail

rtl_list=$1
out=$2
: "${SIM_RUN:?no simulator command}"
: "${SIM_MODELS:?no kit models}"

rm -rf "$out"
mkdir -p "$out"

# Kit models as libraries, then the RTL and the harness
{
    echo "+define+FUNCTIONAL"
    for model in $SIM_MODELS; do
        if [ ! -f "$model" ]; then
            echo "xcheck: FAIL, no model $model" >&2
            exit 1
        fi
        echo "-v $model"
    done
    for file in $(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "$rtl_list"); do
        if [ ! -f "$file" ]; then
            echo "xcheck: FAIL, no source $file" >&2
            exit 1
        fi
        echo "$file"
    done
    echo scripts/xcheck_tb.sv
} > "$out/files.f"

start=$SECONDS
status=0
$SIM_RUN fde_xcheck_tb -f "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep '^xcheck:' "$out/sim.log" | head -24 || true

# Only a finished run with its pass line passes
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
    tail -4 "$out/sim.log"
    echo "xcheck: FAIL after $((SECONDS - start)) s (simulator exit $status), log $out/sim.log"
    exit 1
fi
echo "xcheck: pass in $((SECONDS - start)) s"
