KANUN-FDE specification
=======================

KANUN-FDE is the frequency-domain chip equalizer and multicode despreader of
an S-band satellite radio receiver. It takes 2x8-bit complex chips from the
front end at 16.384 Mchip/s, estimates the channel from the pilot on Walsh
code 0, equalizes each overlap-save window with MMSE weights in the frequency
domain and despreads up to ``NUM_CODES`` selected 64-chip Walsh codes into
2x6-bit soft symbols for the decoder. It is one flat block in IHP SG13G2,
timed at 120 MHz, with eight SRAMs. Ports and registers are in
:doc:`interface`; the floorplan and clocking are in :doc:`floorplan`.

This page is the reference for the RTL, the reference model and the
testbench. Where the architecture plan and this page differ, this page holds.

Numbers
-------

Every complex sample is a 32-bit word with the in-phase part in bits 31:16 and
the quadrature part in bits 15:0, both signed two's complement. A chip is a
16-bit half-word with I in bits 15:8 and Q in bits 7:0. Two chips share a
word: chip ``2k`` in bits 15:0 and chip ``2k+1`` in bits 31:16.

"Round" means round half up: ``round_shift(x, s) = (x + 2**(s-1)) >> s`` with
an arithmetic shift, ``x`` unchanged for ``s = 0`` and ``x << -s`` for a
negative ``s``. "Saturate to b bits" (``sat_b``) clamps to ``-(2**(b-1))`` and
``2**(b-1) - 1``. Sums and products are formed exactly, at whatever width they
need, and are only rounded or saturated where this page says so. Every named
shift and width below is a constant in ``rtl/fde_pkg.sv`` and in the reference
model (``model/``), and the values in `Constants in force`_ are the ones used.

Windows and code
----------------

Line chip ``t`` is the ``t``-th chip the front end delivers since the code
origin. Chips are grouped in groups of 384: group ``g`` holds line chips
``384g`` to ``384g + 383``. Window ``g`` is 512 chips: the last 128 chips of
group ``g - 1`` (positions 0 to 127) followed by group ``g`` (positions 128
to 511). A window is processed only when both groups were written in one
uninterrupted run of the chip domain (see `Chip input`_).

Each group carries a code index ``m`` (0 to 511), the group's position in the
code period of 512 groups (196,608 chips). Without a restart, consecutive
groups have consecutive code indices modulo 512.

Scrambling code
~~~~~~~~~~~~~~~

Two 18-stage binary sequences:

* ``x(i + 18) = x(i + 7) xor x(i)``, initial ``x(0..17)`` from the ``SEED``
  register (bit k is ``x(k)``; a seed of 0 is used as 1);
* ``y(i + 18) = y(i + 10) xor y(i + 7) xor y(i + 5) xor y(i)``, initial
  ``y(0..17)`` all ones.

``z(i) = x(i) xor y(i)``. Code chip ``u`` of the code period (0 to 196,607) is
``c(u) = (1 - 2 z(2u)) + j (1 - 2 z(2u + 1))``, so each chip takes two steps
of both sequences. The code restarts from the initial state at ``u = 0``.
Line chip ``t`` is scrambled with ``c((t - t0) mod 196608)`` where ``t0`` is
the line chip at which code index 0 began.

For a window whose group has code index ``m``, both the pilot pass and the
despreader use the 384 code chips starting at
``u0 = (384m - 128) mod 196608``. When ``m = 0`` the sequence restarts after
128 chips. The jump unit computes the state at ``u0`` as
``S = (A^768)^((m - 1) mod 512) * A^512 * S0`` for each sequence, where ``A``
is the sequence's one-step matrix over GF(2), so one constant matrix product a
cycle and at most 511 cycles a window.

A state holds 18 bits, bit ``k`` being ``x(i + k)`` (or ``y(i + k)``) for the
state at step ``i``. The generator's current code chip is then
``neg_i = bit 0 of x xor bit 0 of y`` and ``neg_q = bit 1 of x xor bit 1 of
y``, and one code chip advances both states by two steps. The constant
matrices are given as 18 rows, row ``r`` (bit ``r`` of the new state) first:
the new bit is the parity of the row ANDed with the old state.

.. list-table::
   :header-rows: 1

   * - Matrix
     - Rows 0 to 17 (hex)
   * - x, ``A^768``
     - 3C1FF 3837F 3067F 20C7F 0187F 030FE 061FC 0C3F8 187F0 30FE0 21F41
       03E03 07C06 0F80C 1F018 3E030 3C0E1 38143
   * - x, ``A^512``
     - 14140 28280 10581 20B02 01685 02D0A 05A14 0B428 16850 2D0A0 1A1C1
       34382 28785 10F8B 21F16 03EAD 07D5A 0FAB4
   * - y, ``A^768``
     - 2503C 0A4D9 149B2 29364 12269 244D2 08D05 11A0A 23414 06C89 0D912
       1B224 36448 2CC31 19CC3 33986 277AD 0EBFB
   * - y, ``A^512``
     - 39712 32A85 251AB 0A7F7 14FEE 29FDC 13B19 27632 0E8C5 1D18A 3A314
       34289 281B3 107C7 20F8E 01BBD 0377A 06EF4

The reference model checks the jump against stepping the sequences directly
for every ``m``.

``SEED`` is read when the jump unit starts a window's state. A write takes
effect for the first window whose state is computed after it. The one or two
windows already prepared keep the old seed, and which window is first with
the new seed is free within that range.

Processing of one window
------------------------

One 512-point FFT makes three passes for each processed window ``n``. A
restart window makes a lag pass and a taps pass in place of its inverse pass,
and a blank window makes none (see `Restart estimate`_).

Pilot pass (forward)
  Input position ``i``: 0 for ``i < 128``; for ``i >= 128`` the code chip
  ``c(u0 + i - 128)`` at amplitude ``PILOT_AMP`` on each part, that is
  ``(±PILOT_AMP, ±PILOT_AMP)``. Output ``P[k]`` goes to the pilot memory at
  address ``k``.

  The reference is the window's own code delayed by 128 positions. With a
  causal channel of up to 128 chips the correlation below is then exact and
  the channel estimate appears advanced by 128 chips, so the equalizer is
  causal and equalized chip ``c`` (128 to 511) is line chip
  ``384g - 256 + c``, that is the transmitted chips ``384g - 128`` to
  ``384g + 255``.

Received pass (forward)
  Input position ``i`` is the window's chip ``i``, as
  ``(I << CHIP_IN_SHIFT, Q << CHIP_IN_SHIFT)``. Each output ``Y[k]`` feeds
  the estimator and the equalizer.

Inverse pass
  Input is the equalized spectrum ``E[k]``, ``k = 0..511`` in natural order.
  Output position ``c`` becomes equalized chip ``c``, that is
  ``sat_8(round_shift(x, CHIP_OUT_SHIFT))`` on each part.

FFT
~~~

The FFT is radix-2 decimation in frequency with nine stages in R2²SDF form.
Stage ``s`` (1 to 9) has a delay of ``2**(9 - s)`` samples. Stages go in
pairs (1 and 2, 3 and 4, 5 and 6, 7 and 8) with the trivial factor ``-j``
inside each pair and a twiddle multiplier after stages 2, 4, 6 and 8. Stage 9
is a lone butterfly.

We describe a pass by the position ``p`` of each sample, which is its index in
the pass's input order (0 to 511), with ``p[b]`` for bit ``b`` of ``p``. A
delay-line stage keeps every value at its position, so the formulas below say
what the hardware computes whatever its timing.

Butterfly of stage ``s``
  The stage combines the two positions that differ only in bit ``9 - s``:
  ``a`` at the one with the bit clear and ``b`` at the one with it set. The
  first gets ``sat_16(round_shift(a + b, sh))`` and the second
  ``sat_16(round_shift(a - b, sh))``, where ``sh`` is bit ``s - 1`` of
  ``FWD_SHIFT`` or ``INV_SHIFT``.

Trivial factor
  In stages 2, 4, 6 and 8, ``b`` is first multiplied by ``-j`` (forward) or
  ``+j`` (inverse) when bit ``10 - s`` of its position is 1, that is when the
  previous stage gave that position its difference. ``-j (x + jy) = y - jx``
  and ``+j (x + jy) = -y + jx``. The result is exact, so a part can reach
  32768 and the butterfly's sum is 17 bits wide before rounding.

Twiddle after stage ``2t`` (``t`` = 1 to 4)
  The sample at position ``p`` is multiplied by ``W(e)`` with the exponent

  ``e = 4**(t - 1) * (p mod 2**(9 - 2t)) * (p[10 - 2t] + 2 p[9 - 2t])``

  that is ``(p mod 128) * (p[8] + 2 p[7])`` after stage 2,
  ``4 (p mod 32) * (p[6] + 2 p[5])`` after stage 4,
  ``16 (p mod 8) * (p[4] + 2 p[3])`` after stage 6 and
  ``64 (p mod 2) * (p[2] + 2 p[1])`` after stage 8, where only eighth roots
  of unity remain. For example, position 300 gets ``e = 44`` after stage 2 and
  ``e = 96`` after stage 4. ``e`` never exceeds 381.

  ``W(e) = (C(e), S(e))`` with ``C(e) = round(TW_ONE cos(2 pi e / 512))`` and
  ``S(e) = round(-TW_ONE sin(2 pi e / 512))``, ``TW_ONE = 16384``, rounded to
  the nearest integer with a half rounded up (no exact half occurs). Both are
  16-bit signed and lie in -16384 to 16384. The inverse direction uses the
  conjugate ``(C(e), -S(e))`` of the same values. The product of ``(x, y)``
  is ``sat_16(round_shift(x C - y S, TW_SHIFT))`` and
  ``sat_16(round_shift(x S + y C, TW_SHIFT))`` with ``TW_SHIFT = 14``. For
  ``e = 0`` the product returns the sample unchanged.

Position ``p`` of the output holds bin ``k = bit_reverse_9(p)``, which travels
with it as its tag. Every consumer uses the tag as its memory address. Up to
rounding, a forward pass computes
``X[k] = 2**-S sum_i x[i] exp(-2 pi j i k / 512)`` and an inverse pass
``x[c] = 2**-S sum_k X[k] exp(+2 pi j c k / 512)``, where ``S`` is the sum of
the pass's nine shifts. A pass is 512 contiguous input samples; passes may
follow one another directly or with gaps of any length, and the latency ``L``
from a sample's input to the output of the same position is a constant.

Estimator
~~~~~~~~~

For each bin ``k`` of the received pass of window ``n``, with ``s`` the
``EST_SHIFT`` register (0 to 15):

* ``Z = Y * conj(P)``, that is ``sat_16(round_shift(Y_i P_i + Y_q P_q,
  Z_SHIFT))`` and ``sat_16(round_shift(Y_q P_i - Y_i P_q, Z_SHIFT))``;
* ``D = Z - H_old``, 17 bits a part;
* ``H_new = sat_16(H_old + round_shift(D, s))`` on each part;
* ``acc += D_i**2 + D_q**2``, 43 bits unsigned, cleared at the start of the
  pass.

At the end of the pass ``meas = min(acc >> 9, 2**32 - 1)`` and the noise
power, 32 bits unsigned, becomes ``N_new = N_old + round_shift(meas - N_old,
s)``. The result lies between ``N_old`` and ``meas``, so it needs no
saturation. ``N`` is the ``NOISE`` register.

A window that forms a new estimate, a restart window, does not filter, and
the window processed after it, a blank window, leaves ``H`` and ``N`` as
they are (see `Restart estimate`_). From the window after the blank window on,
both use ``s``.

Restart estimate
~~~~~~~~~~~~~~~~

The core forms a new estimate from a single window whenever the old one can
no longer be trusted: after a core reset, after a skip and at every chip
restart. A chip restart is usually a retune, and a retune to another carrier
turns every path of the channel by its own angle, so no correction of the old
estimate can follow it. One window's ``Z`` is far too noisy to equalize with,
since at the workload's load its error is larger than the channel itself. The
channel is no longer than 128 chips, though, so in the delay domain it
occupies 129 of the 512 lags, where its few paths stand well above the noise.
The restart window therefore takes ``Z`` into the delay domain, keeps the
strong lags of the channel's span and takes them back into ``H``. The lags
outside the span hold noise alone and give ``N``.

Restart windows
  A window whose group has continuity 0 spans a chip restart (see
  `Chip input`_). Its positions 128 to 511 hold the first group of the new
  run, and positions 0 to 127 hold chips from before the restart. It is a
  partial restart window. Its received pass takes positions 0 to 127 as 0,
  and its pilot pass takes positions 128 to 255 as 0, so that the reference
  holds only the 256 code chips that meet new chips at every delay from 0 to
  128. The estimate's scale is then two thirds of a full window's, which the
  filter absorbs over the following windows. Its symbols are not delivered,
  and it counts in ``WINDOWS_DROPPED``.

  The first window processed after a core reset (por_n, the core soft reset
  or BIST) or after a skip is a full restart window. Its passes take the
  window as usual, and its symbols are delivered as zeros. A window with
  continuity 0 is always a partial restart window, also as the first window
  after a core reset.

Blank window
  The window processed after a restart window is a blank window. It has no
  FFT pass, ``H``, ``N`` and the weights stay as the restart window leaves
  them, and its symbols are delivered as zeros. The window after the blank
  window is the first that the new estimate equalizes.

Lag pass
  Once the restart window's received pass has written ``Z`` into the
  channel-estimate memory as ``H``, the FFT makes an inverse pass over it in
  natural bin order with the shifts ``LAG_SHIFT``. Output position ``p``
  holds lag ``l = bit_reverse_9(p)``, ``r[l]``. The pilot reference is
  advanced by 128 chips, so a path at delay ``d`` (0 to 128) appears at lag
  ``(d + 384) mod 512``, and the channel's span is the 129 lags 384 to 511
  and 0. For each lag of the span, ``r[l]`` is written to the memory at
  address ``l``, and ``mag = r_i**2 + r_q**2`` (33 bits unsigned) takes part
  in ``peak``, the largest ``mag`` of the span. The 256 lags 128 to 383, which
  no path reaches, give the sum ``q`` of their ``mag`` (41 bits), and
  ``N_new = min(q >> NOISE_LAG_SHIFT, 2**32 - 1)``.

Taps pass
  A forward pass with the shifts ``TAPS_SHIFT`` takes at position ``i`` the
  lag ``r[i]`` if ``i`` is in the span and its ``mag`` is at least
  ``peak >> KEEP_SHIFT``, and 0 otherwise. Positions 1 to 383 are always 0.
  Output bin ``k`` is ``H_new[k]``. It is written to the channel-estimate
  memory at address ``k``, and the restart window's weight sweep takes it
  straight from the FFT's output, in output order, with ``N_new``.

The shifts of the two passes add up to 9, so ``H_new`` is on the scale of
``Z``, and ``NOISE_LAG_SHIFT`` follows from them. By Parseval's theorem the
sum of ``|r[l]|**2`` over all lags is ``512 / 2**(2 S)`` times the sum of
``|Z[k]|**2`` over the bins, with ``S`` = 6 the lag pass's shifts, so the
mean of ``|Z[k]|**2`` is ``2**12 / 512**2`` times the lags' sum. With noise
alone on the lags, the 256 lags that ``q`` sums hold half of it, and the
noise power of a bin is ``2 q / 64``, that is ``q >> 5``. That is what the
filter's ``N`` measures in a window of its own.

``KEEP_SHIFT`` keeps the lags within 9 dB of the strongest. A lower threshold
keeps lags of noise, and a higher one drops weak paths. :doc:`model` compares
the thresholds on random channels.

A window with continuity 0 is a partial restart window also where it would
have been the blank window, and a skip can likewise follow a restart window.
The later restart window then forms the estimate and the earlier one is
abandoned. The later received pass can start once the earlier window's lag
pass has taken its last input, and its ``Z`` writes then come after the
earlier window's last lag write, since they start 545 cycles after that
received pass. The earlier window's taps pass is cancelled if it has not
started by then. If it has, the later received pass waits for its weight
sweep, because both write the channel-estimate memory. That wait is at most
about 1,060 cycles and happens only when the later window became ready
during the taps pass, that is when the line and not the core sets the pace.

The pilot spectrum must match the window that uses it. The scheduler keeps,
with the window number of the pilot memory, the code index and the
continuity that its pilot pass used, and runs the pilot pass again when the
window's descriptor differs at the start of its received pass. The jump
unit's code state is likewise kept with the code index that it was made for,
and a pilot pass starts only from a state made for the index that the
window's descriptor holds at that moment. That happens
when a retune rewinds a group whose pilot pass had already run, for example
a retune early in group 0 after por_n, or after BIST, or a retune during the
group of the next window in the steady state.

A restart window is in progress for the stop handshake until its weight
sweep is done, or until a later restart window abandons it, as any window is until its last symbol is written. A partial
restart window counts in ``WINDOWS_DROPPED`` and not in ``WINDOWS_DONE``. A
full restart window and a blank window count in ``WINDOWS_DONE`` once their
zero symbols are written.


Weights
~~~~~~~

After the received pass of window ``n`` the weight sweep computes for every
bin, from ``H_new`` and ``N_new``, the weight

``W = conj(H) * 2**(16 - W_SHIFT_BASE) / (|H|^2 + N / 2**NOISE_SHIFT)``

as follows:

#. ``den = H_i**2 + H_q**2 + (N >> NOISE_SHIFT)``, 32 bits unsigned. A
   ``den`` of 0 is taken as 1.
#. ``e`` is the index of the leading one of ``den`` (0 to 31).
#. ``mant`` is the 16 bits from the leading one down, zero-filled on the right
   when ``e < 15``: ``den >> (e - 15)`` or ``den << (15 - e)``, so
   ``2**15 <= mant < 2**16``.
#. ``r = floor(2**31 / mant)``, 17 bits unsigned (``2**15 < r <= 2**16``).
#. With ``sh = e + W_SHIFT_BASE`` (-8 to 23),
   ``W_i = sat_16(round_shift(H_i * r, sh))`` and
   ``W_q = sat_16(round_shift(-H_q * r, sh))``. A negative ``sh`` shifts the
   exact product left before the saturation.

For example ``H = (1000, -500)`` and ``N = 2,000,000`` give
``den = 1,750,000``, ``e = 20``, ``mant = 54,687``, ``r = 39,268``, ``sh = 12``
and ``W = (9587, 4793)``. The weights of window ``n`` equalize window
``n + 1``. A restart window's sweep follows its taps pass instead, and its
weights equalize the window after the blank window.

Equalizer
~~~~~~~~~

``E[k] = Y[k] * W[k]``, that is ``sat_16(round_shift(Y_i W_i - Y_q W_q,
E_SHIFT))`` and ``sat_16(round_shift(Y_i W_q + Y_q W_i, E_SHIFT))``, where
``W`` holds the weights of the previous processed window. A restart window
and a blank window write no equalized spectrum and have no inverse pass.

Despreader
~~~~~~~~~~

Equalized chips ``e[c]``, ``c = 128..511``, are descrambled with
``d = e * conj(c(u0 + c - 128))``, that is ``d_i = e_i c_i + e_q c_q`` and
``d_q = e_q c_i - e_i c_q`` with code parts of ±1, and split into six symbol
periods of 64 chips. For each enabled correlator ``j`` with Walsh code number
``w`` (``CODE_SEL``), the soft symbol of period ``p`` is
``sat_6(round_shift(sum_{t=0}^{63} d[128 + 64p + t] * h_w(t), SYM_SHIFT))``
on each part, with ``h_w(t) = (-1)^popcount(w & t)``. The sums need 15 bits.

Symbols leave in the order: period 0 of every enabled correlator in ascending
correlator number, then period 1, and so on. ``sym_code`` carries the Walsh
code number and ``sym_first`` marks the first symbol of each window. Symbol period ``p`` of window ``g`` covers line chips ``384g - 128 + 64p`` to
``384g - 65 + 64p``.

A full restart window and a blank window deliver the same symbols with every
part 0, in the same order and with the same ``sym_code`` and ``sym_first``,
and read no chip.

Symbol quality
~~~~~~~~~~~~~~

Where symbols can't be compared bit for bit with the reference model, as in a
run with stops and restarts, the testbench checks each window's symbols
against the transmitted bits of the case (``data.hex``). The hard decision of
a symbol part is its sign, and a part of 0 counts as wrong. A window is good
when at least 90% of the hard decisions of its data codes equal the
transmitted bits. The data codes are every served code except code 0, which
carries the pilot.

Every window from the case's first good window on must be good, including the
first window processed after a symbol-domain restart, with one exception.
The windows that deliver zeros, a full restart window and the blank window
after any restart window, are exempt. The window after the blank window must
be good. A chip restart therefore costs the window that spans it and the
blank window, and a skip the skipped windows, the restart window after them
and the blank window.

The first good window is given in each case's README and counts windows
from the core reset, window 1 being the first window that delivers symbols.
A case that starts from por_n has its first group in a partial restart
window, which delivers none and is window 0. Window 1 is then blank and
window 2 is the first that can be good.

The design point is the workload's load: the pilot on code 0 at four times a
data code's amplitude, seven data codes, ``EST_SHIFT`` 3 and 20 dB chip SNR
through a four-path channel. :doc:`model` gives the share of wrong decisions
in the first windows after a restart, to the same carrier and to another one,
on the workload channel and on random four-path channels within 128 chips,
and in the steady state.

Constants in force
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - CHIP_IN_SHIFT
     - 7
     - chip to FFT input
   * - PILOT_AMP
     - 4096
     - pilot reference amplitude a part
   * - FWD_SHIFT[1..9]
     - 1 0 1 0 1 0 1 1 1
     - butterfly shifts, forward (``S`` = 6)
   * - INV_SHIFT[1..9]
     - 1 1 1 1 1 1 1 1 1
     - butterfly shifts, inverse (``S`` = 9)
   * - TW_ONE, TW_SHIFT
     - 16384, 14
     - twiddle unit and product shift
   * - Z_SHIFT
     - 11
     - correlation product
   * - NOISE_SHIFT
     - 2
     - noise term of the weight's denominator
   * - W_SHIFT_BASE
     - -8
     - weight normalisation
   * - E_SHIFT
     - 13
     - equalizer product
   * - CHIP_OUT_SHIFT
     - 2
     - inverse output to 8-bit chips
   * - LAG_SHIFT[1..9]
     - 1 0 1 0 1 0 1 1 1
     - butterfly shifts, lag pass (``S`` = 6)
   * - TAPS_SHIFT[1..9]
     - 0 1 0 1 0 1 0 0 0
     - butterfly shifts, taps pass (``S`` = 3)
   * - KEEP_SHIFT
     - 3
     - lags kept from ``peak >> KEEP_SHIFT``
   * - NOISE_LAG_SHIFT
     - 5
     - noise power from the lags outside the span

In the package, bit ``s - 1`` of ``FWD_SHIFT``, ``INV_SHIFT``, ``LAG_SHIFT``
and ``TAPS_SHIFT`` is the shift of stage ``s``. The reference model's calibration sets these values and the
reset values of ``EST_SHIFT`` (3) and ``SYM_SHIFT`` (5). It is described with its levels and margins in
:doc:`model`.

Chip input
----------

The chip domain (``clk_chip``) accepts a chip on each rising edge with
``chip_valid`` high while it is out of reset. Chips are paired into words and
written to the chip buffer, port A, at word ``(192g + k) mod 512`` for word
``k`` of group ``g``. It keeps:

* the group number ``g`` and the write address;
* a Gray count of complete groups (10 bits) and a Gray copy of the write
  address (9 bits), each sent to the core through its own two-stage
  synchronizer;
* a descriptor for each group, four slots indexed by ``g mod 4``: the code
  index ``m`` and a continuity bit. It is written together with the group's
  first word and stays until the slot's next group starts.

A chip reaches the buffer a few edges after it is accepted, since it passes
the pin registers and the word pairing first. The front end must therefore
give at least four more clk_chip edges after the last chip of a group before
it stops the clock, or that group stays incomplete and its window is lost.
The testbench keeps every clock stop at least four ticks away from a group
boundary, and it saw the window lost with a stop right after the last chip.

These registers are cleared by por_n alone. A reset of the chip domain (the
chip soft reset, the loss of ``clk_chip`` or BIST) clears everything else. On
release the domain writes again from the first word of the group it was
filling, with code index ``CODE_PHASE`` and continuity 0 in that group's
descriptor. Groups that follow carry ``m + 1`` modulo 512 and continuity 1.

After por_n the first group is group 0. It takes the value that
``CODE_PHASE`` holds when the chip domain leaves reset, which is the reset
value 0, because the chip domain leaves reset long before software can write
the register. To start the code elsewhere, software writes ``CODE_PHASE``,
gives a chip soft reset and waits for ``STATUS.chip_run``, and the front end
then starts at a group boundary.

The same rule holds after every chip-domain release. The front end presents
its first chip on a group boundary of its line once ``STATUS.chip_run``
reads 1, and software must have written that group's code index to
``CODE_PHASE`` before the release. The held domain loads ``CODE_PHASE`` at
every clk_chip edge, and the last of these edges before the release gives the
group its code index, so ``CODE_PHASE`` must not change between two clk_chip
edges at which the domain is held. Software writes it while the domain runs,
or during a retune once clk_chip has stopped, and never during a chip soft
reset or BIST while clk_chip runs.

Window ``g`` is processed when the descriptor of group ``g`` has continuity
1. Otherwise it spans a restart. It is processed as a partial restart window,
which forms a new estimate and delivers no symbols, and it counts in
``WINDOWS_DROPPED`` (see `Restart estimate`_).

Write-address copy
~~~~~~~~~~~~~~~~~~

After a chip-domain reset the Gray copy of the write address holds its value
until the rewound writer reaches it again, and then follows the writer. The
copy therefore never steps back, and while it holds it shows the highest
word written in the group rather than the writer's true place. The core
takes the copy as the writer's position in its lateness and start tests
(see `Scheduling`_). That can only make a window look later than it is, never
earlier.

The held copy would also let the core take the group being filled as
started before the rewound writer has rewritten its descriptor. The chip
domain therefore keeps a flag that its reset clears and the first word of a
group sets. The flag crosses into the core through a synchronizer and two
more registers, so that the descriptor written with it has settled, and the
core takes the group being filled as started only while the flag is set.

For example, a retune 100 words into group ``n + 2`` while the core is
stopped leaves the copy at word 100 of that group. When the core resumes it
skips window ``n``, which is right, because the writer had already
overwritten the window's first word (word 64 of the group) before the
retune. After a retune at word 40 the copy stays at 40 until the writer has
rewritten 40 words, and window ``n`` stays ready throughout.

Scheduling
----------

The core keeps the index ``n`` of the next window to process. After a core
reset (por_n, the core soft reset or BIST) it waits 7 cycles for its
synchronizers and then sets ``n`` to ``C``, the window being filled, where
``C`` is the synchronized count of complete groups. Complete windows that
are still in the buffer at that time are not processed, because their
symbols may have left before the reset and would then be delivered twice.

The status of window ``n`` follows from ``d = (C - n) mod 1024`` and from
``w``, the write address's offset in words from the first word of group
``n + 2``:

.. list-table::
   :header-rows: 1

   * - ``d``
     - Write address
     - Window ``n``
   * - 0
     - any
     - not complete. Its group has started once the address is past the
       group's first word and the chip domain's first-word flag is set (see
       `Write-address copy`_), and its descriptor is then valid.
   * - 1
     - any
     - ready
   * - 2
     - ``w`` below 60
     - ready
   * - 2
     - ``w`` of 60 or more
     - late
   * - 3 to 1023
     - any
     - late

A late window is skipped (``WINDOWS_SKIPPED``, interrupt), because the
writer overwrites its first word when it reaches word 64 of group ``n + 2``.
A ready window whose group has continuity 0 is a partial restart window. The lateness test is
applied in every cycle until the received pass of window ``n`` starts. The
four words between 60 and 64 (58 core cycles) cover the synchronizers, the
status register and the pass start, which together take less than 10 cycles
from the writer's move to the pass's first read.

The count and the address pass separate synchronizers, so for one cycle the
core can see the new count beside the address of the previous group's last
word. An offset of 448 to 511 words, just short of a group's first word, is
therefore read as 0. That view gives neither a false skip nor a false start.

The FFT's input takes, in order of preference:

#. the inverse pass of the window whose equalized spectrum is complete;
#. the lag pass of a restart window whose received pass is done;
#. the taps pass of a restart window once the last lag of its lag pass has
   left the FFT and ``peak`` and ``N_new`` are known;
#. the received pass of window ``n`` once it is ready, its pilot spectrum is
   in the pilot memory, the last weight sweep is done (after a blank window,
   the restart window's) and no inverse pass is waiting;
#. the pilot pass of the next window to process, once its group has started
   and the jump unit has its code state.

While a restart window's estimate is under way, from its received pass
until its taps pass has taken its last input, the pilot pass of an ordinary
window starts only directly behind the estimate's own pass, on the cycle
after that pass's last input. A pilot pass started at any other time in that
span could hold the lag or the taps pass back by up to 512 cycles and take
the restart or the blank window past 2,000 cycles, as it did after a core
stop (2,007 cycles) before this rule. The pilot pass of a partial restart
window that follows the restart window at once is not held back, since that
window abandons the earlier estimate.

A blank window has no pass. It is taken once it is ready and the restart
window's lag pass has taken its last input. From the restart window's
received pass on, the jump unit and the pilot pass serve the window after
the blank window. Its jump starts as soon as its group has started and can
take up to about 511 cycles, so its pilot pass often misses the slot behind
the received pass and takes the one behind the lag pass (about 1,572 to
2,083), well before that window's received pass at about 3,170. The scheduler records which window
the pilot memory holds. After a skip or a chip restart the resumed window's
pilot pass runs first, which costs the jump (up to about 511 cycles) and
512 cycles of FFT input.



All processing fed by the FFT, and the FFT itself, advances on one enable
(``pipe_en``) through clock gates on each pipeline group. The enable is low
while a received-pass sample is at the equalizer's write stage and the
despreader has not made its last read of the last window that wrote the
equalized-spectrum memory. Restart and blank windows write none, so after
them that is the last window equalized before them, and a restart window's
received pass is never held by the enable. The
equalized-spectrum memory then never sees two accesses in one cycle, which
the arbiter asserts.

The despreader starts each symbol period only when the symbol FIFO has room
for all of that period's symbols. With the FIFO full it waits and its reads
stop, so the next received pass stalls at its first equalizer write and the
whole pipeline with it. No sample or symbol is lost, and the core takes up
again as soon as the decoder has taken enough symbols.

The despreader samples ``CODE_ENABLE``, ``CODE_SEL`` and ``SYM_SHIFT`` when
it starts a window and holds them for all of that window's symbols. A write
to them takes effect from the next window that the despreader starts.
``SEED`` is sampled when the jump unit starts (see `Scrambling code`_).

Steady state, with ``L`` about 550 and the decoder ready, cycles from the
start of received pass ``n``:

.. list-table::
   :header-rows: 1

   * - Pass
     - FFT input
     - Memory use
   * - received ``n``
     - 0 to 511
     - writes E, about 560 to 1,072
   * - pilot ``n + 1``
     - 512 to 1,023
     - writes P, about 1,062 to 1,574
   * - weight sweep ``n``
     - none
     - about 1,075 to 1,605
   * - inverse ``n``
     - 1,072 to 1,583
     - reads E, writes chips about 1,632 to 2,144
   * - despreading ``n``
     - none
     - reads chips 2,144 to 2,336
   * - received ``n + 1``
     - from about 1,780
     - first E write after 2,336

That is a window every 1,780 cycles or so against 2,000 required and 2,812
delivered by the line. The FFT's latency came out at 529 cycles, and with
eight correlators the testbench's workload run measures 1,756 cycles between
received passes in a backlog and at most 2,350 cycles from a window's last
chip to its last symbol.

A received pass is done 13 cycles after its last bin leaves the FFT, and the
sweep takes 529 cycles from ``sweep_start`` to ``sweep_done``: one read a
cycle, with each weight written 16 cycles after its read.

A restart window changes the order for two windows. With the windows after
it already waiting, as after a core stop, cycles from the start of the
restart window's received pass are about:

.. list-table::
   :header-rows: 1

   * - Pass
     - FFT input
     - Memory use
   * - received, restart window
     - 0 to 511
     - writes ``Z`` into the channel-estimate memory, about 545 to 1,057
   * - pilot, window after the blank window
     - 512 to 1,023
     - writes P, about 1,062 to 1,574
   * - lag pass
     - about 1,060 to 1,571
     - reads ``Z``, writes lags about 1,590 to 2,100
   * - blank window taken
     - none
     - about 1,572, zero symbols
   * - taps pass
     - about 2,110 to 2,621
     - reads lags, writes ``H`` and W about 2,640 to 3,170
   * - received, window after the blank window
     - from about 3,170, when the sweep is done
     - as after any window

The restart window is then taken about 1,572 cycles before the blank window,
the blank window about 1,600 before the next, and that window about 1,756
before the one after it, as in the steady state. Every interval stays below
2,000 cycles and a restart costs no time against the line. The zero symbols of
a restart or blank window leave as soon as the despreader has finished the
window before, so their latency is far below 2,800 cycles. The testbench
measures these figures in its backlog run.

The lossless core stop of 3,675 cycles holds whether or not the resumed
window is a restart window (see `Stop and restart`_), because the restart
and blank windows together take less time than two ordinary windows.

Stop and restart
----------------

``stop_req`` (clk_axi) asks the core to stop at a window boundary. The
scheduler finishes the windows in progress and every ready window, up to
their last symbols in the FIFO. If the group of the next window has
already started, it also runs that window's jump and pilot pass, so that the
received pass can follow the stop directly. It then starts nothing else and
reports idle (``STATUS.core_idle``). The controller drops the core gate's
enable and raises ``stop_ack``. When ``stop_req`` falls the gate opens,
``stop_ack`` falls, and the scheduler waits 5 cycles for its synchronizers
before it acts on the window status again, or 9 to 10 after a long stop that
settles a second time (see `Long stop`_). A core reset opens the gate and
clears ``stop_ack``. If ``stop_req`` is still high when the reset ends, the
stop proceeds as a new request.

The stop is acknowledged only once the despreader has written the last
symbol into the FIFO. While the decoder holds ``sym_ready`` low with the
FIFO full, the acknowledgement therefore waits until it has taken enough
symbols. Up to 32 symbols in the FIFO and two in the port's registers can
still be waiting at ``stop_ack``, and the decoder can take them during the
stop.

From a core without backlog, a stop of up to 3,675 core cycles, counted from
the rise of ``stop_ack`` to the fall of ``stop_req``, loses nothing. We get
the bound from the worst case, a stop acknowledged just before group ``n``
is complete, with the pilot pass of window ``n`` already done. Window ``n``
turns late when the writer reaches word 60 of group ``n + 2``, which is 252
words or 504 chips later: 504 x 61.035 ns = 30.76 us, or 3,691 core cycles.
Up to 4 of them pass between the scheduler's idle and ``stop_ack``, and
about 11 between the fall of ``stop_req`` and the received pass's start
(the ``stop_req`` register, ``stop_ack``, the gate, the 5 settling cycles
and the pass start). A stop acknowledged before the group started needs the
jump and pilot pass afterwards (up to about 1,030 cycles), but the window is
then a whole group further from late, so its bound is larger.

A longer stop skips whole windows, each counted in ``WINDOWS_SKIPPED``, and
the core resumes with the first window that is not late, pilot pass first.

Long stop
~~~~~~~~~

A stop may last any time. The distance ``d`` that the scheduler reads is
modulo 1,024, so on its own it would read a stop of 1,024 groups (24.0 ms) or
more as a much shorter one. The stop controller therefore counts the groups
written while the scheduler is idle. It takes bit 0 of the chip domain's
binary group count, straight from its flip-flop, through a two-stage
synchronizer on clk_axi. That bit changes once a group, 384 chips or 23.4 us
(2,812 core cycles) apart, since the writer steps its count only after the
group's last chip and no reset steps it. The controller counts each change
while the scheduler's idle flag (the ``core_idle`` output, which it reads
directly, as it does for the stop handshake) is high, restarts the count
from 0 when the flag rises and stops it at 2\ :sup:`32` - 1. Only por_n
clears the count and its synchronizer, so no soft reset disturbs it. A chip
restart keeps the group count, and while clk_chip is stopped no group is
written and nothing is counted.

When the core resumes, the scheduler takes the number of whole turns
``t = (G + 512 - d) / 1024``, rounded down, where ``G`` is the controller's
count. ``G`` lies within two groups of the true distance, because the
controller's parity bit runs one clk_chip cycle ahead of the Gray count and
the two pass synchronizers of different length. Only an error below 512
matters. The work is spread over the settling cycles. The first edge after
the gate opens loads the scheduler's count synchronizer, whose copy of the
count is fresh from the third edge on. In the third settling cycle the
scheduler registers ``d`` and ``G``, in the fourth the turns (the upper 22
bits of ``G``, one up or down according to its low 10 bits and ``d``), and in
the fifth it counts them. The first decision after the stop acts on the
distance of the fifth settling cycle, which the status flip-flops take at its
end. If ``t`` is not 0, the scheduler

#. adds ``1024 t`` to ``WINDOWS_SKIPPED``, stopping at its maximum, which
   raises the window-skipped interrupt unless the counter was already at its
   maximum,
#. owes a restart window, as after a skip,
#. forgets its pilot pass and jump (see below),
#. goes on with ``d`` as after any stop. It skips each late window, one every
   two core cycles, counts it and takes the first window that is not late as
   the restart window. The next window is blank and the one after it is
   good.

It does so only if the controller saw the halt, which is every stop but a
request withdrawn at the very edge at which the scheduler halts (see below).

A group may complete between the third and the fifth settling cycle, so the
distance that the first decision sees can be one above the ``d`` that the
turns were taken from. The scheduler therefore settles again when its
registered ``d`` is 512 or more and bit 0 of the distance in the fourth or
fifth settling cycle differs from bit 0 of ``d``. It then counts no turns in
that pass and starts five new settling cycles, whose third takes ``d`` and
``G`` again. No further group arrives before the new pass's first decision,
so a stop settles again at most once, and its first decision comes four or
five cycles later than otherwise.

``t`` is exact for every stop length and every release phase, that is
wherever the fall of ``stop_req`` lies against the completion of a group,
the chip domain's Gray update and the controller's count. Let ``D3`` and
``D5`` be the true distance, not taken modulo 1,024, in the third and the
fifth settling cycle of the pass that counts, and ``d3`` and ``d5`` the
distances that the scheduler reads. ``G`` lies within two of ``D3``, and
``D3`` and ``d3`` differ by a multiple of 1,024, so ``t = (D3 - d3) / 1024``
exactly. The first decision acts on ``d5``, and the block counts ``1024 t``
plus the late windows it then skips, which is right when ``D5 - d5 = 1024
t``. ``D5`` is ``D3`` or ``D3 + 1``.

- With ``D5 = D3``, ``d5 = d3``.
- With ``D5 = D3 + 1`` and ``d3`` at most 1,022, ``d5 = d3 + 1`` and the
  multiple of 1,024 is the same. For ``d3`` at most 511 this covers every
  case with a group in between, and the scheduler does not settle again.
- With ``D5 = D3 + 1`` and ``d3`` from 512 to 1,023, the group flips bit 0,
  so the scheduler settles again, also where it would not have had to. In
  the new pass ``D5 = D3`` by the group spacing, and the first case applies.

The second pass reads the same ``G``, since the controller stopped counting
when the idle flag fell, and ``D3`` has grown by at most one, so the error
stays far below 512. A clk_chip stop between the binary step of the group
count and the Gray update moves the Gray update to the first clk_chip edge
after the clock returns, which can fall in any settling cycle. That step is
still 383 clk_chip edges from the next, so the argument holds.

``WINDOWS_SKIPPED`` takes ``1024 t`` at the end of the fifth settling cycle,
6 core cycles after the gate opens or 10 to 11 after a second pass, so up to
about 6 clk_axi cycles after ``stop_ack`` falls. A read issued earlier may
return the old value. The count is exact as long as the total stays below
about 2\ :sup:`32` - 1,024 windows. A longer stop sets the counter to its
maximum. ``n`` keeps its place modulo 1,024, which is all that the buffer
position and the descriptor slot depend on. A core reset during a long stop,
or in its settling cycles, clears the scheduler's turns and
``WINDOWS_SKIPPED`` with the rest of the core domain, and the start-up takes
the window being filled, so the windows of the stop are not counted. An AXI
soft reset leaves the controller's count alone.

After a long stop the restart window and the blank window give zero
symbols, and the first good symbols come from the second window after the
restart window, as after any skip. The top-level runs ``long_stop``,
``axi_reset_stop`` and ``long_phase`` check this, and the unit runs of the
scheduler cover the corrections, a chip restart and a clk_chip stop in the
stop, and the saturation of the counter, which they preset. A stop whose
registered ``d`` stays below 512 never settles again. A stop with ``t`` = 0
that does not settle again behaves exactly as in version 1.1. The settling
cycles, and with them the lossless stop of 3,675 cycles, are unchanged,
because a second pass needs a ``d`` of 512 or more, where windows are
skipped anyway.

For example, a stop of 2,050 groups that began with the core waiting for
group ``n`` ends with ``d`` = 2 and ``G`` between 2,048 and 2,052, so ``t`` is
2. The core adds 2,048 to ``WINDOWS_SKIPPED``, owes a restart and reads
window ``n`` (really window ``n`` + 2,048) as ready or late by the usual
rule. Version 1.1 read the same stop as a stop of two groups. It processed
the window, which was still intact in the buffer, as an ordinary one with
the channel estimate of 48 ms before, and counted nothing. A stop of 1,024
groups whose group completes during the settling cycles reads ``d`` = 1,023
in the third settling cycle and 0 in the fifth. The scheduler settles again,
reads ``d`` = 0 and ``t`` = 1, and counts 1,024 windows.

The scheduler of versions 1.2 and 1.3 did not settle again. With ``d3`` =
1,023 and the Gray update first seen in the fourth or fifth settling cycle,
its first decision saw ``d5`` = 0 against turns taken for 1,023, and 1,024
windows were lost, neither processed nor counted. This happens when
``stop_req`` falls in the clk_axi cycle that begins at the first clk_axi
edge after a group completes, with the completion up to about 13.5 ns after
a clk_axi edge. The unit run ``long_down`` drives the group count directly
to that point, and the top-level run ``long_phase`` aims the completion and
the fall of ``stop_req`` at it through the ports.

A stop request can be withdrawn at any time, also so that the registered
request falls at the clk_axi edge at which the scheduler halts. The
scheduler is then idle for a single core cycle between two clk_axi edges,
the controller never sees the idle flag and does not restart its count,
and no group passes. The count is still that of the last stop that the
controller saw, so the scheduler must not take turns from it. The
registered request falls only at clk_axi edges, and a halt ends at the
first scheduler edge after that, which lies between two clk_axi edges. A
halt that begins at any other edge therefore contains a clk_axi edge with
the request still registered. There the controller restarts its count and
raises ``stop_ack``, and the gate holds the scheduler until ``stop_ack`` has
fallen. Only a halt that begins at the clk_axi edge at which the registered
request falls contains no clk_axi edge. The scheduler tells the two apart by
the controller's registered copy of the idle flag, which it reads directly
in the core cycle in which settling begins: the copy is high exactly when
the controller saw the halt. The scheduler keeps that bit until the next
halt ends and counts turns only when it is set. A second settling pass
keeps it. The scheduler cannot halt while it settles, so a request raised
and withdrawn in the settling cycles cannot restart the count before the
scheduler has read it.

After every stop whose turns are counted the scheduler also forgets its
pilot pass and its jump. Both are marked with the window index, which is
modulo 1,024, and with the descriptor's code and continuity, but not with
the seed. The code period is 512 groups, so after a stop of ``1024 t`` to
``1024 t + 2`` groups a pass made before the stop matches the window that
the core resumes with and holds the same code state, unless ``SEED`` was
written during the stop. The old pass would then serve the restart window
with the old seed. With the flags cleared, the restart window's jump and
pilot pass always follow such a stop and take the current ``SEED``. They add
up to about 1,030 cycles before the restart window's received pass, so a
restart window found at ``d`` = 2 can turn late meanwhile and be skipped, one
more window counted in ``WINDOWS_SKIPPED``.

Versions 1.2 to 1.4 had neither the bit nor the reset of the two flags. A
request withdrawn at the halt edge after a stop of 512 groups or more then
gave turns that were never skipped, 1,024 windows or more in
``WINDOWS_SKIPPED``, the window-skipped interrupt, and a restart and a blank
window without any stop. The top-level run ``withdraw`` aims at that edge
after a stop of 513 groups, the unit runs of the scheduler with the
controller withdraw requests at every phase, and the top-level run
``pilot_stop`` resumes after stops of 1,024 and 2,049 groups with a pilot
pass made before the stop and a new ``SEED`` written in the stop. The ID register reads 0x4644_0150 from version
1.5 on.

Resets
------

Every domain has an asynchronous reset released by a two-stage synchronizer
on its own clock. The minimum lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - por_n low
     - 250 ns with every clock running
     - everything
   * - core soft reset
     - 16 clk_axi cycles, held by a counter
     - the core domain; the FIFO's write pointer and words are kept
   * - chip soft reset
     - 16 clk_axi cycles, held by a counter
     - the chip domain but its write address, group count and descriptors
   * - symbol soft reset
     - 16 clk_axi cycles, held by a counter
     - the symbol domain, the FIFO read side
   * - AXI soft reset
     - 16 clk_axi cycles, held by a counter
     - the register file and interrupt state

A soft reset starts in the cycle after the B handshake of the write that
requests it. The chip and symbol domains are also held in reset while their
clock is seen stopped (no toggle for 8 clk_axi cycles, so 8 to 11 cycles
after the last edge). The monitor sees a returning clock 3 to 4 clk_axi
cycles after its first edge, and the domain leaves reset two of its own
edges later: at the 3rd or 4th clk_chip edge, or the 5th or 6th clk_sym
edge, after the clock returns.

A gap in clk_chip of about 8 to 11 clk_axi cycles may or may not reset the
chip domain, and one of 12 or more (200 ns) always does. A front end that
retunes must therefore stop clk_chip for at least 200 ns, or give a chip soft
reset, before it resumes on a group boundary. The chip-restart bit of
``IRQ_STATUS`` stays set until software clears it, so a restart is seen even
when ``STATUS.chip_run`` was low too briefly to be read.

The chip soft reset and BIST reach the chip domain through a two-stage
synchronizer on clk_chip, so its reset asserts just after a clk_chip edge and
never close to the edge at which the kept write address and group count
advance. Apart from por_n, only the loss of clk_chip clears the domain
directly, and that happens once the clock has stopped. The request is taken
on clk_axi at the first edge of the soft reset, or at the first clk_axi edge
after the BIST port samples ``bist_en`` high. The chip domain's reset then
asserts at the 2nd or 3rd clk_chip edge, at most 184 ns later, and
``STATUS.chip_run`` reads 0 from at most 3 clk_axi cycles after that. BIST
must hold ``bist_en`` for at least two clk_chip cycles and must not address
the chip buffer before then. The domain leaves reset at the 4th or 5th
clk_chip edge after the request ends. A soft reset of 16 clk_axi cycles
(267 ns) spans more than four clk_chip cycles, so the synchronizer always
takes it and the chip domain stays in reset for at least five of its cycles.

A request made while clk_chip is stopped waits in the synchronizer. When the
clock returns, the domain leaves reset at the later of the two points above,
so a soft reset that spans the clock's return holds the domain until it
ends. A request that reaches the domain at the very edge that would release
it from an earlier one cancels that release. ``rst_chip_n`` can then rise and
fall within a few gate delays with no clk_chip edge in between, so no
flip-flop leaves reset.

Symbol FIFO
-----------

32 entries of 19 bits (``sym_i``, ``sym_q``, ``sym_code``, ``sym_first``),
written on clk_core and read on clk_sym, with 6-bit Gray pointers and
two-stage synchronizers. The write pointer and the words are cleared by
por_n alone, so a core reset alone loses no symbol that was already written,
and the read side never sees the write pointer jump. The read side leaving
its own reset waits two clk_sym cycles for its synchronizer, loads its
pointer from the synchronized write pointer and so restarts empty. Two
cycles later it raises its run flag.

The core sees the run flag through a synchronizer. From the moment it sees
the flag low until it has seen it high for two cycles, it gives the
despreader room for every symbol, discards the symbols and counts them in
``SYMBOLS_DISCARDED``. It then delivers again from the first symbol of the
next window. After a core reset the write side offers no room for its first
4 cycles, while its synchronizers refill, and it too delivers from the first
symbol of the next window.

The symbols that the FIFO and the port's two registers hold when the symbol
domain's reset starts, at most 34, are lost with the read side's state. They
are not counted in ``SYMBOLS_DISCARDED``, which counts only symbols that the
core did not write.

The port drives ``sym_valid``, ``sym_i``, ``sym_q``, ``sym_code`` and
``sym_first`` straight from flip-flops. ``sym_ready`` is not registered. It
steers the output register and the spare register of a two-entry skid
buffer through one multiplexer level, and the FIFO sees only the spare
register. A flip-flop alone on ``sym_ready`` would tell the port about a
taken symbol a cycle late, and with ordinary valid and ready it could then
move only one symbol every two cycles. With the skid buffer one symbol moves
in every clk_sym cycle in which ``sym_ready`` is high.

BIST
----

While ``bist_en`` is high the core and chip domains are held in reset and
``bist_sel`` selects one macro: 0 chip buffer (port B), 1 FFT delay line 256,
2 delay line 128, 3 delay line 64, 4 pilot, 5 weights, 6 equalized spectrum,
7 channel estimates (port B). A request (``bist_we`` or ``bist_re`` with
``bist_addr`` and ``bist_wdata``) sampled at a rising edge of clk_core is
applied through the macro's own BIST pins; read data appear on
``bist_rdata`` four rising edges after the request was sampled and stay until
the next read. Words narrower than 64 bits use the low bits; the rest read 0.
In test mode every macro is disabled on both its own and its BIST pins, so
its words stay as they were and BIST reads them back once ``test_mode`` is
low again.

Leaving BIST counts as a chip restart and a core reset. The chip domain
writes again from the first word of the group it was filling, and the core
takes that group's window as its next window ``n`` (see `Scheduling`_).
That window spans the restart and is a partial restart window. The window
after it is blank, and the one after that is the first that the new estimate
equalizes.

Size
----

The block has eight correlators (``NUM_CODES = 8``), the smallest count that
the requirements accept, since every count from 8 to 24 synthesized far above
the estimated 32,000 cells. The planned size is corrected to the measured one:
about 60,200 cells (0.95 mm2 of standard cells before scan) and eight SRAMs
of 0.738 mm2 together. Up to eight of the 64 Walsh codes are served at once,
selected by ``CODE_SEL``.
