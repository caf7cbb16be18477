Release 1.2, run release-1.2
============================

release-1.2 is a clean checkout of commit e78138a with an empty build
folder: ``make signoff`` (release 1.1's layout rebuilt by the flow, the ECO
of release 1.2 on it, the views, the full sign-off and our own checks), then
``signoff run signoff/fde.toml --release --out build/sig-release`` on the
same build. From eco-1 (071c57a) to e78138a the RTL patch, the ECO scripts
and the constraints did not change; the utilization check, ``make paths``
and documents did.

The rebuilt start layout's final DEF had release 1.1's MD5
(1daf7ca570a3636c1942c629628a11d7), and the ECO's final DEF came out
byte-identical to eco-1's (MD5 12baf1069948335240393cce3fdceff3), so the
figures, paths and power of ``eco_1.rst`` stand for this run.

``make signoff`` gave SIGNOFF PASS (31 passed, ``frozen`` checked and
``record`` compared with eco-1's figures and within them), and every own
check printed its pass line: the four-state check, the scan shift through
all 16 chains, the views (abstract, GDS and netlist ports; block and netlist
at each corner), clock trees in func and shift at the slow and fast
corners, Gray counts at both corners and the utilization of release 1.1's
layout (53.8%), with the ECO's 54.6% reported.

The release run::

    PASS  lock 2 of 2, design 14 of 14, size 2 of 2, bench 19 of 19, placement 3 of 3
    PASS  structure 7 of 7, grid 7 of 7, antenna 1 of 1, crossings 12 of 12, parasitics 3 of 3
    PASS  electrical 19 of 19, corners 12 of 12, slack 42 of 42, equiv 6 of 6, macros 19 of 19
    PASS  frozen 5 of 5, coverage 6 of 6, mutants 2 of 2, clocks 19 of 19, exceptions 3 of 3
    PASS  constrained 19 of 19, sdc 24 of 24, gatesim 24 of 24, power 7 of 7, routing 6 of 6
    PASS  ir 2 of 2, lvs 13 of 13, drc 3 of 3, rtl 7 of 7, goals 4 of 4, record 21 of 21
    SIGNOFF PASS fde: 31 passed; not applicable: rebuilt, levels, faults

Both runs together took 45 minutes on 8 threads. ``signoff/pending`` is
empty.

CI on a clean clone of e78138a with an empty HOME passed in 9 minutes:
the function checks (coverage 99.72% of lines and 99.17% of branches,
mutants 29 of 30 and 18 of 20), the 47 unit checks of release 1.2, the
long-stop run failing on release 1.1's RTL, release 1.1's flow through
placement with its equivalence proof, early sign-off and floorplan check.

Not run: the kit's extra DRC rules on the ECO's layout, and sign-off's
gate-level simulation and release bars on the long-stop run, which is an
extra bench.
