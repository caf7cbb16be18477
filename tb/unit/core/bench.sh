# Chip input and scheduler unit runs, sourced by scripts/unit_tests.sh

local dir=$OUT/core
if build_or_fail chip_in tb_chip_in $RTL/fde_pkg.sv $RTL/fde_chip_in.sv $TB/core/tb_chip_in.sv; then
  run chip_in/run "^PASS tb_chip_in" $OUT/chip_in/sim
  expect_fail chip_in/break "^FAIL tb_chip_in" $OUT/chip_in/sim +break=1
fi

if build_or_fail sched_standins tb_sched $KIT_CELLS $KIT_SRAMS $RTL/fde_pkg.sv $RTL/fde_sync.sv \
    $RTL/fde_clock_gate.sv $RTL/fde_chip_in.sv $RTL/fde_sched.sv $RTL/fde_feed.sv $RTL/fde_eqmem_arb.sv \
    $RTL/fde_sram_1p_512x32.sv $RTL/fde_sram_2p_512x32.sv $TB/core/tb_sched.sv; then
  run sched_standins/run "^PASS tb_sched" $OUT/sched_standins/sim
  run sched_standins/stall "^PASS tb_sched" $OUT/sched_standins/sim +stall_test
  expect_fail sched_standins/break "window 3 sample 200" $OUT/sched_standins/sim +break=1
  expect_fail sched_standins/double_access "Assertion failed in tb_sched.u_arb" \
    $OUT/sched_standins/sim +double=200000
fi
[ $MODE = full ] && status core/mutants $TB/core/mutate.sh $dir/mutants
return 0
