# Estimator, weights and equalizer unit runs, sourced by scripts/unit_tests.sh

local dir=$OUT/spectral
mkdir -p $dir/chips
python3 $TB/spectral/make_chips.py $dir/chips || return 1
build_or_fail spectral tb_spectral $KIT_CELLS $KIT_SRAMS $RTL/fde_pkg.sv $RTL/fde_clock_gate.sv $RTL/fde_cmul.sv $RTL/fde_recip.sv \
  $RTL/fde_est.sv $RTL/fde_weight.sv $RTL/fde_eq.sv $WRAPPERS $TB/spectral/tb_spectral.sv || return 1
local seeds="1 2"
[ $MODE = full ] && seeds="1 2 3 4 5 6"
for seed in $seeds; do
  run spectral/seed_$seed "^PASS tb_spectral" $dir/sim +seed=$seed +units=$CASES/units +chips=$dir/chips
done
run spectral/no_stall "^PASS tb_spectral" $dir/sim +seed=7 +stall=0 +gap=0 +units=$CASES/units +chips=$dir/chips

# scheduling violations: an assertion in the RTL must fire
expect_fail spectral/hazard_inverse_behind_rx "Assertion failed in tb_spectral.u_eq" $dir/sim +hazard=1 +units=$CASES/units +chips=$dir/chips
expect_fail spectral/hazard_sweep_in_rx "Assertion failed in tb_spectral.u_est" $dir/sim +hazard=2 +units=$CASES/units +chips=$dir/chips
status spectral/corrupted_vectors $TB/spectral/corrupt.sh $dir/sim $CASES/units $dir/chips $dir/bad


# reciprocal alone over every mantissa, and once with one expected value wrong
if build_or_fail recip tb_recip $RTL/fde_recip.sv $TB/spectral/tb_recip.sv; then
  run recip/every_mantissa "^PASS tb_recip" $OUT/recip/sim
  expect_fail recip/bad_expectation "FAIL mantissa 40000" $OUT/recip/sim +wrong=40000
fi
