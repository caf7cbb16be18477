Static IR drop fed at the TopMetal2 crossings, run ir-1
=======================================================

real-5 passed the IR check with the grid fed over every TopMetal1 pin shape
along its whole length. That is an ideal supply on every strap, and it says
little about the block inside a chip, which feeds it only where its own
TopMetal2 straps cross. We therefore planned a chip strap arrangement
(10 um straps, VDD and VSS in turn every 100 um, first VDD strap 50 um above
the south edge) and gave sign-off the crossing points as its only sources.
The reasons for the width and pitch and the block's 1% share of the 3% limit
are in the integration notes, section "Power".

``scripts/power_sources.py`` reads the pin shapes of VDD and VSS on
TopMetal1 and the L-shaped die outline from ``build/flow/6_final.def`` (the
real-5 layout) and writes the ``[power]`` table of the sign-off
configuration. It placed 252 points on VDD and 241 on VSS. The layout was not
changed. The run was::

    signoff run signoff/fde.toml --only power,ir -j 4 --out build/ir/run1

It took 9 min 21 s (power 279 s, ir 560 s) and reported::

    PASS  ir           2 of 2 items passed, 560 s
            pass drop/VDD: 0.078167 % (at most 3), 0.938 mV at _056939_ (1677.12, 314.16)
            pass drop/VSS: 0.11225 % (at most 3), 1.35 mV at clkbuf_leaf_358__000487_ (1833, 642.977)
            note: static, with ideal supplies: VDD at the 252 points of power.sources; VSS at the 241 points of power.sources

.. list-table::
   :header-rows: 1

   * - Figure
     - real-5, fed along every strap
     - ir-1, fed at the crossings
   * - power (mW)
     - 86.55
     - 86.55
   * - worst drop on VDD (mV)
     - 0.826
     - 0.938
   * - worst drop on VSS (mV)
     - 1.201
     - 1.347
   * - average drop on VDD, VSS (mV)
     - 0.253, 0.259
     - 0.305, 0.316
   * - heaviest TopMetal1 segment on VDD, VSS (mA)
     - not read
     - 0.41, 0.43

The worst points did not move, and the drop grew by about 0.1 mV on each
rail. Most of the drop lies in the Metal1 rails between TopMetal1 straps,
which the feed points do not change. Both rails are far below the block's
share of 12 mV, so the grid stays as it is.

From ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` we summed the
TopMetal1 current beside each point. The heaviest crossing feeds 0.6 mA, and
the heaviest chip strap takes 13 mA from the block (VDD at 650 um). The sums
come to 65 mA and 64 mA of the 72 mA that 86.5 mW draws at 1.2 V. That is
only an estimate, since some current enters the straps through segments that
the sum does not catch.

Not checked: the drop at any corner other than the typical one, which is the
one the power check runs; other offsets or pitches of the chip straps; the
chip's own straps and the TopVia2 arrays, which sign-off does not model; and
current density against the kit's limits, which sign-off does not judge.
