Integration notes
=================

KANUN-FDE is one flat, L-shaped block with eight SRAMs and five clocks. Its
signals use Metal1 to Metal5, its supply grid ends in TopMetal1 straps that
are its supply pins, and TopMetal2 belongs to the chip. These notes are for
the chip team that places it. Every figure names the run that made it. The
layout of the hand-off is that of release 1.5 (run metal-eco-2), a
metal-only change of release 1.4's layout (run metal-eco-1), itself a
metal-only change of release 1.3's (run scan-eco-1). ``make views`` wrote
its views and ``make check-views`` read them back. Figures below that name
scan-eco-1 or metal-eco-1 hold for release 1.5 as well, since the metal
changes moved no cell or supply and added one sink to the gated core
clock's tree, with the same insertion and skew (the run records compare
both).

Placement
---------

The block is placed in R0. The die is a 2,661.12 x 1,663.20 um rectangle less
a north-east notch of 1,064.64 x 582.12 um, which is left free for the front
end. The chip buffer sits just below the notch and takes the chips from its
south-facing edge, so the front end's wires to the block stay short. In any
other orientation the notch and the pin sides move with the block, and no
other orientation has been analysed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - notch, south-facing edge west of the chip buffer, 10 um apart
     - Metal2
     - chip_i, chip_q, chip_valid, clk_chip (18)
   * - west, north half
     - Metal3
     - sym_*, clk_sym
   * - west, south half
     - Metal3
     - scan_in, scan_out, scan_en, test_mode, clk_scan
   * - south, west of the middle
     - Metal2
     - axi_*, stop_req, stop_ack, irq
   * - south, middle
     - Metal2
     - clk_core, clk_axi, por_n
   * - south, east of the middle
     - Metal2
     - bist_*
   * - TopMetal1 straps over the whole L
     - TopMetal1
     - VDD, VSS

The south edge carries 256 signal pins, the west edge 57 and the notch 18.
The notch pins stand 0.21 um (the Metal2 spacing) inside the notch edge, so a
top's wire runs that far into the block's outline, inside the pin's own
window of the abstract.

Hand-off views
--------------

``make views`` writes every view from the final database of release 1.5's
metal ECO into ``build/metal2/views``, and ``make check-views`` reads them
back as a top would. The four ECOs kept release 1.1's outline, pins and
their order, so the abstract's pins are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - fde.gds
     - layout of fde and the cells below it, SRAMs included, with the L on
       the boundary layer
   * - fde.lef
     - abstract: the L as an OVERLAP polygon, obstructions inside the L up to
       TopMetal1, none in the notch and none on TopMetal2
   * - fde_slow.lib, fde_typ.lib, fde_fast.lib
     - timing models of the functional mode, each written in a session with
       one corner loaded, from the functional constraints without their
       driving cells
   * - fde.v
     - final netlist with scan
   * - fde_slow.spef, fde_typ.spef, fde_fast.spef
     - parasitics of the final layout at each corner, from the router's
       extraction scaled as sign-off scales its own (see `Timing figures of
       the views`_)
   * - fde_func.sdc, fde_shift.sdc
     - the block's constraints for both modes

The router's abstract writer cannot draw an L. It blocks each layer over the
whole bounding box, the notch and TopMetal2 included, and leaves every pin
under the obstruction of its own layer. The views step therefore keeps the
writer's pins and list of layers, reads the die polygon and each layer's
spacing from the database, and writes the obstructions again: cut to the L,
none above TopMetal1, and with each pin's spacing left free around it. The
TopMetal1 obstruction thus leaves every supply strap open for the chip's
TopVia2 arrays.

Sign-off extracts the slow corner with 12% more capacitance than the kit's
nominal rules and the fast corner with 12% less, and times each corner on
its own extraction. The SPEF files follow it and carry the factor in their
unit line (``*C_UNIT 1.12 PF``), so a reader must honour that line. The
timing models are each written from their own corner's file.

The constraints source sign-off's port-budget helper (``/opt/signoff/sdc.tcl``).
Their port budgets count from the mean clock arrival at the block's
registers, and the timing models carry that insertion in their clock-tree
arcs (``max_clock_tree_path``). The models turn the block's own bound on
``por_n`` (2.0 ns to the reset synchronizers, 3.8 ns into clk_chip) into a
check at the pin. That check is no budget for the chip, which times por_n as
an asynchronous input of its own. clk_scan, test_mode, scan_en and scan_in
have no arc in the functional models.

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
     - stopped only by the block's own gate, on the stop handshake
   * - clk_axi
     - 16.666
     - same PLL
     - edges aligned with clk_core at the block's pins, timed together with
       it; runs while the core is stopped
   * - clk_chip
     - 61.035
     - front end
     - asynchronous; may stop during a retune
   * - clk_sym
     - 20.833
     - decoder
     - asynchronous; may stop while the decoder sleeps
   * - clk_scan
     - 40.0
     - test pin
     - shift mode only

The paths between clk_core and clk_axi are timed as single-cycle paths at
8.333 ns, so the chip must deliver the two with aligned edges at the block's
pins. The block's tree matches the insertion of clk_axi to that of clk_core.

Insertion from each clock pin to the block's registers, as the project's
own clock check read it on the final layout of scan-eco-1 (without
derates).
The top balances its own registers on the same clocks against these figures.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Registers
     - Slow corner (ns)
     - Fast corner (ns)
     - Spread, slow (ns)
   * - clk_core, func
     - 9,364
     - 1.804 to 2.251
     - 0.784 to 0.968
     - 0.447
   * - clk_axi, func
     - 315
     - 2.110 to 2.214
     - 0.909 to 0.960
     - 0.104
   * - clk_chip, func
     - 211
     - 1.905 to 2.221
     - 0.830 to 0.969
     - 0.315
   * - clk_sym, func
     - 73
     - 2.140 to 2.183
     - 0.926 to 0.948
     - 0.043
   * - clk_scan, shift
     - 9,961
     - 3.529 to 3.992
     - 1.468 to 1.689
     - 0.463

Sign-off's clock skew figure for scan-eco-1 (0.474 ns) takes in the SRAM
clock pins, which lead their registers by 0.208 to 0.297 ns at the slow
corner.

Timing figures of the views
---------------------------

Three worst setup slacks are quoted for release 1.4's final layout (run
metal-eco-1, whose final DEF run release-1.4 rebuilt byte for byte) at the
slow corner in functional mode. All three time the same netlist with the
slow libraries (1.08 V, 125 C) and the functional constraints. The clocks are
propagated through the routed tree with no source latency, and clock
reconvergence pessimism is removed. Only the parasitics differ, and the
flow's figure also covers fewer endpoints.

.. list-table::
   :header-rows: 1

   * - Setup slack
     - Made by
     - Parasitics
     - Derating
     - Clock model
     - Worst path
   * - 0.222 ns
     - ``make check-views`` in runs metal-eco-1 and release-1.4, flat
       timing of ``fde.v`` with ``fde_slow.spef``
     - the router's extraction, capacitance scaled by 1.12
     - 5% early and late on cells and nets, from the constraints
     - propagated, pessimism removed, 0.25 ns setup uncertainty
     - ``u_sched.turns[0]`` to ``u_sched.windows_skipped[17]``
   * - 0.308 ns
     - sign-off (``signoff run signoff/fde_1_4.toml``) in runs metal-eco-1
       and release-1.4
     - sign-off's own extraction in OpenROAD, capacitance scaled by 1.12
     - the same
     - the same
     - the same
   * - 0.548 ns
     - ``make metal-paths`` in run metal-eco-1, paths into
       ``windows_skipped`` only
     - the router's extraction at nominal capacitance (``6_final.spef``)
     - the same
     - the same
     - ``u_sched.turns[1]`` to ``u_sched.windows_skipped[17]``

We timed each figure again in OpenROAD's sta from the same files and got
0.2220, 0.3078 and 0.5488 ns. Scaling the router's extraction from nominal
to 1.12 takes the path from 0.548 to 0.222 ns. Putting sign-off's
extraction in its place, also at 1.12, takes it from 0.222 to 0.308 ns. The
two extractions use the same rules of the kit but different extractors, and
the router's has 3% more capacitance in total (631.8 against 612.3 pF at
the slow corner). Sign-off's extraction scaled up to that total gives
0.213 ns, so the difference in capacitance accounts for it. The hand-off
SPEF files thus follow sign-off's corner scale but not its extractor.

The chip team's own timing of the views reproduces the first figure. The
timing model ``fde_slow.lib`` holds no internal paths, but gives clk_core a
minimum period of 8.111 ns, which leaves the same 0.222 ns, and flat timing
of ``fde.v`` with ``fde_slow.spef`` finds the same path as long as the
reader takes the SPEF's unit line with its scale (without it, 0.398 ns).
Sign-off's extraction is not part of the hand-off, so its 0.308 ns cannot be
reproduced from the views, which are 0.086 ns more pessimistic on this
path. For release 1.5 (run metal-eco-2) the same three figures are
0.219 ns (``make check-views``), 0.305 ns (sign-off) and 0.548 ns (``make
metal2-paths``, into ``WINDOWS_SKIPPED``).

The 0.548 ns figure only covers the registers that the metal change
touched. On the same parasitics, the worst path of the whole design has
0.398 ns of slack, on the 2.0 ns bound from ``por_n`` into
``u_clkrst.u_sym_toggle_reset``. The router's own report at the end of the
finish stage gives 0.780 ns for clk_core, because that stage never reads its
extraction back into the timer and so sees no wires at all.

The chip team's timing of the views will give 0.222 ns. The timing model
``fde_slow.lib`` holds no internal path, but it gives clk_core a minimum
period of 8.111 ns, written from the same parasitics as the read-back, so a
minimum period check at the top shows 0.222 ns of slack. Flat timing of
``fde.v`` with ``fde_slow.spef`` finds the same path and slack, as long as
the reader honours the SPEF's unit line. A reader that drops that line
times nominal capacitance and gets 0.398 ns. The views can't reproduce
sign-off's 0.308 ns, because sign-off's parasitics are not handed off. On
this path the views are 0.086 ns more pessimistic than sign-off.

Power
-----

VDD and VSS are TopMetal1 straps, 2.2 um wide, that run north to south over
the whole block. Each net has a strap every 75.6 um, and the VSS straps lie
halfway between the VDD straps. The chip feeds them through horizontal
TopMetal2 straps that cross them, with a TopVia2 array at every crossing of
the same net.

We plan for TopMetal2 straps 10 um wide, VDD and VSS in turn, with 100 um
between neighbouring centres, the first VDD strap 50 um above the south edge,
so each net comes back every 200 um. The block draws 91.2 mW in the sustained
workload at the typical corner (scan-eco-1), which is 76 mA on each rail. The
strap currents below were read on real-6, which drew 86.6 mW. The west leg,
1,663 um high, is crossed by eight straps of each net. In sign-off each strap
took 3 to 13 mA from the block, the most in the south, where it also crosses
the east leg. The kit allows 16 mA per um of TopMetal2 width, so a 10 um
strap could carry 160 mA. A strap of that width needs no slits (the kit asks
for them above 30 um), and on a 2.2 um TopMetal1 strap it holds one column of
five TopVia2 cuts. The kit checks TopMetal2 density in 200 um windows. Each
such window holds a strap of each net, about 10% of its area, and chip fill
brings it to the 25% minimum.

The 3% limit on static IR drop applies to the chip and the block together,
since their drops add. We give each level a fixed share on every rail:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured from
   * - block
     - 1% (12 mV)
     - the crossings to every cell and SRAM pin
   * - chip
     - 2% (24 mV)
     - the supply pads to the crossings, TopVia2 included

A 10 um TopMetal2 strap has 3.9 ohm across the block's 2,661 um. With 13 mA
drawn evenly along it, it drops about 6 mV at the middle when the chip feeds
it from both sides of the block, and about 25 mV when it is fed from one
side only, which is more than the chip's whole share. The chip must
therefore feed these straps from both sides of the block, or widen them.

Sign-off feeds the block's grid at the crossings alone (252 points on VDD and
241 on VSS, generated by ``scripts/power_sources.py`` from the routed DEF). A
point is taken where the whole strap width lies on a TopMetal1 pin shape of
its net, which leaves out the notch and the VDD strap at 1,650 um. The
results of scan-eco-1 at the typical corner (1.2 V):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Worst drop (%)
     - Average drop (mV)
     - Worst point (um)
   * - VDD
     - 0.87
     - 0.07
     - 0.32
     - 106.1, 1365.1
   * - VSS
     - 1.15
     - 0.10
     - 0.33
     - 1759.4, 295.1

Both rails stay far below the block's share. Most of the drop lies in the
Metal1 rails between neighbouring TopMetal1 straps, and little in the straps
themselves. The heaviest crossing feeds 0.6 mA, far below what its five
TopVia2 cuts may carry. A chip that crosses the block with fewer or narrower
straps than planned must run the analysis again.

Handshakes
----------

The core stops on request. The chip raises ``stop_req`` (clk_axi) and holds
it. The core finishes the windows in progress and every ready window, closes
its clock gate at a window boundary and raises ``stop_ack``. The chip may then
keep the core stopped as long as it likes and ends the stop by lowering
``stop_req``. The gate opens, ``stop_ack`` falls, and the core goes on after 5
settling cycles. ``stop_ack`` never falls before ``stop_req``. A stop of up to
3,675 core cycles from a core without backlog loses no window. A longer one
skips whole windows, counts them in ``WINDOWS_SKIPPED`` and can raise the
interrupt. A stop may last any time, and the count is exact whatever its
length. Version 1.1 read a stop of 1,024 groups (24 ms) or more modulo 1,024
groups, undercounted it and, when it ended up to two groups past a multiple
of 1,024, went on without a restart window. The skip interrupt now follows
every change of ``WINDOWS_SKIPPED``. Its logic is otherwise that of 1.1: the
interface document of 1.1 called ``irq`` the OR of ``IRQ_STATUS`` and
``IRQ_ENABLE``, where both releases OR the status bits that are enabled.
Up to 34 symbols may still wait in the FIFO and the port at
``stop_ack``, and the decoder can take them during the stop.

``por_n`` asserts asynchronously and must stay low for at least 250 ns with
every clock running. Each domain then leaves reset through a synchronizer on
its own clock. Software resets a single domain through ``SOFT_RESET`` (bit 0
core, 1 chip, 2 symbol, 3 AXI). Each soft reset lasts 16 clk_axi cycles from
the cycle after the write's B handshake, and software waits for the domain's
bit of ``STATUS`` (``core_run``, ``chip_run``, ``sym_run``) before it relies on
the domain again. The register file accepts nothing during its own reset.

When a clock stops
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - While stopped
     - When it returns
   * - clk_core
     - Not stopped at the pin. The block stops its core with its own gate
       after the stop handshake, and a stop of clk_core at the source is
       neither specified nor tested.
     -
   * - clk_chip
     - The clock monitor holds the chip domain in reset from 8 to 11
       clk_axi cycles after the last edge, and ``STATUS.chip_run`` reads 0.
     - The domain leaves reset at the 3rd or 4th clk_chip edge and writes
       again from the first word of the group it was filling, with code index
       ``CODE_PHASE``. The window that spans the stop is dropped and counted in
       ``WINDOWS_DROPPED``, and ``IRQ_STATUS`` records a chip restart.
   * - clk_sym
     - The monitor holds the symbol domain in reset. The symbols in the FIFO
       and the port's registers (at most 34) are lost, ``sym_valid`` is low,
       and the core discards the symbols it makes, counted in
       ``SYMBOLS_DISCARDED``.
     - The domain leaves reset at the 5th or 6th clk_sym edge. The FIFO
       restarts empty, and the core delivers again from the first symbol of
       the next window.
   * - clk_axi
     - Not stopped in functional mode.
     -

Start-up and retune
-------------------

After por_n every domain starts with its own reset release, and the first
group of chips takes code index 0. Start-up:

#. Hold por_n low for at least 250 ns with every clock running, then release
   it.
#. Read ``STATUS`` until ``core_run``, ``chip_run`` and ``sym_run`` are 1.
#. Write ``EST_SHIFT``, ``SYM_SHIFT``, ``SEED``,
   ``CODE_ENABLE``, ``CODE_SEL`` and ``IRQ_ENABLE`` as the link needs.
#. To start the code at index 0, let the front end deliver from a group
   boundary of its line. To start elsewhere, write the group's code index to
   ``CODE_PHASE``, give a chip soft reset (``SOFT_RESET`` bit 1), wait for
   ``STATUS.chip_run`` and then let the front end start on that group
   boundary.
#. Take the symbols as `Windows after a restart`_ says.

A retune:

#. Stop the front end and retune. clk_chip may stop meanwhile, but only
   after at least four edges past the last chip that the front end delivered,
   and for at least 200 ns.
#. Write ``CODE_PHASE`` with the code index of the group at which the front
   end will resume, either before the stop, while ``STATUS.chip_run`` is
   still 1, or once clk_chip has stopped. The held domain loads the register
   at every clk_chip edge, so it must not be written during a chip soft reset
   while clk_chip runs.
#. Let clk_chip return (or give a chip soft reset if it never stopped), wait
   for ``STATUS.chip_run`` and resume on that group boundary.
#. Take the symbols as `Windows after a restart`_ says.

Windows after a restart
~~~~~~~~~~~~~~~~~~~~~~~

The block forms a new channel estimate from one window whenever the old one
can't be trusted: at every chip restart, after a skip and after a core reset.
A retune to another carrier changes the multipath as well as the phase, so no
correction of the old estimate would follow it. The window that forms the
estimate is a restart window, and the window after it is a blank window.

.. list-table::
   :header-rows: 1

   * - After
     - Restart window
     - Blank window
     - First good window
   * - a chip restart (retune, clk_chip stop, chip soft reset)
     - the window that spans the restart, not delivered, counted in
       ``WINDOWS_DROPPED``
     - zeros, counted in ``WINDOWS_DONE``
     - the next one, the second complete window after the restart
   * - a skip
     - the first window after the skipped ones, zeros
     - zeros
     - the next one
   * - por_n, the core soft reset or BIST
     - the first window processed, zeros (not delivered when its group spans
       the chip domain's own start)
     - zeros
     - the next one

Every symbol of a zero window is delivered with its part values 0, so the
decoder sees the usual number of symbols a window and can treat a zero
symbol as an erasure. The same holds for a retune to the same carrier and to
another carrier. The reference model finds every window after the blank
window good on all 24 random four-path channels of its study, with at worst
1.19% wrong hard decisions there at the workload's load.

The estimate needs two more FFT passes in the restart window (a lag pass and
a taps pass), but the restart and blank windows each take less time than an
ordinary window, so a restart costs no throughput. No register was added.
``NOISE_INIT`` (0x018), which set the noise power after a core reset up to
release 1.0, is retired: it reads 0 and ignores writes, since the restart
window now measures the noise itself. The ID register of release 1.1 reads
0x4644_0110, that of releases 1.2 and 1.3, which count long stops (see
Handshakes), 0x4644_0120, that of release 1.4, which also counts a long
stop whose group completes during the settling cycles, 0x4644_0140, and
that of release 1.5, which also ignores a request withdrawn at the edge at
which the scheduler halts and takes a fresh jump and pilot pass after a
stop of ``1024 t`` groups, 0x4644_0150. Software can read it to know
whether to keep stops below 512 groups and never to withdraw a request
after a stop of 512 groups or more (releases 1.2 to 1.4), and whether to
avoid writing ``SEED`` during a stop of 1,024 groups or more (releases 1.2
to 1.4).

Test
----

In ``test_mode`` every root clock mux selects clk_scan, every reset comes from
por_n, and the SRAMs are disabled. Sixteen scan chains run from
``scan_in[i]`` to ``scan_out[i]``, and every flip-flop of the design is in one.
To shift, hold ``test_mode`` and ``scan_en`` high and por_n high, and give
clk_scan at up to 25 MHz with the functional clocks low. A reset
synchronizer's flip-flops sit in the chains, but in test mode the domain
resets come from por_n, so no pattern shifted through them clears a register.
Change scan inputs on the falling edge of clk_scan. Capture with
``scan_en`` low is neither timed in a mode of its own nor simulated here. The
SRAMs are tested through the BIST port,
one macro at a time, with the core and chip domains held in reset.

The chains of release 1.5 are listed below (chain ``i`` from
``scan_in[i]`` to ``scan_out[i]``). A lockup latch sits where a chain passes
from one clock to the next and adds no shift cycle, so a load takes as many
clk_scan cycles as the longest chain has flip-flops, 625 (25.00 us at
25 MHz). No chain inverts. The table is written by ``scripts/chain_table.py``
from the ``scan_chains.csv`` that our scan chain check writes from the final
layout, and the check also writes each chain's order, flip-flop by
flip-flop, as ``scan_chains_order.csv`` beside it. Release 1.5 puts one
spare flip-flop to use (``spare_add5_flop``, the scheduler's ``halt_seen``)
and stitches it into chain 4, which grew from 624 to 625. The 94 other
spare flip-flops (``spare_*_flop``, scan cells with their scan pins tied
low and their clock tied low) are in no chain and hold no state.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clocks, in shift order
     - Flip-flops
     - Lockup latches
     - Scan input
     - Scan output
   * - 0
     - clk_sym, clk_chip, clk_axi
     - 595
     - 2
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - clk_core
     - 624
     - 0
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - clk_core
     - 624
     - 0
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - clk_core
     - 624
     - 0
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - clk_core
     - 625
     - 0
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - clk_core
     - 624
     - 0
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - clk_core
     - 624
     - 0
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - clk_core
     - 624
     - 0
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - clk_core
     - 624
     - 0
     - ``scan_in[8]``
     - ``scan_out[8]``
   * - 9
     - clk_core
     - 624
     - 0
     - ``scan_in[9]``
     - ``scan_out[9]``
   * - 10
     - clk_core
     - 624
     - 0
     - ``scan_in[10]``
     - ``scan_out[10]``
   * - 11
     - clk_core
     - 624
     - 0
     - ``scan_in[11]``
     - ``scan_out[11]``
   * - 12
     - clk_core
     - 624
     - 0
     - ``scan_in[12]``
     - ``scan_out[12]``
   * - 13
     - clk_core
     - 624
     - 0
     - ``scan_in[13]``
     - ``scan_out[13]``
   * - 14
     - clk_core
     - 620
     - 0
     - ``scan_in[14]``
     - ``scan_out[14]``
   * - 15
     - clk_core
     - 621
     - 0
     - ``scan_in[15]``
     - ``scan_out[15]``

What is signed off
------------------

Release 1.5 was built in run metal-eco-2 on the working build, which
``make`` had rebuilt from the committed scripts through releases 1.1 to 1.4
with their final DEFs, and signed off in run release-1.5, a clean checkout
with an empty build folder, with the release bars as well. Sign-off gave
SIGNOFF PASS in both modes at the slow, typical and fast corners. That
covers timing on the sign-off's own extraction, slew, capacitance and
fanout, clock trees, crossings, DRC without the kit's extra rules, LVS,
antennas, static IR drop fed at the planned crossings, the testbench on the
RTL and the netlists (the stop/restart test with seeds 1 and 2 among its
runs), equivalence with release 1.5's RTL, mutants, coverage, the faults
that plant release 1.3's scheduler and release 1.4's count of turns, and the
layout frozen against release 1.4's: the same cells in the same places,
fill included, the same pins, pin order and outline, and TopVia1 to
TopMetal2 unchanged. The masks to remake against release 1.4, and against
release 1.3, are Metal1 to Metal5 and Via1 to Via4. The project's own
checks of the views, clock skew, insertion, SRAM clock lead, Gray pointer
spread, utilization, four-state outputs, the scan chains, scan shift, the
second metal ECO's equivalence proof and the stop runs on release 1.4's RTL
passed on the same layout. The kit's extra DRC rules ran clean on it (run
drc-extra-15).

Not signed off:

- DRC with the kit's extra rules, which sign-off leaves out at this size.
  ``make drc-extra`` runs them on the final layout (see the run table of
  the repository). Density was not checked.
- Capture cycles in test mode, which are neither timed in a mode of their
  own nor simulated. The scan shift simulation runs without cell delays.
- The hand-off views themselves. Sign-off reads the layout, not the LEF or
  the Liberty files. ``make check-views`` reads them back, but the abstract
  has not been placed and routed in a real top.
- Shift-mode timing at the chip, since the timing models hold the functional
  mode only. The netlist with its parasitics times both modes flat.
- The IR drop of the chip's own share, and any strap plan other than the one
  above.
