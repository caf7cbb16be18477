rtl/fde_pkg.sv
rtl/fde_scramble_pkg.sv
rtl/fde_sync.sv
rtl/fde_reset_sync.sv
rtl/fde_clock_gate.sv
rtl/fde_clock_mux.sv
rtl/fde_sram_1p_512x32.sv
rtl/fde_sram_1p_64x64.sv
rtl/fde_sram_2p_256x32.sv
rtl/fde_sram_2p_512x32.sv
rtl/fde_cmul.sv
rtl/fde_recip.sv
rtl/fde_fft_rom.sv
rtl/fde_fft_bf.sv
rtl/fde_fft_twiddle.sv
rtl/fde_fft_eighth.sv
rtl/fde_fft_delay.sv
rtl/fde_fft_delay_1p.sv
rtl/fde_fft_delay_2p.sv
rtl/fde_fft_ctrl.sv
rtl/fde_fft.sv
rtl/fde_est.sv
rtl/fde_lags.sv
rtl/fde_weight.sv
rtl/fde_eq.sv
rtl/fde_scramble_gen.sv
rtl/fde_scramble_jump.sv
rtl/fde_scramble.sv
rtl/fde_corr.sv
rtl/fde_despread.sv
rtl/fde_sym_skid.sv
rtl/fde_sym_fifo.sv
rtl/fde_regs.sv
rtl/fde_bist.sv
rtl/fde_clkrst.sv
rtl/fde_chip_in.sv
rtl/fde_sched.sv
rtl/fde_feed.sv
rtl/fde_eqmem_arb.sv
rtl/fde.sv
