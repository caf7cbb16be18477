SRAM clock leads from the register side, run dev-3
==================================================

dev-3 rebuilt the layout of real-5 in ``build/flow4`` with a changed ECO
round. The stages up to routing came out exactly as in real-5 (the tree and
routed DEF files are the same byte for byte), so only the ECO round and what
follows differ. It ran the finish stage, the views and our own checks, and
the sign-off command with ``--only slack,clocks,electrical`` on a copy of the
sign-off configuration that points at ``build/flow4``. A second rebuild after
the last edits to the scripts' comments gave the same final DEF and netlist.

Cause
-----

On real-5 two SRAM ports led their registers by less than 0.2 ns at the slow
corner::

    fail: func slow u_chest_mem.u_macro port B: lead 0.187 ns outside 0.2 to 0.3 ns
    fail: func slow u_pilot_mem.u_macro port A: lead 0.174 ns outside 0.2 to 0.3 ns

Both macro pins hang through a ``sg13g2_buf_16`` on a level-3 net of the core
tree, so no size of their own buffer makes them earlier. The nets above carry
8 loads each. The registers of both ports sit at 2.19 to 2.27 ns, near
the late end of clk_core (1.987 to 2.371 ns), and their clocks split off the
same level-3 nets below the macro buffers, at level 5.

Fix
---

The ECO round now delays the registers of a port that stays under 0.2 ns
after sizing. It puts one small cell ahead of a level-5 or leaf buffer below
the port's registers, nets with the most of them first, until the lead is
0.025 ns inside the range. It never takes a net above the macro's own buffer,
and it takes a net that clocks another port's registers only if that port's
lead stays 0.025 ns inside its range. One cell may add 0.15 ns at most,
because in shift mode these registers sat at 3.74 to 3.81 ns against a latest
clk_scan arrival of 3.91 ns and a skew limit of 0.6 ns from 3.41 ns. The round
now reads the leads without the derates, as our checks do, and reads the
constraints again before the repairs::

    eco: u_chest_mem.u_macro port B sg13g2_buf_1 ahead of clknet_5_6__f__000489_, 41 sinks 0.123 ns later, other ports u_chest_mem.u_macro A
    eco: u_chest_mem.u_macro port B sg13g2_buf_1 ahead of clknet_5_8__f__000489_, 36 sinks 0.125 ns later, other ports u_chest_mem.u_macro A
    eco: u_chest_mem.u_macro port B lead 0.186 to 0.226 ns, 2 register delay cells
    eco: u_pilot_mem.u_macro port A sg13g2_buf_1 ahead of clknet_5_42__f__000489_, 40 sinks 0.125 ns later, other ports none
    eco: u_pilot_mem.u_macro port A sg13g2_buf_1 ahead of clknet_5_40__f__000489_, 26 sinks 0.125 ns later, other ports none
    eco: u_pilot_mem.u_macro port A lead 0.173 to 0.234 ns, 2 register delay cells

The nets that clock u_chest_mem port B registers alone hold 15 of its 150,
so the round took two level-5 nets that also clock 18 of the 101 port A
registers. A first trial that kept to nets of the port alone reached 0.201 ns
there, too near the end of the range.

Results
-------

Leads are from our own check on the final layout, at the slow corner.

.. list-table::
   :header-rows: 1

   * - SRAM port
     - real-5 (ns)
     - dev-3 (ns)
   * - u_chest_mem A
     - 0.260
     - 0.268
   * - u_chest_mem B
     - 0.187
     - 0.229
   * - u_chip_buf A
     - 0.258
     - 0.260
   * - u_chip_buf B
     - 0.207
     - 0.206
   * - u_eq_mem A
     - 0.262
     - 0.262
   * - u_fft_dl128 A
     - 0.255
     - 0.264
   * - u_fft_dl256 A
     - 0.250
     - 0.250
   * - u_fft_dl256 B
     - 0.263
     - 0.263
   * - u_fft_dl64 A
     - 0.242
     - 0.242
   * - u_pilot_mem A
     - 0.174
     - 0.235
   * - u_weight_mem A
     - 0.209
     - 0.209

u_fft_dl128 port A moved because its lead is no longer within the guard once
the derates are left out (0.264 ns), so its buffer keeps the size of the tree
stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - real-5
     - dev-3
   * - clk_core insertion, slow, own check (ns)
     - 1.987 to 2.371
     - 1.996 to 2.402
   * - clk_core skew, slow, own check (ns)
     - 0.384
     - 0.405
   * - clk_core and clk_axi skew, slow, own check (ns)
     - 0.415
     - 0.406
   * - clk_scan skew, shift, slow, own check (ns)
     - 0.499
     - 0.530
   * - setup slack, func, slow / typ / fast, sign-off (ns)
     - 0.610 / 1.182 / 1.470
     - 0.575 / 1.124 / 1.430
   * - hold slack, func, fast / slow, sign-off (ns)
     - 0.091 / 0.221
     - 0.090 / 0.218
   * - hold slack, shift, fast / slow, sign-off (ns)
     - 0.131 / 0.389
     - 0.123 / 0.364
   * - setup / hold slack, flow's extraction (ns)
     - 0.789 / 0.183
     - 0.802 / 0.183
   * - hold buffers of the functional round
     - 1,662
     - 1,645
   * - placed cells
     - 71,940
     - 71,818

Every own check passed: clocks in both modes at both corners, the Gray
counts, the utilization (52.2%), the X check and the scan shift. The
sign-off command printed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       19 of 19 items passed
    SIGNOFF PARTIAL fde4 (not signed off): 3 passed

The worst setup path at the slow corner is now the 2 ns maximum delay from
por_n to the reset bypass muxes (0.575 ns, 0.668 ns on real-5), through two
hold buffers that the repair put on por_n. It was 0.610 ns on a twiddle
product of the FFT before.

Not checked
-----------

DRC, LVS, antennas, the RTL check, equivalence and the other sign-off checks
were not run on this layout. The round adds four buffers on clock nets and
hold buffers, and the router reported no violations. u_chip_buf port B
(0.206 ns) and u_weight_mem port A (0.209 ns) lie within 0.01 ns of the low
end, unchanged from real-5, and were left alone since they are in range.
