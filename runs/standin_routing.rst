Stand-in routing: delay-line channel and notch pins
===================================================

The first route of the stand-in ended with 18 router violations and with
global routes over the adjusted capacity at both ends of the channel between
u_fft_dl128 and u_fft_dl64. The global router counted 19 gcell edges over
the adjusted capacity by 100 tracks in all, each with free tracks left, and
the detailed router put all 18 violations between ports or fixed metal and
the notch of the die, which it counts as an obstruction (the first at
chip_i[0]); no wire could mend them.

Both memories turn their 64 data pins into that channel. At 100 um, after the
two 40 um halos, only 20 um of rows were left for the FFT stage logic, and
nets from both sides ran round the macros at x 1,500 to 1,700 um and in the
east margin. The channel was widened to 140 um, and the first global route
then ended without overflow.

The 18 violations were the notch pins, one each for chip_i, chip_q,
chip_valid and clk_chip. The router takes the notch for an obstruction, so a
pin that touches its edge is a short. Moved 0.01 um in, each became a Metal2
spacing violation against the notch. At 0.21 um, the Metal2 spacing, the route
was clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel
     - Notch pin inset
     - Overflow
     - Router violations
   * - standin-route-1
     - 100 um
     - 0
     - 100 tracks on 19 edges
     - 18 shorts
   * - standin-route-2
     - 140 um
     - 0.01 um
     - 0
     - 18 spacing
   * - standin-final
     - 140 um
     - 0.21 um
     - 0
     - 0
