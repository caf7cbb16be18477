diff -ruN a/rtl/fde_regs.sv b/rtl/fde_regs.sv
--- a/rtl/fde_regs.sv
+++ b/rtl/fde_regs.sv
@@ -76,7 +76,7 @@
   localparam logic [9:0] WORD_SYMBOLS_DISCARDED = 10'h043;
   localparam logic [9:0] WORD_NOISE = 10'h044;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4644_0120;
+  localparam logic [31:0] BLOCK_ID = 32'h4644_0140;
   localparam int AXI_SOFT_BIT = 3;
 
   assign axi_bresp = 2'b00;
diff -ruN a/rtl/fde_sched.sv b/rtl/fde_sched.sv
--- a/rtl/fde_sched.sv
+++ b/rtl/fde_sched.sv
@@ -212,10 +212,15 @@
   logic halted;
   logic [2:0] settle_count;
 
+  // Settle again when a group arrived between the sample that the turns take
+  // and the one that the first decision takes, after a stop of 512 groups or
+  // more (see the turns below)
+  logic settle_again;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       settle_count <= '0;
-    end else if (halted && !stop_hold) begin
+    end else if ((halted && !stop_hold) || settle_again) begin
       settle_count <= 3'd5;
     end else if (settle_count != 3'd0) begin
       settle_count <= settle_count - 3'd1;
@@ -228,7 +233,15 @@
   // bits, corrected by one up or down according to its low ten bits and the
   // distance. The distance is fresh from the third settling cycle on. It is
   // registered there with the count, the turns in the next cycle, and they
-  // are counted as skipped windows in the last.
+  // are counted as skipped windows in the last. The first decision acts on
+  // the distance of the last settling cycle, which one group may have moved
+  // on since the third (groups are 23 us apart). From a sample of 1,023 that
+  // step wraps the distance to 0, and the turns would be one short for the
+  // distance that the decision sees. So after a stop whose sampled distance
+  // is 512 or more, a group that arrived meanwhile (bit 0 of the distance
+  // changed) cancels the turns and the scheduler settles again: its next
+  // sample is then the one that the first decision uses. A shorter stop
+  // settles as before, since from 511 or less one step cannot wrap.
   logic [9:0] stop_distance;
   logic [31:0] stop_groups;
   logic [11:0] turn_low;
@@ -269,7 +282,11 @@
     end
   end
 
-  assign turned = (settle_count == 3'd1) && turns_any;
+  logic distance_moved;
+
+  assign distance_moved = stop_distance[9] && (stop_distance[0] != distance[0]);
+  assign settle_again = (settle_count == 3'd1 || settle_count == 3'd2) && distance_moved;
+  assign turned = (settle_count == 3'd1) && turns_any && !distance_moved;
 
   // Start-up after a core reset. We wait for the synchronizers and then take
   // the window being filled. An older complete window may already have been
diff -ruN a/tb/fde_tb.sv b/tb/fde_tb.sv
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] REG_SYMBOLS_DISCARDED = 12'h10C;
   localparam logic [11:0] REG_NOISE = 12'h110;
 
-  localparam logic [31:0] ID_VALUE = 32'h4644_0120;
+  localparam logic [31:0] ID_VALUE = 32'h4644_0140;
   localparam logic [31:0] SYM_SHIFT_RESET = 32'h5;
   localparam logic [31:0] CODE_ENABLE_MASK = 32'((64'd1 << NUM_CODES) - 1);
 
@@ -428,9 +428,11 @@
   // Watch the control outputs just before each clk_axi edge
   int por_low_samples;
   bit stop_req_seen;
+  bit stop_req_last;
   initial begin
     por_low_samples = 0;
     stop_req_seen = 0;
+    stop_req_last = 0;
   end
 
   logic [1:0] control_mid;
@@ -465,7 +467,11 @@
       fail("stop_ack, irq or sym_valid high while por_n is low");
     if (por_n && stop_ack && !stop_req && !stop_req_seen)
       fail("stop_ack rose without stop_req");
-    stop_req_seen = stop_req || (stop_req_seen && stop_ack);
+
+    // A request withdrawn in the cycle in which stop_ack would rise still raises it for one
+    // cycle, so a fall of stop_req counts for one more sample
+    stop_req_seen = stop_req || stop_req_last || (stop_req_seen && stop_ack);
+    stop_req_last = stop_req;
   end
 
   // Case files: chips.hex, symbols.hex, data.hex, config.hex
@@ -695,10 +701,11 @@
   // the next one blank. It is the window with d = 2 if its received pass can start before the
   // writer reaches word 60 of the group being filled, after the resumed window's pilot pass
   // (512 cycles), else the window with d = 1. Zeros are allowed from the first on, and
-  // check_skip_zeros holds them to two windows in a row.
-  task automatic allow_zeros_after_skip();
+  // check_skip_zeros holds them to two windows in a row. A stop released with the waiting
+  // window at d = 0 gives its first window instead.
+  task automatic allow_zeros_after_skip(input int first_window = -1);
     if (zero_count < 16) begin
-      zero_window[zero_count] = int'(release_group) - 2;
+      zero_window[zero_count] = first_window >= 0 ? first_window : int'(release_group) - 2;
       zero_count++;
     end
   endtask
@@ -1373,6 +1380,10 @@
   initial begin
     real limit_us;
     limit_us = ($test$plusargs("test=long_stop") || $test$plusargs("test=axi_reset_stop")) ? 30000.0 : 1000.0;
+    if ($test$plusargs("test=long_phase"))
+      limit_us = 40000.0;
+    if ($test$plusargs("test=withdraw"))
+      limit_us = 10000.0;
     if ($value$plusargs("watchdog_us=%f", limit_us))
       ;
     #(limit_us * 1000.0);
@@ -3623,28 +3634,29 @@
 
   // After the long stop: no window of the line before the restart window is delivered, the
   // restart window and the next one deliver zeros, and the one after them is good.
-  task automatic long_stop_windows(input int first_burst, input int restart_window);
+  task automatic long_stop_windows(input int first_burst, input int restart_window, input int stop_window = LONG_GROUP,
+                                   input string stop_name = "the long stop");
     int burst;
     if (restart_window < 0) begin
-      fail($sformatf("no restart window of zeros at window %0d or %0d after the long stop", LONG_GROUP, LONG_GROUP + 1));
-      for (int g = LONG_GROUP; g <= LONG_GROUP + 3; g++) begin
+      fail($sformatf("no restart window of zeros at window %0d or %0d after %s", stop_window, stop_window + 1, stop_name));
+      for (int g = stop_window; g <= stop_window + 3; g++) begin
         burst = window_burst_of(g, first_burst);
         if (burst >= 0)
-          $display("timeline: window %0d after the long stop delivered with %0d of %0d wrong%s", g,
+          $display("timeline: window %0d after %s delivered with %0d of %0d wrong%s", g, stop_name,
                    u_decoder.burst_zero[burst] ? -1 : u_decoder.kept_mismatches(burst, g), u_decoder.burst_decisions[burst],
                    u_decoder.burst_zero[burst] ? ", zeros" : "");
       end
       return;
     end
-    for (int g = LONG_GROUP; g < restart_window; g++)
+    for (int g = stop_window; g < restart_window; g++)
       if (window_burst_of(g, first_burst) >= 0)
-        fail($sformatf("window %0d delivered after the long stop, before restart window %0d", g, restart_window));
+        fail($sformatf("window %0d delivered after %s, before restart window %0d", g, stop_name, restart_window));
     burst = window_burst_of(restart_window + 1, first_burst);
     if (burst < 0 || !u_decoder.burst_zero[burst])
-      fail($sformatf("blank window %0d after the long stop did not deliver zeros", restart_window + 1));
+      fail($sformatf("blank window %0d after %s did not deliver zeros", restart_window + 1, stop_name));
     burst = window_burst_of(restart_window + 2, first_burst);
     if (burst < 0 || u_decoder.burst_zero[burst] || !u_decoder.good(burst))
-      fail($sformatf("window %0d after the long stop's blank window was not delivered good", restart_window + 2));
+      fail($sformatf("window %0d after the blank window of %s was not delivered good", restart_window + 2, stop_name));
   endtask
 
   // 13. AXI soft reset in a long stop (review R9-3): the long stop of run 12 with an AXI soft
@@ -3789,6 +3801,435 @@
     print_restarts();
   endtask
 
+  // 14. Long stops released as a group completes: core stops of 1,024 and 2,048 groups, each
+  // with stop_req falling in the first clk_axi cycle after its last group is complete
+
+  // Each stop is spent in filler groups, as in run 12. It is asked for in the first filler
+  // group, with that group's window waiting (d = 0), and released as the last filler group
+  // completes, so that the count wraps exactly and the waiting window comes back with d = 0.
+  localparam int PHASE_FIRST_GROUP = 5;
+  localparam int PHASE_SECOND_GROUP = 12;
+
+  realtime axi_edge_time;
+  realtime stop_req_fall_time;
+  realtime stop_ack_fall_time;
+
+  always @(posedge clk_axi)
+    axi_edge_time = $realtime;
+
+  always @(negedge stop_req)
+    stop_req_fall_time = $realtime;
+
+  always @(negedge stop_ack)
+    stop_ack_fall_time = $realtime;
+
+  // Aim of the release. The chip domain counts a group at the clk_chip edge after the one at
+  // which its last chip enters, and puts its Gray count out one edge later. The stop
+  // controller counts the group at the third clk_axi edge after that, through its two-stage
+  // synchronizer. With stop_req falling just after the first of those edges, stop_ack falls
+  // at the third, so the group is counted. The scheduler samples the Gray count one core
+  // cycle after stop_ack falls and decides on the sample taken two core cycles later, and the
+  // case needs the Gray update between the two. At 120 MHz that puts the group's completion
+  // 0 to 14 ns after a clk_axi edge, so we stretch the clk_chip low phase before it to reach
+  // the middle of that span.
+  task automatic phase_stop(input int number, input int stop_window, input int groups, output bit reached);
+    longint unsigned ack_cycle;
+    longint unsigned release_cycle;
+    logic [31:0] skipped_before;
+    logic [31:0] skipped_after;
+    logic [31:0] data;
+    string name;
+    int first_burst;
+    int restart_window;
+    real axi_period;
+    real first_sample;
+    real decision_sample;
+    real earliest;
+    real latest;
+    real phase;
+    real stretch;
+    realtime complete_time;
+    realtime complete_edge;
+    realtime gray_time;
+    real complete_after;
+    real request_after;
+    real ack_after;
+    real gray_after;
+    bit counted;
+
+    name = $sformatf("stop %0d (%0d groups)", number, groups);
+    u_line.set_filler(longint'(stop_window) * GROUP_CHIPS, longint'(groups) * GROUP_CHIPS);
+
+    // stop in the first filler group
+    while (u_line.group_now() < stop_window)
+      @(posedge clk_core);
+    wait_cycles(100);
+    u_axi.write(REG_IRQ_STATUS, 32'hF);
+    u_axi.read(REG_IRQ_STATUS, data);
+    if (data[IRQ_SKIPPED] || irq)
+      fail($sformatf("%s: IRQ_STATUS reads 0x%x and irq %b before the stop", name, data, irq));
+    u_axi.read(REG_WINDOWS_SKIPPED, skipped_before);
+    first_burst = u_decoder.bursts;
+    request_stop(ack_cycle);
+    add_event(ack_cycle, $sformatf("%s: core stopped with window %0d waiting", name, stop_window));
+    if (u_line.filler_left <= longint'(groups - 1) * GROUP_CHIPS)
+      fail($sformatf("%s: stop_ack came after the first filler group", name));
+    u_line.speed_filler();
+
+    // last filler chip in, group complete at the next clk_chip edge
+    wait (u_line.filler_left == 0);
+    axi_period = 2.0 * core_period_ns;
+    first_sample = 3.0 * axi_period + core_period_ns;
+    decision_sample = first_sample + 2.0 * core_period_ns;
+    earliest = first_sample - u_line.period_ns;
+    if (earliest < 0.0)
+      earliest = 0.0;
+    latest = decision_sample - u_line.period_ns;
+    if (latest > axi_period)
+      latest = axi_period;
+    phase = $realtime + u_line.period_ns - axi_edge_time;
+    phase = phase - axi_period * $floor(phase / axi_period);
+    stretch = (earliest + latest) / 2.0 - phase;
+    if (stretch < 0.0)
+      stretch = stretch + axi_period;
+    u_line.stretch_low(stretch);
+    @(posedge clk_chip);
+    complete_time = $realtime;
+    complete_edge = axi_edge_time;
+
+    // release in the next clk_axi cycle, and the Gray update one clk_chip cycle on
+    fork
+      begin
+        @(posedge clk_chip);
+        gray_time = $realtime;
+      end
+      release_stop(release_cycle);
+    join
+    excuse(ack_cycle, release_cycle, 0);
+    allow_zeros_after_skip(stop_window);
+    add_event(release_cycle, $sformatf("%s: core restart as the last group completes (%0d cycles)", name,
+                                       release_cycle - ack_cycle));
+
+    // the case, from the times at the ports
+    complete_after = complete_time - complete_edge;
+    request_after = stop_req_fall_time - complete_edge;
+    ack_after = stop_ack_fall_time - complete_edge;
+    gray_after = gray_time - stop_ack_fall_time;
+    counted = complete_after > 0.001 && ack_after > 3.0 * axi_period - 0.001;
+    reached = counted && request_after > axi_period && request_after < 2.0 * axi_period &&
+              gray_after > core_period_ns + 0.001 && gray_after < 3.0 * core_period_ns - 0.001;
+    $display("timeline: %s: last group complete %0.3f ns after a clk_axi edge (clk_chip low phase %0.3f ns longer), stop_req fell %0.3f ns and stop_ack %0.3f ns after that edge, Gray count out %0.3f ns after stop_ack fell (samples at %0.3f and %0.3f ns): %s",
+             name, complete_after, stretch, request_after, ack_after, gray_after, core_period_ns, 3.0 * core_period_ns,
+             pick(reached, "case reached", "case missed"));
+    if (!reached)
+      fail($sformatf("%s missed the case: group complete %0.3f ns after a clk_axi edge, stop_req fell %0.3f ns after it, Gray count out %0.3f ns after stop_ack fell, not between %0.3f and %0.3f ns",
+                     name, complete_after, request_after, gray_after, core_period_ns, 3.0 * core_period_ns));
+
+    // Restart window stop_window (really the window 1,024 or 2,048 groups on), the blank
+    // window after it, then data. Every window of the stop is counted.
+    while (u_line.group_now() < stop_window + 3)
+      @(posedge clk_core);
+    wait_cycles(3000);
+    map_windows(int'(u_line.group_now()) - 1);
+    restart_window = -1;
+    for (int g = stop_window; g <= stop_window + 1; g++)
+      if (window_burst_of(g, first_burst) >= 0 && u_decoder.burst_zero[window_burst_of(g, first_burst)])
+        if (restart_window < 0)
+          restart_window = g;
+    long_stop_windows(first_burst, restart_window, stop_window, name);
+    if (restart_window > stop_window)
+      fail($sformatf("%s: restart window %0d, expected %0d, the window waiting at the stop", name, restart_window,
+                     stop_window));
+    u_axi.read(REG_WINDOWS_SKIPPED, skipped_after);
+    u_axi.read(REG_IRQ_STATUS, data);
+    $display("timeline: after %s, restart window %0d, WINDOWS_SKIPPED %0d (+%0d), expected +%0d, IRQ_STATUS 0x%x, irq %b",
+             name, restart_window, skipped_after, skipped_after - skipped_before, groups, data, irq);
+    if (skipped_after - skipped_before != groups)
+      fail($sformatf("%s: WINDOWS_SKIPPED rose by %0d (from %0d to %0d), expected %0d, one for each window of the groups written in the stop",
+                     name, skipped_after - skipped_before, skipped_before, skipped_after, groups));
+    if (!data[IRQ_SKIPPED] || !irq)
+      fail($sformatf("%s: IRQ_STATUS reads 0x%x and irq %b after the stop, window-skipped bit enabled", name, data, irq));
+  endtask
+
+  task automatic run_long_phase();
+    longint unsigned ack_cycle;
+    longint unsigned release_cycle;
+    bit first_reached;
+    bit second_reached;
+    int last_window;
+    bit edge_near;
+
+    timeline = 1;
+    u_axi.write(REG_IRQ_ENABLE, 32'(1 << IRQ_SKIPPED));
+    phase_stop(1, PHASE_FIRST_GROUP, 1024, first_reached);
+    phase_stop(2, PHASE_SECOND_GROUP, 2048, second_reached);
+    $display("timeline: the case was reached by %s", pick(first_reached && second_reached, "both stops",
+             pick(first_reached, "stop 1 alone", pick(second_reached, "stop 2 alone", "neither stop"))));
+
+    // counters over the run
+    request_stop(ack_cycle);
+    last_window = int'(u_line.group_now()) - 1;
+    edge_near = u_line.group_last_cycle[last_window] + COUNTER_GUARD_CYCLES > core_cycle;
+    check_counters_to(last_window, edge_near, 1, 0, "end of the long_phase run", 1024 + 2048);
+    wait_cycles(300);
+    release_stop(release_cycle);
+    print_windows();
+  endtask
+
+  // 15. Withdrawn stop requests: a long stop of 513 groups, then stop requests withdrawn 1 to
+  // 12 clk_axi cycles after they rise, one of them on the clk_axi edge at which the core halts
+
+  // The filler is one code period, so the case goes on at WITHDRAW_GROUP with its own code
+  // phase. The stop is released 40 chips into line group WITHDRAW_GROUP + 1, so 513 groups are
+  // written in it and window WITHDRAW_GROUP, with d = 1 once the windows before it are
+  // skipped, is the restart window.
+  localparam int WITHDRAW_GROUP = 5;
+  localparam int WITHDRAW_FILLER = 512;
+  localparam int WITHDRAW_OFFSETS = 12;
+  localparam int WITHDRAW_ON_HALT = 11;
+  localparam int WITHDRAW_WATCH_CYCLES = 20;
+  localparam int MEASURE_REQUEST_CYCLES = 200;
+
+  realtime stop_ack_rise_time;
+
+  always @(posedge stop_ack)
+    stop_ack_rise_time = $realtime;
+
+  // Lengthen the clk_chip low phase once, after the last chip of line group g is in, so that
+  // the group completes the given time after a clk_axi edge. Returns that edge.
+  task automatic complete_at_phase(input int group, input real target, output realtime complete_edge);
+    real axi_period;
+    real phase;
+    real stretch;
+    if (u_line.group_now() > group)
+      fail($sformatf("group %0d was complete before its phase could be set", group));
+    while (u_line.group_now() <= group)
+      @(posedge clk_chip);
+    axi_period = 2.0 * core_period_ns;
+    phase = $realtime + u_line.period_ns - axi_edge_time;
+    phase = phase - axi_period * $floor(phase / axi_period);
+    stretch = target - phase;
+    if (stretch < 0.0)
+      stretch = stretch + axi_period;
+    u_line.stretch_low(stretch);
+    @(posedge clk_chip);
+    complete_edge = axi_edge_time;
+  endtask
+
+  // clk_axi edges from the edge before a group completes to the rise of stop_ack
+  function automatic int ack_edges(input realtime complete_edge);
+    return int'($floor((stop_ack_rise_time - complete_edge) / (2.0 * core_period_ns) + 0.5));
+  endfunction
+
+  function automatic string halt_relation(input int cycles);
+    if (cycles == 0)
+      return "on the halt edge";
+    if (cycles < 0)
+      return $sformatf("%0d clk_axi cycle%s before the halt edge", -cycles, pick(cycles < -1, "s", ""));
+    return $sformatf("%0d clk_axi cycle%s after the halt edge", cycles, pick(cycles > 1, "s", ""));
+  endfunction
+
+  task automatic run_withdraw();
+    longint unsigned ack_cycle;
+    longint unsigned release_cycle;
+    longint unsigned rise_cycle;
+    logic [31:0] skipped_before;
+    logic [31:0] skipped_after;
+    logic [31:0] skipped;
+    logic [31:0] data;
+    realtime complete_edge;
+    real axi_period;
+    real early_phase;
+    real late_phase;
+    real halt_phase;
+    int early_ack;
+    int late_ack;
+    int halt_edge;
+    int rise_edge;
+    int first_burst;
+    int restart_window;
+    int taken_chip_group;
+    int expect_skipped;
+    int first_window;
+    int window;
+    int high;
+    int acked_offset;
+    int last_window;
+    bit edge_near;
+    string name;
+
+    timeline = 1;
+    name = $sformatf("the long stop (%0d groups)", WITHDRAW_FILLER + 1);
+    u_axi.write(REG_IRQ_ENABLE, 32'(1 << IRQ_SKIPPED));
+
+    // Two completion phases one core cycle apart. The chip domain puts a group's Gray count
+    // out one clk_chip cycle after the group completes, and these phases put it a quarter of a
+    // clk_axi cycle before either of the two core edges in a clk_axi cycle. Everything the
+    // core does for the window then happens one core cycle later at the late phase.
+    axi_period = 2.0 * core_period_ns;
+    early_phase = 0.75 * axi_period - (u_line.period_ns - axi_period * $floor(u_line.period_ns / axi_period));
+    if (early_phase < 0.0)
+      early_phase = early_phase + axi_period;
+    late_phase = early_phase + core_period_ns;
+    if (late_phase >= axi_period)
+      late_phase = late_phase - axi_period;
+
+    // first measuring stop, early phase
+    complete_at_phase(WITHDRAW_GROUP - 2, early_phase, complete_edge);
+    wait_cycles(MEASURE_REQUEST_CYCLES);
+    request_stop(ack_cycle);
+    early_ack = ack_edges(complete_edge);
+    add_event(ack_cycle, $sformatf("core stopped in the work of window %0d", WITHDRAW_GROUP - 2));
+    wait_cycles(20);
+    release_stop(release_cycle);
+    add_event(release_cycle, "core restart");
+
+    // long stop, late phase
+    u_line.set_filler(longint'(WITHDRAW_GROUP) * GROUP_CHIPS, longint'(WITHDRAW_FILLER) * GROUP_CHIPS);
+    u_axi.write(REG_IRQ_STATUS, 32'hF);
+    u_axi.read(REG_WINDOWS_SKIPPED, skipped_before);
+    if (skipped_before != 0)
+      fail($sformatf("WINDOWS_SKIPPED reads %0d before %s", skipped_before, name));
+    complete_at_phase(WITHDRAW_GROUP - 1, late_phase, complete_edge);
+    first_burst = u_decoder.bursts;
+    wait_cycles(MEASURE_REQUEST_CYCLES);
+    request_stop(ack_cycle);
+    late_ack = ack_edges(complete_edge);
+    add_event(ack_cycle, $sformatf("core stopped in the work of window %0d", WITHDRAW_GROUP - 1));
+    if (u_line.filler_left <= longint'(WITHDRAW_FILLER - 1) * GROUP_CHIPS)
+      fail("stop_ack came after the first filler group");
+    u_line.speed_filler();
+
+    // The core halts at a fixed core edge after the completion. stop_ack rises at the first
+    // clk_axi edge after it at either phase, so equal counts put the halt on a clk_axi edge at
+    // the early phase, and a count one higher at the late phase puts it there at the late one.
+    if (late_ack == early_ack) begin
+      halt_phase = early_phase;
+      halt_edge = early_ack - 1;
+    end else begin
+      halt_phase = late_phase;
+      halt_edge = late_ack - 1;
+    end
+    $display("timeline: groups complete %0.3f and %0.3f ns after a clk_axi edge: stop_ack rose at clk_axi edge %0d and %0d after it, so the core halts on clk_axi edge %0d after a group complete %0.3f ns after one",
+             early_phase, late_phase, early_ack, late_ack, halt_edge, halt_phase);
+    if (late_ack != early_ack && late_ack != early_ack + 1)
+      fail($sformatf("stop_ack rose %0d and %0d clk_axi cycles after completions one core cycle apart", early_ack,
+                     late_ack));
+
+    // release
+    while (u_line.filler_left > 0)
+      @(posedge clk_axi);
+    while (u_line.ticks_to_group(WITHDRAW_GROUP + 1) > -LONG_RELEASE_CHIP)
+      @(posedge clk_core);
+    release_stop(release_cycle);
+    excuse(ack_cycle, release_cycle, 0);
+    allow_zeros_after_skip(WITHDRAW_GROUP);
+    add_event(release_cycle, $sformatf("core restart after %s (%0d cycles)", name, release_cycle - ack_cycle));
+
+    // The count of the stop and the distance are both 513, which gives no whole turn, so the
+    // scheduler skips and counts the windows of the stop one by one
+    while (u_line.group_now() < WITHDRAW_GROUP + 4)
+      @(posedge clk_core);
+    map_windows(int'(u_line.group_now()) - 1);
+    restart_window = -1;
+    for (int g = WITHDRAW_GROUP; g <= WITHDRAW_GROUP + 1; g++)
+      if (window_burst_of(g, first_burst) >= 0 && u_decoder.burst_zero[window_burst_of(g, first_burst)])
+        if (restart_window < 0)
+          restart_window = g;
+    long_stop_windows(first_burst, restart_window, WITHDRAW_GROUP, name);
+    taken_chip_group = (restart_window < 0 ? WITHDRAW_GROUP : restart_window) + WITHDRAW_FILLER;
+    expect_skipped = taken_chip_group - WITHDRAW_GROUP;
+    u_axi.read(REG_WINDOWS_SKIPPED, skipped_after);
+    u_axi.read(REG_IRQ_STATUS, data);
+    $display("timeline: after %s, restart window %0d (chip-domain group %0d), WINDOWS_SKIPPED %0d (+%0d), expected +%0d, IRQ_STATUS 0x%x, irq %b",
+             name, restart_window, taken_chip_group, skipped_after, skipped_after - skipped_before, expect_skipped,
+             data, irq);
+    if (skipped_after - skipped_before != expect_skipped)
+      fail($sformatf("WINDOWS_SKIPPED rose by %0d after %s, the windows from chip-domain group %0d to %0d give %0d",
+                     skipped_after - skipped_before, name, WITHDRAW_GROUP, taken_chip_group - 1, expect_skipped));
+    if (!data[IRQ_SKIPPED] || !irq)
+      fail($sformatf("IRQ_STATUS reads 0x%x and irq %b after %s, window-skipped bit enabled", data, irq, name));
+
+    // interrupt cleared before the withdrawals
+    u_axi.write(REG_IRQ_STATUS, 32'hF);
+    u_axi.read(REG_IRQ_STATUS, data);
+    wait_cycles(4);
+    if (data[IRQ_SKIPPED] || irq)
+      fail($sformatf("IRQ_STATUS reads 0x%x and irq %b after clearing it", data, irq));
+    skipped_before = skipped_after;
+
+    // Withdrawals, one in the work of each window. stop_req rises at the same clk_axi edge
+    // after each completion and falls 1 to 12 cycles later, so that stop_pending falls on the
+    // halt edge at the 11th and stop_ack rises for one cycle at the 12th. We do not ask while
+    // the core waits for a group, because it then halts on the core edge between two clk_axi
+    // edges, which no withdrawal can meet.
+    rise_edge = halt_edge - WITHDRAW_ON_HALT - 1;
+    first_window = int'(u_line.group_now());
+    acked_offset = 0;
+    for (int offset = 1; offset <= WITHDRAW_OFFSETS; offset++) begin
+      window = first_window + offset - 1;
+      complete_at_phase(window, halt_phase, complete_edge);
+      repeat (rise_edge)
+        @(posedge clk_axi);
+      #(1.0);
+      stop_req = 1;
+      rise_cycle = core_cycle;
+      high = 0;
+      repeat (offset) begin
+        @(posedge axi_sample);
+        high += int'(stop_ack);
+      end
+      @(posedge clk_axi);
+      #(1.0);
+      stop_req = 0;
+      repeat (WITHDRAW_WATCH_CYCLES) begin
+        @(posedge axi_sample);
+        high += int'(stop_ack);
+      end
+      if (high > 0) begin
+        disturb(rise_cycle, core_cycle);
+        if (acked_offset == 0)
+          acked_offset = offset;
+      end
+
+      u_axi.read(REG_WINDOWS_SKIPPED, skipped);
+      u_axi.read(REG_IRQ_STATUS, data);
+      $display("timeline: withdrawal %0d, window %0d: stop_req high for %0d clk_axi cycles, stop_pending fell %s, stop_ack %s, WINDOWS_SKIPPED %0d, IRQ_STATUS 0x%x, irq %b",
+               offset, window, offset, halt_relation(offset - WITHDRAW_ON_HALT),
+               pick(high > 0, $sformatf("rose for %0d cycle%s", high, pick(high > 1, "s", "")), "stayed low"), skipped,
+               data, irq);
+      if (high > 1)
+        fail($sformatf("withdrawal %0d: stop_ack high for %0d clk_axi cycles, at most one allowed", offset, high));
+      if (skipped != skipped_before)
+        fail($sformatf("withdrawal %0d: WINDOWS_SKIPPED reads %0d, %0d before it", offset, skipped, skipped_before));
+      if (data[IRQ_SKIPPED] || irq) begin
+        fail($sformatf("withdrawal %0d: IRQ_STATUS reads 0x%x and irq %b", offset, data, irq));
+        u_axi.write(REG_IRQ_STATUS, 32'hF);
+      end
+      skipped_before = skipped;
+    end
+    add_event(core_cycle, "withdrawals");
+
+    // the aim, from the ports
+    if (acked_offset != WITHDRAW_ON_HALT + 1)
+      fail($sformatf("stop_ack rose first at %s, expected at withdrawal %0d, one clk_axi cycle after the halt edge",
+                     pick(acked_offset > 0, $sformatf("withdrawal %0d", acked_offset), "no withdrawal"),
+                     WITHDRAW_ON_HALT + 1));
+
+    // the two windows after the last withdrawal out, then the counters in a stop
+    while (u_line.group_now() < window + 3)
+      @(posedge clk_core);
+    wait_cycles(100);
+    request_stop(ack_cycle);
+    last_window = int'(u_line.group_now()) - 1;
+    edge_near = u_line.group_last_cycle[last_window] + COUNTER_GUARD_CYCLES > core_cycle;
+    check_counters_to(last_window, edge_near, WITHDRAW_GROUP, (restart_window < 0 ? WITHDRAW_GROUP : restart_window) - 1,
+                      "end of the withdraw run", WITHDRAW_FILLER);
+    wait_cycles(300);
+    release_stop(release_cycle);
+    print_windows();
+  endtask
+
   // The run starts after every block's own initial values are set
   initial begin
     #(1.0);
@@ -3809,7 +4250,8 @@
     // every run but reset_sweep starts from por_n with traffic from the case
     if (case_name == "")
       case (test)
-        "workload", "backpressure", "stop_restart", "restart_pilot", "bist", "long_stop", "axi_reset_stop":
+        "workload", "backpressure", "stop_restart", "restart_pilot", "bist", "long_stop", "axi_reset_stop", "long_phase",
+        "withdraw":
           case_name = "workload";
         "echo": case_name = "echo";
         default: case_name = "restart";
@@ -3843,6 +4285,8 @@
       "restart_pilot": run_restart_pilot();
       "long_stop": run_long_stop();
       "axi_reset_stop": run_axi_reset_stop();
+      "long_phase": run_long_phase();
+      "withdraw": run_withdraw();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if (test != "workload" && test != "echo" && test != "scan_mode")
diff -ruN a/tb/fde_tb_line.sv b/tb/fde_tb_line.sv
--- a/tb/fde_tb_line.sv
+++ b/tb/fde_tb_line.sv
@@ -55,6 +55,9 @@
   bit filler_fast;
   bit fast_edge;
 
+  // extra low time before the next rising edge of the free-running clock, taken once
+  real stretch_ns;
+
   // the line before its channel, and the channel of another carrier once one is set
   logic [32:0] sent [MAX_CHIPS];
   logic [32:0] noise [MAX_CHIPS];
@@ -100,6 +103,7 @@
     filler_left = 0;
     filler_driven = 0;
     filler_fast = 0;
+    stretch_ns = 0.0;
     parts_count = 0;
     redrawn = 0;
     for (int k = 0; k < PATHS; k++) begin
@@ -232,7 +236,8 @@
       end else begin
         #(period_ns / 2.0 - DRIVE_NS);
         clk_chip = 0;
-        #(period_ns - period_ns / 2.0);
+        #(period_ns - period_ns / 2.0 + stretch_ns);
+        stretch_ns = 0.0;
       end
     end
   end
@@ -352,6 +357,11 @@
     filler_fast = 1;
   endtask
 
+  // The next rising edge comes this much later. Call it before the clock falls.
+  task automatic stretch_low(input real extra_ns);
+    stretch_ns = extra_ns;
+  endtask
+
   // every chip presented from now on goes through these paths; the gains are scaled to a
   // power sum of 1, which keeps the case's chip level and SNR
   task automatic set_channel(input int delays [PATHS], input real gains_re [PATHS], input real gains_im [PATHS]);
diff -ruN a/tb/unit/core/bench.sh b/tb/unit/core/bench.sh
--- a/tb/unit/core/bench.sh
+++ b/tb/unit/core/bench.sh
@@ -16,14 +16,11 @@
     $OUT/sched_standins/sim +double=200000
 
   # stops of 1,015 to 5,000 groups with the line at full rate
-  for plan in threshold wrap race several restart; do
+  # down: a stop released as the stop controller counts its last group, which
+  # the RTL of releases 1.2 and 1.3 lost 1,024 windows on
+  for plan in threshold wrap race several restart down; do
     run sched_standins/long_$plan "^PASS tb_sched long stops" $OUT/sched_standins/sim +long_stops=$plan
   done
-
-  # Listed miss of release 1.2: a stop released as the stop controller counts
-  # its last group takes the downward correction and loses 1,024 windows
-  miss sched_standins/long_down 'WINDOWS_SKIPPED 0 \(\+0\), expected 1024 \(\+1024\)' \
-    $OUT/sched_standins/sim +long_stops=down
 fi
 [ $MODE = full ] && status core/mutants $TB/core/mutate.sh $dir/mutants
 return 0
diff -ruN a/tb/unit/infra/tb_sys.sv b/tb/unit/infra/tb_sys.sv
--- a/tb/unit/infra/tb_sys.sv
+++ b/tb/unit/infra/tb_sys.sv
@@ -317,7 +317,7 @@
     `CHECK(stop_ack == 0, "core gate closed after reset")
 
     // reset values, ID, unmapped, STATUS
-    expect_read(12'h000, 32'h4644_0120, "ID");
+    expect_read(12'h000, 32'h4644_0140, "ID");
     expect_read(12'h004, 32'h0, "SOFT_RESET reads 0");
     expect_read(12'h00C, 32'h0, "IRQ_STATUS after power-up, the chip domain's start is no restart");
     check_all("reset values");
@@ -335,7 +335,7 @@
     axi_write(12'h100, 32'h0); axi_write(12'h110, 32'h0); axi_write(12'h000, 32'h0);
     expect_read(12'h100, 32'h1234_5678, "WINDOWS_DONE");
     expect_read(12'h110, 32'h0BAD_F00D, "NOISE");
-    expect_read(12'h000, 32'h4644_0120, "ID after write");
+    expect_read(12'h000, 32'h4644_0140, "ID after write");
 
     // random writes with strobes in all three orders
     for (int k = 0; k < 300; k++) begin
@@ -492,7 +492,7 @@
       axi_write(12'h004, 32'h8);
       begin axi_read(12'h000, d, 30); end
     join
-    `CHECK(d == 32'h4644_0120, "read in flight across the AXI soft reset")
+    `CHECK(d == 32'h4644_0140, "read in flight across the AXI soft reset")
     wait (rst_regs_n);
     wait_axi(1);
     expect_read(12'h014, 32'h3, "EST_SHIFT after the second AXI soft reset");
@@ -623,7 +623,7 @@
     por_n = 1;
     @(posedge rst_regs_n);
     #1;
-    expect_read(12'h000, 32'h4644_0120, "ID in the first cycle after por_n");
+    expect_read(12'h000, 32'h4644_0140, "ID in the first cycle after por_n");
     wait (rst_core_n && rst_chip_n && rst_sym_n);
     wait_axi(4);
     expect_read(12'h00C, 32'h0, "IRQ_STATUS after the second por_n");
