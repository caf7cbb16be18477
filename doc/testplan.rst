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
     - the front end: clk_chip and the line of chips from a case's ``chips.hex``,
       or after a retune to another carrier from its transmitted chips through
       a channel that the run draws
   * - fde_tb_decoder
     - the decoder: clk_sym, sym_ready patterns, symbol checks
   * - fde_tb_axi
     - AXI4-Lite manager and monitor of the register port
   * - fde_tb_bist
     - BIST port driver
   * - fde_tb_probe
     - scheduler probe, bound into fde_sched by ``make stop-runs`` only
   * - fde_tb_trace
     - port trace of every output at both edges of its clock, bound into
       fde by ``make trace-compare`` only (release 2.0)

The probe is the one part that looks inside the block. It judges no port,
and only shows that ``withdraw`` and ``pilot_stop`` reached their cases (see
`Withdrawal at the halt and pilot pass after a stop (R11-1, R11-6)`_).
The trace monitor reads the ports alone and judges nothing itself (see
`Trace comparison with release 1.5`_). Sign-off's bench takes neither.

clk_core (8.333 ns, or ``+period_ns``) and clk_axi (twice that, rising edges
aligned) come from one generator. clk_chip runs at 61.035 ns and clk_sym at
20.833 ns, both free of the others, and clk_scan toggles at 40 ns with
scan_en low. test_mode is low in every run but ``scan_mode``, where it is high
from the start and the register manager runs on clk_scan, and ``bist``, which
holds it high for 200 clk_scan cycles between two por_n pulses. Inputs change 1 ns
after their clock's rising edge (2 ns for the chips) and outputs are sampled
0.2 ns before it. The register port, stop_ack and irq are also sampled 0.2 ns
before the falling edge of their clock, and a change between the two samples
fails, since every output leaves a register on the rising edge. A cycle in
which por_n falls is not judged. Every input and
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
     - workload, backpressure, stop_restart, restart_pilot, bist, long_stop
     - four paths and noise at full load, compared bit for bit; also the line
       before its channel (``transmitted.hex``, ``noise.hex``) for a retune to
       another carrier, and every group's pilot spectrum (``pilots.hex``)
   * - echo
     - echo
     - echoes at 127 and 128 chips, another seed and code set with the pilot
       on correlator 3, bit for bit; every group's pilot spectrum
       (``pilots.hex``)
   * - restart
     - every other run
     - three data codes, so that windows are good from the third after a core
       reset

Each case's README gives its first good window after a core reset, window 2
for every case. Before it the windows deliver nothing or zeros (see
`Judging windows`_). The testbench reads the figure from the
README's table when the run starts (``+first_good=N`` overrides it for
diagnosis), so a change of the estimator's start-up needs no change of the
testbench. Every case enables all ``NUM_CODES`` correlators,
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
* a window whose group is the first of a chip-domain run, after por_n or any
  chip restart, is a partial restart window and must deliver nothing. The
  window after it is blank and must deliver exactly one window of zeros, and
  the one after that must be good, which is the requirement of good symbols
  within two windows of each restart;
* a window of zeros (every part 0, in a window's order of codes, with
  ``sym_first``) is exempt from the quality rule, and is allowed only for a
  blank window, for the full restart window and the blank window after a core
  reset (the first window processed after it and the next), and after a stop
  that skips windows for two windows in a row starting at the window whose
  group completed second to last or last before the release. A window of
  zeros anywhere else fails, and so does one that the testbench cannot place;
* a window may be missing or bad only where a disturbance excuses it: a core
  reset, por_n or BIST excuses the windows it cuts and the windows before the
  case's first good window after it, a symbol-clock stop or symbol reset the
  windows due at the port while the symbol domain was down (missing only),
  and a stop past the lossless bound the windows completed during the stop
  (missing only);
* a window cut short cannot be placed, so it needs such an excuse like any
  other unplaced window, and every symbol must follow a ``sym_first``;
* after every disturbance the run lasts until the first window that is not
  excused and not allowed zeros has been judged;
* a window not delivered 6,000 core cycles after its last chip is lost.

The runs with stops and resets also time every window at the ports (see
`Window timing`_).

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
       delivered, the blank window after por_n included, one dropped, none
       skipped or discarded); the two figures, over windows of data
     - DR-01, DR-02, DR-13, DR-14
     - Function; Edges and budgets (block rate and latency)
   * - ``+test=stop_restart +seed=1``, ``+seed=2`` (and ``make stop-restart
       SEED=N`` alone)
     - at the workload's full load (its line and registers, every correlator
       on its own code, EST_SHIFT 3), core, chip and symbol clocks each
       stopped and restarted twice at random in one run under 50,000 core
       cycles: a core stop with a symbol-clock stop inside, a symbol-clock
       stop alone, a core stop with a retune inside and a retune alone. Every
       retune turns each chip the line presents after it by a phase drawn
       from the seed, and one of the two also goes to another carrier with a
       new four-path channel drawn from the seed (see `Stop/restart run`_).
       Both retunes come after the case's first good window has been
       delivered. The bar: the second complete window after each
       chip restart and every later one good, nothing lost or repeated (the
       counters must account for every window and symbol), no unknown
       control output, the clock's seen and run bits of ``STATUS`` read 0
       while it is stopped. The counters at the end must equal those that the
       descriptors the front end drove give (see `Counters`_). Window timing.
       The run prints its timeline.
     - DR-05, DR-06, DR-07, DR-08, R2-4, R6-3, R6-9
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
       cycle after it; window accounting with the full restart and blank
       windows after each core reset; window timing
     - DR-06, DR-07, DR-09, R6-3
     - Resets
   * - ``+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7``
     - from a random start, por_n for exactly 250 ns and a read in the first
       cycle; each soft reset alone and all four together at their length
       (run bits seen low, register port back 16 to 24 cycles after the B
       handshake); por_n started in each half cycle of a register write and a
       read; the AXI soft reset started in each cycle of a read of the
       register it clears (old value before, reset value after, never
       accepted inside); the symbol soft reset started at six successive
       clk_sym cycles of a window's transfer; the symbol clock's release
       placed so that the core's first write of a window falls at every
       core-cycle offset from 0 to 19 after it (see `Directed cases`_)
     - DR-09, R2-5
     - Resets
   * - ``+test=registers``
     - reset values after por_n; every read-write field with all ones and
       zeros; writes to read-only, W1 and W1C registers; byte strobes;
       unmapped addresses, the word after the last ``CODE_SEL`` and the old
       ``CODE_SEL[15]`` among them; a write and a read of CODE_PHASE in the same cycle
       with late bready and rready (old or new value); before any traffic, a
       stop asked for again as soon as ``stop_ack`` falls (``stop_ack`` low
       for at least 4 clk_axi cycles), and two equal episodes from a core
       soft reset with a few chips of group 0 in the buffer (equal words in
       the 128-sample delay line, read through BIST 1,100 cycles after each
       reset); SEED written in the middle of a window (one or two windows
       started after the write keep the old seed, then none); a stop of
       9,000 cycles with the skip interrupt, its enable and W1C clear; whole
       windows only
     - DR-04, DR-05
     - Function (registers); Clocks and modes (stop)
   * - ``+test=backpressure``
     - sym_ready high (a run of at least one symbol period's symbols, one for
       each enabled correlator, on successive clk_sym edges); random sym_ready at 60% and 85%; holds of 1,200 and 1,743
       cycles in a window (at least 32 symbols back to back after each), the
       second so long that the despreader starts the next window in the
       cycle in which the received pass of the window after it starts;
       every symbol equal to the model; counters as in the workload; then a
       retune in a core stop at three places around two buffered windows,
       judged by hard decisions; window timing
     - DR-14, R2-6
     - Function (symbol FIFO); Clocks and modes
   * - ``+test=bist``
     - on the workload case, BIST entered after the weight sweep of window 2
       (the first that the estimate filters) and before window 3's received
       pass, with chips still arriving on a
       running clk_chip and ``CODE_PHASE`` written before BIST starts, since
       it must stay static while the chip domain is held: STATUS.chip_run
       low; every weight equal to the specification's sweep of the
       channel-estimate memory and ``NOISE``; the pilot memory equal to the
       model's pilot spectrum of window 3; every word of every macro written and
       read back one a cycle, twice with inverted patterns, data exactly four
       edges after the request and held until the next read; 200 clk_scan
       cycles in test mode between two por_n pulses with ``bist_en`` high,
       after which every word reads back unchanged; traffic afterwards, good
       from the case's first good window after the core reset that BIST
       implies; then a restart window right behind a window whose symbols
       the decoder holds back, with the FIFO full from about 2,150 to 6,500
       cycles after that window's received pass, which leaves its chips in
       the equalized-spectrum memory while the window after the blank window
       reaches its first equalizer write, the arbiter's assertions live (see
       `Restart behind a held window (R6-4)`_)
     - DR-11, R6-4
     - Function (BIST)
   * - ``+test=echo``
     - echoes at 127 and 128 chips with another seed and a code set out of
       order, every symbol equal to the model; then a chip restart in a core
       stop released once the group two after the restart window has begun,
       and BIST entered 2,700 cycles after the release: the pilot memory
       equal to the model's pilot spectrum of the window after the blank
       window (see `Pilot pass during a catch-up`_)
     - DR-03, R6-1
     - Function
   * - ``+test=review +seed=3``
     - ``SEED`` written 0 in traffic, which must act as the case's seed of 1
       (every window good); a stop of 12,000 cycles (windows skipped whole,
       the first window processed after it good); a retune 300 cycles into
       the catch-up after a stop of 3,000 cycles, with clk_chip stopped for
       four ticks (244 ns, the specification's shortest gap of 200 ns that
       restarts the chip domain, too short for ``STATUS`` to be read): the
       chip-restart bit of ``IRQ_STATUS`` clear before and set after, every
       window complete before the retune delivered; a core soft reset alone
     - DR-04, DR-05, DR-06, DR-07, DR-10, R7-7
     - Clocks and modes; Resets
   * - ``+test=scan_mode``
     - test_mode high from por_n on: the ID, reset values and every bit of
       several read-write fields, all ``CODE_SEL`` registers, and writes and
       reads with late ready, through the register port on clk_scan; outputs
       only after clk_scan's rising edge
     -
     - Clocks and modes (test mode)
   * - ``+test=restart_pilot +seed=5``
     - on the workload case, each retune turning the line by a phase from the
       seed: a retune at chip 200 of group 0 after por_n; a retune late in
       the group of the next window, after its pilot pass; a retune at a
       group boundary with a stop asked for in the restart window's taps pass;
       two retunes one group apart, both restart windows waiting when a core
       stop ends; a retune in a core stop with the blank window and the one
       after it waiting; a stop asked for in a restart window's lag pass while
       a second restart one group later abandons that window (``stop_ack``
       within 5,000 cycles); good symbols from the second window after every
       restart; counters at the end; window timing (see `Directed cases`_)
     - R6-1, R6-2, R6-3, R6-8, R6-9, R7-3
     - Function (restart estimate); Edges and budgets (block rate and
       latency)
   * - ``+test=long_stop``
     - on the workload case at its load, with the chip and symbol clocks
       running: a core stop of 1,026 groups (24 ms), released 40 chips into
       its last group, then ``WINDOWS_SKIPPED`` equal to the windows from
       the one waiting at the stop to the restart window (1,024), the
       window-skipped bit of ``IRQ_STATUS``, no window before the restart
       window delivered, the restart window and the next one zeros and the
       one after good; then two chip restarts two groups apart with the
       restart window and the blank window waiting behind a core stop and a
       partial restart window in the slot after the blank window (R7-5);
       counters at the end, window accounting and window timing (see
       `Long stop and R7-5`_)
     - R7-5
     - Clocks and modes (stop); Function (restart estimate)
   * - ``+test=axi_reset_stop`` (an extra bench of the sign-off
       configuration, like ``long_stop``)
     - the long stop of ``long_stop`` (1,026 groups, released 40 chips into
       its last group) with an AXI soft reset 924 groups into it, after
       ``IRQ_ENABLE``, ``SEED`` and ``CODE_SEL[0]`` were written away from
       their reset values with an interrupt pending. During the reset
       ``stop_ack`` stays high, and after it ``IRQ_STATUS``, ``IRQ_ENABLE``
       and ``irq`` read 0, ``SEED`` and ``CODE_SEL[0]`` their reset values,
       and ``STATUS`` shows ``stop_ack`` and ``core_idle``. After the release
       ``WINDOWS_SKIPPED`` equals the windows from the one waiting at the
       stop to the restart window (1,024), as in ``long_stop``, since the
       AXI soft reset clears neither this core-domain counter nor the stop
       controller's count. A count restarted by the reset would hold about
       102 groups at the release, which gives no turn, and
       ``WINDOWS_SKIPPED`` would read 2 at most. The window-skipped bit and
       ``irq`` are set. The run then checks the restart and blank windows and
       the next good window, the counters in a short stop, and a second AXI
       soft reset in that stop that leaves ``WINDOWS_SKIPPED`` at 1,024.
       It passes on release 1.2 in about 10 s of simulation
     - R9-3
     - Clocks and modes (stop); Resets (AXI soft reset)
   * - ``+test=long_phase`` (an extra bench, like ``long_stop``)
     - two core stops on the workload case, of exactly 1,024 and 2,048
       filler groups, each asked for with the waiting window at ``d`` = 0
       and released as its last group completes. The run stretches one
       clk_chip low phase so that the completion falls 6.98 ns after a
       clk_axi edge, and drops ``stop_req`` 1 ns after the next clk_axi
       edge, so that the Gray update reaches the scheduler between its first
       and third settling edges; it prints from the port times whether each
       stop reached that case. Each stop must raise ``WINDOWS_SKIPPED`` by
       exactly 1,024 and 2,048, set ``IRQ_STATUS`` bit 0 and ``irq``, and
       deliver the restart window and the blank window as zeros and the one
       after good; the counters at the end (3,072 skipped)
     - R11-4
     - Clocks and modes (stop)
   * - ``+test=withdraw`` (an extra bench, like ``long_stop``)
     - two stops measure from the ports at which completion phase the
       scheduler halts on a clk_axi edge, the second a long stop of 513
       groups (512 windows skipped one by one, no turn). Twelve stop
       requests then rise at the same edge in the work of windows 9 to 20
       and fall 1 to 12 clk_axi cycles later, the eleventh at the halt
       edge. After each, ``WINDOWS_SKIPPED`` must not change, ``IRQ_STATUS``
       bit 0 and ``irq`` must stay low and ``stop_ack`` may be high for one
       clk_axi cycle at most. ``stop_ack`` must first rise at the twelfth.
       Every window is judged as in the other runs, so a restart or blank
       window after a withdrawal fails. Each withdrawal prints the clk_core
       cycles at which ``stop_req`` rose and ``stop_pending`` fell. The run
       passes on release 1.5 and fails on releases 1.3 and 1.4 at the
       eleventh withdrawal (``WINDOWS_SKIPPED reads 1536, 512 before it``)
     - R11-1
     - Clocks and modes (stop)
   * - ``+test=pilot_stop`` (not in the sign-off configuration; ``make
       stop-runs``)
     - on the workload case, five core stops of filler chips as in
       ``long_stop``, each asked for once the waiting window's group has
       started, so that its jump and pilot pass are made before
       ``stop_ack``, and released 40 chips into the group after the last
       filler group. The stops are 1,024 groups on the same code, 1,024 and
       2,049 groups on the same code with another ``SEED``, and 1,024 and
       2,049 groups on another code. For another ``SEED`` a different value
       is written before the waiting window's jump and the case's own is
       written back in the stop. For another code the line retunes in the
       waiting group after its pilot pass and before ``stop_ack``. After
       each stop the restart window must be the window with the index of
       the one waiting at the stop, ``WINDOWS_SKIPPED`` must rise by exactly
       1,024 or 2,048, and the restart and blank windows must give zeros and
       the next window good symbols. The run prints the windows and codes
       that each stop aims at. It passes on release 1.5 and fails on release
       1.4 on stops 2 and 3 (see `Withdrawal at the halt and pilot pass
       after a stop (R11-1, R11-6)`_)
     - R11-6, R13-1, R13-2
     - Clocks and modes (stop); Function (restart estimate)

Five checks look at SRAM words through BIST. In ``bist`` the testbench
computes each bin's weight from its channel-estimate word and ``NOISE``, as
the specification's weight sweep does, and reads both memories after window
2's sweep and before window 3's received pass writes H. In that run bin 385
has ``|H|^2 + N/4 = 272,099``, whose mantissa 34,012 gives the quotient
``2^31 / 34,012 = 63,138.9994``, so the check meets a reciprocal that needs
every remainder bit. The same run, and the end of ``echo``, compare the
pilot memory with the model's pilot spectrum (``pilots.hex`` of the case,
written by ``model/gen_cases.py``).
The test-mode stay in the same run keeps ``bist_en`` high with no macro
selected, so that every macro is on its own port while test mode should keep
it disabled, and the core stays in reset once ``test_mode`` is low again.
The two episodes in ``registers`` rely on a core reset clearing every
register of the core, so that two equal sequences from it leave equal words
in the delay lines. The line is paused after 40 chips, so both episodes see
the same chip-domain state, and BIST is entered with no macro selected,
because a selected macro leaves its own port at once while the core stops a
few cycles later.

Each run has a watchdog of 1 ms of simulated time (30 ms in ``long_stop`` and
120 ms in ``pilot_stop``), and every handshake the testbench waits on has its
own limit. The twelve runs of ``design.json`` take 10 to 16 s together in
sign-off's two-state simulator, depending on the machine's load,
``restart_pilot`` 1 to 1.6 s of it. ``long_stop`` is a thirteenth run, one
more than sign-off's bench takes, so sign-off runs it as an extra bench of the
same top (``[[extra_bench]]`` in ``signoff/fde.toml``), which counts for
coverage and mutants but not for gate-level simulation or a release run. It
simulates 9 ms and took 19 s on its own in sign-off's simulator, since the
filler chips of all but the last two filler groups come at three times the
chip rate. clk_chip is then still slower than clk_axi, so the clock monitor
sees it run. ``axi_reset_stop``, ``long_phase`` and ``withdraw`` are extra
benches in the same way. ``pilot_stop`` simulates 56.9 ms and takes 93 to 105
s on its own, too long for sign-off's bench budget, which gate-level
simulation and the mutants repeat, so it runs only in ``make stop-runs``, in
CI.

A few plusargs exist for diagnosis only and are never in ``design.json``:
``+phase_zero`` keeps every retune of the stop/restart run at phase 0,
``+same_carrier`` keeps both of its retunes on the same carrier,
``+cycle_limit=N`` moves its limit of 50,000 cycles, ``+first_good=N``
replaces the case's first good window, ``+break_code_phase`` writes
``CODE_PHASE`` inside a chip soft reset of the resets run, against the rule,
and ``+verbose`` prints every window at the port.

``make stop-restart SEED=N`` runs ``+test=stop_restart +seed=N`` in four
states, from the files of the design description and the kit's cell and SRAM
models, with the core period added last. Sign-off keeps running the same
bench in its two-state simulator, so the runs of ``design.json`` are as
before. The target prints the run's verdict and fails unless the last line
that the bench printed is BENCH PASS. With both retunes on the same carrier,
seeds 3, 4, 5, 7 and 11 passed in the two-state build, each run ending at
cycle 47,874 (10 or 11 windows at the port). With one retune to another
carrier they fail on the release 1.0 RTL (see `Stop/restart run`_).
``scripts/stop_restart.sh`` with ``+watchdog_us=20`` added failed as it
should, on the watchdog after 2,400 core cycles, in both simulators.

On the cases regenerated with the reference model of the restart estimate,
seed 3 printed the same log line for line in four states and in the
two-state build that the target used before: BENCH FAIL, with windows 2, 3,
10, 11 and 15 bad. The four-state run took 2 s, the two-state build and run
81 s. In four states seeds 1, 2, 3, 4, 5, 7 and 11 all fail, and none of them
reported an unknown stop_ack, irq, sym_valid or sym_first. Windows 2 and 3
come before either retune and are bad with every one of these seeds, and
with ``+same_carrier`` too (seed 3, in both simulators). On these cases the
release 1.0 RTL therefore misses before any retune as well, which the table
in `Stop/restart run with a retune to another carrier`_ predates.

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
of data counts when both passes started after the stop's release and before
the next stop, and the second window's last chip came at least 20 cycles
before its pass started, so that its start was paced by the core and not by
the line. The figure is the mean spacing of the counted pairs, and the run
fails with fewer than two. Both figures leave out the blank window after
por_n, whose zeros leave at another point of the schedule.

Four figures cover the restart windows and the windows after them, each the
worst over the run and printed by every run that judges windows, or replaced
by a line saying why it was not measured. They are measured as in `Window
timing`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - Windows
     - Measure
   * - ``restart_block_cycles``
     - full and partial restart windows
     - interval to the next window taken, counted when that window waited
   * - ``restart_latency_cycles``
     - full restart windows (a partial one delivers nothing)
     - last chip to last zero, once the core has caught up
   * - ``after_restart_block_cycles``
     - blank windows
     - interval to the next window taken, counted when that window waited
   * - ``after_restart_latency_cycles``
     - blank windows
     - last chip to last zero, once the core has caught up

Window timing
-------------

Every run that judges windows also times them at the ports, against one
block every 2,000 core cycles and 2,800 cycles from a window's last chip to
its last symbol. A failing window or span is reported as a ``BENCH FAIL``
line with its windows and cycles.

The start of a window of data is its first symbol less the shortest delay
from last chip to first symbol over the run, as for ``block_cycles``. Zeros
leave as soon as the despreader has finished the window before, so a window
of zeros is timed by the shortest delay of a blank window, which the blank
window after por_n gives at line rate (about 70 cycles against about 2,170).
A window of zeros is timed only where the window before had left the port 20
cycles earlier. A partial restart window shows nothing at the ports, so the
span from the last window timed before it to the next one timed after it holds
one interval for each window taken in it, and each of them is credited with
the span divided by their number. A span counts when its last window waited
(complete at least 20 cycles before its start) and no core stop, reset,
symbol-clock stop or decoder hold lies inside it, and it must not exceed
2,000 cycles for each window. In ``restart_pilot`` one stop release also
opens a span: the two restart windows that wait there had their pilot passes
made before ``stop_ack``, so their received passes follow the release.

Two lower bounds follow from the order of passes, the pass length (512) and
the FFT's latency (529). A waiting blank window is taken at least 1,553
cycles after its full restart window's received pass starts, since the lag
pass follows that pass's last bin. The window after a waiting blank window
starts at least 1,570 cycles after the blank window was taken, since it waits
for the sweep of the taps pass, which follows the last lag out of the FFT.

Latency is judged for every delivered window once the core has caught up
after each disturbance. A window whose group or processing overlaps a
disturbance starts the catch-up, and the first later window that did not
wait ends it. Windows buffered behind a stop therefore count for the
interval and not for the latency.

Counters
--------

``stop_restart`` and ``restart_pilot`` end with a core stop in which they
read ``WINDOWS_DONE``, ``WINDOWS_DROPPED`` and ``WINDOWS_SKIPPED``. The stop
finishes every window ready before ``stop_ack``, that is every window up to
the last complete group of the line. From the chip-domain runs that the front
end drove, every window whose two groups came in one run counts in
``WINDOWS_DONE`` (a blank window included), every window whose group was the
first of a run in ``WINDOWS_DROPPED``, and nothing is skipped. Where a group
completed less than 60 cycles before ``stop_ack``, the counts without its
window are accepted too.

Stop/restart run
----------------

The run takes the workload case, so every correlator serves its own code and
the estimate carries the full load. It plans its events from the case's first
good window ``F``. The first retune cuts a group from ``F + 1`` on, so that
window ``F`` has been delivered good before it, and the second retune cuts a
group at least four later, so that the two windows after the first restart
are complete before the second one. The latest group for the second retune
is the last one whose second complete window can still reach the port,
2,800 cycles after its last chip, inside 50,000 cycles. Within these ranges
every group, tick, length, phase and channel is drawn from the seed:

.. list-table::
   :header-rows: 1

   * - Event
     - Drawn
   * - core stop with a symbol-clock stop inside
     - start 300 to 2,500 cycles after the line starts, 1,200 to 3,400
       cycles long, the symbol clock off for 200 cycles up to the rest of
       the stop
   * - symbol-clock stop alone
     - before the second core stop, 100 to 1,500 cycles
   * - core stop with the first retune inside
     - requested 70 to 400 cycles before the cut group starts, the chip
       clock off for 16 to 80 ticks at a tick of that group that keeps the
       stop under 3,400 cycles and lets the line resume at the next group
   * - retune alone
     - 16 to 120 ticks at any tick that lets the line resume at the next
       group
   * - phase of each retune
     - 0 to 359.99 degrees
   * - retune to another carrier
     - the first or the second retune, the other one staying on the same
       carrier
   * - channel of the other carrier
     - on an odd seed a dense channel: a path at delay 0 and one each at 32
       to 63, 64 to 95 and 96 to 128 chips, amplitudes 0.8 to 1 (all four
       within 2 dB of one another); on an even seed a falling profile: a path
       at delay 0 and three at distinct delays from 1 to 128 chips,
       amplitudes 1, 0.7, 0.5 and 0.35 each times 0.5 to 1. Phases 0 to 360
       degrees. The gains are scaled to a power sum of 1.

The line turns every chip that it presents after a retune by the retune's
phase, rounds each part half up and saturates it to 8 bits, which is the
front end relocking on the same carrier. After the retune to another carrier
it builds each chip from the case's ``transmitted.hex`` through the drawn
paths, adds the chip's value from ``noise.hex``, turns the sum by the phase
and rounds and saturates it once, as the model quantizes ``chips.hex``. The
transmitted chips are scaled so that paths of unit power give the workload's
signal power, so the chip level (20 rms a part) and the 20 dB chip SNR stay
those of the case. A same-carrier retune after it keeps the drawn channel
and only changes the phase. The run prints the channel and the rms of the
chips presented through it (19.7 to 20.3 a part, none clipped, over seeds 3,
4, 5, 7 and 11).

The carrier and the channel come from a second random stream of the seed, so
drawing them moves no event: a seed's groups, ticks, lengths and phases are
those of the run before the other carrier was added. Because the density of
the channel follows the seed's parity, seeds 3, 5, 7 and 11 draw a dense
channel and seed 4 a falling one, and of these the first retune goes to
another carrier with seeds 3, 5 and 7 and the second with seeds 4 and 11.
Of the runs in ``design.json``, seed 1 draws a dense channel for the first
retune and seed 2 a falling one for the second.

100 cycles after the last chip of
the second complete window after the second retune, the run asks for a core
stop, which lets the core finish that window, checks the counters against the
line's windows (see `Counters`_), reads them again 300 cycles after
``stop_ack`` while its symbols leave, releases the stop and ends. A stop
asked for later would also wait for the next window, which completes one
group later. ``WINDOWS_DROPPED`` must read 3 (the first group after por_n and
one a retune), ``WINDOWS_SKIPPED`` 0, and ``WINDOWS_DONE`` times the window's
48 symbols must equal the symbols delivered plus ``SYMBOLS_DISCARDED``, up to
the 34 that each symbol-domain restart may take from the FIFO and port. The log holds a timeline with every event's cycle
and a line for each window of the line with its verdict. For each chip
restart it then prints one line for every complete window after it, up to
the next restart or the end of the run, numbered from the first complete
window (``+1``) and giving the wrong hard decisions and their share, for
example::

   restart 1 (another carrier) window +2 (window 11): 28 of 84 wrong (33.3%), bad

With the workload's first good window of 2 the retunes cut groups 4 and 9
with seed 1 and groups 3 and 9 with seed 2, the last judged window is 12, and
the whole run, counters included, ends at cycle 39,462 with both seeds. The
run fails if it ends at 50,000 cycles or later. With a first good window of
7, as in release 1.0, the retunes cut groups 8 and 12 and the run ended at
cycle 47,874.

Directed cases
--------------

Symbol-domain release (R2-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the reset sweep run the symbol clock is stopped for 400 ns
before each of 20 successive windows, and comes back so that the core's first
symbol write of the window falls at a chosen core-cycle offset from the
symbol domain's release. Offset ``k`` means that the write is the ``k``-th
rising clk_core edge after the last one before the release. The release
comes a quarter of a core cycle after that edge, so a write at offset 0 lies
just before the release and one at offset 1 just after it. Every offset from
0 to 19 must be reached. The span holds the read side's pointer load (the 3rd
clk_sym edge after the release, 7.5 core cycles, between offsets 7 and 8) and
the core's return to delivery (between offsets 13 and 14), with seven cycles
before the load and six after the return.

Both ends of an offset are taken from the ports:

* The release follows the specification's rule for a returning clock. The
  monitor sees the clock at the 4th clk_axi edge after its first edge (3 to 4
  cycles), and the domain leaves reset at the 2nd clk_sym edge after that. We
  bring the clock back a quarter of a core cycle after a clk_core edge that
  falls between two clk_axi edges. The release is then always the 5th
  clk_sym edge, and no edge of the rule lies within 1 ns of another.
* For this run the front end's clock is set so that a group lasts exactly
  2,813 core cycles (61.044 ns a chip instead of 61.035 ns). The first write
  of every window then lies the same number of core cycles after its last
  chip. Because 2,813 is odd, successive windows fall on alternate phases of
  clk_axi, so the sweep can reach odd and even offsets with the rule above.
* That number is read at the symbol port. A symbol shows at the third clk_sym
  edge after the first edge that follows its write (two synchronizer stages
  and the output register), so each delivered window bounds its write to one
  clk_sym cycle. The delivered steps see the symbol clock at five phases
  against clk_core and leave one core cycle: the 2,163rd core edge after the
  last chip. The windows delivered before the sweep only plan its first
  steps.

The sweep runs from the top of the span down. Each window is aimed at the
highest offset not yet reached that its phase of clk_axi allows, until every
offset is reached or the case has no window left. Each window must then be
delivered whole (placed, with ``SYMBOLS_DISCARDED`` unchanged) or discarded
whole (``SYMBOLS_DISCARDED`` up by exactly 48). No window may be discarded at
a higher offset than a delivered one. A window written up to two core cycles
after the earliest run flag of the read side (the 4th clk_sym edge after the
release) must be discarded, and one written six cycles after the latest (the
5th edge) must be delivered. The log lists every step and the offsets
reached.

.. list-table::
   :header-rows: 1

   * - Offset
     - Windows
     - Outcome
   * - 0 to 13
     - 8 to 21 (14 windows)
     - discarded whole, 48 symbols each
   * - 14 to 19
     - 2 to 7 (6 windows)
     - delivered whole

No symbol was skipped or sent twice, and the window accounting at the end of
the run passed. A copy of the testbench outside the repository printed the
RTL's own release, pointer load, run flag and first write at every step. The
write came 0.25 core cycles before the offset at every step, the load 7.5 and
the run flag 10 core cycles after the release, and the core trusted the read
side from offset 14, so the offsets taken at the ports are exact.

The sweep was seen to fail on two faulty inputs. With the case's line cut to
22 groups, 18 windows reached offsets 2 to 19 and the run failed with
offsets 0 and 1 not reached. With a copy of the symbol FIFO whose read side
raises its run flag together with the pointer load, the windows at offsets 11
and 12 were delivered and the run failed on both, since they were written
before the core can trust the read side.

Retune in a stop with two windows buffered (R2-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the backpressure run, once the estimate has converged, the
core is stopped three times late in a group ``n``, after window ``n - 1``,
and released early in group ``n + 2``, so that without a retune windows
``n`` and ``n + 1`` would wait in the buffer. Each time the chip clock stops
once, in group ``n`` (before the pair), ``n + 1`` (inside it) or ``n + 2``
(after it). The windows complete in one chip-domain run must come out good,
the window spanning the restart must not come out, and the counters must
show exactly one more dropped window and no skipped one.

.. list-table::
   :header-rows: 1

   * - Retune
     - Core stop
     - Chip clock off
     - Windows out
     - Counters
   * - before the pair
     - group 14, 2,819 cycles
     - tick 383 of group 14, 22 ticks, resumed at 16
     - 13, then 17 (0 of 84 wrong)
     - dropped +1, skipped +0
   * - inside the pair
     - group 17, 3,253 cycles
     - tick 143 of group 18, 32 ticks, resumed at 19
     - 17 (0 wrong), then 20
     - dropped +1, skipped +0
   * - after the pair
     - group 20, 3,199 cycles
     - tick 10 of group 22, 23 ticks, resumed at 23
     - 20 and 21 (0 wrong each), then 24
     - dropped +1, skipped +0

The core processed every window that came in one chip-domain run, dropped
only the one spanning the retune and never delivered it.

Restart estimate (R6-1, R6-2, R6-9, R7-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``restart_pilot`` runs on the workload case and turns the line by a phase
drawn from the seed at every retune, so each restart needs a new estimate.
After each retune the front end resumes at the next group it can reach, that
group's window is a partial restart window and the next one blank, and the
window after that must be good.

.. list-table::
   :header-rows: 1

   * - Case
     - Drive
     - Check
   * - retune in group 0 (R6-1)
     - chip clock stopped at chip 200 of group 0, after the pilot pass of
       window 0 was made with code index 0; the line resumes at group 1
     - window 3 good, so the pilot pass was made again with the code index
       of group 1
   * - retune after the next window's pilot pass (R6-1)
     - chip clock stopped at tick 225 to 290 of group 4, after the pilot pass
       of window 4 (about 1,574 cycles into the group); resumes at group 5
     - window 7 good
   * - stop in a taps pass (R6-9)
     - the front end presents the last chip of group 7, no chip after it, and
       stops its clock at tick 4 of group 8, so the restart window 9 has its
       pilot pass made with its own code index and starts as soon as it is
       complete; a stop asked for 2,365 cycles after its last chip, in the
       middle of its taps pass (about 2,110 to 2,621), held 1,000 cycles
     - ``stop_ack`` not before 2,640 cycles after window 9's last chip, when
       the taps pass's output starts; the zeros of blank window 10, ready
       2,812 cycles after window 9 and so before the sweep ends (about
       3,170), at the port within 40 cycles of ``stop_ack``; window 11 good
   * - two restarts one group apart (R6-2)
     - a retune at the boundary of group 12, a stop asked for 200 ticks into
       group 13 so that restart window 13 has its pilot pass made before
       ``stop_ack``, a second retune at tick 4 to 20 of group 14, which
       rewinds that group and resumes at group 15; released 100 to 250
       cycles after window 15 is complete, both restart windows waiting
     - from the release to blank window 16 at most 4,000 cycles for the two
       restart windows; window 17 good
   * - restart with windows waiting (R6-8)
     - a core stop about 400 cycles into group 18, a retune at once, the line
       resumes at group 19 or 20; released 2,400 to 2,700 cycles after that
       restart window is complete, before the next group is, so that it
       keeps d = 1 through its pilot pass
     - the blank window and the one after it waiting, their intervals at most
       2,000 cycles and the second at least 1,570 (see `Window timing`_);
       the window after the blank window good
   * - stop in a lag pass, second restart one group later (R7-3)
     - a boundary retune that loses group 23, a stop asked for 200 ticks into
       group 24 so that restart window 24 has its pilot pass made before
       ``stop_ack``, a second retune at tick 4 to 20 of group 25 that resumes
       at group 26; released 1,150 to 1,350 cycles before window 26 is
       complete, and a new stop asked for 1,250 to 1,450 cycles after the
       release, while window 24's lag pass takes its input (about 1,060 to
       1,571 cycles after the release)
     - window 26 complete within 1,571 cycles of the release, so that it
       abandons window 24 before its taps pass; ``stop_ack`` within 5,000
       cycles of the request; window 28 good
   * - counters (R6-3, R6-9)
     - a core stop 100 cycles into the second group after the last blank
       window (group 29)
     - counters as the line's windows give them (see `Counters`_)

The boundary retune lets the clock run four ticks without chips after the
last chip of the complete group, and no retune of the run stops the clock
less than four ticks after a group boundary. The specification does not say
when an accepted chip reaches the buffer, and on the release 1.1 RTL as it
stood while this run was written, a clock stopped right after the last chip
of a group lost that group's window.

Restart behind a held window (R6-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the BIST run, once traffic has resumed after BIST, the core is
stopped about 1,600 cycles into the group of window P, the next window of
data, and the chip clock stops at tick 0 to 60 of the next group, so that the
line resumes two groups after P. The stop is released 300 cycles after that
restart window R is complete, with P and R both waiting. From P's fourth
symbol at the port the decoder holds ``sym_ready`` low until 6,500 cycles
after the release. The FIFO fills, P's despreading stops with its chips in
the equalized-spectrum memory, and the window after the blank window reaches
its first equalizer write (at about 5,900 cycles after the release) while P's
chips are still there. The check fails unless P is still open at the port
when the hold ends. The arbiter's assertions must stay silent, P and the
window after the blank window must be good, and the blank window must deliver
its zeros after P. The line then stops at the next group boundary, and the run ends when the
window after the blank window is out. This case was first written at the end
of the backpressure run, but with the retune cases waiting for each restart
window's sweep that run uses up the workload case's 31 groups, and sign-off
takes at most 12 runs, so it ends the BIST run instead. The BIST run now
takes its chips from the workload case as well (for the weight check of
window 2, see above), and ends in its group 24. In that run P's received
pass starts at core cycle 59,572 and that of the window after the blank
window at 64,903, as a monitor of the scheduler's pass starts showed in a
simulation outside the testbench.

Pilot pass during a catch-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the echo run, after its bit-exact windows, the core is stopped,
the chip clock stops 90 ticks before the next group boundary for 30 ticks,
and the line resumes at that group G, which becomes a partial restart window.
The core stop is released 40 ticks into group G + 2, with G, the blank window
G + 1 and the first chips of G + 2 waiting, and the line pauses there. G's
received pass starts at once, and the pilot pass of window G + 2 goes directly
behind it while the blank window is still owed, so the scheduler takes that
window's code index from the descriptor of the next group (R6-1). BIST is
entered 2,700 cycles after the release, in the echo run 1,656 cycles after
that pilot pass starts and 56 cycles into G's taps pass (as a monitor of the
scheduler's pass starts showed in a simulation outside the testbench), and
the pilot memory must equal the model's pilot spectrum of line group G + 2,
group 16 of the echo case. No other run reads the pilot memory before the
window's received pass, which would find a pilot pass made from a wrong code
index and make it again.

Long stop and R7-5
~~~~~~~~~~~~~~~~~~

The ``long_stop`` run takes the workload case. Its line stands still for
1,024 groups of filler chips at the start of line group 5: the line's own
ticks wait, so the case's groups after the filler keep their numbers. The
chip domain's group count and code index run on through the filler, and
since 1,024 groups are two code periods and two turns of the buffer, group 5
after the filler has the code index and the buffer words that it has without
it. The last 128 filler chips repeat the last 128 chips of group 4, so window
5 after the filler holds exactly the chips of window 5 of the case. The rest
of the filler is pseudo-random, and no window made of it may come out.

.. list-table::
   :header-rows: 1

   * - Step
     - Drive
     - Check
   * - long stop
     - stop asked for 100 cycles after window 4 is complete; ``stop_ack``
       2,321 cycles later, in the first filler group, whose window the core
       then waits for; released 40 chips (20 words) into line group 7, so
       1,026 groups are written in the stop
     - the restart window is window 5 (``d`` = 2, writer below word 60) or
       window 6; ``WINDOWS_SKIPPED`` counts every window from the first
       filler group to it, 1,024 with window 5; the window-skipped bit of
       ``IRQ_STATUS`` set (cleared before the stop); no window before the
       restart window delivered; the restart window and the blank window
       zeros, the next window good
   * - R7-5
     - a boundary retune loses group 12, the line resumes at 13; a stop
       asked for 200 ticks into group 13, so that its pilot pass is made
       before ``stop_ack``; group 14 complete in the stop; a second retune
       4 to 20 ticks into group 15 rewinds it, and the line resumes at 16,
       the chip domain's slot after the blank window; the stop released 980
       to 1,040 cycles before group 16 starts
     - group 16's pilot pass becomes due after restart window 13's received
       pass and before its lag pass; window accounting (13 and 16 deliver
       nothing, 14 and 17 zeros, 18 good); window timing from the release
       (an anchor, as in ``restart_pilot``) to blank window 14 at most 2,000
       cycles
   * - counters
     - a stop 100 cycles into group 19
     - ``WINDOWS_DONE`` 14, ``WINDOWS_DROPPED`` 3, ``WINDOWS_SKIPPED`` 1,024
       plus the case's windows skipped before the restart window

On the release 1.2 RTL the run passes. Restart window 5 is taken, its zeros
and those of blank window 6 come out, window 7 is good (0 of 84 decisions
wrong), ``WINDOWS_SKIPPED`` reads 1,024 and ``IRQ_STATUS`` 0x1. In the R7-5
case the release came 981 cycles before group 16 started, and blank window 14
left 1,565 cycles after the release (``restart_block_cycles``).

The run was seen to fail on two faulty inputs, built outside the repository
with the same testbench:

.. list-table::
   :header-rows: 1

   * - RTL
     - Seen
   * - release 1.1 (the RTL of commit 46cdba8), as ``make long-stop-base``
       runs it
     - ``no restart window of zeros at window 5 or 6 after the long stop``
       (windows 5 to 8 each delivered with 0 of 84 decisions wrong);
       ``WINDOWS_SKIPPED reads 0 after a stop of 1026 groups, the windows
       from chip-domain group 5 to 1028 give 1024``; ``IRQ_STATUS reads
       0x00000000 after the long stop, window-skipped bit clear``; at the
       end ``WINDOWS_SKIPPED reads 0, expected 1024``. The R7-5 case passes,
       since release 1.1 has the narrowed pilot slot.
   * - release 1.2 with the pilot slot of every partial restart window
       exempt, as before review R7-5
     - ``windows taken from the stop release at cycle 2924363 to window 14:
       2037 cycles for 1 windows, 2000 allowed``; the long stop passes

Not seen to fail: the checks that no window before the restart window comes
out and that the blank window gives zeros and the next window good, since
release 1.1 gives no restart window at all and the run stops judging there.

Withdrawal at the halt and pilot pass after a stop (R11-1, R11-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make stop-runs`` runs ``withdraw`` and ``pilot_stop`` on release 1.5's RTL
with the scheduler probe bound in, and ``make stop-runs-base`` runs them on
release 1.4's.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5
     - Release 1.4
     - Length
   * - withdraw
     - BENCH PASS with and without the probe, ``probe: 1 halt unseen by the
       stop controller``
     - ``withdrawal 11: WINDOWS_SKIPPED reads 1536, 512 before it``,
       ``BENCH FAIL: 6 errors``
     - 552,892 core cycles (4.6 ms), 31 to 36 s
   * - pilot_stop
     - BENCH PASS, ``probe: 5 stops counted turns, 5 with the restart
       window's pilot pass held from before the stop, 0 restart windows
       without a pilot pass of their own``
     - ``BENCH FAIL: 9 errors`` on stops 2 and 3, ``BENCH FAIL probe: 3
       restart windows took a pilot pass made before the stop``
     - 6,825,308 core cycles (56.9 ms), 93 to 105 s

``withdraw`` aims its eleventh withdrawal at the halt edge, which its first
two stops measure at the ports. On release 1.5 a halt on that edge and one a
core cycle later both end without a count, so the ports cannot show that the
aim was met. The probe prints every halt and whether
the stop controller saw it. On release 1.5 it printed ``halt at cycle
544121, on a clk_axi edge, window 532, core_idle high 8.333 ns, stop_pending
fell at that edge``, and the testbench's line for withdrawal 11 agrees
(``stop_pending fell at cycle 544121, on the halt edge``). On release 1.4 the
run fails with ``BENCH FAIL @4534589000 cycle 544173: withdrawal 11:
WINDOWS_SKIPPED reads 1536, 512 before it``, and the probe shows the turns
counted after that halt. In a testbench copy aimed at the other completion
phase the port checks still ended in BENCH PASS, and only the probe failed
(``BENCH FAIL probe: the withdrawals met the halt edge 0 times, expected
once``).

In ``pilot_stop`` the probe prints the pilot and jump flags at each count of
turns and whether a pilot pass for the restart window ran after the stop.
Release 1.4 fails on the two stops with another ``SEED``::

   BENCH FAIL @16428129000 cycle 1971455: window 12 after the blank window of stop 2 (1024 groups, the same code, another seed) was not delivered good

with the same for window 17 after stop 3, and ``window 12 delivered with 41
of 84 hard decisions wrong`` and similar lines for windows 13, 14, 17 and
18. Stop 1 passes on release 1.4, although the probe shows the received pass
of its restart window with no pilot pass since the stop. The pilot spectrum
and the code state depend only on the code index and ``SEED``, not on the
channel, and the index repeats every 512 groups, so after 1,024 groups with
the same ``SEED`` the old pass equals a fresh one. Stops 4 and 5 make the
pass again on release 1.4 as well, since the flags compare the code. After
a retune the run counts the lost group as part of the new chip-domain run,
because the filler's last 128 chips repeat the end of the group before it.
The aims of both runs rest on the RTL's exact timing.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail once. Some fail on the release 1.0 RTL
(``rtl/`` of commit 88d2dc2), which knows no blank window, and the others on
one-off copies of the testbench outside the repository, run against the
release 1.1 RTL as it stood while this run was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - blank window delivers data
     - release 1.0 RTL, every run with a chip restart
     - ``blank window 16 delivered data instead of zeros`` (resets)
   * - zeros only where allowed
     - a decoder copy that zeroes the window after two windows of zeros
     - ``window 11 delivered as zeros`` (registers)
   * - zeros after a skip two in a row
     - the same decoder copy
     - ``after the skip released in group 19, 3 of windows 17 to 19
       delivered zeros``
   * - blank window not delivered
     - a decoder copy that drops the second window of zeros
     - ``1 blank windows between windows 3 and 7 were not delivered``
   * - zeros that cannot be placed
     - a decoder copy that drops one symbol of the second window of zeros
     - ``a window of zeros from cycle 19960 with 20 symbols that the bench
       cannot place``
   * - counters
     - a testbench copy whose second retune of the two restarts stops the
       clock right after the last chip of group 13, ``+seed=3``
     - ``WINDOWS_DROPPED reads 5, the line's windows up to 23 give 6``
   * - interval at most 2,000 a window
     - a testbench copy holding ``sym_ready`` low for 2,000 cycles at the
       first symbol of the window after a waiting blank window
     - ``windows taken from window 21 to window 22: 2738 cycles``
   * - latency at most 2,800
     - the same copy, also holding ``sym_ready`` low for 1,500 cycles in
       window 3
     - ``window 3: 3839 cycles from its last chip to its last symbol``
   * - blank window not before the lag pass's end
     - a testbench copy with the bound raised to 1,600
     - ``blank window 15 taken 1575 cycles after restart window 14``
       (registers)
   * - window after the blank window not before the sweep
     - an earlier state of the release 1.1 RTL, in ``restart_pilot``,
       ``registers`` and ``review``
     - ``window 21 started 1060 cycles after blank window 20 was taken``
   * - stop in a taps pass
     - release 1.0 RTL
     - ``stop_ack 2372 cycles after the last chip of restart window 9``, and
       blank window 10 not finished before it
   * - window held at the port
     - a testbench copy that never lowers ``sym_ready``
     - ``window 25 was not held at the port``
   * - stop in a lag pass acknowledged
     - a testbench copy with the limit lowered to 3,000 cycles
     - ``a stop asked for in the lag pass of restart window 24: stop_ack did
       not rise within 3000 cycles``
   * - second restart window in the lag pass
     - a testbench copy releasing the stop 1,700 cycles before window 26 is
       complete
     - ``restart window 26 was not complete within 1571 cycles of the
       release, so it abandoned nothing``
   * - pilot memory after a catch-up (echo)
     - a testbench copy entering BIST 1,500 cycles after the release, before
       the pilot pass has written its spectrum; and sign-off's mutant 3 of
       the release 1.1 RTL (``next_code[3]`` stuck at 1), run from its
       mutated netlist with this testbench
     - ``pilot word 0 is 04000180, expected 0800fd80 for line group 16``
       (512 of 512 differ); with the mutant ``pilot word 0 is f980fb80``
   * - chip-restart bit after the shortest gap (review)
     - a testbench copy whose gap is one tick (61 ns, about 4 clk_axi
       cycles)
     - ``IRQ_STATUS reads 0x00000003 after a clk_chip gap of 1 ticks``
   * - weight of bin 385 after window 2's sweep (bist)
     - sign-off's mutant 29 of the release 1.1 RTL (bit 0 of a remainder in
       the reciprocal inverted), run from its mutated netlist with this
       testbench
     - ``weight 385 is ee6ba8cf, expected ee6ba8d0 from H ffb7016a and N
       542904``
   * - ``WINDOWS_SKIPPED`` after a long stop with an AXI soft reset
       (axi_reset_stop)
     - a copy of the release 1.2 RTL whose stop controller also clears its
       count while the register file is in reset
     - ``WINDOWS_SKIPPED reads 0 after a stop of 1026 groups with an AXI
       soft reset, the windows from chip-domain group 5 to 1028 give 1024``,
       after ``no restart window of zeros at window 5 or 6 after the long
       stop``
   * - downward correction of the turns (core ``long_down``)
     - a copy of the release 1.2 scheduler with the corrections up and down
       swapped
     - ``2,048 groups, released as the controller counts the last:
       WINDOWS_SKIPPED 3072 (+3072), expected 2048 (+2048)``. The 1,024-group
       stop fails as on the release 1.2 RTL, since no turn is counted either
       way
   * - saturation of ``WINDOWS_SKIPPED`` (sched ``saturation``)
     - a copy of the release 1.2 scheduler that adds the turns without
       saturating
     - ``a turn past the maximum: WINDOWS_SKIPPED: 1, expected
       4294967295``, and two turns at the maximum give 2047 with a skip event
   * - saturated count (sched ``saturation``)
     - a copy of the release 1.2 scheduler that saturates only on the
       carry, without the full count
     - ``a saturated count: WINDOWS_SKIPPED: 4294966875, expected
       4294967295``, with 599 skip events

Release 1.0 RTL
~~~~~~~~~~~~~~~

The testbench of release 1.1, as it stood before the BIST run moved to the
workload case and the echo run gained its catch-up case, fails on the
release 1.0 RTL in every run but ``bist`` and ``scan_mode``, as it should,
since that RTL keeps the estimate through a restart and knows no blank
window (the later testbench was not run on it):

.. list-table::
   :header-rows: 1

   * - Runs
     - Failures
   * - workload, backpressure, echo
     - symbols differ from the model's from symbol 48 (window 2), since the
       cases now hold the symbols of the restart estimate
   * - stop_restart, resets, registers, reset_sweep, review
     - window 2 after por_n bad (16 of 84 or 72 decisions wrong), and later
       windows after restarts bad
   * - stop_restart (seed 2), resets, backpressure, review, restart_pilot
     - blank windows deliver data
   * - restart_pilot
     - ``stop_ack`` 2,372 cycles after the last chip of restart window 9,
       with blank window 10 not yet finished

Crossing assertions
-------------------

Sign-off takes two crossings on trust, so the RTL states their rules as
assertions, which run in every bench run.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Where
     - Rule
   * - ``code_phase_static``
     - fde_chip_in
     - ``CODE_PHASE`` does not change between two clk_chip edges that both
       load it, that is while the chip domain is in reset and at its
       release (specification, section Chip input)
   * - ``code_index_counts_when_running``
     - fde_chip_in
     - while the chip domain runs, the code index only holds or steps by
       one, so ``CODE_PHASE`` reaches it only in reset
   * - ``descriptor_settled_at_use``
     - fde
     - the descriptor slot of the scheduler's window holds still from three
       cycles before the status register samples it until a jump start or a
       received-pass start acts on it
   * - ``descriptor_settled_at_drop``
     - fde
     - the same for a drop, seen one cycle later in ``WINDOWS_DROPPED``

Each was seen to fire once on a forced violation. The edits of the RTL were
made in a copy outside the repository.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Forced violation
     - Message
   * - ``code_phase_static``
     - ``+test=resets +break_code_phase``
     - at 280,352 ns, ``Assertion failed in
       fde_tb.dut.u_chip_in.code_phase_static``
   * - ``code_index_counts_when_running``
     - fde_chip_in loading ``CODE_PHASE`` at the first word of every group,
       workload run
     - at 25,344 ns, ``...u_chip_in.code_index_counts_when_running``
   * - ``descriptor_settled_at_use``
     - bit 9 of slot 0 turned at every falling clk_chip edge, workload run
     - at 1,945 ns, ``...g_descriptor_rule[0].descriptor_settled_at_use``
   * - ``descriptor_settled_at_drop``
     - the same, with ``descriptor_settled_at_use`` taken out
     - at 25,269 ns, ``...g_descriptor_rule[0].descriptor_settled_at_drop``

A slot written one word late, or toggled at every rising clk_chip edge, did
not fire the descriptor rule. The scheduler acts about 12 core cycles after
the chip-domain edge that moves the write address, which is well outside the
four cycles that the rule watches, so those edits give wrong symbols instead.

The first full run with the assertions tripped ``code_phase_static`` in the
BIST run, because the testbench wrote ``CODE_PHASE`` while BIST held the chip
domain in reset with clk_chip running. The BIST run now writes it before BIST
starts, and no run of ``design.json`` trips an assertion.

Stop/restart run before the phase correction
--------------------------------------------

On the RTL before the phase correction (commit ce21634) both stop/restart runs
failed, as they should, since the kept estimate did not follow the carrier
phase after a retune:

.. list-table::
   :header-rows: 1

   * - Seed
     - Phases
     - Windows after the first retune
     - Windows after the second retune
   * - 1
     - 248.44, 159.40 degrees
     - 13 and 14: 45 and 44 of 84 wrong
     - 17 to 19: 83, 82 and 75 of 84 wrong
   * - 2
     - 181.50, 292.32 degrees
     - 13 and 14: 84 and 84 of 84 wrong
     - 17 to 19: 39, 27 and 20 of 84 wrong

With ``+phase_zero`` and ``+cycle_limit=70000`` both seeds passed, every
window after each restart good, so the testbench and its accounting held
when the channel's phase did not move. With the correction both seeds pass:
the correction window after each retune is bad (11 and 69 of 84 wrong with
seed 1) and every later window good.

Stop/restart run with a retune to another carrier
-------------------------------------------------

On the release 1.0 RTL, which keeps the estimate through a retune and only
corrects one common phase, the run fails with every seed tried, as it should.
These are runs of ``make stop-restart SEED=N``. Each ended at cycle 47,874,
with the retunes cutting groups 8 and 12, so the line resumed at groups 9 and
13 and windows +1 and +2 of each restart are windows 10 and 11, then 14 and
15. These are the only complete windows after each restart in a run under
50,000 cycles. Window +1 is the correction window and is exempt. Shares are
of the 84 hard decisions of a window:

.. list-table::
   :header-rows: 1

   * - Seed
     - Other carrier, channel
     - Restart 1, windows +1 and +2
     - Restart 2, windows +1 and +2
     - Failures
   * - 3
     - first retune, dense
     - another carrier: 40.5%, 33.3% (bad)
     - same carrier: 69.0%, 26.2% (bad)
     - windows 11 and 15
   * - 4
     - second retune, falling
     - same carrier: 47.6%, 3.6%
     - another carrier: 70.2%, 16.7% (bad)
     - window 15
   * - 5
     - first retune, dense
     - another carrier: 27.4%, 25.0% (bad)
     - same carrier: 40.5%, 25.0% (bad)
     - windows 11 and 15
   * - 7
     - first retune, dense
     - another carrier: 35.7%, 46.4% (bad)
     - same carrier: 33.3%, 20.2% (bad)
     - windows 11 and 15
   * - 11
     - second retune, dense
     - same carrier: 98.8%, 3.6%
     - another carrier: 56.0%, 34.5% (bad)
     - window 15
   * - 1 (sign-off)
     - first retune, dense
     - another carrier: 69.0%, 40.5% (bad)
     - same carrier: 72.6%, 25.0% (bad)
     - windows 11 and 15
   * - 2 (sign-off)
     - second retune, falling
     - same carrier: 14.3%, 3.6%
     - another carrier: 61.9%, 10.7% (bad)
     - window 15

Seeds 1 and 2 are the two stop/restart runs of ``design.json``, from ``signoff
run signoff/fde.toml --only design,bench``, in which every other run of the
testbench passed. Window +2 after a retune to another carrier was bad with
every seed, with 10.7% to 46.4% of its decisions wrong. Where the same-carrier
retune came first (seeds 2, 4 and 11) its window +2 was good. Where it came
second (seeds 1, 3, 5 and 7) its window +2 was bad as well. Window 15 is then
equalized with an estimate that has taken a single filter update since the
other carrier (window 11, with a weight of 1/8 at ``EST_SHIFT`` 3), because
windows 10 and 14 are correction windows and windows 12 and 13 are lost to the
second retune. We therefore take that failure as the tail of the first retune
rather than a fault of the phase correction. With ``+same_carrier`` the same
five seeds passed on this RTL, every window +2 good (3.6% wrong after the
first retune, 0.0% after the second), which matches the runs before the other
carrier was added.

On the release 1.1 RTL (``make stop-restart SEED=N`` at commit 5848cbf, the
RTL of run real-8) the run passes with seeds 1 to 9, 11, 12 and 13. The
window right after each restart window is the blank window, whose zeros are
exempt, and window +2 is equalized with the restart estimate:

.. list-table::
   :header-rows: 1

   * - Seed
     - First retune, windows +2 and +3
     - Second retune, window +2
     - Run ends at core cycle
   * - 3
     - another carrier (dense): windows 10 and 11, 0.0% and 0.0% wrong
     - same carrier: window 15, 0.0%
     - 47,892
   * - 4
     - same carrier: window 9, 0.0%
     - another carrier: window 13, 0.0%
     - 42,268
   * - 5
     - another carrier (dense): windows 7 and 8, 0.0% and 0.0%
     - same carrier: window 12, 0.0%
     - 39,454
   * - 7
     - another carrier (dense): windows 10 and 11, 0.0% and 0.0%
     - same carrier: window 15, 0.0%
     - 47,892
   * - 11
     - same carrier: window 9, 0.0%
     - another carrier: window 13, 0.0%
     - 42,268

Seeds 3 and 7, and 4 and 11, cut the same groups and gave the same
windows, with other stop and restart times. Every run judged the windows from
window 2 to its end, with no bad window.
The five seeds of the table were run again at commit d1d0039, whose
testbench is that of release 1.1 at 46cdba8: each passed and ended at the
same core cycle.

Mutants and coverage
--------------------

Sign-off runs every run of the testbench against mutants of the RTL and
measures its coverage (``signoff run signoff/fde.toml --only mutants``, and
``--only coverage``). The first column is the sign-off run of real-6. Four
checks were added since for the seven mutants that survived there, and the
second column is the same draw with them, on the RTL of real-6. The third is
run real-7, on the RTL with the phase correction, whose draw differs a little;
its three survivors are the three shown equivalent below. The fourth is run
real-8, on the release 1.1 RTL with the restart estimate. The fifth is the
same RTL and draw with the three cases added after real-8 (the weight check
after window 2's sweep in ``bist``, the pilot memory after a catch-up in
``echo``, and the second hold of ``backpressure`` shortened to 1,743 cycles),
from ``signoff run signoff/fde.toml --only
lock,design,bench,coverage,mutants`` on a copy of the repository with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - real-6
     - real-6 RTL, new checks
     - real-7
     - real-8
     - real-8 RTL, new checks
     - Bar
   * - mutants caught, all modules
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
     - 85%
   * - mutants caught, control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 70%
   * - lines covered
     - 99.49% (1,563 of 1,571)
     - 99.49% (1,563 of 1,571)
     - 99.52% (1,654 of 1,662)
     - 99.37% (1,739 of 1,750)
     - 99.71% (1,745 of 1,750)
     - 90%
   * - branches covered
     - 99.18% (608 of 613)
     - 99.18% (608 of 613)
     - 98.97% (673 of 680)
     - 98.74% (705 of 714)
     - 99.16% (708 of 714)
     - 90%

In real-7 the branches not reached by the top-level runs include the phasor
unit's ``A = 0`` case, which the phasor unit bench runs.

In real-8 release 1.1 stayed below release 1.0 in both. Mutants: 27 of 30
against 29, with two new survivors that the testbench then did not reach.
Both are caught now, by checks of SRAM words through BIST, and the mutants
are back at release 1.0's 29 of 30 and 18 of 20. Coverage, 99.37% of lines
and 98.74% of branches in real-8, is now 99.71% and 99.16%, above release
1.0's 99.52% and 98.97%: the backpressure run's second hold makes the
despreader take a window from both queues at the edge at which both take a
new entry.

* ``fde_sched.sv:185``, ``next_code[3]`` stuck at 1. The code index of the
  window after the blank window, which its jump and pilot pass use, then
  has bit 3 set. The pilot record keeps that wrong index, so at the window's
  received pass the index differs from the descriptor and the jump and the
  pilot pass are made again (the check of R6-1). They fit in the slot
  behind the taps pass, before the restart window's sweep is done, which
  the received pass waits for anyway, so no symbol and no interval changes.
  No symbol and no port shows it, only the pilot memory between the first
  pilot pass and the second. The scheduler unit bench checks that the
  window after the blank window gets exactly one jump and one pilot pass,
  which fails on a copy of the RTL with this change, and the echo run now
  reads the pilot memory through BIST in that interval after a catch-up,
  which catches it at the top level (`Pilot pass during a catch-up`_).
* ``fde_recip.sv:45``, bit 0 of the remainder inverted in the third step of
  the third stage of the weight unit's reciprocal. It changes the quotient
  for 14 of the 32,768 mantissas. Release 1.0 caught it in the BIST run by
  setting ``NOISE_INIT`` so that three bins fell on such mantissas. With
  ``NOISE_INIT`` retired the noise power comes from the restart window's
  lags, and the run's 512 bins hit such a mantissa in about one sweep in
  five. The spectral unit bench did not catch it either (seeds 1 to 6, run
  on a copy of the RTL with this change). A unit run of the reciprocal
  alone over all 32,768 mantissas against ``floor(2**31 / mant)`` was added
  (``recip/every_mantissa``), which finds the 14 wrong quotients, in
  ``make unit``. For sign-off's figure, which runs the top-level testbench
  only, the BIST run now reads the weights after window 2's sweep of the
  workload case, where bin 385 falls on the mantissa 34,012, one of the 14.
  The reference model was searched for a sweep with such a bin whose weight
  the wrong quotient changes, over every window of each case's uninterrupted
  run and over a full and a partial restart at each group: 12 sweeps had
  one, and window 2 of the workload case is the earliest of them.

In the control draw, 18 of 20 as in release 1.0, the survivors are the
delay line's ``b_wen`` (equivalent, below) and ``fde_sched.sv:263``, the
lag-wait state stuck at 0 in ``estimate_wants``. That term now matters only
for the pilot pass of a partial restart window that directly follows a
restart window, in the one cycle in which the earlier window's lag pass
becomes due. The pilot pass would then be booked although the lag pass took
the FFT. The ``restart_pilot`` run has two such restart windows, but its
pilot pass never fell on that cycle, and no run places it there.

Coverage in real-8: 99.37% of lines against 99.52% and 98.74% of branches
against 98.97%. The lines and branches not reached now are listed below.

Each of the seven is answered below, by the run that now catches it or by
the reason why no input can make an output differ.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Answer
   * - ``fde_sram_1p_64x64.sv:83``, ``~test_mode`` stuck at 1 in the MEN
       pin of the 128-sample delay line
     - Caught by ``bist``. The delay line runs in test mode, and with MEN
       left on it overwrites all 64 words that BIST wrote before.
   * - ``fde_recip.sv:45``, bit 0 of the remainder inverted in the third
       step of the third stage of the weight unit's reciprocal
     - Caught by ``bist``. The remainder is then one too high or too low,
       which changes ``floor(2**31 / mant)`` by one for only 14 of the
       32,768 mantissas, those whose quotient lies within 0.001 of an
       integer. In release 1.0 the run set ``NOISE_INIT`` to 1,910,360 for
       the first window, which put bins 124, 407 and 471 of the restart case
       on such mantissas, and their weights came out one LSB off. With
       ``NOISE_INIT`` retired, the run reads the weights after window 2's
       sweep of the workload case, where bin 385 is on such a mantissa.
   * - ``fde_fft_delay_1p.sv:28``, the pointer ``count`` of the 128-sample
       delay line never reset
     - Caught by ``registers``. The line still delays by its length, but
       the word that holds a sample now depends on how long the counter has
       run since power-up rather than on the last core reset, so the two
       equal episodes differ in 63 of 64 words.
   * - ``fde_sched.sv:167``, bit 1 of the decremented settle count stuck at
       0, so the count after a stop runs 5, 4, 1, 0
     - Caught by ``registers``. The scheduler reads the status two cycles
       early, and a stop asked for again at once is acknowledged after 3
       clk_axi cycles instead of 4.
   * - ``fde_feed.sv:108``, ``pilot_pass`` stuck at 1 in ``pilot_step``
     - Equivalent. The pilot generator also steps at positions 128 to 511
       of received and inverse passes. Its state reaches only the pilot
       samples, which the feed uses in pilot passes alone. Every pilot pass
       starts at position 0, where the generator is loaded, and a load wins
       over a step. Feed and generator share the reset and the pipeline
       enable, so no step can fall between a pass's start and its load.
       Within a pilot pass the step condition is unchanged.
   * - ``fde_sram_2p_256x32.sv:70``, ``b_wen`` of the 256-word delay line
       inverted
     - Equivalent. Port B only reads, with its write mask tied to 0, so
       WEN high makes each access a write of the stored word onto itself,
       and the macro returns that word as read data. Only a port-A write to
       the same word at the same edge could change the result, and the line
       reads 4 words ahead of where it writes, both addresses registered
       from one counter at one edge. In BIST port B uses its BIST pins, and
       in test mode MEN is low.
   * - ``fde_eqmem_arb.sv:53``, ``chip_take`` stuck at 1 in ``mem_req`` of
       the equalized-spectrum memory
     - Equivalent. The memory port then reads word 0 in every cycle that
       has no access, core reset included. A read changes no word, only the
       macro's output, and every reader takes its data three edges after
       its own request. A read requested in a later cycle reaches the
       output after that edge, just as the back-to-back reads of an inverse
       pass do, and the inverse pass never has a read in flight while
       ``pipe_en`` is low (an assertion in the arbiter). In BIST the
       selected macro ignores its own pins, and in test mode MEN is low.

Sign-off still lists the last three as survivors, because its proof on the
whole block does not finish within its time.

Not covered by any run: the saturation of the estimator's ``meas``, which
needs a mean squared difference above 2**32 and so larger spectra than 16
bits hold; the saturation of the restart estimate's noise power, which needs
lags far above the workload's; the lag and taps passes
waiting for the FFT's input after they became due, which the pilot slot rule
leaves only to a partial restart window's pilot pass; a push and a pop of
the scrambling code's queue at one edge with two entries in it; and the
symbol FIFO's guard against more than 32 entries.

A push and a pop of the despreader queue at one edge was first sought in the BIST
run's held-window case, where the blank window's job waits while the decoder
holds the port. With the hold's end moved cycle by cycle from 5,230 to
5,280 cycles after the release, the despreader's start fell only on cycles 1
and 4 modulo 5 (clk_sym is 2.5 clk_core cycles), and the received pass that
pushes the next job (cycle 64,903) on a cycle 3 modulo 5, so no length gives
it; holds ending 8,040 to 8,080 cycles after the release meet no later push,
since the line stops after that window. In the backpressure run the second
hold delays the next window's inverse pass while the received pass of the
window after it stays on the line's time. Its length was moved cycle by
cycle from 1,700 to 1,790 cycles: the chips are ready at 33,922 to 34,012,
in steps of 2 or 3 cycles, and at 1,743 and 1,744 cycles on the received
pass's cycle, 33,964, and the hold is now 1,743 cycles. These searches used
a testbench copy with a monitor of the scheduler. The case depends on exact
cycles: a change of the scheduler's or the testbench's timing can lose it
without failing any run, and sign-off's coverage then shows it.

The stop in a lag pass (R7-3) was added to ``restart_pilot`` after real-8.
Sign-off's mutants and coverage on that testbench and the release 1.1 RTL
(``--only lock,design,bench,mutants,coverage``) gave the figures of real-8
again: 27 of 30 mutants (90%), 18 of 20 in the control draw (90%), 99.37% of
lines and 98.74% of branches, with the same survivors and the same points
not reached. The new case's second restart window had its group started
before the release, so its pilot pass takes the slot directly behind the
first window's received pass and never meets the lag pass becoming due.

Own simulation and view checks
------------------------------

Short simulations cover what the testbench in sign-off's two-state simulator
cannot see, and a read-back covers the hand-off views, which sign-off does not
read. The four-state check, the scan shift, the scan capture of release 2.0
(see `Scan capture`_) and the read-back belong to ``make checks``, which
``make signoff`` runs after the sign-off command. A check passes only when it
finishes and prints its pass line, so a missing netlist, view, report, model
or tool fails it.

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
prints in its log (``scan: chain i N flip-flops``): the placement log for
release 1.1's and 1.2's layouts and again for release 2.0's, whose flow
stitches every chain anew (594 or 595 flip-flops), and the scan ECO's log for
release 1.3's. The log must list as many chains as it reports stitched. A
lockup latch adds no cycle. Since no flip-flop is reset, scan_out[i] sampled
after ``k`` rising edges must be unknown for ``k < N`` and equal to bit ``k -
N`` of the chain's pattern from then on, up to 64 edges past the longest
chain. A chain that is broken, shorter or longer than reported, or joined to
another chain's input therefore fails.

Hand-off views
~~~~~~~~~~~~~~

``make check-views`` reads the views of ``make views`` as a top would.
``scripts/check_views.py`` reads the abstract, the GDS and the netlist's
ports:

* the abstract has an OVERLAP outline whose bounding box is its SIZE and
  which leaves a notch, no obstruction in the notch or on TopMetal2, every
  signal pin within 0.5 um of the outline and clear of its layer's
  obstruction, and the chip input pins and clk_chip on the notch edge;
* the GDS has fde alone as its top cell, with the SIZE as its bounding box,
  the L on the boundary layer and no shape of any layer in the notch, and
  every pin shape of the abstract drawn on its layer's pin purpose and
  labelled with the pin's name there;
* the netlist's port bits are the abstract's signal pins, name for name.

It also writes a small top that instantiates fde with every port brought
out. ``scripts/check_views.tcl`` then reads, at each corner, the technology
and cell LEFs, the abstract, the cell library and the block's timing view
with that top. It checks that u_fde links to the corner's model, that the
top, the instance and the abstract have the same number of ports, and that
every functional clock has setup and hold arcs. Every port must be reached
by an arc, except those that the functional model leaves out by design
(clk_scan, test_mode, scan_en, scan_in, the constant AXI responses and the
byte offset bits of the AXI addresses). It then reads the functional
constraints at the top and prints the worst slack at the inputs and outputs.
A second session at each corner and mode reads the final netlist, the
corner's SPEF and the mode's constraints flat. It fails on a loaded driver
without parasitics and prints the worst setup and hold slack. A constraint
that matches nothing fails the target, as in CI.

Changed in release 2.0: the views carry sign-off's own extraction as their
SPEF, and the flat session runs in all three modes (func, shift and
capture). Its worst setup and hold slack at each corner and mode must lie
within 10 ps of the figures in sign-off's report of the same layout, and a
figure missing from the report fails (see `Checks of the final layout`_).
Up to release 1.5 the SPEF was the router's extraction and the flat slack
was a record only. The slack of the block-level session remains a record.

Results
~~~~~~~

Each check was also run once on a faulty copy, made in ``build/simchk/`` or,
for the views, in a scratch folder of faulty views beside the good ones, to
see it fail.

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
     - final netlist of release 1.3 (scan-eco-1), lengths from the scan
       ECO's log
     - pass, 16 chains of 595 to 624 flip-flops, each first known after
       exactly its length
     - 2 s
   * - scan-sim
     - the netlist with the SCD pin of one flip-flop of chain 13 left open
     - fail, scan_out[13] still unknown after 578 edges
     - 1 s
   * - scan-sim
     - the netlist with one flip-flop of chain 13 bypassed
     - fail, scan_out[13] known after 577 edges
     - 1 s
   * - check-views
     - views-1 (real-6 layout)
     - pass: notch 1,064.64 x 582.12 um, 333 pins (256 south, 18 notch, 57
       west), all drawn and labelled, 331 port bits; at each corner 331
       ports, arcs of all four functional clocks, 27 ports without arcs by
       design; flat, every loaded net annotated
     - 46 s
   * - check-views
     - the abstract without the pin chip_valid
     - fail, 331 port bits against 330 signal pins; at the slow corner 331
       ports at the top against 330 on u_fde
     - 5 s
   * - check-views
     - the abstract with its outline moved 100 um west
     - fail, obstructions in the notch on every layer, the GDS boundary
       unlike the outline, shapes in the new notch on 19 layers
     - 5 s
   * - check-views
     - the GDS with one Metal3 rectangle in the notch
     - fail, shapes in the notch on 30/0
     - 5 s
   * - check-views
     - the slow timing view with clk_chip's arcs given to clk_scan
     - fail, clk_chip has no setup or hold arc
     - 2 s
   * - check-views
     - the typical SPEF without its first 200 nets
     - fail, 200 loaded drivers without parasitics
     - 8 s

The scan shift runs without delays, so hold on the chains is left to the
timing of the shift mode. Capture cycles were not simulated up to release 1.5.
From release 2.0 the scan capture simulates one (see `Scan capture`_), also
without delays. The four-state check runs the RTL alone. Sign-off runs the
testbench on the netlists from random and all-ones starts.

Checks of release 2.1
---------------------

Release 2.1 repairs two faults of release 2.0: a late pilot pass that held
back the inverse pass (specification, Scheduling), and a symbol domain
reset that reached the symbol port off clk_sym (specification, Resets).
Two benches of the project's own and the unit bench of the clock and reset
controller check them. Each was seen to fail on release 2.0's RTL, which
``make repair-base`` repeats. Sign-off's faults put each cause back into
this tree's RTL: ``pilot_any_time`` must fail the locked bench (the
scheduler's assertion in ``backpressure``) and ``pilot_any_time_latency``
the latency runs, ``pilot_latest_542`` (the pilot pass allowed one cycle
later) the ``gap_edge`` run with gaps of 70, and ``symbol_reset_on_clk_axi``
the symbol port run. Both
benches are extra benches of sign-off's configuration, which its mutants
and coverage checks run; its bench check runs the locked bench alone, so
``make latency-runs`` and ``make sym-port-runs`` run them on this tree's RTL
for the faults.

Latency runs
~~~~~~~~~~~~

``tb/fde_tb_latency.sv`` drives the workload case through the locked line,
decoder and AXI models and gives every complete window's cycles from its
last chip to its last symbol (at most 2,800), and after a core stop the
interval between the last symbols of the waiting windows (at most 2,000).
Symbols before the first restart must equal the case, later ones must pass
the decoder's hard decisions, partial restart windows must deliver nothing
and blank windows zeros, and the counters must match the line.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Release 2.0
     - Release 2.1
   * - ``retune``
     - nine retunes, a chip soft reset or a clk_chip stop in turn, 56 to 91
       chips into the next group; the line resumes as soon as
       ``STATUS.chip_run`` reads 1
     - 2,824 to 2,826 cycles at 63 to 91 chips, 2,343 to 2,505 at 56 to 58
     - 2,342 to 2,352
   * - ``retune_next``
     - seven retunes as above, resuming on the old grid's next group
     - 2,349 to 2,352
     - 2,349 to 2,352
   * - ``gap``
     - ``chip_valid`` low for 120 to 150 chip periods after a group's last
       chip
     - up to 2,858 cycles, over 2,800 at gaps of 133 to 138
     - 2,349 to 2,352
   * - ``gap_edge``
     - ``chip_valid`` low for 69 chip periods (``+gap=69``) or 70 after
       every other group, which brings the next window's pilot pass to 524
       to 541 cycles after a received pass whose spectrum is pending (69),
       or makes it due 531 to 542 cycles after (70), so that one pilot pass
       starts at the last cycle allowed and one must wait
     - 2,349 to 2,356 (69) and 2,363 (70), within the bound
     - 2,349 to 2,352
   * - ``backlog``
     - two core stops of 3,101 cycles, each followed by a chip restart in
       the group after the two waiting windows
     - intervals of 2,248 and 2,255 cycles
     - intervals of 1,755, every window at most 2,352

Symbol port run
~~~~~~~~~~~~~~~

``tb/fde_tb_sym_port.sv`` runs clk_sym about 100 ppm slow against clk_axi
and stretches one of its cycles by a random 0 to 20.8 ns before each event.
In every eight windows it gives two symbol soft resets during the window's
transfer, four clk_sym gaps of 8 to 12 clk_axi cycles and two returns of
clk_sym for a single edge after a stop, paused for 5 and for 12 to 20
cycles. Up to six more events fall between windows: gaps of 8 to 11 cycles
in steps of 1/16 cycle and single-edge returns (182 events in all on seed
1). A change of ``sym_valid``, ``sym_first``, ``sym_code``, ``sym_i`` or
``sym_q`` more than 1 ns (``+change_ns``) after the last clk_sym rising edge
fails, a change while the clock is stopped included. The run also checks
that ``STATUS.sym_run`` reads 0 in each soft reset and from a certain
request until the domain can have left reset, that at most two symbols of a
cut window follow a clock stop, that delivery resumes on a window's first
symbol, that windows arrive in order with only those cut that an event cut,
and every symbol against the case. Sign-off runs seeds 1 to 3. On release
2.0's RTL the first form of the run (soft resets and gaps only) gave 77
changes off clk_sym on seed 1, 4.3 to 12.0 ns after the clk_sym edge, from
the soft resets and from the monitor after gaps of 8 to 11 cycles. On the
RTL before the change for review R15-4 the run gives 84, 79 and 81 errors on
seeds 1 to 3 (``STATUS.sym_run`` read 1 after a single-edge return, up to 8
symbols of a cut window after a gap). Release 2.1 passes seeds 1 to 11.

The unit bench ``tb_sys`` times every assertion of ``rst_sym_n`` against a
clk_sym edge, expects the domain untouched while clk_sym is stopped, reset
at the 2nd edge after it returns and released 3 or 4 edges later, and
drives clk_sym by hand for 12 single-edge returns and 272 gaps of 8 to 11
cycles: every request must reach ``rst_sym_n`` within three clk_sym edges,
and ``sym_run`` and ``sym_released`` may not rise before the reset. On
release 2.0's RTL it fails with ``rst_sym_n asserted off clk_sym``, and on
the RTL before the change for R15-4 with 335 errors.

The scheduler's assertion ``inverse_on_time`` (a waiting inverse pass finds
the FFT input free) fires 273 times in the locked ``backpressure`` run on
release 2.0's RTL, whose bench still passes, and never in any run of
release 2.1. The ``gap_edge`` runs aim at the scheduler's limit. With gaps
of 69 one pilot pass starts exactly 541 cycles after the received pass, the
last cycle allowed, and the inverse pass still finds the input free. With
gaps of 70 one becomes due at 542 cycles and waits. With the limit moved to
542 (fault ``pilot_latest_542``) that pilot pass starts and the assertion
fires, since the inverse pass then waits one cycle. The ages were read with
a probe in the scheduler during the runs, which the tree does not keep.

Trace comparison with release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make trace-compare`` compares release 2.0's RTL (the copy that ``make
release-2.0`` takes from its commit) with this tree's over the locked
bench, the extra benches and ``pilot_stop``, 23 runs, as described for
release 2.0 below. The symbol port run is left out, since its clock events
and register reads follow what it reads from the design, so the two RTLs
get different inputs. Besides ports, ``tests/trace_differences.txt`` may
list a group whose records differ in number (``sym records``) and a run
that fails on the reference (``reference verdict``), and the comparison
fails on a listed run that it does not run. Fifteen runs are equal at every
port and edge. The listed differences, each also failing the comparison
when it no longer occurs:

.. list-table::
   :header-rows: 1

   * - Runs
     - Differences
     - Reason
   * - ``resets``, ``reset_sweep``
     - symbol port for a few clk_sym edges at each symbol reset, up to
       three more symbols taken, ``axi_rdata`` of ``STATUS`` in
       ``reset_sweep``
     - the symbol domain's reset asserts at the 2nd or 3rd clk_sym edge
       after the request, and ``sym_run`` and the core's discarding follow
       the request at once (specification, Resets and Symbol FIFO)
   * - ``backpressure``, ``retune``, ``gap``, ``backlog``
     - symbol port, the symbols leaving earlier
     - a late pilot pass waits behind the inverse pass (specification,
       Scheduling)
   * - ``retune``, ``gap``, ``backlog``
     - the reference run fails
     - the bounds that these runs check

Checks of release 2.0
---------------------

Release 2.0 keeps release 1.5's function at every port and in every cycle
and gates the core clock by activity (specification, Clock gating). The
testbench, its cases and its runs are release 1.5's and run unchanged.
Release 2.0 adds a comparison of every run with release 1.5's RTL, a
simulation of one capture cycle, a unit bench of the gates, three faults and
some checks of the new layout.

Trace comparison with release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 2.0, ``make trace-compare`` (``scripts/trace_compare.py``) ran
every run of the locked bench, the four extra benches and ``pilot_stop``,
17 runs in all, on release 1.5's RTL and on the release's, in the
simulator, with the monitor
``tb/fde_tb_trace.sv`` bound into ``fde``. Release 1.5's RTL is taken from
the copy that ``make release-1.5`` leaves. The monitor records every output
of each clock domain at both edges of its clock, one line whenever a value
changes, records every output on clk_scan while test_mode is high, and
closes the trace with each clock's edge counts. The comparison fails on
any difference in a value or in the time of an edge, on a run that does not
end in BENCH PASS on either side, on a missing trace, on a trace without its
closing counts (a run cut off), and on an output of either RTL or of the
interface's port table that the monitor does not trace on its clock. Values
unknown on both sides are listed and not compared. The 17 runs take 45 s on
4 threads.

On release 2.0's RTL 16 of the 17 runs are equal at every port and edge.
The ``registers`` run differs on ``bist_rdata`` in 124 of its 128 BIST
reads, all of macro 2 (the 128-word delay line), in words that BIST had not
written. Release 1.5 wrote idle data into the delay lines in every cycle,
and release 2.0 writes them only while their stage works, so the unwritten
words hold other values. The specification never defined them (section
Clock gating, Delay lines). This is the one listed difference of release
2.0, and ``make trace-compare`` fails on that run.

The comparison was seen to fail on two faults planted in copies of release
1.5's RTL, on which every run of the testbench still ends in BENCH PASS:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Seen
   * - the chip-restart bit of the interrupt set one clk_axi cycle late
     - ``reset_sweep`` differs (``irq: reference 1, candidate 0, for 2
       edges`` at 1,911.257 ns, and the clk_axi records differ in number);
       16 passed, 1 failed
   * - the core stop gate reopened one cycle late
     - 12 of the 17 runs differ, ``workload`` first at the symbol port at
       298,421 ns with 416 differing edges; 5 passed, 12 failed

Scan capture
~~~~~~~~~~~~

``make scan-capture`` (``scripts/scan_capture.sh``) checks one capture
cycle of the final netlist against the RTL. Eight random patterns are loaded
through all 16 chains of the final netlist (``6_final.v`` with the kit's
cell and SRAM models, no delays), in the order that the chain check writes.
One clk_scan edge follows with test_mode high and scan_en low, and the
chains are unloaded. The RTL's registers are deposited with the same state,
matched to the flip-flops by name through synthesis's word-level reference
of the RTL, and the RTL takes one clk_scan edge. Every chained flip-flop
must then hold the RTL's next state of its register bit, and the outputs
after the edge must agree. The primary inputs are held at the pattern's
values, and the SRAM read data are forced to the same values on both sides,
since the macros are disabled in test mode. RTL register bits without a
flip-flop (80 with release 1.5's netlist) are deposited at their reset value
and not compared, and the check fails when less than 98% of the chained
bits are compared.

The check runs on release 2.0's final netlist in ``make checks``. The results
below are from release 1.5's final netlist against release 1.5's RTL.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - release 1.5's final netlist
     - pass, 79,592 of 79,592 chained bits over 8 patterns and 1,016 output
       bits, all equal to the RTL, in 18 s
   * - one gate changed in the D cone of a flip-flop
     - fail, 1 bit differs (``u_est.noise[5]``, pattern 2)
   * - a flip-flop's D pin tied
     - fail, 5 bits differ
   * - a scan input tied
     - fail in the load (``chain 5 after 622 edges shows 0, expected 1``)
   * - flip-flops renamed
     - fail, 93.89% of the chained bits compared, below 98%
   * - the RTL changed
     - fail, 5 bits differ (``u_eq.u_equalize.common[0]`` among them)
   * - release 2.0's RTL against release 1.5's netlist
     - fail, 84 bits differ and 95.47% compared, with 451 flip-flops on no
       register of the new RTL (the wrapper registers that release 2.0
       drops)

Gating unit bench
~~~~~~~~~~~~~~~~~

``tb/unit/gating`` holds the two unit runs of the specification's section
Clock gating, Verification (``bist_switch`` and ``idle``, see `Benches`_).
Each has copies that must fail, built by its ``bench.sh``, since the changes
they make alter no port value and the testbench cannot see them (see
`Faulty inputs`_).

Faults of the sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``faults`` check applies each patch to a copy of the project and
requires the failure. From release 2.0 the scheduler faults are planted in
``rtl/`` itself, which now holds release 1.5's RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Required failure
   * - ``port_gate_early``
     - ``tests/faults/gate_late.patch``: the port gate of every single-port
       512x32 wrapper without ``men_last``, so it closes one edge early and
       the read data of a read that no request follows are never taken
     - the locked bench: ``Assertion failed in
       fde_tb.dut.u_pilot_mem.read_data_taken``, and without the assertion
       a BENCH FAIL of the decoder's checks
   * - ``release_1_3_scheduler``
     - ``tests/faults/sched_settling_1_3.patch``: release 1.3's settling
     - ``make unit UNIT_FLAGS=core``: ``FAIL sched_standins/long_down``
   * - ``release_1_4_scheduler``
     - ``tests/faults/sched_turns_1_4.patch``: release 1.4's count of
       turns, without ``halt_seen``
     - ``make unit UNIT_FLAGS=core``: ``FAIL sched_standins/long_withdraw``

Runs that must fail on earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each target builds this tree's testbench with the named runs alone, runs it
under sign-off's bench on an earlier release's RTL and requires the failure
line. Changed in release 2.0: the RTL comes from the copies that ``make
release-1.5`` leaves under ``build/release-1.5`` (the commit's own ``rtl/``
for release 1.1, the scan ECO's sources for release 1.3 and the metal ECO's
for release 1.4), not from patches of this repository. All four targets are
in ``make checks``. ``make stop-runs`` runs ``withdraw`` and ``pilot_stop``
with the probe on this tree's RTL, in CI.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - RTL
     - Required failure
   * - ``make long-stop-base``
     - ``long_stop``
     - release 1.1
     - ``WINDOWS_SKIPPED reads 0 after a stop of 1026 groups``
   * - ``make long-phase-base``
     - ``long_phase``, ``withdraw``
     - release 1.3
     - ``stop 1 (1024 groups): WINDOWS_SKIPPED rose by 0`` and
       ``withdrawal 11: WINDOWS_SKIPPED reads 1536``
   * - ``make stop-runs-base``
     - ``withdraw``, ``pilot_stop``, with the probe
     - release 1.4
     - ``withdrawal 11: WINDOWS_SKIPPED reads 1536`` and ``BENCH FAIL
       probe: 3 restart windows took a pilot pass made before the stop``
   * - ``make scan-chains-base``
     - the chain check on release 1.2's layout
     - release 1.2
     - 133 flip-flops in no chain

Checks of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail
   * - views against sign-off (``make check-views``)
     - flat timing of the views (netlist, sign-off's SPEF, the mode's
       constraints) in func, shift and capture at the slow, typical and
       fast corners must give sign-off's worst setup and hold slack within
       10 ps
     - on release 1.5's layout with its own sign-off's extraction the 12
       figures of func and shift agreed within 0.0 to 5.7 ps, and a first
       bound of 5 ps failed on shift setup at the slow corner (15.917 ns
       flat against 15.911 ns). Capture failed there, since release 1.5's
       report has no capture figures
   * - spare stock (``scripts/spare_stock.tcl``)
     - every point of every row, 10 um apart, must lie within 150 um of a
       spare group with every cell free; writes ``spare_stock.csv``
     - no failing run recorded. By the same measure release 1.5's layout
       has a point 327.0 um from such a group (run metal-eco-2)
   * - scan chains (``scripts/check_scan_chains.tcl``)
     - as before, and also each chain's wire (the Manhattan length of its
       links, port to port) and the longest link, as a record
     - the figures are no verdict. Release 1.5's RTL placed by release
       2.0's flow gave 339 mm of chain wire and a longest link of 1.46 mm,
       against 384 mm and 2.8 mm on release 1.5's layout
   * - clock-path slew (``scripts/check_clocks.tcl``)
     - the slew at every pin of the clock trees in each of the three modes
       at both corners, against the constraints' 0.5 ns
     - no failing run recorded

Mutants and coverage of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutants on release 2.0's RTL caught 27 of 30 over all modules
(release 1.5: 29) and 18 of 20 in control logic. The survivors of the first
draw are mutant 14 (``~test_mode`` stuck at 1 on ``MEN`` of the 128-word
delay line, which no longer requests in test mode, so the locked bench
cannot reach it; the unit run ``infra/tb_sram`` catches it with 73 errors,
but sign-off counts only the benches of the top), mutant 19 (the feed's
pilot step, equivalent as in release 1.5) and mutant 29 (stage 1's delay
line read request stuck at 1). The survivors of the control draw are mutant
97 (the equalizer's gate enable partly stuck open) and mutant 104 (the
scheduler's lag-wait term, a survivor of release 1.5 too). Mutants 29 and
97 change only power, and sign-off's proof did not decide them, so they stay
survivors. The unit run ``gating/idle`` catches both. Coverage is 99.723% of
lines (release 1.5: 99.721%) and 99.191% of branches (99.181%), with the
same two arms excluded.

Checks of the ECO
-----------------

The four sections below belong to releases 1.2 to 1.5, built as ECOs on the
layout before them. From release 2.0 their scripts and targets are those of
release 1.5's commit (9cb5ca7). ``make release-1.5`` unpacks that commit
under ``build/release-1.5`` and runs its ``make metal2-eco``, which rebuilds
the five layouts in turn, each ECO from the final DEF of the release before
it, checked against its MD5. It then checks all five final DEFs against
their MD5s. Of the other targets named below, ``make long-stop-base``,
``make long-phase-base``, ``make stop-runs``, ``make stop-runs-base`` and the
scan chain checks are also this repository's (see `Runs that must fail on
earlier releases`_), and the rest run only in that copy's own make.

Release 1.2 is built as a functional ECO on release 1.1's layout (``make
eco``), and four checks of the project's own go with it.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail
   * - start layout
     - before the ECO, the final DEF that the flow rebuilt from release 1.1's
       sources must have the MD5 of release 1.1's (commit 46cdba8)
     - with a wrong sum given (``ECO_BASE_DEF_MD5`` of zeros): ``eco:
       build/flow/6_final.def is not the final DEF of commit 46cdba8``
   * - ``make eco-equivalence``
     - the equivalence checker proves the ECO's database (``5_eco``, scan
       outputs left out, ``scan_en`` at 0) equal to the patched RTL; it
       proved it in 26 s. The patch takes a net of the database wherever
       its signature in bit-parallel random simulation matches and it reads
       no register that the new net does not, which is a heuristic, so this
       proof and sign-off's ``equiv`` and ``rtl`` are what judge the patch
     - on a patch without the reconnection of ``restart_owed``: ``REJECTED
       (exit 3): candidate-undriven-net``
   * - ``make long-stop-base``
     - builds release 1.2's testbench with the ``long_stop`` run alone
       against release 1.1's RTL and requires the run to fail on the skip
       count after the stop (``WINDOWS_SKIPPED reads 0 after a stop of 1026
       groups``); in CI
     - against release 1.2's RTL, where the run passes, the check reports
       that the run did not fail
   * - ``eco/eco_report.py``
     - counts cells added, removed, resized and moved and nets rerouted
       between the start and final DEF, and lists the added cells for the
       layout picture; sign-off's ``frozen`` check gives its own counts
     - not seen to fail; it stops on a component line that it cannot read,
       as it did on the first DEF with ``+ SOURCE DIST``

Coverage of releases 1.2 and 1.3 leaves out three arms of the scheduler by
``[[coverage.exclude]]`` in the sign-off configurations: the whole-turn
count one up and one down, which only a stop released within a few cycles
of a group's completion reaches, and the saturation of ``WINDOWS_SKIPPED``,
which takes 2\ :sup:`32` windows. No top-level run reaches them in
reasonable time. The unit bench reaches all three: ``long_race`` the upward
arm, ``long_down`` the downward one (a listed miss of releases 1.2 and 1.3)
and the sched bench's ``saturation`` run the saturation. A sign-off run of the function
checks of release 1.2 before the exclusions gave 99.50% of lines and 98.77%
of branches, below release 1.1's 99.71% and 99.16%; the README gives the
figures with them.

Checks of the scan ECO
----------------------

Release 1.3 is built as a scan ECO on release 1.2's layout (``make
scan-eco``), and these checks of the project's own go with it.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail
   * - scan chains (``scripts/check_scan_chains.tcl``, in ``make checks``)
     - traces every chain of the final database from ``scan_in[i]``
       through scan data pins, buffers, delay cells, inverter pairs and
       lockup latches to ``scan_out[i]``, and fails on a flip-flop in no
       chain, a chain that forks, inverts or ends elsewhere, a domain
       change without a lockup latch, a chain ending on a synchronizer's
       first stage, and a first stage that drives anything but its own
       second stage. A spare flip-flop counts as free only while its clock
       and data are on its group's ties. It writes the chain table of the
       integration notes (``scripts/chain_table.py``)
     - on release 1.2's layout (``make scan-chains-base``, also in ``make
       checks``, which requires exactly this failure): 133 flip-flops in no
       chain, among them ``u_clkrst.idle_groups[0]``, and the two first
       stages of ``u_clkrst.u_run_sync`` leading on to other flip-flops;
       release 1.1's layout fails on the latter alone. On a first release
       1.3 layout whose stitch knew synchronizers by the cell driving them,
       eight first stages followed by new flip-flops, the new
       synchronizer's own among them. On release 1.3's
       layout with ``spare_0_4_2_flop`` clocked by clk_core:
       ``flip-flop spare_0_4_2_flop (sg13g2_sdfrbp_1, clk_core) is in no
       scan chain``
   * - start layout
     - before the scan ECO, release 1.2's final DEF, rebuilt by the flow
       and the functional ECO, must have the MD5 of commit e78138a
     - with a wrong sum given (``SCAN_BASE_DEF_MD5`` of zeros): ``scan eco:
       build/eco/6_final.def is not the final DEF of commit e78138a``
   * - ``make scan-equivalence``
     - the equivalence checker proves the scan ECO's database (``5_eco``,
       scan outputs left out, ``scan_en`` at 0) equal to release 1.2's RTL
     - a first layout whose new scan enables had joined the nets of the
       clock gates' test enables, which come from test_mode:
       ``NOT-EQUIVALENT``, first difference at ``axi_rdata[13]``
   * - scan-sim
     - the shift through every chain with the lengths of the scan ECO's log
     - with chain 3 given its release 1.2 length on a release 1.3 netlist
       whose chain 3 held 631: ``chain 3 after 620 edges shows x,
       expected 0``
   * - listed misses (``miss`` in ``scripts/unit_tests.sh``)
     - a run listed as a miss of the design must still fail, on its
       recorded line; it is reported as ``MISS`` and does not fail the
       suite, and it fails the suite once it passes or fails otherwise
     - with the recorded line of ``long_down`` changed to ``expected
       1025``: ``FAIL sched_standins/long_down ... no longer fails as
       listed``
   * - scan ECO on its own result
     - ``eco/scan_edit.tcl`` run on release 1.3's final database must find
       nothing to do
     - not a failing check; it reported 0 flip-flops in no chain, 0
       stitched and the same chain lengths

Checks of the metal ECO
-----------------------

Release 1.4 is built as a metal-only ECO on release 1.3's layout (``make
metal-eco``), and these checks of the project's own go with it.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail
   * - start layout
     - before the metal ECO, release 1.3's final DEF, rebuilt by the flow
       and both earlier ECOs, must have the MD5 of commit a86c417
     - with a wrong sum given (``METAL_BASE_DEF_MD5`` of zeros): ``metal
       eco: build/scan/6_final.def is not the final DEF of commit a86c417``
   * - ``make metal-diff``
     - the registers whose inputs the patched RTL's netlist computes
       otherwise than release 1.3's database, by the signatures of release
       1.2's patch script (``build/metal/metal_diff.rpt``). It lists the
       inputs of ``axi_rdata[5]`` and ``[6]``, ``blank_owed``,
       ``restart_owed``, the settle count and the 32 bits of
       ``WINDOWS_SKIPPED``, 39 in all, and the 137 gates that a full copy of
       their cones would take
     - not a failing check; on release 1.3's RTL it finds nothing to
       reconnect
   * - gate list on spare cells (``eco/metal_edit.tcl``)
     - maps each gate of ``eco/fde_1_4_gates.txt`` onto a free spare cell
       of the nearest group, and stops on a kind with no free cell, a pin or
       instance that the list names and the database lacks, or a line it
       cannot read
     - on the first run, the database refused to disconnect the pins of the
       spare cells and their tie nets, which are dont_touch; the script now
       lifts that around each connection
   * - ``make metal-equivalence`` (in ``make checks``)
     - the equivalence checker proves the metal ECO's database equal to
       release 1.4's patched RTL
     - on a gate list for the first fix of R11-1 that cleared the stop
       controller's hold enable after its inverter and missed bit 7, which
       takes it before: no proof after 11 minutes, with bit 7 of the count
       named as the point that differs and ``eco_cell_180`` as the cell to
       mend (the tools' notes quote the checker's diagnosis)
   * - ``make long-phase-base`` (in CI)
     - builds release 1.4's testbench with the ``long_phase`` and
       ``withdraw`` runs alone against release 1.3's RTL and requires both
       to fail on their skip counts
     - with release 1.4's RTL in place of release 1.3's (``make
       long-phase-base SCAN_SRC=build/metal/src``): ``long-phase-base: the
       long_phase run did not fail on release 1.3's skip count``
   * - ``make withdraw-miss`` (release 1.4's ``make checks``)
     - builds release 1.4's testbench with the ``withdraw`` run alone
       against release 1.4's RTL and requires it to fail on its recorded
       line, the listed miss of review R11-1. Release 1.5 fixes R11-1, and
       ``make stop-runs-base`` and the fault ``release_1_4_scheduler``
       replace this check (see `Checks of the second metal ECO`_)
     - on a copy of release 1.4's RTL with the first fix of R11-1 (the
       controller's count restarted on a withdrawn request, taken out for
       R12-1), given as ``METAL_SRC``: ``fail: the withdraw run no longer
       fails as listed on release 1.4's RTL``
   * - fault ``release_1_3_scheduler`` (sign-off's ``faults``)
     - release 1.3's scheduler planted in a copy of the project; the core
       unit bench must fail on ``long_down``
     - this is itself the failing input; sign-off requires the failure
   * - ``eco/mask_table.py``
     - compares each GDS layer of the final layout with release 1.3's
       (XOR of the flattened shapes) and writes the mask table of the run
       record
     - not a failing check
   * - spare stock (``scripts/spare_stock.tcl``) and ``make metal-paths``
     - the spare cells left after the fix, and the worst setup and hold
       paths through the used spare cells in both modes at both corners
     - not failing checks; the figures go into the run record

Checks of the second metal ECO
------------------------------

Release 1.5 is built as a second metal-only ECO on release 1.4's layout
(``make metal2-eco``). Besides five spare gates it takes a spare flip-flop
(``sg13g2_sdfrbp_1``) for the scheduler's new register ``halt_seen``, whose
clock, reset and scan chain are joined by metal. These checks of the
project's own go with it.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail
   * - start layout
     - before the ECO, release 1.4's final DEF, rebuilt by the flow and the
       three earlier ECOs, must have the MD5 of commit e5c208e
       (81164129300256cb366743d60245dda6)
     - with a wrong sum given (``METAL2_BASE_DEF_MD5`` of zeros): ``metal
       eco: build/metal/6_final.def is not the final DEF of commit e5c208e``
   * - ``make metal2-diff``
     - the registers whose inputs release 1.5's netlist computes otherwise
       than release 1.4's database, by the signatures of release 1.2's
       patch script, as for release 1.4 (``build/metal2/metal_diff.rpt``)
     - not a failing check
   * - gate list on spare cells (``eco/metal_edit_flop.tcl``)
     - maps the six cells of ``eco/fde_1_5_gates.txt`` onto free spare
       cells. The flip-flop takes its clock from the nearest leaf of the
       clock tree of the scheduler's ``halted`` register, its reset from the
       nearest driver of that register's reset tree, and a place in a scan
       chain of that clock. The five gates are the flip-flop's load
       multiplexer, the ``turned`` term with ``halt_seen``, the clears of
       the pilot and jump flags and bit 4 of the ID. The script stops on a
       kind with no free cell, a flip-flop without its data, clock or reset,
       a pin or instance that the database lacks, a chain that the stitch
       breaks, routing violations left, or a line it cannot read
     - with every other net's wiring held, the route stopped on eight
       violations at the pins of the used spare cells: ``metal eco: 8
       routing violations left (eco_drc.rpt)``. Its room check refused a
       clock leaf given 0.58 pF more (0.619 pF against its 0.6 pF limit),
       and a flip-flop line without its clear or with the kind
       ``sdfrbpq`` stopped the script
   * - ``make metal2-equivalence`` (in ``make checks``)
     - the equivalence checker proves the ECO's database (``5_eco``, scan
       outputs left out, ``scan_en`` at 0) equal to release 1.5's patched
       RTL, with the spare flip-flop under the name of the register that it
       holds. It gave EQUIVALENT
     - against release 1.4's RTL, the same database: ``NOT-EQUIVALENT``,
       with the checker's diagnosis naming ``spare_0_3_0_and_or``
       (``metal_eco_id_bit4``) as the cell to mend
   * - scan chains (``scripts/check_scan_chains.tcl``, in ``make checks``)
     - the spare flip-flop that holds ``halt_seen`` no longer has its clock
       and data on its group's ties, so it counts as a design flip-flop and
       must sit in a chain of clk_core
     - not run again for release 1.5. On release 1.3's layout with
       ``spare_0_4_2_flop`` clocked by clk_core it reported the flip-flop
       in no chain (see `Checks of the scan ECO`_)
   * - scan-sim
     - the shift through every chain, with release 1.3's chain lengths and
       the length that the ECO's log gives the chain that took the spare
       flip-flop (``eco/chain_report.py``)
     - with release 1.3's length of chain 4 (624) on release 1.5's
       netlist: ``SCAN SHIFT FAIL: 31 mismatches``
   * - ``make metal2-unit`` (in CI)
     - the unit benches in release 1.5's copy, among them the six runs of
       the core bench with the stop controller (see `Long stops with the
       stop controller`_)
     - on release 1.4's RTL (core, sched and infra benches): ``== 21
       passed, 0 listed misses, 3 failed in 615 s``, with ``FAIL
       sched_standins/long_withdraw`` and the two ``tb_sys`` runs failing on
       the ID, as expected
   * - ``make stop-runs`` (in CI)
     - builds release 1.5's testbench with ``withdraw`` and ``pilot_stop``
       alone and the scheduler probe bound in, against release 1.5's RTL.
       Both runs must end in BENCH PASS, and the probe must print ``probe: 1
       halt unseen by the stop controller`` and ``probe: 5 stops counted
       turns, 5 with the restart window's pilot pass held from before the
       stop, 0 restart windows without a pilot pass of their own``
     - the probe of ``withdraw`` in a testbench copy aimed at the other
       completion phase, where the port checks passed: ``BENCH FAIL probe:
       the withdrawals met the halt edge 0 times, expected once``. With
       both runs on release 1.4's RTL (``STOP_RUNS_FLAGS`` with ``--rtl``
       release 1.4's copy): ``fail: withdraw or pilot_stop did not pass on
       release 1.5's RTL``
   * - ``make stop-runs-base`` (in ``make checks``)
     - the same two runs against release 1.4's RTL, which must fail.
       ``withdraw`` must print ``withdrawal 11: WINDOWS_SKIPPED reads
       1536``, and ``pilot_stop`` ``BENCH FAIL probe: 3 restart windows took
       a pilot pass made before the stop``
     - with release 1.5's RTL given in place of release 1.4's
       (``METAL_SRC`` a copy of release 1.5's sources): ``fail: withdraw
       did not fail on release 1.4's skip count``
   * - fault ``release_1_4_scheduler`` (sign-off's ``faults``)
     - ``tests/faults/sched_release_1_4.patch`` plants release 1.4's count
       of turns, without ``halt_seen``, in a copy of the project, and ``make
       metal2-unit UNIT_FLAGS=core`` must say ``FAIL
       sched_standins/long_withdraw``
     - this is itself the failing input. It gave ``== 17 passed, 0 listed
       misses, 1 failed in 570 s``
   * - fault ``release_1_3_scheduler`` (sign-off's ``faults``)
     - ``tests/faults/sched_release_1_3_in_1_5.patch`` plants release 1.3's
       scheduler in a copy of release 1.5, and the core unit bench must
       fail on ``long_down``
     - this is itself the failing input, whose failure sign-off requires
   * - ``eco/mask_table.py``, spare stock and ``make metal2-paths``
     - the mask tables against release 1.4's and release 1.3's GDS, the
       spare cells left, and the worst setup and hold paths through the used
       spare cells and into the registers whose logic changes, before and
       after, in both modes at both corners
     - not failing checks. The figures go into the run record

Unit testbenches
----------------

Each unit was tested on its own while its RTL was written, and those
testbenches are kept in ``tb/unit/``, one folder a unit. They are
self-checking, run in four states and end with their own pass line.
``make unit`` (or ``scripts/unit_tests.sh``) builds and runs them all in
``build/unit/``, with at most three threads. A run passes only when the
simulation exits cleanly, prints its pass line and prints no failure, so a
missing vector file or a failed build fails it. ``UNIT_FLAGS=--full`` adds
more seeds and clock ratios, the mutants and the older RTL versions. Names can
be given to run some benches alone (``scripts/unit_tests.sh fft rdc``), and
``UNIT_WAVES=1`` keeps a waveform of every run beside its log.

Each folder's runs are in its ``bench.sh``. A new bench is a folder with its
``bench.sh`` and one line with the folder's name in the list at the top of
``scripts/unit_tests.sh``. The file runs inside the script, so it can declare
locals and return early, and it finds the folders in ``ROOT``, ``RTL``,
``TB``, ``CASES`` and ``OUT``, the mode (``short`` or ``full``) in ``MODE``
and the kit's models in ``KIT_CELLS``, ``KIT_SRAMS`` and ``WRAPPERS``. It
builds with ``build_or_fail NAME TOP FILES...``, which leaves
``$OUT/NAME/sim``, and judges with ``run``, ``expect_fail`` and ``status``. A
build takes ``-DNAME=VALUE`` and ``--random-start=MODULE,...``. A run takes
``--seed=N`` first and then the bench's plusargs. For example::

   build_or_fail chip_in tb_chip_in $RTL/fde_pkg.sv $RTL/fde_chip_in.sv $TB/core/tb_chip_in.sv || return 1
   run chip_in/run "^PASS tb_chip_in" $OUT/chip_in/sim
   expect_fail chip_in/break "^FAIL tb_chip_in" $OUT/chip_in/sim +break=1

The memories are the project's wrappers around the kit's functional SRAM
models, and the clock gates and muxes are the kit's cell models, both read
from ``$PDK_ROOT`` with ``FUNCTIONAL`` defined. Where a bench preloads a
memory, it writes the kit model's array directly. The kit's 2P model does not
flag a write and a read of one word in the same cycle, so the FFT and
spectral benches watch the macro pins for that themselves.

Vectors come from the committed cases or from the reference model at run
time: the FFT stimulus (``make_vectors.py``, ``case_vectors.py``), the
inverse-pass chips of the spectral bench (``make_chips.py``), the scrambler's
code chips and the despreader's windows (``make_vectors.py``,
``make_windows.py``).

Benches
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 14 16

   * - Bench
     - Checks
     - Time
     - Findings
     - Result
   * - fft (``tb_fft``)
     - 26 passes from the model (every input class, gaps of 0 to 1,000
       cycles, forward and inverse back to back) and the committed FFT cases,
       every output bit for bit with its pass code and tag, a fixed latency
       (529 cycles), no unknown output, no 2P collision in the 256-word delay
       line; ``--full`` adds two other shift schedules
     - 6 s
     - DR-03, R2-1 (pilot pass)
     - pass
   * - spectral (``tb_spectral``)
     - fde_est, fde_weight and fde_eq on the unit vectors with a gated clock
       (20% of cycles stopped) and gaps in the stream: Z, H, the noise sums,
       every weight of 356 sweeps, E and the inverse-pass chips with their
       half-word masks; the restart window writes zeros; a correction
       window of the workload channel turned by 135 degrees (H and N held
       and nothing written in its pass, the phase sum, phi, then every
       turned H written back in bin order by its sweep and every weight
       formed from it); six sweeps of 512 bins with their own phi; fixed
       latencies; two scheduling violations must fire an RTL assertion
     - 10 s
     - DR-08, DR-13, R3-2, R4-2, R4-6, R5-2
     - pass
   * - spectral (``tb_phasor``)
     - fde_phasor alone on 222 phase sums: the angles 0, 0.5, 90, 120, 150,
       180, -90 and -135 degrees, A = 0, the corners of the range, small and
       random sums, against the model bit for bit, with a fixed latency of
       26 cycles
     - 1 s
     - R4-2, R4-3
     - pass
   * - despread (``tb_scramble``)
     - jump length, pilot and despreader code chips of 14 seeds and code
       indices (0, 1, 255, 256, 510 and 511 among them) against the model,
       with the gate closed in a quarter of the cycles and a push and pop in
       one cycle
     - 5 s
     - DR-02, R3-8
     - pass
   * - despread (``tb_despread``)
     - the scrambler, despreader, arbiter, equalized-spectrum memory and
       symbol FIFO on the echo case's windows and 12 random ones (every
       shift, odd enable masks, code indices 0 and 511), every symbol at the
       port bit for bit, 192 reads and one ``dsp_done`` a window, at
       sym_ready 100% and 10% and two symbol clocks; ``--full`` adds 60% and
       a 60 ns symbol clock
     - 25 s
     - R2-1, DR-14
     - pass
   * - despread (``tb_fifo``)
     - random clock ratios: full rate (a run of at least 300 symbols back
       to back where clk_core is the faster clock), back
       pressure, a core soft reset alone in traffic (nothing lost), a symbol
       reset alone, a symbol-clock stop inside a core stop, both resets
       together, then por_n; the discard counter; 20 seeds (300 with
       ``--full``)
     - 20 s
     - DR-06, R3-1, DR-14
     - pass
   * - infra (``tb_sram``)
     - the four wrappers with their macros: random traffic on both ports
       against a model, the edge at which a write lands, test_mode blocking
       every access with the read data held, the BIST pins, BIST data read
       back through the functional port
     - 5 s
     - DR-11
     - pass
   * - infra (``tb_bist``)
     - the BIST port with all eight wrappers: words of every macro written
       and read back, each read due exactly four edges after it is sampled,
       back-to-back reads across macros, empty selects reading 0, requests
       ignored with bist_en low or in reset
     - 5 s
     - DR-11
     - pass
   * - infra (``tb_sys``)
     - fde_clkrst with fde_regs: releases on their own clock edges, soft
       resets, the chip domain's reset asserted on a clk_chip edge and its
       assertion and release latencies, releases after a clock stop at the
       stated edges, the stop handshake, clock monitors, BIST hold, every
       register with its reset value, no chip restart event after por_n; a
       second run from a random start state
     - 45 s
     - R3-9, DR-09, R3-10, R3-12
     - pass
   * - core (``tb_chip_in``)
     - chip pairing, buffer addresses and masks, Gray counts changing one
       bit an edge, descriptors and the restart rule with CODE_PHASE
     - 2 s
     - R3-5, R2-2
     - pass
   * - core (``tb_sched``)
     - fde_chip_in, fde_sched, fde_feed and fde_eqmem_arb with the real chip
       buffer and equalized-spectrum memory: line rate, lossless and long
       stops, the late rule, a chip restart, a retune in catch-up, a core
       reset alone, the estimator flags of every received pass (a restart
       only after a core reset), with a slow decoder as a second run; stops
       of 1,015 to 5,000 groups in six more runs, and six runs with the real
       stop controller (see `Long stops in the unit bench`_)
     - 11 s, 8 to 22 s for each long-stop run, 6 to 83 s for each run with
       the controller
     - DR-01, DR-04, DR-05, DR-10, R2-3, R3-2, R11-1, R11-5, R11-7, R12-1
     - pass on release 1.5. ``long_withdraw`` fails on release 1.4
   * - sched (``tb_sched``)
     - fde_sched alone: the window taken after a core reset, the old
       address beside the new count, lateness at 60 words and at a gap of 3,
       the started test, the estimator restarting only after a core reset, a
       correction after a drop and after a skip, the second window held
       back by a correction, a drop during a correction arming another, and
       a drop before the restart window arming nothing
     - 5 s
     - R3-2, R3-3, R3-4, R3-7, R4-1, R4-4, R4-5, R4-8
     - pass
   * - sched (``tb_sched``, ``+saturation``)
     - fde_sched with fde_regs on clk_axi. In each of six stops
       ``WINDOWS_SKIPPED`` is preset through a force, the event of the preset
       is cleared and the stop is released with a chosen count and distance.
       One turn onto 0xFFFF_F000 gives 0xFFFF_F400, onto 0xFFFF_FBFF exactly
       the maximum, and onto 0xFFFF_FC01 the maximum, each with one skip
       event. Two turns onto the maximum leave it there with no event and
       ``irq`` low. A count of 2\ :sup:`32` - 1 with ``d`` = 600 onto 5 gives
       the maximum, with one event for the step and none for the 598 late
       windows after it. Late windows one by one onto 0xFFFF_FFFE stop at the
       maximum with one event
     - 0.1 s
     - R9-4
     - pass
   * - rdc (``tb_rdc``)
     - the chip soft reset and BIST at 244 phases of clk_chip, against two
       copies of fde_chip_in that see the reset 1 ns apart; clock stops,
       soft resets across the clock's return, por_n; 400 back-to-back soft
       resets
     - 8 s
     - R3-12
     - pass
   * - gating (``tb_bist_switch``, release 2.0)
     - fde_bist with the 64x64 and 256x32 wrappers: 15 BIST reads, each in
       the last cycle before ``bist_sel`` moves to another macro or in the
       last cycle of ``bist_en``, every word against what was written
     -
     - R14-1
     - pass
   * - gating (``tb_idle``, release 2.0)
     - the FFT, estimator, lag unit, weight unit and equalizer held idle: no
       gate passes an edge; then a received and an inverse pass, the edges
       that each gate passes, and the delay lines' memory requests only
       while their stage's gate is open
     -
     - R14-9
     - pass

The times in the table are from the earlier two-state builds, most of each
in the build. In four states there is no build to wait for. On three
threads the short run took 45 s (fft 1.5 s, spectral 7 s, despread 33 s,
infra 1 s, core 6 s, sched 0.1 s, rdc 2 s), and ``--full`` 147 s, of which
82 s are the 300 FIFO seeds. With the runs of release 1.5 the core bench
takes about 10 minutes, and the whole short run of release 1.5 gave ``== 55
passed, 0 listed misses, 0 failed in 646 s``.

In the ``core`` bench the FFT, estimator, equalizer, weight unit, scrambler,
despreader and symbol FIFO are stand-ins. Each writes the window number into
its data, so the bench can tell from every word which window the scheduler
chose, which the real units cannot show. Each of those units has its own
bench above.

Long stops in the unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twelve runs of the ``core`` bench (``+long_stops=PLAN``, each in ``make
unit`` and ``scripts/unit_tests.sh core``) stop the core for whole groups
while the line runs at full rate. In the six below the bench stands in for
the stop controller and keeps the count of the specification's section Long
stop itself: the lowest bit of the group count through two clk_axi stages
(clk_axi is clk_core halved), each change counted while ``core_idle`` is
high, restarted when it rises. The other six run the real stop controller
(see `Long stops with the stop controller`_). Each stop of the six below
is asked for at chip 100 of a group, so that ``stop_ack`` falls at chip 332
of it, with that group's window waiting (``d`` = 0), and is released at a
chosen chip of a later group ``C``. After each stop the bench requires:

* the first window taken is ``C - 1``, or ``C - 2`` when the release came
  below word 60 of ``C``, or ``C`` when ``C - 1`` turned late first;
* ``WINDOWS_SKIPPED`` grew by exactly the number of windows from the one
  waiting at the stop to the first one taken;
* that window has the restart flag, the next is blank, and the despreader
  takes them as zeros and the one after as data, with the code index of its
  descriptor;
* every received pass reads its own window's chips from the buffer, so no
  window whose first word was overwritten is processed.

.. list-table::
   :header-rows: 1

   * - Plan
     - Stops (groups written, release point)
     - Release 1.2: first window taken, ``WINDOWS_SKIPPED`` added
     - Release 1.1
     - Time
   * - threshold
     - 1,015, 1,016, 1,017, 1,021, 1,022, 1,023 (chip 200), then 3,000
       cycles
     - ``C`` each time, adding exactly the groups written (1,015 to 1,023);
       nothing for the lossless stop
     - passes, the same figures
     - 22 s
   * - wrap
     - 1,024, 1,025, 1,026 (chip 200), 1,026 and 2,050 (chip 40), then
       3,000 cycles
     - ``C``, +1,024; ``C - 1``, +1,024; ``C - 1``, +1,025; ``C - 2``,
       +1,024; ``C - 2``, +2,048
     - fails, see below
     - 21 s
   * - race
     - 1,024 and 1,023, released as the last group's last chip is presented
     - ``C - 1``, +1,023 and +1,022 (1,023 and 1,022 groups counted idle)
     - passes, the same figures
     - 8 s
   * - several
     - 5,000 (chip 200)
     - ``C``, +5,000
     - fails: ``WINDOWS_SKIPPED 904 (+904), expected 5000 (+5000)``
     - 17 s
   * - restart
     - 1,100 with a chip soft restart after 500; 1,100 with clk_chip stopped
       for 50 us after 500; a core reset 1,100 groups into a stop; 3,000
       cycles; 1,025
     - ``C - 1``, +1,099; ``C - 1``, +1,099; after the reset ``C``, the
       group being filled, and 0; nothing; ``C - 1``, +1,024
     - fails: ``WINDOWS_SKIPPED 75 (+75), expected 1099 (+1099)`` twice, and
       with 1,025 groups after the reset the window taken as an ordinary one
     - 18 s
   * - down
     - 1,024 and 2,048, released as the stop controller counts the last
       group (see below), then 3,000 cycles
     - fails. The scheduler takes a count of 1,024 with ``d`` = 1,023 and a
       count of 2,048 with ``d`` = 1,023, so both stops take the downward
       correction. With 1,024 groups window ``C`` is taken as an ordinary
       window (``window 6 restart flag 0, want 1``, ``WINDOWS_SKIPPED 0
       (+0), expected 1024 (+1024)``), and with 2,048 groups ``C`` is the
       restart window but ``WINDOWS_SKIPPED 1024 (+1024), expected 2048
       (+2048)``. Nothing for the lossless stop
     - not run
     - 10 s

On release 1.1 the ``wrap`` run fails with 25 errors. With 1,024 groups
(``d`` = 0) it waits for window ``C`` and takes it as an ordinary window:
``window 6 restart flag 0, want 1``, ``despread window 6 (zeros 0) in place
0, expected window 6 (zeros 1)``, ``WINDOWS_SKIPPED 0 (+0), expected 1024
(+1024)``. With 1,025 groups it takes ``C - 1`` the same way (window 11,
``+0``, expected ``+1024``). With 1,026 groups released at chip 200 it
restarts correctly and fails only on the count (``+1``, expected ``+1025``).
Released at word 20, with 1,026 and 2,050 groups, it takes ``C - 2`` as an
ordinary window (``window 24 restart flag 0``, ``+0``, expected ``+1024`` and
``+2048``). No received pass read overwritten chips on either release: the
window that release 1.1 takes is always the true window ``C``, ``C - 1`` or
``C - 2``, whose words are still in the buffer. Those runs used a copy of
the bench outside the repository without the ``group_parity`` and
``idle_groups`` connections, built against the RTL of release 1.1.

The threshold and race plans pass on release 1.1 too, as the specification
says a stop shorter than 1,022 groups behaves as in version 1.1. They check
that the count by turns adds nothing there. In the threshold plan the first
window taken is ``C`` every time: the scheduler passes over about 1,015 late
windows at two core cycles each, about 2,030 cycles, and adds a jump and a
pilot pass, so ``C - 1`` turns late before its received pass can start. The specification does not say how fast late windows are passed over.

The ``down`` plan releases each stop as the stop controller of fde_clkrst
would end it if ``stop_req`` fell in the first clk_axi cycle after the last
group is complete. The bench waits for the group's parity bit to change,
lowers ``stop_hold`` at the second clk_axi edge after it (``stop_pending``)
and opens the gate after the third (``stop_ack``), at which its count takes
that group. The chip domain puts the Gray count out one clk_chip cycle after
the binary count whose bit 0 the controller counts, so the scheduler's first
sample, one core cycle after ``stop_ack`` falls, misses that group. Its count
is then one above the distance, and across a multiple of 1,024 that is the
downward correction of the turns. In both stops the Gray count arrived
between the first and the third edge after the gate opened, so ``d``
registered in the third settling cycle is 1,023 while the status that the
first decision uses already shows a distance of 0. The scheduler has counted
the turns for 1,023 and loses 1,024 windows. The Gray count lands before the
third edge unless the group completes less than about 2.7 ns before a clk_axi
edge, so this happens for most phases of clk_chip, and the correction is
right only for the others. The same release was run on the whole block with a copy
of the top-level testbench outside the repository (a stop of 1,024 filler
groups released at the first clk_axi edge after the last is complete). The
scheduler took a count of 1,024 with ``d`` = 1,023, ``WINDOWS_SKIPPED`` read
0 and ``IRQ_STATUS`` 0x2 after the stop, and line window 5 came out as an
ordinary window, so the specification's exact count (section Long stop) is
not met there. The run was a listed miss of releases 1.2 and 1.3 and passes
from release 1.4 on, whose scheduler settles again.

Long stops with the stop controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``+controller`` the core bench instantiates the stop controller of
fde_clkrst with fde_regs, which then drive the stop gate, the held request,
the count of groups and the registered idle flag that the scheduler reads.
They run on a clk_axi of their own, toggled in the time step of the clk_core
edge, so that both domains sample the values from before a shared edge as
they do in the block. A hold on the stand-in despreader lets a case set the
exact core edge of the halt. Every case prints where its aim landed and
fails with ``aim missed`` when it lands elsewhere, and the pass line gives
the simulated time. E0 is the clk_axi edge at which ``stop_ack`` falls.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 12 12

   * - Plan
     - Stops and aims
     - Release 1.4
     - Release 1.5
     - Length
   * - withdraw (R11-1)
     - the halt measured (two edges after the despreader's last symbol) at
       both clk_axi phases, a stop of 600 groups, then 18 cases: requests
       held 1 to 4 clk_axi cycles, the halt on a clk_axi edge and between
       two, the registered request falling 2 or 1 edges before the halt, on
       it, or 1 or 2 after. A request of one cycle cannot halt 2 edges
       before its fall, so that case is left out. Each case prints where the
       halt, the fall and ``stop_ack`` landed, the count, the distance and
       the turns
     - fails on the four on-edge cases (``turns counted 1 times;
       WINDOWS_SKIPPED 1623 (+1024)``, ``window 617 restart flag 1, want
       0``), 12 errors
     - passes
     - 14.9 ms, 6 s
   * - rerequest_1, rerequest_2, rerequest_3 (R12-1)
     - ten stops of 1,024 groups in each run. ``stop_req`` rises 1 ns after
       E0 and is withdrawn 1, 2 or 3 clk_axi cycles later. The last group's
       Gray update is aimed at every edge from E0 - 1 to E0 + 8, and updates
       at E0 + 2 and E0 + 3 give a second settling pass (9 to 10 settling
       cycles). Any new ``stop_ack`` must last exactly one clk_axi cycle,
       and turns are counted at most once
     - passes
     - passes
     - 241.4 ms, 66 to 77 s each
   * - chip_step (R11-5)
     - a stop of 1,023 groups with clk_chip stopped right after the binary
       step of the last group and restarted so that the Gray update lands
       before each edge from E0 + 1 to E0 + 10, 92 to 122 ns after the
       binary step instead of 61 ns
     - passes
     - passes
     - 241.1 ms, 83 s
   * - settle_reset (R11-7)
     - stops of 1,024 groups with a core reset after settling edge 0 to 5,
       and six more that settle twice, with the reset after edges 5 to 10.
       ``WINDOWS_SKIPPED`` is read through fde_regs at the first clk_axi
       edge after the reset and must be 0, the first window taken must be
       the one being filled, and nothing may be counted
     - passes
     - passes
     - 289.6 ms, 81 s

The re-request runs also check the exact ``WINDOWS_SKIPPED``, the restart,
blank and good windows, and that every received pass reads its own window's
chips. On release 1.5 the on-edge case of ``withdraw`` printed::

   halt at 0 on a clk_axi edge for 1 core cycle, stop_ack low; the count 600, registered count 600 and distance 0, turns counted 0 times; WINDOWS_SKIPPED 599 (+0)

and the run ended with ``PASS tb_sched long stops withdraw, 14.9 ms
simulated``. On release 1.4 it ended with ``FAIL tb_sched long stops
withdraw: 12 errors, 15.1 ms simulated``, with ``WINDOWS_SKIPPED`` rising by
1,024 at each on-edge case up to 4695. ``chip_step`` prints its aims as in
``Gray update 2.01 ns before E0 + 4 (planned E0 + 4), Gray update 122.1 ns
after the binary step; settling cycles 5``, and ``settle_reset`` as in
``core reset asserted after edge E0 + 10 and released before edge E0 + 31;
WINDOWS_SKIPPED read 0, its address taken at edge E0 + 32``. The mutant
``turns_unseen_halt`` of ``--full`` (``turned`` without ``halt_seen``) is
caught by ``long_withdraw``.

The checks were seen to fail on these inputs:

.. list-table::
   :header-rows: 1

   * - Plan
     - Bad input
     - Seen
   * - withdraw
     - release 1.4's RTL, and the fault ``release_1_4_scheduler``
     - as above
   * - rerequest_1 to rerequest_3
     - a copy with R12-1's withdrawn first fix (the count restarted on a
       withdrawn request)
     - in the cases with a second settling pass, ``WINDOWS_SKIPPED 3072
       (+0), expected 4096 (+1024)``
   * - chip_step
     - the bench's clock stop left out
     - ``aim missed, the clk_chip stop did not fall between the binary step
       and the Gray update``
   * - settle_reset
     - a copy whose ``WINDOWS_SKIPPED`` has no reset
     - ``WINDOWS_SKIPPED reads x in the first cycle after the core reset``

Four limits remain. The re-request runs never gave a halt that the
controller did not see, because with 3-cycle requests the scheduler halts
again at E0 + 7 between clk_axi edges and gets a normal one-cycle stop, and
shorter requests never halt it, so they cannot fail on release 1.4.
``settle_reset`` applies the core reset to the scheduler directly, so the
controller never sees it. That is harmless, since ``stop_ack`` is already
low while the scheduler settles, but a soft reset through the registers was
not run. The aims rest on the RTL's measured timing (the halt two edges
after the despreader's last symbol, the binary step 91.56 ns and the
Gray update 152.6 ns after the last chip). The bench also keeps two clk_axi
generators. The stand-in's is toggled by a non-blocking assignment, so its
logic samples just after the core edge. It stays so that the earlier runs,
``long_down`` among them, keep their timing.


Unknowns in the unit runs
~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.0 the unit benches ran in two states. In four states every
register and SRAM word starts unknown, except in the random-start runs of
``tb_sys``, where fde_clkrst and fde_regs with the instances below them are
drawn in two states from the run's seed. To find what the two-state runs
could not show, every short run was repeated with ``UNIT_WAVES=1``, and every
signal that was unknown after the bench's resets were released was listed
and traced. The table gives each one found. None is caused by the RTL on a
control signal or an output.

.. list-table::
   :header-rows: 1
   :widths: 14 26 36 10 14

   * - Bench
     - Signal
     - Cause
     - Issue of
     - Action
   * - despread (``tb_fifo``)
     - the 32 FIFO words (``g_word[k].stored``) until each is first
       written, so ``sym_i``, ``sym_q``, ``sym_code`` and ``sym_first`` from
       104 ns to 333 ns
     - ``rst_core_por_n`` started low and never fell, so the asynchronous
       clear of the words never acted, and a word's clock gate opens only
       when it is written
     - bench
     - the reset now starts unknown and falls at 1 ps
   * - core (``tb_sched``)
     - ``fft_valid`` of the FFT stand-in for one cycle at 467 ns
     - ``rst_core_n`` started low and never fell, so fde_feed's ``in_valid``
       stayed unknown until the first edge of ``clk_pipe``, whose gate is
       closed in reset, and the stand-in carried that sample through its
       latency
     - bench
     - ``rst_core_n`` and ``rst_chip_por_n`` start unknown and fall at 1 ps
   * - chip_in, despread, scramble, fft, spectral, sched, core
     - control registers from time 0 to the first edge of their clock (at
       most 30.5 ns, in ``tb_chip_in``), inside reset
     - the same reset without a falling edge; the first clock edge in reset
       clears them
     - bench
     - none, the clock runs through these resets
   * - fft, spectral, despread, core
     - datapath registers (butterfly sums, estimator and equalizer
       products, correlator sums, fde_feed's chip) and SRAM read data, until
       the first valid word reaches them and after the last; the read data
       of write-only ports throughout
     - registers without reset, as the design has them, and SRAM read data
       before a first read
     - none
     - none, no valid or control signal was unknown with them
   * - spectral, both hazard runs
     - fde_est's ``acc_carry`` from 155 ns to the assertion
     - the broken schedule reads channel-estimate words that were never
       written, with their valid high
     - bench, on purpose
     - none
   * - sched, spectral (``tb_phasor``), infra
     - bench variables only: ``last_restart`` and ``last_second`` (never
       used), ``term_re`` and ``term_im`` (driven unknown between cases on
       purpose), ``tb_sys``'s read word before its first read, ``tb_sram``'s
       port B expectation of one-port memories
     - bench
     - bench
     - none

Three other differences came up. ``tb_sys`` from a random start failed with
seeds 2 and 4, where the chip domain left reset 6 clk_chip edges after its
request following the second por_n and the bench allowed 5. The request
synchronizer is held by ``rst_chip_por_n``, so after por_n the request counts
from that release, and the bench now counts so (seeds 1 to 12 pass). The
same check had failed with seeds 5, 7 and 8 in the two-state build, so this
is a fault of the bench and not an unknown. ``tb_rdc`` waited on
``$realtime`` alone, which never wakes in four states, and hung until its
watchdog. It now waits out the time as a delay, and its count of releases
cancelled at their own edge went from 56 to 52 in both simulators, because
the clock now returns at exactly the time asked. ``tb_phasor`` reads ``done``
in the time step of the edge that sets it and prints 27 cycles where the
two-state build printed 26 (the latency in the unit notes). Its check only
requires the same count in every case, so it passes in both.

Faulty inputs
~~~~~~~~~~~~~

The suite runs each faulty input below, those marked ``--full`` only with
``--full``, and a run that passes on one fails the suite.

.. list-table::
   :header-rows: 1

   * - Bench
     - Faulty input
     - Seen
   * - fft
     - one expected output with a bit flipped
     - output 3999 reported
   * - spectral
     - one bit flipped in each of the estimator, sums, weight, equalizer,
       chip, correction-window, correction-sum and rotation expectations
     - all eight runs fail
   * - spectral (``tb_phasor``)
     - one expected phasor with a bit flipped
     - case 2 reported
   * - spectral
     - inverse chips right behind received bins, a sweep inside a received
       pass
     - assertions in fde_eq and fde_est
   * - despread
     - a flipped code chip, a flipped symbol, a corrupted FIFO word
     - each reported
   * - core
     - a corrupted chip of window 3; a despreader read forced onto a
       spectrum write
     - chip reported; arbiter assertion
   * - infra (``--full``)
     - 13 mutants of the wrappers and the BIST port, 27 of the controller
       and register block, run only when their bench passes on the
       unchanged RTL
     - all caught
   * - core (``--full``)
     - one mutant of fde_chip_in (the address copy no longer held), ten of
       fde_sched: no stall of the pipeline, the pilot spectrum taken without
       checking its window, code and kind, no late rule, a status acted on
       before the 5 settling cycles after a stop, no restart owed after a
       core reset, none after a skip, the oldest window started one early,
       the chip memory released at the despreader's start, no whole turns
       taken after a stop (run with ``+long_stops=wrap``), turns taken
       after a halt that the controller did not see (run with
       ``+long_stops=withdraw +controller``)
     - all caught
   * - sched (``--full``)
     - fde_sched as it was before the estimator was kept across chip
       restarts
     - 9 errors
   * - rdc (``--full``)
     - fde_clkrst as it was before the clk_chip synchronizer
     - kept counts split 4 times, 244 assertions away from a clk_chip edge
   * - gating (``bist_switch_late``)
     - the port gates of the 64x64 and 256x32 wrappers without
       ``bist_sel_last``
     - ``FAIL tb_bist_switch: 15 errors in 15 reads``, and the wrappers'
       assertion ``bist_read_data_taken``
   * - gating (``idle_open``, ``idle_line_read``)
     - the equalizer's gate held open, and the 256-word line's read request
       held on
     - ``equalizer gate passed 300 edges`` after the inverse pass, and ``256
       line requested with stage 1 closed``; ``FAIL tb_idle: 2495 errors``

Open failures
~~~~~~~~~~~~~

Release 1.5 has no listed miss, and the unit runs of release 2.0 have none.
Release 2.0 lists the utilization of its layout (54.3% routed against the 52%
target), which the floorplan and utilization checks report as a miss up to
54.8% (floorplan, Outline), and the one difference of the trace comparison, in
the ``registers`` run (see `Trace comparison with release 1.5`_), on which
``make trace-compare`` fails. The top-level run ``withdraw`` (review R11-1)
was the listed miss of release 1.4, which its ``make withdraw-miss`` required
to fail as recorded. It passes on release 1.5, and ``make stop-runs-base``
requires it to fail on release 1.4's RTL. ``sched_standins/long_down`` (core
bench, ``+long_stops=down``) was a listed miss of releases 1.2 and 1.3, where
it lost 1,024 windows, as `Long stops in the unit bench`_ describes, and
passes from release 1.4 on. The sign-off configuration's faults plant release
1.3's settling and release 1.4's count of turns in a copy of the project (from
release 2.0 in ``rtl/`` itself) and require these runs to fail:
``release_1_3_scheduler`` with ``FAIL sched_standins/long_down`` and
``release_1_4_scheduler`` with ``FAIL sched_standins/long_withdraw``. The
``miss`` mechanism of the unit script stays for later use.

Apart from the long-stop runs, the short unit runs pass on the release 1.1
RTL. Two ``--full`` checks fail there (``scripts/unit_tests.sh --full``: 61
passed, 2 failed, 144 s):

* ``sched/former_scheduler`` and its build: the scheduler of release 0 no
  longer fits the unit bench, whose scheduler has five more ports
  (``descriptor_valid``, ``pass_partial``, ``lag_done``, ``sweep_taps``,
  ``dsp_zero``), so the check that the bench catches it cannot run.

Not covered
-----------

* ``long_stop``, ``axi_reset_stop``, ``long_phase`` and ``withdraw`` run
  as extra benches, so sign-off's gate-level simulation and its release run
  leave them out. They run on the RTL in the bench's coverage and mutants,
  ``long_stop`` also against release 1.1's RTL by ``make long-stop-base``,
  ``long_phase`` and ``withdraw`` against release 1.3's by ``make
  long-phase-base``, and ``withdraw`` against release 1.4's by ``make
  stop-runs-base``. ``pilot_stop`` is not in the sign-off configuration, so
  it has no gate-level simulation, coverage or mutants either, and runs on
  the RTL only in ``make stop-runs``, ``make stop-runs-base`` and ``make
  trace-compare``.
* The trace comparison sees the ports alone, so a divergence inside the
  block that reaches no port in any run is not seen. The lockstep
  comparison of internal flags and requests that review R14-7 proposed was
  not built. Gate enables that change only power are left to the unit run
  ``gating/idle``.
* The trace comparison runs in the simulator and sign-off's bench in
  Verilator, so an ordering of events that only Verilator gives is not
  compared.
* Delay-line words that BIST has not written, whose contents differ from
  release 1.5's (the listed difference).
* Faults on the gate enables between their last shared cell and the
  ``GATE`` pin, which scan cannot observe (R14-10), and scan fault coverage
  in general.
* The short clock pulse that an asynchronous assertion of ``rst_core_n``
  can give a gate, whose paths no timing check covers (R14-12).
* The scan capture runs without cell delays, with the primary inputs held
  and the SRAM read data forced, so the capture cycle's timing is left to
  sign-off's capture mode.
* The port checks of ``withdraw`` cannot tell a halt on the clk_axi edge
  from one a core cycle later. Only the probe can, and only ``make
  stop-runs`` binds it, so sign-off's run of ``withdraw`` would pass with a
  missed aim. The aims of ``withdraw`` and ``pilot_stop`` rest on the RTL's
  exact timing, and a later change of the scheduler's timing can make them
  miss their cases.
* The top-level long stop uses filler chips for 1,022 of its 1,026 groups,
  and only one stop length and release point (``d`` = 2, writer at word 20).
  The other lengths, a chip restart or clk_chip stop inside a long stop and a
  core reset inside one are run in the unit bench only. There the stop
  controller's count is modelled in the bench, except in the six runs with
  the real controller.
* A core soft reset through the registers in the settling cycles after a
  long stop. ``long_settle_reset`` applies the core reset to the scheduler
  directly.
* A core reset that begins at the clk_axi edge at which ``stop_ack`` would
  rise (R13-8).
* The window-skipped interrupt after a count by turns is seen only at the top
  level, and ``irq`` itself is not read there.
* Gaps in clk_chip of 8 to 11 clk_axi cycles, which the specification lets
  reset the chip domain or not (R7-7). The review run's catch-up retune
  stops the clock for the shortest gap that must reset it (four chip ticks,
  244 ns); shorter gaps are not run.
* A core stop of 512 to 1,021 groups, where ``(C - n) mod 1024`` passes half
  its range. The unit bench runs 1,015 to 1,023 groups, where every window is
  late and counted one by one.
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
* Unknown values are seen only in four states. Sign-off runs the testbench
  in a two-state simulator, where its checks of unknown outputs cannot fail.
  Of its runs only the stop/restart run is also run in four states, by
  ``make stop-restart``.
* Scan shift and the scan chains, which have their own simulation, and the
  datapath in test mode, where the interface disables the SRAMs.
