Real design, signed-off run real-6
==================================

real-6 is ``make signoff`` at commit 549dd2c from an empty build folder: the
flow to GDS and views, then the full sign-off with ``--record``, then our own
checks. The layout came out byte-identical to dev-3 (same final DEF), so the
scripts rebuild it exactly. The RTL is that of commit 1fd40a3.

::

    PASS  crossings 10 of 10, slack 42 of 42, clocks 19 of 19, electrical 19 of 19
    PASS  drc 3 of 3 (the kit's extra rules not run, as configured), lvs 13 of 13
    PASS  rtl 7 of 7, equiv 6 of 6, gatesim 22 of 22, mutants 2 of 2, coverage 3 of 3
    PASS  ir 2 of 2 (252 VDD and 241 VSS points at the TopMetal2 crossings)
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the figures to ``runs/signoff.csv`` rather than comparing
them. Our own checks all passed (``make checks``, exit 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - real-5
     - real-6
   * - setup slack, func, slow / typ / fast (ns)
     - 0.610 / 1.182 / 1.470
     - 0.575 / 1.124 / 1.430
   * - hold slack, func fast / shift fast (ns)
     - 0.091 / 0.131
     - 0.090 / 0.123
   * - clk_core skew and insertion, slow (ns)
     - 0.384, 2.371
     - 0.405, 2.402
   * - clk_scan skew, shift, slow (ns)
     - 0.499
     - 0.530
   * - SRAM clock lead, slow (ns)
     - 0.174 to 0.263, two ports under 0.2
     - 0.206 to 0.268
   * - static IR drop, VSS
     - 0.100% over whole straps
     - 0.112% at the crossings
   * - power (mW)
     - 86.5
     - 86.6
   * - placed cells
     - 71,940
     - 71,818

The sign-off's clock_skew_ns figure (0.444 ns) is report_clock_skew's, which
takes in the SRAM clock pins; our own check reads the spread of register
arrivals per domain.
