# Chip input and scheduler unit runs, sourced by scripts/unit_tests.sh

local dir=$OUT/core
if build_or_fail chip_in tb_chip_in $RTL/fde_pkg.sv $RTL/fde_sync.sv $RTL/fde_chip_in.sv $TB/core/tb_chip_in.sv; then
  run chip_in/run "^PASS tb_chip_in" $OUT/chip_in/sim
  expect_fail chip_in/break "^FAIL tb_chip_in" $OUT/chip_in/sim +break=1
fi

if build_or_fail sched_standins tb_sched $KIT_CELLS $KIT_SRAMS $RTL/fde_pkg.sv $RTL/fde_sync.sv \
    $RTL/fde_clock_gate.sv $RTL/fde_clock_mux.sv $RTL/fde_reset_sync.sv $RTL/fde_clkrst.sv $RTL/fde_regs.sv \
    $RTL/fde_chip_in.sv $RTL/fde_sched.sv $RTL/fde_feed.sv $RTL/fde_eqmem_arb.sv \
    $RTL/fde_sram_1p_512x32.sv $RTL/fde_sram_2p_512x32.sv $TB/core/tb_sched.sv; then
  run sched_standins/run "^PASS tb_sched" $OUT/sched_standins/sim
  run sched_standins/stall "^PASS tb_sched" $OUT/sched_standins/sim +stall_test
  expect_fail sched_standins/break "window 3 sample 200" $OUT/sched_standins/sim +break=1
  expect_fail sched_standins/double_access "Assertion failed in tb_sched.u_arb" \
    $OUT/sched_standins/sim +double=200000

  # stops of 1,015 to 5,000 groups with the line at full rate
  # down: a stop released as the stop controller counts its last group, which
  # the RTL of releases 1.2 and 1.3 lost 1,024 windows on
  for plan in threshold wrap race several restart down; do
    run sched_standins/long_$plan "^PASS tb_sched long stops" $OUT/sched_standins/sim +long_stops=$plan
  done

  # with fde_clkrst's stop controller in place of the stand-in:
  # withdraw: requests withdrawn 1 to 4 clk_axi cycles after they rise, around a halt on and
  # between clk_axi edges, after a stop of 600 groups
  # rerequest_N: a request raised as stop_ack falls after a stop of 1,024 groups and withdrawn
  # N clk_axi cycles later, with the last group's Gray update at each settling edge
  # chip_step: clk_chip stopped between the binary step and the Gray update of the last group
  # of a stop of 1,023 groups, the update then falling in each settling cycle
  # settle_reset: a core reset in each settling cycle after a stop of 1,024 groups, and a read
  # of WINDOWS_SKIPPED in the first clk_axi cycle after it
  for plan in withdraw rerequest_1 rerequest_2 rerequest_3 chip_step settle_reset; do
    run sched_standins/long_$plan "^PASS tb_sched long stops" $OUT/sched_standins/sim +long_stops=$plan +controller
  done
fi
[ $MODE = full ] && status core/mutants $TB/core/mutate.sh $dir/mutants
return 0
