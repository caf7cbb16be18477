#!/bin/bash
# Stop/restart test on the RTL: scripts/stop_restart.sh SEED FOLDER [PLUSARG...]
set -u
cd "$(dirname "$0")/.."
SEED=$1
OUT=$2
shift 2
export SIM_THREADS=${SIM_THREADS:-4}

# Sources, bench and the core period as the design description gives them
read -r -a FILES <<< "$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')"
TOP=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
PERIOD=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $SRAMS/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $SRAMS/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

# Build with the kit's models of the cells and SRAMs that the RTL instantiates
mkdir -p "$OUT"
if ! "${BENCH_SIM:-tools/bench_sim.sh}" "$OUT" "$TOP" $MODELS "${FILES[@]}" > /dev/null; then
  tail -20 "$OUT/build.log"
  echo "stop-restart: the bench does not build, see $OUT/build.log"
  exit 1
fi

# One run in four states, with the core period last. The simulator's own
# messages go to a file of their own, so that the bench's verdict is the last
# line of the log.
LOG=$OUT/stop_restart_seed$SEED.log
MESSAGES=$OUT/stop_restart_seed$SEED.messages
start=$SECONDS
"$OUT/sim" --seed=1 +test=stop_restart +seed="$SEED" "$@" +period_ns="$PERIOD" > "$LOG" 2> "$MESSAGES"
status=$?
grep -E '^run |BENCH|%Error|Assertion' "$LOG" | tail -20
# A closing report of the simulator starts with "- " and follows the verdict
last=$(grep -v '^- ' "$LOG" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error' "$LOG"; then
  tail -5 "$MESSAGES"
  echo "stop-restart: seed $SEED fails (exit $status, last line: $last), see $LOG"
  exit 1
fi
echo "stop-restart: seed $SEED passes in $((SECONDS - start)) s, see $LOG"
