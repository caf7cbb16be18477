Runs repair-1 to repair-3, signoff-2.1, drc-extra-21 and release-2.1
====================================================================

Release 2.1 repairs two faults of release 2.0's RTL. Both repairs add
registers (a 10-bit age counter in the scheduler, a clk_sym synchronizer
and a request counter in the clock and reset controller), which a metal
change on release 2.0's spare cells could only have made with spare
flip-flops outside the scan chains. The layout was therefore run again from
the RTL with release 2.0's floorplan, spare groups, scan bands and scripts,
and sign-off's ``frozen`` check holds the outline and every pin to release
1.5's final DEF, as for release 2.0. All runs used eight threads.

repair-1 and repair-2
---------------------

repair-1 was the flow on the first form of both repairs (81e4adf), in
``build/flow``. It reached GDS with a setup slack of 0.922 ns by the
flow's own extraction. A review of the changed sections of the plan then
gave R15-1 to R15-6, and R15-4 changed the controller once more (fc1e05b).

repair-2 was ``make signoff`` on that RTL with an empty build folder. Sign-off
passed 30 checks and failed two:

- ``faults``: ``symbol_reset_on_clk_axi`` was declared with ``fails =
  "bench"``, but sign-off's bench check runs the locked bench alone (the
  extra benches run in its mutants and coverage checks), so the symbol port
  run never saw it and every bench item passed. The faults of the repairs
  now run ``make latency-runs`` and ``make sym-port-runs`` on the patched
  tree, and the symbol reset patch was written again against the
  controller as it now stands.
- ``record``: the run had no ``--record``, and fde_2_1 had no figures yet.

Our own clock check failed on the same layout: at the slow corner
u_chip_buf port B had a lead of 0.120 ns and u_fft_dl256 port B 0.180 ns,
against the plan's 0.2 to 0.3 ns, though the ECO log had set them to 0.232
and 0.240 ns (clk_core skew 0.578 ns and insertion 2.627 ns were within
their limits). The gate-output buffer in front of each port's registers and
its macro pin had been inserted on top of its gate and timed there with no
wire. Legalization then put u_chip_buf's 183 um away, and the macro clock
came 0.12 ns later than the ECO had reckoned.

repair-3
--------

The ECO round now legalizes the gate buffers before it reads any lead,
times the lead edits on placement estimates, which give every new net a
wire, and adds to each port its routed lead less its estimated lead read at
the start of the round (aedec91, ``flow/clocks.tcl`` and
``flow/eco_timing.tcl``; floorplan notes, ECO stage). On the same
RTL, in ``build/flow2``, the flow gave a setup slack of 0.880 ns and hold
0.210 ns by its own extraction, leads of 0.214 to 0.292 ns on all eleven
ports, skew 0.426 ns and insertion 2.476 ns, with global routing ending at
1 track of overflow on 1 edge and no DRC error.

signoff-2.1
-----------

signoff-2.1 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
d012643 with an empty build folder, beside a CI run. ``make release-1.5``
rebuilt releases 1.1 to 1.5 with their final DEF MD5s (1.5's
5603b034f5e3278dde6af409ea0995cf), and sign-off passed::

    PASS  frozen       3 of 3 items passed, 315 s
    PASS  power        7 of 7 items passed, 630 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1664 s
    SIGNOFF PASS fde_2_1: 31 passed; not applicable: rebuilt, levels, record

``record`` wrote 19 figures. Every own check then passed on the same build,
among them::

    check: func slow clk_core: 8970 sinks, insertion 2.050 to 2.476 ns, skew
    0.426 ns check: func slow u_chip_buf.u_macro port B: lead 0.292 ns on 87
    registers check: symbol reset to the symbol port at slow, 20 pins, worst
    slack 6.389 ns at sym_i[4], output delay 10.4 ns check: the latency and
    symbol port runs fail on release 2.0's RTL, as they must scan capture:
    pass, 76232 of 76232 chained bits compared (100.00%) over 8 patterns,
    all equal to the RTL trace-compare: 21 passed, 0 failed in 58 s on 4
    threads

The views agreed with sign-off's timing within 2.8 ps in every mode and
corner. Utilization was reported as its listed miss (54.4%). The whole make
took 76 minutes. The final DEF has the MD5 ae07ea8787c68be7cbf469bffa1e5815
and the GDS 7177d4c52fea4341d022473278099bea.

The worst setup path at the slow corner runs in the weight unit
(``u_weight.h_delay[6][25]`` to ``u_weight.scaled_re[32]``, 0.590 ns). The
worst hold at the fast corner lies at the data input of the 256-word delay
line's macro (0.091 ns). The worst functional setup at the fast corner is
``por_n`` into the symbol reset's bypass multiplexer (1.564 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-2.0)
     - Release 2.1 (signoff-2.1)
   * - setup, func slow, ns
     - 0.323
     - 0.590
   * - hold, func fast, ns
     - 0.116
     - 0.091
   * - setup, shift slow (capture the same), ns
     - 17.320
     - 17.172
   * - hold, shift fast (capture the same), ns
     - 0.116
     - 0.117
   * - skew, clk_core and with clk_axi, slow, ns
     - 0.482
     - 0.426
   * - insertion, clk_core, slow, ns
     - 2.609
     - 2.476
   * - SRAM clock leads, slow, ns
     - 0.222 to 0.285
     - 0.214 to 0.292
   * - power at the workload, mW
     - 45.9
     - 46.0
   * - IR drop, worst rail
     - 0.069%
     - 0.072%
   * - synthesized cells
     - 61,543
     - 61,672
   * - flip-flops in chains
     - 9,515
     - 9,529
   * - utilization of the L-shaped core
     - 54.3%
     - 54.4% (1,260,823 um2 of cells)
   * - wire length, mm
     - 3,801
     - 3,773
   * - latency after a retune or gap, cycles
     - up to 2,858
     - 2,342 to 2,352
   * - backlog interval behind a restart, cycles
     - up to 2,255
     - 1,755

Runs after signoff-2.1
----------------------

The latency bench then gained the ``gap_edge`` runs (841a110). With gaps of
69 chip periods one pilot pass starts exactly 541 cycles after a received
pass whose spectrum is pending, the last cycle allowed, and with gaps of 70
one is due at 542 and waits. A probe in the scheduler, not kept in the
tree, read these ages, and showed that with the limit at 542 that pilot
pass starts and the inverse pass waits one cycle (at 545, two cycles at a
start of 543). The new fault ``pilot_latest_542`` puts that limit into the
RTL, and ``make latency-runs`` then fails on ``gap_edge`` with gaps of 70.
``make trace-compare`` compared 23 runs, both ``gap_edge`` runs differing
from release 2.0 only in the listed symbol timing. The RTL and the layout
did not change.

drc-extra-21
------------

drc-extra-21 ran sign-off's drc with the kit's extra rules on signoff-2.1's
GDS (``make drc-extra``, 862 rules, 39 minutes on eight threads beside other
runs) and found nothing::

    PASS  drc          3 of 3 items passed, 2351 s

Density was not checked.

release-2.1
-----------

release-2.1 was ``make signoff`` on a clean clone of 0195b95 with an empty
build folder and no ``--record``, beside a CI run for its first half, then
``signoff run signoff/fde_2_1.toml --release`` on its build. Every earlier
release's final DEF came out with its MD5 again, and release 2.1's final DEF
equals signoff-2.1's (MD5 ae07ea8787c68be7cbf469bffa1e5815). The GDS
differs from signoff-2.1's only in the dates of its library and structure
records (533 records), which the merge writes. Sign-off passed with the
recorded figures and the seventh fault::

    PASS  faults       7 of 7 items passed, 2090 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fde_2_1: 32 passed; not applicable: rebuilt, levels

Every own check passed as in signoff-2.1, the trace comparison now over 23
runs::

    trace-compare: 23 passed, 0 failed in 72 s on 4 threads

``make signoff`` took 90 minutes. ``signoff run signoff/fde_2_1.toml
--release`` then passed on the same build with ``tb/pending`` empty in 56
minutes::

    PASS  faults       7 of 7 items passed, 1725 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fde_2_1: 32 passed; not applicable: rebuilt, levels

CI on a clean clone of 0195b95 with an empty HOME passed beside it.

What failed or went unchecked
-----------------------------

- ``make picture`` failed once when started beside ``make paths`` in the
  same build folder, since both remade the synthesis stamp at once; alone it
  passed on the unchanged DEF.
- No run puts a ``pipe_en`` stall at the 541-cycle limit, and the jump's
  length for code index 0 was not derived again (review R15-1 and R15-2).
- The symbol port run has no cell delays. The delay from the synchronizer
  to the ports is checked only by ``make sym-reset-timing``.
- Density was not checked. The GDS is not byte for byte reproducible
  because of its record dates, so the release is identified by its DEF's
  MD5 and the GDS by its content.
