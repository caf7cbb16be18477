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
an arithmetic shift, and ``x`` unchanged for ``s = 0``. "Saturate to b bits"
clamps to ``-(2**(b-1))`` and ``2**(b-1) - 1``. Every named shift and width
below is a constant in ``rtl/fde_pkg.sv`` and in the reference model, and the
values given here are the ones in force.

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

``SEED`` is read when the jump unit starts a window's state. A write takes
effect for the first window whose state is computed after it. The one or two
windows already prepared keep the old seed, and which window is first with
the new seed is free within that range.

Processing of one window
------------------------

One 512-point FFT makes three passes for each processed window ``n``.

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
  Output position ``c`` becomes equalized chip ``c``, rounded by
  ``CHIP_OUT_SHIFT`` and saturated to 8 bits on each part.

FFT
~~~

Radix-2 decimation in frequency, nine stages, in R2²SDF form: stages in pairs
with the trivial factor ``-j`` inside each pair and a twiddle multiplier after
stages 2, 4, 6 and 8 (the last one uses only the eighth roots of unity).
Stage ``s`` (1 to 9) has a delay of ``2**(9 - s)`` samples. The forward pass
computes ``X[k] = sum_i x[i] exp(-2 pi j i k / 512)`` scaled, the inverse uses
the conjugate twiddles.

Each butterfly output is ``round_shift(a ± b, FWD_SHIFT[s])`` or
``INV_SHIFT[s]`` for stage ``s``, saturated to 16 bits. Twiddles are
``W = round(TW_ONE * exp(∓2 pi j k / N))`` on each part, with
``TW_ONE = 16384``; a product is ``round_shift(re, 14)`` and
``round_shift(im, 14)`` of the exact complex product, saturated to 16 bits.
The multiplication by ``-j`` is exact.

Outputs come in bit-reversed order, each with its 9-bit bin index as a tag.
Every consumer uses the tag as its memory address. A pass is 512 contiguous
input samples; passes may follow one another directly or with gaps of any
length, and the latency ``L`` from a sample's input to the output of the same
bin position is a constant.

Estimator
~~~~~~~~~

For each bin ``k`` of the received pass of window ``n``:

* ``Z = round_shift(Y * conj(P), Z_SHIFT)``, saturated to 16 bits a part;
* ``D = Z - H_old`` (17 bits a part);
* ``H_new = H_old + round_shift(D, s)``, saturated to 16 bits a part, where
  ``s`` is ``EST_SHIFT``;
* ``acc += (D_i**2 + D_q**2)`` over the 512 bins.

At the end of the pass ``meas = acc >> 9`` (saturated to 32 bits) and the
noise power becomes ``N_new = N_old + round_shift(meas - N_old, s)``.

Estimator restart: in the first window processed after a core reset (por_n,
the core soft reset or BIST) and in the first window processed after a
dropped window, ``H_new = Z`` and ``N_new = NOISE_INIT``. In the second
processed window ``N_new = meas`` (coefficient 1) and ``H`` uses ``s``. From
the third on both use ``s``.

Weights
~~~~~~~

After the received pass of window ``n`` the weight sweep computes for every
bin

``W = conj(H) * WEIGHT_SCALE / (|H|^2 + N)``

as follows. ``den = H_i**2 + H_q**2 + N`` (33 bits unsigned; 0 is taken as
1). ``e`` is the index of its leading one. The mantissa
``mant`` is the 16 bits from the leading one down (zero-filled on the right).
``r = floor(2**31 / mant)`` (17 bits). Then
``W_i = sat16(round_shift(H_i * r, e + W_SHIFT_BASE))`` and
``W_q = sat16(round_shift(-H_q * r, e + W_SHIFT_BASE))``, with a shift below
zero taken as a left shift. The weights of window ``n`` equalize window
``n + 1``.

Equalizer
~~~~~~~~~

``E[k] = sat16(round_shift(Y[k] * W[k], E_SHIFT))`` with the complex product.
In an estimator restart window, the weights are not valid yet and ``E[k] = 0``
for every ``k``, so that window's symbols are delivered as zeros.

Despreader
~~~~~~~~~~

Equalized chips ``e[c]``, ``c = 128..511``, are descrambled with
``d = e * conj(c(u0 + c - 128))`` (sign changes and sums only) and split into
six symbol periods of 64 chips. For each enabled correlator ``j`` with Walsh
code number ``w`` (``CODE_SEL``), the soft symbol of period ``p`` is
``sum_{t=0}^{63} d[128 + 64p + t] * h_w(t)`` with
``h_w(t) = (-1)^popcount(w & t)``, rounded by ``SYM_SHIFT`` and saturated to 6
bits a part.

Symbols leave in the order: period 0 of every enabled correlator in ascending
correlator number, then period 1, and so on. ``sym_code`` carries the Walsh
code number and ``sym_first`` marks the first symbol of each window.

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
     - 8192
     - pilot reference amplitude a part
   * - FWD_SHIFT[1..9]
     - 1 1 1 1 1 1 1 1 1
     - butterfly shifts, forward
   * - INV_SHIFT[1..9]
     - 1 1 1 1 1 1 1 1 1
     - butterfly shifts, inverse
   * - Z_SHIFT
     - 4
     - correlation product
   * - W_SHIFT_BASE
     - 0
     - weight normalisation
   * - E_SHIFT
     - 14
     - equalizer product
   * - CHIP_OUT_SHIFT
     - 0
     - inverse output to 8-bit chips

The values above are first settings; the reference model's calibration run
fixes them and this table, the package and the model always agree.

Chip input
----------

The chip domain (``clk_chip``) accepts a chip on each rising edge with
``chip_valid`` high while it is out of reset. Chips are paired into words and
written to the chip buffer, port A, at word ``(192g + k) mod 512`` for word
``k`` of group ``g``. It keeps:

* the group number ``g`` and word count, by which the write address follows;
* a Gray count of complete groups (10 bits) and a Gray copy of the write word
  address (9 bits), both sent to the core through two-stage synchronizers;
* a descriptor for each group, four slots indexed by ``g mod 4``: the code
  index ``m`` and a continuity bit. It is written when the group's first word
  is written and stays until the slot's next group starts.

These registers are cleared by por_n alone. A reset of the chip domain (the
chip soft reset or the loss of ``clk_chip``) clears everything else; on
release the domain writes again from the first word of the group it was
filling, with code index ``CODE_PHASE`` and continuity 0 in that group's
descriptor. Groups that follow carry ``m + 1`` modulo 512 and continuity 1.
After por_n the first group is group 0 with code index ``CODE_PHASE`` and
continuity 0.

The front end must present its first chip after a chip-domain release on a
group boundary of its line, once ``STATUS.chip_run`` reads 1, and software
must have written the group's code index to ``CODE_PHASE`` before the clock
returned. ``CODE_PHASE`` is read by the chip domain only at its release and
must be static while the chip domain is in reset.

Window ``g`` is processed when the descriptor of group ``g`` has continuity
1; otherwise it spans a restart, is dropped (``WINDOWS_DROPPED``) and the
estimator restarts on the next processed window.

Scheduling
----------

The core keeps the index ``n`` of the next window to process. Window ``n`` is
ready when the synchronized complete count ``C`` gives ``(C - n) mod 1024``
equal to 1, or equal to 2 with the write address less than 60 words into
group ``n + 2``. When ``(C - n) mod 1024`` is 2 with the writer at or beyond
word 60, or 3 to 511, window ``n`` is skipped (``WINDOWS_SKIPPED``,
interrupt), since its first word may be overwritten before the received pass
reads it. The FFT's input takes, in order of preference:

#. the inverse pass of the window whose equalized spectrum is complete;
#. the received pass of window ``n`` once it is ready, its pilot spectrum is
   in the pilot memory, the previous window's weight sweep is done and no
   inverse pass is waiting;
#. the pilot pass of the next window to process, once its group has started.

The scheduler records which window the pilot memory holds. After a skip or
a drop the resumed window's pilot pass runs first, which costs 512 cycles.

All processing fed by the FFT, and the FFT itself, advances on one enable
(``pipe_en``) through clock gates on each pipeline group. The enable is low
while a received-pass sample is at the equalizer's write stage and the
despreader has not made its last read of the previous window. The
equalized-spectrum memory then never sees two accesses in one cycle; the
arbiter asserts it.

Steady state, with ``L`` about 550 and 16 codes, cycles from the start of
received pass ``n``:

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
     - about 1,072 to 1,640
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
delivered by the line.

Stop and restart
----------------

``stop_req`` (clk_axi) asks the core to stop at a window boundary. The
scheduler finishes the windows in progress and every ready window, up to
their symbols in the FIFO, starts nothing else, and reports idle. The
controller then drops the core gate's enable and raises ``stop_ack``. When
``stop_req`` falls the gate opens and ``stop_ack`` falls. A core reset opens
the gate and clears ``stop_ack``; if ``stop_req`` is still high when the
reset ends, the stop proceeds as a new request.

From a core without backlog, a stop of up to about 3,700 core cycles loses
nothing. A longer stop skips whole windows.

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
     - the core domain, its FIFO write side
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
clock is seen stopped (no toggle for 8 clk_axi cycles) and leave reset two
of their own edges after the clock returns.

Symbol FIFO
-----------

32 entries of 19 bits (``sym_i``, ``sym_q``, ``sym_code``, ``sym_first``),
written on clk_core and read on clk_sym, with 6-bit Gray pointers and
two-stage synchronizers. A side leaving its own reset loads its pointer from
the other side's synchronized pointer, so the FIFO restarts empty, and the
other side ignores that pointer until it has seen the release through a
synchronizer. Only por_n clears both pointers together.

While the symbol domain is in reset, the core discards its symbols and counts
them in ``SYMBOLS_DISCARDED``; once it has seen the release it delivers again
from the first symbol of the next window. The port registers ``sym_valid``
and ``sym_ready`` at the pins and keeps a two-entry skid buffer, so one symbol
can move each clk_sym cycle.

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
Leaving BIST counts as a chip restart and a core reset.
