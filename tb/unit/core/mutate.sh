#!/bin/bash
# mutate.sh OUT: each change to a copy of the RTL must make its bench fail
out=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/core
rtl=$root/rtl
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
survivors=0

# mutate NAME BENCH FILE FROM TO [RUN_OPTION...]
mutate() {
  local name=$1 bench=$2 file=$3 from=$4 to=$5
  shift 5
  local copy=$out/$name
  rm -rf "$copy" && mkdir -p "$copy" && cp "$rtl"/*.sv "$copy"/
  if [ -n "$from" ] && ! python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
  then
    echo "$name: pattern not found once in $file"
    survivors=$((survivors + 1))
    return
  fi

  local files
  if [ "$bench" = tb_chip_in ]; then
    files="$copy/fde_pkg.sv $copy/fde_sync.sv $copy/fde_chip_in.sv $here/tb_chip_in.sv"
  else
    files="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
      $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v
      $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $copy/fde_pkg.sv $copy/fde_sync.sv $copy/fde_clock_gate.sv
      $copy/fde_clock_mux.sv $copy/fde_reset_sync.sv $copy/fde_clkrst.sv $copy/fde_regs.sv
      $copy/fde_chip_in.sv $copy/fde_sched.sv $copy/fde_feed.sv $copy/fde_eqmem_arb.sv
      $copy/fde_sram_1p_512x32.sv $copy/fde_sram_2p_512x32.sv $here/tb_sched.sv"
  fi
  if ! SIM_THREADS=${UNIT_THREADS:-3} "${BENCH_SIM:-$root/tools/bench_sim.sh}" "$copy/bench" $bench $files > /dev/null; then
    echo "$name: build failed"
    survivors=$((survivors + 1))
    return
  fi
  "$copy/bench/sim" "$@" > "$copy/run.log" 2>&1
  local status=$?
  if [ -z "$from" ]; then
    if grep -q "^PASS" "$copy/run.log" && [ $status -eq 0 ]; then
      echo "$name: passes"
    else
      echo "$name: fails on the unchanged RTL, so its mutants say nothing"
      survivors=$((survivors + 1))
    fi
  elif grep -q "^PASS" "$copy/run.log" && [ $status -eq 0 ]; then
    echo "$name: survived"
    survivors=$((survivors + 1))
  else
    echo "$name: caught ($(grep -m1 -E 'ERROR|Assertion|FAIL' "$copy/run.log" | cut -c1-100))"
  fi
  rm -rf "$copy/bench"
}

# the unchanged RTL first
mutate chip_in_unchanged tb_chip_in fde_chip_in.sv "" ""
mutate sched_unchanged tb_sched fde_sched.sv "" ""

mutate chip_in_no_address_hold tb_chip_in fde_chip_in.sv "      if (!address_hold) begin" "      if (1'b1) begin"
mutate no_stall tb_sched fde_sched.sv "assign pipe_en = !(eqw_req && eqw_is_rx && despread_owed);" "assign pipe_en = 1'b1;"
mutate no_pilot_first tb_sched fde_sched.sv "assign pilot_ok = pilot_held && (pilot_window == window) && (pilot_code == status_code)
                 && (pilot_partial == !status_continuous);" "assign pilot_ok = pilot_held;"
mutate no_late_rule tb_sched fde_sched.sv "(distance == 10'd2 && late_offset < 9'(fde_pkg::LATE_WORDS))" "(distance == 10'd2)"
mutate no_settle tb_sched fde_sched.sv "(settle_count == 3'd0);" "1'b1;" +stall_test
mutate no_restart_flag tb_sched fde_sched.sv "      restart_owed <= 1'b1;
      blank_owed <= 1'b0;
      rx_restart <= 1'b0;" "      restart_owed <= 1'b0;
      blank_owed <= 1'b0;
      rx_restart <= 1'b0;"
mutate no_restart_after_skip tb_sched fde_sched.sv "      end else if (skip_now || turned) begin
        restart_owed <= 1'b1;" "      end else if (skip_now || turned) begin
        restart_owed <= 1'b0;"
mutate no_turns tb_sched fde_sched.sv "assign turned = (settle_count == 3'd1) && turns_any && !distance_moved && halt_seen;" \
  "assign turned = 1'b0;" +long_stops=wrap
mutate turns_unseen_halt tb_sched fde_sched.sv "assign turned = (settle_count == 3'd1) && turns_any && !distance_moved && halt_seen;" \
  "assign turned = (settle_count == 3'd1) && turns_any && !distance_moved;" +long_stops=withdraw +controller
mutate oldest_start tb_sched fde_sched.sv "        window <= groups;" "        window <= groups - 10'd1;"
mutate early_release tb_sched fde_sched.sv "      if (dsp_done) begin
        despread_owed" "      if (dsp_go) begin
        despread_owed"

echo "$survivors mutants not caught"
[ $survivors -eq 0 ]
