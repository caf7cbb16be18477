Real design, first sign-off run
===============================

This run took the working tree's RTL (NUM_CODES = 8, commit 510bc38 plus the
uncommitted scheduler, register block, BIST, clock and reset controller and
SRAM wrappers; sha256 of the sorted ``rtl/`` file sums 13d11bae...) from a
clean ``build/flow`` through GDS with the flow as it stood, and then through
the whole sign-off command, both modes, both corners. Synthesis gave 57,279
cells (9,238 flip-flops, 909,430 um2 of standard cells). The floorplan sized
the die at 2,697.60 x 1,685.88 um for 52.1% with 18% of growth. The flow took
3.5 minutes on 8 threads (synthesis 15 s, floorplan and placement 11 s, tree
36 s, routing 33 s, finish and GDS 2.1 min).

Sign-off report (lines kept short)::

    FAIL  bench        run/test=registers: register 0x018 reset value read 0x00001000, expected 0x00200000
    FAIL  structure    4 constant outputs (axi_bresp, axi_rresp), 4 unread inputs (axi_araddr[1:0], axi_awaddr[1:0])
    FAIL  crossings    1941 crossings with no [[crossing]] entry
    FAIL  electrical   2 ports meet logic with no buffer: scan_in[4], scan_in[5]
    FAIL  slack        removal/shift/fast -0.163 ns, por_n to u_clkrst.u_axi_reset.meta_n
                       hold/shift/fast -0.099 ns, u_sched.windows_dropped[0] to u_regs.dropped_last[0]
    FAIL  lvs          1,155,176 shapes of the database missing from the GDS, 4 macros differ
                       from their own GDS, 333 ports without a label
    PASS  parasitics, clocks, sdc, constrained, exceptions, routing, antenna, grid,
          macros, power, placement, equiv, size, corners

Our own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - clk_core skew, slow
     - 0.938 ns (1.724 to 2.662 ns)
   * - clk_chip skew, slow
     - 0.646 ns
   * - clk_scan skew, shift, slow
     - 1.162 ns
   * - SRAM leads, slow
     - 0.164 to 0.881 ns, five ports outside 0.2 to 0.3 ns
   * - utilization
     - 50.5%
   * - first global route
     - 130 tracks over on 22 edges, x 2,686 to 2,698 um, y 317 to 389 um

Diagnosis and fixes
-------------------

The clk_core arrivals fell in two groups, 2.0 to 2.2 ns and 2.4 to 2.7 ns.
The late group was everything behind the FFT and estimator pipeline gates.
The builder had hung the FFT gate on the root net 550 um away (0.62 ns of
slew at its clock pin) and the estimator gate on a leaf, so its 4,061 and
1,134 registers came 0.5 ns after the free ones. The tree stage now measures
each pipeline gate's registers against the free registers and gives a late
gate a driver of its own on an earlier net (``balance_gates``). On the next
placements the builder balanced the gates by itself, and the step found
nothing to do, so it stands as a guard.

The overflow lay in the die margin east of u_fft_dl64. The BIST write data
and the delay-line nets from the south band to the channel between
u_fft_dl64 and u_fft_dl128 had no other way past the macros, which stood flush
with the east edge. The delay lines now stand back 40 um (one halo) from the
east edge, which left one Metal2 track over on 12 edges, and the Metal2
adjustment went from 0.65 to 0.6 to take it. The first global route has had
no overflow since.

The development runs dev-1 and dev-2 went to GDS in ``build/flow2`` with
these fixes, and our own checks read them:

.. list-table::
   :header-rows: 1

   * - Figure
     - real-2
     - dev-1
     - dev-2
   * - east channel, growth
     - 0, 18%
     - 20 um, 12%
     - 40 um, 11%
   * - first global route over capacity
     - 130 tracks, 22 edges
     - 227 tracks, 62 edges
     - 12 tracks, 12 edges
   * - clk_core skew, slow
     - 0.938 ns
     - 0.327 ns
     - 0.428 ns
   * - clk_scan skew, shift, slow
     - 1.162 ns
     - 0.565 ns
     - 0.806 ns
   * - SRAM ports outside 0.2 to 0.3 ns
     - 5
     - 4 (0.172 to 0.193 ns)
     - 2
   * - utilization
     - 50.5%
     - 51.5%
     - 52.5%

In dev-2 clk_axi reached its registers from 0.94 to 5.54 ns. The tree
builder had made four copies of the clk_axi test mux, and the step that
delays clk_axi to the insertion of clk_core delayed the original mux alone
until the mean over all copies met the goal, with eight delay cells. Each
copy is now delayed for its own registers, at its functional input, where
shift mode does not see the delay. The same run showed clk_scan drifting
apart after routing, so the shift ECO round balances the mux inputs again on
the extracted wires.

The scan_in ports lost their buffers in the timing-driven placement, which
took out the buffers put in before it. They are now put in after it and kept
by dont_touch. The shift-mode hold and removal misses grew after the
functional repairs at routing, so the ECO stage now runs a round in each
mode on the extracted routed design. The LVS faults were the GDS merge, which
read the DEF without the kit's layer map and with macro geometry from LEF, so
that every routed shape landed on a layer of its own and the macros held
their LEF shapes over the real ones. The merge now reads with the platform's
layer map and takes every cell from its GDS. DRC ran on that GDS with the wrong
layers and was stopped after 25 minutes with no result. ir passed.

The bench failure (reset value of register 0x018) belonged to the register
block, which was being changed during the run, and failed gatesim and mutants
with it. The rtl check failed on 87 registers (u_chest_mem.a_men,
u_despread.scaled_i and others), because the RTL was committed anew while the
run went on, so the layout was older than the RTL it was compared with.

The structure faults are by design (every response is OKAY, registers are
word-aligned) and are now listed under ``[[allow]]`` with those reasons. The
crossing table now lists every crossing by scheme with its reason, and
declares clk_axi and clk_core related, since they come from one PLL with
aligned edges and the constraints time them together.
