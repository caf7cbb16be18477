# Scrambler, despreader and symbol FIFO unit runs, sourced by scripts/unit_tests.sh

# every seed must end with its pass line
fifo_seeds() {
  local seed
  for seed in $(seq 1 $1); do
    $OUT/fifo/sim +seed=$seed > $OUT/fifo/seed.log 2>&1
    grep -q "^TEST PASS" $OUT/fifo/seed.log || { echo "seed $seed:"; cat $OUT/fifo/seed.log; return 1; }
  done
  echo "TEST PASS for seeds 1 to $1"
}

local dir=$OUT/despread
local scrambler="$RTL/fde_scramble_pkg.sv $RTL/fde_scramble_jump.sv $RTL/fde_scramble_gen.sv $RTL/fde_scramble.sv"
local fifo="$KIT_CELLS $RTL/fde_sync.sv $RTL/fde_clock_gate.sv $RTL/fde_sym_skid.sv $RTL/fde_sym_fifo.sv"
mkdir -p $dir
python3 $TB/despread/make_vectors.py $dir > /dev/null && python3 $TB/despread/make_vectors.py $dir 1360 > /dev/null &&
  python3 $TB/despread/make_windows.py $dir > /dev/null && python3 $TB/despread/make_windows.py $dir 7 > /dev/null ||
  return 1

# scrambler
if build_or_fail scramble tb_scramble $KIT_CELLS $RTL/fde_clock_gate.sv $scrambler $TB/despread/tb_scramble.sv; then
  run scramble/vectors "^TEST PASS" $OUT/scramble/sim +vectors=$dir/vectors.hex
  expect_fail scramble/bad_vector "ERROR case 3 pilot chip" $OUT/scramble/sim +vectors=$dir/vectors_bad.hex
fi

# despreader with the scrambler, the symbol FIFO and the equalized-spectrum memory
if build_or_fail despread tb_despread $KIT_SRAMS $RTL/fde_pkg.sv $scrambler $RTL/fde_corr.sv $RTL/fde_despread.sv \
    $fifo $RTL/fde_eqmem_arb.sv $RTL/fde_sram_1p_512x32.sv $TB/despread/tb_despread.sv; then
  local readies="100 10" halves="10417 4000"
  [ $MODE = full ] && readies="100 60 10" halves="10417 4000 30000"
  for ready in $readies; do
    for half in $halves; do
      run despread/ready_${ready}_sym_${half}ps "^TEST PASS" $OUT/despread/sim +windows=$dir/windows.txt \
        +ready=$ready +sym_half_ps=$half +seed=$ready$half
    done
  done
  expect_fail despread/bad_symbol "ERROR symbol" $OUT/despread/sim +windows=$dir/windows_bad.txt
fi

# symbol FIFO
if build_or_fail fifo tb_fifo $fifo $TB/despread/tb_fifo.sv; then
  local last=20
  [ $MODE = full ] && last=300
  run fifo/ratio_fast "^TEST PASS" $OUT/fifo/sim +seed=1 +ratio=fast
  run fifo/seeds_1_to_$last "" fifo_seeds $last
  expect_fail fifo/corrupt "ERROR at .*delivered" $OUT/fifo/sim +seed=1 +corrupt
fi
