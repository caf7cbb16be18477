# Chip-domain reset unit runs, sourced by scripts/unit_tests.sh

local dir=$OUT/rdc
local others="$KIT_CELLS $RTL/fde_pkg.sv $RTL/fde_sync.sv $RTL/fde_reset_sync.sv $RTL/fde_clock_mux.sv $RTL/fde_clock_gate.sv
  $RTL/fde_chip_in.sv $TB/rdc/tb_rdc.sv"
if build_or_fail rdc tb_rdc $others $RTL/fde_clkrst.sv; then
  run rdc/run "^BENCH PASS" $OUT/rdc/sim +repeat
fi

# the controller before the chip-domain synchronizer
if [ $MODE = full ]; then
  mkdir -p $dir/former
  if git show 1fd40a3^:rtl/fde_clkrst.sv > $dir/former/fde_clkrst.sv &&
      build_or_fail rdc_former tb_rdc $others $dir/former/fde_clkrst.sv; then
    expect_fail rdc/former_controller "^BENCH FAIL" $OUT/rdc_former/sim
  else
    failed+=("rdc/former_controller")
  fi
fi
