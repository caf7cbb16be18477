# Scheduler unit runs, sourced by scripts/unit_tests.sh

local dir=$OUT/sched
if build_or_fail sched tb_sched $KIT_CELLS $RTL/fde_pkg.sv $RTL/fde_sync.sv $RTL/fde_clock_gate.sv $RTL/fde_sched.sv $RTL/fde_regs.sv $TB/sched/tb_sched.sv; then
  run sched/run "^UNIT PASS" $OUT/sched/sim
  run sched/saturation "^UNIT PASS" $OUT/sched/sim +saturation
fi

# the scheduler before the estimator was kept across chip restarts
if [ $MODE = full ]; then
  mkdir -p $dir/former
  if git show 2a5ee43^:rtl/fde_sched.sv > $dir/former/fde_sched.sv &&
      build_or_fail sched_former tb_sched -DFORMER_SCHEDULER $RTL/fde_pkg.sv $RTL/fde_sync.sv $dir/former/fde_sched.sv \
        $TB/sched/tb_sched.sv; then
    expect_fail sched/former_scheduler "^UNIT FAIL" $OUT/sched_former/sim
  else
    failed+=("sched/former_scheduler")
  fi
fi
