Release 1.5, run release-1.5
============================

release-1.5 is a clean checkout of commit 9cb5ca7 with an empty build
folder: ``make signoff`` (release 1.1's layout rebuilt by the flow, release
1.2's ECO on it, release 1.3's scan ECO on that, release 1.4's metal ECO on
that, release 1.5's second metal ECO on that, the views, the full sign-off
with ``signoff/fde_1_5.toml`` and our own checks), then ``signoff run
signoff/fde_1_5.toml --release --out build/signoff-release`` on the same
build.

Every start layout had the MD5 of its release before the next ECO took it:
release 1.1's final DEF 1daf7ca570a3636c1942c629628a11d7, release 1.2's
12baf1069948335240393cce3fdceff3, release 1.3's
a313a0321d24d0b07b1f0e2169bf00a3 and release 1.4's
81164129300256cb366743d60245dda6. The second metal ECO's final DEF came out
byte-identical to metal-eco-2's (5603b034f5e3278dde6af409ea0995cf), so the
figures, mask tables, paths, spare stock and power of ``metal_eco_2.rst``
stand for this run::

    metal eco: start layout is the final DEF of commit e5c208e (MD5 81164129300256cb366743d60245dda6)
    eco figures: cells added 0 (spares and their ties 0), removed 0, resized 0, moved 0
    eco figures: nets rerouted 40 of 76868, nets removed 0
    mask table: 9 of 35 layers differ: 8/0 Metal1.drawing, 10/0 Metal2.drawing, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing, 49/0 Via3.drawing, 50/0 Metal4.drawing, 66/0 Via4.drawing, 67/0 Metal5.drawing

``make signoff`` gave SIGNOFF PASS (32 passed: ``frozen`` against release
1.4's final DEF with ``base_layers``, ``goals`` of no cell added, removed,
moved or resized, ``faults`` with release 1.3's scheduler and release 1.4's
count of turns planted, and ``record`` compared with metal-eco-2's figures
and within them), and every own check printed its pass line: the
four-state check, the scan shift through all 16 chains with chain 4 at 625,
the views (abstract, GDS and netlist ports; block and netlist at each
corner, flat setup 0.219 ns func slow), clock trees in func and shift at
the slow and fast corners, Gray counts at both corners, the scan chains
with the used spare flip-flop in chain 4 (and their required failure on
release 1.2's layout), the utilization of release 1.1's layout (53.8%, the
ECOs' 54.8% reported), the equivalence of the second metal ECO's database
with release 1.5's RTL (``EQUIVALENT``), and ``withdraw`` and ``pilot_stop``
failing on release 1.4's RTL (``make stop-runs-base``). It took 65 minutes
on 8 threads, 20 of them in the faults, whose core unit bench now takes
about 10 minutes a copy.

The release run, 40 minutes, begun while ``make signoff`` ran its own
checks::

    PASS  lock 1 of 1, design 14 of 14, size 2 of 2, bench 19 of 19, placement 3 of 3
    PASS  structure 7 of 7, grid 7 of 7, antenna 1 of 1, crossings 12 of 12, parasitics 3 of 3
    PASS  electrical 19 of 19, slack 42 of 42, corners 12 of 12, equiv 6 of 6, mutants 2 of 2
    PASS  macros 19 of 19, frozen 8 of 8, clocks 19 of 19, exceptions 3 of 3, constrained 19 of 19
    PASS  sdc 24 of 24, coverage 5 of 5, gatesim 24 of 24, power 7 of 7, routing 6 of 6
    PASS  ir 2 of 2, lvs 13 of 13, drc 3 of 3, rtl 7 of 7, goals 8 of 8, faults 2 of 2, record 21 of 21
    SIGNOFF PASS fde_1_5: 32 passed; not applicable: rebuilt, levels

``signoff/pending`` is empty.

CI on a clean clone of 9cb5ca7 with an empty HOME passed in 12.5 minutes,
while this run used the other cores: the function checks of release 1.5's
RTL and testbench (lock not applicable there, since the clone has no lock
beside it; design, bench, coverage, mutants), the unit checks with all four
patches (55 passed, no listed miss), the long-stop run failing on release
1.1's RTL, ``long_phase`` and ``withdraw`` failing on release 1.3's,
``withdraw`` and ``pilot_stop`` passing with the scheduler probe on release
1.5's, and release 1.1's flow through placement with its equivalence proof,
early sign-off and floorplan check.

Not run: sign-off's gate-level simulation and release bars on the
``long_stop``, ``axi_reset_stop``, ``long_phase`` and ``withdraw`` runs,
which are extra benches, and on ``pilot_stop``, which runs only in CI;
capture cycles in test mode; a run for review finding R13-8.
