Real design, first layout
=========================

Synthesis gave 60,745 cells (9,874 registers, 8 SRAMs) and 1,707,955 um2, of
which 737,705 um2 are the SRAMs. That is about twice the 32,000 cells of the
plan, while the standard-cell area (0.970 mm2) is inside the planned range of
0.80 to 0.99 mm2. Synthesis is flat, so only registers keep their unit in
their names:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - u_fft
     - 3,281
   * - u_despread
     - 1,347
   * - u_sym_fifo
     - 743
   * - u_est
     - 717
   * - u_weight
     - 425
   * - u_eq
     - 335
   * - u_regs
     - 300
   * - u_scramble
     - 299
   * - SRAM wrappers (eight)
     - 1,725
   * - u_sched, u_bist, u_chip_in, u_feed, u_clkrst, u_eqmem_arb
     - 701

The outline was sized from the measured area, without ``FLOOR_CELL_AREA``:
1,113,078 um2 after the scan swap, 1,313,432 um2 expected as routed, a core
of 3,951,502 um2 and a die of 2,758.08 x 1,723.68 um with a notch of
1,103.04 x 604.80 um.

Before the tree, one path missed setup::

    Startpoint: u_chest_mem.b_rdata[5]$_DFF_PN0_
    Endpoint: u_weight.square_im[30]$_DFF_PN0_
    -0.59   slack (VIOLATED)

It is the squarer of the weight unit (about 30 cells of adders after the read
register), and the read register spends 2.2 ns driving its loads across the
die. Timing repair after the tree closed it (+0.660 ns on clk_core), so no
RTL change is needed for now. The por_n recovery check at the chip domain's
synchronizer missed by 0.38 ns, because clk_chip's setup uncertainty of
1.83 ns was charged against the 2 ns bound. The constraints now give that
synchronizer 3.8 ns. This run was placed before that change.

The route finished with 0 router violations and no antenna violations. The
first global route ended 127 tracks over the adjusted capacity on 44 edges,
mostly Metal2, all with free tracks, at the east end of the delay-line
channel (x 2,720 um, y 375 to 400 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core
     - clk_axi
     - clk_chip
     - clk_sym
     - Hold, fast
   * - place
     - -0.586
     - 4.267
     - 26.253
     - 7.825
     - 0.237
   * - tree
     - 0.660
     - 4.255
     - 26.636
     - 7.308
     - 0.122
   * - global route
     - 0.610
     - 4.554
     - 27.288
     - 7.514
     - 0.181
   * - final
     - 0.894
     - 5.516
     - 28.288
     - 9.022
     - 0.218

Our own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - clk_core skew, insertion
     - 0.474, 2.339 ns
     - 0.206, 1.008 ns
   * - clk_core with clk_axi, skew
     - 0.474 ns
     - 0.206 ns
   * - clk_chip, clk_sym skew
     - 0.362, 0.021 ns
     - 0.167, 0.010 ns
   * - clk_scan skew, shift mode
     - 0.783 ns (fails)
     - 0.377 ns
   * - SRAM lead
     - 0.224 to 0.349 ns, four ports over 0.3 (fails)
     - about 0.1 ns
   * - Gray counts (4), largest spread
     - 0.294 ns
     - 0.124 ns
   * - utilization of the L-shaped core
     - 49.7% (fails)
     -

Wall times on 8 threads: synthesis 0.5 min, floorplan and placement 0.5
min, tree and scan clock 0.8 min, routing 1.5 min, finish 0.5 min. The
sign-off command was not run on this layout.
