Integration notes
=================

KANUN-FDE is one flat, L-shaped block with eight SRAMs and five clocks. Its
signals use Metal1 to Metal5, its supply grid ends in TopMetal1 straps that
are its supply pins, and TopMetal2 belongs to the chip. These notes are for
the chip team that places it. Every figure names the run that made it.

Release 2.0 is a new layout of release 1.5's function, with activity clock
gating that lowers its power (specification, Clock gating). It keeps release
1.5's outline, notch, macros and every signal pin with its layer, rectangle
and order, so a top routed to release 1.5's abstract takes release 2.0
unchanged, and software sees no difference. Figures below that name
release 1.5's runs (scan-eco-1, metal-eco-1, metal-eco-2, release-1.5)
describe release 1.5's layout, whose metal changes since scan-eco-1 moved no
cell or supply. Release 2.0's own figures follow from run signoff-2.0.

Release 2.1 repairs two faults of release 2.0's RTL (specification,
Scheduling and Resets) on a new layout run with the same outline, notch,
macros and pins, so the same top takes it unchanged too. Figures that name
run signoff-2.1 describe release 2.1's layout. Its clock insertion, scan
chains and power are given below beside release 2.0's, and the README gives
its sign-off figures.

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

``make views`` writes every view from the release's final database into
``build/flow/views`` once sign-off has run on that layout, and ``make
check-views`` reads them back as a top would. Releases 2.0 and 2.1 keep
release 1.5's outline, pins and their order, which release 1.5 kept from
release 1.1, so the abstract's pins are those of release 1.1.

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
     - parasitics of the final layout at each corner, sign-off's own
       extraction (see `Timing figures of the views`_)
   * - fde_func.sdc, fde_shift.sdc, fde_capture.sdc
     - the block's constraints for the functional, scan shift and scan
       capture modes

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
its own extraction. The SPEF files are that extraction and carry the factor
in their unit line (``*C_UNIT 1.12 PF``), so a reader must honour that line.
The timing models are each written from their own corner's file.

The capture constraints (``fde_capture.sdc``) hold test_mode high and
scan_en low, so clk_scan at 40 ns reaches every domain through its clock mux
and every flip-flop takes its functional input at the capture edge.

The constraints source sign-off's port-budget helper
(``/opt/signoff/sdc.tcl``). Their port budgets count from the mean clock
arrival at the block's registers, and the timing models carry that insertion
in their clock-tree arcs (``max_clock_tree_path``). The models turn the
block's own bound on ``por_n`` (2.0 ns to the reset synchronizers, 3.8 ns
into clk_chip) into a check at the pin. That check is no budget for the
chip, which times por_n as an asynchronous input of its own. clk_scan,
test_mode, scan_en and scan_in have no arc in the functional models.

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
     - scan shift and capture only

The paths between clk_core and clk_axi are timed as single-cycle paths at
8.333 ns, so the chip must deliver the two with aligned edges at the block's
pins. The block's tree matches the insertion of clk_axi to that of clk_core.

From release 2.0 the constraints of every mode limit the slew on every clock
path to 0.5 ns, the block's trees, gates, test muxes and balancing delays
included. The project's clock check reads the slew at every pin of the trees
on the final layout in each mode at both corners.

Insertion from each clock pin to the block's registers, as the project's
own clock check read it on release 2.1's final layout (run signoff-2.1,
without derates). The top balances its own registers on the
same clocks against these figures.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Registers
     - Slow corner (ns)
     - Fast corner (ns)
     - Spread, slow (ns)
   * - clk_core, func
     - 8,970
     - 2.050 to 2.476
     - 0.891 to 1.071
     - 0.426
   * - clk_axi, func
     - 327
     - 2.365 to 2.434
     - 1.011 to 1.051
     - 0.069
   * - clk_chip, func
     - 225
     - 2.050 to 2.468
     - 0.891 to 1.086
     - 0.418
   * - clk_sym, func
     - 79
     - 2.371 to 2.399
     - 1.030 to 1.048
     - 0.028
   * - clk_scan, shift and capture
     - 9,599
     - 3.182 to 3.608
     - 1.379 to 1.558
     - 0.426

The SRAM clock pins lead their registers by 0.214 to 0.292 ns at the slow
corner and 0.084 to 0.120 ns at the fast corner, and sign-off's clock skew
figure takes them in.

Timing figures of the views
---------------------------

From release 2.0 the hand-off SPEF files are sign-off's own extraction of
the final layout at each corner, which sign-off's report ties to the final
DEF by its checksum, and ``make views`` stops if that report is of another
layout. The timing models are written from the same parasitics. Flat timing
of ``fde.v`` with the corner's SPEF and a mode's constraints therefore
reproduces sign-off's figures within a few picoseconds. ``make check-views``
times the views so in func, shift and capture at the slow, typical and fast
corners and fails where the worst setup or hold slack lies more than 10 ps
from sign-off's. The router's extraction serves the flow's ECO rounds alone
and is no longer used for the views. A reader must still honour the SPEF's
unit line, or it times nominal capacitance and finds more slack than
sign-off.

On release 1.5's layout with the parasitics of its own sign-off, the flat
figures of func and shift lay within 0.0 to 5.7 ps of sign-off's at every
corner, for example a setup slack of 0.304 ns against 0.305 ns in func at
the slow corner. Up to release 1.5 the views carried the router's
extraction, scaled as sign-off scales its own, whose 3% more capacitance
left the views about 0.086 ns more pessimistic than sign-off on the worst
path (release 1.5: 0.219 ns flat against sign-off's 0.305 ns).

Power
-----

VDD and VSS are TopMetal1 straps, 2.2 um wide, that run north to south over
the whole block. Each net has a strap every 75.6 um, and the VSS straps lie
halfway between the VDD straps. The chip feeds them through horizontal
TopMetal2 straps that cross them, with a TopVia2 array at every crossing of
the same net.

We plan for TopMetal2 straps 10 um wide, VDD and VSS in turn, with 100 um
between neighbouring centres, the first VDD strap 50 um above the south edge,
so each net comes back every 200 um. Release 1.5 draws 91.2 mW in the
sustained workload at the typical corner (run release-1.5), which is 76 mA on
each rail, and release 2.0 must draw at most 68 mW, the goal of its sign-off
configuration, so the plan holds for both. The strap currents below were
read on real-6, which drew 86.6 mW. The west leg,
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
results of scan-eco-1 at the typical corner (1.2 V), on release 1.5's grid,
which release 2.0 keeps:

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

Power of release 1.5
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of release 1.5 (run release-1.5) on the testbench's
workload run (71,152 core cycles, 23 windows, three core stops) gives
91.2 mW at the typical corner (1.20 V, 25 C). Its power by instance, summed
by unit and kind with ``scripts/power_table.py`` (``make power-table``),
gives in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flop clock pins
     - Flip-flop data
     - Logic
     - Clock tree
     - SRAM
     - Total
   * - FFT
     - 14.56
     - 4.40
     - 4.92
     - 5.14
     -
     - 29.02
   * - FFT delay lines (three macros and wrappers)
     - 3.43
     - 0.36
     - 0.52
     - 1.30
     - 14.24
     - 19.85
   * - estimator and lag unit
     - 4.44
     - 0.73
     - 1.74
     - 2.01
     -
     - 8.91
   * - weight unit
     - 2.81
     - 0.31
     - 1.34
     - 1.18
     -
     - 5.64
   * - equalizer
     - 1.44
     - 0.46
     - 1.05
     - 0.68
     -
     - 3.63
   * - despreader and correlators
     - 3.32
     - 0.12
     - 0.25
     - 1.40
     -
     - 5.09
   * - other memories (five macros and wrappers)
     - 3.69
     - 0.28
     - 0.27
     - 1.84
     - 3.24
     - 9.32
   * - scheduler, feed and scrambler
     - 3.29
     - 0.09
     - 0.10
     - 1.65
     -
     - 5.12
   * - BIST, registers, symbol FIFO, clocks and the rest
     - 2.25
     - 0.31
     - 0.16
     - 1.92
     -
     - 4.65
   * - total
     - 39.23
     - 7.06
     - 10.34
     - 17.12
     - 17.48
     - 91.24

Clocking takes 56.3 mW, 62% of the total. A flip-flop draws about 21.5 fJ
at its clock pin on every edge, whether its data move or not, and release
1.5 clocks almost every core flip-flop at every edge of the running core
clock. Leakage is 0.02 mW.

Note that sign-off's SRAM power model treats each memory's enable, write
and read pins as independent, so it misses that ``MEN`` rises together with
``WEN`` or ``REN``. Its SRAM figure of release 1.5, 17.5 mW, is therefore
lower than a count of the workload's reads and writes at the kit's energy
per access gives, about 24 mW, which would put the block near 98 mW. The
count was made from an RTL run of the same test and seed and was not checked
against a cycle-exact power run. Release 2.0's sign-off uses the same model,
so the two releases compare like for like. Every figure here is at the
typical corner, and the SRAM figures rest on the kit's typical SRAM model,
so they are estimates.

Release 2.0 against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of release 2.0 (run signoff-2.0) gives 45.9 mW at the
same workload, half of release 1.5's 91.2 mW and under the 68 mW that
release 2.0 aims at. Release 2.1 (run signoff-2.1) gives 46.0 mW. The
tables come from ``make power-table`` on each run's power folder
(``scripts/power_table.py``).

.. list-table::
   :header-rows: 1

   * - Kind, mW
     - Release 1.5 (release-1.5)
     - Release 2.0 (signoff-2.0)
     - Release 2.1 (signoff-2.1)
   * - flip-flop clock pins
     - 39.2
     - 15.9
     - 16.0
   * - flip-flop data
     - 7.1
     - 7.7
     - 7.7
   * - other logic
     - 10.3
     - 7.8
     - 7.8
   * - clock tree
     - 17.1
     - 7.7
     - 7.7
   * - SRAMs
     - 17.5
     - 6.8
     - 6.8
   * - leakage
     - 0.02
     - 0.02
     - 0.02
   * - total
     - 91.2
     - 45.9
     - 46.0

.. list-table::
   :header-rows: 1

   * - Unit, mW
     - Release 1.5
     - Release 2.0
   * - FFT (``u_fft``)
     - 29.0
     - 22.7
   * - FFT delay lines with their wrappers
     - 19.8
     - 7.7
   * - estimator, lag unit, weight unit
     - 14.6
     - 4.0
   * - equalizer and its memory
     - 5.9
     - 2.6
   * - despreader and correlators
     - 5.1
     - 0.6
   * - scheduler
     - 2.2
     - 2.0
   * - scrambler
     - 1.8
     - 0.2
   * - BIST
     - 1.5
     - 0.2

The FFT stages' gates stay open about 60% of the core's edges, because the
FFT makes three passes of every window, so the FFT is now half of the
block's power. The scheduler, the stop controller and the symbol FIFO have
no new gate (specification, Clock gating), and their figures stay. The
SRAM figures follow sign-off's model, which takes the memories' enable,
write and read pins as independent, as noted above.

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
       clk_axi cycles after the last rising edge, and ``STATUS.chip_run``
       reads 0.
     - The domain leaves reset at the 3rd or 4th clk_chip edge and writes
       again from the first word of the group it was filling, with code index
       ``CODE_PHASE``. The window that spans the stop is dropped and counted in
       ``WINDOWS_DROPPED``, and ``IRQ_STATUS`` records a chip restart.
   * - clk_sym
     - From 8 to 11 clk_axi cycles after the last rising edge the monitor
       requests the symbol domain's reset, ``STATUS.sym_run`` reads 0, and
       the core discards the symbols it makes, counted in
       ``SYMBOLS_DISCARDED``. The domain itself, port included, holds still
       without its clock, so ``sym_valid`` keeps its value.
     - The domain's reset asserts at the 2nd clk_sym edge, so a decoder that
       wakes with ``sym_ready`` high can take the symbol still on the port at
       the 1st edge and one more at the 2nd. The other symbols in the FIFO
       and the port's registers (at most 34 in all) are lost. The domain
       leaves reset at the 5th or 6th clk_sym edge, the FIFO restarts empty,
       and the core delivers again from the first symbol of the next
       window. A clock that returns for a single edge and stops again
       leaves the request standing, and the domain resets at the 1st edge
       of its real return.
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
   and for at least 200 ns. Those four edges also come before the
   ``SOFT_RESET`` write of a chip soft reset.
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
stop of ``1024 t`` groups, 0x4644_0150. Release 2.0 keeps 0x4644_0150 (see
`Test`_). Software can read it to know
whether to keep stops below 512 groups and never to withdraw a request
after a stop of 512 groups or more (releases 1.2 to 1.4), and whether to
avoid writing ``SEED`` during a stop of 1,024 groups or more (releases 1.2
to 1.4).

Test
----

In ``test_mode`` every root clock mux selects clk_scan, every reset comes
from por_n, every clock gate is held open by its test enable, and the SRAMs
are disabled. Sixteen scan chains run from ``scan_in[i]`` to
``scan_out[i]``, and every flip-flop of the design is in one. To shift, hold
``test_mode``, ``scan_en`` and por_n high, and give clk_scan at up to 25 MHz
with the functional clocks low. A reset synchronizer's flip-flops sit in the
chains, but in test mode the domain resets come from por_n, so no pattern
shifted through them clears a register. Change scan inputs within 10 ns
after the rising edge of clk_scan. To capture, hold ``test_mode`` high and
``scan_en`` low and give clk_scan edges. From release 2.0 capture is timed
in a mode of its own (``fde_capture.sdc``), and one capture cycle of the
final netlist is simulated against the RTL (test plan, section Scan
capture). The SRAMs are tested through the BIST port, one macro at a time,
with the core and chip domains held in reset. Note that a fault on a clock
gate's enable is not observed by scan, since every gate is open in test mode
(specification, Clock gating, Scan).

From release 2.0 the chains are stitched anew in each layout, each through a
band of rows with both ends at the west edge (floorplan, Scan), with a
lockup latch wherever a chain passes into another clock domain. Release 2.1
has 16 chains of 595 or 596 flip-flops and 59 lockup latches. A load takes
596 clk_scan cycles (23.84 us at 25 MHz). The chain check, which fails on a
chain that inverts, writes each chain's clocks, flip-flops and lockup
latches (``scan_chains.csv``) and its order, flip-flop by flip-flop
(``scan_chains_order.csv``), beside the final layout. The 120 spare
flip-flops (``spare_*_flop``, scan cells with their scan pins and clock tied
low) are in no chain and hold no state.

Releases 2.0 and 2.1 keep ``ID`` at 0x4644_0150, so software cannot tell
them from release 1.5. The chip team tells the layouts apart by the
checksums of the final DEF and GDS, which the README lists in its section
Status, and on the tester by the chain lengths. A pattern bit shifted in at
``scan_in[i]`` first shows at ``scan_out[i]`` after as many clk_scan edges
as the chain holds flip-flops. Chain 0 holds 595 in releases 1.5 and 2.0
and 596 in release 2.1, and chain 1 holds 624 in release 1.5 and 594 in
release 2.0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.5 flip-flops
     - Release 1.5 lockup latches
     - Release 2.0 flip-flops
     - Release 2.0 lockup latches
     - Release 2.1 flip-flops
     - Release 2.1 lockup latches
   * - 0
     - 595
     - 2
     - 595
     - 1
     - 596
     - 4
   * - 1
     - 624
     - 0
     - 594
     - 0
     - 595
     - 4
   * - 2
     - 624
     - 0
     - 595
     - 0
     - 596
     - 6
   * - 3
     - 624
     - 0
     - 595
     - 0
     - 595
     - 11
   * - 4
     - 625
     - 0
     - 594
     - 2
     - 596
     - 4
   * - 5
     - 624
     - 0
     - 595
     - 4
     - 595
     - 6
   * - 6
     - 624
     - 0
     - 595
     - 4
     - 596
     - 4
   * - 7
     - 624
     - 0
     - 595
     - 6
     - 596
     - 6
   * - 8
     - 624
     - 0
     - 594
     - 8
     - 595
     - 2
   * - 9
     - 624
     - 0
     - 595
     - 10
     - 596
     - 4
   * - 10
     - 624
     - 0
     - 595
     - 10
     - 595
     - 4
   * - 11
     - 624
     - 0
     - 594
     - 10
     - 596
     - 4
   * - 12
     - 624
     - 0
     - 595
     - 4
     - 595
     - 0
   * - 13
     - 624
     - 0
     - 595
     - 0
     - 596
     - 0
   * - 14
     - 620
     - 0
     - 594
     - 0
     - 595
     - 0
   * - 15
     - 621
     - 0
     - 595
     - 0
     - 596
     - 0

Release 1.5's figures are those of its chain check (run metal-eco-2), with
chain 0 on clk_sym, clk_chip and clk_axi and every other chain on clk_core.
Release 2.0's are those of its stitch (``scan: chain`` lines of the
placement log), and release 2.1's those of its stitch, which its chain
check repeats (run signoff-2.1).

What is signed off
------------------

Release 2.1 is signed off with ``signoff/fde_2_1.toml``: the functional,
scan shift and scan capture modes at the slow, typical and fast corners, the
pins, pin order and outline frozen against release 1.5's final DEF, a goal
of at most 68 mW at the workload, and faults that plant a port gate that
closes one edge early, release 1.3's settling, release 1.4's count of turns,
and the two faults that release 2.1 repairs (a pilot pass at any time or
one cycle late, and the symbol domain's reset straight from clk_axi). Its
result follows from runs signoff-2.1 and release-2.1. Release 2.0 was
signed off in the same modes with ``signoff/fde_2_0.toml`` (runs
signoff-2.0 and release-2.0). The rest of this section describes release
1.5.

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
- Capture cycles in test mode, up to release 1.5, which were neither timed
  in a mode of their own nor simulated. From release 2.0 they are timed in
  the capture mode, and one capture cycle is simulated without cell delays,
  as the scan shift runs.
- The hand-off views themselves. Sign-off reads the layout, not the LEF or
  the Liberty files. ``make check-views`` reads them back, but the abstract
  has not been placed and routed in a real top.
- Scan-mode timing at the chip, since the timing models hold the functional
  mode only. The netlist with its parasitics times every mode flat.
- The IR drop of the chip's own share, and any strap plan other than the one
  above.
- The symbol port's timing from the symbol domain's reset. Sign-off's timer
  leaves the clear-to-output arcs out, so ``make sym-reset-timing`` times
  that path against the port's output delay (release 2.1).
