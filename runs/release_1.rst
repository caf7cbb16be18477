Release 1.0, run release-1
==========================

release-1 is a clean checkout of commit 50b2f6d with an empty build folder:
``make signoff`` (the flow to GDS and views, the full sign-off, our own
checks), then ``signoff run signoff/fde.toml --release --out
build/sig-release`` on the same build. The final DEF came out byte-identical
to that of real-7; the GDS was streamed again and was not compared byte for
byte. Every layout input is as at real-7's commit 3073803.

A first clean build at 3dee4f8 gave the same verdicts. Its stop/restart run,
though, ended at cycle 50,586 with the final reading of the counters, past
the 50,000 core cycles of the requirements, because the stop for that
reading also waited for the next window. The testbench now asks for that
stop right after the last judged window is in, so the run ends at cycle
47,874 and fails at 50,000 or later, and the release was built again at
50b2f6d.

The release run::

    PASS  lock 2 of 2, design 14 of 14, size 2 of 2, bench 18 of 18, structure 7 of 7
    PASS  crossings 10 of 10, equiv 6 of 6, coverage 3 of 3, mutants 2 of 2, gatesim 22 of 22
    PASS  slack 42 of 42, corners 12 of 12, clocks 19 of 19, electrical 19 of 19, sdc 24 of 24
    PASS  ir 2 of 2, lvs 13 of 13, drc 3 of 3, rtl 7 of 7, goals 4 of 4, record 18 of 18
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` gave the same verdict (30 passed, ``record`` compared with
real-7's figures and within them) and exited 0, so every own check passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - views (abstract, GDS, netlist ports; Liberty and SPEF at each corner)
     - pass
   * - clock trees, func and shift, slow and fast
     - pass; clk_core skew 0.513 ns, insertion 2.068 to 2.581 ns (slow)
   * - Gray counts, slow and fast
     - pass; widest spread 0.409 ns (slow)
   * - utilization of the L-shaped core
     - pass, 53.4%
   * - four-state check of the RTL
     - pass
   * - scan shift through all 16 chains
     - pass
   * - stop/restart run, seeds 1 and 2 (in sign-off's bench)
     - pass, each run ending at core cycle 47,874

Power at the workload (sign-off's power check, typical corner): 89.9 mW, of
which the clock trees take 16.3 mW and the SRAMs 17.7 mW.

The three worst setup and hold paths of each mode at the slow and fast
corners, as the sign-off reports print them (``scripts/worst_paths.py
build/sig-release``, register suffixes left out)::

    func slow_1p08V_125C setup
        0.4583  clk_core         u_fft.g_stage[4].g_twiddle.g_table.u_twiddle.factor_sum[2] -> u_fft.g_stage[4].g_twiddle.g_table.u_twiddle.out_data[8]
        0.4590  clk_core         u_fft.g_stage[4].g_twiddle.g_table.u_twiddle.factor_sum[2] -> u_fft.g_stage[4].g_twiddle.g_table.u_twiddle.out_data[7]
        0.4638  clk_core         u_fft.g_stage[4].g_twiddle.g_table.u_twiddle.factor_sum[2] -> u_fft.g_stage[4].g_twiddle.g_table.u_twiddle.out_data[5]
    func slow_1p08V_125C hold
        0.2140  clk_chip         u_chip_buf.a_mask[20] -> u_chip_buf.u_macro
        0.2192  clk_core         u_chip_buf.bist_din[24] -> u_chip_buf.u_macro
        0.2348  clk_chip         u_chip_buf.a_mask[21] -> u_chip_buf.u_macro
    func fast_1p32V_m40C setup
        1.5068  path delay       por_n (input port) -> u_clkrst.u_sym_reset.u_bypass_mux/A1 (internal path endpoint)
        1.5068  path delay       por_n (input port) -> u_clkrst.u_sym_reset.u_clear_mux/A1 (internal path endpoint)
        1.5073  path delay       por_n (input port) -> u_clkrst.u_regs_reset.u_clear_mux/A1 (internal path endpoint)
    func fast_1p32V_m40C hold
        0.0874  clk_chip         u_chip_buf.a_mask[21] -> u_chip_buf.u_macro
        0.0921  clk_chip         u_chip_buf.a_mask[20] -> u_chip_buf.u_macro
        0.0942  clk_core         u_chip_buf.bist_din[24] -> u_chip_buf.u_macro
    shift slow_1p08V_125C setup
       16.8104  clk_scan         u_chip_buf.a_din[31] -> scan_lockup_0_1 (negative level-sensitive latch clocked by clk_scan)
       17.6019  clk_scan         scan_lockup_0_1 (negative level-sensitive latch clocked by clk_scan) -> u_regs.axi_rdata[28]
       17.7050  clk_scan         scan_lockup_0_0 (negative level-sensitive latch clocked by clk_scan) -> u_clkrst.u_chip_por_reset.meta_n
    shift slow_1p08V_125C hold
        0.2150  clk_scan         scan_in[15] (input port clocked by clk_scan) -> u_fft.g_stage[4].g_line.u_line.line[12][20]
        0.2228  clk_scan         scan_in[10] (input port clocked by clk_scan) -> u_fft.g_stage[2].g_twiddle.g_table.u_twiddle.factor_re[4]
        0.2631  clk_scan         scan_in[13] (input port clocked by clk_scan) -> u_fft_dl64.rdata[52]
    shift fast_1p32V_m40C setup
       18.0471  clk_scan         u_chip_buf.a_din[31] -> scan_lockup_0_1 (negative level-sensitive latch clocked by clk_scan)
       18.3182  clk_scan         scan_lockup_0_0 (negative level-sensitive latch clocked by clk_scan) -> u_clkrst.u_chip_por_reset.meta_n
       18.3810  clk_scan         scan_lockup_0_1 (negative level-sensitive latch clocked by clk_scan) -> u_regs.axi_rdata[28]
    shift fast_1p32V_m40C hold
        0.0742  clk_scan         scan_in[15] (input port clocked by clk_scan) -> u_fft.g_stage[4].g_line.u_line.line[12][20]
        0.0786  clk_scan         scan_in[4] (input port clocked by clk_scan) -> u_weight.valid_q[6]
        0.0822  clk_scan         scan_in[3] (input port clocked by clk_scan) -> u_sym_fifo.write_gray[2]

Not run or not checked: the kit's extra DRC rules, which a release of over
10,000 cells leaves out (run once on the same layout in drc-extra-7, no
marker); density; the views in a real top. Open against the requirements:
a retune to another carrier, listed in ``signoff/pending``, which sign-off
does not read as one of its checks.
