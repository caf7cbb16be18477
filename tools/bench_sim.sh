#!/bin/bash
# Testbench build: tools/bench_sim.sh DIR TOP [--random-start=MODULE,...] [-DNAME[=VALUE]...] FILE...
# Leaves DIR/sim, which runs the bench: DIR/sim [--seed=N] [+PLUSARG...]
set -u
dir=$1
top=$2
shift 2

random_start=""
sources=()
for arg in "$@"; do
  case $arg in
    --random-start=*) random_start=${arg#--random-start=} ;;
    -*) sources+=("$arg") ;;
    *) sources+=("$(realpath "$arg")") ;;
  esac
done

simulator=${BENCH_SIMULATOR:-poppy}
threads=${SIM_THREADS:-2}

rm -rf "$dir/sim" "$dir/obj"
mkdir -p "$dir"
log=$dir/build.log

# Four states, cell models without their specify blocks. Reports come in
# Verilator's words (%Error, "Assertion failed in"), which the unit scripts
# and scripts/stop_restart.sh match.
options=(sim --messages verilator --threads "$threads" -nospecify --timescale 1ns/1ps -DFUNCTIONAL --top "$top")
if ! "$simulator" "${options[@]}" --lint-only "${sources[@]}" > "$log" 2>&1; then
  tail -20 "$log"
  exit 1
fi

# A random start draws every register of the named modules in two states from
# the run's seed; the rest of the bench stays in four.
start=""
if [ -n "$random_start" ]; then
  start="--two-state=random:\$seed"
  for module in ${random_start//,/ }; do
    start="$start --two-state-module $module"
  done
fi

# The simulator compiles and runs at once, so each run rereads the sources.
# BENCH_WAVES=FILE dumps every signal of the run to FILE.
cat > "$dir/sim" <<EOF
#!/bin/bash
seed=1
case \${1:-} in --seed=*) seed=\${1#--seed=}; shift ;; esac
waves=()
[ -n "\${BENCH_WAVES:-}" ] && waves=(-vcd "\$BENCH_WAVES")
exec $(printf '%q ' "$simulator" "${options[@]}") --seed \$seed $start "\${waves[@]}" $(printf '%q ' "${sources[@]}") "\$@"
EOF
chmod +x "$dir/sim"
