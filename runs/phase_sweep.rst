Phase turn back in the sweep (synth-r5)
=======================================

The rotation pass of area-1 held the only read port of the channel-estimate
memory for 518 cycles after a correction window's received pass, and the
sweep could only start after it. With a window already waiting, as after a
core stop or a skip, the next received pass then started about 2,180 cycles
after the correction window's, against 2,000 a block. The phase sum also used
a 5-bit ``Hr``, which biased the measured phase by 10 to 12 degrees on a
single path at 48 rms a part.

We put the turn back into the weight sweep of every window. Port B reads
``H``, the ``Z`` multiplier turns it by ``phi`` after a correction window and
by 1 otherwise, port A writes the turned ``H`` back after a correction window,
and a seven-stage delay line carries it to the weight's scaling. ``Hr`` is 8
bits, so ``PHASE_SUM_BITS`` is 26 and ``CORDIC_BITS`` 27. The phase sum stays
on plain 8 by 8-bit products without pipeline registers, and the phasor unit
keeps its shared adders.

Synthesis reported 60,230 cells, 9,599 of them registers, and 1,688,962.5
um2, with the 8.33 ns clock met by 0.01 ns on its estimate of the layout and
the latest path from por_n to u_clkrst.core_run.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Correction's share (um2)
   * - before the correction
     - 56,957
     - not recorded
     - 1,643,703
     - none
   * - area-1 (rotation pass, 5-bit ``Hr``)
     - 59,572
     - 9,369
     - 1,672,040
     - 28,337
   * - synth-r5 (turn in the sweep, 8-bit ``Hr``)
     - 60,230
     - 9,599
     - 1,688,962
     - 45,259

The 230 more registers are mostly the delay line (224) and ``sweep_h`` (32),
less the rotation pass's counter. The correction now costs about 17,000 um2
more than in area-1. Area-1's floorplan check already expected 54.2% after
repair against 52% with 2 points of tolerance, and this netlist is 1% larger,
so the check should miss by a little more.

Checked: the model's self-check, the unit testbenches and sign-off of the
RTL and testbench (``--only design,bench``, 11 runs, FIGURE block_cycles
1,756 and block_latency_cycles 2,350). Not run: placement, routing, the
equivalence proof and the timing of a layout, so the 0.01 ns is an estimate.
The top-level runs do not measure the interval after a correction window
with a window waiting. The 1,780 cycles there come from the unit bench's
latencies (34 cycles from the last bin to done, 529 for the sweep).
