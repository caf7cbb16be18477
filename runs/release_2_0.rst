Runs signoff-2.0, drc-extra-20 and release-2.0
===============================================

signoff-2.0 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
5c131fa with an empty build folder, on eight threads. ``make release-1.5``
unpacked release 1.5's commit and rebuilt releases 1.1 to 1.5 with their
final DEF MD5s::

    release-1.5: release 1.1's final DEF rebuilt, MD5 1daf7ca570a3636c1942c629628a11d7
    release-1.5: release 1.2's final DEF rebuilt, MD5 12baf1069948335240393cce3fdceff3
    release-1.5: release 1.3's final DEF rebuilt, MD5 a313a0321d24d0b07b1f0e2169bf00a3
    release-1.5: release 1.4's final DEF rebuilt, MD5 81164129300256cb366743d60245dda6
    release-1.5: release 1.5's final DEF rebuilt, MD5 5603b034f5e3278dde6af409ea0995cf

Release 2.0's layout came out byte for byte as respin-10's, and sign-off
passed::

    PASS  frozen       3 of 3 items passed, 282 s
    PASS  power        7 of 7 items passed, 519 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 1377 s
    SIGNOFF PASS fde_2_0: 31 passed; not applicable: rebuilt, levels, record

The whole make took 61 minutes, of which the earlier releases took about 25
(beside a CI run) and sign-off 38. Its own checks then stopped twice, on
faults of the checks themselves:

- ``make check-views`` failed on the fast shift and capture hold: 0.088 ns
  flat against sign-off's 0.116 ns. The flat check took the worst of every
  path, and its worst ended at the ``bist_rdata`` outputs, which sign-off
  counts as output hold (0.232 ns by its own port budget), not as hold. The
  check now takes paths to registers' and macros' data pins, as sign-off's
  setup and hold figures do, and every figure of every mode and corner then
  agreed within 8 ps (slow shift setup 17.328 ns flat against 17.320 ns).
- ``make long-phase-base`` found no copy of release 1.3's RTL, because
  release 1.5's make writes the source copies only on demand. ``make
  release-1.5`` now asks for them.

With both fixed (f88a27d), ``make release-1.5 checks`` on the same build
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (release-1.5)
     - Release 2.0 (signoff-2.0)
   * - setup, func slow, ns
     - 0.305
     - 0.323
   * - hold, func fast, ns
     - 0.091
     - 0.116
   * - setup, shift slow (capture the same), ns
     - 15.911
     - 17.320
   * - hold, shift fast (capture the same), ns
     - 0.098
     - 0.116
   * - power at the workload, mW
     - 91.2
     - 45.9
   * - IR drop, worst rail
     - 0.096%
     - 0.069%
   * - synthesized cells
     - 61,690
     - 61,543
   * - utilization of the L-shaped core
     - 54.8%
     - 54.3% (1,257,579 um2 of cells)
   * - wire length, mm
     - 3,928
     - 3,801

The worst setup path runs inside the FFT's fourth-stage twiddle table
(``operand_sum[1]`` to ``out_data[22]``), and the worst hold lies at the
chip buffer's read enable into its macro.

drc-extra-20 ran sign-off's drc with the kit's extra rules on the same GDS
(862 rules, 31 minutes on four cores) and found nothing. Density was not
checked.

release-2.0 was ``make signoff`` on a clean clone of 341f631 with an empty
build folder and no ``--record``, then ``signoff run signoff/fde_2_0.toml
--release`` on its build. Every release's final DEF came out with its MD5
again, and release 2.0's final DEF equals signoff-2.0's (MD5
38068e8599c15378608aaeb40e14c554, GDS 5db16b823a27743ce1acceec5810fa3c).
Sign-off passed with the recorded figures::

    PASS  faults       3 of 3 items passed, 1425 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fde_2_0: 32 passed; not applicable: rebuilt, levels

Every own check passed (scan capture 76,120 of 76,120 bits, trace
comparison 17 runs, clocks in every mode at both corners, chains, spare
stock; utilization reported as its listed miss). ``make signoff`` took 65
minutes. ``signoff run signoff/fde_2_0.toml --release`` then gave SIGNOFF PASS
fde_2_0 with 32 checks passed, ``tb/pending`` empty, in 43 minutes.
