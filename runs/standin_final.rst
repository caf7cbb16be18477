Stand-in to GDS and the first sign-off
======================================

The stand-in went from placement to GDS and views in about 50 s of wall time
on 8 threads (tree and repair 15 s, routing 30 s, extraction, GDS merge and
three timing views the rest). Setup and hold were met at the end::

    final: setup slack clk_core 0.908
    final: setup slack clk_axi 5.858
    final: hold slack slow 0.825
    final: hold slack fast 0.309

Every SRAM port was hung 0.217 to 0.265 ns ahead of its registers by the tree
stage's own estimate, and clk_axi, clk_chip and clk_sym were delayed to within
0.05 ns of the mean insertion of clk_core (2.045 ns).

The sign-off command ran in the background on an earlier layout of this run,
whose SRAM clock buffers shared their names with their nets. Its netlist
checks stopped on that (``Cannot add cell u_chest_mem_g512_u_macro_A_clock``),
which the flow now avoids by naming the buffer ``..._clock_buffer``. Besides
the stand-in's own faults (its RTL does not elaborate for the design checks),
it reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Follow-up
   * - placement, antenna, grid, routing, corners, exceptions, constrained, sdc
     - pass
     -
   * - electrical
     - 16 scan_in ports without a port buffer
     - the placement stage now buffers them, since buffer_ports passes over
       inputs under case analysis
   * - slack
     - shift-mode hold down to -1.25 ns and output hold down to -0.63 ns
     - the scan clock stage now matches the four mux inputs and repairs
       hold in shift mode
   * - clocks
     - shift-mode port skew 1.51 ns on clk_scan
     - as above

The ECO stage (``make eco`` with ``flow/eco_timing.tcl``) ran once on this
database in 10 s and left 0 router violations, with clk_core at 0.506 ns on
estimated wires and hold at 0.335 ns at the fast corner.

DRC and LVS had not finished when this record was written, and the sign-off
command has not run on the real design.
