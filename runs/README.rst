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

Records: ``standin_routing.rst`` (standin-route-1 and 2), ``standin_final.rst``
and ``real_1.rst``. The layout picture ``doc/layout.png`` was made from the
final DEF of real-1 (``make picture``).
