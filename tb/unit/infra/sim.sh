#!/bin/bash
# sim.sh TOP RTL_DIR BUILD_DIR [BUILD_OPTION...]; run options come from RUN_ARGS
set -e
top=$1 rtl=$2 build=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

kit="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
files="$rtl/fde_pkg.sv $rtl/fde_clock_gate.sv $rtl/fde_clock_mux.sv $rtl/fde_reset_sync.sv $rtl/fde_sync.sv
  $rtl/fde_sram_1p_512x32.sv $rtl/fde_sram_1p_64x64.sv $rtl/fde_sram_2p_512x32.sv $rtl/fde_sram_2p_256x32.sv
  $rtl/fde_clkrst.sv $rtl/fde_regs.sv $rtl/fde_bist.sv"

SIM_THREADS=${UNIT_THREADS:-3} "${BENCH_SIM:-$root/tools/bench_sim.sh}" "$build" "$top" "$@" $kit $files "$here/$top.sv" ||
  exit 2
"$build/sim" ${RUN_ARGS:-}
