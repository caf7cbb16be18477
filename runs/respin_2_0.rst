Runs respin-1 to respin-10: release 2.0's flow
===============================================

Release 2.0 is a new layout on release 1.5's outline, so the flow of release
1.1 was taken up again and changed for the respin. The runs below built the
layout in ``build/flow`` from the committed scripts of their commit, first on
release 1.5's RTL as folded into ``rtl/`` (respin-1 to respin-3, and exp-1 in
a folder of its own) and then on the gated RTL (exp-2, respin-4 to
respin-10). The flow from synthesis to the final GDS took 2 to 4 minutes on
eight threads, so each idea was judged on a finished layout and our clock
check rather than at global route.

respin-1 (8d447e8, folded release 1.5 RTL)
------------------------------------------

The first full run with spare groups placed in the floorplan, one balanced
stitch over all domains and the capture-mode hold round. Sign-off
(``--out build/sig20-1``) passed timing in all three modes at every corner,
but ``frozen`` failed::

    fail pins: 236 changes: axi_araddr[10] (was Metal2 705.02 0.0 705.22 0.72,
        is Metal2 735.74 0.0 735.94 0.72), ...
    fail pin_order: 196 changes: ...

The pin placer of release 1.1 places pins by the netlist's connections, and
release 1.5's netlist differs from release 1.1's, so the pins moved. The pins
are now placed from a table written from release 1.5's final DEF
(``flow/pins_release_1_5.tsv``, ``scripts/pin_table.py``).

respin-2 and respin-3 (folded release 1.5 RTL)
----------------------------------------------

The chain check measured 384 mm of chain wire and links of up to 2.8 mm on
release 1.5's layout, port links included, since every chain ran from the
scan inputs in the south-west corner to columns anywhere on the die. The
stitch now gives each chain a band of rows, east through its lower half and
back west through its upper half, so both ends lie at the west edge. The
first try grouped the other domains at the east end of each half and left
1 to 2 mm jumps; the domains now go as one block at their mean place. The
chains came out at 339 mm and a longest link of 1.46 mm.

The bands cross from clk_core into clk_chip through lockup latches, which
functional mode timed as a clk_core to clk_chip path (-2.49 ns at
placement). A false path through the latches left the chip flip-flops' scan
inputs unconstrained, so the links are now bounded as the crossings are
(``set_max_delay 3.4 -ignore_clock_latency`` and a false path for hold).

The own clock check of respin-3 failed: clk_core skew 0.738 ns and insertion
2.727 ns at the slow corner, against 0.447 and 2.251 in release 1.5. The
tree's slew aim had doubled to 167 ps once the constraints set a 0.5 ns
clock-path limit, and one gated branch of 1,413 sinks came 0.3 ns late behind
a gate whose output slew was 0.521 ns. A slew repair after each balancing
step (stronger cells, a buffer after a gate or mux) brought exp-1, the same
RTL in its own folder, to 0.414 ns and 2.401 ns. Sign-off of respin-3 gave
88.8 mW (release 1.5: 91.2), setup 0.532 ns and hold 0.083 ns, and failed
``goals`` on power and ``exceptions`` on a lockup exception of release 1.5
that no path matched any more.

exp-2 and respin-4 (the gated RTL)
----------------------------------

Sign-off's gate-level simulation of exp-2's final netlist failed every
functional run (``BENCH FAIL decoder @90029000: symbol 48 is 401fc,
reference 407f9``), while the synthesized netlist passed. Sign-off's
equivalence check named the cause::

    fail macros: 6 of 1956 macro inputs differ from the synthesised netlist:
        u_weight_mem.u_macro/A_BIST_CLK, u_weight_mem.u_macro/A_CLK,
        u_pilot_mem.u_macro/A_BIST_CLK, ...

The flow takes each SRAM clock pin off before the tree and hangs it back on
the net above the leaf that clocks most of the port's registers. With the
gates inside the units, that leaf can lie behind another unit's gate, and
three macros were clocked through the wrong gate. The pin now hangs on a
net behind the gate that clocked it in the RTL. respin-4 passed equivalence
and gate-level simulation, and sign-off's power check gave 45.7 mW.

respin-5 to respin-10 (the gated RTL)
-------------------------------------

respin-4's clock check gave clk_core skew 0.533 ns and insertion 2.675 ns,
and the shift-mode skew 0.602 ns, over the limit. A tighter ``-max_skew``
changed nothing: the tree builder kept 204 ps for later additions and said
that a limit of 263 ps leaves room. The late registers all sat behind four
port gates of the delay lines and the pilot memory, whose delay through the
gate was 0.36 to 0.43 ns on the extracted wires against 0.2 ns for the
others; the small gate drove its tree's first level over a long wire. The
tree stage's placement estimates put these gates under 0.15 ns, so a buffer
there did nothing (respin-8). On the extracted wires of the ECO round, a
buffer beside each gate slower than 0.25 ns brought the four gates' registers
0.13 to 0.17 ns earlier. Two SRAM leads then fell under 0.2 ns (0.196 and
0.199), because the clock cells step by about 0.1 ns and the trim took 0.209
where the next cell gave 0.319; aiming the trim higher overshot to 0.31 to
0.33 ns (respin-9). The trim now adds a second cell where one leaves a lead
within 25 ps of an end. respin-10 passed the clock check in every mode at
both corners:

.. list-table::
   :header-rows: 1

   * - Slow corner
     - respin-3
     - respin-4
     - respin-10
     - Limit
   * - clk_core skew, ns
     - 0.738
     - 0.533
     - 0.482
     - 0.6
   * - clk_core insertion, ns
     - 2.727
     - 2.675
     - 2.609
     - 2.7
   * - clk_core and clk_axi skew, ns
     - 0.738
     - 0.533
     - 0.482
     - 0.6
   * - clk_scan skew (shift, capture), ns
     - 0.738
     - 0.602
     - 0.515
     - 0.6
   * - worst clock-path slew, ns
     - 0.581
     - 0.380
     - 0.336
     - 0.5

respin-10's utilization is 54.2% by the floorplan check's estimate and 54.3%
routed, against 52% within 2 points; release 1.5's layout had 54.8%. The
router's final count was 0 violations, with 6 tracks of overflow left on 6
edges after the last global route.

Not run on these layouts: the kit's extra DRC rules, and sign-off's fault
check except on respin-3.
