Release 1.4, run metal-eco-1
============================

metal-eco-1 is the metal-only ECO of release 1.4 built by ``make`` on the
working build folder from the committed scripts, with the sign-off run
``signoff run signoff/fde_1_4.toml --record`` and ``make checks`` on it.
The working build had rebuilt release 1.1's layout from its floorplan that
day, then release 1.2's ECO and release 1.3's scan ECO, whose final DEFs
came out with the MD5s of commits 46cdba8, e78138a and a86c417. Sign-off
gave SIGNOFF PASS (31 passed; ``frozen`` against release 1.3's final DEF
with ``base_layers``, ``goals`` of no cell added, removed, moved or resized,
and ``faults`` among them), and every own check passed, the equivalence
proof of the ECO's database, the scan chains and the listed miss
``withdraw`` among them.
``runs/signoff.csv`` gets its rows for ``fde_1_4`` from this run. The clean
checkout that confirms it is run release-1.4 (``release_1_4.rst``).

The change
----------

Releases 1.2 and 1.3 lost 1,024 windows, neither processed nor counted,
when a long stop of a multiple of 1,024 groups ended with the chip domain's
Gray update reaching the scheduler between its third and fifth settling
cycles (the listed miss ``long_down``). The scheduler now settles again when
a group arrives during the settling cycles of a stop whose registered
distance is 512 or more, so the turns and the first decision use the same
sample (specification, Long stop). The ID reads 0x4644_0140. The RTL change
is ``eco/fde_1_4.patch``, applied to a copy after the patches of releases
1.2 and 1.3.

The review of the changed section found a second fault from release 1.2
(R11-1, a request withdrawn at the halt edge). A first fix in the stop
controller, four more spare cells, routed and proved equal to its RTL, was
reviewed again and taken out because it could erase the count of a stop
that had just ended (R12-1). R11-1 stays a listed miss.

The logic that differs
----------------------

``make metal-diff`` compares the patched RTL's netlist with release 1.3's
database register by register (signatures of random simulation, with
registers, macros and ports paired by name)::

    registers paired: 9995
    registers only in the database: 95   (the spare flip-flops)
    pins reconnected: 39

The 39 register inputs are ``u_regs.axi_rdata[5]`` and ``[6]``,
``u_sched.blank_owed``, ``u_sched.restart_owed``, the three bits of
``u_sched.settle_count`` and the 32 bits of ``u_sched.windows_skipped``. A
copy of their cones from the new netlist would take 137 gates. The gate
list ``eco/fde_1_4_gates.txt`` makes the same change with 7 gates of the
spare kinds, because each change sits on one net that those registers
share: the settle count's load, the turns' enable and two read-data bits.

Spare cells used
----------------

``eco/metal_edit.tcl`` places each gate in the free spare cell of its kind
in the group nearest to its pins and to the gates it joins, and moves the
listed input pins to it. The distance is from the group's centre to the
farthest pin that the gate joins (``build/metal/metal_cells.csv``).

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Spare cell
     - Group centre (um)
     - Farthest pin (um)
   * - ``moved``: a group arrived (bit 0 of the distance), stop of 512 or more
     - xor2
     - ``spare_0_4_2_xor``
     - (894.5, 579.9)
     - 134.4
   * - ``moved_n``
     - nand2
     - ``spare_0_3_2_nand``
     - (729.6, 565.5)
     - 277.1
   * - ``turns_off``: no turns counted in a pass that settles again
     - mux2
     - ``spare_0_3_2_mux``
     - (729.6, 565.5)
     - 166.3
   * - ``again``: settle again in settling cycles 4 and 5
     - nor2
     - ``spare_add5_nor``
     - (597.7, 447.6)
     - 112.6
   * - ``settle_load``
     - a21o
     - ``spare_add5_and_or``
     - (597.7, 447.6)
     - 97.1
   * - ``settle_load_n``
     - inv
     - ``spare_add5_inverter``
     - (597.7, 447.6)
     - 100.0
   * - ``id_bit6``: ID bit 6 at word 0
     - a21o
     - ``spare_0_2_0_and_or``
     - (521.1, 110.1)
     - 184.3

ID bit 5 is cleared by taking the word-0 term's pin of its read mux
(``eco_cell_1116/C1``) to the tie-low net of ``spare_0_3_1``, 137.4 um
away. No spare flip-flop is used, so the scan chains are those of release
1.3. The replaced logic stays in place: the old load of the settle count
still drives its inverter, and the old turns' enable input of the turned
decode is left on its inverter.

Routing
-------

The 28 nets whose pins changed are routed with every other net's wiring
held as special wiring (the tools' notes give the method). A first route
through the router's incremental mode moved 26 neighbouring nets as well,
some on Metal5. Five of the nets that the fix joins ran on Metal5 in
release 1.3 (``stop_distance[0]`` and ``[9]``, bit 0 of the distance, bit 2
of the settle count and the word-0 decode), and their old wiring goes with
them, so Metal5 and Via4 change. A gate list that joined none of them (8
cells, bit 0 of the sample from its register's data input, bit 9 from its
buffer, the distance's bit 0 inverted, ID bit 5 by a mux at its register)
would have kept Metal5, but did not route: six spacing faults to fixed
shapes at the pins of the spare ``mux2`` cells and of ``spare_0_2_0`` were
left with its nets on Metal1 to Metal4, and six with the used groups' tie
nets routed again on Metal1 to Metal5. The list above routed with no
violation left; the script stops on any that is.

Masks
-----

``eco/mask_table.py`` compares every GDS layer of the final layout with
release 1.3's (``runs/metal_eco_1_masks.rst``, generated). Nine layers
differ: Metal1 to Metal5 and Via1 to Via4, with 215 um2 of Metal5 changed. Activ, GatPoly, Cont and every
other base layer, the pin and text layers, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are unchanged. Sign-off's ``frozen`` check compares the same
with ``base_layers`` (same cells in the same places, fill included) and the
layers TopMetal1, TopVia1, TopMetal2 and TopVia2.

.. include:: metal_eco_1_masks.rst

Timing
------

Sign-off's figures, by mode and corner, before (release 1.3, sign-off's
timing of the same final DEF as release-1.3) and after:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - release 1.3
     - metal-eco-1
   * - setup, func slow / typical / fast
     - 0.301 / 0.991 / 1.335
     - 0.308 / 0.991 / 1.335
   * - hold, func slow / typical / fast
     - 0.220 / 0.152 / 0.091
     - 0.220 / 0.152 / 0.091
   * - setup, shift slow / typical / fast
     - 15.91 / 17.11 / 17.79
     - 15.91 / 17.11 / 17.79
   * - hold, shift slow / typical / fast
     - 0.194 / 0.151 / 0.118
     - 0.194 / 0.152 / 0.118

The worst setup paths are still the scheduler's turn count into
``WINDOWS_SKIPPED`` (``scripts/worst_paths.py``)::

    0.3078  clk_core  u_sched.turns[0] -> u_sched.windows_skipped[17]
    0.3382  clk_core  u_sched.turns[0] -> u_sched.windows_skipped[15]
    0.3597  clk_core  u_sched.turns[0] -> u_sched.windows_skipped[31]

The fix does not lie on them. The gate that stops the turns in a second
pass takes bit 0 of the distance, which comes from the subtractor's first
stage, and not bit 9. Bit 9 arrives at 5.97 ns on sign-off's extraction,
where the turns' enable has about 6.8 ns, so two more gates and the wire
to a spare group would have left it with about 0.1 ns (estimated from the
arrival, not routed). ``make metal-paths`` gives the worst paths into the
registers whose logic the fix changes, before and after, on the flow's
extraction and on sign-off's (its SPEF of the slow corner for both
corners, given as ``PATHS_SPEF_BEFORE`` and ``PATHS_SPEF``), and through
each used spare cell:

.. list-table::
   :header-rows: 1

   * - Into
     - func slow setup, flow / sign-off, before
     - after
     - func fast hold, flow / sign-off, before
     - after
   * - ``windows_skipped``
     - 0.548 / 0.300
     - 0.548 / 0.307
     - 0.291 / 0.297
     - 0.291 / 0.297
   * - ``settle_count``
     - 6.299 / 6.297
     - 4.396 / 4.219
     - 0.287 / 0.282
     - 0.294 / 0.296
   * - ``restart_owed``, ``blank_owed``
     - 4.487 / 4.409
     - 3.758 / 3.535
     - 0.306 / 0.311
     - 0.307 / 0.312
   * - ``axi_rdata[5]``, ``[6]``
     - 5.299 / 5.112
     - 4.951 / 4.727
     - 0.324 / 0.345
     - 0.324 / 0.345

Through the used spare cells, on sign-off's extraction, the worst setup
slack is 1.392 ns (func slow, from ``u_sched.window[0]`` through
``moved``, ``moved_n`` and ``turns_off`` into ``windows_skipped[13]``) and
the worst hold slack 0.327 ns (shift fast, through ``settle_load`` into
the settle count). The setup slack of the scheduler's paths into the
settle count fell from 6.3 to 4.2 ns, far from the worst paths. No repair
was needed, so no spare cell went to timing and no route to repair.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - metal-eco-1
   * - clk_core skew, insertion (own check, slow)
     - 0.447 ns, 2.251 ns
     - 0.447 ns, 2.251 ns
   * - clk_axi insertion (own check, slow)
     - 2.214 ns
     - 2.215 ns
   * - clk_scan skew (own check, slow)
     - 0.463 ns
     - 0.463 ns
   * - Gray spread, SRAM clock leads (own checks)
     - 0.222 ns, 0.208 to 0.297 ns
     - 0.222 ns, 0.208 to 0.297 ns
   * - IR drop, VSS
     - 0.096%
     - 0.096% (1.15 mV)
   * - power at the workload
     - 91.2 mW
     - 91.2 mW
   * - cells placed / synthesized
     - 77,016 / 61,717
     - 77,016 / 61,754 (release 1.4's RTL)
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - against release 1.2: 172, 0, 222, 464; 1,197
     - against release 1.3: 0, 0, 0, 0; 28
   * - flip-flops in chains, longest chain
     - 9,948 of 9,948, 624
     - 9,948 of 9,948, 624 (unchanged)
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.72% / 99.17%, three arms excluded
     - 99.72% / 99.18%, two arms excluded
   * - bench_block_cycles, block_latency_cycles
     - 1,755, 2,352
     - 1,755, 2,352

The downward correction of the turns is now reached by the top-level run
``long_phase``, so its coverage exclusion is dropped.

Spare stock
-----------

``scripts/spare_stock.tcl`` (``build/metal/spare_stock.csv``) counts what is
left: 95 groups, 91 with every cell free, 7 cells in use in four groups
(``spare_0_2_0``, ``spare_0_3_2``, ``spare_0_4_2``, ``spare_add5``), all 95
spare flip-flops free.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups within 150 um of one of its cells
     - Of them with every cell free
   * - scheduler (``u_sched``)
     - 13
     - 9 (``spare_0_3_0``, ``spare_0_2_1``, ``spare_0_3_1``, ``spare_0_4_1``,
       ``spare_0_5_2``, ``spare_0_3_3``, ``spare_0_4_3``, ``spare_0_5_3``,
       ``spare_add6``)
   * - stop controller (``u_clkrst``)
     - 14
     - 10
   * - register file (``u_regs``)
     - 5
     - 3 (``spare_0_3_0``, ``spare_0_2_1``, ``spare_0_3_1``)

The farthest row point from a group with every cell free is 223.4 um away,
at (520, 17) at the south edge, below ``spare_0_2_0``; the partly used
groups still hold a free flip-flop, buffer and most logic kinds.

Tests
-----

``long_down`` passes in the unit suite (``make metal-unit``: 49 passed, no
listed miss). The top-level run ``long_phase`` (30 s alone) runs as an
extra bench and fails on release 1.3's RTL, as does ``withdraw`` (``make
long-phase-base``)::

    BENCH FAIL ... stop 1 (1024 groups): WINDOWS_SKIPPED rose by 0 (from 0 to 0), expected 1024, ...
    BENCH FAIL ... withdrawal 11: WINDOWS_SKIPPED reads 1536, 512 before it

``withdraw`` fails on release 1.4's RTL too, at the same withdrawal, and
``make withdraw-miss`` requires that as the listed miss of R11-1. Sign-off's
fault ``release_1_3_scheduler`` planted release 1.3's scheduler in a copy
and saw ``FAIL  sched_standins/long_down``. ``make metal-equivalence``
proved the ECO's database equal to release 1.4's RTL.

Not run or open
---------------

- The kit's extra DRC rules ran clean on this layout in run drc-extra-14
  (``make drc-extra``, 862 rules, 0 violations, 40 minutes); density was
  not checked.
- Review finding R11-1 (a request withdrawn at the halt edge) stays open
  as the listed miss ``withdraw``; R11-5 to R11-7 have no run.
- Metal5 and Via4 are in the mask set, because five nets that the fix joins
  run on Metal5 and a gate list that avoided them did not route.
- The equivalence proofs and timing of the first fix of R11-1 (four more
  spare cells, routed and proved equal to its RTL) are not kept, since that
  fix was taken out.
