#!/bin/bash
# Scan capture of a netlist against one clk_scan edge of the RTL from the same state
set -euo pipefail

netlist=$1
order=$2
rtl_list=$3
out=$4
seed=${SEED:-1}
patterns=${CAPTURE_PATTERNS:-8}
min_share=${CAPTURE_MIN_SHARE:-0.98}
: "${SIM_RUN:?no simulator command}"
: "${SIM_MODELS:?no kit models}"
: "${REF_RUN:?no reference command}"
: "${SLOW_LIB:?no cell library}"
: "${MACRO_SLOW_LIBS:?no SRAM libraries}"

fail() {
    echo "scan capture: FAIL, $*" >&2
    exit 1
}

rm -rf "$out"
mkdir -p "$out"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$order" ] || fail "no chain order $order"
[ -f "$rtl_list" ] || fail "no source list $rtl_list"
start=$SECONDS

sources=()
for file in $(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "$rtl_list"); do
    [ -f "$file" ] || fail "no source $file"
    sources+=("$file")
done
models=()
for model in $SIM_MODELS; do
    [ -f "$model" ] || fail "no model $model"
    models+=(-v "$model")
done

# RTL registers from the word-level reference
libraries=()
for library in $SLOW_LIB $MACRO_SLOW_LIBS; do
    libraries+=(--lib "$library")
done
# shellcheck disable=SC2086
$REF_RUN "${libraries[@]}" -o "$out/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1 ||
    fail "no reference of the RTL, log $out/ref.log"

tclsh scripts/scan_capture.tcl prepare "$netlist" "$order" "$out/ref.v" "$out" "$seed" "$patterns" |
    tee "$out/prepare.log" || fail "no patterns"

# Patterns one after another, each with its netlist and RTL runs side by side
folders=()
for pattern in $(seq 1 "$patterns"); do
    folder=$out/pattern_$pattern
    folders+=("$folder")
    {
        echo "+define+FUNCTIONAL"
        echo "+incdir+$folder"
        printf '%s\n' "${models[@]}"
        echo "$netlist"
        echo scripts/scan_capture_tb.sv
    } > "$folder/netlist.f"
    {
        echo "+define+FUNCTIONAL"
        echo "+define+SCAN_CAPTURE_RTL"
        echo "+incdir+$folder"
        printf '%s\n' "${models[@]}"
        printf '%s\n' "${sources[@]}"
        echo scripts/scan_capture_tb.sv
    } > "$folder/rtl.f"

    netlist_status=0
    rtl_status=0
    # shellcheck disable=SC2086
    $SIM_RUN fde_scan_capture_tb -f "$folder/netlist.f" "+out=$folder" > "$folder/netlist.log" 2>&1 &
    netlist_job=$!
    # shellcheck disable=SC2086
    $SIM_RUN fde_scan_capture_tb -f "$folder/rtl.f" "+out=$folder" > "$folder/rtl.log" 2>&1 ||
        rtl_status=$?
    wait $netlist_job || netlist_status=$?

    if [ $netlist_status -ne 0 ] || ! grep -q '^SCAN CAPTURE NETLIST DONE' "$folder/netlist.log"; then
        grep '^scan capture:' "$folder/netlist.log" | head -24 || true
        tail -4 "$folder/netlist.log"
        fail "netlist run of pattern $pattern (simulator exit $netlist_status), log $folder/netlist.log"
    fi
    if [ $rtl_status -ne 0 ] || ! grep -q '^SCAN CAPTURE RTL DONE' "$folder/rtl.log"; then
        tail -4 "$folder/rtl.log"
        fail "RTL run of pattern $pattern (simulator exit $rtl_status), log $folder/rtl.log"
    fi
    grep '^scan capture:' "$folder/netlist.log" | head -4 || true
    tclsh scripts/scan_capture.tcl compare "$folder" || fail "no comparison of pattern $pattern"
done

status=0
tclsh scripts/scan_capture.tcl summary "$min_share" "${folders[@]}" | tee "$out/summary.log" || status=1
echo "scan capture: $((SECONDS - start)) s"
exit "$status"
