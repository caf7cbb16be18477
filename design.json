{
  "top": "fde",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_scramble_pkg.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_clock_mux.sv",
    "rtl/fde_sram_1p_512x32.sv",
    "rtl/fde_sram_1p_64x64.sv",
    "rtl/fde_sram_2p_256x32.sv",
    "rtl/fde_sram_2p_512x32.sv",
    "rtl/fde_cmul.sv",
    "rtl/fde_recip.sv",
    "rtl/fde_fft_rom.sv",
    "rtl/fde_fft_bf.sv",
    "rtl/fde_fft_twiddle.sv",
    "rtl/fde_fft_eighth.sv",
    "rtl/fde_fft_delay.sv",
    "rtl/fde_fft_delay_1p.sv",
    "rtl/fde_fft_delay_2p.sv",
    "rtl/fde_fft_ctrl.sv",
    "rtl/fde_fft.sv",
    "rtl/fde_est.sv",
    "rtl/fde_lags.sv",
    "rtl/fde_weight.sv",
    "rtl/fde_eq.sv",
    "rtl/fde_scramble_gen.sv",
    "rtl/fde_scramble_jump.sv",
    "rtl/fde_scramble.sv",
    "rtl/fde_corr.sv",
    "rtl/fde_despread.sv",
    "rtl/fde_sym_skid.sv",
    "rtl/fde_sym_fifo.sv",
    "rtl/fde_regs.sv",
    "rtl/fde_bist.sv",
    "rtl/fde_clkrst.sv",
    "rtl/fde_chip_in.sv",
    "rtl/fde_sched.sv",
    "rtl/fde_feed.sv",
    "rtl/fde_eqmem_arb.sv",
    "rtl/fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_axi",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "clk_chip",
      "period_ns": 61.035,
      "target_ns": 61.035
    },
    {
      "port": "clk_sym",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb_axi.sv",
      "tb/fde_tb_line.sv",
      "tb/fde_tb_decoder.sv",
      "tb/fde_tb_bist.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/echo",
      "tests/cases/restart"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart +seed=1",
      "+test=stop_restart +seed=2",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers",
      "+test=backpressure",
      "+test=bist",
      "+test=echo",
      "+test=review +seed=3",
      "+test=scan_mode",
      "+test=restart_pilot +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fde_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
