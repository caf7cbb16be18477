Release 1.1, run release-1.1b
=============================

release-1.1b is a clean checkout of commit 46cdba8 with an empty build
folder: ``make signoff`` (the flow to GDS and views, the full sign-off, our
own checks), then ``signoff run signoff/fde.toml --release --out
build/sig-release`` on the same build. From the first release run
(release-1.1, commit 6011ece) to 46cdba8 the RTL, constraints and flow did
not change; the testbench, the reference model's case files (each group's
pilot spectrum for the workload and echo cases), a unit test's hand
mutants and documents did. The final DEF came out byte-identical to that of
real-8 and release-1.1 (MD5 1daf7ca570a3636c1942c629628a11d7), so the
layout figures, paths and power of ``release_1_1.rst`` stand for this run
as well. ``signoff/pending`` is empty.

The release run (``--release``, 18 minutes)::

    PASS  lock 2 of 2, design 14 of 14, size 2 of 2, bench 19 of 19, structure 7 of 7
    PASS  crossings 11 of 11, equiv 6 of 6, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24
    PASS  slack 42 of 42, corners 12 of 12, clocks 19 of 19, electrical 19 of 19, sdc 24 of 24
    PASS  ir 2 of 2, lvs 13 of 13, drc 3 of 3, rtl 7 of 7, goals 4 of 4, record 21 of 21
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` gave SIGNOFF PASS as well (30 passed, ``record`` compared
with real-8's figures and within them), and every own check printed its
pass line: views (abstract, GDS and netlist ports; block and netlist at
each corner), clock trees in func and shift at the slow and fast corners,
Gray counts at both corners, utilization (53.8%), the four-state check
(5 windows, 193 symbols) and the scan shift through all 16 chains.

Figures that the testbench changed, from the release run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1 (6011ece)
     - release-1.1b (46cdba8)
     - Release 1.0
   * - mutants caught, all modules
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
     - 29 of 30
   * - mutants caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 18 of 20
   * - lines covered
     - 99.37% (1,739 of 1,750)
     - 99.71% (1,745 of 1,750)
     - 99.52%
   * - branches covered
     - 98.74% (705 of 714)
     - 99.16% (708 of 714)
     - 98.97%

Window timing at the ports, unchanged (the figure from the workload run,
then the worst over the twelve runs)::

    bench_block_cycles                 1755   worst 1755
    bench_block_latency_cycles         2352   worst 2352
    bench_restart_block_cycles         1572   worst 1573
    bench_restart_latency_cycles        249   worst  249
    bench_after_restart_block_cycles   1598   worst 1598
    bench_after_restart_latency_cycles  250   worst  250

Setup slack 0.371 ns (func slow), hold slack 0.091 ns (func fast) and
0.118 ns (shift fast), IR drop 0.072% VDD and 0.096% VSS, power at the
workload 90.5 mW, as in real-8.
