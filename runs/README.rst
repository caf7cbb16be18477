Runs
====

Each run is named by its build folder and what changed. The stand-in runs
used a top with the real ports, the eight SRAMs under their real instance
names and toy logic (13,667 cells), with the outline frozen by
``FLOOR_CELL_AREA=750000`` so that it matched the planned size. The real
design runs use ``rtl/files.f``. Slack is in ns at the slow corner for setup
and at the fast corner for hold, from the flow's own extraction. Overflow is
counted over the adjusted capacity at the end of the first global route. DRC
is the router's count at the end of detailed routing. Area is cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - State
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - standin-route-1
     - 376d519, flow uncommitted, stand-in
     - route
     - 0.698
     - 0
     - 0.257
     - 100 tracks on 19 edges
     - 18
     - 1,038,828
   * - standin-route-2
     - as above, 140 um delay-line channel, notch pins 0.01 um in
     - route
     - 0.703
     - 0
     - 0.285
     - 0
     - 18
     - 1,037,663
   * - standin-final
     - as above, notch pins 0.21 um in, scan clock stage
     - finish, views, own checks, sign-off
     - 0.908
     - 0
     - 0.309
     - 0
     - 0
     - 1,043,712
   * - real-1
     - 376d519 with the RTL of the working tree, flow uncommitted
     - finish, own checks
     - 0.894
     - 0
     - 0.218
     - 127 tracks on 44 edges
     - 0
     - 1,964,185

   * - real-2
     - 510bc38 with the RTL of the working tree (NUM_CODES = 8), flow as
       committed there
     - finish, views, own checks, sign-off
     - 0.836
     - 0
     - 0.235
     - 130 tracks on 22 edges
     - 0
     - 1,906,770
   * - dev-1
     - as real-2, delay lines 20 um off the east edge, growth 12%, gate
       balancing, scan_in buffers after placement, ECO stage
     - finish, own checks (build/flow2)
     - 0.795
     - 0
     - 0.212
     - 227 tracks on 62 edges
     - 0
     - 1,893,752
   * - dev-2
     - as dev-1, channel 40 um, growth 11%
     - finish, own checks (build/flow2)
     - 0.819
     - 0
     - 0.188
     - 12 tracks on 12 edges
     - 0
     - 1,912,992
   * - real-3
     - 1fd40a3 and later, Metal2 adjustment 0.6, test mux copies delayed
       each, kit layer map in the GDS merge
     - finish, own checks, sign-off stopped after timing
     - 0.819
     - 0
     - 0.188
     - 0
     - 0
     - 1,917,698
   * - real-4
     - 303d060 (RTL clean), growth 13%, test pins short of the middle
     - finish, views, own checks, sign-off
     - 0.763
     - 0
     - 0.197
     - 0
     - 0
     - 1,918,943
   * - real-5
     - a91d645 (RTL clean), delay lines 60 um off the east edge, first
       stages beside their sources, synchronizers whole in the chains
     - finish, views, own checks, sign-off
     - 0.789
     - 0
     - 0.183
     - 0
     - 0
     - 1,919,482
   * - dev-3
     - real-5 layout, registers of short SRAM ports delayed in the ECO
       round, leads read without derates
     - finish, views, own checks, sign-off slack, clocks and electrical
       (build/flow4)
     - 0.802
     - 0
     - 0.183
     - 0
     - 0
     - 1,918,665
   * - ir-1
     - real-5 layout, sign-off fed at planned TopMetal2 crossings
     - power and IR sign-off only (build/ir/run1)
     - as real-5
     - as real-5
     - as real-5
     - as real-5
     - as real-5
     - as real-5
   * - real-6
     - 549dd2c, clean build folder, ``make signoff``; layout byte-identical
       to dev-3
     - finish, views, full sign-off (recorded), own checks
     - 0.802
     - 0
     - 0.183
     - 0
     - 0
     - 1,918,665
   * - views-1
     - real-6 layout rebuilt in another build folder (same netlist),
       abstract with the L, a parasitics file a corner, GDS with fde alone
     - views, view check
     - as real-6
     - as real-6
     - as real-6
     - as real-6
     - as real-6
     - as real-6
   * - area-1
     - phase correction cut down, outline frozen by
       ``FLOOR_CELL_AREA=901926``
     - place, floorplan check (fails, 54.2% expected after repair)
     - -0.467 before repair
     - not reported
     - 0.243 before repair
     - not routed
     - not routed
     - 1,847,550 placed
   * - synth-r5
     - phase turn back in the weight sweep, 8-bit ``Hr``
     - synthesis
     - 0.01 by the synthesis estimate
     - not reported
     - not run
     - not run
     - not run
     - 1,688,962 synthesized
   * - dev-4
     - phase correction, first netlist (63,130 cells), outline frozen
     - finish, full sign-off (all but record passed)
     - 0.881
     - 0
     - 0.176
     - not kept
     - 0
     - 2,010,864
   * - dev-5
     - correction cut down (59,572 cells), rotation pass ahead of the sweep
     - finish, full sign-off (all but record passed), own checks
     - 0.818
     - 0
     - 0.196
     - not kept
     - 0
     - 1,939,291
   * - dev-6
     - dev-5 with shift-mode hold repair kept off the por_n tree
     - finish, sign-off slack (0.553 at the slow corner)
     - 0.797
     - 0
     - 0.196
     - not kept
     - 0
     - as dev-5
   * - real-7
     - 3073803, clean build folder, ``make signoff SIGNOFF_FLAGS=--record``
     - finish, views, full sign-off (recorded), own checks
     - 0.824
     - 0
     - 0.212
     - 1 track on 1 edge
     - 0
     - 1,962,494
   * - drc-extra-6
     - real-6 layout, sign-off's drc with the kit's extra rules
     - drc (passed, 3 of 3, 39 minutes)
     - as real-6
     - as real-6
     - as real-6
     - as real-6
     - 0
     - as real-6
   * - drc-extra-7
     - real-7 layout, ``make drc-extra`` (sign-off's drc with the kit's
       extra rules, 4 cores)
     - drc (passed, 3 of 3, 46 minutes)
     - as real-7
     - as real-7
     - as real-7
     - as real-7
     - 0
     - as real-7
   * - release-1
     - clean checkout of 50b2f6d, ``make signoff`` then ``--release``
     - finish, views, full sign-off, own checks, release bars
     - as real-7
     - as real-7
     - as real-7
     - as real-7
     - 0
     - as real-7
   * - trial-8
     - 8a850ad, the release 1.1 RTL before review R7, ``make finish views``
       and a full sign-off run
     - finish, views, full sign-off (failed structure, crossings, record)
     - 0.922
     - 0
     - 0.132
     - not recorded
     - 0
     - 1,976,125
   * - real-8
     - 9927672, clean build folder, ``make signoff SIGNOFF_FLAGS=--record``
     - finish, views, full sign-off (recorded), own checks (views failed,
       passed after 5848cbf)
     - 0.780
     - 0
     - 0.190
     - 1 track on 1 edge
     - 0
     - 1,977,521
   * - drc-extra-8
     - real-8 layout, ``make drc-extra`` (sign-off's drc with the kit's
       extra rules, 8 cores)
     - drc (passed, 3 of 3, 38 minutes)
     - as real-8
     - as real-8
     - as real-8
     - as real-8
     - 0
     - as real-8
   * - release-1.1
     - clean checkout of 6011ece, ``make signoff`` then ``--release``
     - finish, views, full sign-off, own checks, release bars
     - as real-8
     - as real-8
     - as real-8
     - as real-8
     - 0
     - as real-8
   * - release-1.1b
     - clean checkout of 46cdba8 (testbench strengthened, RTL and flow as
       6011ece), ``make signoff`` then ``--release``
     - finish, views, full sign-off, own checks, release bars
     - as real-8
     - as real-8
     - as real-8
     - as real-8
     - 0
     - as real-8
   * - eco-1
     - clean checkout of 071c57a (release 1.2: the functional ECO on
       release 1.1's rebuilt layout), ``make signoff
       SIGNOFF_FLAGS=--record``
     - ECO to GDS, views, full sign-off with ``frozen``, own checks
       (utilization then held to the ECO's layout and failed at 54.6%)
     - 0.365 (sign-off)
     - 0
     - 0.091 (sign-off)
     - incremental, none left
     - 0
     - 2,008,421
   * - release-1.2
     - clean checkout of e78138a, ``make signoff`` then ``--release``
     - release 1.1's layout, ECO to GDS, views, full sign-off, own checks,
       release bars
     - as eco-1
     - as eco-1
     - as eco-1
     - as eco-1
     - 0
     - as eco-1
   * - scan-eco-1
     - clean checkout of 68d70e4, ``make signoff SIGNOFF_FLAGS=--record``
     - release 1.1's layout, release 1.2's ECO, scan ECO to GDS, views,
       full sign-off (``signoff/fde_1_3.toml``), own checks
     - 0.301 (sign-off)
     - 0
     - 0.091 (sign-off)
     - incremental, none left
     - 0
     - 2,013,585
   * - release-1.3
     - clean checkout of a86c417, ``make signoff`` then ``--release``
     - release 1.1's layout, release 1.2's ECO, scan ECO to GDS, views,
       full sign-off, own checks, release bars
     - as scan-eco-1
     - as scan-eco-1
     - as scan-eco-1
     - as scan-eco-1
     - 0
     - as scan-eco-1
   * - drc-extra-13
     - scan-eco-1's layout (the working build's GDS, equal in content),
       ``make drc-extra`` (sign-off's drc with the kit's extra rules, 8
       cores)
     - drc, 862 rules, 37 minutes
     -
     -
     -
     -
     - 0
     -
   * - metal-eco-1
     - working build with the release 1.4 gate list of seven cells,
       ``make metal-eco`` (every earlier layout rebuilt by ``make`` with its
       MD5), views, ``signoff run signoff/fde_1_4.toml --record``, ``make
       checks``
     - metal ECO to GDS, views, full sign-off, own checks
     - 0.308 (sign-off)
     - 0
     - 0.091 (sign-off)
     - changed nets only, 28, none left
     - 0
     - 2,013,585
   * - release-1.4
     - clean checkout of e5c208e, ``make signoff`` then ``--release``
     - release 1.1's layout, release 1.2's ECO, scan ECO, metal ECO to GDS,
       views, full sign-off, own checks, release bars
     - as metal-eco-1
     - as metal-eco-1
     - as metal-eco-1
     - as metal-eco-1
     - 0
     - as metal-eco-1
   * - drc-extra-14
     - metal-eco-1's layout (the working build's GDS, whose DEF equals
       release-1.4's), ``make drc-extra`` (sign-off's drc with the kit's
       extra rules, 8 cores)
     - drc, 862 rules, 40 minutes
     -
     -
     -
     -
     - 0
     -
   * - metal-eco-2
     - working build with the release 1.5 gate list of a spare flip-flop and
       five gates, ``make metal2-eco`` (release 1.4's layout rebuilt by
       ``make`` with its MD5), views, ``signoff run signoff/fde_1_5.toml
       --record``, ``make checks``
     - second metal ECO to GDS, views, full sign-off, own checks
     - 0.305 (sign-off)
     - 0
     - 0.091 (sign-off)
     - changed nets and their neighbours only, 43, none left
     - 0
     - 2,013,585
   * - release-1.5
     - clean checkout of 9cb5ca7, ``make signoff`` then ``--release``
     - release 1.1's layout, release 1.2's ECO, scan ECO, both metal ECOs to
       GDS, views, full sign-off, own checks, release bars
     - as metal-eco-2
     - as metal-eco-2
     - as metal-eco-2
     - as metal-eco-2
     - 0
     - as metal-eco-2
   * - drc-extra-15
     - metal-eco-2's layout, ``make drc-extra`` (sign-off's drc with the
       kit's extra rules, 4 cores)
     - drc, 862 rules, 35 minutes
     -
     -
     -
     -
     - 0
     -
   * - respin-3
     - 8d447e8 and the flow of f93ea97, release 1.5's RTL folded in
     - finish, own clock check, sign-off (88.8 mW)
     - 0.532
     - 0
     - 0.083
     -
     - 0
     -
   * - respin-4
     - ab5d771, the gated RTL, SRAM clocks behind their own gates
     - finish, sign-off equiv, gatesim and power (45.7 mW)
     - 0.871 (flow, without wires)
     -
     - 0.143 (flow)
     -
     - 0
     -
   * - respin-10
     - 5c131fa, gate output buffers, two-cell SRAM lead trim
     - finish, own clock check
     - 0.861 (flow, without wires)
     -
     - 0.147 (flow)
     - 6 tracks on 6 edges
     - 0
     - 1,995,284
   * - signoff-2.0
     - clean checkout of 5c131fa, ``make signoff SIGNOFF_FLAGS=--record``,
       then ``make release-1.5 checks`` at f88a27d
     - releases 1.1 to 1.5 rebuilt, release 2.0 to GDS, full sign-off, views,
       own checks
     - 0.323
     - 0
     - 0.116
     - 6 tracks on 6 edges
     - 0
     - 1,995,284
   * - release-2.0
     - clean checkout of 341f631, ``make signoff`` then ``--release``
     - releases 1.1 to 1.5 rebuilt, release 2.0 to GDS, full sign-off with
       record, views, own checks, release bars
     - as signoff-2.0
     - as signoff-2.0
     - as signoff-2.0
     - as signoff-2.0
     - 0
     - as signoff-2.0
   * - drc-extra-20
     - signoff-2.0's layout, ``make drc-extra`` (4 cores)
     - drc, 862 rules, 31 minutes
     -
     -
     -
     -
     - 0
     -
   * - repair-1
     - 81e4adf, both repairs in their first form
     - finish
     - 0.922 (flow)
     -
     -
     -
     -
     -
   * - repair-2
     - fc1e05b, the controller changed for review R15-4, ``make signoff``
     - full sign-off and own checks; sign-off failed faults and record, the
       clock check two SRAM leads (0.120 and 0.180 ns)
     -
     -
     -
     -
     -
     -
   * - repair-3
     - aedec91, SRAM leads trimmed on legalized estimates
     - finish, own clock check
     - 0.880 (flow)
     - 0
     - 0.210 (flow)
     - 1 track on 1 edge
     - 0
     -
   * - signoff-2.1
     - clean checkout of d012643, ``make signoff SIGNOFF_FLAGS=--record``
     - releases 1.1 to 1.5 rebuilt, release 2.1 to GDS, full sign-off, views,
       own checks
     - 0.590
     - 0
     - 0.091
     - 1 track on 1 edge
     - 0
     - 1,998,528
   * - drc-extra-21
     - signoff-2.1's layout, ``make drc-extra`` (8 threads)
     - drc, 862 rules, 39 minutes
     -
     -
     -
     -
     - 0
     -
   * - release-2.1
     - clean checkout of 0195b95, ``make signoff`` then ``--release``
     - releases 1.1 to 1.5 rebuilt, release 2.1 to GDS, full sign-off with
       record and seven faults, views, own checks, release bars
     - as signoff-2.1
     - as signoff-2.1
     - as signoff-2.1
     - as signoff-2.1
     - 0
     - as signoff-2.1

Records: ``standin_routing.rst`` (standin-route-1 and 2), ``standin_final.rst``,
``real_1.rst``, ``real_2.rst`` (real-2, dev-1 and dev-2), ``real_4.rst``
(real-3 to real-5), ``sram_leads.rst`` (dev-3), ``ir_crossings.rst`` (ir-1),
``real_6.rst`` (real-6), ``abstract.rst`` (views-1), ``phase_area.rst``
(area-1), ``phase_sweep.rst`` (synth-r5), ``real_7.rst`` (dev-4 to dev-6
and real-7), ``release_1.rst`` (release-1), ``real_8.rst`` (trial-8 and real-8) and
``release_1_1.rst`` (release-1.1), ``release_1_1b.rst`` (release-1.1b)
``eco_1.rst`` (eco-1), ``release_1_2.rst`` (release-1.2) and
``scan_eco_1.rst`` (scan-eco-1 and drc-extra-13), ``release_1_3.rst``
(release-1.3), ``metal_eco_1.rst`` (metal-eco-1 and drc-extra-14, with its
mask table ``metal_eco_1_masks.rst``), ``release_1_4.rst``
(release-1.4), ``metal_eco_2.rst`` (metal-eco-2 and drc-extra-15, with its
mask tables ``metal_eco_2_masks.rst`` and ``metal_eco_2_masks_1_3.rst``)
``release_1_5.rst`` (release-1.5), ``respin_2_0.rst`` (respin-1 to
respin-10, exp-1 and exp-2), ``release_2_0.rst`` (signoff-2.0,
drc-extra-20 and release-2.0) and ``release_2_1.rst`` (repair-1 to
repair-3, signoff-2.1, drc-extra-21 and release-2.1). The layout pictures
``doc/layout.png`` and ``doc/layout_density.png`` were made from the final
DEF of signoff-2.1, which equals release-2.1's (``make picture
PICTURE_SOURCE="the final DEF of run signoff-2.1"``); they mark the spare
cells and the clock gates that release 2.0 added.
