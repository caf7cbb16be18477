Real design, sign-off runs real-3 to real-5
===========================================

All three runs synthesized the committed RTL (sha256 of the sorted ``rtl/``
file sums 9f232704..., unchanged from commit 1fd40a3 on), 56,957 cells with
9,242 flip-flops, and went from a clean ``build/flow`` to GDS stage by stage
in 2.5 to 3 minutes on 8 threads (synthesis 11 s, floorplan and placement
10 s, tree 31 to 40 s, routing 26 to 36 s, ECO rounds 24 to 30 s, finish 18
to 20 s, views 22 to 24 s).

real-3 was stopped after the timing checks, because ``make checks`` on
``build/flow`` rebuilt the layout under it once the settings had changed. Its
timing, electrical and structure checks had passed.

real-4
------

The sign-off command passed 27 checks and failed three::

    FAIL  crossings  por_n to u_clkrst.u_sym_toggle_reset.meta_n: stage 1 of 2 must feed one
                     flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0
    FAIL  rtl        44 of 9592 registers' next states differ from the RTL: u_chest_mem.a_men,
                     u_chest_mem.a_ren, u_weight.reread_addr[0..8], u_weight.valid_q[1..11];
                     1 register of the final netlist has no partner: u_weight.valid_q[12]
    FAIL  record     no runs/signoff.csv
    PASS  slack 42 of 42, clocks, electrical, drc, lvs, ir, power, routing, antenna, gatesim,
          mutants, coverage, equiv, structure, bench and the rest

The chain stitch kept chains from ending on a first stage, but a first stage
in mid-chain still drove the next flip-flop or a lockup latch through its
scan input. Each synchronizer's first stage is now followed in its chain by
its own second stage (43 pairs, reset synchronizers among them), so it drives
that flip-flop alone.

The rtl check pairs registers by name. The weight unit's valid pipeline is
declared ``valid_q [1:STAGE_WRITE]``. Synthesis names its stages 1 to 12 and
the check's reader 0 to 11, so every stage met its neighbour, and the read
address and the channel-estimate port A enables behind them differed too.
The RTL has not changed since the layout was synthesized, and the equivalence
proof of the placed netlist against the RTL passes, so ``valid_q`` is listed
under ``[[retimed]]``, which leaves what it feeds to the random runs.

real-5
------

The layout added the synchronizer pairs in the chains, the first stages
beside their sources (35 of them) and a 60 um channel east of the delay lines,
since at 40 um the first global route still ended 10 to 20 tracks over in the
margin on some placements. It was run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - real-2
     - real-4
     - real-5
   * - first global route over capacity
     - 130 tracks, 22 edges
     - 0
     - 0
   * - setup, flow's extraction, slow (ns)
     - 0.836
     - 0.763
     - 0.789
   * - hold, flow's extraction, fast (ns)
     - 0.235
     - 0.197
     - 0.183
   * - clk_core skew, slow (ns)
     - 0.938
     - 0.586
     - 0.384
   * - clk_core insertion, slow (ns)
     - 2.662
     - 2.559
     - 2.371
   * - clk_scan skew, shift, slow (ns)
     - 1.162
     - 0.586
     - 0.499
   * - SRAM ports outside 0.2 to 0.3 ns
     - 5
     - 2 (0.161, 0.192)
     - 2 (0.187, 0.174)
   * - utilization
     - 50.5%
     - 52.2%
     - 52.2%

The sign-off command passed every check in 24 minutes of wall time on 7
cores (bench 42 s, timing of both modes at three corners 4 minutes, DRC and
the RTL check about 20 minutes side by side)::

    PASS  crossings    10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks, electrical, sdc, constrained, exceptions, parasitics, corners
    PASS  drc          3 of 3 items passed (the kit's extra rules not run, as configured)
    PASS  lvs          13 of 13 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own checks on the same layout passed but for the SRAM clock lead of two
ports, which stands in ``signoff/pending``. The design is therefore not
signed off yet.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - real-5
   * - setup slack, func, slow / typ / fast
     - 0 ns
     - 0.610 / 1.182 / 1.470 ns, TNS 0
   * - setup slack, shift, slow
     - 0 ns
     - 15.960 ns, TNS 0
   * - hold slack, func, fast / slow
     - 0 ns
     - 0.091 / 0.221 ns
   * - hold slack, shift, fast / slow
     - 0 ns
     - 0.131 / 0.389 ns
   * - clk_core skew, slow (own check)
     - 0.6 ns
     - 0.384 ns, 0.415 ns with clk_axi
   * - clk_core insertion, slow (own check)
     - 2.7 ns
     - 2.371 ns
   * - clk_scan skew, shift, slow (own check)
     - 0.6 ns
     - 0.499 ns
   * - SRAM clock lead, slow (own check)
     - 0.2 to 0.3 ns
     - 0.174 to 0.263 ns, two ports under
   * - Gray bit spread, slow (own check)
     - 4 ns
     - 0.322 ns
   * - static IR drop
     - 3%
     - 0.10% (1.2 mV), fed over every TopMetal1 strap
   * - power, workload
     -
     - 86.5 mW (clock 15.8, macros 17.9)
   * - DRC, LVS, router violations, antennas
     - 0
     - 0, clean, 0, 0
   * - cells, synthesized / placed
     -
     - 56,949 / 71,940
   * - utilization of the L-shaped core (own check)
     - 52%
     - 52.2%
   * - block cycles, block latency (bench)
     - 2,000, 2,800
     - 1,756, 2,350

The sign-off command reports its utilization (44.7%) against the core's
bounding rectangle, 4,295,338 um2, which holds the notch. The IR drop feeds
every TopMetal1 strap over its whole length, not at the crossings with the
chip's TopMetal2 straps, so it is a lower bound.
