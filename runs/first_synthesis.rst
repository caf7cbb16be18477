First synthesis and the correlator count
========================================

Each unit was first synthesized on its own, at 8.333 ns on the slow library
with the technology LEF, by the same synthesis tool as the flow, while it was
written. Those trial counts, with the plan's estimates:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Trial synthesis
   * - FFT (fde_fft and its stages)
     - 15,500
     - 21,533
   * - estimator (fde_est)
     - 4,100
     - 7,628
   * - weight unit (fde_weight)
     - 4,500
     - 6,991
   * - equalizer (fde_eq)
     - 2,700
     - 4,165
   * - despreader, 16 correlators
     - 6,600
     - 6,919
   * - scrambling generators and jump unit
     - 900
     - 1,412
   * - symbol FIFO and skid buffer
     - 1,900
     - 1,761
   * - registers, clock and reset, BIST
     - 3,800
     - 2,079
   * - SRAM wrappers (eight)
     -
     - about 1,800

The complex products dominate: the library has no adder cells, so a 16x16
multiplier costs about 1,000 cells and a complex product about 3,900, where
the plan assumed 2,700.

The first synthesis of the whole block (run real-1, commit 376d519 with the
RTL of the working tree) counted 60,745 cells and 9,874 registers at 16
correlators. Every count from 8 to 24 correlators lies far above the planned
32,000, so the smallest, eight, comes nearest, and NUM_CODES was set to 8
(commit 8625524). The block then synthesized to 56,957 cells (runs real-3 to
real-5), 0.906 mm2 of standard cells before scan, and the planned size in the
specification is corrected to that figure. No function was cut and nothing
was added to reach a size.
