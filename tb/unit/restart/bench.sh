# Lag unit runs, sourced by scripts/unit_tests.sh

local dir=$OUT/restart
mkdir -p $dir/bad/hand
python3 $TB/restart/make_hand.py $dir || return 1
build_or_fail lags tb_lags $KIT_CELLS $KIT_SRAMS $RTL/fde_pkg.sv $RTL/fde_clock_gate.sv $RTL/fde_lags.sv $RTL/fde_feed.sv $RTL/fde_sram_2p_512x32.sv \
  $TB/restart/tb_lags.sv || return 1
for case in hand saturate empty; do
  run lags/$case "^PASS tb_lags" $OUT/lags/sim +dir=$dir/$case
done

for case in workload retune skip zero single; do
  run lags/model_$case "^PASS tb_lags" $OUT/lags/sim +dir=$CASES/units/restart/$case
done

# one span lag kept that should have been dropped
cp $dir/hand/*.hex $dir/bad/hand/
sed -i '451s/.*/00000000/; 401s/.*/fed400c8/' $dir/bad/hand/taps_in.hex
expect_fail lags/bad_taps "taps input 400" $OUT/lags/sim +dir=$dir/bad/hand
