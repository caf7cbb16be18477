Release 1.3, run scan-eco-1
===========================

scan-eco-1 is a clean checkout of commit 68d70e4 with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt release 1.1's
layout and release 1.2's ECO with the committed scripts, whose final DEFs
came out with the MD5s of commits 46cdba8 and e78138a, then applied the
scan ECO of release 1.3 (``make scan-eco``), wrote the views and ran the
full sign-off with ``signoff/fde_1_3.toml`` and our own checks in 25
minutes. Sign-off gave SIGNOFF PASS (30 passed; ``frozen`` checked against
release 1.2's final DEF, ``goals`` on its figures met, ``record`` written),
and every own check passed, the scan chain check and its failure on release
1.2's layout among them. ``runs/signoff.csv`` gets its rows for ``fde_1_3``
from this run.

The change
----------

Release 1.2's functional ECO added 133 registers outside the scan chains
and 89 plain spare flip-flops. Our scan chain check, which traces every
chain of the final database from ``scan_in[i]`` to ``scan_out[i]``, fails on
release 1.2's layout::

    fail: flip-flop u_clkrst.idle_groups\[0\]$_DFFE_PN0P_ (sg13g2_dfrbpq_1, clk_axi) is in no scan chain
    ...
    check: scan chains 16, 9815 flip-flops chained, longest 620, 133 design flip-flops and 89 spare flip-flops in no chain

It also fails there on two first stages of ``u_clkrst.u_run_sync`` that
release 1.1's stitch led on to other flip-flops (review R10-1). Release 1.3
changes no RTL.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - chains traced, synchronizer stages
     - 16 chains, 9,815 flip-flops, 2 lockup latches; the two first stages
       of ``u_clkrst.u_run_sync`` moved in front of their second stages
   * - swap (design)
     - 133 flip-flops rebuilt as scan twins, 13 in place, the others in the
       nearest free room, 27 um at the median and 107 um at most
       (``u_regs.skipped_last[6]``), every other cell held
   * - swap (spares)
     - 89 spare flip-flops rebuilt as ``sg13g2_sdfrbp_1``, scan data and
       enable on a tie-low cell of their own; 12 groups followed their twin
       to the nearest room (10 by 23 to 71 um, 2 by 738 and 805 um)
   * - stitch
     - 133 flip-flops into chains of their own clock, the new synchronizer
       as a pair; clk_axi's 66 into chain 0, clk_core's 67 into chains 1 to
       13 and 15, held to the even share of 624; no lockup latch added;
       10.9 mm of chain wire added
   * - scan enable
     - 133 scan enables on the nearest scan-enable net with room, 180 um
       from a sink at most
   * - spare groups
     - 6 groups added (``spare_add1`` to ``spare_add6``), 95 in all;
       farthest row point 181.6 um from a group
   * - routing
     - 628 nets rerouted incrementally in the edit round, 0 violations
   * - timing repair, func then shift, start cells and their nets held
     - 2 buffers for fanout, 9 hold buffers, 1 cell resized in each round;
       shift mode found no hold violation
   * - ``frozen`` (sign-off)
     - cells added 172 (161 spare cells and ties), removed 0, resized 222,
       moved 464; nets rerouted 1,197; placement, pins, pin order and
       outline kept, with the swapped flip-flops and the spare cells under
       except
   * - ``make scan-equivalence``
     - the scan ECO's database proved equal to release 1.2's RTL with
       ``scan_en`` at 0

The scan ECO took 60 s from release 1.2's final database to GDS
(edit round, extraction, two timing rounds, finish).

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clocks
     - Before (flip-flops, lockup latches)
     - After
   * - 0
     - clk_sym, clk_chip, clk_axi
     - 529, 2
     - 595, 2
   * - 1 to 13
     - clk_core
     - 620, 0
     - 624, 0
   * - 14
     - clk_core
     - 620, 0
     - 620, 0
   * - 15
     - clk_core
     - 606, 0
     - 621, 0

The longest chain, which sets the shift time, went from 620 to 624
flip-flops (24.96 us a load at 25 MHz). A first run held the chains to 1%
over the even share and reached 631; the review (R10-4) held them to the
even share, which costs long chain links but no shift timing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1 (release 1.2)
     - scan-eco-1
   * - setup slack, func slow
     - 0.365 ns
     - 0.301 ns
   * - hold slack, func fast / shift fast
     - 0.091 / 0.118 ns
     - 0.091 / 0.118 ns
   * - setup slack, shift slow
     - 15.88 ns
     - 15.91 ns
   * - clk_core skew, insertion (own check, slow)
     - 0.447 ns, 2.250 ns
     - 0.447 ns, 2.251 ns
   * - clk_axi insertion (own check, slow)
     - 2.205 ns
     - 2.214 ns
   * - clk_scan skew (own check, slow)
     - 0.465 ns
     - 0.463 ns
   * - Gray spread (own check)
     - 0.222 ns
     - 0.222 ns
   * - SRAM clock leads (own check, slow)
     - 0.208 to 0.297 ns
     - 0.208 to 0.297 ns
   * - IR drop, VSS
     - 0.096%
     - 0.096%
   * - power at the workload
     - 91.3 mW
     - 91.2 mW (clock 17.1, SRAMs 17.5)
   * - cells placed / synthesized
     - 76,844 / 61,717
     - 77,016 / 61,717
   * - utilization of the L
     - 54.6% (reported)
     - 54.8% (reported)
   * - flip-flops in chains, longest chain
     - 9,815 of 9,948, 620
     - 9,948 of 9,948, 624
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - the kit's extra DRC rules
     - not run
     - clean (drc-extra-13, 862 rules, 37 minutes)
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.72% / 99.17%
     - 99.72% / 99.17%, three arms excluded
   * - bench_block_cycles, block_latency_cycles
     - 1,755, 2,352
     - 1,755, 2,352

Paths
-----

The worst setup paths at the slow corner on sign-off's extraction
(``scripts/worst_paths.py``) are now the scheduler's new turn count into
``WINDOWS_SKIPPED``::

    0.3012  clk_core  u_sched.turns[0] -> u_sched.windows_skipped[17]
    0.3315  clk_core  u_sched.turns[0] -> u_sched.windows_skipped[15]
    0.3532  clk_core  u_sched.turns[0] -> u_sched.windows_skipped[31]

``u_sched.turns[0]`` kept its place, but its output now also drives 40.8 um
of new chain wire to the scan input of the next flip-flop of chain 1. The
flow's own extraction reads these paths over 0.5 ns, so the repair round
did not take them up.

The three worst register-to-register setup paths of each functional clock at
the slow corner (``make paths``, on the flow's extraction of the same final
DEF, launched and captured by the clock's own registers), and the worst
shift-mode paths::

    clk_core  0.539 ns  u_fft.g_stage[4]...u_twiddle.factor_sum[1] -> out_data[28]
    clk_core  0.542 ns  u_fft.g_stage[4]...u_twiddle.factor_sum[1] -> out_data[26]
    clk_core  0.547 ns  u_fft.g_stage[6]...u_twiddle.factor_sum[1] -> out_data[13]
    clk_axi   5.864 ns  u_clkrst.idle_groups[0] -> idle_groups[31]
    clk_axi   6.064 ns  u_clkrst.idle_groups[0] -> idle_groups[30]
    clk_axi   6.258 ns  u_clkrst.idle_groups[0] -> idle_groups[29]
    clk_chip 26.116 ns  u_chip_buf.a_din[31] -> scan_lockup_0_1 (lockup latch)
    clk_chip 53.299 ns  u_chip_in.waddr[3] -> code_index[7]
    clk_chip 53.390 ns  u_chip_in.pin_valid -> slot[3][1]
    clk_sym   9.520 ns  u_clkrst.u_sym_reset.sync_n -> scan_lockup_0_0 (lockup latch)
    clk_sym  16.007 ns  u_sym_fifo.read_bin[0] -> u_skid.out_data[1]
    clk_sym  16.011 ns  u_sym_fifo.read_bin[0] -> u_skid.spare_data[1]
    shift slow setup 16.152 ns  u_chip_buf.a_din[31] -> scan_lockup_0_1
    shift slow hold   0.313 ns  u_regs.code_sel[16] -> u_despread.code_list[16]
    shift fast setup 17.691 ns  u_chip_buf.a_din[31] -> scan_lockup_0_1
    shift fast hold   0.120 ns  u_clkrst.u_sym_reset.sync_n -> scan_lockup_0_0

Sign-off reads the shift hold at the fast corner as 0.118 ns on the same
pair. No new scan link is among the worst shift paths: the hold repair
found none short of its 0.1 ns margin at the fast corner.

Layout
------

``doc/layout.png`` marks the 133 flip-flops that the scan ECO swapped and
stitched (magenta, at the scheduler, the stop controller and the register
file) and the 1,140 spare cells of the 95 groups (cyan). It was made with
``make picture PICTURE_SOURCE="the final DEF of run scan-eco-1 (release
1.3)"`` from the working build's final DEF, which scan-eco-1 gave byte for
byte (MD5 a313a0321d24d0b07b1f0e2169bf00a3).

The kit's extra DRC rules (``make drc-extra``, run drc-extra-13) ran on the
working build's GDS, whose content equals scan-eco-1's (``strmcmp``; the
files differ only in their time stamps): 862 rules, no violation, density
not checked.

Not checked
-----------

Capture cycles in test mode are neither timed in a mode of their own nor
simulated. The scan shift simulation runs without cell delays.
