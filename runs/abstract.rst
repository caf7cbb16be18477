Abstract with the notch, run views-1
====================================

views-1 writes the hand-off views again from the real-6 layout and reads
them back with ``make check-views``. It was run in a build folder other than
``build/flow``. The content stamps hold the paths of their inputs, and the
netlist's path names the build folder, so the layout stages reran from the
floorplan to the final GDS (4 min 19 s on 4 threads). The rebuilt netlist
has the same SHA-256 as real-6's (``20592009...``), so the views below are
those of the signed-off layout.

Cause
-----

The abstract of real-6 came straight from the router's abstract writer with
``-bloat_occupied_layers``. That mode blocks every layer in use over the
whole bounding box, so the LEF had no outline but its SIZE and one
obstruction rectangle a layer::

    SIZE 2661.12 BY 1663.2 ;
    ...
    LAYER TopMetal2 ;
     RECT  0 0 2661.12 1663.2 ;

A top could place nothing in the notch and run no TopMetal2 strap over the
block, and every pin lay under the obstruction of its own layer. The writer's
other modes do not help either. With its default bloat it filled the notch
itself with obstructions, TopMetal2 included, and with ``-edge_detail 20``
one Metal2 rectangle covered all 18 notch pins.

Fix
---

``flow/abstract.tcl`` still calls the writer, which gives the pins with
their antenna figures and the list of occupied layers. It also reads the die
polygon from the database, the highest layer of the block's own supply
metal (TopMetal1) and each routing layer's spacing. ``flow/abstract_outline.py``
then rewrites the OBS section: an OVERLAP polygon that follows the die, each
layer's obstruction cut to the L, no obstruction above TopMetal1, and a
window of the layer's spacing around every pin. The TopMetal1 windows leave
the supply straps open for the chip's TopVia2 arrays. The notch is never
typed in: it comes out as the bounding box less the die polygon.

The same run also writes a parasitics file for each corner that sign-off
extracts, and streams the GDS with fde's own cell tree alone. The GDS merge
had left the library's 24 unused cells as further top cells.

Excerpt of the new ``fde.lef``::

    MACRO fde
      FOREIGN fde 0 0 ;
      CLASS BLOCK ;
      SIZE 2661.12 BY 1663.2 ;
      ...
      PIN chip_valid
        DIRECTION INPUT ;
        USE SIGNAL ;
        ...
        PORT
          LAYER Metal2 ;
            RECT  1806.58 1079.87 1806.86 1080.87 ;
        END
      END chip_valid
      ...
      OBS
        LAYER OVERLAP ;
          POLYGON 0 0 0 1663.2 1596.48 1663.2 1596.48 1081.08 2661.12 1081.08 2661.12 0 ;
        LAYER LOCKED ;
          RECT 0 0 1596.48 1663.2 ;
          RECT 1596.48 0 2661.12 1081.08 ;
        ...
        LAYER Metal2 ;
          ...
          RECT 1351.07 0.93 1807.07 1079.66 ;
          RECT 1807.07 0.93 2548.63 1081.08 ;
        ...
        LAYER TopMetal1 ;
          RECT 0 0 2602.1 12.85 ;
          ...
      END
    END fde

chip_valid stands 0.21 um below the notch edge (y = 1,081.08 um), and its
Metal2 window reaches the edge, so a top's wire enters the L by that much.

Results
-------

``make check-views`` read the abstract and GDS, the three timing views under
a small top and the netlist with each corner's parasitics in both modes::

    check: views abstract: SIZE 2661.12 x 1663.20 um, notch 1064.64 x 582.12 um at (1596.48, 1081.08)
    check: views abstract: 333 pins, 256 south, 18 notch, 57 west, supplies VDD VSS on TopMetal1
    check: views gds: boundary follows the LEF's L
    check: views gds: no shape in the notch on any of 35 layers
    check: views gds: 333 of 333 pins drawn on their pin layer, 333 labelled on it
    check: views slow abstract: 2661.12 x 1663.20 um, OVERLAP 3806227 um2 of 4425975, none on TopMetal2
    check: views slow ports: 331 at the top, 331 on u_fde, 331 signal pins in the abstract
    check: views slow clk_chip: 18 setup, 17 hold, 0 clock-to-output arcs
    check: views slow func flat: worst setup slack 0.526 ns, hold 0.228 ns
    check: views fast func flat: worst setup slack 1.433 ns, hold 0.086 ns

.. list-table::
   :header-rows: 1

   * - View
     - real-6
     - views-1
   * - outline in the LEF
     - SIZE only
     - SIZE and an OVERLAP polygon of 3,806,227 um2
   * - obstruction in the notch
     - on all 11 layers
     - none
   * - obstruction on TopMetal2
     - the whole rectangle
     - none
   * - pins under an obstruction of their layer
     - 333 of 333
     - none
   * - obstruction rectangles
     - 11
     - 474
   * - top cells in the GDS
     - 25
     - 1 (fde)
   * - parasitics
     - one file, the flow's extraction
     - fde_slow, fde_typ and fde_fast.spef
   * - timing views read
     - the flow's parasitics at every corner
     - the corner's own parasitics

The flat read of the views comes within 0.05 ns of sign-off's figures for
real-6 (setup 0.575 ns at slow, hold 0.090 ns at fast, func mode). Sign-off
reads its own extraction, which these files follow but do not replace.

Not checked
-----------

The abstract was not placed and routed in a real top, so the pin windows are
judged by geometry alone. The Liberty views hold the functional mode only,
since they are written from the functional constraints. The full sign-off
was not rerun on views-1, because its layout is that of real-6.
