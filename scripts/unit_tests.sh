#!/bin/bash
# Unit testbenches in Verilator: scripts/unit_tests.sh [--full] [BENCH...]
set -u
cd "$(dirname "$0")/.."
ROOT=$PWD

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
[ ${#BENCHES[@]} -gt 0 ] || BENCHES=(fft spectral despread infra core sched rdc)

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

VERILATOR_FLAGS="--binary --timing --assert -j $THREADS -Wno-fatal -Wno-lint -Wno-style
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps -DFUNCTIONAL"

failed=()
passed=()
mkdir -p "$OUT"

# build NAME TOP FILES... into build/unit/NAME
build() {
  local name=$1 top=$2
  shift 2
  mkdir -p "$OUT/$name"
  if ! verilator $VERILATOR_FLAGS --top-module "$top" -Mdir "$OUT/$name/obj" -o sim "$@" \
      > "$OUT/$name/build.log" 2>&1; then
    tail -20 "$OUT/$name/build.log"
    return 1
  fi
}

# run LABEL PASS_PATTERN COMMAND...; passes on exit 0 with the pass line and no failure line
run() {
  local label=$1 pattern=$2
  shift 2
  local log=$OUT/logs/${label//\//_}.log start=$SECONDS
  mkdir -p "$OUT/logs"
  "$@" > "$log" 2>&1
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
  "$@" > "$log" 2>&1
  if grep -qE "$pattern" "$log"; then
    passed+=("$label")
    printf 'pass  %-40s %4ds  caught: %s\n' "$label" $((SECONDS - start)) "$(grep -m1 -E "$pattern" "$log" | cut -c1-70)"
  else
    failed+=("$label")
    printf 'FAIL  %-40s %4ds  faulty input not caught\n' "$label" $((SECONDS - start))
  fi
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

bench_fft() {
  local dir=$OUT/fft
  local files="$KIT_SRAMS $RTL/fde_pkg.sv $RTL/fde_fft_*.sv $RTL/fde_fft.sv $WRAPPERS $TB/fft/tb_fft.sv"
  mkdir -p $dir/model $dir/cases $dir/bad
  python3 $TB/fft/make_vectors.py --seed 9 --out $dir/model > $dir/model.log || return 1
  python3 $TB/fft/case_vectors.py $dir/cases > $dir/cases.log || return 1
  build_or_fail fft tb_fft $files || return 1
  run fft/model "^PASS" $dir/obj/sim +dir=$dir/model +verilator+rand+reset+2 +verilator+seed+7
  run fft/cases "^PASS" $dir/obj/sim +dir=$dir/cases +verilator+rand+reset+2 +verilator+seed+7

  # one expected value wrong
  cp $dir/model/stim.hex $dir/bad/
  python3 - $dir/model/expect.hex $dir/bad/expect.hex <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
fields = lines[3999].split()
fields[2] = '%08x' % (int(fields[2], 16) ^ 1)
lines[3999] = ' '.join(fields)
open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')
EOF
  expect_fail fft/bad_expectation "output 3999: got" $dir/obj/sim +dir=$dir/bad

  if [ $MODE = full ]; then
    mkdir -p $dir/zero $dir/one
    python3 $TB/fft/make_vectors.py --seed 5 --shifts 000000000,010010001 --out $dir/zero > /dev/null
    python3 $TB/fft/make_vectors.py --seed 3 --shifts 111111111,111111111 --out $dir/one > /dev/null
    build_or_fail fft_zero tb_fft "-DFWD=9'b000000000" "-DINV=9'b100010010" $files &&
      run fft/shifts_zero "^PASS" $OUT/fft_zero/obj/sim +dir=$dir/zero
    build_or_fail fft_one tb_fft "-DFWD=9'b111111111" "-DINV=9'b111111111" $files &&
      run fft/shifts_one "^PASS" $OUT/fft_one/obj/sim +dir=$dir/one
  fi
}

bench_spectral() {
  local dir=$OUT/spectral
  mkdir -p $dir/chips
  python3 $TB/spectral/make_chips.py $dir/chips || return 1
  build_or_fail spectral tb_spectral $KIT_SRAMS $RTL/fde_pkg.sv $RTL/fde_cmul.sv $RTL/fde_recip.sv $RTL/fde_phasor.sv \
    $RTL/fde_est.sv $RTL/fde_weight.sv $RTL/fde_eq.sv $WRAPPERS $TB/spectral/tb_spectral.sv || return 1
  local seeds="1 2"
  [ $MODE = full ] && seeds="1 2 3 4 5 6"
  for seed in $seeds; do
    run spectral/seed_$seed "^PASS tb_spectral" $dir/obj/sim +seed=$seed +units=$CASES/units +chips=$dir/chips
  done
  run spectral/no_stall "^PASS tb_spectral" $dir/obj/sim +seed=7 +stall=0 +gap=0 +units=$CASES/units +chips=$dir/chips

  # scheduling violations: an assertion in the RTL must fire
  expect_fail spectral/hazard_inverse_behind_rx "Assertion failed in tb_spectral.u_eq" $dir/obj/sim +hazard=1 +units=$CASES/units +chips=$dir/chips
  expect_fail spectral/hazard_sweep_in_rx "Assertion failed in tb_spectral.u_est" $dir/obj/sim +hazard=2 +units=$CASES/units +chips=$dir/chips
  status spectral/corrupted_vectors $TB/spectral/corrupt.sh $dir/obj/sim $CASES/units $dir/chips $dir/bad

  # phasor unit alone, and once with one expected phasor wrong
  if build_or_fail phasor tb_phasor $RTL/fde_pkg.sv $RTL/fde_phasor.sv $TB/spectral/tb_phasor.sv; then
    run phasor/vectors "^PASS tb_phasor" $OUT/phasor/obj/sim +units=$CASES/units
    mkdir -p $dir/bad_phasor/phasor
    cp $CASES/units/phasor/in.hex $dir/bad_phasor/phasor/
    sed '3s/.$/1/' $CASES/units/phasor/out.hex > $dir/bad_phasor/phasor/out.hex
    expect_fail phasor/bad_vector "FAIL case 2: A" $OUT/phasor/obj/sim +units=$dir/bad_phasor
  fi
}

bench_despread() {
  local dir=$OUT/despread
  local scrambler="$RTL/fde_scramble_pkg.sv $RTL/fde_scramble_jump.sv $RTL/fde_scramble_gen.sv $RTL/fde_scramble.sv"
  local fifo="$KIT_CELLS $RTL/fde_sync.sv $RTL/fde_clock_gate.sv $RTL/fde_sym_skid.sv $RTL/fde_sym_fifo.sv"
  mkdir -p $dir
  python3 $TB/despread/make_vectors.py $dir > /dev/null && python3 $TB/despread/make_vectors.py $dir 1360 > /dev/null &&
    python3 $TB/despread/make_windows.py $dir > /dev/null && python3 $TB/despread/make_windows.py $dir 7 > /dev/null ||
    return 1

  # scrambler
  if build_or_fail scramble tb_scramble $scrambler $TB/despread/tb_scramble.sv; then
    run scramble/vectors "^TEST PASS" $OUT/scramble/obj/sim +vectors=$dir/vectors.hex
    expect_fail scramble/bad_vector "ERROR case 3 pilot chip" $OUT/scramble/obj/sim +vectors=$dir/vectors_bad.hex
  fi

  # despreader with the scrambler, the symbol FIFO and the equalized-spectrum memory
  if build_or_fail despread tb_despread $KIT_SRAMS $RTL/fde_pkg.sv $scrambler $RTL/fde_corr.sv $RTL/fde_despread.sv \
      $fifo $RTL/fde_eqmem_arb.sv $RTL/fde_sram_1p_512x32.sv $TB/despread/tb_despread.sv; then
    local readies="100 10" halves="10417 4000"
    [ $MODE = full ] && readies="100 60 10" halves="10417 4000 30000"
    for ready in $readies; do
      for half in $halves; do
        run despread/ready_${ready}_sym_${half}ps "^TEST PASS" $OUT/despread/obj/sim +windows=$dir/windows.txt \
          +ready=$ready +sym_half_ps=$half +seed=$ready$half
      done
    done
    expect_fail despread/bad_symbol "ERROR symbol" $OUT/despread/obj/sim +windows=$dir/windows_bad.txt
  fi

  # symbol FIFO
  if build_or_fail fifo tb_fifo $fifo $TB/despread/tb_fifo.sv; then
    local last=20
    [ $MODE = full ] && last=300
    run fifo/ratio_fast "^TEST PASS" $OUT/fifo/obj/sim +seed=1 +ratio=fast
    run fifo/seeds_1_to_$last "" fifo_seeds $last
    expect_fail fifo/corrupt "ERROR at .*delivered" $OUT/fifo/obj/sim +seed=1 +corrupt
  fi
}

# every seed must end with its pass line
fifo_seeds() {
  local seed
  for seed in $(seq 1 $1); do
    $OUT/fifo/obj/sim +seed=$seed > $OUT/fifo/seed.log 2>&1
    grep -q "^TEST PASS" $OUT/fifo/seed.log || { echo "seed $seed:"; cat $OUT/fifo/seed.log; return 1; }
  done
  echo "TEST PASS for seeds 1 to $1"
}

bench_infra() {
  local dir=$OUT/infra
  for top in tb_sram tb_bist tb_sys; do
    run infra/$top "^$top PASS" $TB/infra/sim.sh $top $RTL $dir/$top
  done

  # random start state, two-state
  local seeds="1"
  [ $MODE = full ] && seeds="1 2 3 4"
  for seed in $seeds; do
    RUN_ARGS="+verilator+rand+reset+2 +verilator+seed+$seed" \
      run infra/tb_sys_random_start_$seed "^tb_sys PASS" $TB/infra/sim.sh tb_sys $RTL $dir/tb_sys_random \
      --x-initial unique --x-assign unique
  done

  # mutants of the RTL
  if [ $MODE = full ]; then
    for list in sram bist sys; do
      status infra/mutants_$list $TB/infra/mutate.py $TB/infra/mut_$list.txt $dir/mutants
    done
  fi
}

bench_core() {
  local dir=$OUT/core
  if build_or_fail chip_in tb_chip_in $RTL/fde_pkg.sv $RTL/fde_chip_in.sv $TB/core/tb_chip_in.sv; then
    run chip_in/run "^PASS tb_chip_in" $OUT/chip_in/obj/sim
    expect_fail chip_in/break "^FAIL tb_chip_in" $OUT/chip_in/obj/sim +break=1
  fi

  if build_or_fail sched_standins tb_sched $KIT_CELLS $KIT_SRAMS $RTL/fde_pkg.sv $RTL/fde_sync.sv \
      $RTL/fde_clock_gate.sv $RTL/fde_chip_in.sv $RTL/fde_sched.sv $RTL/fde_feed.sv $RTL/fde_eqmem_arb.sv \
      $RTL/fde_sram_1p_512x32.sv $RTL/fde_sram_2p_512x32.sv $TB/core/tb_sched.sv; then
    run sched_standins/run "^PASS tb_sched" $OUT/sched_standins/obj/sim
    run sched_standins/stall "^PASS tb_sched" $OUT/sched_standins/obj/sim +stall_test
    expect_fail sched_standins/break "window 3 sample 200" $OUT/sched_standins/obj/sim +break=1
    expect_fail sched_standins/double_access "Assertion failed in tb_sched.u_arb" \
      $OUT/sched_standins/obj/sim +double=200000
  fi
  [ $MODE = full ] && status core/mutants $TB/core/mutate.sh $dir/mutants
  return 0
}

bench_sched() {
  local dir=$OUT/sched
  if build_or_fail sched tb_sched $RTL/fde_pkg.sv $RTL/fde_sync.sv $RTL/fde_sched.sv $TB/sched/tb_sched.sv; then
    run sched/run "^UNIT PASS" $OUT/sched/obj/sim
  fi

  # the scheduler before the estimator was kept across chip restarts
  if [ $MODE = full ]; then
    mkdir -p $dir/former
    if git show 2a5ee43^:rtl/fde_sched.sv > $dir/former/fde_sched.sv &&
        build_or_fail sched_former tb_sched -DFORMER_SCHEDULER $RTL/fde_pkg.sv $RTL/fde_sync.sv $dir/former/fde_sched.sv \
          $TB/sched/tb_sched.sv; then
      expect_fail sched/former_scheduler "^UNIT FAIL" $OUT/sched_former/obj/sim
    else
      failed+=("sched/former_scheduler")
    fi
  fi
}

bench_rdc() {
  local dir=$OUT/rdc
  local others="$KIT_CELLS $RTL/fde_sync.sv $RTL/fde_reset_sync.sv $RTL/fde_clock_mux.sv $RTL/fde_clock_gate.sv
    $RTL/fde_chip_in.sv $TB/rdc/tb_rdc.sv"
  if build_or_fail rdc tb_rdc $others $RTL/fde_clkrst.sv; then
    run rdc/run "^BENCH PASS" $OUT/rdc/obj/sim +repeat
  fi

  # the controller before the chip-domain synchronizer
  if [ $MODE = full ]; then
    mkdir -p $dir/former
    if git show 1fd40a3^:rtl/fde_clkrst.sv > $dir/former/fde_clkrst.sv &&
        build_or_fail rdc_former tb_rdc $others $dir/former/fde_clkrst.sv; then
      expect_fail rdc/former_controller "^BENCH FAIL" $OUT/rdc_former/obj/sim
    else
      failed+=("rdc/former_controller")
    fi
  fi
}

start=$SECONDS
for name in "${BENCHES[@]}"; do
  if ! declare -F bench_$name > /dev/null; then
    echo "no bench $name" >&2
    exit 2
  fi
  echo "== $name ($MODE)"
  bench_$name || failed+=("$name vectors")
done

echo "== ${#passed[@]} passed, ${#failed[@]} failed in $((SECONDS - start)) s"
for label in "${failed[@]}"; do echo "failed: $label"; done
[ ${#failed[@]} -eq 0 ]
