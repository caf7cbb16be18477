#!/bin/bash
# Scan shift through every chain of a netlist, with lengths from the flow's stitch report
set -euo pipefail

netlist=$1
report=$2
out=$3
: "${SIM_RUN:?no simulator command}"
: "${SIM_MODELS:?no kit models}"

fail() {
    echo "scan shift: FAIL, $*" >&2
    exit 1
}

rm -rf "$out"
mkdir -p "$out"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no stitch report $report"

# Chain lengths as the stitch placed them
lengths=$(sed -n -E 's/^scan: chain ([0-9]+) ([0-9]+) flip-flops.*/+length_\1=\2/p' "$report")
chains=$(sed -n -E 's/^scan: ([0-9]+) chains stitched$/\1/p' "$report")
count=$(printf '%s\n' "$lengths" | grep -c length_ || true)
if [ -z "$chains" ] || [ "$count" -ne "$chains" ]; then
    fail "the report lists $count chains, of ${chains:-no count} stitched"
fi

{
    echo "+define+FUNCTIONAL"
    for model in $SIM_MODELS; do
        [ -f "$model" ] || fail "no model $model"
        echo "-v $model"
    done
    echo "$netlist"
    echo scripts/scan_shift_tb.sv
} > "$out/files.f"

start=$SECONDS
status=0
# shellcheck disable=SC2086
$SIM_RUN fde_scan_shift_tb -f "$out/files.f" $lengths > "$out/sim.log" 2>&1 || status=$?
grep '^scan shift:' "$out/sim.log" | head -40 || true

if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
    tail -4 "$out/sim.log"
    fail "after $((SECONDS - start)) s (simulator exit $status), log $out/sim.log"
fi
echo "scan shift: pass, $count chains in $((SECONDS - start)) s"
