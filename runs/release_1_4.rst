Release 1.4, run release-1.4
============================

release-1.4 is a clean checkout of commit e5c208e with an empty build
folder: ``make signoff`` (release 1.1's layout rebuilt by the flow, release
1.2's ECO on it, release 1.3's scan ECO on that, release 1.4's metal ECO on
that, the views, the full sign-off with ``signoff/fde_1_4.toml`` and our own
checks), then ``signoff run signoff/fde_1_4.toml --release --out
build/signoff-release`` on the same build.

Every start layout had the MD5 of its release before the next ECO took it:
release 1.1's final DEF 1daf7ca570a3636c1942c629628a11d7, release 1.2's
12baf1069948335240393cce3fdceff3 and release 1.3's
a313a0321d24d0b07b1f0e2169bf00a3. The metal ECO's final DEF came out
byte-identical to metal-eco-1's (81164129300256cb366743d60245dda6), so the
figures, mask table, paths, spare stock and power of ``metal_eco_1.rst``
stand for this run::

    metal eco: start layout is the final DEF of commit a86c417 (MD5 a313a0321d24d0b07b1f0e2169bf00a3)
    eco figures: cells added 0 (spares and their ties 0), removed 0, resized 0, moved 0
    eco figures: nets rerouted 28 of 76862, nets removed 0
    mask table: 9 of 35 layers differ: 8/0 Metal1.drawing, 10/0 Metal2.drawing, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing, 49/0 Via3.drawing, 50/0 Metal4.drawing, 66/0 Via4.drawing, 67/0 Metal5.drawing

``make signoff`` gave SIGNOFF PASS (32 passed: ``frozen`` against release
1.3's final DEF with ``base_layers``, ``goals`` of no cell added, removed,
moved or resized, ``faults`` with release 1.3's scheduler planted, and
``record`` compared with metal-eco-1's figures and within them), and every
own check printed its pass line: the four-state check, the scan shift
through all 16 chains, the views (abstract, GDS and netlist ports; block
and netlist at each corner), clock trees in func and shift at the slow and
fast corners, Gray counts at both corners, the scan chains (and their
required failure on release 1.2's layout), the utilization of release 1.1's
layout (53.8%, the ECOs' 54.8% reported), the equivalence of the metal
ECO's database with release 1.4's RTL (``EQUIVALENT``), and the listed miss
``withdraw``, which fails on release 1.4's RTL as recorded. It took 39
minutes on 8 threads.

The release run, 28 minutes::

    PASS  lock 1 of 1, design 14 of 14, size 2 of 2, bench 19 of 19, placement 3 of 3
    PASS  structure 7 of 7, grid 7 of 7, antenna 1 of 1, parasitics 3 of 3, electrical 19 of 19
    PASS  crossings 12 of 12, slack 42 of 42, corners 12 of 12, equiv 6 of 6, mutants 2 of 2
    PASS  macros 19 of 19, coverage 5 of 5, frozen 8 of 8, exceptions 3 of 3, clocks 19 of 19
    PASS  constrained 19 of 19, sdc 24 of 24, gatesim 24 of 24, power 7 of 7, routing 6 of 6
    PASS  ir 2 of 2, lvs 13 of 13, drc 3 of 3, rtl 7 of 7, goals 8 of 8, faults 1 of 1, record 21 of 21
    SIGNOFF PASS fde_1_4: 32 passed; not applicable: rebuilt, levels

``signoff/pending`` is empty.

CI on a clean clone of ad05395 (e5c208e and a README change) with an empty
HOME passed in 16 minutes, while this run used the other cores: the
function checks of release 1.4's RTL and testbench (lock not applicable
there, since the clone has no lock beside it; design, bench, coverage,
mutants), the unit checks with all three patches (49 passed, no listed
miss), the long-stop run failing on release 1.1's RTL, ``long_phase`` and
``withdraw`` failing on release 1.3's, and release 1.1's flow through
placement with its equivalence proof, early sign-off and floorplan check.

Not run: sign-off's gate-level simulation and release bars on the
``long_stop``, ``axi_reset_stop`` and ``long_phase`` runs, which are extra
benches; capture cycles in test mode; the runs that review findings R11-5
to R11-7 propose. The listed miss ``withdraw`` (R11-1) fails as recorded.
