Floorplan
=========

The block is an L: a 1.6:1 rectangle less a north-east notch of 40% of its
width by 35% of its height, which the chip gives to the front end. Chips enter
at the notch, are written to the chip buffer just below it and read by the FFT
in the east leg. The FFT's output flows west through the estimator, weight
unit and equalizer, whose memories fill the north-west, and the despreader
sends symbols out at the west edge. The south band along the whole width holds
the register file, the clock and reset controller and the BIST port, beside
their pins.

The die is a rectilinear polygon in the database and in the DEF, so the notch
is outside the block for every tool that reads it: rows, placement, routing
and the abstract all follow the L, and the notch edges are real block edges
that carry pins. A rectangular die with the notch blocked would have left
the front end's area inside our abstract.

The layout picture of the README names each SRAM by its wrapper and marks the
pin groups of the table under Pins, and ``doc/layout_density.png`` shows the
placement density. Both were made from the final DEF of run real-8 with
``make picture``.

Outline
-------

The outline is sized at 52% utilization of the L-shaped core, cells and macros
together, for the layout as routed. The flow takes the synthesized cell area
``A`` and adds the scan swap exactly (the area difference of each flip-flop
and its scan twin, 14.5 um2 for ``sg13g2_dfrbpq_1``) and then the growth ``g``
that the clock trees, timing repair and hold repair in both modes add to the
scan netlist. With ``M`` the macro area, the core must hold::

    core = ((A + scan) * (1 + g) + M) / 0.52

The core is the die less margins of 15.36 um (32 sites) at the sides and
15.12 um (4 rows) at the top and bottom, and the notch is the same in both.
For a die of height ``h`` and width ``1.6 h`` the L-shaped core is::

    core = (1.6 h - 30.72)(h - 30.24) - 0.4 * 0.35 * 1.6 h^2

which the floorplan script solves for ``h`` and then rounds to whole rows and
sites.

The growth was measured on the routed design. With NUM_CODES = 8, synthesis
gives ``A`` = 906,238 um2 with 9,242 flip-flops, and the scan swap adds
134,150 um2, so the scan netlist holds 1,040,388 um2. The routed layout held
1,181,777 um2 of cells, 13.6% more, of which the ECO round's shift-mode hold
repair is about a third. We therefore take ``g`` = 0.13. With ``M`` = 737,705
um2 the core must hold 3,679,507 um2, and the rounded outline is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, width x height
     - 2,661.12 x 1,663.20 um
   * - notch, width x height
     - 1,064.64 x 582.12 um (40.0% and 35.0%)
   * - die area
     - 3,806,227 um2
   * - L-shaped core
     - 3,675,590 um2
   * - utilization as routed
     - 52.2% (71,940 cells, 1,181,777 um2, and the macros)

A first guess of 18% left the routed layout at 49.7%, and 11% at 52.6%. The
outline is fixed at RTL freeze from the measured area, and the floorplan
script now keeps that die height (``::fde(frozen_height)``) whatever the
netlist, since the die's bounding box is a locked goal. The phase correction
after a chip restart, added after the freeze, raised the routed utilization
to 53.4% (run real-7: 74,121 cells, 1,224,789 um2, and the macros), and the
restart estimate of release 1.1, which replaced it, to 53.8% (run real-8:
74,566 cells, 1,239,816 um2, and the macros), 0.2 points inside the
tolerance. The
floorplan check in CI estimates the routed utilization from the placed cells
with the growth measured from placed to routed (8.2% in real-7) and fails
outside 52% plus or minus 2 points, as does our own check on the routed
layout.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - utilization of the L-shaped core
     - 52%
   * - growth after the scan swap (tree, repair, hold)
     - 13%
   * - core margin, x and y
     - 15.36 um, 15.12 um
   * - macro halo
     - 40 um
   * - routing channel east of the delay lines
     - 60 um
   * - south band without macros
     - 200 um

Macros
------

Every SRAM has its pins on the bottom edge in R0, and is turned so that this
edge faces the logic that uses it. Each macro is found by its wrapper's
instance name and placed from the core edges and the other macros.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Pins face
   * - u_chest_mem
     - north-west corner, flush with the north and west edges
     - R0
     - estimator and weight unit, south
   * - u_pilot_mem
     - north edge, one halo east of the channel estimates
     - R0
     - estimator and FFT output, south
   * - u_weight_mem
     - west edge, 160 um of estimator rows below u_chest_mem
     - R0
     - equalizer, south
   * - u_eq_mem
     - midway between the west memories and the delay lines, 160 um below
       u_weight_mem
     - R0
     - FFT output, FFT input and despreader, south
   * - u_chip_buf
     - east edge, flush with the notch's south edge
     - R0
     - chip domain and FFT input, south
   * - u_fft_dl256
     - 60 um from the east edge, 120 um of FFT input rows below the chip
       buffer
     - MX
     - FFT input stages, north
   * - u_fft_dl128
     - 60 um from the east edge, back to back with u_fft_dl256
     - R0
     - FFT stage 2, south
   * - u_fft_dl64
     - 60 um from the east edge, 140 um of FFT stage rows below u_fft_dl128
     - MX
     - FFT stage 3, north

Each macro has a 40 um halo with no rows and a placement blockage. Stacked
SRAMs with narrower channels failed global routing on this kit, and the halo
leaves room for the input registers and hold cells at the pins. The floorplan
script stops if a macro would reach into the south band. The CI check holds
each macro to its orientation by the centre of the cells that connect to its
pins, which must lie on the side its pins face.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - chip_i, chip_q, chip_valid, clk_chip
     - notch, south-facing edge of the notch west of the chip buffer, 10 um
       apart, clk_chip among them
     - Metal2
   * - sym_*, clk_sym
     - west, north half
     - Metal3
   * - scan_in, scan_out, scan_en, test_mode, clk_scan
     - west, south half
     - Metal3
   * - axi_*, stop_req, stop_ack, irq
     - south, west of the middle, under the register file
     - Metal2
   * - clk_core, clk_axi, por_n
     - south, middle, under the clock and reset controller
     - Metal2
   * - bist_*
     - south, east of the middle, under the BIST port
     - Metal2
   * - VDD, VSS
     - TopMetal1 straps over the whole block
     - TopMetal1

The south edge carries 256 signal pins, about one every 9 um. Pins keep 40 um
from the die's corners.

Synchronizers
-------------

After the timing-driven placement every synchronizer's first stage is moved
onto the register that it samples and legalized beside it, so that the bits
of one Gray count leave their domain together. That covers 35 first stages:
the two chip-domain counts (10 and 9 bits), the two FIFO pointers (6 bits
each), the two clock monitor toggles, the symbol side's run flag and the chip
domain's reset request. Registers between clk_axi and clk_core are no
synchronizers, since the two come from one PLL. The second stage stays with
the logic that reads it, and the path between the stages is timed in the
destination domain.

Power grid
----------

Metal1 rails run under every row and join the TopMetal1 straps (2.2 um wide,
75.6 um pitch, VDD and VSS in turn) by via stacks. The TopMetal1 straps are
the block's supply pins, and the chip's TopMetal2 straps cross them. The
integration notes plan those as 10 um straps, VDD and VSS in turn every
100 um, and sign-off feeds the grid only where they cross. Over each
SRAM a macro grid of horizontal Metal5 straps crosses the SRAM's Metal4 supply
pins and joins the TopMetal1 straps above. Over the 512-word and 256-word
memories these straps are 2.2 um wide at a 20 um pitch. The 64x64 memories
get straps placed on each instance from its pins: VDDARRAY! covers only the top
18.9 um of their 64.4 um height (the bottom in MX), so one VDD strap runs
along that band, one VDD and one VSS strap along the VDD! band, and one VSS
strap in the gap between.

Metal5 straps across the standard-cell rows were tried and dropped. Running
along the rails, they blocked the rails' via stacks to TopMetal1 in the rows
beside them, whether placed over a rail of their own net or between rails, and
the grid builder could not repair those channels. The core therefore uses
Metal1 and TopMetal1 alone, and Metal5 stays free for signals outside the
SRAMs.

Signals route on Metal1 to Metal5 and clocks on Metal2 to Metal5. TopMetal2
belongs to the chip.

Clock structure
---------------

Each clock port feeds a test mux (``fde_clock_mux``) that selects clk_scan
when test_mode is high. clk_core then passes the stop gate
(``fde_clock_gate``, test enable on test_mode), and the FFT's pipeline gates
sit below it. The muxes and the stop gate are the root gates and stand near
the clock pins. The tree builder works below them with leaves of at most 8
sinks and a skew bound of 0.3 ns. That leaves the other half of the 0.6 ns
allowed per domain to the SRAM clock pins, which run ahead of their registers.

The SRAM clock pins are taken off their nets before the trees are built, so
that the builder balances the registers alone. Each macro port is then hung
back on the tree through a buffer of its own, placed at its clock pin. The
script finds the leaf that clocks most of the port's registers (those at its
inputs, through one gate at most, and those that take its outputs), climbs the
tree from there, and takes the first level and buffer size that set the pin
0.2 to 0.3 ns ahead of the mean of those registers at the slow corner. A net
that already drives 8 loads is passed over. For example, a 512x32 memory whose
registers sit on a leaf two levels below a ``sg13g2_buf_8`` is hung on the
net above that buffer through a ``sg13g2_buf_4``.

The pipeline gates of the FFT, estimator, weight unit, equalizer, feed,
scrambler and symbol FIFO hang below the stop gate. The tree builder treats
each gate as one sink and balances the registers behind it only coarsely. On
one placement it hung the FFT gate on the root net 550 um away, with 0.62 ns
of slew at its clock pin, and its 4,061 registers came 0.5 ns after the free
ones. After the build the script therefore compares the mean arrival behind
each gate with that of the free registers. A late gate gets a driver of its
own, on the net, at the place and in the size that bring it nearest, and an
early gate gets delay cells at its clock pin.

clk_axi is timed together with clk_core, so it is delayed by delay cells at
the functional input (A0) of its test mux until its mean insertion is within
0.1 ns of that of clk_core. clk_chip and clk_sym are delayed the same way,
because in shift mode clk_scan reaches every register through all four trees
at once. The tree builder copies a test mux where its loads lie far apart (up
to six copies of the clk_axi mux), so each copy is delayed for its own
registers. The wire from the clk_scan pin to the muxes is then buffered in a
session with the shift constraints, each mux input (A1) is delayed to the
latest tree, and hold is repaired on the chains there. The functional
constraints hold scan_en low, so the chains get no hold repair otherwise.

The constraints are read again once the trees stand, since the port budgets
count from the mean clock arrival at the registers. Hold is then repaired at
the slow and the fast corner with a margin of 0.1 ns, which the SRAM inputs
need after extraction. Our own checks read the skew, the insertion and each
SRAM port's lead from the final layout at both corners.

The tree stage aims each SRAM lead at 0.28 ns, above the middle of its range,
since the routed leads came out 0.03 to 0.05 ns under the placement estimates
on every port. A port that still ends short after routing is mended in the
ECO stage by delaying its registers.

ECO stage
---------

The routed design is extracted in a session of its own (extraction drops the
router's patches from the database it reads) and then gets one ECO round in
each mode, each on the extraction of the round before. The functional round
gives every SRAM clock buffer whose lead lies within 0.025 ns of either end of
its range the size that brings the lead nearest the middle, and repairs slew,
setup and hold. The leads are read without the derates, as our own checks read
them, and the constraints are read again before the repairs.

Sizing alone left two ports short, u_pilot_mem port A (0.174 ns) and
u_chest_mem port B (0.187 ns). Their buffers were already ``sg13g2_buf_16``,
and the levels above them drive 8 loads each. Hanging such a buffer on another
net of the tree was tried, and was dropped, because the added load moved the
branch that clocks other ports' registers by up to 0.2 ns. A port under 0.2 ns
is therefore mended from the register side. The round puts a small cell
(``sg13g2_buf_1``, ``sg13g2_buf_2`` or ``sg13g2_dlygate4sd1_1``) ahead of a
tree buffer below the port's registers, one net at a time and the net with
the most of them first, until the lead is 0.025 ns inside the range. Nets
above the macro's own clock buffer are never taken, since the pin would move
with the registers. A net may also clock another port's registers, as long as
that port's lead stays 0.025 ns inside its range. One cell adds at most
0.15 ns, because in shift mode these registers sit 0.2 ns under the latest
clk_scan arrival that the 0.6 ns skew limit allows.

For example, 66 of the 144 registers of u_pilot_mem port A hang below two
level-5 nets of the core tree that clock nothing else. A ``sg13g2_buf_1``
ahead of each delays them by 0.125 ns and raises the lead of the final layout
from 0.174 to 0.235 ns. For u_chest_mem port B the nets that clock its
registers alone hold only 15 of its 150, so the round takes two level-5 nets
that clock 18 port A registers as well. Port B then leads by 0.229 ns and
port A by 0.268 ns in place of 0.260 ns.

The shift round delays the test mux inputs (A1) again on the extracted wires and
repairs hold, which covers the scan chains, the functional paths between the
domains that shift mode times on one clock, and removal at the reset
synchronizers that por_n clears directly. Each round ends with incremental
global and detailed routing and new fill. The final stage extracts the result
and writes the database, DEF, netlist and GDS.

The GDS is streamed with the platform's layer map and reader settings, so that
routing, pins and labels land on the kit's layer numbers, and every cell and
macro takes its own GDS in place of its LEF abstract.

Routing
-------

Global routing uses Metal1 to Metal5 with the tracks above and the
adjustments of the settings (0.9 on Metal1, whose rails fill it under every
row, 0.6 on Metal2, 0.5 on Metal3 and 0.15 above). Clocks route on Metal2 to
Metal5. Antennas are repaired on the global routes with ``sg13g2_antennanp``
diodes and a ratio margin of 30%. Fill cells go in before detailed routing,
and the kit's decap cells are left out, since they break Metal1 spacing
(M1.b). The router counts the notch as an obstruction, so the notch pins stand
0.21 um (the Metal2 spacing) back from the notch edge.

The channel between u_fft_dl128 and u_fft_dl64 was 100 um. Both memories turn
their 64 data pins into it, and after the two halos only 20 um of rows were
left, so global routing overflowed at both ends of the channel. At 140 um it
routes without overflow.

The BIST write data and the wires from the south band into that channel have
no way past the delay lines but round their ends. With the delay lines flush
with the east edge, the 15 um margin beside u_fft_dl64 was their only way, and
the first global route ended 130 tracks over there. At 40 um back from the
east edge, with Metal2 adjusted by 0.6 in place of 0.65, the first global
route still ended 10 to 20 tracks over in the margin on some placements, since
the BIST data and the masks of u_fft_dl64 come up that side. At 60 um it ends
without overflow.

Scan
----

After the floorplan every flip-flop is swapped for its scan twin
(``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``), with its scan enable on
scan_en. After a first global placement the flip-flops are stitched by
location into 16 chains. Chains are shared out among the clock domains by
their flip-flop counts, so a chain stays in one domain. A domain with fewer
flip-flops than half a chain joins the next smallest, and a lockup latch
(``sg13g2_dllrq_1``, clocked by the earlier domain's clock, reset tied high)
sits at the change. Within a domain the chain runs up and down columns of
50 um. No chain ends on a synchronizer's first stage, since that stage may
drive nothing but the second one.

The scan inputs get their port buffers after the timing-driven placement,
which had taken out buffers put in before it, and dont_touch keeps them
through the later repairs.

The ECO of release 1.2 added 133 flip-flops outside the chains: the stop
controller's group count and its synchronizer, the scheduler's copies of the
count and distance, and the register file's copy of the skip count. Release
1.3 puts them into the chains by a second ECO on release 1.2's routed
layout (``eco/scan_edit.tcl``). It takes whatever is out of the chains, so
it can be run again after any later functional ECO, and on a layout with
every flip-flop chained it changes nothing.

#. The chains of the start layout are traced from each ``scan_in`` port
   through the scan data pins, the repair's buffers, delay cells and
   inverter pairs, and the lockup latches, to its ``scan_out`` port.
   Synchronizer stages are known by the registers of the synchronizer
   wrappers (``meta`` and ``q``, ``meta_n`` and ``sync_n``). The stitch of
   release 1.1 had led the two first stages of ``u_clkrst.u_run_sync``,
   whose inputs come from other domains' resets and not straight from a
   flip-flop, on to other flip-flops. Each is moved in front of its own
   second stage.
#. Every flip-flop that is in no chain, apart from spare flip-flops whose
   clock and data are still tied, is rebuilt as its scan twin under its
   own name. The twin is 3.84 um wider, so it takes its old place where
   the row has room beside it and otherwise the nearest free run of sites,
   with every other cell held. 13 of the 133 stay in place. Of the others,
   the stop controller's 29 moved 17 um at the median and 49 um at most,
   the scheduler's 61 moved 29 um and 77 um, and the register file's 30
   moved 62 um and 107 um, since release 1.2's ECO had filled the holes
   near the register file. These registers are on clk_axi, which had 4 ns
   of setup slack.
#. A flip-flop, or a synchronizer's two stages together, goes between two
   neighbours of its own clock where it adds the least chain wire, in the
   chains' location order. A link that leaves a synchronizer's first stage
   or passes a lockup latch is never split, so no lockup latch is added and
   no chain ends on a first stage. A clock's chains are held to the even
   share of its flip-flops, so the longest chain, which sets the shift
   time, is as short as the flip-flop count allows. The scan ports and the
   chain count do not change.
#. The scan enable of each twin joins the nearest net of the scan-enable
   tree (the nets of the chained flip-flops' scan enables, not the clock
   gates' test enables, which come from test_mode) that has fewer than
   eight loads, and the functional repair round mends slew and fanout on
   what changed.

The table gives the chains before and after. clk_axi's 66 new flip-flops go
into chain 0, the only chain that holds clk_axi. clk_core's 67 sit in the
scheduler, and the even share of 624 spreads them over 14 chains: the
cheapest links lie in the scheduler's own chains, and the last ones chosen
add up to 1.6 mm of chain wire on their way to the chains that pass far
from it (10.9 mm in all). The longest chain grows from 620 to 624
flip-flops, 24.96 us a load at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clocks
     - Release 1.2
     - Release 1.3
   * - 0
     - clk_sym, clk_chip, clk_axi (two lockup latches)
     - 529
     - 595
   * - 1 to 13
     - clk_core
     - 620
     - 624
   * - 14
     - clk_core
     - 620
     - 620
   * - 15
     - clk_core
     - 606
     - 621

Our own scan check traces every chain of the final layout. It fails on a
flip-flop in no chain (a spare flip-flop counts only while its clock and
data are tied), a domain change without a lockup latch, a chain that
inverts, a chain that ends on a synchronizer's first stage, and a first
stage that drives anything but its own second stage. On release 1.2's
layout it fails on the 133 flip-flops, which is the reason for release
1.3, and on the two first stages of ``u_clkrst.u_run_sync``.

Spare cells
-----------

Release 1.1 had no spare cells. The ECO of release 1.2 added 89 groups in
the holes of the placement, without moving a start cell, so that a later
fix can be made in metal alone. The groups sit on a grid of about 200 um
over the L. A group holds one each of ``sg13g2_sdfrbp_1``,
``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21o_1``, ``sg13g2_buf_2``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``, and three
tie-low cells and one tie-high cell that hold their inputs: the flip-flop's
reset high, every other input low. The outputs are open. The cells are
named ``spare_<group>_<kind>`` and their tie nets
``spare_<group>_net_<level>``. They are dont_touch and fixed, so the tree
builder and the repairs leave them alone, and the layout picture of the
README marks them.

Release 1.2's spare flip-flops were plain ``sg13g2_dfrbp_1``, so a fix that
used one would have left a register outside the chains. Release 1.3 swaps
each for its scan twin with the scan data and enable on a tie-low cell of
its own (``spare_<group>_tie_scan``), so a metal-only fix can stitch it into
a chain. The twin takes the room of its group: the group's cells are freed,
the twin goes nearest the old flip-flop and the other cells nearest their
old places, and no design cell moves. In 12 groups no run of sites near the
group was wide enough, so the group follows its twin to the nearest room,
23 to 71 um away in ten of them. The two groups in the 20 um strip of rows
east of ``u_fft_dl256`` and ``u_chip_buf`` moved 738 and 805 um west, since
that strip and the channel beside it hold no run of 38 free sites. A group's
cells lie within 39 um of its centre.

Release 1.3 also adds a group (``spare_add<n>``, flip-flop already a scan
twin) wherever a point of the rows lies more than 150 um from every group
and a free run for the flip-flop lies within 140 um of it, farthest point
first. Six groups were added, 95 in all, with 760 spare cells (about 1% of the
design's cells) and 380 tie cells. Every point of the rows now has a group
within 181.6 um. The point left farthest, (2400, 430), lies between
``u_fft_dl128`` and ``u_fft_dl64``, where the rows are 98% full and no run
of 38 free sites lies within 140 um. The top edge of ``u_chip_buf`` lies
323.5 um from the nearest group, with no row within about 260 um of it.

Release 1.4 fixes the long stop in metal on 7 spare cells of four groups
near the scheduler and the register file (``spare_0_2_0``, ``spare_0_3_2``,
``spare_0_4_2`` and ``spare_add5``) and one tie-low net of ``spare_0_3_1``,
and uses no spare flip-flop. Each gate took the free cell of its kind in
the group nearest to the pins it joins. After it, 91 groups have every cell
free, nine of them within 150 um of a cell of the scheduler, ten of the
stop controller and three of the register file, and every row point lies
within 223.4 um of such a group (run metal-eco-1,
``scripts/spare_stock.tcl``). The partly used groups keep their flip-flop,
buffer and most other kinds free.

Release 1.5 takes 6 more spare cells by metal, among them the first spare
flip-flop: the flip-flop, mux2 and nand2 of ``spare_add5`` and the a21o of
``spare_0_3_2``, ``spare_0_3_1`` and ``spare_0_3_0``. The flip-flop takes
its clock from the nearest leaf of the gated core clock's tree with room
(72.5 um away), its clear from the nearest buffer of the core reset's tree
(8.5 um) and its scan enable from a scan-enable buffer 9.0 um away, and it
sits in scan chain 4 between two flip-flops of the lag unit, which adds
2.4 um of chain wire and makes that chain 625 long. After it, 89 groups have
every cell free, seven of them within 150 um of a cell of the scheduler,
eight of the stop controller and one of the register file, and every row
point lies within 327.0 um of such a group (run metal-eco-2). Groups near
the register file now have few free a21o cells left: ``spare_0_2_0``,
``spare_0_3_0``, ``spare_0_3_1``, ``spare_0_3_2`` and ``spare_add5`` have
used theirs.

The table below is written by ``eco/spares_table.py`` from the
``spares.csv`` of release 1.3's scan ECO (run scan-eco-1), with each
group's centre.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Cells
   * - ``spare_0_0_0``
     - 115.9
     - 115.3
     - 12
   * - ``spare_0_1_0``
     - 318.4
     - 115.3
     - 12
   * - ``spare_0_2_0``
     - 521.2
     - 110.6
     - 12
   * - ``spare_0_3_0``
     - 722.2
     - 112.8
     - 12
   * - ``spare_0_4_0``
     - 937.0
     - 132.0
     - 12
   * - ``spare_0_5_0``
     - 1131.0
     - 120.0
     - 12
   * - ``spare_0_6_0``
     - 1330.1
     - 115.3
     - 12
   * - ``spare_0_7_0``
     - 1533.6
     - 118.8
     - 12
   * - ``spare_0_8_0``
     - 1730.0
     - 120.0
     - 12
   * - ``spare_0_9_0``
     - 1923.9
     - 120.3
     - 12
   * - ``spare_0_10_0``
     - 2076.1
     - 138.0
     - 12
   * - ``spare_0_11_0``
     - 2339.8
     - 158.1
     - 12
   * - ``spare_0_12_0``
     - 2544.2
     - 115.3
     - 12
   * - ``spare_0_0_1``
     - 107.6
     - 334.2
     - 12
   * - ``spare_0_1_1``
     - 301.8
     - 316.3
     - 12
   * - ``spare_0_2_1``
     - 523.6
     - 330.8
     - 12
   * - ``spare_0_3_1``
     - 726.9
     - 331.4
     - 12
   * - ``spare_0_4_1``
     - 919.6
     - 331.7
     - 12
   * - ``spare_0_5_1``
     - 1130.4
     - 338.9
     - 12
   * - ``spare_0_6_1``
     - 1333.6
     - 331.7
     - 12
   * - ``spare_0_7_1``
     - 1531.8
     - 321.3
     - 12
   * - ``spare_0_8_1``
     - 1726.3
     - 344.3
     - 12
   * - ``spare_0_9_1``
     - 1916.7
     - 261.8
     - 12
   * - ``spare_0_10_1``
     - 2143.3
     - 250.1
     - 12
   * - ``spare_0_11_1``
     - 2325.2
     - 259.2
     - 12
   * - ``spare_0_12_1``
     - 2546.3
     - 263.0
     - 12
   * - ``spare_0_0_2``
     - 115.9
     - 534.9
     - 12
   * - ``spare_0_1_2``
     - 322.1
     - 533.3
     - 12
   * - ``spare_0_2_2``
     - 516.7
     - 570.8
     - 12
   * - ``spare_0_3_2``
     - 729.8
     - 565.4
     - 12
   * - ``spare_0_4_2``
     - 894.8
     - 580.2
     - 12
   * - ``spare_0_5_2``
     - 1116.1
     - 558.2
     - 12
   * - ``spare_0_6_2``
     - 1297.2
     - 569.5
     - 12
   * - ``spare_0_7_2``
     - 1532.2
     - 534.9
     - 12
   * - ``spare_0_8_2``
     - 1736.6
     - 531.7
     - 12
   * - ``spare_0_9_2``
     - 1909.3
     - 436.6
     - 12
   * - ``spare_0_10_2``
     - 2153.3
     - 446.7
     - 12
   * - ``spare_0_11_2``
     - 2216.4
     - 440.4
     - 12
   * - ``spare_0_12_2``
     - 2580.2
     - 455.5
     - 12
   * - ``spare_0_0_3``
     - 97.8
     - 732.7
     - 12
   * - ``spare_0_1_3``
     - 312.1
     - 744.0
     - 12
   * - ``spare_0_2_3``
     - 535.0
     - 755.0
     - 12
   * - ``spare_0_3_3``
     - 728.9
     - 750.0
     - 12
   * - ``spare_0_4_3``
     - 923.9
     - 755.7
     - 12
   * - ``spare_0_5_3``
     - 1121.9
     - 639.1
     - 12
   * - ``spare_0_6_3``
     - 1329.6
     - 645.1
     - 12
   * - ``spare_0_7_3``
     - 1528.6
     - 749.1
     - 12
   * - ``spare_0_8_3``
     - 1739.8
     - 744.0
     - 12
   * - ``spare_0_9_3``
     - 1925.1
     - 794.8
     - 12
   * - ``spare_0_10_3``
     - 2288.9
     - 774.3
     - 12
   * - ``spare_0_11_3``
     - 2593.8
     - 772.7
     - 12
   * - ``spare_0_12_3``
     - 1890.1
     - 792.5
     - 12
   * - ``spare_0_0_4``
     - 97.7
     - 977.8
     - 12
   * - ``spare_0_1_4``
     - 319.3
     - 958.9
     - 12
   * - ``spare_0_2_4``
     - 509.7
     - 957.6
     - 12
   * - ``spare_0_3_4``
     - 715.8
     - 966.7
     - 12
   * - ``spare_0_4_4``
     - 927.3
     - 942.2
     - 12
   * - ``spare_0_5_4``
     - 1129.1
     - 961.4
     - 12
   * - ``spare_0_6_4``
     - 1330.4
     - 962.0
     - 12
   * - ``spare_0_7_4``
     - 1529.4
     - 958.5
     - 12
   * - ``spare_0_8_4``
     - 1775.5
     - 963.6
     - 12
   * - ``spare_0_9_4``
     - 1911.3
     - 958.2
     - 12
   * - ``spare_0_10_4``
     - 1882.6
     - 821.8
     - 12
   * - ``spare_0_11_4``
     - 1836.4
     - 764.2
     - 12
   * - ``spare_0_12_4``
     - 2634.0
     - 599.1
     - 12
   * - ``spare_1_0_0``
     - 149.3
     - 1006.7
     - 12
   * - ``spare_1_1_0``
     - 322.0
     - 1005.2
     - 12
   * - ``spare_1_2_0``
     - 493.2
     - 1168.0
     - 12
   * - ``spare_1_3_0``
     - 701.6
     - 1165.2
     - 12
   * - ``spare_1_4_0``
     - 892.6
     - 1133.1
     - 12
   * - ``spare_1_5_0``
     - 1091.2
     - 1158.6
     - 12
   * - ``spare_1_6_0``
     - 1285.7
     - 1164.6
     - 12
   * - ``spare_1_7_0``
     - 1487.2
     - 1160.5
     - 12
   * - ``spare_1_0_1``
     - 112.5
     - 1345.4
     - 12
   * - ``spare_1_1_1``
     - 304.2
     - 1354.8
     - 12
   * - ``spare_1_2_1``
     - 504.0
     - 1342.2
     - 12
   * - ``spare_1_3_1``
     - 700.0
     - 1351.3
     - 12
   * - ``spare_1_4_1``
     - 869.7
     - 1345.4
     - 12
   * - ``spare_1_5_1``
     - 1096.7
     - 1365.8
     - 12
   * - ``spare_1_6_1``
     - 1267.7
     - 1373.4
     - 12
   * - ``spare_1_7_1``
     - 1473.3
     - 1363.0
     - 12
   * - ``spare_1_0_2``
     - 125.8
     - 1340.3
     - 12
   * - ``spare_1_1_2``
     - 290.0
     - 1352.3
     - 12
   * - ``spare_1_2_2``
     - 525.1
     - 1345.7
     - 12
   * - ``spare_1_3_2``
     - 747.8
     - 1394.2
     - 12
   * - ``spare_1_4_2``
     - 875.9
     - 1390.4
     - 12
   * - ``spare_1_5_2``
     - 1227.4
     - 1612.8
     - 12
   * - ``spare_1_6_2``
     - 1305.6
     - 1548.2
     - 12
   * - ``spare_1_7_2``
     - 1482.9
     - 1547.9
     - 12
   * - ``spare_add1``
     - 2250.8
     - 29.0
     - 12
   * - ``spare_add2``
     - 1695.8
     - 1056.2
     - 12
   * - ``spare_add3``
     - 2420.0
     - 21.7
     - 12
   * - ``spare_add4``
     - 202.1
     - 933.0
     - 12
   * - ``spare_add5``
     - 598.4
     - 446.7
     - 12
   * - ``spare_add6``
     - 1000.4
     - 463.1
     - 12
