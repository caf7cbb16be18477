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

Release 2.0 is a new layout of release 1.5's function with activity clock
gating. It keeps release 1.5's outline, notch, macros and every signal pin,
so the chip's top takes it unchanged. The macros did not move, because the
data flow is unchanged and the 46 new clock gates sit inside the units
(specification, Clock gating). The spare cells, the scan chains and the
clock tree below the stop gate are new. Release 2.1 is a new run of the same
flow on release 2.1's RTL, whose repairs add a few registers to the
scheduler and the clock and reset controller, with the same outline, pins,
macros and spare groups.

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

Release 2.0 misses the target on this outline. Its netlist holds release
1.5's function, more logic than the RTL for which release 1.1 fixed the
outline: 960,444 um2 of cells with 9,515 flip-flops, 1,098,556 um2 after the
scan swap. The floorplan check gives 54.2% and the routed layout 54.3%, and
on release 2.1's RTL 54.3% and 54.4% (run signoff-2.1). The
settings list this miss up to 54.8% (``::fde(utilization_miss)``), and both
checks report a figure up to that as the listed miss and fail above it, or
once the target is met again and the setting must go.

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

Release 2.0's macros stand exactly where release 1.5's do, since the same
rules run on the same outline. The final DEFs of both give the same place
and orientation to every macro.

Each macro has a 40 um halo with no rows and a placement blockage. Stacked
SRAMs with narrower channels failed global routing on this kit, and the halo
leaves room for the input registers and hold cells at the pins. The floorplan
script stops if a macro would reach into the south band. The CI check holds
each macro to its orientation by the centre of the cells that connect to its
pins, which must lie on the side its pins face.

Pins
----

From release 2.0 every signal pin is placed from a table written from
release 1.5's final DEF (``flow/pins_release_1_5.tsv``, by
``scripts/pin_table.py``, which records the DEF's MD5), so each keeps its
layer, rectangle and order. The floorplan stops on a pin of the table that is
no port and on a port that the table lacks. Sign-off's ``frozen`` check holds
the pins, their order and the outline to release 1.5's final DEF. The table
below is the plan that release 1.1's pin script followed and that every
release since keeps.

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
(``fde_clock_gate``, test enable on test_mode). The muxes and the stop gate
are the root gates and stand near the clock pins. The tree builder works
below them with leaves of at most 8 sinks and a skew bound of 0.3 ns. That
leaves the other half of the 0.6 ns allowed per domain to the SRAM clock
pins, which run ahead of their registers.

Up to release 1.5 six pipeline gates in ``fde`` (FFT, estimator, weight unit,
equalizer, feed and scrambler) hung below the stop gate. Release 2.0 replaces
them by 46 gates inside the units, listed in the units document (section
Clock gates). Each is an ordinary cell on the nets of its own registers, so
the placer puts it beside them. The gates of the core units and the memory
wrappers hang directly below the stop gate, the BIST unit's on clk_core_m
and the register file's on clk_axi_m.

The tree builder treats each gate as one sink and balances the registers
behind it only coarsely. On an early placement, before release 1.0, it hung
the FFT gate on the root net 550 um away, with 0.62 ns of slew at its clock pin,
and its 4,061 registers came 0.5 ns after the free ones. After the build the
script therefore compares the mean arrival behind each gate below the stop
gate with that of the free registers. A late gate gets a driver of its own,
on the net, at the place and in the size that bring it nearest, and an early
gate gets delay cells at its clock pin. A gate also comes in one small size,
and one that drives the first level of its tree over a long wire took
0.4 ns where its neighbours took 0.2 ns. Each gate slower than 0.25 ns on the
extracted wires therefore gets an ``sg13g2_buf_16`` beside it in the ECO
stage, kept only where its registers then arrive earlier. The tree stage
does the same at 0.15 ns on its own estimates, which ran 0.15 to 0.2 ns
under the routed delay of such gates. On release 2.0's layout this took four
port gates, 0.36 to 0.43 ns through the gate: both ports of the 256-word
delay line, the 128-word line's and the pilot memory's.

The SRAM clock pins are taken off their nets before the trees are built, so
that the builder balances the registers alone. Each macro port is then hung
back on the tree through a buffer of its own, placed at its clock pin, on a
net behind the same gate as in the RTL, so that a port's clock still stops
with its port gate. The script finds the leaf behind that gate that clocks
most of the port's registers (those at its inputs, through one gate at
most, and those that take its outputs), climbs the tree from there, and
takes the first level and buffer size that set the pin 0.2 to 0.3 ns ahead
of the mean of those registers at the slow corner. Where the registers sit
behind a gate of their own, the climb passes that gate into the port's
tree. A net that already drives 8 loads is passed over. For example, a
512x32 memory whose registers sit on a leaf two levels below a
``sg13g2_buf_8`` is hung on the net above that buffer through a
``sg13g2_buf_4``.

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

From release 2.0 the constraints limit the slew on every clock path to 0.5 ns
in every mode, the tree's nets, gates, test muxes and balancing delays
included. Balancing delays, port buffers and the gates drive their nets with
small cells, so after each balancing step (in the tree stage, the scan clock
stage and the functional and shift ECO rounds) the flow repairs the slew to
0.42 ns, which leaves room for the routed wires. A driver whose loads see more
takes the next stronger cell of its kind, and a gate or mux, which comes in
one size, gets an ``sg13g2_buf_8`` beside it.

The constraints are read again once the trees stand, since the port budgets
count from the mean clock arrival at the registers. Hold is then repaired at
the slow and the fast corner with a margin of 0.1 ns, which the SRAM inputs
need after extraction. Our own checks read the skew, the insertion, each
SRAM port's lead and the clock-path slew from the final layout at both
corners.

The tree stage aims each SRAM lead at 0.28 ns, above the middle of its range,
since the routed leads came out 0.03 to 0.05 ns under the placement estimates
on every port. A port that still ends short after routing is mended in the
ECO stage by delaying its registers.

ECO stage
---------

The routed design is extracted in a session of its own (extraction drops the
router's patches from the database it reads) and then gets one ECO round in
each mode, functional, shift and, from release 2.0, capture, each on the
extraction of the round before. The functional round first buffers the slow
gates (see `Clock structure`_) and legalizes the new buffers. It then gives
every SRAM clock buffer whose lead lies within 0.025 ns of either end of its
range the size that brings the lead nearest 0.28 ns. The sizes step by about
0.1 ns, so a lead still that near an end gets a second cell at the pin where
the pair comes nearer. The round then repairs clock slew, slew, setup and
hold. The leads are read without the derates, as our own checks read them,
and the constraints are read again before the repairs.

A cell that the round adds has no extracted wire, and in the crowded rows
legalization can put it far from where it was inserted. On release 2.1's
RTL a gate buffer that stood on its gate at insertion was legalized 183 um
away, and two ports that the round had read at 0.232 and 0.240 ns came out
at 0.120 and 0.180 ns. The lead edits are therefore timed on placement
estimates, which give every net a wire, after each new cell has been
legalized, and each port's lead on estimates is corrected by its routed lead
less its estimated one, read at the start of the round. The repairs then run
on the extracted wires again.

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
port A by 0.268 ns in place of 0.260 ns. These figures come from a layout
before release 1.0.

The shift round delays the test mux inputs (A1) again on the extracted wires,
repairs the clock slew and repairs hold, which covers the scan chains, the
functional paths between the domains that shift mode times on one clock, and
removal at the reset synchronizers that por_n clears directly. The capture
round repairs hold with the capture constraints (test_mode high, scan_en
low, clk_scan at 40 ns through every domain's clock mux), in which the
functional paths between domains run on one clock, with the por_n tree held
as in the shift round. Each round ends with incremental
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
scan_en. After a first global placement, by wire length alone, the
flip-flops are stitched by their places into 16 chains.

Changed in release 2.0: each chain takes a band of rows that holds an even
share of the flip-flops, runs east through the lower half of its band and
back west through the upper half, so that both of its ends lie at the west
edge with the scan ports. Within a half band the clk_core flip-flops go in
order of their x, and those of each other domain go as one block at their
mean place, so a half band enters such a domain once. A lockup latch
(``sg13g2_dllrq_1``, clocked by the earlier domain's clock, reset tied high)
sits wherever a chain passes into another domain. Each synchronizer's first
stage is followed by its own second stage, found by the wrappers' register
names (``meta`` and ``q``, ``meta_n`` and ``sync_n``) or as the one
flip-flop that the first stage drives, and no chain ends on a first stage.
Spare flip-flops stay out of the chains. The functional constraints bound
each lockup link like a crossing (3.4 ns, no hold relation), since it carries
nothing in that mode, so they are read again after the stitch.

Release 2.0's 9,515 flip-flops (8,920 on clk_core, 315 on clk_axi, 208 on
clk_chip and 72 on clk_sym, with 47 synchronizers kept in one piece) make 16
chains of 594 or 595 flip-flops with 59 lockup latches, 0 to 10 a chain.
Release 1.5's chains held 595 to 625. Up to release 1.5 the chains were shared
out among the clock domains by their flip-flop counts, with the small domains
joined in one chain, and ran up and down columns of 50 um. With release 1.5's
RTL placed by release 2.0's flow, the bands gave 339 mm of chain wire and a
longest link of 1.46 mm, against 384 mm and 2.8 mm on release 1.5's own layout
by the chain check's measure. Release 2.1's 9,529 flip-flops make 16 chains
of 595 or 596 with 59 lockup latches, 328.6 mm of chain wire and a longest
link of 1.60 mm (run signoff-2.1).

The scan inputs get their port buffers after the timing-driven placement,
which had taken out buffers put in before it, and dont_touch keeps them
through the later repairs.

Our own scan check traces every chain of the final layout. It fails on a
flip-flop in no chain (a spare flip-flop counts only while its clock and
data are tied), a domain change without a lockup latch, a chain that
inverts, a chain that ends on a synchronizer's first stage, and a first
stage that drives anything but its own second stage. On release 1.2's
layout it fails on the 133 flip-flops, which is the reason for release
1.3, and on the two first stages of ``u_clkrst.u_run_sync``. It also
reports each chain's wire, port to port, and its longest link.

Scan ECO of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

The ECO of release 1.2 added 133 flip-flops outside the chains: the stop
controller's group count and its synchronizer, the scheduler's copies of the
count and distance, and the register file's copy of the skip count. Release
1.3 puts them into the chains by a second ECO on release 1.2's routed
layout (``eco/scan_edit.tcl`` of release 1.5's commit). It takes whatever
is out of the chains, so it can be run again after any later functional ECO,
and on a layout with every flip-flop chained it changes nothing.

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

Spare cells
-----------

Release 2.0 places its spare cells in the floorplan stage, after the macros
and pins and before any logic, so that the dense rows get their groups too.
Groups go first on a grid of about 200 um over each of the L's two
rectangles (the south part across the whole width and the west leg above
it), 89 groups. A group is then added at the point of every third row, on a
10 um step, that lies farthest from every group, until no such point lies
more than 140 um from one. That added 31 groups, 120 in all, and left the
farthest point 139.8 um from a group. The aim of 140 um on every third row
keeps every point of every row within 150 um.

A group holds one each of ``sg13g2_sdfrbp_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1``, ``sg13g2_a21o_1``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1`` and ``sg13g2_inv_2``, and three tie-low cells and one
tie-high cell that hold their inputs: the flip-flop's reset high and every
other input low, its clock and scan pins included, so the flip-flop is a
scan cell ready to be stitched into a chain by a metal fix. The flip-flop
goes nearest the group's point and the other cells nearest the flip-flop.
The outputs are open. The cells are named ``spare_<group>_<kind>`` and their
tie nets ``spare_<group>_net_<level>``. They are placed FIRM and are
dont_touch with their nets, so the placer, the tree builder and the repairs
leave them alone, and the layout picture of the README marks them. The
spare stock check of the final layout requires every row point within
150 um of a group with every cell free (test plan, section Checks of release
2.0) and writes each group's centre and free cells beside the layout
(``spare_stock.csv``).

Releases 1.2 to 1.5 had fewer and farther groups. Release 1.2's ECO added 89
groups in the holes of release 1.1's placement, without moving a start cell.
Release 1.3 swapped their flip-flops for scan twins with the scan pins tied
and added six groups, 95 in all, which left every row point within
181.6 um of a group. Release 1.4's metal fix took 7 cells of four groups
near the scheduler and the register file, and release 1.5's took 6 more,
among them the first spare flip-flop (``spare_add5_flop`` for the
scheduler's ``halt_seen``, stitched into chain 4). After release 1.5, 89
groups had every cell free and the farthest row point lay 327.0 um from
one of them (run metal-eco-2). The floorplan document of release 1.5
(section Spare cells) lists those groups.
