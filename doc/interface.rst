KANUN-FDE interface
===================

The block has five clock inputs, one power-on reset, five port groups and a
register file on AXI4-Lite. Every port has a register at its pin side.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 120 MHz
   * - clk_axi
     - in
     - 1
     -
     - register clock, 60 MHz, edges aligned with clk_core
   * - clk_chip
     - in
     - 1
     -
     - front-end clock, 16.384 MHz
   * - clk_sym
     - in
     - 1
     -
     - decoder clock, 48 MHz
   * - clk_scan
     - in
     - 1
     -
     - scan clock, 25 MHz
   * - por_n
     - in
     - 1
     - async
     - power-on reset, low active
   * - chip_i, chip_q
     - in
     - 8 each
     - clk_chip
     - chip, signed
   * - chip_valid
     - in
     - 1
     - clk_chip
     - chip present
   * - sym_i, sym_q
     - out
     - 6 each
     - clk_sym
     - soft symbol, signed
   * - sym_code
     - out
     - 6
     - clk_sym
     - Walsh code number of the symbol
   * - sym_first
     - out
     - 1
     - clk_sym
     - first symbol of a window
   * - sym_valid
     - out
     - 1
     - clk_sym
     - symbol present
   * - sym_ready
     - in
     - 1
     - clk_sym
     - decoder accepts
   * - axi_awaddr, axi_araddr
     - in
     - 12 each
     - clk_axi
     - byte address
   * - axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready
     - in
     - 1 each
     - clk_axi
     -
   * - axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid
     - out
     - 1 each
     - clk_axi
     -
   * - axi_wdata, axi_rdata
     - in, out
     - 32 each
     - clk_axi
     -
   * - axi_wstrb
     - in
     - 4
     - clk_axi
     - byte enables
   * - axi_bresp, axi_rresp
     - out
     - 2 each
     - clk_axi
     - always OKAY (0)
   * - stop_req
     - in
     - 1
     - clk_axi
     - stop request
   * - stop_ack
     - out
     - 1
     - clk_axi
     - core stopped
   * - irq
     - out
     - 1
     - clk_axi
     - interrupt, high active, level
   * - bist_en
     - in
     - 1
     - clk_core
     - BIST mode
   * - bist_sel
     - in
     - 4
     - clk_core
     - macro select
   * - bist_addr
     - in
     - 9
     - clk_core
     - word address
   * - bist_wdata, bist_rdata
     - in, out
     - 64 each
     - clk_core
     -
   * - bist_we, bist_re
     - in
     - 1 each
     - clk_core
     - write, read
   * - test_mode
     - in
     - 1
     - static
     - scan clocks, reset bypass, SRAMs disabled
   * - scan_en
     - in
     - 1
     - clk_scan
     - shift
   * - scan_in, scan_out
     - in, out
     - 16 each
     - clk_scan
     - chains

Registers
---------

32-bit registers at word-aligned byte addresses. Reads of unlisted addresses
return 0 with OKAY; writes to them are ignored with OKAY. ``axi_wstrb``
selects bytes. Reset values are given after por_n. The AXI soft reset restores
those of ``IRQ_STATUS`` to ``CODE_SEL``, and a core reset clears the counters
and ``NOISE``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4644_0150
     - block identifier and version: 0x4644_0150 from release 1.5,
       0x4644_0140 in release 1.4, 0x4644_0120 in releases 1.2 and 1.3,
       0x4644_0110 in 1.1
   * - 0x004
     - SOFT_RESET
     - W1
     - 0
     - bit 0 core, 1 chip, 2 symbol, 3 AXI; reads 0
   * - 0x008
     - STATUS
     - RO
     -
     - bit 0 stop_ack, 1 core_run, 2 chip_run, 3 sym_run, 4 chip clock seen,
       5 symbol clock seen, 6 core_idle (see `Status`_)
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - bit 0 window skipped, 1 window dropped, 2 chip restart, 3 symbols
       discarded (see `Interrupts`_)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - same bits
   * - 0x014
     - EST_SHIFT
     - RW
     - 3
     - bits 3:0, filter shift ``s``
   * - 0x018
     - (retired)
     - RO
     - 0
     - held ``NOISE_INIT`` up to version 1.0. Reads 0 and ignores writes.
   * - 0x01C
     - SYM_SHIFT
     - RW
     - 5
     - bits 3:0, soft-symbol shift
   * - 0x020
     - SEED
     - RW
     - 1
     - bits 17:0, initial state of the x sequence
   * - 0x024
     - CODE_PHASE
     - RW
     - 0
     - bits 8:0, code index of the first group after a chip-domain release
   * - 0x028
     - CODE_ENABLE
     - RW
     - 0x0000_00FF
     - bits 7:0, one bit a correlator
   * - 0x040 + 4j
     - CODE_SEL[j]
     - RW
     - j
     - bits 5:0, Walsh code number of correlator j (0 to 7, so 0x040 to
       0x05C)
   * - 0x100
     - WINDOWS_DONE
     - RO
     - 0
     - windows that the despreader has finished, whether their symbols were
       written, discarded or none (``CODE_ENABLE`` 0), the zeros of full
       restart and blank windows included
   * - 0x104
     - WINDOWS_SKIPPED
     - RO
     - 0
     - windows skipped for lateness, during a stop of any length included
   * - 0x108
     - WINDOWS_DROPPED
     - RO
     - 0
     - partial restart windows, which span a chip restart and deliver no
       symbols
   * - 0x10C
     - SYMBOLS_DISCARDED
     - RO
     - 0
     - symbols discarded from a reset request of the symbol domain until its
       read side runs again (see the specification, section Symbol FIFO)
   * - 0x110
     - NOISE
     - RO
     - 0
     - current noise power ``N``, set by the lag pass of a restart window and
       filtered by every later received pass

Counters are 32 bits, count in the core domain, stop at their maximum and are
cleared by a core reset. A partial restart window counts in
``WINDOWS_DROPPED`` when its received pass starts. A window counts in
``WINDOWS_DONE`` once the despreader has finished it, whether its symbols were
written, discarded or none (``CODE_ENABLE`` 0), the zeros of full restart and
blank windows included. Status and counters read from the core domain reflect
the value held while the core is stopped.
Bits outside a field read 0 and ignore writes. The correlator count is
``NUM_CODES`` = 8, so ``CODE_ENABLE`` and ``CODE_SEL`` have eight entries.

Status
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - stop_ack
     - the ``stop_ack`` output
   * - core_run, chip_run, sym_run
     - the domain is out of reset. ``core_run`` is the core reset registered
       on clk_axi, the other two pass a two-stage synchronizer. ``sym_run``
       also reads 0 from the clk_axi edge at which the symbol domain's reset
       is requested, by its soft reset or by the clock monitor, until the
       domain has been reset and released.
   * - chip clock seen, symbol clock seen
     - the clock has had a rising edge within the last 8 clk_axi cycles
   * - core_idle
     - the scheduler has drained for a stop request and starts nothing

``core_idle`` rises while ``stop_req`` is high, once every window in
progress has its last symbol in the FIFO, no ready window waits, a restart
window's weight sweep is done and, if the next window's group has started,
that window's pilot pass is done. After a chip-domain release, the group being
filled counts as started only once its first word has been written again. It stays
high through the stop, because the scheduler's clock is gated, and falls at
the first core edge after ``stop_ack`` falls, three core edges after the
controller has registered ``stop_req`` low, or with a core reset. It does not
rise when the core merely has nothing to do.

Interrupts
----------

A bit of ``IRQ_STATUS`` is set by its event and cleared by writing 1 to it.
``irq`` is the OR of the bits of ``IRQ_STATUS`` whose ``IRQ_ENABLE`` bit is
set, registered, so it follows a change of either one clk_axi cycle later.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0 window skipped
     - ``WINDOWS_SKIPPED`` counts up, by one or, after a long stop, by whole
       turns of 1,024 windows (see the specification, section Long stop)
   * - 1 window dropped
     - ``WINDOWS_DROPPED`` counts up
   * - 2 chip restart
     - the chip domain leaves reset (``STATUS.chip_run`` rises)
   * - 3 symbols discarded
     - ``SYMBOLS_DISCARDED`` counts up

A counter cleared by a core reset raises no event. The chip domain's first
release after por_n is its start, not a restart, and does not set bit 2.

Soft resets
-----------

A write to ``SOFT_RESET`` with byte 0 enabled requests the resets whose bits
are 1. Each starts in the cycle after the write's B handshake and is held by
its own counter for 16 clk_axi cycles. Bits requested in one write start
together, except that the chip domain takes its request through a clk_chip
synchronizer and enters reset up to three clk_chip cycles later, and the
symbol domain through a clk_sym synchronizer, at the 2nd or 3rd clk_sym edge
after the request, so that the symbol port changes only just after a clk_sym
edge. The chip and symbol domains also wait for their clocks, and every
domain leaves reset through its own synchronizer (see the specification,
section Resets).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Access during the AXI soft reset
     - The write that requests it gets its B response. ``axi_arready`` is
       still high in the cycle after that write takes effect, so a read can
       be accepted at the next edge, and it completes normally with the
       value from before the reset. From that edge on, ``axi_awready``,
       ``axi_wready`` and ``axi_arready`` stay low until the register file
       is out of reset, and transfers offered meanwhile wait. The first one
       is accepted at the 22nd clk_axi edge after the B handshake. A read
       accepted before the write took effect completes normally.
   * - Interrupt event and a W1C write of its bit in one cycle
     - The event wins and the bit stays set.
   * - Event during the AXI soft reset
     - Not recorded, since ``IRQ_STATUS`` is held clear.
   * - ``SOFT_RESET`` write while a reset counter runs
     - The counter restarts at 16, so the domain stays in reset and leaves
       it as if only the later request had been made. The AXI bit cannot
       meet its own reset, because the port accepts nothing then.
   * - ``stop_req`` falls as the gate closes
     - The controller registers ``stop_req`` and raises ``stop_ack`` at the
       clk_axi edge after it saw the request high with ``core_idle`` high.
       If ``stop_req`` fell during that cycle, ``stop_ack`` still rises,
       stays high for exactly one clk_axi cycle, then falls, and the core
       continues as after any stop. If it fell a cycle earlier, no stop
       takes place. ``stop_ack`` never falls before ``stop_req``.
   * - Core reset during a stop
     - The gate opens and ``stop_ack`` falls. A ``stop_req`` still high when
       the reset ends is taken as a new request. A reset that begins at the
       clk_axi edge at which ``stop_ack`` would rise still raises it for one
       clk_axi cycle, and nothing is counted.
       The core takes the window being filled, as after any core reset, and
       counts none of the windows written during the stop.
   * - A stop of 1,024 groups or more, with or without a chip restart or a
       clk_chip stop in it
     - ``WINDOWS_SKIPPED`` counts every window skipped (see the specification,
       section Long stop), from release 1.4 also where ``stop_req`` falls in
       the first clk_axi cycle after a group completes. Groups are counted
       only while they are written. After a stop of 512 groups or more, the
       core may settle for five more core cycles before it acts. The new
       ``WINDOWS_SKIPPED`` is first read at the 4th clk_axi edge after
       ``stop_ack`` falls (the 6th after a second settling pass), where
       ``IRQ_STATUS`` takes the window-skipped bit, and ``irq`` rises one
       edge later. From release 1.5 the restart window after a stop of
       1,024 groups or more always takes its own jump and pilot pass, so a
       ``SEED`` written during the stop applies to it. Releases 1.2 to 1.4
       used the old seed after stops of ``1024 t`` to ``1024 t + 2``
       groups in which ``SEED`` was written.
   * - ``stop_req`` withdrawn so that its registered copy falls at the
       clk_axi edge at which the scheduler halts
     - The scheduler is idle for one core cycle between two clk_axi edges,
       so ``STATUS.core_idle`` never reads 1, ``stop_ack`` does not rise and
       no stop takes place. The scheduler still waits its 5 settling cycles.
       From release 1.5 nothing is counted.
       Releases 1.2 to 1.4 added the turns of the last stop of 512 groups
       or more to ``WINDOWS_SKIPPED``, raised the window-skipped interrupt
       and restarted the equalizer (see the specification, section Long
       stop).
   * - ``stop_req`` raised as ``stop_ack`` falls after a long stop and
       withdrawn one to three clk_axi cycles later
     - The long stop's turns are counted once. The scheduler halts for
       the new request only once it has settled, and a halt that the
       controller does not see counts nothing.
   * - AXI soft reset during a stop
     - The register file and interrupt state are cleared as always. The
       stop controller's count of the groups written in the stop is cleared
       by por_n alone, so the count of skipped windows stays exact.
   * - ``stop_req`` lowered for one clk_axi cycle and raised again while
       ``stop_ack`` is high
     - ``stop_ack`` falls for exactly one clk_axi cycle and rises again. The
       scheduler stays halted without settling, and the two requests count
       as one stop. A host that raises ``stop_req`` only once it has seen
       ``stop_ack`` low avoids the case.
   * - ``stop_req`` raised again as soon as ``stop_ack`` falls
     - The scheduler waits its 5 settling cycles after the gate opens before
       it can report idle, so ``stop_ack`` rises again at the 4th clk_axi edge
       after its fall at the earliest.
   * - Read and write in flight together
     - A write takes effect at the clk_axi edge after the one that accepts
       the later of its address and data, and ``irq`` follows at the next
       edge. A read is performed in the cycle after its address is held. A
       read that
       falls in the same cycle as a write waits one cycle and returns the
       written value. Otherwise each returns the value at the cycle it is
       performed.
   * - Write to ``CODE_ENABLE``, ``CODE_SEL``, ``SYM_SHIFT``, ``SEED`` or
       ``EST_SHIFT`` during traffic
     - The first four are taken at the next window start of the despreader or
       the jump unit (see the specification, sections Scheduling and
       Scrambling code). A write to ``EST_SHIFT`` takes effect at once. Which
       bins of a received pass under way use the new value is free, and
       ``NOISE`` takes the value in force at the end of the pass.
   * - Write to ``CODE_PHASE`` while the chip domain is held in reset
     - Allowed only while clk_chip is stopped. The held domain loads the
       register at every clk_chip edge, and a write between two such edges
       is not allowed (see the specification, section Chip input). A write
       while the domain runs takes effect at its next release.

