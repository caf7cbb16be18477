Test plan
=========

The top-level testbench drives ``fde`` from its ports as a board would and
judges only what leaves the ports. It was written from the specification and
the interface description, never from the RTL. One run is chosen with
``+test=NAME``, and each run ends with ``BENCH PASS`` or with one
``BENCH FAIL`` line per fault and a count.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - fde_tb
     - clocks, por_n, the stop handshake, the runs and the window accounting
   * - fde_tb_line
     - the front end: clk_chip and the line of chips from a case's ``chips.hex``
   * - fde_tb_decoder
     - the decoder: clk_sym, sym_ready patterns, symbol checks
   * - fde_tb_axi
     - AXI4-Lite manager and monitor of the register port
   * - fde_tb_bist
     - BIST port driver

clk_core (8.333 ns, or ``+period_ns``) and clk_axi (twice that, rising edges
aligned) come from one generator. clk_chip runs at 61.035 ns and clk_sym at
20.833 ns, both free of the others, and clk_scan toggles at 40 ns with
test_mode and scan_en low. Inputs change 1 ns after their clock's rising edge
(2 ns for the chips) and outputs are sampled 0.2 ns before it. Every input and
every variable of the testbench is set before use, so the runs also hold from
a random or all-ones start. No output is judged before por_n has acted.

The line keeps its own time: line chip ``t`` is due at tick ``t`` of the
front-end clock, and the ticks go on while clk_chip is stopped. After any
chip-domain restart the front end follows the rule of the specification,
section Chip input: it picks the first group it can still reach, writes that
group's code index to ``CODE_PHASE`` before the release, waits for
``STATUS.chip_run`` and presents chips from the group's first chip. A retune
therefore resumes at a later group of the line.

Cases
-----

Every run takes its chips, expected symbols, transmitted bits and register
values from a case folder under ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Case
     - Used by
     - Why
   * - workload
     - workload, backpressure
     - four paths and noise at full load, compared bit for bit
   * - echo
     - echo
     - echoes at 127 and 128 chips, another seed and code set with the pilot
       on correlator 3, bit for bit
   * - restart
     - every other run
     - three data codes, so that windows are good from the third after a core
       reset

Each case's README gives its first good window after a core reset: 10 for
workload and echo, 3 for restart. Before it a restarted channel estimate is
too poor for the quality rule. Every case enables all ``NUM_CODES`` correlators,
and the testbench takes ``NUM_CODES`` from the package, so it writes and checks
exactly that many ``CODE_SEL`` registers and ``CODE_ENABLE`` bits.

Judging windows
---------------

Uninterrupted runs compare every symbol with ``symbols.hex`` in order, which
also catches a lost or repeated symbol.

Runs with stops and resets cannot be compared with the model, whose line is
never interrupted. The decoder collects each window (from ``sym_first`` to
its last symbol, in the order of correlators and periods) and places it on the
line by its hard decisions against ``data.hex``, following the symbol-quality
rule of the specification (section Symbol quality): every served code but code 0
is decided, a part of 0 is wrong, and a window is good with at least 90% of
its decisions right. A window is placed where at most a quarter of its
decisions are wrong. A window compared with the wrong bits has about half
wrong, and a window of zeros all.

At the end of the run every window of the line is accounted for:

* a window whose 512 chips came in one chip-domain run must be delivered good,
  exactly once and in order;
* a window spanning a chip restart must not be delivered, and the first window
  after it must be good, since a chip restart keeps the channel estimate;
* a window may be missing or bad only where a disturbance excuses it: a core
  reset, por_n or BIST excuses the windows it cuts and the windows before the
  case's first good window after it, a symbol-clock stop or symbol reset the
  windows due at the port while the symbol domain was down (missing only),
  and a stop past the lossless bound the windows completed during the stop
  (missing only);
* a window cut short cannot be placed, so it needs such an excuse like any
  other unplaced window, and every symbol must follow a ``sym_first``;
* after every disturbance the run lasts until the first window that is not
  excused has been judged;
* a window not delivered 6,000 core cycles after its last chip is lost.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
     - Findings
     - Requirements
   * - ``+test=workload``
     - line rate from por_n, registers from the case, every symbol equal to
       the model; three core stops of 2,600 to 3,000 cycles from a caught-up
       core; counters read in a stop (WINDOWS_DONE equal to the windows
       delivered, one dropped, none skipped or discarded); the two figures
     - DR-01, DR-02, DR-13, DR-14
     - Function; Edges and budgets (block rate and latency)
   * - ``+test=stop_restart +seed=1``, ``+seed=2``
     - in one run under 50,000 core cycles: a core stop with a symbol-clock
       stop inside, a core stop with a chip retune inside, a retune alone and
       a symbol-clock stop alone, with random lengths and phases; no
       unknown control output; window accounting; no skipped window
     - DR-05, DR-06, DR-07, DR-08
     - Clocks and modes; stop/restart test
   * - ``+test=resets``
     - in mid-traffic: the AXI soft reset during a core stop (B response,
       stop_ack held, a read held from the first cycle and accepted 16 to 24
       cycles after the B handshake, reset values); the symbol soft reset in
       a window (no symbol moves in its 16 cycles, sym_ready high
       throughout); the core soft reset alone, and during a stop (stop_ack
       falls, then the held stop_req is taken again); the chip soft reset
       with chips offered in every cycle across its end, then with chips
       offered only inside it; por_n for 300 ns with a read from the first
       cycle after it; window accounting
     - DR-06, DR-07, DR-09
     - Resets
   * - ``+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7``
     - from a random start, por_n for exactly 250 ns and a read in the first
       cycle; each soft reset alone and all four together at their length
       (run bits seen low, register port back 16 to 24 cycles after the B
       handshake); por_n started in each half cycle of a register write and a
       read; the AXI soft reset started in each cycle of a read of the
       register it clears (old value before, reset value after, never
       accepted inside); the symbol soft reset started at six successive
       clk_sym cycles of a window's transfer
     - DR-09
     - Resets
   * - ``+test=registers``
     - reset values after por_n; every read-write field with all ones and
       zeros; writes to read-only, W1 and W1C registers; byte strobes;
       unmapped addresses, the word after the last ``CODE_SEL`` and the old
       ``CODE_SEL[15]`` among them; a write and a read of CODE_PHASE in the same cycle
       with late bready and rready (old or new value); SEED written in the
       middle of a window (one or two windows started after the write keep
       the old seed, then none); a stop of 9,000 cycles with the skip
       interrupt, its enable and W1C clear; whole windows only
     - DR-04, DR-05
     - Function (registers)
   * - ``+test=backpressure``
     - sym_ready high (a run of at least one symbol period's symbols, one for
       each enabled correlator, on successive clk_sym edges); random sym_ready at 60% and 85%; holds of 1,200 and 2,400
       cycles in a window (at least 32 symbols back to back after each);
       every symbol equal to the model; counters as in the workload
     - DR-14
     - Function (symbol FIFO)
   * - ``+test=bist``
     - BIST with chips still arriving on a running clk_chip: STATUS.chip_run
       low; every word of every macro written and read back one a cycle,
       twice with inverted patterns, data exactly four edges after the
       request and held until the next read; traffic afterwards, good from the
       case's first good window after the core reset that BIST implies
     - DR-11
     - Function (BIST)
   * - ``+test=echo``
     - echoes at 127 and 128 chips with another seed and a code set out of
       order, every symbol equal to the model
     - DR-03
     - Function
   * - ``+test=review +seed=3``
     - a stop of 12,000 cycles (windows skipped whole, the first window
       processed after it good); a retune 300 cycles into the catch-up after a stop of
       3,000 cycles (every window complete before the retune delivered); a
       core soft reset alone
     - DR-04, DR-05, DR-06, DR-07, DR-10
     - Clocks and modes; Resets

Each run has a watchdog of 1 ms of simulated time, and every handshake the
testbench waits on has its own limit. The ten runs take about 7 s in
Verilator together.

Figures
-------

``block_latency_cycles`` is the largest count of core cycles from a window's
last chip at the chip port to its last symbol at the symbol port, over the
windows of the workload run before the first stop, at line rate and with
sym_ready high.

``block_cycles`` is measured in the catch-up after each stop of the workload
run, where windows wait in the chip buffer. From outside, the start of a
received pass is its window's first symbol less a fixed delay. That delay is
taken as the shortest time from last chip to first symbol at line rate, when
a pass starts as soon as its window is complete. A pair of successive windows
counts when both passes started after the stop's release and before the next
stop, and the second window's last chip came at least 20 cycles before its
pass started, so that its start was paced by the core and not by the line.
The figure is the mean spacing of the counted pairs, and the run fails with
fewer than two.

Own simulation checks
---------------------

Two short simulations cover what the testbench in Verilator cannot see. Both
run in the four-state simulator, take a few seconds, and belong to
``make checks``, which ``make signoff`` runs after the sign-off command. A
check passes only when its simulation finishes and prints its pass line, so a
missing netlist, report, model or simulator fails it.

Four-state check
~~~~~~~~~~~~~~~~

``make xcheck`` runs the RTL of ``rtl/files.f`` in a small harness
(``scripts/xcheck_tb.sv``) with the kit's cell models and the kit's functional
SRAM models. Every register and every SRAM word starts unknown. por_n is low
for 250 ns from power-up with every clock running. After that the harness:

#. reads ``STATUS`` until all four domains run, enables every interrupt and
   reads ``ID``;
#. sends random chips in every clk_chip cycle and raises sym_ready in about
   three clk_sym cycles of four;
#. stops the core for 100 clk_axi cycles after the first window;
#. after the third window stops clk_sym for 3 us, then clk_chip for 3 us, and
   then gives a core soft reset;
#. ends 200 clk_sym cycles after the first symbol of the fifth window.

From the release of por_n on, each output is sampled before every rising edge
of its clock and must be known as the table says. We start at the release of
por_n and not at each domain's own release, because the asynchronous reset
already sets every output to its reset value. The run also fails when fewer
than five windows reach the symbol port within 400 us, so that the symbol
check is never empty.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Sampled on
     - Known
   * - sym_valid, sym_first
     - clk_sym
     - always
   * - sym_i, sym_q, sym_code
     - clk_sym
     - while sym_valid is high
   * - axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, stop_ack,
       irq
     - clk_axi
     - always
   * - axi_bresp
     - clk_axi
     - while axi_bvalid is high
   * - axi_rdata, axi_rresp
     - clk_axi
     - while axi_rvalid is high
   * - bist_rdata, scan_out
     - clk_core
     - always

Scan shift
~~~~~~~~~~

``make scan-sim`` runs the final netlist of the flow (``6_final.v``) in
``scripts/scan_shift_tb.sv`` with the kit's cell and SRAM models and no cell
delays. test_mode, scan_en and por_n are high and the functional clocks are
held low, so clk_scan (40 ns) reaches every flip-flop through the test muxes,
and the clock gates are held open by their test enable. Each chain gets a
pseudo-random pattern of its own on its scan_in, which changes at the falling
edge.

The expected length of chain ``i`` is the flip-flop count that the stitch
prints in the placement log (``scan: chain i N flip-flops``), and the log must
list as many chains as it reports stitched. A lockup latch adds no cycle.
Since no flip-flop is reset, scan_out[i] sampled after ``k`` rising edges must
be unknown for ``k < N`` and equal to bit ``k - N`` of the chain's pattern from
then on, up to 64 edges past the longest chain. A chain that is broken,
shorter or longer than reported, or joined to another chain's input
therefore fails.

Results
~~~~~~~

Each check was also run once on a faulty copy, made in ``build/simchk/`` only,
to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Time
   * - xcheck
     - ``rtl/files.f``
     - pass, 5 windows and 193 symbols, nothing unknown
     - 1 s
   * - xcheck
     - the RTL with the reset of ``irq_status`` removed from ``fde_regs``
     - fail, irq unknown from 1,136 ns (once ``IRQ_ENABLE`` is written) to the
       end, 1,411 samples
     - 1 s
   * - scan-sim
     - final netlist, routed before the ECO stage was added
     - pass, 16 chains of 571 to 578 flip-flops, each first known after
       exactly its length
     - 1 s
   * - scan-sim
     - the netlist with the SCD pin of one flip-flop of chain 13 left open
     - fail, scan_out[13] still unknown after 578 edges
     - 1 s
   * - scan-sim
     - the netlist with one flip-flop of chain 13 bypassed
     - fail, scan_out[13] known after 577 edges
     - 1 s

The scan shift runs without delays, so hold on the chains is left to the
timing of the shift mode, and capture cycles are not simulated. The
four-state check runs the RTL alone. Sign-off runs the testbench on the
netlists from random and all-ones starts.

Not covered
-----------

* A core stop long enough for the complete-window count to pass half its
  range (512 groups, about 12 ms). The specification does not say how
  ``(C - n) mod 1024`` from 512 to 1,023 is treated, and the run would take
  far longer than the testbench's time.
* The exact end of a soft reset. The testbench checks that no transfer is
  accepted during its minimum length and that the port is back within 8
  cycles after it.
* A chip accepted in the very first cycle after a chip-domain reset ends, at
  a group boundary. The release cannot be seen to the cycle from outside, so
  the first-cycle case is run with chips offered in every cycle and then
  cleaned up by a second reset.
* ``STATUS.core_idle``, whose meaning the interface does not define. The
  testbench reads it but does not judge it.
* Register bits outside a field are expected to read 0, which the interface
  does not state.
* Unknown values are seen only in a four-state simulator. Verilator holds two
  states, so there the checks of unknown outputs cannot fail.
* Scan shift, test_mode and the scan chains, which have their own simulation.
