#!/bin/bash
# Unit testbenches: scripts/unit_tests.sh [--full] [BENCH...]
set -u
cd "$(dirname "$0")/.."
ROOT=$PWD

# Benches in the order they run. Each NAME is tb/unit/NAME/bench.sh, which
# runs inside this script with the helpers and folders below.
ALL_BENCHES=(
  fft
  restart
  spectral
  despread
  infra
  core
  sched
  rdc
  gating
)

MODE=short
BENCHES=()
for arg in "$@"; do
  case $arg in
    --full) MODE=full ;;
    --short) MODE=short ;;
    -*) echo "unknown option $arg" >&2; exit 2 ;;
    *) BENCHES+=("$arg") ;;
  esac
done
[ ${#BENCHES[@]} -gt 0 ] || BENCHES=("${ALL_BENCHES[@]}")

OUT=${UNIT_BUILD:-$ROOT/build/unit}
THREADS=${UNIT_THREADS:-3}
RTL=$ROOT/rtl
TB=$ROOT/tb/unit
CASES=$ROOT/tests/cases
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"
KIT_SRAMS="$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $SRAMS/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $SRAMS/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
WRAPPERS="$RTL/fde_sram_1p_512x32.sv $RTL/fde_sram_1p_64x64.sv $RTL/fde_sram_2p_512x32.sv $RTL/fde_sram_2p_256x32.sv"

BENCH_SIM=${BENCH_SIM:-$ROOT/tools/bench_sim.sh}
export SIM_THREADS=$THREADS

failed=()
passed=()
missed=()

# build NAME TOP [--random-start=MODULE,...] [-DNAME=VALUE...] FILES... into
# build/unit/NAME, run as build/unit/NAME/sim [--seed=N] [+PLUSARG...]
build() {
  local name=$1 top=$2
  shift 2
  "$BENCH_SIM" "$OUT/$name" "$top" "$@"
}

# run LABEL PASS_PATTERN COMMAND...; passes on exit 0 with the pass line and no
# failure line. UNIT_WAVES=1 keeps every signal of the run beside its log.
run() {
  local label=$1 pattern=$2
  shift 2
  local log=$OUT/logs/${label//\//_}.log start=$SECONDS
  mkdir -p "$OUT/logs"
  BENCH_WAVES=${UNIT_WAVES:+${log%.log}.vcd} "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -qE "$pattern" "$log" && ! grep -qE '(^|[^_])FAIL|^%Error|Assertion failed' "$log"; then
    passed+=("$label")
    printf 'pass  %-40s %4ds\n' "$label" $((SECONDS - start))
  else
    failed+=("$label")
    printf 'FAIL  %-40s %4ds  %s\n' "$label" $((SECONDS - start)) \
      "$(grep -m1 -E 'FAIL|ERROR|Error|Assertion' "$log" | cut -c1-100)"
  fi
}

# expect_fail LABEL PATTERN COMMAND...; a run on a faulty input must stop on PATTERN
expect_fail() {
  local label=$1 pattern=$2
  shift 2
  local log=$OUT/logs/${label//\//_}.log start=$SECONDS
  mkdir -p "$OUT/logs"
  BENCH_WAVES=${UNIT_WAVES:+${log%.log}.vcd} "$@" > "$log" 2>&1
  if grep -qE "$pattern" "$log"; then
    passed+=("$label")
    printf 'pass  %-40s %4ds  caught: %s\n' "$label" $((SECONDS - start)) "$(grep -m1 -E "$pattern" "$log" | cut -c1-70)"
  else
    failed+=("$label")
    printf 'FAIL  %-40s %4ds  faulty input not caught\n' "$label" $((SECONDS - start))
  fi
}

# miss LABEL PATTERN COMMAND...; a listed miss of the design. The run must
# still fail on PATTERN, its recorded failure; it is reported as a miss and
# counts as a failure once it passes or fails in another way.
miss() {
  local label=$1 pattern=$2
  shift 2
  local log=$OUT/logs/${label//\//_}.log start=$SECONDS
  mkdir -p "$OUT/logs"
  BENCH_WAVES=${UNIT_WAVES:+${log%.log}.vcd} "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -qE '(^|[^_])FAIL' "$log"; then
    if grep -qE "$pattern" "$log"; then
      missed+=("$label")
      printf 'MISS  %-40s %4ds  listed: %s\n' "$label" $((SECONDS - start)) "$(grep -m1 -E "$pattern" "$log" | cut -c1-70)"
      return
    fi
  fi
  failed+=("$label")
  printf 'FAIL  %-40s %4ds  no longer fails as listed, see %s\n' "$label" $((SECONDS - start)) "$log"
}

# status LABEL COMMAND...; for a script that judges its own runs
status() {
  local label=$1
  shift
  local log=$OUT/logs/${label//\//_}.log start=$SECONDS
  mkdir -p "$OUT/logs"
  if "$@" > "$log" 2>&1; then
    passed+=("$label")
    printf 'pass  %-40s %4ds\n' "$label" $((SECONDS - start))
  else
    failed+=("$label")
    printf 'FAIL  %-40s %4ds  %s\n' "$label" $((SECONDS - start)) "$(tail -1 "$log" | cut -c1-100)"
  fi
}

# a build that fails counts as a failed bench
build_or_fail() {
  local name=$1
  if ! build "$@"; then
    failed+=("$name build")
    printf 'FAIL  %-40s build failed, see %s\n' "$name build" "${OUT#$ROOT/}/$name/build.log"
    return 1
  fi
}

# A bench's file may declare locals and return early, as a function body can
unit_bench() {
  source "$TB/$1/bench.sh"
}

for name in "${BENCHES[@]}"; do
  if [ ! -f "$TB/$name/bench.sh" ]; then
    echo "no bench $name (tb/unit/$name/bench.sh)" >&2
    exit 2
  fi
done

mkdir -p "$OUT"
start=$SECONDS
for name in "${BENCHES[@]}"; do
  echo "== $name ($MODE)"
  unit_bench $name || failed+=("$name stopped early")
done

echo "== ${#passed[@]} passed, ${#missed[@]} listed misses, ${#failed[@]} failed in $((SECONDS - start)) s"
for label in "${missed[@]}"; do echo "listed miss: $label"; done
for label in "${failed[@]}"; do echo "failed: $label"; done
[ ${#failed[@]} -eq 0 ]
