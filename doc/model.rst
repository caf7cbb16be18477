Reference model
===============

The reference model in ``model/`` computes, bit for bit, what the block
delivers for a line of chips from por_n when no window is skipped or dropped
after the first. It follows :doc:`specification` step by step: the chip
windows, the scrambling code with its jump unit, the three FFT passes in the
R2²SDF order, the estimator with its restart rules, the weight sweep, the
equalizer and the despreader with its symbol order. Group 0 has continuity 0,
so window 0 is dropped, window 1 restarts the estimator and delivers zeros,
and every later window is processed in turn. A chip restart is modelled by
giving each group its code index and continuity, so the window that spans it
is dropped while the estimate, the noise power and the weights carry over,
and the next processed window corrects the channel's phase. A skipped window
is given by its group number and has the same effect. The model does not
cover scheduling, stops, resets after por_n, the FIFO or the registers' bus
timing.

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
     - windows lost after a chip restart and after a core reset (below)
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
``tests/cases/units/`` vectors for the estimator, weights, equalizer and
despreader.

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

The noise power settles at about 1.3 million in the workload case and 2.2
million in the clean case, so ``NOISE_INIT`` is 0x0020_0000. ``SYM_SHIFT`` is 5,
which puts a data symbol at a mean magnitude of 6 to 8 in the four cases. The
pilot's own symbol on code 0 is larger than 31 and saturates, which is
expected.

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
     - 7
     - 1,754 of 1,764 (99.4%)
     - 82 of 84
   * - echo
     - 10
     - 584 of 588 (99.3%)
     - 82 of 84
   * - clean
     - 6
     - 252 of 252 (100%)
     - 84 of 84
   * - restart
     - 3
     - 1,580 of 1,584 (99.7%)
     - 70 of 72

The 90% share of the rule comes from the workload channel in steady state.
It was set when the block had 16 correlators and the workload carried data on
15 codes. Over windows 140 to 200 of a 201-group line with EST_SHIFT 3, 1.3% of
the decisions were wrong then and 3.3% in the worst window, so a window had
about three times that error to spare. With the seven data codes of the present
cases the same line gives 0.45% and 2.4% (2 of 84 in the worst window), as
``--levels`` prints. The workload case is good from its fourth processed
window on, and over 24 lines at the same load (see the start-up study below)
the first good window was 6 at worst, so the case states window 7. The restart case was also run with a chip restart
at every even group from 2 to 18 and with three pairs of restarts, each
losing two or three groups of the line. The estimator restarted only in
window 1, the window after each restart corrected the phase, and every other
window from the third processed one on was good. With the old rule, which
restarted the estimator after every dropped window, the same runs had one or
two bad windows after each restart, the first of them delivering zeros.

The errors come from the channel estimate. ``Z = Y * conj(P)`` is taken per
bin over 512 bins, while the channel occupies 129 lags and the pilot fills 384
of the 512 positions. The pilot's own correlation sidelobes and the data codes
give a single window's estimate an error about 4 dB above the channel's power.
The filter divides that error by ``2**(s+1) - 1``, so the estimate's error is
-0.6, -4.3, -7.6, -10.8 and -13.9 dB for ``s`` from 1 to 5, as measured. A
restarted estimate starts from one window's ``Z`` with a weight of
``(1 - 2**-s)**(n-1)`` in window ``n``, which is why full load needs about ten
windows. Fewer data codes shrink the error, which is how the restart case is
good from its third window.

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
scaling (above 45 dB and within 4 LSB on random passes), the jump unit with
direct stepping of both sequences for every code index and two seeds, every
committed vector with a fresh run, the model's constants with
``rtl/fde_pkg.sv``, and that every correlator delivers symbols in every case.
It was seen to fail on a twiddle exponent off by one position, on a changed
line of ``symbols.hex``, on symbols compared one line period off, on a model
that restarted the estimator after a dropped window and on a case with one
correlator disabled.

Chip restarts
-------------

``python3 model/restart_study.py`` measures what a chip restart and a core
reset cost at the workload's load (pilot 4x a data code, seven data codes,
``EST_SHIFT`` 3, 20 dB chip SNR). Its lines have the workload case's transmitter
and either the workload channel or a random four-path channel within 128
chips, 31 groups each, with fixed seeds. It runs in about 45 seconds and
prints every figure below. A retune is modelled by turning the received
signal by an angle from the first chip of a group on and writing that group
with continuity 0. No chips are lost, which makes no difference to the
estimator.

Retune to the same carrier at group 16, after the estimate has settled, on
two lines of the workload channel:

.. list-table::
   :header-rows: 1

   * - Turn
     - Bad windows without the correction
     - Bad windows with it
   * - 45 degrees
     - 17 to 19, or 17 to 20 and 22
     - 17
   * - 90 degrees
     - 8 or 9 of windows 17 to 25
     - 17
   * - 135, 180, -100, 160 degrees
     - 9 or 10 of windows 17 to 26
     - 17
   * - -30, 2 degrees
     - none
     - none

Window 16 is dropped and window 17 is the correction window, which is
equalized with the old weights and may be bad. From window 18, the second
complete window after the restart, every window was good in every case.
Without the correction a turn of 90 degrees or more costs eight to ten
windows, close to the ``2**(s+1)`` windows of the filter. A skipped window 16
without a retune gave ``phi`` at -0.9 and -2.8 degrees and no bad window.

The phase left after the correction, over 60 random turns on the workload
channel and random channels at 20 rms and 20 each at the other levels, is the
error of the measurement itself. On these channels it hardly depends on how
coarse ``Z`` and ``H`` are in the products, as long as ``H`` keeps some of its
magnitude:

.. list-table::
   :header-rows: 1

   * - Phase sum
     - rms at 20 rms
     - worst at 20 rms
     - worst at 5, 10 and 58 rms
   * - floating point
     - 1.59 degrees
     - 4.28 degrees
     - 4.43, 4.23, 5.11 degrees
   * - ``Z`` and ``H`` rounded by 6 bits, 11 by 11 bits
     - 1.58 degrees
     - 4.21 degrees
     - 4.43, 4.14, 5.11 degrees
   * - ``Zr`` 8 bits, ``Hr`` 8 bits (built)
     - 1.56 degrees
     - 3.83 degrees
     - 4.43, 4.14, 4.61 degrees
   * - ``Zr`` 8 bits, ``Hr`` 5 bits
     - 1.49 degrees
     - 3.64 degrees
     - 4.43, 4.23, 3.40 degrees
   * - ``Zr`` 8 bits, ``H`` by its signs only
     - 3.02 degrees
     - 9.52 degrees
     - 8.11, 9.78, 8.21 degrees

A single path is the hard case for a coarse ``Hr``. With one path at delay 0
the estimate turns by exactly 90 degrees from bin to bin, and at delay 128 it
is flat, so every bin sits at the same place in its quadrant. Once ``Hr``
saturates, both parts of most bins clip to a corner of the square, and all of
them pull ``A`` the same way instead of averaging out. The study runs a retune
at group 16 on a single path at delay 0 and 128, with channel phases of 22.5
and 67.5 degrees and turns of 0 and 90 degrees, at the workload's load. The
worst phase left over those eight cases, in degrees:

.. list-table::
   :header-rows: 1

   * - Phase sum
     - 8 rms
     - 20 rms
     - 32 rms
     - 48 rms
     - 58 rms
   * - ``Z`` and ``H`` rounded by 6 bits, 11 by 11 bits
     - 1.46
     - 1.46
     - 1.42
     - 1.44
     - 1.34
   * - ``Zr`` 8 bits, ``Hr`` 8 bits (built)
     - 1.46
     - 1.46
     - 1.42
     - 1.39
     - 1.96
   * - ``Zr`` 8 bits, ``Hr`` 5 bits
     - 1.46
     - 2.18
     - 6.42
     - 11.84
     - 13.23
   * - bins with a 5-bit ``Hr`` saturated
     - 0%
     - 19%
     - 65%
     - 91%
     - 95%

The 5-bit ``Hr`` of the earlier build was chosen on the four-path channels
alone, where it cost nothing. Its bias on a single path reached 12 degrees at
48 rms, about 3 dB of the QPSK decision margin, and made a skip without a
retune turn ``H`` by as much. The block therefore takes 8 by 8-bit products.
A larger shift on ``H`` with 5 bits would also remove the bias, but it loses
accuracy at low levels, so we did not take it. The sign of ``H`` alone, which
would need no multiplier, weights every bin alike and doubles the error on
four paths and gives 20 degrees on a single path.

``|A|`` was about ``2**16.2`` at 20 rms, ``2**12.1`` at 5 rms and ``2**19.2``
at 58 rms. The phasor unit adds 0.03 degrees rms and 0.054 degrees at most at
5 rms, and less above. The self-check runs the unit on every integer ``A``
with ``|A|`` from 4,096 to 4,400, where its error is largest (8,114,072
values, worst 0.1000 degrees at ``A = (-4246, -873)``), and on 200,000
random ``A`` from ``2**12`` to the full range of the sum (worst 0.082
degrees). It holds both against 0.101 degrees and ``|phi|`` within 1.2 of
2048 (1.143 at worst). Below about ``2**10`` the error grows (0.2 degrees at
``2**10``, 0.7 at ``2**8``), because ``x`` and ``y`` run out of bits.

A retune to another carrier changes the multipath, which one phase cannot
correct. With a random four-path channel and a random turn at group 16, the
windows were good again from window 18, 18, 20, 23, 23 and 26 in six cases,
that is 2 to 10 windows after the restart group (median 5). Four of the six
miss the second window after the restart.

We also studied a faster start of the filter after a core reset, with the
shift ``min(s, ceil(log2 k))`` in processed window ``k``. On 24 lines (8 of
the workload channel, 16 random) the first good window moved from 4.1 to 3.3
on average, from 6 to 5 at worst, earlier on 11 lines and later on none. From
window 16 on the wrong decisions were 0.34% and 0.31%. The gain is one
window at most, and the workload case's stated first good window of 7
already holds without it, so the block keeps the plain filter. The model keeps the ramp as an option of
``run_line`` for this study.

The self-check compares the phasor unit with floating point as above, holds
``A`` and the CORDIC's ``x`` and ``y`` within their widths at the corners of
the range, checks the turn of ``H`` with plain integer arithmetic on 512 bins
for seven phasors, including saturation, and compares the phasor, rotation
and correction-window vectors with a fresh run. It checks the restart case
with chip restarts after each of which the next window corrects and the
window after it is good, and with turns of 90, 180 and -135 degrees at group
10. It runs the eight single-path cases above at 48 rms and holds the phase
left after the correction within 2 degrees (1.40 at worst). It was seen to
fail with the quadrant step left out (phasor 80 degrees off, turns of 180 and
-135 degrees corrected to -99.9 degrees and windows 12 to 15 bad), with
``CORDIC_BITS`` at 23, on one changed digit of ``rotation/out.hex``, with a
5-bit ``Hr`` (10.3 to 11.8 degrees left on the single path) and with the
phasor held to 0.1 degrees, which the ring misses at ``(-4246, -873)``.
