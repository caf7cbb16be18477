Release 1.1, run release-1.1
============================

release-1.1 is a clean checkout of commit 6011ece with an empty build folder:
``make signoff`` (the flow to GDS and views, the full sign-off, our own
checks), then ``signoff run signoff/fde.toml --release --out
build/sig-release`` on the same build. The final DEF came out byte-identical
to that of real-8 (commit 9927672); from there to 6011ece only documents,
records, unit testbenches, the views check's list of ports without arcs and
the pending list changed. ``signoff/pending`` is empty.

The release run::

    PASS  lock 2 of 2, design 14 of 14, size 2 of 2, bench 19 of 19, structure 7 of 7
    PASS  crossings 11 of 11, equiv 6 of 6, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24
    PASS  slack 42 of 42, corners 12 of 12, clocks 19 of 19, electrical 19 of 19, sdc 24 of 24
    PASS  ir 2 of 2, lvs 13 of 13, drc 3 of 3, rtl 7 of 7, goals 4 of 4, record 21 of 21
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` gave SIGNOFF PASS as well (30 passed, ``record`` compared
with real-8's figures and within them) and exited 0, so every own check
passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - views (abstract, GDS, netlist ports; Liberty and SPEF at each corner)
     - pass (``make views`` and ``make check-views`` inside ``make signoff``)
   * - clock trees, func and shift, slow and fast
     - pass; clk_core skew 0.448 ns, insertion 1.796 to 2.244 ns (slow),
       clk_axi 2.109 to 2.161 ns
   * - Gray counts, slow and fast
     - pass; widest spread 0.222 ns (slow)
   * - utilization of the L-shaped core
     - pass, 53.8% against the 52% at which the outline was frozen
   * - four-state check of the RTL
     - pass
   * - scan shift through all 16 chains
     - pass
   * - stop/restart run, seeds 1 and 2 (in sign-off's bench)
     - pass; each has one retune to another carrier

Window timing, as the testbench measured it at the ports in the sign-off
bench (the workload run's figures; the worst over every run is the same
except bench_restart_block_cycles, 1,573)::

    bench_block_cycles              1755   backlog of ordinary windows
    bench_block_latency_cycles      2352
    bench_restart_block_cycles      1572   restart window, next window waiting
    bench_restart_latency_cycles     249   zeros of a full restart window
    bench_after_restart_block_cycles 1598  window after it, next window waiting
    bench_after_restart_latency_cycles 250

Power at the workload (sign-off's power check, typical corner): 90.5 mW, of
which the clock trees take 16.8 mW and the SRAMs 17.5 mW.

The three worst setup and hold paths of each mode at the slow and fast
corners, as the sign-off reports print them (``scripts/worst_paths.py
build/signoff/fde``, register suffixes left out)::

    func slow_1p08V_125C setup
        0.3706  path delay       por_n (input port) -> u_clkrst.u_sym_toggle_reset.u_bypass_mux/A1 (internal path endpoint)
        0.3707  path delay       por_n (input port) -> u_clkrst.u_sym_reset.u_clear_mux/A1 (internal path endpoint)
        0.3711  path delay       por_n (input port) -> u_clkrst.u_sym_reset.u_bypass_mux/A1 (internal path endpoint)
    func slow_1p08V_125C hold
        0.2199  clk_core         u_fft_dl256.b_mask[24] -> u_fft_dl256.u_macro
        0.2439  clk_core         u_chip_buf.b_mask[23] -> u_chip_buf.u_macro
        0.2630  clk_core         u_chip_buf.bist_din[18] -> u_chip_buf.u_macro
    func fast_1p32V_m40C setup
        1.3362  path delay       por_n (input port) -> u_clkrst.u_sym_toggle_reset.u_bypass_mux/A1 (internal path endpoint)
        1.3363  path delay       por_n (input port) -> u_clkrst.u_sym_reset.u_clear_mux/A1 (internal path endpoint)
        1.3367  path delay       por_n (input port) -> u_clkrst.u_sym_reset.u_bypass_mux/A1 (internal path endpoint)
    func fast_1p32V_m40C hold
        0.0907  clk_core         u_fft_dl256.b_mask[24] -> u_fft_dl256.u_macro
        0.1018  clk_chip         u_chip_buf.a_din[22] -> u_chip_buf.u_macro
        0.1024  clk_core         u_fft_dl64.din[36] -> u_fft_dl64.u_macro
    shift slow_1p08V_125C setup
       15.9608  clk_scan         u_chip_buf.a_din[31] -> scan_lockup_0_1 (negative level-sensitive latch clocked by clk_scan)
       17.5285  clk_scan         scan_lockup_0_1 (negative level-sensitive latch clocked by clk_scan) -> u_clkrst.u_toggle_sync.meta[1]
       17.8999  clk_scan         scan_lockup_0_0 (negative level-sensitive latch clocked by clk_scan) -> u_clkrst.u_chip_request_sync.meta
    shift slow_1p08V_125C hold
        0.3527  clk_scan         u_regs.code_sel[16] -> u_despread.code_list[16]
        0.3552  clk_scan         u_regs.code_sel[17] -> u_despread.code_list[17]
        0.3589  clk_scan         u_clkrst.u_sym_reset.sync_n -> scan_lockup_0_0 (negative level-sensitive latch clocked by clk_scan)
    shift fast_1p32V_m40C setup
       17.8146  clk_scan         u_chip_buf.a_din[31] -> scan_lockup_0_1 (negative level-sensitive latch clocked by clk_scan)
       18.3456  clk_scan         scan_lockup_0_1 (negative level-sensitive latch clocked by clk_scan) -> u_clkrst.u_toggle_sync.meta[1]
       18.4067  clk_scan         scan_lockup_0_0 (negative level-sensitive latch clocked by clk_scan) -> u_clkrst.u_chip_request_sync.meta
    shift fast_1p32V_m40C hold
        0.1178  clk_scan         u_clkrst.u_sym_reset.sync_n -> scan_lockup_0_0 (negative level-sensitive latch clocked by clk_scan)
        0.1321  clk_scan         u_eq.y_q[1][14] -> u_feed.in_pass[1]
        0.1331  clk_scan         u_sym_fifo.g_word[23].stored[9] -> u_sym_fifo.g_word[16].stored[9]

The before-and-after table against real-7 (release 1.0) is in
``real_8.rst``; release-1.1 reproduced real-8's figures.

The kit's extra DRC rules, which a release of over 10,000 cells leaves out,
ran on the same layout in drc-extra-8 (real-8's final GDS, 38 minutes, drc 3
of 3 passed). Density was not checked, and the views have not been placed in
a real top. Mutants (27 of 30, control 18 of 20) and coverage (99.37% of
lines, 98.74% of branches) pass sign-off's bars but stay below release 1.0's
figures, as the test plan explains.
