# Clock gating unit runs, sourced by scripts/unit_tests.sh

local dir=$OUT/gating
local wrappers="$RTL/fde_sram_1p_64x64.sv $RTL/fde_sram_2p_256x32.sv"
mkdir -p $dir/late
build_or_fail bist_switch tb_bist_switch $KIT_CELLS $KIT_SRAMS $RTL/fde_clock_gate.sv $RTL/fde_bist.sv $wrappers \
  $TB/gating/tb_bist_switch.sv || return 1
run gating/bist_switch "^PASS tb_bist_switch" $OUT/bist_switch/sim

# the port gates closed one edge early, without bist_sel_last
for file in $wrappers; do
  sed 's/ | bist_sel | bist_sel_last;/ | bist_sel;/' $file > $dir/late/$(basename $file)
done
grep -q ' | bist_sel;$' $dir/late/fde_sram_1p_64x64.sv || { failed+=("gating/bist_switch_late edit"); return 1; }
build_or_fail bist_switch_late tb_bist_switch $KIT_CELLS $KIT_SRAMS $RTL/fde_clock_gate.sv $RTL/fde_bist.sv \
  $dir/late/fde_sram_1p_64x64.sv $dir/late/fde_sram_2p_256x32.sv $TB/gating/tb_bist_switch.sv || return 1
expect_fail gating/bist_switch_late "ERROR read before a select change" $OUT/bist_switch_late/sim

# idle units keep their gates closed, and the delay lines their memories
build_or_fail gating_idle tb_idle $KIT_CELLS $RTL/fde_pkg.sv $RTL/fde_clock_gate.sv $RTL/fde_fft_*.sv $RTL/fde_fft.sv \
  $RTL/fde_cmul.sv $RTL/fde_recip.sv $RTL/fde_est.sv $RTL/fde_lags.sv $RTL/fde_weight.sv $RTL/fde_eq.sv \
  $TB/gating/tb_idle.sv || return 1
run gating/idle "^PASS tb_idle" $OUT/gating_idle/sim

# the equalizer's gate held open and the 256 line's read held on
mkdir -p $dir/open
sed 's/^  assign eq_open = rx_bin | inv_chip | /  assign eq_open = 1'"'"'b1 | inv_chip | /' $RTL/fde_eq.sv > $dir/open/fde_eq.sv
sed 's/^  assign rd_req = active & open;/  assign rd_req = active;/' $RTL/fde_fft_delay_2p.sv > $dir/open/fde_fft_delay_2p.sv
grep -q "eq_open = 1'b1" $dir/open/fde_eq.sv && grep -q "rd_req = active;" $dir/open/fde_fft_delay_2p.sv ||
  { failed+=("gating/idle_open edit"); return 1; }
build_or_fail gating_idle_open tb_idle $KIT_CELLS $RTL/fde_pkg.sv $RTL/fde_clock_gate.sv $RTL/fde_fft_rom.sv \
  $RTL/fde_fft_bf.sv $RTL/fde_fft_twiddle.sv $RTL/fde_fft_eighth.sv $RTL/fde_fft_delay.sv $RTL/fde_fft_delay_1p.sv \
  $dir/open/fde_fft_delay_2p.sv $RTL/fde_fft_ctrl.sv $RTL/fde_fft.sv $RTL/fde_cmul.sv $RTL/fde_recip.sv \
  $RTL/fde_est.sv $RTL/fde_lags.sv $RTL/fde_weight.sv $dir/open/fde_eq.sv $TB/gating/tb_idle.sv || return 1
expect_fail gating/idle_open "ERROR idle after reset: equalizer gate passed" $OUT/gating_idle_open/sim
expect_fail gating/idle_line_read "256 line requested with stage 1 closed" $OUT/gating_idle_open/sim
