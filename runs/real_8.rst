Restart estimate to sign-off, runs trial-8 and real-8
=====================================================

Release 1.1 replaces the phase correction of release 1.0 by a restart
estimate (specification, section Restart estimate): a restart window makes a
lag pass and a taps pass through the FFT, and the window after it is blank.
The new lag unit (``u_lags``, 277 registers) and the wider scheduler went
onto the outline that was frozen at RTL freeze, with no change to the
floorplan, macros, pins or flow settings.

trial-8: the first layout
-------------------------

The RTL of commit 8a850ad went to GDS in 7 minutes on 8 threads and a full
sign-off run on it passed every check but three. ``record`` failed because
its figures had moved, as expected. ``structure`` found 15 unread inputs,
``axi_wdata[31:18]`` and ``axi_wstrb[3]``: with ``NOISE_INIT`` retired the
widest writable register is ``SEED`` (bits 17:0). ``crossings`` found two new
crossings, the chip domain's first-word flag into its synchronizer and the
descriptor of window ``n + 1``, which the scheduler now reads for the pilot
pass behind a restart window. Both went into the sign-off configuration
with their reasons. Setup slack was 0.579 ns at the slow corner.

A design review of the changed plan (R7-1 to R7-8) then narrowed the
exemption of the pilot slot rule in the scheduler (R7-5), and the
testbench gained the window timing checks and the ``restart_pilot`` run.

real-8: sign-off
----------------

real-8 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 9927672 from an
empty build folder::

    PASS  lock 2 of 2, design 14 of 14, size 2 of 2, bench 19 of 19, structure 7 of 7
    PASS  crossings 11 of 11, equiv 6 of 6, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24
    PASS  slack 42 of 42, corners 12 of 12, clocks 19 of 19, electrical 19 of 19, sdc 24 of 24
    PASS  ir 2 of 2, lvs 13 of 13, drc 3 of 3 (the kit's extra rules not run), rtl 7 of 7, goals 4 of 4
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own checks then failed on the views only. The timing views have no arc
at the 15 unread inputs, and the views check did not list them among the
ports that have none by design::

    fail: views slow: no arc at 15 ports, {axi_wdata[18]} {axi_wdata[19]} ...

The check lists them now (commit 5848cbf), and ``make checks`` on the same
build passed: views, clock trees in both modes at both corners, Gray counts,
utilization, the four-state check and the scan shift of all 16 chains.

The worst setup path at the slow corner is por_n to the symbol domain's
reset muxes, against its 2.0 ns bound, as in dev-4 of release 1.0::

    0.3706  path delay  por_n (input port) -> u_clkrst.u_sym_toggle_reset.u_bypass_mux/A1

The lag unit's registers lie around (664, 697) um, between the estimator's
(668, 850) and the scheduler's (707, 413), and west of the FFT's feed
(1,207, 679), on the path from the FFT's output to the channel-estimate
memory in the north-west corner. The placer put them there from the
netlist's connections alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - real-7 (release 1.0)
     - real-8
   * - synthesized cells, registers
     - 60,222, 9,599
     - 60,853, 9,815
   * - placed cells, standard-cell area (um2)
     - 74,121, 1,224,789
     - 74,566, 1,239,816
   * - utilization of the L-shaped core (frozen at 52%)
     - 53.4%
     - 53.8%
   * - setup slack, func slow / shift slow (ns)
     - 0.458 / 16.81
     - 0.371 / 15.96
   * - hold slack, func fast / shift fast (ns)
     - 0.087 / 0.074
     - 0.091 / 0.118
   * - clk_core skew, insertion (slow, ns)
     - 0.513, 2.068 to 2.581
     - 0.448, 1.796 to 2.244
   * - clk_scan skew (slow, ns)
     - 0.513
     - 0.466
   * - Gray pointer spread (slow, ns)
     - 0.409
     - 0.222
   * - SRAM clock lead over its registers (slow, ns)
     - 0.213 to 0.271
     - 0.208 to 0.296
   * - static IR drop, VDD / VSS
     - 0.078% / 0.086%
     - 0.072% / 0.096%
   * - power at the workload (typical)
     - 89.9 mW
     - 90.5 mW (clock 16.8, SRAMs 17.5)
   * - wire length (um)
     - 3,721,040
     - 3,785,250
   * - bench_block_cycles, bench_block_latency_cycles
     - 1,756, 2,350
     - 1,755, 2,352
   * - restart window, window after it: interval (cycles)
     - not measured (1,755 for a correction window)
     - 1,572, 1,598
   * - restart window, window after it: latency (cycles)
     - not measured
     - 249, 250
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - lines, branches covered
     - 99.52%, 98.97%
     - 99.37%, 98.74%

The mutants and coverage fell below release 1.0's. The test plan answers
the two new survivors and lists the lines and branches that no run reaches.
