Integration notes
=================

These notes are for the chip team that places KANUN-FDE. The block is flat,
L-shaped and has its supply pins on TopMetal1; TopMetal2 belongs to the chip.
The figures below come from the layout named in the README's results table.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - fde.gds
     - layout, SRAM and standard cells included
   * - fde.lef
     - abstract with the L-shaped outline, pins and obstructions up to
       TopMetal1
   * - fde_slow.lib, fde_typ.lib, fde_fast.lib
     - timing views, each written in a session with one corner loaded
   * - fde.v
     - final netlist with scan
   * - fde.spef
     - parasitics of the final layout
   * - fde_func.sdc, fde_shift.sdc
     - the block's constraints for both modes

Outline and notch
-----------------

The die is a 1.6:1 rectangle less a north-east notch of 40% of its width by
35% of its height. The notch is outside the block: the abstract's outline
follows the L, and the front end may be placed in it. The chip input pins sit
on the notch's south-facing edge, beside the chip buffer, so the front end's
wires to them stay short.

Power
-----

VDD and VSS are TopMetal1 straps, 2.2 um wide, that run north to south over
the whole block at a 75.6 um pitch, alternating. The chip's TopMetal2 straps
must cross them and connect with vias at the crossings. The block's sign-off
feeds its grid at every TopMetal1 pin shape, so the static drop it reports is
the block's own share. The requirement of 3% a rail holds for the block and
the chip together, since their drops add: the chip's grid must keep its own
drop to the block's TopMetal1 pins below 3% less the block's figure in the
results table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
     - Notes
   * - clk_core
     - 8.333
     - chip PLL
     - stopped by the block's own gate on the stop handshake
   * - clk_axi
     - 16.666
     - same PLL
     - edges aligned with clk_core, timed together with it; the block's tree
       matches its insertion to clk_core's
   * - clk_chip
     - 61.035
     - front end
     - asynchronous; may stop during retune
   * - clk_sym
     - 20.833
     - decoder
     - asynchronous; may stop while the decoder sleeps
   * - clk_scan
     - 40.0
     - test pin
     - shift mode only

The chip must deliver clk_core and clk_axi with aligned edges at the block's
pins, since the paths between them are timed as single-cycle paths at
8.333 ns. Port budgets count from the mean clock arrival at the block's
registers, which the timing views include.

Bring-up and software
---------------------

After por_n (at least 250 ns low with every clock running) every domain leaves
reset on its own clock. The first group after por_n takes code index 0. To
start elsewhere on the code, software writes ``CODE_PHASE``, gives a chip soft
reset, waits for ``STATUS.chip_run`` and has the front end start on a group
boundary of its line. The same sequence follows every retune: stop the front
end, retune, write ``CODE_PHASE`` for the group at which it will resume, let
the clock return, wait for ``STATUS.chip_run`` and resume on that group
boundary. The window that spans the retune is dropped and counted.

The core stops on ``stop_req`` at a window boundary and raises ``stop_ack``
once its gate is closed. A stop of up to 3,675 core cycles from a core
without backlog loses no window; a longer one skips whole windows, counts them
and can raise an interrupt.

Test
----

In ``test_mode`` every root clock mux selects clk_scan, every reset comes from
por_n, and the SRAMs are disabled. Sixteen scan chains run from
``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high. The SRAMs are tested
through the BIST port, one macro at a time, with the core and chip domains
held in reset.
