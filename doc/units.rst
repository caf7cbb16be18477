KANUN-FDE units
===============

The RTL is one module per file under ``rtl/``. In release 1.5 the units in
the FFT's pipeline run on gated copies of the core clock: the top instantiates
one ``fde_clock_gate`` for each pipeline group, all with the enable
``pipe_en`` from the scheduler and ``test_mode`` on the test enable, and hands
the gated clock to the unit as its ``clk``. Those units hold no enable logic
of their own, since a closed gate freezes them.

From release 2.0 each unit takes ``clk_core_g`` (or its own parent clock) and
instantiates its own gates beside its registers, with enables that also close
them while the unit holds no work (specification, Clock gating). The units of
the pipeline also take ``pipe_en`` and AND it into every enable, so a stall
still freezes them all in the same cycle. `Clock gates`_ lists the gates of
each unit and the signals that their enables take from other units.

Two rules keep the gated and free parts apart. A pulse from a free-running
unit into a gated one is issued only in a cycle with ``pipe_en`` high, and
from release 2.0 the receiving unit's enable contains that pulse or a
flip-flop that covers it. A request or pulse from a gated unit into a
free-running one is taken only in a cycle with ``pipe_en`` high, since the
gated register holds its value while the gate is closed. A gated register
that is itself a pulse, a request or a valid flag is a term of its own gate's
enable or lies inside a term (``lag_write`` inside ``flags_q[1].valid``, a
stage's replay timers inside ``valid[s] | valid[s+1]``), so the gate never
closes before the register has returned to its idle value.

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
       after a clk_chip synchronizer, and ``rst_sym_n``, which is the output
       of a clk_sym synchronizer of the symbol domain's request flag and so
       asserts just after a clk_sym edge too
   * - sym_released
     - fde_clkrst
     - clk_axi: no request of the symbol domain's reset stands, and the
       domain has been seen in reset since the last one began; the symbol
       FIFO's write side discards while it is low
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
     - pipeline enable, ANDed into every enable of the pipeline's gates
   * - sweep_open
     - fde_sched
     - ``sweep_waiting | (estimate == ESTIMATE_TAPS_WAIT)``, the states in
       which ``sweep_start`` can come, a term of the weight unit's enable
       (release 2.0)

In ``test_mode`` every reset comes straight from por_n through the bypass mux
in ``fde_reset_sync``, or for the symbol domain through
``u_sym_reset_bypass`` in ``fde_clkrst``.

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
     - 3
     - 1 pilot, 2 received, 3 inverse, 4 lag, 5 taps (0 with no sample)
   * - in_index
     - 9
     - position in the pass, 0 to 511, contiguous
   * - in_data
     - 32
     - sample
   * - out_valid, out_pass, out_tag, out_data
     - 1, 3, 9, 32
     - result for bin (or chip or lag) ``out_tag``

The FFT has a fixed latency and accepts a new pass directly after the last
sample of the previous one or after any gap. The pass code travels with each
sample and picks the direction and the shift of every butterfly stage.

.. list-table::
   :header-rows: 1

   * - Pass
     - Direction
     - Shifts
     - Input from ``fde_feed``
   * - pilot
     - forward
     - ``FWD_SHIFT``
     - code chips, positions 128 to 255 zero in a partial restart window
   * - received
     - forward
     - ``FWD_SHIFT``
     - chip buffer, positions 0 to 127 zero in a partial restart window
   * - inverse
     - inverse
     - ``INV_SHIFT``
     - equalized-spectrum memory
   * - lag
     - inverse
     - ``LAG_SHIFT``
     - ``Z`` from the channel-estimate memory, port B
   * - taps
     - forward
     - ``TAPS_SHIFT``
     - kept span lags from the channel-estimate memory, port B, zero
       elsewhere

From release 2.0 ``fde_fft`` takes ``clk_core_g`` and ``pipe_en`` and gates
each stage on its own (``g_stage[s].u_gate``, stage 1 with the input
register), open with ``valid[s] | valid[s+1]``. Each ``fde_fft_ctrl`` gives a
``busy`` output (``pending`` or ``out_valid``) for the stage's assertion, and
the delay-line modules take the stage's enable as ``open`` and request their
memory only while it is high.

``fde_feed`` sends a sample five cycles after it issues the read at the
position counter, the same for every pass. For the taps pass we need the
extra cycle: ``fde_lags`` squares the lag read back from the memory and
gives its keep test one cycle later, and the feed sends 0 for a lag that
fails it.

Memory wrappers
---------------

Each wrapper registers every input at the macro's pins and registers ``DOUT``
(``rdata``), so a read request in cycle ``t`` gives ``rdata`` in cycle
``t + 3`` and holds it until the next read. ``A_DLY`` and ``B_DLY`` are tied
high and ``MEN`` is low in ``test_mode``.

From release 2.0 a wrapper takes ``clk_core_g`` (the chip buffer's port A
keeps ``clk_chip_m``) and gates each functional port and its BIST registers
itself. A new input ``port_en`` (``a_port_en``, ``b_port_en`` on a two-port
wrapper) carries ``pipe_en``, or 1 for ``u_eq_mem``. The port gate's enable
is ``port_en & (req | men | men_last) | bist_sel | bist_sel_last``, where
``men_last`` and ``bist_sel_last`` are new flip-flops holding ``men`` and
``bist_sel`` of the edge before and the BIST terms appear only on the port
that carries BIST. It drives the port's pin registers, ``rdata`` and the
macro's clock pins. The BIST gate's enable is ``bist_en | bist_sel``.
Parameters leave the chip buffer's port A without a gate (``A_GATE``), drop
the read data of a write-only port A (``A_READS``), and pass a constant mask
or the constant write pins of a read-only port B to the macro without a
register (``FIXED_MASK``, ``A_FIXED_MASK``, ``B_FIXED_MASK``,
``B_READ_ONLY``).

.. list-table::
   :header-rows: 1

   * - Instance
     - Parameters
   * - ``u_chip_buf``
     - ``A_GATE`` 0, ``A_READS`` 0, ``B_READ_ONLY`` 1, ``B_FIXED_MASK`` 1
   * - ``u_fft_dl256``, ``u_chest_mem``
     - ``A_READS`` 0, ``A_FIXED_MASK`` 1, ``B_READ_ONLY`` 1, ``B_FIXED_MASK`` 1
   * - ``u_fft_dl128``, ``u_fft_dl64``, ``u_pilot_mem``, ``u_weight_mem``
     - ``FIXED_MASK`` 1
   * - ``u_eq_mem``
     - none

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
   * - gating (release 2.0)
     - ``port_en`` or ``a_port_en`` and ``b_port_en``

Modules: ``fde_sram_1p_512x32``, ``fde_sram_1p_64x64``, ``fde_sram_2p_512x32``,
``fde_sram_2p_256x32``, all instantiated in ``fde`` as ``u_chip_buf``,
``u_fft_dl256``, ``u_fft_dl128``, ``u_fft_dl64``, ``u_pilot_mem``,
``u_weight_mem``, ``u_eq_mem`` and ``u_chest_mem``, each holding its macro as
``u_macro``.

Scrambling generators
---------------------

``fde_scramble`` holds the jump unit, the pilot generator (gated clock) and
the despreader's generator with its two-entry queue (free clock). From
release 2.0 it takes ``clk_core_g`` and ``pipe_en`` and gates four groups:
the pilot generator with ``pipe_en & (pilot_load | pilot_step)`` and the
despreader's generator with ``dsp_load | dsp_step``, each in its
``fde_scramble_gen``, the jump unit with ``jump_start | jump_busy`` in
``fde_scramble_jump``, and the queue with ``queue_push | dsp_load``.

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
     - load the computed state into the pilot generator, decoded by
       ``fde_feed`` from its third read stage (``pass_q[3] == PASS_PILOT``
       and ``index_q[3] == 0``)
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

A chip-domain release rewrites the descriptor of the group being filled with
that group's first word, while the address copy still shows the words
written before the reset. The scheduler therefore takes ``descriptor_valid``
through a two-stage synchronizer and two more registers, and counts that
group as started only with the flag high. A jump or pilot pass never starts
from a descriptor that changed in the four cycles before, which the
assertion ``descriptor_settled_at_use`` in ``fde.sv`` checks. Without the
flag the stop/restart run failed that assertion one cycle after a retune in
a core stop had rewritten a descriptor.

From release 1.2 the stop controller counts the groups written while the
scheduler is idle, and the scheduler takes the whole turns of its modulo
1,024 distance from that count in its settling cycles after a stop
(specification, Long stop). The count runs on clk_axi, because the
scheduler's own clock is gated during the stop and the chip domain may lose
its clock, and only por_n clears it. From release 1.4 the scheduler settles
a second time when a group arrives during the settling cycles of a stop of
512 groups or more. From release 1.5 it takes the controller's registered
idle flag as settling begins and counts turns only if the controller saw
the halt, and it clears its pilot and jump flags when it counts turns.

The scheduler also remembers the type of the pass that the feed is taking
(``feed_pass``). While a restart estimate runs, a pilot pass may start only
on the cycle in which the restart window's received, lag or taps pass gives
its last input, so that it never holds the next pass of the estimate back
(``pilot_slot``). The pilot pass of a partial restart window that follows
the restart window at once is exempt.

A pilot pass also waits while a received pass's equalized spectrum is
pending and more than 541 cycles of ``pipe_en`` have passed since that pass
started (``received_age``, ``pilot_late``), so that it never holds back the
inverse pass that is due when the spectrum completes. The assertion
``inverse_on_time`` checks that a waiting inverse pass always finds the FFT
input free.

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
   * - descriptor_valid
     - 1
     - the group being filled has had its first word, and so its descriptor,
       written since the last chip-domain release
   * - stop_hold
     - 1
     - ``stop_req`` registered on clk_axi, from ``fde_clkrst``
   * - core_idle
     - 1
     - the scheduler has drained for the stop, to ``fde_clkrst`` and
       ``STATUS``
   * - group_parity
     - 1
     - bit 0 of the binary group count, from its flip-flop, to the stop
       controller in ``fde_clkrst`` through a two-stage synchronizer
       (release 1.2)
   * - idle_groups
     - 32
     - groups written while ``core_idle`` was high, counted by the stop
       controller on clk_axi and read directly by the scheduler when it
       resumes (release 1.2)
   * - idle_seen
     - 1
     - ``core_idle`` registered on clk_axi by the stop controller, high
       from the clk_axi edge at which it restarts its count; read directly
       by the scheduler as settling begins (release 1.5)

Estimator, lag unit and weight sweep
------------------------------------

``fde_est``, ``fde_lags`` and ``fde_weight`` run on gated clocks with the
same enable, so a sweep's stages line up in all three. The estimator owns
both ports of ``u_chest_mem``. Port B serves the received pass's reads of
``H_old``, the sweep's reads and the reads of the lag and taps passes from
``fde_feed``, never two at once. Port A only writes: ``H`` in the received
pass (``Z`` itself in a restart window), the span lags from ``fde_lags`` and
``H_new`` from the taps pass. An assertion in ``fde_est`` fails on two users
of one port in a cycle.

An ordinary sweep reads bin ``k`` through port B in its stage 0, and the
estimator hands the data back in ``sweep_h`` in stage 4. After a restart
window the sweep reads nothing. It takes ``H_new`` from the taps pass as each
bin leaves the FFT, in the FFT's output order, and writes each weight at the
bit-reversed count. A received pass that follows waits for the sweep's done,
so its equalizer reads never meet the last weight writes.

From release 2.0 the estimator has three gates: the received-bin pipeline
(``pipe_en & (rx_bin | rx_active)``, with a new flag ``rx_active`` that the
first received bin sets and ``rx_done``, the estimator's ``est_done`` and
the last register of that pipeline, clears), the sweep registers
(``sweep_q``, ``sweep_h_valid``, ``sweep_h``, ``taps_write``,
``taps_addr``) and ``NOISE``. The lag unit has one, opened by a lag bin, its
own flags and pulses and the feed's ``keep_window``, and zeroes its
squarers' operand outside those cycles. The weight unit's gate is open with
``sweep_open`` and its own ``active``, ``sweep_h_valid``, ``valid_q`` and
``sweep_done``.

``fde_lags`` watches the FFT output for lag-pass samples. It writes each lag
of the span (384 to 511 and 0) one cycle after it leaves the FFT, keeps the
largest ``mag`` of the span as ``peak`` and sums the lags 128 to 383 into
``q`` in two 20-bit halves, the high half one cycle behind the low one.
``lag_done`` follows 4 cycles after the last lag, with ``N_new``, which the
estimator then loads into ``NOISE``. During the taps pass the same squarers
take the lag that the feed reads back and give the keep test against
``peak >> KEEP_SHIFT``. The scheduler starts the taps pass only after
``lag_done``, so the two uses never meet.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - rx_restart
     - 1
     - from ``fde_sched``, the received pass is a restart window's. It is set
       at the start of a received pass and held until the next.
   * - est_done
     - 1
     - the received pass is done and, outside a restart window, the noise
       power is updated
   * - lag_done, noise_new
     - 1, 32
     - from ``fde_lags``, the lag pass's last lag is in and ``N_new`` is known
   * - lag_write, lag_addr, lag_data
     - 1, 9, 32
     - a span lag to port A
   * - keep_data, keep
     - 32, 1
     - a lag read back for the taps pass, and its keep test one cycle later
   * - sweep_start, sweep_taps
     - 1, 1
     - from ``fde_sched``, start of a sweep, and that it takes its ``H`` from
       the taps pass
   * - sweep_b_req, sweep_b_addr
     - 1, 9
     - sweep reads through port B
   * - sweep_h_valid, sweep_h
     - 1, 32
     - ``H`` for the weight unit, four cycles after its read or one cycle
       after a taps-pass bin leaves the FFT. From release 2.0 ``sweep_h``
       holds between sweeps.
   * - keep_window
     - 1
     - from ``fde_feed`` (``taps_read_q[3]``), the lag read back for the
       taps pass is on ``keep_data`` (release 2.0)
   * - sweep_open
     - 1
     - from ``fde_sched``, a term of the weight unit's enable (release 2.0)

The despreader takes ``dsp_zero`` with ``dsp_start`` for a full restart or
blank window. It then runs its usual sequence with every word taken as 0,
reads neither the equalized-spectrum memory nor the code and gives no
``dsp_done``, so the zero symbols leave in the usual order and the memory
stays with the last equalized window for the ``pipe_en`` rule.

Equalized-spectrum memory
-------------------------

``fde_eqmem_arb`` takes four requesters and drives ``u_eq_mem``: the
equalizer's spectrum writes and the inverse pass's chip writes (from
``fde_eq``), the inverse pass's reads (from ``fde_feed``) and the
despreader's reads. Gated requesters are taken only with ``pipe_en`` high. An
assertion fails on two requests in one cycle.

Clock gates
-----------

From release 2.0 every gate is an ``fde_clock_gate`` with ``test_en`` on
``test_mode``, instantiated in the module named below. Every enable is also
high while the module's own reset is asserted. The specification's section
Clock gating gives each enable's exact terms, the registers behind each gate,
the inputs that start each group's work and the reasons that they hold.

.. list-table::
   :header-rows: 1

   * - Module
     - Parent clock
     - Gates
     - Enable terms from other units
   * - ``fde_fft``
     - clk_core_g
     - ``g_stage[s].u_gate`` (``s`` = 1 to 9, stage 1 with the input
       register)
     - ``pipe_en``, ``in_valid`` (``fde_feed``)
   * - ``fde_feed``
     - clk_core_g
     - ``u_gate`` (counter, ``pipe_en`` alone), ``u_gate_data``
     - ``pipe_en``
   * - ``fde_est``
     - clk_core_g
     - ``u_gate_rx``, ``u_gate_sweep``, ``u_gate_noise``
     - ``pipe_en``, FFT output, ``sweep_b_req`` (``fde_weight``),
       ``lag_done`` (``fde_lags``)
   * - ``fde_lags``
     - clk_core_g
     - ``u_gate``
     - ``pipe_en``, FFT output, ``keep_window`` (``fde_feed``)
   * - ``fde_weight``
     - clk_core_g
     - ``u_gate``
     - ``pipe_en``, ``sweep_open`` (``fde_sched``), ``sweep_h_valid``
       (``fde_est``)
   * - ``fde_eq``
     - clk_core_g
     - ``u_gate``, ``u_gate_operand``
     - ``pipe_en``, FFT output, ``rx_restart`` (``fde_sched``)
   * - ``fde_scramble``
     - clk_core_g
     - ``u_gate_queue``
     - ``queue_push`` (``fde_sched``), ``dsp_load`` (``fde_despread``)
   * - ``fde_scramble_gen``
     - clk_core_g
     - ``u_gate`` in ``u_pilot`` and ``u_despread``
     - ``pipe_en``, ``pilot_load`` and ``pilot_step`` (``fde_feed``), or
       ``dsp_load`` and ``dsp_step`` (``fde_despread``)
   * - ``fde_scramble_jump``
     - clk_core_g
     - ``u_gate``
     - ``jump_start`` (``fde_sched``)
   * - ``fde_despread``
     - clk_core_g
     - ``u_gate``
     - ``dsp_start`` (``fde_sched``)
   * - memory wrappers
     - clk_core_g
     - a port gate for each functional port (but the chip buffer's port A),
       a BIST gate
     - ``port_en``, the port's ``req``, ``mem_bist_en[k]`` (``fde_bist``)
   * - ``fde_bist``
     - clk_core_m
     - ``u_gate`` (all but ``bist_active``)
     - the ``bist_en`` pin
   * - ``fde_regs``
     - clk_axi_m
     - ``u_gate_config``, ``u_gate_read``
     - none

``fde_sched``, ``fde_clkrst``, ``fde_sym_fifo``, ``fde_chip_in`` and
``fde_eqmem_arb`` get no new gate. The six gates ``u_gate_feed``,
``u_gate_fft``, ``u_gate_est``, ``u_gate_eq``, ``u_gate_weight`` and
``u_gate_scramble`` leave ``fde``. ``fde_lags`` ANDs ``keep_data`` with
``keep_window`` at its squarers' input.

Owners of the remaining signals are the units themselves: ``fde_sched``
(pass starts, window flags, ``pipe_en``), ``fde_feed`` (FFT input),
``fde_eq``, ``fde_despread`` with ``fde_corr``,
``fde_sym_fifo``, ``fde_chip_in``, ``fde_regs``, ``fde_clkrst`` and
``fde_bist``.
