Reference model
===============

The reference model in ``model/`` computes, bit for bit, what the block
delivers for a line of chips from por_n. It follows :doc:`specification` step
by step: the chip windows, the scrambling code with its jump unit, the FFT
passes in the R2²SDF order, the estimator, the restart estimate with its lag
and taps passes, the weight sweep, the equalizer and the despreader with its
symbol order. Group 0 has continuity 0, so window 0 is a partial restart
window that delivers no symbols, window 1 is blank and delivers zeros, and
window 2 is the first that the new estimate equalizes. A chip restart is
modelled by giving each group its code index and continuity, so the window
that spans it becomes a partial restart window. A skipped window is given by
its group number, and the next processed window is a full restart window. A
core reset is modelled as a skip of every window before it. The model does
not cover scheduling, stops, the FIFO or the registers' bus timing.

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
   * - restart_study.py
     - windows lost after a restart, a core reset and a skip (below)
   * - check_model.py
     - self-check, exits with 1 on any failure

Test cases
----------

The transmitter puts the pilot on Walsh code 0 and one QPSK symbol (one bit on
I and one on Q) a line period on each data code, with
``h_w(t) = (-1)^popcount(w & t)``, and scrambles with the long code from line
chip 0 (group 0 has code index 0). The pilot's amplitude is four times a data
code's, so it carries about 70% of the power with seven data codes. The channel
adds the echoes and complex white noise, and the front end scales the signal
to 20 rms a part and rounds it to 8 bits. Every random draw has a fixed seed,
so

::

   python3 model/gen_cases.py --all

rewrites exactly the committed files. ``--fft``, ``--units`` and
``--case NAME`` write one set, and ``--levels`` prints the levels quoted under
Calibration below.

The block has ``NUM_CODES`` = 8 correlators, and every case enables all of them
(``CODE_ENABLE`` 0xFF), so each correlator delivers symbols in every case. A
case's ``config.hex`` still holds 16 ``CODE_SEL`` lines, of which the model and
the testbench use the first eight. The cases are:

.. list-table::
   :header-rows: 1

   * - Case
     - Windows
     - Channel
     - Codes served
   * - workload
     - 30
     - echoes at 1, 64 and 100 chips, 20 dB SNR
     - 0 to 7, data on 1 to 7
   * - echo
     - 16
     - echoes at 127 and 128 chips, 20 dB SNR, SEED 0x2A5F3
     - 47, 17, 63, 0, 23, 40, 55 and 32 (pilot on correlator 3)
   * - clean
     - 8
     - single path, no noise
     - 0 to 7, data on 1 to 7
   * - restart
     - 24
     - echoes at 45 and 110 chips, 20 dB SNR, EST_SHIFT 2
     - 0, 1, 2, 3, 3, 2, 1 and 0, data on 1 to 3

Each case folder has a README with its formats and the mapping of symbols to
line periods. The workload case also holds its line before the channel
(``transmitted.hex``) and its noise (``noise.hex``), both in 1/256 of a chip
step at the front end's gain. The transmitted chips are scaled so that paths
of unit power give the case's signal power, so the testbench can send the
line through a channel of its own at the case's chip level and SNR. The
self-check rebuilds ``chips.hex`` from the stored values through the
workload's own paths, and finds 30 of its 23,808 parts one step off, where the
1/256 rounding moved a value across a rounding boundary. Through the same
paths scaled to unit power the line comes out at 20.05 rms a part and 20.04
dB SNR. ``tests/cases/fft/`` holds single FFT passes and
``tests/cases/units/`` vectors for the estimator, the restart estimate,
weights, equalizer and despreader.

Calibration
-----------

The shifts were chosen so that a stage never saturates in these cases and
keeps at least 6 dB to full scale at its peak, while the chip input can reach
rms 58 a part (uniform over -100 to 100) before the forward FFT saturates. The
table gives the levels of the last window of the workload case, as printed by
``python3 model/gen_cases.py --levels``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - rms a part
     - peak
     - full scale
   * - received spectrum Y
     - 901
     - 3,388
     - 32,767
   * - pilot spectrum P
     - 1,254
     - 4,044
     - 32,767
   * - correlation Z
     - 954
     - 6,631
     - 32,767
   * - channel estimate H
     - 602
     - 2,113
     - 32,767
   * - weight W
     - 8,905
     - 14,559
     - 32,767
   * - equalized spectrum E
     - 1,364
     - 4,876
     - 32,767
   * - equalized chip
     - 15.1
     - 42
     - 127

The noise power settles at about 1.3 million in the workload case and 1.0
million in the clean case. ``SYM_SHIFT`` is 5, which puts a data symbol at a
mean magnitude of 9 to 13 in the four cases. The pilot's own symbol on code 0
is larger than 31 and saturates, which is expected.

Symbol quality
--------------

``python3 model/check_model.py`` applies the symbol-quality rule of
:doc:`specification` to every case from its first good window. It gave:

.. list-table::
   :header-rows: 1

   * - Case
     - First good window
     - Right decisions
     - Worst window
   * - workload
     - 2
     - 2,432 of 2,436 (99.8%)
     - 82 of 84
   * - echo
     - 2
     - 1,255 of 1,260 (99.6%)
     - 82 of 84
   * - clean
     - 2
     - 588 of 588 (100%)
     - 84 of 84
   * - restart
     - 2
     - 1,656 of 1,656 (100%)
     - 72 of 72

Every case is good from window 2, the first that can be, so each README
states window 2. The 90% share of the rule comes from the workload channel in
steady state. It was set when the block had 16 correlators and the workload
carried data on 15 codes. Over windows 140 to 200 of a 201-group line with
EST_SHIFT 3, 1.3% of the decisions were wrong then and 3.3% in the worst
window, so a window had about three times that error to spare. With the seven
data codes of the present cases the same line gives 0.45% and 2.4% (2 of 84
in the worst window), as ``--levels`` prints. Release 1.0 gave the same
figures, because the filter is the same once the start-up is over.

The restart case was also run with a chip restart at every even group from 2
to 18, with three pairs of restarts and with a second restart in place of the
blank window, and with windows 10, 10 and 12, and 9 and 10 skipped. Every
window from window 2 on was good, apart from the blank windows and the full
restart windows, which deliver zeros.

The errors come from the channel estimate. ``Z = Y * conj(P)`` is taken per
bin over 512 bins, while the channel occupies 129 lags and the pilot fills 384
of the 512 positions. The pilot's own correlation sidelobes and the data codes
give a single window's estimate an error about 4 dB above the channel's power.
The filter divides that error by ``2**(s+1) - 1``, so the estimate's error is
-0.6, -4.3, -7.6, -10.8 and -13.9 dB for ``s`` from 1 to 5, as measured. This
error is why release 1.0, which restarted the filter from one window's ``Z``,
needed about ten windows at full load. The restart estimate keeps only the few
strong lags of the channel's span, which removes most of that error from the
first window on.

To tell this limit from a numeric loss or a fault, we ran the workload and
echo channels through the model's functions with parts of the chain replaced,
on a 61-group line counted from window 20 and a 201-group line counted from
window 140. The script was a scratch driver around ``fde_model.py`` and is not
kept. These runs were made with data on 15 codes, before the correlator count
was set to 8, and were not repeated. Wrong decisions on the workload channel:

.. list-table::
   :header-rows: 1

   * - Change
     - Line
     - Wrong
     - Estimate error
   * - none, EST_SHIFT 3
     - 61
     - 1.40%
     - -7.5 dB
   * - floating point from the FFT outputs on
     - 61
     - 1.46%
     - -7.5 dB
   * - true channel spectrum for H, scaled as Z
     - 61
     - 0.49%
     - 0
   * - true noise for N
     - 61
     - 1.60%
     - -7.5 dB
   * - true H and true N
     - 61
     - 0.34%
     - 0
   * - no noise, or 30 dB SNR
     - 61
     - 1.25%, 1.31%
     - -7.6 dB
   * - pilot 2 or 8 times a data code
     - 61
     - 1.91%, 6.56%
     - -3.7, -9.5 dB
   * - EST_SHIFT 2, 3, 4, 5
     - 201
     - 3.15%, 1.28%, 0.75%, 0.63%
     - -4.3 to -13.9 dB

The floating-point chain gives the same rates, so no shift loses precision,
and the true spectrum removes most errors, so the estimate and not the
arithmetic sets the floor. The measured noise power regularizes the weights
better than the true noise, because it also holds the estimate's error, and
``NOISE_SHIFT`` 2 needs no change. A larger pilot at the same chip level makes
the data symbols smaller against ``SYM_SHIFT``, and a smaller one makes the
estimate worse. EST_SHIFT 4 or 5 lowers the floor at the cost of 32 to 64
windows of convergence. What stays with the true H and N (0.34% here, 0.91%
on the echo channel) was not traced further. The 16-bit saturation of the
weights limits their gain in deep notches and helps there, since the
floating-point chain with the true H and N gives 0.93% and 4.6%. We found no
fault in the model.

The self-check also compares the FFT with numpy's transform at the same total
scaling (above 40 dB and within 8 LSB on random passes), the jump unit with
direct stepping of both sequences for every code index and two seeds, every
committed case and FFT vector and the restart vectors with a fresh run, the
model's constants with ``rtl/fde_pkg.sv``, and that every correlator delivers
symbols in every case. It was seen to fail on a twiddle exponent off by one
position, on a changed line of ``symbols.hex``, on symbols compared one line
period off and on a case with one correlator disabled.

Restart estimate
----------------

The self-check compares the restart estimate with a floating-point reference
built from the description in :doc:`specification`, on window 0 of the
workload and echo cases and on the retune and skip vector sets. The lag pass
is held within 8 LSB of numpy's inverse transform scaled by ``2**-6`` (6.4 at
worst), the taps pass within 4 LSB of numpy's forward transform of the same
input scaled by ``2**-3`` (3.2 at worst), and ``N_new`` within 1% of the
reference's ``q / 32``. The reference keeps the lags of delays 0 to 128 whose
power is at least an eighth of the strongest, and a lag that the model keeps
and the reference does not, or the reverse, must lie at the threshold within
the lag error. The workload channel's paths at delays 0, 1, 64 and 100 must
give exactly lags 384, 385, 448 and 484, and the echo case's at 0, 127 and
128 give lags 384, 511 and 0, the two ends of the span. The check was seen to
fail with ``KEEP_SHIFT`` at 2 (lag 385 dropped) and with the span moved down
by one lag to 383 to 510 (lag 511 dropped), each in a temporary copy of the
model.

Restarts
--------

``python3 model/restart_study.py`` measures what a restart costs at the
workload's load (pilot 4x a data code, seven data codes, ``EST_SHIFT`` 3,
20 dB chip SNR, 20 rms a part). Its lines have the workload case's transmitter
and 31 groups, with fixed seeds, and start on the workload channel (every
third line) or on a random four-path channel within 128 chips. It runs 360
lines in about 16 seconds on six processes and prints every figure below.

A retune is modelled at group 16, after the estimate has settled, by turning
the received signal by a random angle from the first chip of that group on
and writing the group with continuity 0. A retune to the same carrier keeps
the multipath. A retune to another carrier also replaces it, either with a
random four-path channel (Rayleigh gains with a falling power profile) or
with a dense one of four paths of equal power at random delays from 0 to 128
chips, with random phases. Window 16 is then the partial restart window,
window 17 is blank and window 18, the second complete window after the
restart, is the first that is judged. Each set has 24 lines.

.. list-table::
   :header-rows: 1

   * - Retune
     - First good window
     - Window 18, worst
     - Window 18, mean
     - Windows 24 to 30
   * - same carrier
     - 18 on every line
     - 1.19%
     - 0.05%
     - 0.21%
   * - another carrier, random paths
     - 18 on every line
     - 1.19%
     - 0.20%
     - 0.22%
   * - another carrier, dense paths
     - 18 on every line
     - 1.19%
     - 0.10%
     - 0.41%

The shares are of wrong data-code decisions, and 1.19% is one of 84. Windows
8 to 15 of the same lines, before the retune, gave 0.17% to 0.27%, and the
201-group workload line of ``gen_cases.py --levels`` gives 0.45% in windows
140 to 200, as in release 1.0. The restart therefore leaves no window that is
worse than the steady state by more than a decision or two. Release 1.0
corrected a retune to the same carrier by one common phase and had no answer
to another carrier, where in six cases its windows came back 2 to 10 windows after the
restart group.

Start-up and skips, over 24 lines each:

.. list-table::
   :header-rows: 1

   * - Event
     - Restart window
     - First good window
     - First judged window, worst
     - First judged window, mean
   * - por_n
     - 0, partial
     - 2 on every line
     - 1.19%
     - 0.15%
   * - core reset, modelled at group 4
     - 4, full
     - 6 on every line
     - 2.38%
     - 0.20%
   * - window 16 skipped
     - 17, full
     - 19 on every line
     - 1.19%
     - 0.25%

``KEEP_SHIFT`` was compared on the 48 lines of the two another-carrier sets.
The table gives the share wrong in window 18 and the mean number of lags kept
in the restart window.

.. list-table::
   :header-rows: 1

   * - KEEP_SHIFT
     - Random, worst
     - Random, mean
     - Random, lags
     - Dense, worst
     - Dense, mean
     - Dense, lags
   * - 2
     - 2.38%
     - 0.40%
     - 2.2
     - 1.19%
     - 0.10%
     - 4.0
   * - 3 (built)
     - 1.19%
     - 0.20%
     - 2.9
     - 1.19%
     - 0.10%
     - 4.2
   * - 4
     - 2.38%
     - 0.20%
     - 3.7
     - 2.38%
     - 0.94%
     - 8.9
   * - 5
     - 4.76%
     - 0.84%
     - 10.3
     - 7.14%
     - 2.68%
     - 28.4

At 2 the weak paths of a Rayleigh channel are dropped, and from 4 on lags of
noise are kept, on the dense channels first, because their equal paths set a
lower peak. Every threshold keeps the first judged window good, and 3 is the
best on both sets.

The chip level was varied on 24 another-carrier lines a level, alternately
random and dense. Neither the lag pass nor the taps pass saturated at any
level, in window 0 or window 16.

.. list-table::
   :header-rows: 1

   * - Chips, rms a part
     - 5
     - 10
     - 20
     - 40
     - 58
   * - saturations, lag and taps passes
     - 0
     - 0
     - 0
     - 0
     - 0
   * - window 18, worst
     - 2.38%
     - 2.38%
     - 1.19%
     - 1.19%
     - 1.19%
   * - window 18, mean
     - 0.74%
     - 0.40%
     - 0.15%
     - 0.15%
     - 0.15%
