Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it and worked concrete cases through it. A
second reading of the plan added the cases R2-1 to R2-3. The changed plan
(the specification, with the pilot delay, group descriptors, the estimator
kept across chip restarts and the gated pipeline) was reviewed again in the
same way, which gave R3-1 to R3-14. A review of the signed-off design gave
P-1 to P-8 and answered the cases R2-4 to R2-6, and its change to the
channel estimate after a restart was reviewed as a plan before it was built,
which gave R4-1 to R4-9. The built phase correction was reviewed in the same
way, which gave R5-1 to R5-3. Release 1.1 replaces the phase correction by
a restart estimate, whose plan was reviewed before it was built and gave
R6-1 to R6-9. Building it changed the plan twice more (the pilot pass held
behind the estimate's own passes, and the chip domain's first-word flag),
and the changed plan was reviewed again, which gave R7-1 to R7-8. Release
1.2 counts the windows of a core stop of any length. Its first plan, a flag
that the chip domain raised after 1,016 groups of stop and a fixed count of
1,023, was reviewed before it was built and gave R8-1 to R8-7. The plan was
then replaced by an exact count in the stop controller, which was reviewed
again and gave R9-1 to R9-5. Release 1.3 puts release 1.2's new registers
into the scan chains by a second ECO, and its plan (the floorplan
document's sections Scan and Spare cells, and the scan ECO's first result)
was reviewed in the same way, which gave R10-1 to R10-6. Release 1.4 fixes
the long-stop miss of releases 1.2 and 1.3 by metal alone, and the changed
specification section Long stop (with the scheduler's RTL change) was
reviewed in the same way before the ECO, which gave R11-1 to R11-12. A
first fix of R11-1 in the stop controller was reviewed again, which gave
R12-1 to R12-5, and was taken out of the release. Release 1.5 fixes R11-1
and R11-6 by a second metal-only ECO, with a spare flip-flop, and its changed
sections Stop and restart and Long stop, the interface's table of requests
that meet and the RTL change were reviewed in the same way before the ECO,
with cycle-by-cycle cases through the controller and the scheduler at every
withdrawal phase, which gave R13-1 to R13-10. None of them was serious, so
no second review of a fix was needed. Release 2.0's plan for activity clock
gating (the specification's section Clock gating and the units document's
section Clock gates) was reviewed against the requirements by a reviewer who
had no part in it, before the RTL changed, with cases worked through each
gate, which gave R14-1 to R14-14. One was serious (R14-1, a BIST read lost
at a change of macro), and five (R14-2 to R14-6) would have been serious
had the RTL taken a path that the plan left open. The RTL took none of those
paths. Release 2.1 repairs two faults of release 2.0, a late pilot pass that
held back the inverse pass and a symbol domain reset that reached the symbol
port off clk_sym. Its changed sections (specification, Scheduling, Resets and
Symbol FIFO; interface, Status and Soft resets; integration notes, When a
clock stops) were reviewed against the requirements by a reviewer who had no
part in them and read no RTL, once the repair was written and before the
layout run, with cycle-by-cycle cases, which gave R15-1 to R15-6. None was
serious. R15-4 changed the RTL once more, and its runs fail without that
change. Every finding below
has its failing case, the fix that the specification now carries, and the
test or run that covers it. Bench runs are named as in the test plan.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - Finding
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-01
     - serious
     - The single-port equalized-spectrum memory was read and written in one
       cycle (received writes against inverse reads, inverse writes against
       despreader reads), and serialising them cost the interval.
     - Accesses serialised; chips written two to a word with half-word masks;
       the despreader reads two chips a cycle.
     - Arbiter assertion on two requests in one cycle; FIGURE block_cycles
       and block_latency_cycles in the workload run.
   * - DR-02
     - serious
     - One scrambling generator had no code source for the despreader of the
       previous window.
     - Two generators loaded by a jump unit from the code index, with a
       two-entry queue.
     - Bit-exact symbols in the workload run, including back-to-back windows
       after a core stop.
   * - DR-03
     - serious
     - With the pilot aligned to the window, conj(H) was anticausal and
       echoes wrapped into the kept chips.
     - Pilot pass of 128 zeros and code delayed by 128 chips (see R2-1).
     - Echo case (1, 64, 100, 127 and 128 chips) in the model check and the
       bench.
   * - DR-04
     - serious
     - After a skipped window the pilot memory held the wrong window.
     - The scheduler records the pilot memory's window and runs the resumed
       window's pilot pass first.
     - Review-cases run: core stop past the lossless bound, symbols good
       from the second window after it.
   * - DR-05
     - minor
     - The lossless stop was given as 4,000 cycles; it is about 3,700.
     - A stop is acknowledged only with no backlog; bound stated as about
       3,700 cycles.
     - Stop/restart run draws core stops up to the bound; review-cases run
       checks skips past it.
   * - DR-06
     - serious
     - FIFO pointers cleared one side at a time made the reader see a full
       FIFO and resend 32 symbols.
     - A side leaving reset loads its pointer from the other side's
       synchronized pointer; only por_n clears both.
     - Stop/restart run with a symbol-clock stop inside a core stop; resets
       run with a core soft reset alone in mid-traffic.
   * - DR-07
     - serious
     - A word-count wrap and a retune or core reset lost the code phase.
     - Code phase follows the group's code index in its descriptor; restart
       alignment by CODE_PHASE (see R2-2).
     - Stop/restart run (retune inside a core stop); review-cases run (long
       core stop, core soft reset alone).
   * - DR-08
     - serious
     - Noise taken from an unknown or stale H after a restart.
     - The restart window writes H = Z and loads NOISE_INIT; its own
       spectrum is written as zeros, so no unknown weight is used.
     - Four-state simulation from power-up; retune cases of the stop/restart
       run.
   * - DR-09
     - serious
     - The AXI soft reset cleared the response of the write that set it.
     - Handshake, soft-reset register, stop controller and monitors are
       outside it; it starts after the B handshake and is held by a counter.
     - Resets run: soft reset write, response, access in the first cycle
       after it, with a core stop in progress.
   * - DR-10
     - serious
     - A retune during catch-up dropped complete windows.
     - Write address, group count and descriptors survive every reset but
       por_n; only the group being filled is rewritten.
     - Review-cases run: retune during catch-up, every complete window
       delivered.
   * - DR-11
     - minor
     - BIST during traffic gave false failures and corrupted P, W and H.
     - Core and chip domains held in reset during BIST; leaving BIST is a
       chip restart and a core reset.
     - BIST run with the chip clock running, then good symbols.
   * - DR-12
     - minor
     - Toggle flip-flops cleared by raw por_n could not meet recovery and
       removal.
     - Each toggle has its own synchronizer fed by por_n alone.
     - Sign-off recovery and removal in every mode.
   * - DR-13
     - minor
     - The noise was 512 times too large.
     - Sum divided by 512.
     - Bit-exact model comparison in the workload run.
   * - DR-14
     - minor
     - Registered valid and ready without a skid buffer halved the symbol
       rate.
     - Two-entry skid buffer at the symbol port.
     - Back-pressure run with sym_ready high, one symbol every clk_sym cycle;
       FIGURE block_latency_cycles.
   * - DR-15
     - serious
     - The unit estimate could not reach 32,000 cells.
     - Units re-estimated; the first synthesis decides NUM_CODES and the
       planned size is corrected if needed.
     - First-synthesis cell count per unit in the run records.
   * - DR-16
     - serious
     - A 2P 512x32 read with a late macro clock had negative slack.
     - Macro clock pins in their registers' leaf cluster and 0.2 to 0.3 ns
       early.
     - Sign-off setup at the slow corner; own script listing each macro's
       clock offset.
   * - DR-17
     - serious
     - SRAM input hold needed up to 2,800 delay cells.
     - Early macro clock, every macro input registered at its pins, about
       1,000 hold cells budgeted.
     - Sign-off hold at the fast corner; hold-cell count in the run records.
   * - DR-18
     - minor
     - The write-to-read gap of an equalized chip was 467 cycles, not 339.
     - Moot after DR-01.
     - The arbiter assertion.
   * - DR-19
     - minor
     - The 64x64 macros' VDDARRAY! pins can be missed by a uniform strap
       pitch.
     - Straps placed per macro.
     - Sign-off macros and grid checks; IR drop.
   * - DR-20
     - minor
     - Macros faced away from their users.
     - Users column and revised sketch.
     - CI floorplan check of macro orientation.
   * - R2-1
     - serious
     - Position i of window g holds line chip 384g - 128 + i and the pilot
       put code chip 384g at position 128, so the reference was aligned, not
       late. An echo at delay 100 then wrapped into equalized chips 412 to
       511, spoiling the last two symbols of every window, and a model
       written from the plan had the same error.
     - The pilot feeds 128 zeros and then code chips 384m - 128 to
       384m + 255 of the group's code index m; the despreader descrambles
       equalized chips 128 to 511 from code chip 384m - 128, so each window
       delivers line chips 384g - 128 to 384g + 255. The generators restart
       inside the window whose code index is 0.
     - Echo case at 100, 127 and 128 chips in the model check and the bench.
   * - R2-2
     - serious
     - After a retune nothing aligned the code with the received chips, and
       the chip domain dropped a clock-phase-dependent number of chips while
       leaving reset.
     - STATUS.chip_run, a first chip on a group boundary once it reads 1,
       and CODE_PHASE giving that group's code index.
     - Stop/restart run (two chip-clock restarts), review-cases run.
   * - R2-3
     - serious
     - In catch-up with the decoder holding back, the first equalizer write
       of the next window could fall on a word that the despreader had not
       read, or in the same cycle as its read.
     - The pipeline enable is held low before any received-pass write while
       the despreader still owes reads of the previous window, whatever the
       address.
     - Arbiter assertion; back-pressure run with long sym_ready holds during
       catch-up.
   * - R2-4
     - serious
     - A retune relocks the front end with a new carrier phase, so the whole
       channel turns by one angle. The kept H equalizes every later window
       turned by that angle, and at full load the windows after a retune fail
       the 90% rule until the filter has converged, about 2**(s+1) windows.
     - The correction window after a chip restart or a skip measures the
       common phase against the kept H and turns H before its own weight
       sweep (see R4-1 to R4-9). A retune to another carrier, which changes
       the multipath too, is not covered and stays a listed miss.
     - Stop/restart run at the workload's full load, two seeds, each retune
       turned by a random phase: every window from the second after each
       retune good. Before the correction both seeds failed (windows after
       each retune 20 to 84 of 84 wrong).
   * - R2-5
     - serious
     - Symbols written just after a symbol-domain release, around the read
       side's pointer load, could be skipped or sent twice.
     - None needed. The core writes nothing into the FIFO from seeing the
       read side's run flag low until it has seen it high for two cycles,
       which is after the load, and then starts at a window's first symbol.
     - Reset sweep run: 20 symbol-clock releases put the first write of a
       window at every core-cycle offset from 0 to 19 after the release,
       taken at the ports, across the pointer load (between 7 and 8) and the
       return to delivery (between 13 and 14). Windows discarded whole up to
       13, delivered whole from 14, none skipped or sent twice. A missed
       offset fails the run.
   * - R2-6
     - serious
     - A retune during a core stop with two windows buffered could drop a
       window that came in one chip-domain run, or start from the window
       spanning the retune.
     - None needed. The rewound writer leaves complete groups and their
       descriptors alone, and the address copy never steps back.
     - Backpressure run: the retune before, inside and after the buffered
       pair. Every window complete in one run delivered good, the spanning
       one never delivered, WINDOWS_DROPPED up by one and WINDOWS_SKIPPED by
       none each time.
   * - R3-1
     - serious
     - Core reset alone with k symbols waiting: the read side saw the release before the reloaded write pointer and delivered 63 stale symbols; a core and symbol soft reset in one write left the FIFO looking 64 - k full.
     - The write pointer and the FIFO words are cleared by por_n alone, so a core reset never moves the write pointer; only the read side reloads, from the synchronized write pointer.
     - FIFO unit tests (core reset alone, both resets together); resets run.
   * - R3-2
     - serious
     - The estimator restarted after a dropped window, so after a retune the first window was zeros and the next one poor.
     - A chip restart drops only the window spanning it and keeps H, N and the weights. Equalizing the restart window with its own estimate was not taken, because after a core reset the requirement on two blocks does not apply and the channel's phase is kept across a retune to the same carrier.
     - Stop/restart run, two seeds; review-cases run.
   * - R3-3
     - serious
     - The window index after a core reset was undefined while the chip domain kept its group count (spurious skips or a long silence).
     - The core takes the window being filled; any gap of 3 to 1,023 groups is late. A stop of more than 1,024 groups wrapped the count and undercounted skips up to release 1.1; release 1.2 counts the whole turns in the stop controller (specification, Long stop).
     - Scheduler unit test; resets run; the long stops of R8 and R9 below.
   * - R3-4
     - serious
     - A stop of 3,200 cycles skipped a window because the next window's pilot pass had not run.
     - The drain runs the next window's jump and pilot pass once its group has started; the lateness test applies until the received pass starts. Bound restated as 3,675 cycles.
     - Stop/restart run draws stops up to the bound; a directed run at the worst phase was lossless to 3,681 cycles.
   * - R3-5
     - serious
     - The write address rewound at a chip restart is a multi-bit Gray step.
     - The Gray copy holds until the writer passes it again, so the core only sees a window as later than it is.
     - Chip-input unit test (one bit per edge); stop/restart run.
   * - R3-6
     - serious
     - Reset values of NOISE_INIT and SYM_SHIFT differed between the documents.
     - Both documents and the RTL take them from the package.
     - Registers run.
   * - R3-7
     - minor
     - The new group count beside the old write address gives an offset of 511 and a false skip.
     - Offsets of 448 to 511 words read as 0.
     - Scheduler unit test, seen to fail without the rule.
   * - R3-8
     - minor
     - The code restart at code index 0 had no carrier through the queue.
     - Each queued state carries its seed and restart flag.
     - Scrambler unit test at code indices 0 and 511.
   * - R3-9
     - minor
     - A domain cannot leave reset two of its edges after its clock returns, since the monitor runs on clk_axi.
     - Latency stated as measured: 3rd or 4th clk_chip edge, 5th or 6th clk_sym edge.
     - Clock-and-reset unit bench.
   * - R3-10
     - minor
     - The interface left open the AXI port during its own soft reset, an interrupt event against a W1C clear, a soft-reset write during a running count and stop_req falling as the gate closes.
     - Each outcome stated in the interface document.
     - Registers and resets runs.
   * - R3-11
     - minor
     - FIFO-full behaviour was unstated.
     - The despreader waits, the pipeline stalls before the next spectrum write, and a stop is acknowledged only once the decoder has drained.
     - Back-pressure run.
   * - R3-12
     - minor
     - The chip soft reset and BIST assert the chip domain's reset asynchronously while clk_chip runs; a kept group count can capture a partial increment.
     - The chip soft reset and BIST pass a two-stage clk_chip synchronizer before the chip domain's reset synchronizer, so the reset asserts just after a clk_chip edge; only the clock-loss flag clears the domain directly, once the clock has stopped. Latencies restated in the specification.
     - Clock-and-reset unit bench: the request at every clk_chip phase against two copies of the chip input that see the reset 1 ns apart, and soft resets across a clock return; seen to fail on the former controller. Resets, reset sweep and BIST runs.
   * - R3-13
     - minor
     - Symbols flushed by a symbol-domain reset were not counted.
     - Stated: up to the FIFO and skid contents are lost uncounted.
     - Resets run.
   * - R3-14
     - minor
     - After por_n the first group always takes code index 0.
     - Start-up procedure stated: write CODE_PHASE, chip soft reset, wait for chip_run, start at a group boundary.
     - Stop/restart run uses the same sequence after each retune.
   * - P-1
     - serious
     - See R2-4: a retune turns the channel by a common phase that the kept
       estimate did not follow, and the stop/restart run was light (three
       data codes, EST_SHIFT 2) with no phase turn.
     - Phase correction in the model, the specification and the RTL; the
       stop/restart run at full load with a random turn at every retune.
     - Stop/restart run, two seeds; model study of same-carrier turns.
   * - P-2
     - serious
     - Cases 4 to 6 of the second reading had no answer.
     - Answered as R2-4 to R2-6.
     - Stop/restart, reset sweep and backpressure runs.
   * - P-3
     - minor
     - signoff/fde.toml listed the weight sweep's valid pipeline as retimed,
       which it is not; the entry only covered an index base of 1.
     - The pipeline is a packed vector indexed from 0, and the entry is
       removed.
     - Sign-off's rtl check pairs the registers by proof.
   * - P-4
     - serious
     - Seven mutants survived real-6's draw.
     - Four are caught by new checks (BIST read-back of the weights, of the
       delay lines after a core reset and after test mode, and stop_ack
       after a repeated stop); three are shown equivalent in the test plan.
     - Bench and bist, registers runs; mutants check.
   * - P-5
     - minor
     - Sign-off takes two crossings on trust: the descriptor slots (other)
       and CODE_PHASE into the chip domain (static).
     - Assertions of both rules in the RTL, each seen to fire on a forced
       violation; the CODE_PHASE rule is stated as the hardware needs it.
     - Every bench run (none fires); forced violations in the test plan.
   * - P-6
     - minor
     - The kit's extra DRC rules had never run, and the configuration said
       that the release run kept them.
     - Comment corrected; make drc-extra runs sign-off's drc with them once
       on the final layout.
     - Runs drc-extra-6 and drc-extra-7 (the final layout): no marker.
   * - P-7
     - serious
     - The abstract blocked the whole rectangle, the notch and TopMetal2
       included.
     - The views script cuts every obstruction to the L, writes an OVERLAP
       polygon that follows it, leaves TopMetal2 free and opens a window at
       each pin.
     - make check-views; runs/abstract.rst.
   * - P-8
     - minor
     - The die's bounding box at RTL freeze is now a locked goal.
     - The lock is copied and the floorplan freezes the die at that height
       whatever the netlist.
     - Sign-off's lock and goals checks.
   * - R4-1
     - serious
     - After por_n, BIST or a core reset given before a chip restart's
       dropped window, the drop armed the correction, so the estimator's
       restart window would also have been a correction window (H held and
       never written, or negated by a phasor of +2048 read as -2048).
     - The restart window takes precedence and clears the correction; drops
       and skips arm it only once the restart window has been processed.
     - Scheduler unit bench (an early drop arms nothing); resets, BIST and
       reset-sweep runs.
   * - R4-2
     - serious
     - A phasor of 2**11 does not fit 12-bit signed parts, so a restart
       without a phase turn could negate H.
     - The phasor has 13-bit parts and A = 0 gives (2048, 0).
     - Phasor unit bench (222 cases, 0 and 0.5 degrees, A = 0).
   * - R4-3
     - serious
     - A vectoring CORDIC without a quadrant step converges only up to about
       99.9 degrees, so 45% of retunes would have kept a large residual.
     - Quadrant step by 90 degrees ahead of the iterations.
     - Phasor unit bench (120, 150, 180, -135 degrees); model check fails
       without the step.
   * - R4-4
     - serious
     - A chip restart inside a long core stop is skipped, not dropped, so the
       descriptor that marks it is gone and no correction would be made.
     - A skip arms the correction as a drop does. Without a retune the
       measured phase is within a few degrees of zero and the correction
       costs one window without a filter update.
     - Scheduler unit bench (correction after a skip); model study (skip
       without retune, no bad window).
   * - R4-5
     - serious
     - Clearing the correction when the rotation started lost a second
       restart dropped before it.
     - The correction is cleared when the correction window's received pass
       starts, so a later drop or skip arms it again.
     - Scheduler unit bench (a drop during a correction arms another).
   * - R4-6
     - serious
     - A rotation after the correction window's despreading, followed by a
       second weight sweep, would have put the next window's last symbol
       2,974 cycles after its last chip (2,800 allowed) and shortened the
       lossless stop.
     - The phase is measured during the correction window's received pass
       (A = sum Z conj(H_old)), and that window's own weight sweep turns
       every H, writes it back and weights from it (see R5-2). No second
       sweep, and interval and latency are unchanged.
     - Workload run (FIGURE block_cycles 1,756, block_latency_cycles 2,350);
       stop/restart run; estimator unit bench (turned H written for all 512
       bins by the sweep).
   * - R4-7
     - minor
     - The symbol-quality rule required the first window after a chip
       restart to be good, which the correction window, still equalized with
       the old phase, cannot be.
     - The correction window is exempt and is not counted towards a first
       good window; the second complete window after each chip restart must
       be good.
     - Stop/restart run, two seeds.
   * - R4-8
     - minor
     - A correction window as the second window after a core reset would
       have skipped the N = meas step.
     - A correction window does not advance the estimator's restart
       sequence.
     - Model check (restarts at every even group); scheduler unit bench.
   * - R4-9
     - minor
     - A faster start-up (filter shift growing with the window count) was
       estimated to bring the first good window at full load to about 5.
     - Not built: the model measured the first good window at 4.1 on
       average (worst 6) without it and 3.3 (worst 5) with it. The workload
       case is stated good from window 7, which lets the stop/restart run fit
       50,000 cycles.
     - Model study (restart_study.py); workload and stop/restart runs.
   * - R5-1
     - minor
     - On a single path at delay 0 or 128 every bin sits at the same place in
       its quadrant. With ``Hr`` saturated to 5 bits, most bins clip to a
       corner from about 30 rms a part at the chip input, and the phase left
       after the correction was 10 to 12 degrees at 48 rms, also after a skip
       without a retune.
     - ``Hr`` widened to 8 bits (products 8 by 8, ``PHASE_SUM_BITS`` 26,
       ``CORDIC_BITS`` 27). The single path now keeps within 2 degrees from 8
       to 58 rms. The specification states the channels and levels that the
       accuracy covers, and a skip turns H by the measurement's error.
     - Model check (single path at delay 0 and 128, phases 22.5 and 67.5
       degrees, 48 rms, turns 0 and 90 degrees, 1.40 degrees at worst);
       restart study.
   * - R5-2
     - minor
     - With a window waiting (after a core stop or a skip) a correction
       window took about 2,180 cycles, against 2,000 a block, because the
       rotation pass (518 cycles) held the only read port of the
       channel-estimate memory before the sweep could reread H.
     - The turn is back inside the correction window's sweep: port B reads
       H, the Z multiplier turns it, port A writes H' back, and a seven-stage
       delay line carries H' to the weight's scaling. The correction costs 21
       cycles of phase sum and phasor, the sweep ends near 1,625, and the
       interval stays about 1,780 in every case.
     - Estimator unit bench (no H written in the pass, H' written for all 512
       bins by the sweep, weights equal to the model, 34 cycles from the
       last bin to done); backpressure run (FIGURE correction_block_cycles
       1,755 with the next window waiting, 2,125 and failing before the fix).
   * - R5-3
     - minor
     - The phasor's stated accuracy of 0.06 degrees fails, for example at
       ``A = (-4227, -869)`` (0.099 degrees).
     - The specification states 0.101 degrees with its parts. Every integer
       ``A`` from ``|A|`` 4,096 to 4,400 gives at most 0.1000 degrees. The
       sweep's stated length is corrected to 529 cycles, with the table to
       match.
     - Model check (every integer A on the ring, 200,000 random A up to the
       full range, against 0.101 degrees and 1.2 in magnitude).
   * - R6-1
     - serious
     - After por_n the pilot pass of window 0 runs at about cycles 518 to
       1,029 with code index 0. A retune at word 100 of group 0 rewinds the
       group and writes it again with another code index, and window 0 would
       then be correlated with the wrong code, so its lags hold no peak and
       the window after the blank window is bad. BIST exit and a retune
       during the next window's group in the steady state do the same.
     - The scheduler keeps the code index and continuity that the pilot pass
       used and runs the pilot pass again when the window's descriptor
       differs at the start of its received pass (Restart estimate).
     - Bench run ``restart_pilot`` (retune inside group 0 after por_n and
       after the next window's pilot pass in the steady state).
   * - R6-2
     - serious
     - Two windows with continuity 0 in a row: the second would have been
       both blank and a restart window, and its received pass would have
       waited for the first one's sweep, about 3,170 cycles, past the
       2,000-cycle interval.
     - Continuity 0 wins over blank. The earlier restart window is abandoned,
       its passes not yet started are cancelled, and the later received pass
       waits for none of them.
     - Bench run ``restart_pilot`` (two chip restarts one group apart, with
       the interval measured at the port).
   * - R6-3
     - serious
     - A full restart window after a skip delivers zeros, and a part of 0
       counts as wrong, so the symbol quality rule failed it although the
       plan counts it as a cost of the skip.
     - Every window that delivers zeros (full restart window and blank
       window) is exempt under Symbol quality.
     - Bench runs ``stop_restart`` and ``resets`` judge with the rule.
   * - R6-4
     - serious
     - With the decoder holding the FIFO full from about cycle 2,100 to 5,000,
       the window equalized before a restart still has chips in the
       equalized-spectrum memory when the window after the blank window
       writes its first bin. The ``pipe_en`` rule looked at the previous
       window, the blank window, which reads nothing.
     - The rule looks at the last window that wrote the equalized-spectrum
       memory.
     - Bench run ``backpressure`` (retune with the FIFO held full); the
       arbiter's assertion.
   * - R6-5
     - minor
     - The Parseval derivation of ``NOISE_LAG_SHIFT`` gave the sum of
       ``|Z|**2`` for its mean and a factor of 16 for ``q >> 5``, although
       the constant is right (white ``Z``: mean 1.97e6, ``q >> 5`` 2.03e6).
     - Derivation rewritten.
     - Model check of the noise power against floating point.
   * - R6-6
     - minor
     - The first good window was counted from window 1 as the first window
       processed, while the partial restart window after por_n was called
       window 0.
     - Window 1 is the first window that delivers symbols.
     - Case READMEs, written by the model.
   * - R6-7
     - minor
     - A table cell of the steady-state schedule was indented so that the
       table no longer built.
     - Indentation corrected.
     - The documents build without a warning.
   * - R6-8
     - minor
     - The window after the blank window could start once the taps pass had
       taken its last input, and its equalizer reads of the single-port
       weight memory could meet the last sweep writes in one cycle if the
       read came less than 16 cycles after a bin left the FFT.
     - That received pass waits until the restart window's sweep is done, as
       after any window. The blank window's interval becomes about 1,600
       cycles.
     - Bench run ``backpressure`` (restart windows' intervals at the port).
   * - R6-9
     - minor
     - The plan did not say how restart and blank windows count, and a stop
       asked for during a taps pass could have been acknowledged before the
       estimate was complete.
     - A restart window is in progress for the stop until its sweep is done.
       A partial restart window counts in ``WINDOWS_DROPPED``, full restart
       and blank windows in ``WINDOWS_DONE``.
     - Bench run ``stop_restart`` (counters at the end); ``restart_pilot``
       (stop during a taps pass).
   * - R7-1
     - serious
     - The plan said that the window after the blank window becomes the
       next window only once the blank window is taken (about 1,572), so
       its jump would start then and its pilot pass would miss every slot
       up to the end of the taps pass. Its received pass would then start
       at about 3,684, 2,112 cycles after the blank window.
     - From the restart window's received pass on, the jump unit and the
       pilot pass serve the window after the blank window, as the RTL does.
       Its jump starts as soon as its group has started, and its pilot pass
       takes the slot behind the received pass or the one behind the lag
       pass (about 1,572 to 2,083).
     - Window timing at the ports in ``stop_restart`` (retune in a core stop)
       and ``restart_pilot`` (restart in a stop with the blank window and
       the next one waiting), every interval at most 2,000 cycles; scheduler
       unit bench (pilot pass directly behind the lag pass's last input).
   * - R7-2
     - serious
     - A retune early in a group whose jump had already started with the
       old code index could let a pilot pass run from the old code state
       while the pilot record took the new index from the descriptor, so
       the restart estimate would be made against the wrong code.
     - The jump unit's state is kept with the code index that it was made
       for, and a pilot pass starts only from a state made for the index
       that the descriptor holds at that moment (specification, Restart
       estimate). The RTL compares both before every pilot pass.
     - Scheduler unit bench (descriptor rewritten after the jump: one more
       jump with the new index, then the pilot pass); ``restart_pilot``
       (retune at chip 200 of group 0, retune after the next window's
       pilot pass).
   * - R7-3
     - serious
     - The plan left open what happens to an abandoned restart window: a
       stop during it would wait for a sweep that never comes, and a later
       restart window arriving during the earlier taps pass would write the
       channel-estimate memory while that pass's sweep still writes it.
     - A restart window is in progress for a stop until its sweep is done or
       a later restart window abandons it. A later received pass waits for
       a sweep that has started, and the earlier taps pass is cancelled
       only if it has not started (specification, Restart estimate).
     - ``restart_pilot`` (two restarts one group apart, both waiting at a
       stop release; a stop asked for in a taps pass; a stop asked for in
       the earlier window's lag pass with the second restart one group later
       complete before that pass ends, acknowledged within 5,000 cycles and
       the window after the second blank window good).
   * - R7-4
     - minor
     - The cost of the resumed window's pilot pass after a skip or a chip
       restart was given as 512 cycles, without the jump.
     - The text gives the jump (up to about 511 cycles) and 512 cycles of
       FFT input.
     - None, a correction of the text. The lossless stop is judged in the
       ``registers`` and ``review`` runs as before.
   * - R7-5
     - minor
     - The exemption of a partial restart window's pilot pass from the
       slot rule also covered a partial restart window in the slot after
       the blank window, which abandons nothing, so its pilot pass could
       hold the earlier lag or taps pass back by up to 511 cycles.
     - Only a partial restart window that follows the restart window at once
       is exempt, in the specification and in the RTL.
     - ``long_stop`` run (release 1.2's testbench): two chip restarts two
       groups apart with the restart and blank windows waiting behind a core
       stop; it fails on a copy of the RTL with the exemption as it was
       before the fix.
   * - R7-6
     - minor
     - At an ordinary group start the descriptor gets no settling beyond the
       address synchronizer.
     - No change. Every path from clk_chip to clk_core is bounded to
       3.4 ns, data path only, well under the one core cycle that the
       synchronizer and the status register leave, and the testbench
       asserts at every jump and pass start that the slot has not changed
       for four cycles.
     - Sign-off ``slack`` (the maximum-delay constraint in both modes at
       every corner); assertion ``descriptor_settled_at_use`` in every run.
   * - R7-7
     - minor
     - A gap in clk_chip of a few clk_axi cycles may or may not reset the
       chip domain, and ``STATUS.chip_run`` may be low too briefly to read.
     - A retune stops clk_chip for at least 200 ns (12 clk_axi cycles) or
       uses the chip soft reset, and the chip-restart bit of
       ``IRQ_STATUS`` stays set until cleared (specification, Resets).
     - The review run's catch-up retune stops clk_chip for four chip ticks
       (244 ns, the shortest gap that must restart the domain) and checks
       the chip-restart bit of ``IRQ_STATUS``; gaps of 8 to 11 clk_axi
       cycles, which may or may not restart it, are not run.
   * - R7-8
     - minor
     - The plan did not say whether a restart window's received pass is
       held by ``pipe_en`` while the decoder holds the FIFO full.
     - It is not. A restart window's received pass writes no equalized
       spectrum, so the enable never holds it, as in the RTL.
     - ``bist`` run, restart behind a held window (the restart window's
       received pass runs during the hold, and the blank window and the
       window after it come out in time).
   * - R8-1
     - serious
     - A flag counted in the chip domain from a synchronized ``stop_ack``
       missed a stop whose end fell while clk_chip was stopped, so the count
       of one stop ran on into the next and a wrap came back.
     - The count moved to the stop controller on clk_axi, which never stops
       in functional mode, and restarts whenever the scheduler's idle flag
       rises.
     - ``core/sched_standins/long_restart`` (chip restart and clk_chip stop
       inside a long stop); ``long_stop`` run.
   * - R8-2
     - serious
     - The scheduler's noted copy of the chip domain's toggle was cleared by
       a core reset while the toggle was not, so the next short stop was
       taken as a long one and a window was delivered twice.
     - No toggle is left. The count is read only in the settling cycles
       after a stop, and a core reset starts the core as before.
     - ``core/sched_standins/long_restart`` (core reset inside a long stop,
       then a long stop after it).
   * - R8-3
     - minor
     - The window of the last complete group could turn late before its
       received pass, so "exactly 1,023" and "the last complete group" did
       not hold.
     - The plan no longer chooses a window. After the whole turns the
       scheduler skips and restarts by the rule of version 1.1.
     - ``core/sched_standins/long_threshold`` and ``long_wrap`` check the
       first window taken against that rule.
   * - R8-4
     - minor
     - Stops of 1,016 to 1,022 groups, which version 1.1 counted right, were
       counted as 1,023, and long stops as 1,023 whatever their length.
     - The count is exact for any stop (R9 plan).
     - ``core/sched_standins/long_threshold`` (1,015 to 1,023 groups),
       ``long_wrap`` and ``long_several`` (5,000 groups).
   * - R8-5
     - minor
     - The plan's example said that version 1.1 processed an overwritten
       window after a stop of 2,050 groups. It processed an intact window,
       but without a restart and with an old estimate.
     - Example and integration notes corrected.
     - ``long_stop`` run and ``long-stop-base`` (the failure on version 1.1
       is no restart window and a skip count of 0).
   * - R8-6
     - minor
     - The integration notes still gave the ID of version 1.1.
     - Both IDs are given.
     - ``registers`` and ``resets`` runs read the ID.
   * - R8-7
     - minor
     - A step of 1,023 leaves the two low bits of ``WINDOWS_SKIPPED`` that
       the interrupt compared unchanged only for a multiple of 4, but a step
       of 1,024 always does; and ``irq`` was described as the OR of
       ``IRQ_STATUS`` and ``IRQ_ENABLE``.
     - The register file compares the whole count. The interface now says
       that ``irq`` is the OR of the enabled status bits, as in both
       releases.
     - ``long_stop`` run reads bit 0 of ``IRQ_STATUS`` after a step of
       1,024.
   * - R9-1
     - serious
     - "The lowest bit of the group count" could be read as bit 0 of the
       Gray count, which changes only every second group, so the count came
       out at half the distance.
     - The specification names bit 0 of the binary count, taken straight
       from its flip-flop, which changes once a group.
     - ``long_wrap`` (1,024 to 2,050 groups); sign-off ``crossings`` on
       ``u_chip_in.groups``.
   * - R9-2
     - serious
     - The plan did not show that ``d`` is fresh when the turns are taken;
       a stale ``d`` of 0 would add 1,024 false skips after any stop of 512
       to 1,023 groups.
     - The specification gives the cycles: the count synchronizer's copy is
       fresh from the third settling cycle, when ``d`` and the count are
       registered.
     - ``long_threshold`` (1,015 to 1,023 groups count no turn) and
       ``long_race``. The unit run ``long_down`` found a case the plan
       missed: a stop released as the controller counts its last group
       takes the downward correction with ``d`` registered one Gray update
       early, and 1,024 windows are lost. It is a listed miss of releases
       1.2 and 1.3, to be fixed in a later functional release.
   * - R9-3
     - minor
     - The count restarted on ``STATUS.core_idle``, a register bit that
       the AXI soft reset clears.
     - The controller reads the scheduler's idle flag itself, and por_n
       alone clears the count.
     - Interface, requests that meet (AXI soft reset during a stop); run
       ``axi_reset_stop`` (an AXI soft reset 924 groups into a stop of
       1,026 groups, then ``WINDOWS_SKIPPED`` 1,024), passes.
   * - R9-4
     - minor
     - With the count stopped at 2\ :sup:`32` - 1, a stop of 28 hours and
       more was undercounted, and the interrupt at a saturated counter was
       described two ways.
     - A saturated count sets ``WINDOWS_SKIPPED`` to its maximum; the
       interrupt follows a change of the counter.
     - sched unit run ``saturation`` (the counter preset near its
       maximum), passes.
   * - R9-5
     - minor
     - The new wording of ``irq`` changed what the interface said.
     - The integration notes say that the old sentence was a wording error
       and that the logic did not change.
     - ``registers`` run (``irq`` with a pending skip, its enable set and
       cleared).
   * - R10-1
     - serious
     - The stitch knew a synchronizer's first stage by the cell that drives
       its data input, which a delay cell or a reset tree hides. The first
       scan ECO inserted new flip-flops after eight first stages, split the
       new synchronizer's two stages, and its chain check passed.
     - Synchronizer stages are known by the wrappers' register names. The
       chain check fails on a first stage that drives anything but its own
       second stage, and the scan ECO moves such a stage in front of its
       second stage, which also mends two stages of ``u_clkrst.u_run_sync``
       that release 1.1's stitch had left leading on to other flip-flops.
     - Scan chain check on release 1.3's layout (passes) and on release
       1.2's (fails on those two stages and the 133 flip-flops).
   * - R10-2
     - serious
     - The chain check and the scan ECO took every flip-flop named
       ``spare_*`` as free, so a metal-only fix that used a spare
       flip-flop as a register would pass the check outside every chain.
     - A spare flip-flop counts as free only while its clock and data are
       on its group's tie nets; otherwise it is a design flip-flop.
     - Scan chain check on release 1.3's layout with ``spare_0_4_2_flop``
       clocked by clk_core fails on it.
   * - R10-3
     - minor
     - The scan ECO stopped on a flip-flop that was already a scan cell (the
       spare twins), so it could not run after a later ECO as planned.
     - Scan cells in no chain are stitched as they are, and free spares
       are left alone.
     - The scan ECO run on release 1.3's final database reports nothing to
       do and the same chain lengths.
   * - R10-4
     - minor
     - A bound of 1% over the even share let the longest chain grow to 631
       where 624 would do, 1.1% more shift time on every pattern.
     - The chains of a clock are held to the even share (624). Chain wire
       grows to 10.9 mm, which a 40 ns shift period does not feel. The
       integration notes give the chain lengths and the shift time; the
       pattern count and the tester's memory are the chip's.
     - Scan ECO log (longest chain 620 to 624) and the scan shift
       simulation through every chain.
   * - R10-5
     - minor
     - The plan gave the chip's test engineers no chain order, no levels
       for test_mode, scan_en and por_n in shift, and did not say whether a
       pattern shifted through a reset synchronizer clears registers.
     - The chain check writes each chain's order beside the layout, and the
       integration notes give the chains, the shift levels and the reset
       path in test mode, where every reset comes from por_n, so a reset
       synchronizer in a chain clears nothing.
     - Scan shift simulation, whose pseudo-random patterns pass through
       every reset synchronizer stage with por_n high and would fail on a
       clear in a load.
   * - R10-6
     - minor
     - The plan put the long moves of the swapped flip-flops near the
       scheduler; most lie in the register file's copy of the skip count.
     - The floorplan document gives the moves for each unit.
     - Scan ECO figures (``figures.log``).
   * - R11-1
     - serious
     - A request withdrawn so that the registered request falls at the
       clk_axi edge at which the scheduler halts leaves the scheduler idle
       for one core cycle between two clk_axi edges. The controller never
       sees the idle flag, does not restart its count, and the scheduler
       takes the turns of the last long stop (t of 1 after one of 600
       groups). ``WINDOWS_SKIPPED`` grows by 1,024, the interrupt rises and
       two windows of symbols are lost without a stop. Present since
       release 1.2.
     - Fixed in release 1.5. As settling begins, the scheduler takes the
       stop controller's registered idle flag into a new register,
       ``halt_seen``, which tells whether the controller saw the halt, and
       counts turns only when it is set. A first fix, tried for release
       1.4, which restarted the controller's count on a withdrawn request,
       erased the count of a stop that had just ended (R12-1) and was taken
       out.
     - Unit run ``long_withdraw`` (18 phases). Top-level run ``withdraw``,
       an extra bench of the sign-off configuration, which meets the halt
       edge as ``make stop-runs`` shows with the scheduler probe. Sign-off's
       fault ``release_1_4_scheduler`` requires ``long_withdraw`` to fail on
       release 1.4's count of turns.
   * - R11-2
     - minor
     - The section Stop and restart still gave a fixed wait of 5 cycles,
       and "status registers" could be read as the ``STATUS`` register.
     - Stop and restart gives 9 to 10 cycles after a long stop that settles
       again; the text says status flip-flops.
     - Text only.
   * - R11-3
     - minor
     - "Such a stop behaves exactly as in version 1.1" joined stops of up to
       511 and up to 1,021 groups, and the second can settle again.
     - The two claims are stated apart, in terms of the registered distance.
     - Text only.
   * - R11-4
     - minor
     - The condition of the release 1.2 and 1.3 miss was given loosely: only
       the Gray update seen in the fourth or fifth settling cycle with a
       registered distance of 1,023 matters.
     - The section gives the window (the fall of ``stop_req`` in the cycle
       after the first clk_axi edge past the completion, with the completion
       up to about 13.5 ns after a clk_axi edge) and how each run aims at it.
     - Unit run ``long_down`` and top-level run ``long_phase``, each failing
       on release 1.3's scheduler (fault in the sign-off configuration,
       ``make long-phase-base``).
   * - R11-5
     - minor
     - The group spacing and the bound on ``G`` had no stated basis, and a
       clk_chip stop between the binary step and the Gray update moves the
       update into any settling cycle.
     - The section gives both and the case of the clk_chip stop.
     - Unit run ``long_chip_step``, with the Gray update of the last group
       of a stop of 1,023 groups in each settling cycle, passes on releases
       1.4 and 1.5. The argument holds, and the run stays in as a test.
   * - R11-6
     - minor
     - The scheduler's pilot and jump flags compare the window index modulo
       1,024, so after a stop of exactly ``1024 t`` groups a pilot pass
       made before the stop could serve the restart window, if the
       descriptor's code and continuity match.
     - Fixed in release 1.5. The scheduler clears its pilot and jump flags
       whenever turns are counted, so a ``SEED`` written in a stop of
       ``1024 t`` to ``1024 t + 2`` groups applies to the restart window.
       It was a fault only with such a ``SEED`` write (R13-2).
     - Top-level run ``pilot_stop`` (``make stop-runs``), which fails on
       release 1.4 on stops 2 and 3 and passes on release 1.5.
   * - R11-7
     - minor
     - The section did not say what a reset in a long stop or its settling
       cycles does.
     - The section says that a core reset clears the turns and the counter
       and takes the window being filled, and that an AXI soft reset leaves
       the count.
     - ``axi_reset_stop`` for the AXI soft reset. Unit run
       ``long_settle_reset`` (a core reset after each settling edge, and
       ``WINDOWS_SKIPPED`` read in the first clk_axi cycle after it) passes
       on releases 1.4 and 1.5. It applies the reset to the scheduler
       directly, and a soft reset through the registers was not run.
   * - R11-8
     - minor
     - Software was not told when the bulk count becomes visible.
     - The section gives 6 core cycles after the gate opens, or 10 to 11
       after a second pass.
     - Text only.
   * - R11-9
     - minor
     - The long stop was not stated in the requirements' terms, nor which
       runs check it.
     - The section names the first good window and the runs.
     - ``long_stop``, ``axi_reset_stop``, ``long_phase``.
   * - R11-10
     - note
     - The count saturates a few groups before 2\ :sup:`32` - 1 windows.
     - The section gives the exact range as about 2\ :sup:`32` - 1,024.
     - Unit run ``saturation``.
   * - R11-11
     - note
     - The section carried release history.
     - Kept in one closing paragraph, since software must tell releases
       apart (ID register 0x4644_0140 from release 1.4).
     - Top-level ID checks of every run.
   * - R11-12
     - note
     - The ECO had to decode settling cycles 1 and 2 with bit 2 of the
       count, and needs a net for bit 0 of the distance.
     - The gate list decodes with bit 2, and takes bit 0 from the
       subtractor's own output.
     - Equivalence of the ECO's database with the patched RTL (``make
       metal-equivalence``).
   * - R12-1
     - serious
     - With the controller restarting its count on a withdrawn request, a
       request raised as soon as ``stop_ack`` falls after a long stop and
       withdrawn one to three clk_axi cycles later clears the count after
       the scheduler's first sample and before the sample of a second
       settling pass. A stop of 1,024 groups then gives t = 0 and loses its
       1,024 windows, the fault that release 1.4 removes.
     - The restart on a withdrawn request was taken out of release 1.4
       before its release runs. Release 1.5 leaves the controller unchanged,
       and the scheduler cannot halt while it settles, so the case does not
       come back.
     - Unit runs ``long_rerequest_1`` to ``long_rerequest_3``, which pass on
       releases 1.4 and 1.5 and fail on a copy with the withdrawn first fix
       (``WINDOWS_SKIPPED 3072 (+0), expected 4096 (+1024)``).
   * - R12-2
     - minor
     - The same restart erased the count when a request was raised again
       before ``stop_ack`` fell and then withdrawn.
     - Taken out with R12-1.
     - None needed.
   * - R12-3
     - note
     - The first settling pass read the count at the very edge at which the
       earliest withdrawal would clear it.
     - Taken out with R12-1.
     - None needed.
   * - R12-4
     - note
     - ``withdraw``'s stop of 513 groups leaves the count at 511 to 515
       depending on the phase, so at some phases the run would not fail on
       release 1.3.
     - The run sets the completion phase of its groups, so it meets the
       case at one phase, which it prints. A stop of about 768 groups would
       fail at every phase; the case's 31 groups and 512-group code period
       limit the filler.
     - ``withdraw`` fails on releases 1.3 and 1.4 (``make long-phase-base``,
       ``make stop-runs-base``; release 1.4's ``make withdraw-miss``).
   * - R12-5
     - note
     - The restart put ``stop_req`` on the enables of the 32-bit count.
     - Taken out with R12-1.
     - None needed.
   * - R13-1
     - minor
     - The run ``pilot_stop`` that the specification names did not exist
       yet, and with both flag clears taken out of the scheduler the unit
       plan ``wrap`` still passed, so nothing covered the fix of R11-6.
     - ``pilot_stop`` is in the release's test patch and runs in CI with
       the scheduler probe (``make stop-runs``), since its 100 s are too long
       for the sign-off bench, whose runs gate simulation and mutants repeat.
     - ``pilot_stop`` (see R11-6).
   * - R13-2
     - minor
     - The code period is 512 groups, so a pilot pass and a jump made 1,024
       groups earlier hold the same code state as fresh ones unless
       ``SEED`` was written in the stop. The old pass matters only then, and
       a run without a ``SEED`` write cannot tell the releases apart. The
       documents did not say so and named exact multiples of 1,024 only.
     - The specification states the condition (stops of ``1024 t`` to
       ``1024 t + 2`` groups with a ``SEED`` write), and the interface tells
       a driver that from release 1.5 a ``SEED`` written in a stop applies
       to the restart window.
     - ``pilot_stop`` writes a new ``SEED`` in its stops.
   * - R13-3
     - minor
     - The unit benches first left the scheduler's new input unconnected
       (``saturation`` failed), the new controller plans were not in the
       bench script, and one re-request check paired each rise of
       ``stop_ack`` with the wrong fall.
     - Every bench connects the input, the plans are listed, and the check
       pairs each rise with the first fall after it.
     - ``make metal2-unit``.
   * - R13-4
     - minor
     - The section Long stop gave a wrong reason why a seen halt spans a
       clk_axi edge, and did not give the reason why a request withdrawn in
       the settling cycles leaves the count alone.
     - The text now says that any other halt contains a clk_axi edge with
       the request registered, where the controller restarts its count and
       raises ``stop_ack``, and that the scheduler cannot halt while it
       settles.
     - Text; checked in the review with a cycle model of the controller and
       the scheduler over every request sequence (not kept).
   * - R13-5
     - minor
     - The interface did not cover a request lowered for one cycle while
       ``stop_ack`` is high, did not say when the new ``WINDOWS_SKIPPED``
       and ``irq`` can be read, nor that a halt at the withdrawal edge still
       settles and never shows in ``STATUS``, and gave the wrong fall of
       ``core_idle``.
     - Rows added and corrected in the table of requests that meet and in
       Status.
     - Text.
   * - R13-6
     - minor
     - The integration notes said that release 1.4 ignores a withdrawn
       request and gave software advice for releases 1.2 and 1.3 only.
     - They give the IDs up to 0x4644_0150 and the advice for releases 1.2
       to 1.4 (no withdrawal after a stop of 512 groups or more, no
       ``SEED`` write in a stop of 1,024 groups or more).
     - Text.
   * - R13-7
     - minor
     - The test plan and this table still described release 1.4.
     - Both brought to release 1.5.
     - Text.
   * - R13-8
     - note
     - A core reset that begins at the clk_axi edge at which ``stop_ack``
       would rise still raises it for one cycle, with nothing counted.
       Present since release 1.1.
     - The interface's row for a core reset during a stop says so.
     - Not run.
   * - R13-9
     - note
     - With the flags cleared, the restart window after a counted stop
       needs its jump and pilot pass first, about 1,030 cycles, so a window
       resumed at ``d`` = 2 can turn late and be skipped: one more window
       counted, good symbols one window later.
     - The section Long stop says so.
     - ``long_stop`` still takes its restart window.
   * - R13-10
     - note
     - The RTL comment on the new register restated the specification.
     - Cut to two sentences.
     - None needed.
   * - R14-1
     - serious
     - A BIST read in the last cycle before ``bist_sel`` moves to another
       macro, or in the last cycle of ``bist_en``: the old wrapper's port
       gate was closed at the edge that loads ``rdata``, so ``bist_rdata``
       gave the macro's previous read. The BIST unit's enable also left out
       its own ``mem_bist_*`` registers.
     - The port that carries BIST takes ``bist_sel_last`` (``bist_sel`` of
       the edge before) into its port gate's enable. The BIST pins are
       sampled at the same edge as ``bist_active``, as the specification
       now says, so the BIST unit's gate needs no ``mem_bist_en`` term.
     - Unit run ``gating/bist_switch`` (15 reads, each before a change of
       macro or in the last cycle of ``bist_en``), which fails without
       ``bist_sel_last`` (``gating/bist_switch_late``: 15 errors in 15
       reads); the wrappers' assertion that the edge after a BIST read at
       the macro is passed.
   * - R14-2
     - serious if such a register exists
     - The enables of the despreader, its generator and the weight unit
       were formed from scheduler flags alone. A symbol write strobe, read
       request or weight write request registered at the edge that clears
       the flag would stay high behind a closed gate: repeated symbols, a
       hang or wrong weights.
     - The sequences cannot happen in release 1.5's RTL, since
       ``despread_running`` clears only after ``dsp_busy`` falls and
       ``sweep_running`` at ``sweep_done``, after the last write. The
       units' own busy terms were added anyway (``dsp_start | dsp_busy``,
       the weight unit's flags), and the open shares did not change.
     - Assertions of ``fde_despread`` and ``fde_weight``; trace comparison
       with release 1.5 of the backpressure and stop/restart runs.
   * - R14-3
     - serious for an input not covered
     - Inputs that start or clear a group's work (``pilot_load``, the
       noise accumulator's clear, ``peak`` and ``q``, ``rx_restart``,
       ``dsp_start`` and ``dsp_zero``, ``sweep_start``) were not listed. One
       that came before the group's first valid flag would be lost behind a
       closed gate: a wrong pilot, ``N`` or ``peak``, or a lost despreader
       start and a hang.
     - The specification lists every such input with the enable term that
       passes it (section Clock gating, Inputs that start or clear work).
       None of the six paths exists: ``pilot_load`` is decoded from
       ``pass_q[3]``, the accumulator, ``peak`` and ``q`` restart on a first
       flag that travels with the data, ``rx_restart`` is a held register,
       ``dsp_start`` is a term of the despreader's enable and
       ``sweep_start`` is covered by ``sweep_open``.
     - Assertions of ``fde_feed`` (``pilot_load``, ``pilot_step``) and
       ``fde_weight`` (``sweep_start``); trace comparison of every run.
   * - R14-4
     - serious if ``rx_done`` comes early
     - ``rx_active`` is cleared by ``rx_done``, whose place was not given.
       Before the end of the noise chain it would close the estimator's gate
       with ``update_noise`` and ``est_done`` still to come: ``NOISE`` not
       filtered, no sweep, a hang.
     - None needed. ``rx_done`` is ``est_done``, the last register of the
       received-bin pipeline, so the planned enable covers the noise chain.
     - Assertion ``u_est.rx_work_at_closed_gate``, which fires with
       ``rx_active`` left out of the enable; trace comparison.
   * - R14-5
     - serious
     - The symbol domain's discard state (seen-low flag, two-cycle count,
       wait for the next window, ``SYMBOLS_DISCARDED``) was not placed. Held
       in the gated despreader, it would miss a symbol reset or clk_sym stop
       while the despreader is idle and deliver or discard a window unlike
       release 1.5.
     - None needed. The state sits in the symbol FIFO's write side, which
       has no new gate (specification, Clock gating, Symbol FIFO stall).
     - Trace comparison of ``resets`` and ``reset_sweep`` (symbol soft
       reset, 20 symbol-clock releases around a window's first write). The
       review's run with a release 0 to 3 cycles before a despreader start
       from idle was not added.
   * - R14-6
     - serious if the chips pass ``y_q``
     - The inverse pass's chip path through the equalizer was not given. Had
       it run through ``y_q``, which ``u_gate_operand`` does not load on
       ``inv_chip``, every chip written would be the last received bin.
     - None needed. Chips go from the FFT's output straight to
       ``eqw_wdata``, and the equalizer's ``rx_bin`` already leaves out
       restart windows. The sentence "only for equalized bins" was
       corrected.
     - Every top-level run compared bit for bit with the model; trace
       comparison.
   * - R14-7
     - not serious
     - The planned assertions fail on every ``pipe_en`` stall, and once
       qualified by it the ``men`` assertion cannot fail, since ``men`` is a
       term of its own gate's enable.
     - Assertions qualified by ``pipe_en`` or ``port_en`` and written on
       registers that are not terms of the enable; the ``men`` assertion
       replaced by one on the read data's edge. The proposed lockstep
       comparison of internal signals was not built, and the trace
       comparison sees the ports only.
     - Fault ``port_gate_early`` (sign-off's ``faults``): ``Assertion failed
       in fde_tb.dut.u_pilot_mem.read_data_taken``, and without the assertion
       a BENCH FAIL of the decoder's checks; ``rx_work_at_closed_gate`` with
       ``rx_active`` left out; ``backpressure`` passes with the assertions.
   * - R14-8
     - not serious
     - The enable budget took a gate's clock one leaf buffer ahead of its
       registers. For 600 to 1,244 registers it is 1.0 to 1.3 ns ahead,
       which leaves about 2.5 ns on the stage-4 enable, and 46 new subtrees
       must still meet 2.7 ns of insertion and 0.6 ns of skew.
     - The specification's Enable timing takes the larger offset. The flow
       balances each gate's registers against the free ones and buffers a
       gate slower than 0.25 ns (floorplan, Clock structure).
     - No run of its own. Sign-off's clock-gating checks at both corners and
       the project's skew and insertion check on release 2.0's layout.
   * - R14-9
     - not serious
     - The power estimate took its closed shares from release 1.5's busy
       counts, not from the enables as written, and over edges with
       ``pipe_en`` low as well. A third less closed time leaves about 1 mW
       below 68 mW, and the power check might leave gated clock nets at the
       clock's default activity.
     - Every enable was evaluated on release 1.5's workload run before the
       RTL, over edges with ``pipe_en`` high. Open shares as built: FFT
       stages 59.6% to 69.6%, estimator 19.7%, weight unit 19.8%, equalizer
       37.1%, despreader 7.8%, lag unit 1.1% (specification, Clock gating,
       Open shares).
     - Sign-off's power check of release 2.0 against its goal of 68 mW. The
       annotation of the gated clock nets was not checked by a run of its
       own.
   * - R14-10
     - not serious
     - With ``test_en`` on ``test_mode`` every gate is open in capture, so a
       stuck-at on an enable between its last shared cell and ``GATE`` is
       never observed. A stuck-at-0 stops its group in the mission and still
       passes scan, a few hundred such faults.
     - Stated in the specification as a coverage loss (Clock gating, Scan).
       No observe flip-flops were added.
     - Not run. The project measures no scan fault coverage.
   * - R14-11
     - not serious
     - The ``ID`` value of release 2.0 was undecided. A new value differs from
       release 1.5 on every read of 0x000, and the old one leaves software
       unable to tell the releases apart.
     - ``ID`` stays 0x4644_0150, since software sees no difference. The
       layouts are told apart by their checksums and scan chain lengths
       (integration notes, section Test).
     - The ID checks of every top-level run; trace comparison.
   * - R14-12
     - not serious
     - An asynchronous assertion of ``rst_core_n`` changes the enables of
       every core gate at any point of the cycle and can cut a gated clock
       pulse short, at about 40 gates against release 1.5's six, and no
       timing check sees it.
     - The specification's Resets of gated groups gives the argument: the
       short pulse reaches only flip-flops under clear and macros whose
       ``men`` clears at the same moment. The assertion paths into the gates
       are not timed.
     - Not run.
   * - R14-13
     - not serious
     - The plan folded rare load enables into gates without saying which
       hold multiplexers go. ``write_now`` opens the configuration gate on
       a write to any address, so ``SEED`` without its own hold would take
       the data of an ``IRQ_ENABLE`` write.
     - No hold multiplexer was folded into a gate. In test mode ``test_en``
       holds every gate open, so such a register would load at every edge
       (``axi_rdata`` moving during a read, configuration registers taking
       stale write data), which the trace comparison showed in the
       ``scan_mode`` and ``bist`` runs. Every register keeps its own load
       condition.
     - Trace comparison of ``scan_mode``, ``bist`` and ``registers`` (every
       address, byte strobes, read-back).
   * - R14-14
     - not serious
     - Wording: ``men_last`` was said to clear ten cycles before a stop,
       which fails when the next window's pilot pass is the last work;
       ``bist_en`` and ``bist_sel`` named both pins and wrapper signals; the
       operand isolation table disagreed with the equalizer's gate.
     - Corrected in the specification (Clock gating, Core stop and restart,
       Memory ports, Operand isolation).
     - Text.
   * - R15-1
     - not serious
     - The scheduling order said a pilot pass starts "no later than 541
       cycles" after a received pass whose spectrum is pending, and the units
       document said it waits "while the spectrum is pending". Read so, a
       pilot pass could start in the cycle in which the spectrum completes,
       before the inverse pass is due, and hold it back by 511 cycles. The
       boundary under a ``pipe_en`` stall was not stated either.
     - The RTL holds the pilot pass through that cycle, since its pending
       flag clears at the same edge that sets the inverse pass waiting, and
       it counts only cycles with ``pipe_en`` high, in which every start and
       every input falls. The specification now states the span (from the
       542nd cycle until the inverse pass has started) and the count.
     - Assertion ``inverse_on_time`` in every run; the latency runs
       ``gap_edge``, which start a pilot pass exactly 541 cycles after the
       received pass and make one due at 542, and fail with the limit at
       542 (fault ``pilot_latest_542``).
   * - R15-2
     - not serious
     - The margin of the 541-cycle limit against the next window's jump was
       not derived, and a jump for code index 0 may take 512 cycles rather
       than 511.
     - Missing the slot costs nothing at line pace, since the window is
       ready only after its deferred pilot pass has written the pilot
       memory. The specification gives the measured starts (511 to 513
       cycles after the received pass in the steady state and a backlog).
       The jump's exact length for code index 0 was not rederived.
     - Latency runs (every window 2,342 to 2,352 cycles, backlog 1,755).
   * - R15-3
     - not serious
     - The backlog interval and the latency stood twice with different
       figures (1,756 and 2,350 against 1,755 and 2,352).
     - The specification gives the workload run's 1,755 and 2,352 once.
     - Workload run (``FIGURE block_cycles 1755``, ``block_latency_cycles
       2352``).
   * - R15-4
     - not serious
     - The request flag could end before the symbol domain took it: a
       clk_sym that returns for one edge and stops again ends the monitor's
       request with no reset, so the core left its discarding and
       ``STATUS.sym_run`` read 1 for a few cycles, and symbols written then
       were lost uncounted; after a gap of 8 to 11 clk_axi cycles the
       request could stand for one clk_axi cycle, shorter than a clk_sym
       cycle, and the synchronizer could miss it.
     - The request now stands for at least three clk_axi cycles, and the
       write side and ``STATUS.sym_run`` take the domain as released only
       once its reset has been seen on clk_axi since the request began
       (``sym_reset_seen``, ``sym_released``). The release after a stop is
       unchanged (5th or 6th clk_sym edge).
     - The unit bench ``tb_sys`` and the symbol port run, with single-edge
       returns and gaps of 8 to 11 cycles, both failing on the RTL before
       this change (test plan, Checks of release 2.1).
   * - R15-5
     - not serious
     - With clk_sym running the reset asserts at the 2nd or 3rd clk_sym edge
       after the request, not the 2nd, so a decoder can take up to three
       symbols, not two.
     - Corrected in the specification (Resets, Symbol FIFO) and the
       interface (Soft resets).
     - Text; the symbol port run counts the symbols taken after each event.
   * - R15-6
     - not serious
     - The new path from the synchronizer through the reset tree and the
       clear of the port flip-flops to ``sym_*`` is timed against nothing,
       since the timer leaves clear-to-output arcs out, and two comments of
       the constraints still described the old asynchronous assertion.
     - ``make sym-reset-timing`` times that path at both corners with clear
       arcs enabled against the 10.4 ns output delay. The comments were
       corrected.
     - ``make sym-reset-timing`` (seen to fail with an output delay of
       17.5 ns); its figures are in the run record.
