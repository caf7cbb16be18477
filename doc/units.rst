KANUN-FDE units
===============

The RTL is one module per file under ``rtl/``. Units in the FFT's pipeline
run on gated copies of the core clock: the top instantiates one
``fde_clock_gate`` for each pipeline group, all with the enable ``pipe_en``
from the scheduler and ``test_mode`` on the test enable, and hands the gated
clock to the unit as its ``clk``. Those units hold no enable logic of their
own, since a closed gate freezes them.

Two rules keep the gated and free parts apart. A pulse from a free-running
unit into a gated one is issued only in a cycle with ``pipe_en`` high. A
request or pulse from a gated unit into a free-running one is taken only in a
cycle with ``pipe_en`` high, since the gated register holds its value while
the gate is closed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Made by
     - Meaning
   * - clk_core_g
     - fde_clkrst
     - core clock after its test mux and stop gate
   * - clk_axi_m, clk_chip_m, clk_sym_m
     - fde_clkrst
     - the other clocks after their test muxes
   * - rst_core_n, rst_axi_n, rst_chip_n, rst_sym_n
     - fde_clkrst
     - domain resets, released on the domain clock; asserted asynchronously,
       except a chip soft reset or BIST while clk_chip runs, which asserts
       after a clk_chip synchronizer
   * - rst_regs_n
     - fde_clkrst
     - the register file's reset (por_n and the AXI soft reset)
   * - rst_chip_por_n
     - fde_clkrst
     - por_n alone, released on clk_chip: write address, group count,
       descriptors
   * - rst_bist_n
     - fde_clkrst
     - por_n alone, released on clk_core: the BIST port
   * - pipe_en
     - fde_sched
     - pipeline enable for every gated group

In ``test_mode`` every reset comes straight from por_n through the bypass mux
in ``fde_reset_sync``.

FFT stream
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - in_valid
     - 1
     - a sample of a pass
   * - in_pass
     - 2
     - 1 pilot, 2 received, 3 inverse (0 with no sample)
   * - in_index
     - 9
     - position in the pass, 0 to 511, contiguous
   * - in_data
     - 32
     - sample
   * - out_valid, out_pass, out_tag, out_data
     - 1, 2, 9, 32
     - result for bin (or chip) ``out_tag``

The FFT has a fixed latency and accepts a new pass directly after the last
sample of the previous one or after any gap.

Memory wrappers
---------------

Each wrapper registers every input at the macro's pins and registers ``DOUT``
(``rdata``), so a read request in cycle ``t`` gives ``rdata`` in cycle
``t + 3`` and holds it until the next read. ``A_DLY`` and ``B_DLY`` are tied
high and ``MEN`` is low in ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Port group
     - Signals
   * - functional, each port
     - ``req``, ``we``, ``addr``, ``wdata``, ``wmask`` (1 writes the bit),
       ``rdata``
   * - BIST (port B of a two-port macro)
     - ``bist_en``, ``bist_we``, ``bist_re``, ``bist_addr``, ``bist_wdata``,
       ``bist_rdata``

Modules: ``fde_sram_1p_512x32``, ``fde_sram_1p_64x64``, ``fde_sram_2p_512x32``,
``fde_sram_2p_256x32``, all instantiated in ``fde`` as ``u_chip_buf``,
``u_fft_dl256``, ``u_fft_dl128``, ``u_fft_dl64``, ``u_pilot_mem``,
``u_weight_mem``, ``u_eq_mem`` and ``u_chest_mem``, each holding its macro as
``u_macro``.

Scrambling generators
---------------------

``fde_scramble`` holds the jump unit, the pilot generator (gated clock) and
the despreader's generator with its two-entry queue (free clock).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - jump_start, jump_code[8:0], jump_busy
     - in, in, out
     - compute the state for code index ``jump_code`` from ``SEED``
   * - pilot_load
     - in (gated)
     - load the computed state into the pilot generator
   * - pilot_step
     - in (gated)
     - advance one code chip
   * - pilot_neg_i, pilot_neg_q
     - out
     - current code chip: 1 means -1 on that part
   * - queue_push
     - in
     - copy the computed state into the despreader's queue (at the start of
       the received pass)
   * - dsp_load, dsp_step
     - in
     - pop and load the queue head; advance two code chips
   * - dsp_neg_i[1:0], dsp_neg_q[1:0]
     - out
     - the current two code chips, index 0 first

Chip input and scheduler
------------------------

``fde_chip_in`` runs on clk_chip and ``fde_sched`` on the gated core clock.
The scheduler takes the two Gray counts through its own synchronizers and
reads the descriptors as data that those counts qualify, so they need none.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - groups_gray
     - 10
     - Gray count of complete groups, cleared by por_n alone
   * - waddr_gray
     - 9
     - Gray copy of the write address. After a chip-domain reset it holds
       until the writer reaches it again.
   * - descriptors
     - 40
     - four slots of 10 bits, slot ``g mod 4`` holding group ``g``'s code
       index (bits 9:1) and continuity (bit 0)
   * - stop_hold
     - 1
     - ``stop_req`` registered on clk_axi, from ``fde_clkrst``
   * - core_idle
     - 1
     - the scheduler has drained for the stop, to ``fde_clkrst`` and
       ``STATUS``

Estimator and weight sweep
--------------------------

``fde_est`` and ``fde_weight`` run on gated clocks with the same enable, so a
sweep's stages line up in both. The estimator owns both ports of
``u_chest_mem``. Port B serves the received pass's reads of ``H_old`` and the
sweep's reads. Port A only writes: the filtered ``H`` in the received pass,
and the turned ``H`` in the sweep that follows a correction window.

The sweep reads bin ``k`` through port B in its stage 0. The estimator takes
the data in stage 3 into the operand register of the ``Z`` multiplier
(``u_correlate``), whose other operand is then ``conj(phi)`` after a
correction window and ``(2048, 0)`` otherwise instead of ``P``, and hands the
result back to the weight unit in ``sweep_h`` in stage 7. After a correction
window the same value is written through port A in stage 7. The weight unit
forms the denominator from ``sweep_h`` and keeps it in a delay line of seven
32-bit stages until the reciprocal is ready in stage 14. The delay line is
needed because port A writes in every cycle of such a sweep and can't read
``H'`` a second time, and it is no longer than the seven stages of the
denominator and the reciprocal.

In a correction window the estimator hands one term of the phase sum a cycle
to the phasor unit ``fde_phasor``, which sums them in the registers that its
CORDIC uses for ``x`` and ``y``. It starts 7 cycles after the last bin and
takes 26 cycles to ``conj(phi)``: the quadrant step, 12 vectoring steps, 12
steps of the start vector on the same adders and one rounding step.
``est_done`` follows 34 cycles after the last bin, and ``conj(phi)`` stays in
the phasor's registers through the sweep, because the next received pass
can't start before the sweep is done.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - rx_restart, rx_second
     - 1, 1
     - from ``fde_sched``, the received pass is the estimator's restart
       window or its second window
   * - rx_correct
     - 1
     - from ``fde_sched``, the received pass is a correction window. All
       three are set at the start of a received pass and held until the next.
   * - est_done
     - 1
     - the noise power is updated, or in a correction window ``phi`` is known
   * - sweep_b_req, sweep_b_addr
     - 1, 9
     - sweep reads through port B
   * - sweep_h
     - 32
     - ``H`` turned by ``phi`` (or by 1), seven cycles after its read
   * - term_re, term_im (in ``fde_est``)
     - 26, 26
     - one term ``Zr * conj(Hr)`` of the phase sum, with ``first`` on bin 0
   * - conj_re, conj_im (in ``fde_est``)
     - 13, 13
     - ``conj(phi)`` from the phasor unit, held until its next start

Equalized-spectrum memory
-------------------------

``fde_eqmem_arb`` takes four requesters and drives ``u_eq_mem``: the
equalizer's spectrum writes and the inverse pass's chip writes (from
``fde_eq``), the inverse pass's reads (from ``fde_feed``) and the
despreader's reads. Gated requesters are taken only with ``pipe_en`` high. An
assertion fails on two requests in one cycle.

Owners of the remaining signals are the units themselves: ``fde_sched``
(pass starts, window flags, ``pipe_en``), ``fde_feed`` (FFT input),
``fde_eq``, ``fde_despread`` with ``fde_corr``,
``fde_sym_fifo``, ``fde_chip_in``, ``fde_regs``, ``fde_clkrst`` and
``fde_bist``.
