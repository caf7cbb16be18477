# SRAM wrapper, BIST and controller unit runs, sourced by scripts/unit_tests.sh

local dir=$OUT/infra
for top in tb_sram tb_bist tb_sys; do
  run infra/$top "^$top PASS" $TB/infra/sim.sh $top $RTL $dir/$top
done

# random start state of the controller and registers, two-state
local seeds="1"
[ $MODE = full ] && seeds="1 2 3 4"
for seed in $seeds; do
  RUN_ARGS="--seed=$seed" \
    run infra/tb_sys_random_start_$seed "^tb_sys PASS" $TB/infra/sim.sh tb_sys $RTL $dir/tb_sys_random \
    --random-start=fde_clkrst,fde_regs
done

# mutants of the RTL
if [ $MODE = full ]; then
  for list in sram bist sys; do
    status infra/mutants_$list $TB/infra/mutate.py $TB/infra/mut_$list.txt $dir/mutants
  done
fi
