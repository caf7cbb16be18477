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
it stops the clock, and before the ``SOFT_RESET`` write of a chip soft reset,
or that group stays incomplete and its window is lost.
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
   and the jump unit has its code state, but not from the 542nd cycle of
   ``pipe_en`` after the start of a received pass whose equalized spectrum
   is pending until that window's inverse pass has started.

The spectrum of a received pass is complete 1,052 cycles of ``pipe_en``
after the pass starts, and its inverse pass is due in the next cycle. A
pilot pass started later than 541 cycles after the received pass would
still hold the FFT input then and hold the inverse pass back by up to 511
cycles, so it waits until the inverse pass has started and follows it. The
count is of the cycles in which the scheduler can start a pass, which all
have ``pipe_en`` high, and every input of a pass takes one of them, so a
stall delays the spectrum and a pilot pass alike. In the steady state and
in a backlog the pilot pass starts 511 to 513 cycles after the received
pass, directly behind it. It waits whenever the next window's group starts
late or is rewound: a chip restart, a gap in ``chip_valid`` or a jump that
ends late. That costs nothing, since the window is then ready only well
after its pilot pass has followed the inverse pass. No other pass can take
the inverse pass's slot. The next received pass waits for the inverse
pass, and an ordinary received pass starts only while no restart estimate
is under way, so no lag or taps pass runs while its spectrum is pending.
The scheduler asserts that a waiting inverse pass always finds the FFT
input free.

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
(``pipe_en``) through clock gates on each pipeline group. From release 2.0 each
of those gates also closes while its group holds no work (see
`Clock gating`_). The enable is low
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
eight correlators the testbench's workload run measures 1,755 cycles between
received passes in a backlog and at most 2,352 cycles from a window's last
chip to its last symbol. The latency runs measure the same bounds around
chip restarts, gaps in ``chip_valid`` and a backlog behind a restart.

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
the blank window about 1,600 before the next, and that window about 1,755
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
the core resumes with the first window that is not late, from window
``n + 1024 t`` on after a stop of 1,024 groups or more (see `Long stop`_),
pilot pass first.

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

Every domain has a reset released by a two-stage synchronizer on its own
clock. It asserts asynchronously, except for the chip soft reset and BIST in
the chip domain and every request of the symbol domain, which pass a
synchronizer on the domain's clock (see below). The minimum lengths:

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
requests it. The chip domain is also reset, and the symbol domain's reset
requested, while its clock is seen stopped (no toggle for 8 clk_axi cycles,
so 8 to 11 cycles after the last rising edge). The monitor sees a returning
clock 3 to 4 clk_axi cycles after its first edge, and the domain leaves reset
two of its own edges later: at the 3rd or 4th clk_chip edge, or the 5th or
6th clk_sym edge, after the clock returns.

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

The symbol domain's reset is the output of a two-stage synchronizer on
clk_sym whose input is the domain's request flag on clk_axi, from the symbol
soft reset or from the clock monitor. The reset therefore asserts as well as
releases just after a clk_sym edge, and the symbol port changes only there
(por_n aside, which clears it at once). With clk_sym running it asserts at
the 2nd or 3rd clk_sym edge after the request. The request stands for at
least three clk_axi cycles, longer than two clk_sym cycles, so the
synchronizer takes every request while the clock runs. While clk_sym is
stopped the domain stays as it was, port included, and its reset asserts at
the 2nd edge after the clock returns, since the monitor's request holds for
over three clk_axi cycles after that first edge.

From the clk_axi edge that takes the request, ``STATUS.sym_run`` reads 0 and
the core treats the read side as stopped (see `Symbol FIFO`_). Both take the
domain as released only once its reset has been seen on clk_axi since the
request began. A clock that returns for a single edge and stops again ends
the monitor's request without a reset, and the core then goes on
discarding until the domain has been reset and released at the clock's
real return, where the reset asserts at its 1st edge.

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

The core sees the run flag through a synchronizer, and the symbol domain's
reset request on clk_axi directly. From the moment it sees the flag low or
the request until it has seen the flag high for two cycles with no request,
it gives the despreader room for every symbol, discards the symbols and
counts them in ``SYMBOLS_DISCARDED``. It then delivers again from the first
symbol of the next window. After a core reset the write side offers no room for its first
4 cycles, while its synchronizers refill, and it too delivers from the first
symbol of the next window.

The symbols that the FIFO and the port's two registers hold when the core
sees the read side's run flag fall or the request, at most 34, are lost with
the read side's state, except up to three that the decoder can still take
at the clk_sym edges before the domain's reset asserts. They are not
counted in ``SYMBOLS_DISCARDED``, which counts only symbols that the core did
not write.

The port drives ``sym_valid``, ``sym_i``, ``sym_q``, ``sym_code`` and
``sym_first`` straight from flip-flops, which change only just after a
rising edge of clk_sym. ``sym_ready`` is not registered. It
steers the output register and the spare register of a two-entry skid
buffer through one multiplexer level, and the FIFO sees only the spare
register. A flip-flop alone on ``sym_ready`` would tell the port about a
taken symbol a cycle late, and with ordinary valid and ready it could then
move only one symbol every two cycles. With the skid buffer one symbol moves
in every clk_sym cycle in which ``sym_ready`` is high.

BIST
----

While ``bist_en`` is high the core and chip domains are held in reset and
``bist_sel`` selects one macro: 0 chip buffer (port B, 512x32), 1 FFT delay
line 256 (256x32), 2 delay line 128 (64x64), 3 delay line 64 (64x64), 4 pilot
(512x32), 5 weights (512x32), 6 equalized spectrum (512x32), 7 channel
estimates (port B, 512x32). ``bist_sel`` 8 to 15, an address beyond a macro's
depth and a request with both ``bist_we`` and ``bist_re`` are not allowed. A
request (``bist_we`` or ``bist_re`` with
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

Clock gating
------------

Release 2.0 keeps the function of release 1.5 at every port and in every
cycle and gates the clock by activity. In release 1.5 the six pipeline gates
in ``fde`` follow ``pipe_en`` alone, which falls only while a received-pass
write waits for the despreader, and every other core unit runs on
``clk_core_g``. Every core flip-flop therefore takes every edge of the running
core clock, although a window comes every 2,812 cycles, the core needs about
1,755 for it, the estimator, the weight unit and the despreader each work in
one pass of three, and the FFT's delay-line memories are accessed in every
cycle. Release 2.0 closes each gate while its registers hold no work,
accesses the delay-line memories only while their stage's gate is open, and
drops the wrapper registers that only ever hold a constant.

The starting point is sign-off's power check of release 1.5 on the testbench's
workload run (71,152 core cycles, 23 windows, three core stops, the core clock
stopped for 12.7% of the run), 91.2 mW in all. Its per-instance power, summed
by unit and kind, gives:

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
     - Note
   * - flip-flop clock pins
     - 39.2
     - about 21.5 fJ a clock edge, 4.2 to 4.4 uW a core flip-flop whether its
       data moves or not
   * - flip-flop data
     - 7.1
     -
   * - clock tree
     - 17.1
     - 1.6 to 2.1 uW a core flip-flop, 6.4 mW of it below ``u_gate_fft``
   * - SRAMs
     - 17.5
     - 14.2 mW in the three FFT delay lines, which are accessed in every cycle
   * - other logic
     - 10.3
     - 4.9 mW of it in the FFT

The kit's memory models charge power only for a clock edge with ``MEN``
high (about 33 pJ for a write and 26 pJ for a read of the 256x32 delay line)
and none for an edge with ``MEN`` low, so a memory saves power by fewer
accesses, not by a stopped clock.

Rules
~~~~~

Every gate is an ``fde_clock_gate`` (the kit's latch-based
``sg13g2_slgcp_1``) with ``test_en`` on ``test_mode``, instantiated in the
module whose registers it drives, so that placement puts it beside them. Its
parent is ``clk_core_g`` for the core units and the memory wrappers,
``clk_core_m`` for the BIST unit and ``clk_axi_m`` for the register file.
Every new gate on the core clock therefore sits directly below the stop gate
``u_clkrst.u_core_gate``. Release 1.5's six pipeline gates leave ``fde``.

A gate's enable is high in a cycle when its registers must take the edge
that ends that cycle. It opens in the first cycle in which work stands at
the group's inputs, with no cycle of lead, and it closes after the edge that
returns the group's last valid flag, request or pulse register to idle. Every
enable is therefore formed in the group's own module, from the group's own
flags and the inputs that start its work, never from a scheduler flag alone.
Gates that were on ``pipe_en`` in release 1.5 AND their enable with
``pipe_en``, so a stall freezes them exactly as before. Every enable is also
high while the group's own reset is asserted (see `Resets of gated groups`_).

A closed group holds every register. Each register is then either a
register with a load condition of its own, which it keeps (``NOISE``,
``peak``, the jump unit's state, the configuration registers and
``axi_rdata``), or a pipeline register loaded in every cycle whose value is
read only together with a valid flag that is low while the gate is closed.
For the second kind release 1.5 loads idle values that nobody reads, and
release 2.0 keeps stale values that nobody reads. No register gives up its
load condition to its gate. In test mode ``test_en`` holds every gate open,
and a register whose hold had moved into its gate would then load at every
edge: ``axi_rdata`` would move under a read that waits for ``axi_rready``,
and a configuration register would take the data of an earlier write as soon
as a new address arrived.

Every enable comes from flip-flops of the gate's parent clock or of the group
itself through a few cells. The enables that pass through the
scheduler's decisions are the deepest: those of the despreader and its
generator through ``dsp_start``, the jump unit's through ``jump_start`` and
the queue's through ``queue_push`` (see `Enable timing`_). The weight unit
takes the scheduler's registered ``sweep_open`` instead of ``sweep_start``
for the same reason. No enable of a
gate on the core clock reads a signal of clk_axi, clk_chip or clk_sym, and
the only pin that an enable reads is ``bist_en``, which is timed on
clk_core.

The following clocks get no gate:

* the scheduler ``u_sched``, which holds the synchronizers of the chip
  domain's counts, the stop and turn logic and the sources of several
  enables,
* the stop controller, the clock monitors and every reset synchronizer in
  ``u_clkrst``,
* the symbol FIFO, whose write side holds the read-pointer and run-flag
  synchronizers, the discard state and ``SYMBOLS_DISCARDED`` and already
  gates each word, and whose read side runs on clk_sym,
* the chip domain with the chip buffer's port A,
* the register file's handshake flip-flops and ``irq_status``,
* ``fde_bist.bist_active``, which samples the ``bist_en`` pin,
* ``u_eqmem_arb``.

Gates
~~~~~

``valid[s]`` is the FFT's control at the input of stage ``s`` (``valid[1]``
is ``head_valid``, ``valid[10]`` is ``out_valid``). Flip-flop counts are
those of release 2.0's synthesized netlist. "Levels" counts cells between
the last flip-flop and the gate's ``GATE`` pin, not counting ``pipe_en``'s own
two and the reset term.

.. list-table::
   :header-rows: 1

   * - Gate
     - Parent
     - Registers
     - FFs
     - Enable
     - Levels
   * - ``u_fft.g_stage[1].u_gate``
     - clk_core_g
     - FFT input register, stage 1 butterfly, control and line logic
     - 143
     - ``pipe_en & (in_valid | valid[1] | valid[2])``
     - 2
   * - ``u_fft.g_stage[s].u_gate``, ``s`` = 2 to 9
     - clk_core_g
     - stage ``s``: butterfly, twiddle or eighth-root unit, ``u_tap`` and
       ``u_ctrl``, delay line
     - 298, 126, 1,244, 565, 470, 179, 201, 82
     - ``pipe_en & (valid[s] | valid[s+1])``
     - 2
   * - ``u_feed.u_gate``
     - clk_core_g
     - ``active``, ``pass``, ``partial``, ``position``, ``window_base``
     - 23
     - ``pipe_en``, as in release 1.5
     - 0
   * - ``u_feed.u_gate_data``
     - clk_core_g
     - ``pass_q``, ``index_q``, ``partial_q``, ``taps_read_q``,
       ``sample_q``, ``in_valid``, ``in_pass``, ``in_index``, ``in_data``
     - 131
     - ``pipe_en & (active | pass_q[1..4] != PASS_NONE | in_valid)``
     - 3
   * - ``u_est.u_gate_rx``
     - clk_core_g
     - received-bin pipeline: ``bin_count``, ``flags_q``, ``tag_q``,
       ``y_q``, ``u_correlate``, ``d``, ``h``, ``h_shift``, ``h_new``,
       squares, ``power``, the noise accumulator, ``update_*``, ``meas``,
       ``noise_diff``, ``noise_shift``, ``rx_done``, ``rx_active``
     - 676
     - ``pipe_en & (rx_bin | rx_active)``, with
       ``rx_active <= rx_bin | (rx_active & !rx_done)``
     - 2
   * - ``u_est.u_gate_sweep``
     - clk_core_g
     - ``sweep_q``, ``sweep_h_valid``, ``sweep_h``, ``taps_write``,
       ``taps_addr``
     - 46
     - ``pipe_en & (sweep_b_req | sweep_q != 0 | taps_bin | sweep_h_valid | taps_write)``
     - 3
   * - ``u_est.u_gate_noise``
     - clk_core_g
     - ``noise`` (the ``NOISE`` register)
     - 32
     - ``pipe_en & (lag_done | noise_update)``
     - 2
   * - ``u_lags.u_gate``
     - clk_core_g
     - the whole lag unit
     - 277
     - ``pipe_en & (lag_bin | flags_q[1..3].valid | finish | lag_done | keep_window)``
     - 3
   * - ``u_weight.u_gate``
     - clk_core_g
     - the whole weight unit
     - 638
     - ``pipe_en & (sweep_open | active | sweep_h_valid | valid_q != 0 | sweep_done)``
     - 3
   * - ``u_eq.u_gate``
     - clk_core_g
     - ``valid_q``, ``tag_q``, ``u_equalize``, ``eqw_*``, ``mask_*``
     - 234
     - ``pipe_en & (rx_bin | inv_chip | valid_q[1..5] | eqw_req)``
     - 3
   * - ``u_eq.u_gate_operand``
     - clk_core_g
     - ``y_q[1..3]``
     - 96
     - ``pipe_en & (rx_bin | valid_q[1] | valid_q[2])``
     - 2
   * - ``u_scramble.u_pilot.u_gate``
     - clk_core_g
     - pilot generator
     - 62
     - ``pipe_en & (pilot_load | pilot_step)``
     - 3
   * - ``u_scramble.u_jump.u_gate``
     - clk_core_g
     - jump unit
     - 64
     - ``jump_start | jump_busy``
     - 7
   * - ``u_scramble.u_gate_queue``
     - clk_core_g
     - despreader's queue
     - 112
     - ``queue_push | dsp_load``
     - 8
   * - ``u_scramble.u_despread.u_gate``
     - clk_core_g
     - the despreader's generator
     - 61
     - ``dsp_load | dsp_step``
     - 7
   * - ``u_despread.u_gate``
     - clk_core_g
     - the despreader and its correlators
     - 770
     - ``dsp_start | dsp_busy``
     - 6
   * - ``u_bist.u_gate``
     - clk_core_m
     - ``sel_q``, ``mem_bist_*``, ``read_pending``, ``read_sel``,
       ``bist_rdata``
     - 158
     - ``bist_en | bist_active | read_pending != 0``
     - 2
   * - ``u_regs.u_gate_config``
     - clk_axi_m
     - ``irq_enable``, ``est_shift``, ``sym_shift``, ``seed``,
       ``code_phase``, ``code_enable``, ``code_sel``
     - 95
     - ``write_now`` (``aw_full & w_full``)
     - 1
   * - ``u_regs.u_gate_read``
     - clk_axi_m
     - ``axi_rdata``
     - 32
     - ``read_now`` (``ar_full & ~write_now``)
     - 2

``rx_bin`` is each unit's own decode of the FFT output: a received bin for
the estimator, and a received bin of a window that is equalized (not a
restart window) for the equalizer. ``rx_done`` is the estimator's
``est_done``, one cycle after ``update_noise`` and the last register of the
received-bin pipeline to change, so ``rx_active`` covers the end of the
correlation, the last H write, ``meas``, ``noise_diff`` and ``update_noise``.
``sweep_open`` from ``u_sched`` is ``sweep_waiting | (estimate ==
ESTIMATE_TAPS_WAIT)``, the two states in which ``sweep_start`` can come,
and the weight unit's own flags keep the gate open from the start to
``sweep_done``. ``dsp_busy`` is the OR of every flag, request and pulse of
the despreader (``active``, ``pending``, ``read_valid``, ``word_valid``,
``pair_valid``, ``capture``, ``slot_on``, ``scaled_valid``, ``sym_wr``), so
the symbol write strobe, the read request and ``dsp_done`` all return to 0
with the gate open. ``keep_window`` is the feed's ``taps_read_q[3]``, the
cycle in which the lag read back for the taps pass stands on ``keep_data``.

A stage of the FFT holds a pass from its first sample at the stage's input
until its last result has left the stage. A pass is 512 contiguous samples
and no stage delays by more than 257 cycles, so ``valid[s] | valid[s+1]``
is high over exactly that time, with the stage's replay timers (``pending``
of each ``fde_fft_ctrl``) inside it. An assertion checks this for every
stage.

Memory ports
~~~~~~~~~~~~

Every memory wrapper has one gate for each functional port and one for its
BIST pin registers, all on clk_core_g. The chip buffer's port A stays on
clk_chip_m without a gate. The port gate drives the port's pin registers,
its read data register and the macro's clock pins (``*_CLK`` and
``*_BIST_CLK``). New flip-flops ``men_last`` and, on the port that carries
BIST, ``bist_sel_last`` hold ``men`` and ``bist_sel`` of the edge before.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - FFs
     - Enable
   * - port gate
     - ``men``, ``wen``, ``ren``, ``addr_q``, ``din``, ``mask``, ``rdata``,
       ``men_last``, ``bist_sel_last``
     - 43 to 139
     - ``port_en & (req | men | men_last) | bist_sel | bist_sel_last``, the
       BIST terms only on the port that carries BIST
   * - BIST gate
     - ``bist_sel``, ``bist_men``, ``bist_wen``, ``bist_ren``,
       ``bist_addr_q``, ``bist_din``
     - 44 or 45, 74 for a 64-bit macro
     - ``bist_en | bist_sel``, ``bist_en`` being the wrapper's input
       ``mem_bist_en[k]``

``port_en`` is ``pipe_en`` for every wrapper that ran on a pipeline gate in
release 1.5 (the delay lines, the chip buffer's port B, pilot, weights and
channel estimates) and 1 for ``u_eq_mem``, whose users qualify their
requests with ``pipe_en`` in the arbiter. A request in cycle ``t`` is taken
by ``men`` at the end of ``t``, reaches the macro's clock edge at the end of
``t + 1`` and is taken by ``rdata`` at the end of ``t + 2``, so ``req``,
``men`` and ``men_last`` cover the three edges. A BIST request reaches the
wrapper's ``bist_sel`` one edge later, the macro at the edge after, and
``rdata`` at the edge after that, so ``bist_sel`` and ``bist_sel_last`` cover
the last two. This holds when ``mem_bist_en[k]`` falls in the cycle after
the request, on a change of ``bist_sel`` or at the end of BIST, because
``bist_sel`` of the old wrapper is still high for its macro's edge and
``bist_sel_last`` for the read data's. The macro's read data change only on
a read (the model loads ``DOUT`` only with ``MEN`` and ``REN`` high), so
``rdata`` keeps between accesses the value that release 1.5 reloaded at
every edge. ``rdata`` also takes the macro's output after a write, as in
release 1.5.

Pins that an instance ties to a constant get no register: the byte masks of
every memory but ``u_eq_mem`` and the chip buffer's port A, and the write
enable and write data of the read-only ports (port B of the chip buffer,
the 256 delay line and the channel estimates). The macro sees the constant
instead of a register that took it one edge after reset, which matters only
at a write. The write-only ports A of the 256 delay line and of the channel
estimates keep no read data and no ``men_last``. Parameters of the wrappers
select this. It takes 451 flip-flops out of the netlist, and synthesis already
dropped the 96 read data registers of the write-only ports, which nothing
reads.

.. list-table::
   :header-rows: 1

   * - Memory
     - ``MEN`` in release 1.5
     - ``MEN`` in release 2.0
   * - ``u_fft_dl256`` A, B
     - every cycle after reset (61,115 edges in the workload run)
     - every cycle in which stage 1's gate is open (42,585 edges)
   * - ``u_fft_dl128``
     - every cycle (write even, read odd)
     - every cycle in which stage 2's gate is open (39,971 edges)
   * - ``u_fft_dl64``
     - every cycle (write even, read odd)
     - every cycle in which stage 3's gate is open (38,547 edges)
   * - ``u_chip_buf`` A
     - chip words only
     - unchanged
   * - ``u_chip_buf`` B
     - received-pass reads only
     - unchanged
   * - ``u_pilot_mem``
     - pilot writes and received-pass reads only
     - unchanged
   * - ``u_weight_mem``
     - sweep writes and equalizer reads only
     - unchanged
   * - ``u_eq_mem``
     - arbiter's accepted requests only
     - unchanged
   * - ``u_chest_mem`` A, B
     - writes of H, lags and taps, and reads of H, sweep, lag and taps
       passes only
     - unchanged

Delay lines
~~~~~~~~~~~

The delay-line stages keep their counters, addresses and the order of their
reads and writes, counted in the stage's own edges. Each line module
requests its memory in exactly the cycles in which its stage's gate is open,
so the memory and the wrapper see the same edges as the stage, two more at
the end for ``men`` and ``men_last``. While a stage holds a pass its gate is
open in every cycle with ``pipe_en`` high, so within a pass every write and
read lies the same number of stage edges apart as in release 1.5. A closed
gap only removes cycles in which the stage holds no valid sample. The
extra access at a gate's close reads or writes a word that holds no valid
sample, and the first edges after a gate opens read such words too. The
stage emits a line word as a valid result only for a position whose sample
entered the line ``D`` stage edges before, so the FFT's output for every
valid position is that of release 1.5. The parity of the 1P lines' counters
after a gap is arbitrary, as it was in release 1.5, whose gaps had any length.

The words of a delay line between passes differ from release 1.5's, which
wrote idle data in every cycle. The function never reads them, but BIST
does, if it reads a delay-line word that it has not written since the core
last ran: such a read returns the stage's scratch data of the last pass
through it, which is not the value that release 1.5 returned.

Writing only valid samples into the lines and reading only words written
valid, with replays of the line's write times, would cut the delay-line
accesses by about 41% instead of 30% to 37%. It is left out of release 2.0,
since it changes each line's addressing and the gates alone take most of
the saving.

Operand isolation
~~~~~~~~~~~~~~~~~

A multiplier whose inputs come from registers of its own gated group is held
by that gate. Four see an input from elsewhere:

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Input that would toggle unused
     - Held by
   * - ``u_eq.u_equalize``
     - ``y_q[3]`` during the inverse pass and restart windows
     - ``u_eq.u_gate_operand``, which loads ``y_q`` only for bins that are
       equalized
   * - ``u_eq.u_equalize``, ``u_est.u_correlate``
     - ``weight_rdata``, ``pilot_rdata``
     - nothing needed: the wrapper's ``rdata`` changes only after a read, and
       those memories are read only for the bins that the multiplier takes
   * - ``u_lags`` squarers
     - ``fft_data`` and ``keep_data`` in every pass
     - operand ``lag_bin ? fft_data : (keep_data & {32{keep_window}})``
   * - ``u_weight`` squarers
     - ``sweep_h``, reloaded from port B in every received pass in
       release 1.5
     - ``u_est.u_gate_sweep``

The inverse pass's chips do not pass through ``y_q``: the equalizer rounds
``fft_data`` straight into ``eqw_wdata`` with ``inv_chip``, which opens
``u_eq.u_gate``.

Inputs that start or clear work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input that a gated group takes from outside the group is listed below
with the cycle in which it arrives relative to the first cycle in which the
gate is open (cycle 0). A level is held by its source until the group has
taken it. No group is cleared by a pulse from outside: each accumulator
restarts on a flag that travels with its first sample (``first`` of the
estimator's and the lag unit's bins, ``word_first`` of the despreader).

.. list-table::
   :header-rows: 1

   * - Group
     - Input
     - Kind
     - Arrives
     - Taken through
   * - FFT stage 1
     - ``in_valid`` with the sample (feed)
     - valid flag
     - cycle 0
     - enable term
   * - FFT stage ``s``
     - ``valid[s]`` with the sample (stage ``s - 1``)
     - valid flag
     - cycle 0
     - enable term
   * - feed read stages
     - ``active``, ``pass``, ``position`` (feed counter, after
       ``pass_start``)
     - level
     - cycle 0
     - enable term ``active``
   * - feed read stages
     - ``buf_rdata``, ``eq_rdata``, ``chest_rdata``, ``pilot_neg_*``, ``keep``
     - data
     - cycles 3 and 4 of each sample
     - open while ``pass_q`` holds the sample
   * - estimator, bins
     - ``fft_valid`` of a received bin (``rx_bin``)
     - valid flag
     - cycle 0
     - enable term
   * - estimator, bins
     - ``rx_restart`` (scheduler, set at ``receive_go``)
     - level for the whole pass
     - before cycle 0
     - sampled with every bin
   * - estimator, bins
     - ``est_shift``, ``noise``, ``pilot_rdata``, ``chest_b_rdata``
     - levels and data
     - with ``flags_q[3]``, ``flags_q[5]``, ``update_diff``
     - ``rx_active``
   * - estimator, sweep
     - ``sweep_b_req`` (weight unit), ``taps_bin``
     - request, valid flag
     - cycle 0
     - enable terms
   * - ``NOISE``
     - ``lag_done`` with ``noise_new`` (lag unit), ``noise_update``
     - pulse with a held level, pulse
     - cycle 0
     - enable terms
   * - lag unit
     - ``fft_valid`` of a lag bin (``lag_bin``)
     - valid flag
     - cycle 0
     - enable term
   * - lag unit
     - ``keep_window`` with ``keep_data`` (feed, channel estimates)
     - valid flag with data
     - cycle 0
     - enable term
   * - weight unit
     - ``sweep_start``, ``sweep_taps`` (scheduler)
     - pulse
     - cycle 0 or later, with ``sweep_waiting`` or
       ``ESTIMATE_TAPS_WAIT`` already high
     - ``sweep_open``
   * - weight unit
     - ``sweep_h_valid`` with ``sweep_h`` (estimator), ``noise``
     - valid flag with data, level
     - cycle 0
     - enable term
   * - equalizer
     - ``fft_valid`` of a received bin that is equalized, or of an inverse
       chip
     - valid flag
     - cycle 0
     - enable terms ``rx_bin``, ``inv_chip``
   * - equalizer
     - ``weight_rdata``
     - data
     - with ``valid_q[3]``
     - enable term
   * - pilot generator
     - ``pilot_load``, ``pilot_step`` (feed, decoded from ``pass_q[3]``
       and ``index_q[3]``), ``jump_x``, ``jump_y``, ``jump_wrap``,
       ``jump_seed``
     - pulses, held levels
     - cycle 0
     - enable terms
   * - jump unit
     - ``jump_start`` with ``jump_code`` (scheduler), ``seed``
     - pulse, level
     - cycle 0
     - enable term
   * - queue
     - ``queue_push`` (scheduler), ``dsp_load`` (despreader), the jump
       unit's result
     - pulses, held level
     - cycle 0
     - enable terms
   * - despreader's generator
     - ``dsp_load``, ``dsp_step`` (despreader), ``queue_head``
     - pulses, held level
     - cycle 0
     - enable terms
   * - despreader
     - ``dsp_start``, ``dsp_zero`` (scheduler), ``CODE_ENABLE``,
       ``CODE_SEL``, ``SYM_SHIFT``
     - pulse, levels sampled with it
     - cycle 0
     - enable term
   * - despreader
     - ``sym_room`` (symbol FIFO), ``eq_rdata``, ``dsp_neg_*``
     - level, data
     - every cycle of ``active``, with ``read_valid[3]``
     - ``dsp_busy``
   * - BIST unit
     - the ``bist_en`` pin with the other BIST pins
     - level
     - cycle 0
     - enable term
   * - memory ports
     - ``req`` with its address and data
     - request
     - cycle 0
     - enable term
   * - BIST pins of a wrapper
     - ``mem_bist_en[k]`` with ``mem_bist_*``
     - level
     - cycle 0
     - enable term

Core stop and restart
~~~~~~~~~~~~~~~~~~~~~

The stop protocol is unchanged, because the scheduler and the stop controller
keep their clocks. The stop gate closes only when the scheduler is idle,
which requires no pass in the FFT or the feed, no estimate, sweep, inverse
pass or despreader job and no jump. The FFT and the feed may then still be
closing, and a memory port may still hold ``men`` or ``men_last`` of an
access made up to two edges before the halt, for example the pilot memory's
last write or a delay line's last access when the next window's pilot pass
was the last work. While ``clk_core_g`` is stopped every enable is constant,
since its flip-flops do not move, and the held enables pass the remaining
edges after the restart, exactly as release 1.5's stopped clock did. The
five settling cycles start no pass. A long stop adds only the scheduler's
settling work, which is not gated, so the turn count and
``WINDOWS_SKIPPED`` behave exactly as in release 1.5.

Resets of gated groups
~~~~~~~~~~~~~~~~~~~~~~

Every gated flip-flop keeps its asynchronous clear: ``rst_core_n`` for the
core units, ``rst_bist_n`` for the memory wrappers and the BIST unit,
``rst_regs_n`` for the configuration registers and ``rst_axi_n`` for
``axi_rdata``. Every enable ORs in the inverse of that reset, so each gate is
open while its group is held in reset. The clear acts with the gate closed
as well, and the reset term is there because a simulator starts an
asynchronous reset only on its edge: a reset that is already low at time
zero would otherwise reach a gated register only at its first edge. The
reset term follows the synchronized release on the gate's own parent clock,
so it is timed like every other enable. An assertion of a reset may change
an enable at any point of the cycle and cut the next clock pulse short, and
so could release 1.5's resets for its six gates. That pulse reaches only
flip-flops under clear, and macros whose ``men`` is cleared at the same
moment (por_n alone reaches the wrappers).

No gated register has a synchronous clear or a soft reset of its own, and
every soft reset reaches its domain as an asynchronous reset from
``fde_clkrst``. A core reset clears every valid flag and busy flag that an
enable reads. A memory port whose access is in flight keeps ``men`` and
``men_last``, since they clear with por_n alone, and takes its last two edges
with ``req`` low, as release 1.5 clocked it. Release of a reset is taken by
the ungated reset synchronizers, and the first cycle after it finds every
group in its reset state with its gate closed.

Symbol FIFO stall
~~~~~~~~~~~~~~~~~

While the despreader waits for room, its ``active`` keeps ``dsp_busy`` high
and its gate open, and ``sym_room`` is read directly as before. The stalled
received pass holds ``pipe_en`` low, which closes every pipeline gate and
every pipeline memory port at once, so the stall freezes the same registers
in the same cycle as in release 1.5. ``u_eq_mem`` keeps serving the
despreader's reads, since its port enable does not include ``pipe_en``. The
discard state of the symbol domain (the synchronized run flag, its two-cycle
count, the wait for the next window's first symbol and ``SYMBOLS_DISCARDED``)
sits in the FIFO's write side, which has no gate, so a symbol reset or a
clk_sym stop while the despreader is idle is seen as in release 1.5.

BIST
~~~~

``bist_en`` high holds the core in reset, so every pipeline gate is open for
the reset and ``pipe_en`` is high. The BIST unit's gate opens in the cycle
in which the pin rises, so its registers take the first request with the same
edge as in release 1.5. ``mem_bist_*`` are sampled at the same edge as
``bist_active``, so the edge at which ``bist_active`` falls also returns them
to the pins' values, as in release 1.5. ``mem_bist_en[k]`` opens the
selected wrapper's BIST gate, and the wrapper's ``bist_sel`` and
``bist_sel_last`` open its BIST port gate for the macro's edge and the read
data's edge. The old wrapper's other BIST registers may keep a request,
which its macro ignores with ``*_BIST_EN`` low, as release 1.5's macro
ignored the requests that it still loaded. ``bist_rdata`` loads four edges
after the request, since ``read_pending`` keeps the unit's gate open.

Scan
~~~~

In shift and capture ``test_mode`` is high, every clock comes from clk_scan
through its test mux, and ``test_en`` holds every gate open, so every
flip-flop takes every scan clock edge. The new flip-flops (``rx_active``,
``men_last``, ``bist_sel_last``) are ordinary scan flip-flops, and the 451
constant wrapper flip-flops leave the chains. The gates' latches are not
scanned, as in release 1.5. With ``test_en`` high in capture, a fault on an
enable between its last shared cell and the ``GATE`` pin is not observed. A
stuck-at-0 there would stop its group in the mission and still pass scan.
The 46 new gates, with one to eight cells of private enable logic each, make
a few hundred such faults, which the scan coverage report shows as untested.
Release 2.0 does not add observe flip-flops for them.

Enable timing
~~~~~~~~~~~~~

The latch closes at the rising edge of the gate's ``CLK``, so the enable must
settle before that edge. The gate's ``CLK`` is ahead of its registers by the
gate's own delay and the tree below it: about 0.3 ns for a gate of a few
dozen registers, and 1.0 to 1.3 ns at the slow corner for the largest (FFT
stage 4 with 1,244 registers, the despreader with 770, the estimator's bins
with 676, the weight unit with 638, stage 5 with 565). From a flip-flop on
the same clock the budget is then 8.333 ns less 1.3 ns, 0.3 ns of skew
between launch and gate, 0.6 ns from clock to output, 0.3 ns of the latch's
setup, 0.25 ns of uncertainty and 0.2 ns of OCV, about 5.4 ns. ``pipe_en``
comes from ``u_eq``'s gated flip-flops and the scheduler, crosses the L to
about 30 gates (the units and nine memory port gates at the macros) and
gets a buffer tree, about 1.4 ns. With two cells for ``pipe_en``, the AND,
the reset term and up to three enable levels the stage-4 path takes about
2.8 ns, which leaves about 2.5 ns.

The deepest enables are those through the scheduler's decisions:
``jump_start`` (seven cells with compares of 10 and 9 bits), ``queue_push``
(``receive_go``, eight cells), ``dsp_start`` (``dsp_go``, which also reads
``dsp_busy``) and the FFT's output decodes that reach three units and three
memory ports. They take about 4 ns and keep about 1.5 to 2.5 ns. The jump and
queue gates are small, so a registered superset of their decisions could
replace them at the cost of a few open edges if placement shows less. The AXI
gates have a 16.667 ns period and enables of one or two cells. Hold on an
enable is met by clock to output, since the latch is closed while the clock
is high. Sign-off's clock-gating checks cover every gate at both corners.

The 46 new gate subtrees, from 32 registers (``u_est.u_gate_noise``,
``u_regs.u_gate_read``) to 1,244, must be balanced to the 2.7 ns insertion
delay and 0.6 ns skew of clk_core and clk_axi. The BIST unit and the wrappers
each gain one gate delay. The first placement with the gates must report the
setup slack at every ``GATE`` pin and the skew and insertion delay of both
clocks at the slow corner.

Open shares
~~~~~~~~~~~

Each enable was evaluated before the RTL on release 1.5's workload run, from
release 1.5's own signals, at every edge of ``clk_core_g`` (or the gate's own
parent clock) with ``pipe_en`` high. The workload run has 62,096 edges of
``clk_core_g``, 61,164 of them with ``pipe_en`` high. Counted again at every
gate of release 2.0's RTL in the same run, each share comes out higher by
the 41 to 47 edges of the reset at the start of the run, in which every gate
is open, and by nothing else. The shares of the gates without ``pipe_en``
(despreader, its generator, jump unit, queue and ``u_eq_mem``) are taken
over all 62,096 edges.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open share
   * - FFT stage 1 to 9
     - 69.6%, 65.4%, 63.0%, 61.9%, 60.8%, 60.3%, 59.8%, 59.8%, 59.6%
   * - delay-line ports (256, 128, 64)
     - 69.7%, 65.4%, 63.1%
   * - feed read stages
     - 59.8%
   * - estimator bins, sweep, ``NOISE``
     - 19.7%, 19.4%, 0.04%
   * - lag unit
     - 1.1%
   * - weight unit
     - 19.8%
   * - equalizer, operand
     - 37.1%, 18.5%
   * - pilot generator, jump unit, queue, despreader's generator
     - 15.1%, 1.3%, 0.1%, 6.8%
   * - despreader
     - 7.8%
   * - BIST unit
     - 0 (the 41 edges of the reset)
   * - configuration registers, read data
     - 0.03%, 0.03% of clk_axi edges
   * - chip buffer B, channel estimates A and B
     - 19.3%, 20.8%, 38.9%
   * - pilot, weight and equalized-spectrum memories
     - 39.4%, 37.8%, 61.5%

The FFT's stage shares are about 3 points of closed time below the 41% to
43% estimated from the FFT's busy share. The delay lines' accesses fall by
30% to 37% instead of the 41% of an access per valid word. The weight unit
opens 19.8% of edges, since ``sweep_waiting`` lasts a single cycle from
``est_done`` to ``sweep_start``.

Power estimate
~~~~~~~~~~~~~~

A closed gate saves the clock-pin power of its flip-flops and most of the
clock tree below it, about 4.4 uW and 1.6 to 2.1 uW a core flip-flop at the
running core clock. The data and combinational power of a group barely
change, since an idle group of release 1.5 moves little data. The estimate
takes each group's clock-pin power and 70% of its clock tree (the leaf
buffers and part of the level above them) from the per-unit table of release
1.5's power check, and multiplies them by the closed shares above. The
memories save the accesses that they no longer make, at the kit's energy per
access.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.5 (mW)
     - Closed share
     - Saving (mW)
   * - FFT stage 1 with input register
     - 0.85
     - 30%
     - 0.3
   * - FFT stages 2 and 3
     - 2.53
     - 35%, 37%
     - 0.8
   * - FFT stage 4
     - 7.40
     - 38%
     - 2.6
   * - FFT stages 5 to 9
     - 8.92
     - 39% to 40%
     - 3.3
   * - FFT delay-line memories (accesses)
     - 14.24
     - 30% to 37% fewer accesses
     - 4.7
   * - FFT delay-line wrappers
     - 4.73
     - 30% to 37%, BIST 100%, constant registers removed
     - 2.3
   * - other memory wrappers
     - 5.53
     - 38% to 81%, BIST 100%, constant registers removed
     - 3.6
   * - estimator, with its idle data
     - 4.69
     - 80%
     - 3.9
   * - lag unit, with its isolation
     - 1.76
     - 99%
     - 1.8
   * - weight unit
     - 3.99
     - 80%
     - 3.2
   * - equalizer
     - 2.12
     - 63%, operand 82%
     - 1.5
   * - despreader
     - 4.72
     - 92%
     - 4.0
   * - scrambling generators, jump unit, queue
     - 1.78
     - 85% to 99%
     - 1.5
   * - feed read stages
     - 0.86
     - 40%
     - 0.3
   * - BIST unit
     - 1.43
     - 100%
     - 1.2
   * - register file (configuration, read data)
     - 0.54
     - almost 100%
     - 0.5
   * - new gates, flip-flops and enable logic
     -
     -
     - -0.9
   * - total
     -
     -
     - 34.6

The estimate is about 57 mW against the limit of 68 mW. It rests on release
1.5's per-unit power and on the 70% of each group's clock tree, which assumes
that the tree's power follows the gated sinks. The new gates split the leaf
clusters, and the tree builder may add buffers below them. A third less
closed time everywhere would give about 68 mW, the limit itself. The memory saving follows the
kit's typical-corner model, which charges nothing for an idle edge. The power
check must read the activity of the clock nets below every gate, the tree's
buffers included, from the simulation of the netlist, and fail on a gated
clock net left at the clock's default activity. The release's own power check
replaces every figure here.

Verification
~~~~~~~~~~~~

The trace comparison runs every run of the testbench (the bench's twelve and
the four long-stop benches) on release 1.5's RTL and on release 2.0's and
compares every output port at every edge of every clock. The only difference
is the BIST read of delay-line words that BIST has not written (see `Delay
lines`_), in the ``registers`` run. Each gated group has assertions that hold
only if the gate's enable covers the group's work, qualified by the gate's
``pipe_en`` or ``port_en`` so that a stall does not trip them, and written on
registers that are not themselves terms of the enable:

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
   * - ``fde_fft``
     - every stage's replay timers and tap lie inside ``valid[s] | valid[s+1]``
   * - ``fde_feed``
     - ``taps_read_q``, ``pilot_load`` and ``pilot_step`` only with the read
       stages open
   * - ``fde_est``
     - every ``flags_q[k].valid``, ``update_*`` and ``rx_done`` only with
       ``rx_bin | rx_active``
   * - ``fde_lags``
     - ``lag_write`` only with the unit's gate open
   * - ``fde_weight``
     - ``sweep_start`` only with ``sweep_open`` or the unit's own flags high
   * - ``fde_eq``
     - ``eqw_is_rx`` only with the gate open
   * - ``fde_despread``
     - ``read``, ``dsp_rd_req`` and ``dsp_done`` only with ``dsp_start | dsp_busy``
   * - memory wrappers
     - the edge after a functional read at the macro, with ``port_en`` high,
       and the edge after a BIST read at the macro are passed

The unit runs of the FFT, the lag unit, the estimator with the weight unit
and the equalizer, the scrambler and the despreader run their units with the
gates in place, and those of the estimator and the scrambler hold
``pipe_en`` low at random. The gating unit runs add two more. One takes BIST
reads in the last cycle before ``bist_sel`` moves to another macro and in the
last cycle of ``bist_en``, and must fail with ``bist_sel_last`` left out of
the port gates. The other holds the FFT, the estimator, the lag unit, the
weight unit and the equalizer idle and checks that no gate passes an edge,
then runs a received and an inverse pass and checks the edges that each gate
passes, and that the delay lines request their memories only while their
stage is open. It must fail with the equalizer's gate held open and with the
256 line's read request held on, which change no output and which the
testbench therefore cannot see. The stop/restart, long-stop,
reset, BIST and scan-mode runs of release 1.5 run unchanged.

Size
----

The block has eight correlators (``NUM_CODES = 8``), the smallest count that
the requirements accept, since every count from 8 to 24 synthesized far above
the estimated 32,000 cells. The planned size is corrected to the measured one:
about 60,200 cells (0.95 mm2 of standard cells before scan) and eight SRAMs
of 0.738 mm2 together. Up to eight of the 64 Walsh codes are served at once,
selected by ``CODE_SEL``.
