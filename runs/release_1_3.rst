Release 1.3, run release-1.3
============================

release-1.3 is a clean checkout of commit a86c417 with an empty build
folder: ``make signoff`` (release 1.1's layout rebuilt by the flow, release
1.2's ECO on it, the scan ECO of release 1.3 on that, the views, the full
sign-off with ``signoff/fde_1_3.toml`` and our own checks), then ``signoff
run signoff/fde_1_3.toml --release --out build/signoff-release`` on the same
build. From scan-eco-1 (68d70e4) to a86c417 only documents, the run table
and ``runs/signoff.csv`` changed.

The rebuilt layouts had the released final DEFs: release 1.1's
(1daf7ca570a3636c1942c629628a11d7), release 1.2's
(12baf1069948335240393cce3fdceff3), and the scan ECO's final DEF came out
byte-identical to scan-eco-1's (a313a0321d24d0b07b1f0e2169bf00a3), so the
figures, chains, paths and power of ``scan_eco_1.rst`` stand for this run.

``make signoff`` gave SIGNOFF PASS (31 passed, ``frozen`` checked against
release 1.2, ``goals`` met and ``record`` compared with scan-eco-1's figures
and within them), and every own check printed its pass line: the four-state
check, the scan shift through all 16 chains with the scan ECO's lengths, the
views (abstract, GDS and netlist ports; block and netlist at each corner),
clock trees in func and shift at the slow and fast corners, Gray counts at
both corners, the scan chains (and their required failure on release 1.2's
layout, on its 133 flip-flops) and the utilization of release 1.1's layout
(53.8%), with the ECOs' 54.8% reported.

The release run::

    PASS  lock 1 of 1, design 14 of 14, size 2 of 2, bench 19 of 19, placement 3 of 3
    PASS  structure 7 of 7, grid 7 of 7, antenna 1 of 1, crossings 12 of 12, parasitics 3 of 3
    PASS  electrical 19 of 19, corners 12 of 12, slack 42 of 42, equiv 6 of 6, macros 19 of 19
    PASS  frozen 5 of 5, mutants 2 of 2, coverage 6 of 6, clocks 19 of 19, constrained 19 of 19
    PASS  exceptions 3 of 3, sdc 24 of 24, gatesim 24 of 24, power 7 of 7, routing 6 of 6
    PASS  ir 2 of 2, lvs 13 of 13, drc 3 of 3, rtl 7 of 7, goals 8 of 8, record 21 of 21
    SIGNOFF PASS fde_1_3: 31 passed; not applicable: rebuilt, levels, faults

Both runs together took 42 minutes on 8 threads. ``signoff/pending`` is empty.

CI on a clean clone of a86c417 with an empty HOME passed in 9 minutes 17 s:
the function checks of release 1.3's RTL and testbench (bench 19 of 19,
coverage, mutants), the unit checks with both patches (48 passed and the
listed miss ``long_down`` failing as recorded), the long-stop run failing on
release 1.1's RTL, release 1.1's flow through placement with its
equivalence proof, early sign-off and floorplan check.

Not run: sign-off's gate-level simulation and release bars on the
``long_stop`` and ``axi_reset_stop`` runs, which are extra benches; capture
cycles in test mode.
