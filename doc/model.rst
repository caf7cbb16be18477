Reference model
===============

The reference model in ``model/`` computes, bit for bit, what the block
delivers for a line of chips from por_n when no window is skipped or dropped
after the first. It follows :doc:`specification` step by step: the chip
windows, the scrambling code with its jump unit, the three FFT passes in the
R2²SDF order, the estimator with its restart rules, the weight sweep, the
equalizer and the despreader with its symbol order. Group 0 has continuity 0,
so window 0 is dropped, window 1 restarts the estimator and delivers zeros,
and every later window is processed in turn. The model does not cover
scheduling, stops, resets after por_n, the FIFO or the registers' bus timing.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - fde_params.py
     - numeric constants, equal to those of ``rtl/fde_pkg.sv``
   * - fde_fft.py
     - the FFT, position by position, with its twiddle ROM
   * - fde_code.py
     - the two sequences, code chips and the jump unit's matrices
   * - fde_model.py
     - windows, passes, estimator, weights, equalizer, despreader
   * - fde_channel.py
     - transmitter, multipath channel, noise and 8-bit front end
   * - gen_cases.py
     - writes every vector under ``tests/cases/``
   * - check_model.py
     - self-check, exits with 1 on any failure

Test cases
----------

The transmitter puts the pilot on Walsh code 0 and one QPSK symbol (one bit on
I and one on Q) a line period on each data code, with
``h_w(t) = (-1)^popcount(w & t)``, and scrambles with the long code from line
chip 0 (group 0 has code index 0). The pilot's amplitude is four times a data
code's, so it carries about half of the power with 15 data codes. The channel
adds the echoes and complex white noise, and the front end scales the signal
to 20 rms a part and rounds it to 8 bits. Every random draw has a fixed seed,
so

::

   python3 model/gen_cases.py --all

rewrites exactly the committed files. ``--fft``, ``--units`` and
``--case NAME`` write one set. The cases are:

.. list-table::
   :header-rows: 1

   * - Case
     - Windows
     - Channel
     - Codes served
   * - workload
     - 30
     - echoes at 1, 64 and 100 chips, 20 dB SNR
     - 0 to 15, data on 1 to 15
   * - echo
     - 16
     - echoes at 127 and 128 chips, 20 dB SNR, SEED 0x2A5F3
     - 0 to 7, 17, 23, 31, 32, 47, 55 and 63 (correlator 12, code 40, disabled)
   * - clean
     - 8
     - single path, no noise
     - 0 to 15, data on 1 to 15

Each case folder has a README with its formats and the mapping of symbols to
line periods. ``tests/cases/fft/`` holds single FFT passes and
``tests/cases/units/`` vectors for the estimator, weights, equalizer and
despreader.

Calibration
-----------

The shifts were chosen so that a stage never saturates in these cases and
keeps at least 6 dB to full scale at its peak, while the chip input can reach
rms 58 a part (uniform over -100 to 100) before the forward FFT saturates. The
table gives the levels of the last window of the workload case.

.. list-table::
   :header-rows: 1

   * - Quantity
     - rms a part
     - peak
     - full scale
   * - received spectrum Y
     - 900
     - 3,202
     - 32,767
   * - pilot spectrum P
     - 1,254
     - 4,044
     - 32,767
   * - correlation Z
     - 920
     - 6,430
     - 32,767
   * - channel estimate H
     - 527
     - 1,902
     - 32,767
   * - weight W
     - 8,878
     - 14,391
     - 32,767
   * - equalized spectrum E
     - 1,396
     - 6,111
     - 32,767
   * - equalized chip
     - 15.4
     - 50
     - 127

The noise power settles at about 1.4 million in the workload case and 2.2
million in the clean case, so ``NOISE_INIT`` is 0x0020_0000. ``SYM_SHIFT`` is 5,
which puts a data symbol at a mean of 5 to 7. The pilot's own symbol on
code 0 is larger than 31 and saturates, which is expected.

``python3 model/check_model.py`` gave these hard-decision results for the data
codes (a decision of 0 counts as wrong):

.. list-table::
   :header-rows: 1

   * - Case
     - From window
     - Wrong decisions
     - Mean margin
     - Saturations
   * - workload
     - 10
     - 87 of 3,780 (2.3%)
     - 6.3
     - none
   * - echo
     - 10
     - 46 of 1,176 (3.9%)
     - 5.7
     - none
   * - clean
     - 6
     - 13 of 540 (2.4%)
     - 4.8
     - none
   * - single path, 40 windows
     - 20
     - 0 of 3,780
     - 8.1
     - none

The errors come from the channel estimate, not from the noise (the figures do
not change between 20 dB SNR and no noise). ``Z = Y * conj(P)`` carries the
random spectrum ``|P[k]|^2`` of each window's code and the data codes, so a
single window's estimate has an error about as large as the channel itself,
and the filter needs some ``2**(s+1)`` windows to average it out. The weights
of the restart window therefore give poor symbols in window 2, and the clean
case is free of errors only from window 8. With echoes a residual error rate
of 1 to 4% stays, because the measured noise also holds that estimation error
and pulls the weights toward a matched filter. ``NOISE_SHIFT`` scales it down
by 4 for that reason.

The self-check also compares the FFT with numpy's transform at the same total
scaling (above 45 dB and within 4 LSB on random passes), the jump unit with
direct stepping of both sequences for every code index and two seeds, every
committed vector with a fresh run, and the model's constants with
``rtl/fde_pkg.sv``. It was seen to fail on a twiddle exponent off by one
position, on a changed line of ``symbols.hex`` and on symbols compared one
line period off.
