Release 1.5, run metal-eco-2
============================

metal-eco-2 is the second metal-only ECO, that of release 1.5, built by
``make metal2-eco`` on the working build folder from the committed scripts,
with ``make views``, the sign-off run ``signoff run signoff/fde_1_5.toml
--record`` and ``make checks`` on it. The working build held releases 1.1
to 1.4 as the release runs had built them, and ``make`` rebuilt release
1.4's metal stage from the committed scripts that day, with the same
database. Release 1.4's final DEF had the MD5 of commit e5c208e. Sign-off passed 30
checks (``frozen`` against release 1.4's final DEF with ``base_layers``,
``goals`` of no cell added, removed, moved or resized, and both ``faults``
among them). Its ``macros`` check stopped with an error, because ``make
checks``, started beside it, copied the release's sources again while the
check read them (``No such file or directory:
.../metal2/src/rtl/fde_sym_fifo.sv``); ``signoff run signoff/fde_1_5.toml
--only macros`` on the same build then passed it. Every own check passed.
``runs/signoff.csv`` gets its rows for ``fde_1_5`` from this run. The
clean checkout that confirms it is run release-1.5 (``release_1_5.rst``).

The change
----------

A stop request withdrawn so that the registered request fell at the clk_axi
edge at which the scheduler halts left the scheduler idle for one core
cycle between two clk_axi edges. The stop controller never saw the idle
flag and kept the count of the last stop that it saw, and the scheduler
took turns from it (review R11-1). Every other halt contains a clk_axi edge
with the request still registered, where the controller restarts its count,
so the controller's registered copy of the idle flag, read as settling
begins, tells the two apart. The scheduler keeps it in a new register,
``halt_seen``, and counts turns only when it is set. It also clears its
pilot and jump flags when it counts turns, since both compare the window
index modulo 1,024 and served a restart window after a stop of ``1024 t``
to ``1024 t + 2`` groups with a pass made before a ``SEED`` write (R11-6).
The ID reads 0x4644_0150. The change is ``eco/fde_1_5.patch``, applied to a
copy after the patches of releases 1.2 to 1.4. The specification's section
Long stop and the interface's table of requests that meet give the
release's behaviour, and the review of both (R13-1 to R13-10) found nothing
serious.

The logic that differs
----------------------

``make metal2-diff`` compares release 1.5's netlist with release 1.4's
database register by register::

    registers paired: 9995
    registers added: 1
      added register u_sched.halt_seen$_DFFE_PN0P_ (sg13g2_dfrbpq_1)
    registers only in the database: 95   (the spare flip-flops)
    pins reconnected: 38
    gates added: 111

The 38 register inputs are ``u_regs.axi_rdata[4]``, ``blank_owed``,
``restart_owed``, ``pilot_held``, ``jump_held``, the 32 bits of
``WINDOWS_SKIPPED`` and ``u_weight.den[27]``, whose input reads other
registers in synthesis and is left as it is, as in release 1.4's list. The
gate list ``eco/fde_1_5_gates.txt`` makes the change with one flip-flop and
five gates: the turned decode of release 1.4 takes ``halt_seen`` through
the input of its ``turns_off`` mux, and each flag's hold term and read-data
bit 4 take one a21o.

Spare cells used
----------------

``eco/metal_edit_flop.tcl`` places each gate and the flip-flop in the free
spare cell of its kind in the group nearest to what it joins, as release
1.4's script does, and joins the flip-flop's clock, clear, scan data and
scan enable (``build/metal2/metal_cells.csv``). Distances are from the
group's centre to the farthest pin that the cell joins, and for the joins
from the flip-flop to the driver or neighbour.

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Spare cell
     - Group centre (um)
     - Farthest pin (um)
   * - ``halt_seen``
     - sdfrbp_1
     - ``spare_add5_flop``
     - (598.6, 447.6)
     - 0.0 (joins only cells of its group)
   * - ``seen_next``: the controller's idle flag as settling begins
     - mux2
     - ``spare_add5_mux``
     - (598.6, 447.6)
     - 136.0
   * - ``any_seen_n``: turns only after a seen halt
     - nand2
     - ``spare_add5_nand``
     - (598.6, 447.6)
     - 261.1
   * - ``pilot_keep``: pilot flag cleared with the turns
     - a21o
     - ``spare_0_3_2_and_or``
     - (729.8, 565.4)
     - 210.6
   * - ``jump_keep``: jump flag cleared with the turns
     - a21o
     - ``spare_0_3_1_and_or``
     - (726.9, 331.4)
     - 190.2
   * - ``id_bit4``: ID bit 4 at word 0
     - a21o
     - ``spare_0_3_0_and_or``
     - (722.2, 112.8)
     - 198.7

.. list-table::
   :header-rows: 1

   * - Join of ``spare_add5_flop``
     - Net and driver
     - Loads before, after
     - Distance (um)
   * - clock
     - ``clknet_leaf_111__000481_`` from ``clkbuf_leaf_111__000481_``
       (buf_2), a leaf of the gated core clock behind
       ``u_clkrst.u_core_gate``; ``halted``'s own leaf had 8 loads
     - 5, 6
     - 72.5
   * - clear
     - ``net6331`` from ``rebuffer6331``, the core reset's tree below
       ``u_clkrst.u_core_reset.u_bypass_mux``
     - 6, 7
     - 8.5
   * - scan data in
     - ``u_lags.noise_new[22]``, chain 4
     - 3, 4
     - 2.4
   * - scan data out
     - to ``u_lags.lag_done``, chain 4, element 560
     - 
     - 5.0
   * - scan enable
     - ``net1510`` from ``rebuffer1510``; the link's own scan-enable nets
       had 8 loads
     - 3, 4
     - 9.0

Chain 4 grows from 624 to 625 flip-flops. The best link that kept every
chain at 624 (chain 15, between two bits of the turn count) would have
added 248 um of chain wire. The tie nets that the cells leave stay with
their tie cells. The replaced logic stays in place, disconnected at the
pins that moved.

Routing
-------

With every other net's wiring held, the router stopped at eight violations
at five places, each a pin of a used spare cell under another net's held
wiring on Metal1 or Metal2 (two of the places involve only gates). The
edit therefore routes again, besides the 29 nets whose pins changed, the 14
nets whose Metal1, Metal2 or Via1 wiring lay within 0.1 um of a changed
pin. The 43 nets routed with no violation left (the tools' notes quote the
router), and 40 of them differ from release 1.4's::

    eco figures: cells added 0 (spares and their ties 0), removed 0, resized 0, moved 0
    eco figures: nets rerouted 40 of 76868, nets removed 0

Masks
-----

``eco/mask_table.py`` compares every GDS layer with release 1.4's
(``metal_eco_2_masks.rst``) and with release 1.3's
(``metal_eco_2_masks_1_3.rst``), both generated. Against either, Metal1 to
Metal5 and Via1 to Via4 differ and every other layer is unchanged. Against
release 1.4 the areas that differ are 1.5 um2 of Metal1, 190 of Metal2, 455
of Metal3, 449 of Metal4 and 92 of Metal5. Metal5 changes because two of
the rerouted nets (``u_est.noise[23]`` and the controller's registered idle flag) ran
on it and three others now do. Sign-off's ``frozen`` check against release
1.4's final DEF finds the base layers, pins, pin order, outline, TopMetal1,
TopVia1, TopMetal2 and TopVia2 unchanged.

.. include:: metal_eco_2_masks.rst

.. include:: metal_eco_2_masks_1_3.rst

Timing
------

Sign-off's figures by mode and corner, before (release 1.4) and after:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - release 1.4
     - metal-eco-2
   * - setup, func slow / typical / fast
     - 0.308 / 0.991 / 1.335
     - 0.305 / 0.991 / 1.335
   * - hold, func slow / typical / fast
     - 0.220 / 0.152 / 0.091
     - 0.220 / 0.152 / 0.091
   * - setup, shift slow / typical / fast
     - 15.91 / 17.11 / 17.79
     - 15.91 / 17.11 / 17.79
   * - hold, shift slow / typical / fast
     - 0.195 / 0.152 / 0.118
     - 0.195 / 0.152 / 0.098

The same figures on the router's extraction scaled to each corner, as the
hand-off views carry it (flat timing of the views read back by ``make
check-views``, slow / typical / fast):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - release 1.4
     - metal-eco-2
   * - setup, func
     - 0.222 / 0.990 / 1.338
     - 0.219 / 0.990 / 1.338
   * - hold, func
     - 0.224 / 0.157 / 0.083
     - 0.224 / 0.157 / 0.083
   * - setup, shift
     - 15.883 / 17.105 / 17.801
     - 15.884 / 17.105 / 17.801
   * - hold, shift
     - 0.224 / 0.178 / 0.119
     - 0.224 / 0.170 / 0.092

The worst setup path is still the turn count into ``WINDOWS_SKIPPED``
(``u_sched.turns[0]`` to ``windows_skipped[17]``), 3 ps worse. The worst
hold in shift mode is now the new scan link from ``u_lags.noise_new[22]``
into the flip-flop's scan input, 0.098 ns. ``make metal2-paths`` gives the
worst paths into the registers whose logic changes and through every used
spare cell, before and after, on the flow's extraction and on sign-off's
(its SPEF of each corner). The flow's extraction has nominal capacitance,
sign-off's 1.12 times it at the slow corner and 0.88 at the fast one, so
the flow's setup figures read higher (integration notes, Timing figures of
the views).

.. list-table::
   :header-rows: 1

   * - Into
     - func slow setup, before, flow / sign-off
     - after, flow / sign-off
     - func fast hold, before, flow / sign-off
     - after, flow / sign-off
   * - ``windows_skipped``
     - 0.548 / 0.307
     - 0.548 / 0.304
     - 0.291 / 0.282
     - 0.291 / 0.282
   * - ``settle_count``
     - 4.396 / 4.219
     - 4.396 / 4.331
     - 0.294 / 0.287
     - 0.297 / 0.290
   * - ``restart_owed``, ``blank_owed``
     - 3.758 / 3.535
     - 3.426 / 3.183
     - 0.307 / 0.301
     - 0.307 / 0.300
   * - ``pilot_held``, ``jump_held``
     - 2.959 / 2.918
     - 2.956 / 2.914
     - 0.266 / 0.262
     - 0.268 / 0.263
   * - ``axi_rdata[4]``
     - 5.320 / 5.131
     - 4.837 / 4.614
     - 0.336 / 0.325
     - 0.470 / 0.448

The new flip-flop, on the flow's extraction and on sign-off's:

.. list-table::
   :header-rows: 1

   * - ``spare_add5_flop``
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - data input, setup / hold
     - 6.189 / 6.190 setup
     - 0.266 / 0.262 hold
     - 36.93 / 36.98 setup
     - 0.221 / 0.238 hold
   * - scan input, hold
     -
     - 0.091 / 0.098
     -
     - 0.091 / 0.098
   * - clear, recovery / removal
     - 5.662 / 5.632 recovery
     - 0.692 / 0.665 removal
     - 25.03 / 24.94 recovery
     - 1.050 / 1.030 removal
   * - from its output, worst setup / hold
     - 2.758 / 2.460 setup
     - 0.189 / 0.170 hold
     - 33.48 / 33.18 setup
     - 0.189 / 0.170 hold

Through the used spare cells, on sign-off's extraction, the worst setup
slack is 2.236 ns (func slow, ``turns_any`` through ``any_seen_n`` into
``windows_skipped[7]``) and the worst hold slack 0.098 ns (the scan link
above). No repair was needed, so no spare cell went to timing.

Clock of the new flip-flop
--------------------------

The gated core clock gained one sink (9,364 to 9,365). Our clock check
gives the same insertion and skew to the picosecond before and after:

.. list-table::
   :header-rows: 1

   * - clk_core (own check)
     - release 1.4
     - metal-eco-2
   * - slow: insertion, skew
     - 1.804 to 2.251 ns, 0.447 ns
     - 1.804 to 2.251 ns, 0.447 ns
   * - fast: insertion, skew
     - 0.784 to 0.968 ns, 0.185 ns
     - 0.784 to 0.968 ns, 0.185 ns
   * - clk_core with clk_axi, slow
     - 0.447 ns
     - 0.447 ns

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4 (metal-eco-1)
     - metal-eco-2
   * - clk_core skew, insertion (own check, slow)
     - 0.447 ns, 2.251 ns
     - 0.447 ns, 2.251 ns
   * - clk_axi insertion (own check, slow)
     - 2.215 ns
     - 2.214 ns
   * - clk_scan skew (own check, slow)
     - 0.463 ns
     - 0.463 ns
   * - Gray spread (own check)
     - 0.222 ns
     - 0.222 ns
   * - IR drop, VDD / VSS
     - 0.072% / 0.096%
     - 0.072% / 0.096% (1.15 mV)
   * - power at the workload
     - 91.2 mW
     - 91.2 mW
   * - cells placed / synthesized
     - 77,016 / 61,754 (release 1.4's RTL)
     - 77,016 / 61,698 (release 1.5's RTL)
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - against release 1.3: 0, 0, 0, 0; 28
     - against release 1.4: 0, 0, 0, 0; 40
   * - flip-flops in chains, longest chain
     - 9,948 of 9,948, 624
     - 9,949 of 9,949, 625 (chain 4)
   * - spare flip-flops free
     - 95
     - 94
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.72% / 99.18%, two arms excluded
     - 99.72% / 99.18%, two arms excluded
   * - bench_block_cycles, block_latency_cycles
     - 1,755, 2,352
     - 1,755, 2,352
   * - views read back, flat setup func slow
     - 0.222 ns
     - 0.219 ns

Spare stock
-----------

``scripts/spare_stock.tcl`` (``build/metal2/spare_stock.csv``) counts 95
groups, 89 with every cell free, and 13 cells in use in six groups
(``spare_0_2_0``, ``spare_0_3_0``, ``spare_0_3_1``, ``spare_0_3_2``,
``spare_0_4_2``, ``spare_add5``); 94 spare flip-flops are free.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups within 150 um of one of its cells
     - Of them with every cell free
   * - scheduler (``u_sched``)
     - 13
     - 7 (``spare_0_2_1``, ``spare_0_4_1``, ``spare_0_5_2``,
       ``spare_0_3_3``, ``spare_0_4_3``, ``spare_0_5_3``, ``spare_add6``)
   * - stop controller (``u_clkrst``)
     - 14
     - 8 (``spare_0_6_0``, ``spare_0_2_1``, ``spare_0_6_1``,
       ``spare_0_5_2``, ``spare_0_7_2``, ``spare_0_4_3``, ``spare_0_5_3``,
       ``spare_add6``)
   * - register file (``u_regs``)
     - 5
     - 1 (``spare_0_2_1``)

The farthest row point from a group with every cell free is now 327.0 um
away, at (630, 17) at the south edge. The partly used groups still hold
their flip-flop (but ``spare_add5``), buffer and most logic kinds. Five of
the six have used their a21o.

Tests
-----

``make metal2-unit`` passes every short unit run (55, with the six new
runs of the core bench against the stop controller). ``long_withdraw``
fails on release 1.4's RTL on its four cases at the halt edge, and sign-off's
fault ``release_1_4_scheduler`` planted release 1.4's count of turns in a
copy and saw::

    FAIL  sched_standins/long_withdraw ...
    == 17 passed, 0 listed misses, 1 failed in 631 s

The fault ``release_1_3_scheduler`` still makes ``long_down`` fail. ``make
stop-runs`` passes ``withdraw`` and ``pilot_stop`` with the probe showing
their cases (``probe: 1 halt unseen by the stop controller``, ``probe: 5
stops counted turns, 5 with the restart window's pilot pass held from
before the stop, 0 restart windows without a pilot pass of their own``),
and ``make stop-runs-base`` sees both fail on release 1.4's RTL::

    BENCH FAIL @16428129000 cycle 1971455: window 12 after the blank window of stop 2 (1024 groups, the same code, another seed) was not delivered good

``make metal2-equivalence`` proved the ECO's database equal to release
1.5's RTL with the spare flip-flop under the name of ``halt_seen``; run
against release 1.4's RTL it gave ``NOT-EQUIVALENT`` and named the ID's
a21o. The scan shift through every chain passed with chain 4 at 625, and
failed with 31 mismatches given release 1.3's length of 624.

Not run or open
---------------

- The kit's extra DRC rules ran clean on this layout in run drc-extra-15
  (``make drc-extra``, 862 rules, 0 violations, 35 minutes on 4 cores);
  density was not checked.
- The paired equivalence run (every register paired one to one) ended
  without an answer on registers without a partner; the proof runs with
  registers free, as for the earlier ECOs.
- The R11-7 unit run resets the scheduler directly; a core soft reset
  through the registers in the settling cycles was not run, nor R13-8.
- Metal5 and Via4 are again in the mask set.
- Chain 4 is one flip-flop above the even share of release 1.3.
