Phase correction to sign-off, runs dev-4 to dev-6 and real-7
============================================================

A review of real-6 found that a retune, which turns the whole channel by the
front end's new carrier phase, left the kept channel estimate with the old
phase. The block now measures that phase in the first window after a chip
restart or a skip and turns the estimate by it (specification, section
Phase correction). These runs took the change from its first netlist to
sign-off on the outline that was frozen at RTL freeze, which the locked
limits now hold as ``die_area_um2``.

dev-4: the first netlist
------------------------

With the phase sum on an 11 by 11-bit complex multiplier and the turn of H
in the weight sweep, synthesis gave 63,130 cells. The floorplan had sized the
die from the netlist until then, so it first grew the outline to
2,733.60 x 1,708.56 um. We froze the die height at 1,663.20 um
(``::fde(frozen_height)``) and routed on the frozen outline. The layout filled
54.7% of the L-shaped core, against 52% with 2 points of tolerance, and
sign-off failed only ``record``, whose figures had moved. The slowest path
at the slow corner was por_n to the reset muxes with 0.081 ns to spare,
behind two hold delay cells that shift-mode repair had put at the port::

    0.0807  path delay  por_n (input port) -> u_clkrst.u_sym_reset.u_clear_mux/A1

The area went into the phase sum's multiplier, the phasor unit and a delay
line in the weight unit (record ``phase_area.rst``).

dev-5 and dev-6: area and the por_n tree
----------------------------------------

dev-5 routed the smaller correction (phase sum on 8 by 5-bit products, shared
phasor adders, a rotation pass ahead of the sweep) at 52.8%. Sign-off then
passed all but ``record``, and por_n had 0.012 ns left at the slow corner,
again behind a hold delay cell at the port (0.585 ns, sg13g2_dlygate4sd3_1).
Shift mode times por_n from the tester at the mean clk_scan arrival, and
removal at the reset synchronizers needs it later, while the functional
bound of 2.0 ns ends at the reset muxes. The shift-mode hold repair now holds
every net of the por_n tree (12 nets) as don't-touch, so it delays the
muxes' outputs instead. With that alone, dev-6 gave 0.553 ns at the slow
corner in sign-off's ``slack`` check, and por_n left the list of worst paths.

A second review of the changed part (R5-1 to R5-3) then put the turn back
inside the weight sweep, because the rotation pass ahead of the sweep made a
correction window with a waiting window take 2,125 cycles, and widened the
phase sum's ``H`` to 8 bits (record ``phase_sweep.rst``).

real-7: sign-off
----------------

real-7 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 3073803 from an
empty build folder: the flow to GDS and views, the full sign-off, then our own
checks::

    PASS  bench 18 of 18, crossings 10 of 10, equiv 6 of 6, gatesim 22 of 22
    PASS  slack 42 of 42, clocks 19 of 19, electrical 19 of 19, corners 12 of 12
    PASS  mutants 2 of 2, coverage 3 of 3, rtl 7 of 7, goals 4 of 4
    PASS  ir 2 of 2, lvs 13 of 13, drc 3 of 3 (the kit's extra rules not run)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed (``make checks``, exit 0): views, clock trees in both
modes at both corners, Gray counts, utilization, the four-state check and the
scan shift of all 16 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - real-6
     - real-7
   * - synthesized cells, registers
     - 56,949, not recorded
     - 60,222, 9,599
   * - placed cells, standard-cell area (um2)
     - 71,818, 1,180,960
     - 74,121, 1,224,789
   * - utilization of the L-shaped core
     - 52.2%
     - 53.4%
   * - setup slack, func, slow / typ / fast (ns)
     - 0.575 / 1.124 / 1.430
     - 0.458 / 1.251 / 1.507
   * - hold slack, func fast / shift fast (ns)
     - 0.090 / 0.123
     - 0.087 / 0.074
   * - setup slack, shift slow (ns)
     - 15.96
     - 16.81
   * - clk_core skew and insertion, slow (ns)
     - 0.405, 2.402
     - 0.513, 2.581
   * - clk_scan skew, shift, slow (ns)
     - 0.530
     - 0.513
   * - SRAM clock lead, slow (ns)
     - 0.206 to 0.268
     - 0.213 to 0.271
   * - Gray bit spread, slow (ns)
     - 0.312
     - 0.409
   * - static IR drop, VDD / VSS
     - 0.078% / 0.112%
     - 0.078% / 0.086%
   * - power at the workload (mW)
     - 86.6
     - 89.9
   * - block interval, latency (cycles)
     - 1,756, 2,350
     - 1,756, 2,350 (1,755 after a correction window)
   * - mutants caught, all / control
     - 26 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - lines, branches covered
     - 99.5%, 99.2%
     - 99.5%, 99.0%

The three worst setup and hold paths of each mode at the slow and fast
corners, as the sign-off reports print them (``scripts/worst_paths.py
build/signoff/fde``)::

    func slow_1p08V_125C setup
        0.4583  clk_core    u_fft.g_stage[4].g_twiddle.g_table.u_twiddle.factor_sum[2] -> ...out_data[8]
        0.4590  clk_core    u_fft.g_stage[4].g_twiddle.g_table.u_twiddle.factor_sum[2] -> ...out_data[7]
        0.4638  clk_core    u_fft.g_stage[4].g_twiddle.g_table.u_twiddle.factor_sum[2] -> ...out_data[5]
    func slow_1p08V_125C hold
        0.2140  clk_chip    u_chip_buf.a_mask[20] -> u_chip_buf.u_macro
        0.2192  clk_core    u_chip_buf.bist_din[24] -> u_chip_buf.u_macro
        0.2348  clk_chip    u_chip_buf.a_mask[21] -> u_chip_buf.u_macro
    func fast_1p32V_m40C setup
        1.5068  path delay  por_n (input port) -> u_clkrst.u_sym_reset.u_bypass_mux/A1
        1.5068  path delay  por_n (input port) -> u_clkrst.u_sym_reset.u_clear_mux/A1
        1.5073  path delay  por_n (input port) -> u_clkrst.u_regs_reset.u_clear_mux/A1
    func fast_1p32V_m40C hold
        0.0874  clk_chip    u_chip_buf.a_mask[21] -> u_chip_buf.u_macro
        0.0921  clk_chip    u_chip_buf.a_mask[20] -> u_chip_buf.u_macro
        0.0942  clk_core    u_chip_buf.bist_din[24] -> u_chip_buf.u_macro
    shift slow_1p08V_125C setup
       16.8104  clk_scan    u_chip_buf.a_din[31] -> scan_lockup_0_1
       17.6019  clk_scan    scan_lockup_0_1 -> u_regs.axi_rdata[28]
       17.7050  clk_scan    scan_lockup_0_0 -> u_clkrst.u_chip_por_reset.meta_n
    shift slow_1p08V_125C hold
        0.2150  clk_scan    scan_in[15] (input port) -> u_fft.g_stage[4].g_line.u_line.line[12][20]
        0.2228  clk_scan    scan_in[10] (input port) -> u_fft.g_stage[2].g_twiddle.g_table.u_twiddle.factor_re[4]
        0.2631  clk_scan    scan_in[13] (input port) -> u_fft_dl64.rdata[52]
    shift fast_1p32V_m40C setup
       18.0471  clk_scan    u_chip_buf.a_din[31] -> scan_lockup_0_1
       18.3182  clk_scan    scan_lockup_0_0 -> u_clkrst.u_chip_por_reset.meta_n
       18.3810  clk_scan    scan_lockup_0_1 -> u_regs.axi_rdata[28]
    shift fast_1p32V_m40C hold
        0.0742  clk_scan    scan_in[15] (input port) -> u_fft.g_stage[4].g_line.u_line.line[12][20]
        0.0786  clk_scan    scan_in[4] (input port) -> u_weight.valid_q[6]
        0.0822  clk_scan    scan_in[3] (input port) -> u_sym_fifo.write_gray[2]

The register names carry the synthesized ``$_DFF_PN0_`` suffixes in the
reports; they are shortened here. The slowest functional paths are now the
FFT's twiddle products, as before the change, and the tightest hold is that
of the chip buffer's inputs at the fast corner.

The clk_core tree's insertion rose to 2.581 ns, within the 2.7 ns of the
plan but with less room than before, and its register spread to 0.513 ns
against 0.6 ns. The flow's placement-stage utilization estimate applied the
repair growth from the scan netlist (13%) to cells that already held the
placement's buffers, and read 54.9% against the 53.4% routed. The CI
floorplan check now applies the growth measured here from placed to routed,
8.2% (1,132,120 to 1,224,789 um2).

Not run in real-7: the kit's extra DRC rules, and the release bars. ``make
drc-extra`` ran sign-off's drc with the extra rules once on the same layout
(drc-extra-7)::

    PASS  drc          3 of 3 items passed, 2759 s
            note: density was not checked

so the layout has no marker of the main or the extra rules. Density was not
checked in either run. The same check on real-6's layout had also passed
(drc-extra-6, 2,339 s).
