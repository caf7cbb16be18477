Area of the phase correction (area-1)
=====================================

The common-phase correction after a chip restart took synthesis from 56,957
cells and 1,643,703 um2 to 63,130 cells and 1,726,715 um2. The outline is
frozen, and the routed layout of that netlist filled 54.7% of the L-shaped
core, against 52% with a tolerance of 2 points. We synthesized the changed
units alone with the slow library, the phasor unit and the complex
multipliers kept as modules, before and after the change, to see where the
83,000 um2 went.

.. list-table::
   :header-rows: 1

   * - Unit (um2)
     - Before the correction
     - First build
     - Now
   * - fde_est, own logic
     - 58,425
     - 75,787
     - 71,546
   * - ``Z`` multiplier (u_correlate)
     - 43,987
     - 44,525
     - 44,988
   * - phase-sum multiplier, 11 by 11 bits (u_phase)
     - none
     - 24,143
     - none
   * - fde_phasor
     - none
     - 23,001
     - 12,396
   * - fde_weight
     - 84,903
     - 95,429
     - 85,523
   * - fde_sched
     - 17,301
     - 17,427
     - 17,427

The largest items were the phase sum's complex multiplier with its pipeline
registers, the phasor unit with separate adders and shifters for ``u`` and
``v`` and 31-bit ``x`` and ``y``, the 7-stage, 32-bit delay line of ``H`` in
the weight unit, and in the estimator the 30-bit sums and the registers
``turn`` and ``sweep_h``.

Fixes, each checked first with the reference model (Reference model,
section Chip restarts):

* ``Zr`` is 8 bits and ``Hr`` 5 bits, both saturated, so the products are
  8 by 5 bits with no pipeline registers and the sum needs 23 bits. The phase
  left after the correction came out at 1.49 degrees rms and 3.64 degrees at
  most at 20 rms, against 1.58 and 4.21 before. The sign of ``H`` alone gave
  3.02 and 9.52 degrees and was not taken.
* The phasor unit sums ``A`` in its own ``x`` and ``y`` registers, 24 bits
  wide, and runs ``u`` and ``v`` on the same adders after ``x`` and ``y``. It
  takes 26 cycles instead of 14.
* A rotation pass in the estimator turns and writes back every ``H`` before
  the correction window is done, and the weight sweep reads ``H`` twice again,
  through both ports, as before the change. This removes the delay line, the
  ``sweep_h`` and ``turn`` registers and the identity turn of every sweep, at
  539 cycles in a correction window only.

Synthesis of the whole block now gives 59,572 cells, 9,369 of them
registers, and 1,672,040 um2, with the clock met by its estimate of the
layout (0.13 ns to spare, the latest path in the weight unit's reciprocal).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Placed, expected after repair (floorplan check)
   * - before the correction
     - 56,957
     - 1,643,703
     - 53.3% (scaled from a smaller die)
   * - first build
     - 63,130
     - 1,726,715
     - not run
   * - now
     - 59,572
     - 1,672,040
     - 54.2%

The correction now costs 28,337 um2, 34% of the first build's 83,012. The
floorplan and placement ran on the frozen outline (2,661.12 x 1,663.20 um,
``FLOOR_CELL_AREA=901926``). The floorplan check's estimate adds the 13%
repair growth to the placed cells and gives 54.2%, which it fails against
its 2 points. The same estimate gives about 53.3% for the netlist before the
correction, whose routed layout (real-6) measured 52.2%, so the estimate
runs about 1.1 points high. Scaled that way, or by the routed growth of real-6
over its synthesized cells, the routed utilization should come out at 52.9 to
53.2%. This was not routed, so the figure is an estimate. Placement setup
slack on clk_core was -0.467 ns before repair, against -0.458 ns for the
netlist before the correction.

The floorplan sizes the die from the synthesized area unless
``FLOOR_CELL_AREA`` is given. Without it the outline grows to 2,691.36 x
1,682.10 um with this netlist and misses the frozen die area.

Not run: routing, the ECO rounds, sign-off beyond ``--only design,bench``
(which passed, 14 and 18 items) and the equivalence proof.
