diff --git a/rtl/fde.sv b/rtl/fde.sv
index 39afe82..5f76cb4 100644
--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -83,6 +83,8 @@ module fde (
   logic rst_bist_n;
   logic stop_pending;
   logic core_idle;
+  logic group_parity;
+  logic [31:0] idle_groups;
   logic [3:0] soft_req;
   logic bist_active;
   logic core_run;
@@ -104,6 +106,8 @@ module fde (
     .stop_ack       (stop_ack),
     .stop_pending   (stop_pending),
     .core_idle      (core_idle),
+    .group_parity   (group_parity),
+    .idle_groups    (idle_groups),
     .soft_req       (soft_req),
     .bist_en        (bist_active),
     .clk_core_m     (clk_core_m),
@@ -304,7 +308,8 @@ module fde (
     .groups_gray(groups_gray),
     .waddr_gray (waddr_gray),
     .descriptors(descriptors),
-    .descriptor_valid(descriptor_valid)
+    .descriptor_valid(descriptor_valid),
+    .group_parity(group_parity)
   );
 
   // Port A read data is never used, since the chip domain only writes
@@ -379,6 +384,7 @@ module fde (
     .descriptor_valid(descriptor_valid),
     .stop_hold      (stop_pending),
     .core_idle      (core_idle),
+    .idle_groups    (idle_groups),
     .feed_busy      (feed_busy),
     .feed_last      (feed_last),
     .pass_start     (pass_start),
diff --git a/rtl/fde_chip_in.sv b/rtl/fde_chip_in.sv
index 8baf957..f1d55ac 100644
--- a/rtl/fde_chip_in.sv
+++ b/rtl/fde_chip_in.sv
@@ -28,7 +28,10 @@ module fde_chip_in (
   output logic [9:0]  groups_gray,
   output logic [8:0]  waddr_gray,
   output logic [39:0] descriptors,
-  output logic        descriptor_valid
+  output logic        descriptor_valid,
+
+  // to the stop controller
+  output logic        group_parity
 );
 
   // pin registers
@@ -146,6 +149,7 @@ module fde_chip_in (
   end
 
   assign descriptors = {slot[3], slot[2], slot[1], slot[0]};
+  assign group_parity = groups[0];
 
   // Gray counts for the core. After a rewind the address copy holds its old
   // value until the writer passes it again, so the core never sees a jump of
diff --git a/rtl/fde_clkrst.sv b/rtl/fde_clkrst.sv
index b9c7e0a..8936aaa 100644
--- a/rtl/fde_clkrst.sv
+++ b/rtl/fde_clkrst.sv
@@ -18,6 +18,8 @@ module fde_clkrst (
   output logic       stop_ack,
   output logic       stop_pending,
   input  logic       core_idle,
+  input  logic       group_parity,
+  output logic [31:0] idle_groups,
 
   input  logic [3:0] soft_req,
   input  logic       bist_en,
@@ -343,4 +345,35 @@ module fde_clkrst (
     end
   end
 
+  // Groups written while the scheduler is idle. Its own distance to the
+  // writer is modulo 1,024, so it takes the number of whole turns from this
+  // count when it resumes. The count restarts when idle rises and stops at
+  // its maximum.
+  logic parity_sync;
+  logic parity_last;
+  logic idle_last;
+
+  fde_sync u_sync_parity (
+    .clk  (clk_axi_m),
+    .rst_n(rst_axi_n),
+    .d    (group_parity),
+    .q    (parity_sync)
+  );
+
+  always_ff @(posedge clk_axi_m or negedge rst_axi_n) begin
+    if (!rst_axi_n) begin
+      parity_last <= 1'b0;
+      idle_last <= 1'b0;
+      idle_groups <= '0;
+    end else begin
+      parity_last <= parity_sync;
+      idle_last <= core_idle;
+      if (core_idle && !idle_last) begin
+        idle_groups <= '0;
+      end else if (core_idle && parity_sync != parity_last && idle_groups != 32'hffff_ffff) begin
+        idle_groups <= idle_groups + 32'd1;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/fde_regs.sv b/rtl/fde_regs.sv
index e388505..9c60057 100644
--- a/rtl/fde_regs.sv
+++ b/rtl/fde_regs.sv
@@ -76,7 +76,7 @@ module fde_regs
   localparam logic [9:0] WORD_SYMBOLS_DISCARDED = 10'h043;
   localparam logic [9:0] WORD_NOISE = 10'h044;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4644_0110;
+  localparam logic [31:0] BLOCK_ID = 32'h4644_0120;
   localparam int AXI_SOFT_BIT = 3;
 
   assign axi_bresp = 2'b00;
@@ -196,7 +196,7 @@ module fde_regs
   end
 
   // counter changes, kept through the AXI soft reset so that it raises no event
-  logic [1:0] skipped_last;
+  logic [31:0] skipped_last;
   logic [1:0] dropped_last;
   logic [1:0] discarded_last;
   logic [3:0] irq_set;
@@ -208,15 +208,17 @@ module fde_regs
       dropped_last <= '0;
       discarded_last <= '0;
     end else begin
-      skipped_last <= windows_skipped[1:0];
+      skipped_last <= windows_skipped;
       dropped_last <= windows_dropped[1:0];
       discarded_last <= symbols_discarded[1:0];
     end
   end
 
   // A counter moves by at most 2 between clk_axi edges, so its two low bits
-  // show every step. A clear by a core reset brings it to 0 and is not an event.
-  assign irq_set[0] = (windows_skipped[1:0] != skipped_last) & (windows_skipped != '0);
+  // show every step. The skip count also moves by whole turns of 1,024 after a
+  // long stop, so all of it is compared. A clear by a core reset brings a
+  // counter to 0 and is not an event.
+  assign irq_set[0] = (windows_skipped != skipped_last) & (windows_skipped != '0);
   assign irq_set[1] = (windows_dropped[1:0] != dropped_last) & (windows_dropped != '0);
   assign irq_set[2] = chip_restart;
   assign irq_set[3] = (symbols_discarded[1:0] != discarded_last) & (symbols_discarded != '0);
diff --git a/rtl/fde_sched.sv b/rtl/fde_sched.sv
index 8788f09..c0b89ec 100644
--- a/rtl/fde_sched.sv
+++ b/rtl/fde_sched.sv
@@ -19,6 +19,7 @@ module fde_sched (
   // stop controller
   input  logic        stop_hold,
   output logic        core_idle,
+  input  logic [31:0] idle_groups,
 
   // FFT input
   input  logic        feed_busy,
@@ -221,6 +222,55 @@ module fde_sched (
     end
   end
 
+  // Whole turns of the group count while we were halted. The stop controller
+  // counts the groups written meanwhile, within two of the true distance, so
+  // that count and the distance modulo 1,024 give the turns: the count's upper
+  // bits, corrected by one up or down according to its low ten bits and the
+  // distance. The distance is fresh from the third settling cycle on. It is
+  // registered there with the count, the turns in the next cycle, and they
+  // are counted as skipped windows in the last.
+  logic [9:0] stop_distance;
+  logic [31:0] stop_groups;
+  logic [11:0] turn_low;
+  logic turn_up;
+  logic turn_down;
+  logic [22:0] turns;
+  logic turns_full;
+  logic turns_any;
+  logic turned;
+
+  assign turn_low = {2'b00, stop_groups[9:0]} + 12'd512 - {2'b00, stop_distance};
+  assign turn_up = (turn_low[11:10] == 2'b01);
+  assign turn_down = turn_low[11];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stop_distance <= '0;
+      stop_groups <= '0;
+      turns <= '0;
+      turns_full <= 1'b0;
+      turns_any <= 1'b0;
+    end else begin
+      if (settle_count == 3'd3) begin
+        stop_distance <= distance;
+        stop_groups <= idle_groups;
+      end
+      if (settle_count == 3'd2) begin
+        if (turn_up) begin
+          turns <= {1'b0, stop_groups[31:10]} + 23'd1;
+        end else if (turn_down) begin
+          turns <= {1'b0, stop_groups[31:10]} - 23'd1;
+        end else begin
+          turns <= {1'b0, stop_groups[31:10]};
+        end
+        turns_full <= (stop_groups == 32'hffff_ffff);
+        turns_any <= (stop_groups[31:11] != '0) || (stop_groups[10] && !turn_down) || turn_up;
+      end
+    end
+  end
+
+  assign turned = (settle_count == 3'd1) && turns_any;
+
   // Start-up after a core reset. We wait for the synchronizers and then take
   // the window being filled. An older complete window may already have been
   // delivered before the reset, and would then be delivered twice.
@@ -479,7 +529,7 @@ module fde_sched (
       if (receive_go && restart_now) begin
         restart_owed <= 1'b0;
         blank_owed <= 1'b1;
-      end else if (skip_now) begin
+      end else if (skip_now || turned) begin
         restart_owed <= 1'b1;
         blank_owed <= 1'b0;
       end else if (blank_go) begin
@@ -655,6 +705,10 @@ module fde_sched (
   assign core_idle = halted;
 
   // counters, saturating. A partial restart window counts as dropped.
+  logic [32:0] skipped_sum;
+
+  assign skipped_sum = {1'b0, windows_skipped} + {turns, 10'd0};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       windows_done <= '0;
@@ -664,7 +718,9 @@ module fde_sched (
       if (despread_finish && windows_done != 32'hffff_ffff) begin
         windows_done <= windows_done + 32'd1;
       end
-      if (skip_now && windows_skipped != 32'hffff_ffff) begin
+      if (turned) begin
+        windows_skipped <= (skipped_sum[32] || turns_full) ? 32'hffff_ffff : skipped_sum[31:0];
+      end else if (skip_now && windows_skipped != 32'hffff_ffff) begin
         windows_skipped <= windows_skipped + 32'd1;
       end
       if (receive_go && !status_continuous && windows_dropped != 32'hffff_ffff) begin
diff --git a/tb/fde_tb.sv b/tb/fde_tb.sv
index 9d40821..9f3e857 100644
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -24,7 +24,7 @@ module fde_tb;
   localparam logic [11:0] REG_SYMBOLS_DISCARDED = 12'h10C;
   localparam logic [11:0] REG_NOISE = 12'h110;
 
-  localparam logic [31:0] ID_VALUE = 32'h4644_0110;
+  localparam logic [31:0] ID_VALUE = 32'h4644_0120;
   localparam logic [31:0] SYM_SHIFT_RESET = 32'h5;
   localparam logic [31:0] CODE_ENABLE_MASK = 32'((64'd1 << NUM_CODES) - 1);
 
@@ -1372,7 +1372,7 @@ module fde_tb;
 
   initial begin
     real limit_us;
-    limit_us = 1000.0;
+    limit_us = $test$plusargs("test=long_stop") ? 30000.0 : 1000.0;
     if ($value$plusargs("watchdog_us=%f", limit_us))
       ;
     #(limit_us * 1000.0);
@@ -1469,7 +1469,7 @@ module fde_tb;
   endtask
 
   task automatic check_counters_to(input int last_window, input bit edge_near, input int skip_first, input int skip_last,
-                                   input string when);
+                                   input string when, input int extra_skipped = 0);
     logic [31:0] done;
     logic [31:0] skipped;
     logic [31:0] dropped;
@@ -1489,6 +1489,7 @@ module fde_tb;
         expect_done++;
       end
     end
+    expect_skipped += extra_skipped;
     u_axi.read(REG_WINDOWS_DONE, done);
     u_axi.read(REG_WINDOWS_SKIPPED, skipped);
     u_axi.read(REG_WINDOWS_DROPPED, dropped);
@@ -3481,6 +3482,171 @@ module fde_tb;
       @(posedge clk_core);
   endtask
 
+  // 12. Long stop: a core stop of 1,026 groups at the workload's load, then two chip restarts
+  // two groups apart with the windows waiting behind a core stop (review R7-5)
+
+  // The line stands still for 1,024 groups of filler at the start of group LONG_GROUP, so the
+  // chip domain's code index and buffer address repeat (1,024 is a multiple of the code
+  // period of 512 groups) and the case goes on at LONG_GROUP with its own code phase. The
+  // core is stopped in the first filler group, after window LONG_GROUP - 1, and released 40
+  // chips into line group LONG_GROUP + 2, so that 1,026 groups are written in the stop.
+  localparam int LONG_GROUP = 5;
+  localparam int FILLER_GROUPS = 1024;
+  localparam int LONG_RELEASE_CHIP = 40;
+
+  // R7-5: the second restart's group starts about this many cycles after the release, once
+  // the first restart window's received pass has ended and before its lag pass takes input
+  localparam int R75_START_MIN = 980;
+  localparam int R75_START_MAX = 1040;
+
+  task automatic run_long_stop();
+    longint unsigned request_cycle;
+    longint unsigned ack_cycle;
+    longint unsigned release_cycle;
+    logic [31:0] data;
+    logic [31:0] skipped;
+    int restart_window;
+    int taken_chip_group;
+    int expect_skipped;
+    int first_burst;
+    longint group;
+    longint second;
+    int lead;
+    real started_us;
+
+    timeline = 1;
+    u_line.set_filler(longint'(LONG_GROUP) * GROUP_CHIPS, longint'(FILLER_GROUPS) * GROUP_CHIPS);
+
+    // Ask for the stop once window LONG_GROUP - 1 is complete. The core finishes it, makes the
+    // pilot pass of the first filler group, whose window it then waits for (d = 0), and stops.
+    while (u_line.group_now() < LONG_GROUP)
+      @(posedge clk_core);
+    wait_cycles(100);
+    u_axi.write(REG_IRQ_STATUS, 32'hF);
+    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
+    if (skipped != 0)
+      fail($sformatf("WINDOWS_SKIPPED reads %0d before the long stop", skipped));
+    first_burst = u_decoder.bursts;
+    request_cycle = core_cycle;
+    request_stop(ack_cycle);
+    add_event(ack_cycle, $sformatf("core stopped %0d cycles after window %0d was complete", ack_cycle - request_cycle + 100,
+                                   LONG_GROUP - 1));
+    if (u_line.filler_left <= longint'(FILLER_GROUPS - 1) * GROUP_CHIPS)
+      fail("stop_ack came after the first filler group");
+
+    // 1,024 groups of filler, the first 1,022 of them fast, then the case's groups
+    // LONG_GROUP and LONG_GROUP + 1
+    u_line.speed_filler();
+    started_us = $realtime / 1000.0;
+    while (u_line.filler_left > 0)
+      @(posedge clk_axi);
+    add_event(core_cycle, $sformatf("line back at group %0d after %0d filler groups (%0.1f us)", LONG_GROUP, FILLER_GROUPS,
+                                    $realtime / 1000.0 - started_us));
+    while (u_line.ticks_to_group(LONG_GROUP + 2) > -LONG_RELEASE_CHIP)
+      @(posedge clk_core);
+    release_stop(release_cycle);
+    excuse(ack_cycle, release_cycle, 0);
+    allow_zeros_after_skip();
+    add_event(release_cycle, $sformatf("core restart after a stop of %0d groups (%0d cycles)", FILLER_GROUPS + 2,
+                                       release_cycle - ack_cycle));
+
+    // The restart window is window LONG_GROUP (d = 2, the writer below word 60) or, if it
+    // turned late meanwhile, LONG_GROUP + 1. Every window from the one waiting at the stop
+    // (the first filler group) up to it is skipped and counted.
+    while (u_line.group_now() < LONG_GROUP + 5)
+      @(posedge clk_core);
+    wait_cycles(3000);
+    map_windows(int'(u_line.group_now()) - 1);
+    restart_window = -1;
+    for (int g = LONG_GROUP; g <= LONG_GROUP + 1; g++)
+      if (window_burst_of(g, first_burst) >= 0 && u_decoder.burst_zero[window_burst_of(g, first_burst)])
+        if (restart_window < 0)
+          restart_window = g;
+    long_stop_windows(first_burst, restart_window);
+    taken_chip_group = (restart_window < 0 ? LONG_GROUP : restart_window) + FILLER_GROUPS;
+    expect_skipped = taken_chip_group - LONG_GROUP;
+    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
+    u_axi.read(REG_IRQ_STATUS, data);
+    $display("timeline: after the long stop, restart window %0d (chip-domain group %0d), WINDOWS_SKIPPED %0d, expected %0d, IRQ_STATUS 0x%x",
+             restart_window, taken_chip_group, skipped, expect_skipped, data);
+    if (skipped != expect_skipped)
+      fail($sformatf("WINDOWS_SKIPPED reads %0d after a stop of %0d groups, the windows from chip-domain group %0d to %0d give %0d",
+                     skipped, FILLER_GROUPS + 2, LONG_GROUP, taken_chip_group - 1, expect_skipped));
+    if (!data[IRQ_SKIPPED])
+      fail($sformatf("IRQ_STATUS reads 0x%x after the long stop, window-skipped bit clear", data));
+
+    // R7-5: a boundary retune loses the next group and the line resumes at the one after, a
+    // restart window R; a stop 200 ticks into R, so that its pilot pass is made before
+    // stop_ack; R + 1 complete in the stop, the blank window; a second retune 4 to 20 ticks
+    // into R + 2, which rewinds that group, and the line resumes at R + 3, a partial restart
+    // window in the slot after the blank window. The stop ends about 1,000 cycles before
+    // R + 3 starts, with R and R + 1 waiting. R + 3 then starts after R's received pass and
+    // before its lag pass, and its pilot pass must not hold the lag or the taps pass back.
+    boundary_retune(u_line.group_now() + 1, "first of two retunes two groups apart", group);
+    finish_resume(group, "chip clock restart");
+    while (u_line.ticks_to_group(group) > -200)
+      @(posedge clk_core);
+    request_stop(ack_cycle);
+    add_event(ack_cycle, "core stopped");
+    while (u_line.group_now() < group + 2)
+      @(posedge clk_core);
+    phase_retune(group + 2, random_range(BOUNDARY_STOP_TICK, 20), random_range(16, 30),
+                 "second of two retunes two groups apart", 0, second);
+    finish_resume(second, "chip clock restart in a core stop");
+    if (second != group + 3)
+      fail($sformatf("the second retune resumed at group %0d, not %0d", second, group + 3));
+    lead = random_range(R75_START_MIN, R75_START_MAX);
+    while (cycles_to_group(second) > lead)
+      @(posedge clk_core);
+    release_stop(release_cycle);
+    add_anchor(release_cycle);
+    add_event(release_cycle, $sformatf("core restart %0d cycles before group %0d starts, windows %0d and %0d waiting",
+                                       cycles_to_group(second), second, group, group + 1));
+    while (u_line.group_now() < second + 3)
+      @(posedge clk_core);
+
+    // counters once the window after the last blank window is ready
+    wait_cycles(100);
+    request_stop(ack_cycle);
+    check_counters_to(int'(u_line.group_now()) - 1, 0, LONG_GROUP, (restart_window < 0 ? LONG_GROUP : restart_window) - 1,
+                      "end of the long-stop run", FILLER_GROUPS);
+    wait_cycles(300);
+    release_stop(release_cycle);
+    print_windows();
+    print_restarts();
+  endtask
+
+  // the burst that delivered line window g, from first_burst on, or -1, once map_windows has run
+  function automatic int window_burst_of(input int g, input int first_burst);
+    return window_burst[g] >= first_burst ? window_burst[g] : -1;
+  endfunction
+
+  // After the long stop: no window of the line before the restart window is delivered, the
+  // restart window and the next one deliver zeros, and the one after them is good.
+  task automatic long_stop_windows(input int first_burst, input int restart_window);
+    int burst;
+    if (restart_window < 0) begin
+      fail($sformatf("no restart window of zeros at window %0d or %0d after the long stop", LONG_GROUP, LONG_GROUP + 1));
+      for (int g = LONG_GROUP; g <= LONG_GROUP + 3; g++) begin
+        burst = window_burst_of(g, first_burst);
+        if (burst >= 0)
+          $display("timeline: window %0d after the long stop delivered with %0d of %0d wrong%s", g,
+                   u_decoder.burst_zero[burst] ? -1 : u_decoder.kept_mismatches(burst, g), u_decoder.burst_decisions[burst],
+                   u_decoder.burst_zero[burst] ? ", zeros" : "");
+      end
+      return;
+    end
+    for (int g = LONG_GROUP; g < restart_window; g++)
+      if (window_burst_of(g, first_burst) >= 0)
+        fail($sformatf("window %0d delivered after the long stop, before restart window %0d", g, restart_window));
+    burst = window_burst_of(restart_window + 1, first_burst);
+    if (burst < 0 || !u_decoder.burst_zero[burst])
+      fail($sformatf("blank window %0d after the long stop did not deliver zeros", restart_window + 1));
+    burst = window_burst_of(restart_window + 2, first_burst);
+    if (burst < 0 || u_decoder.burst_zero[burst] || !u_decoder.good(burst))
+      fail($sformatf("window %0d after the long stop's blank window was not delivered good", restart_window + 2));
+  endtask
+
   // The run starts after every block's own initial values are set
   initial begin
     #(1.0);
@@ -3501,7 +3667,7 @@ module fde_tb;
     // every run but reset_sweep starts from por_n with traffic from the case
     if (case_name == "")
       case (test)
-        "workload", "backpressure", "stop_restart", "restart_pilot", "bist": case_name = "workload";
+        "workload", "backpressure", "stop_restart", "restart_pilot", "bist", "long_stop": case_name = "workload";
         "echo": case_name = "echo";
         default: case_name = "restart";
       endcase
@@ -3532,6 +3698,7 @@ module fde_tb;
       "review": run_review();
       "scan_mode": run_scan_mode();
       "restart_pilot": run_restart_pilot();
+      "long_stop": run_long_stop();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if (test != "workload" && test != "echo" && test != "scan_mode")
diff --git a/tb/fde_tb_line.sv b/tb/fde_tb_line.sv
index 5cf6e60..beb87ea 100644
--- a/tb/fde_tb_line.sv
+++ b/tb/fde_tb_line.sv
@@ -38,6 +38,23 @@ module fde_tb_line #(
   int errors;
   bit ran_out;
 
+  // Filler: chips that stand in for a long stretch of the line, presented at line chip
+  // filler_at before it. The line's own ticks wait meanwhile, so the case's groups after it
+  // keep their numbers. The last 128 filler chips repeat the 128 line chips before
+  // filler_at, so the window after the filler holds the same chips as without it.
+  longint filler_at;
+  longint filler_left;
+  bit filler_driven;
+
+  // Once the test asks for it, filler chips but those of the last two groups
+  // come this many times faster than the line's own, to keep the run short.
+  // The chip domain counts groups, not time. At three times the rate clk_chip
+  // is still slower than clk_axi, whose monitor must see it toggle, and the
+  // crossings see a group every 7.8 us.
+  localparam real FILLER_SPEEDUP = 3.0;
+  bit filler_fast;
+  bit fast_edge;
+
   // the line before its channel, and the channel of another carrier once one is set
   logic [32:0] sent [MAX_CHIPS];
   logic [32:0] noise [MAX_CHIPS];
@@ -79,6 +96,10 @@ module fde_tb_line #(
     junk_state = 32'h0bad_cafe;
     errors = 0;
     ran_out = 0;
+    filler_at = -1;
+    filler_left = 0;
+    filler_driven = 0;
+    filler_fast = 0;
     parts_count = 0;
     redrawn = 0;
     for (int k = 0; k < PATHS; k++) begin
@@ -167,8 +188,12 @@ module fde_tb_line #(
       end
       if (clock_on)
         clk_chip = 1;
-      if (started)
-        tick++;
+      if (started) begin
+        if (clock_on && filler_driven)
+          filler_left--;
+        else
+          tick++;
+      end
 
       // bookkeeping of the chip sampled at this edge
       if (clock_on && driven_valid && driven_index >= 0 && driven_index < longint'(GROUP) * MAX_GROUPS) begin
@@ -189,7 +214,15 @@ module fde_tb_line #(
 
       #(DRIVE_NS);
       drive_next();
-      if (locked) begin
+      fast_edge = filler_driven && filler_fast && filler_left > 2 * GROUP;
+      if (fast_edge) begin
+        // a fast filler edge takes its own short period, and a locked grid moves on by it
+        #(period_ns / FILLER_SPEEDUP / 2.0 - DRIVE_NS);
+        clk_chip = 0;
+        #(period_ns / FILLER_SPEEDUP / 2.0);
+        if (locked)
+          lock_origin = lock_origin + period_ns / FILLER_SPEEDUP;
+      end else if (locked) begin
         // Edges follow from one origin, so that rounding each delay to the time step never
         // adds up and every group lasts exactly the same time
         #(lock_origin + (real'(lock_edges) + 0.5) * period_ns - $realtime);
@@ -209,7 +242,19 @@ module fde_tb_line #(
     next = tick + 1;
     driven_index = -1;
     driven_valid = 0;
-    if (junk) begin
+    filler_driven = 0;
+    if (started && presenting && clock_on && filler_left > 0 && next == filler_at) begin
+      chip_valid = 1;
+      filler_driven = 1;
+      if (filler_left <= 128) begin
+        chip_i = chips[filler_at - filler_left][15:8];
+        chip_q = chips[filler_at - filler_left][7:0];
+      end else begin
+        junk_state = junk_state * 1664525 + 1013904223;
+        chip_i = junk_state[31:24];
+        chip_q = junk_state[23:16];
+      end
+    end else if (junk) begin
       junk_state = junk_state * 1664525 + 1013904223;
       chip_valid = 1;
       chip_i = junk_state[31:24];
@@ -297,6 +342,16 @@ module fde_tb_line #(
 
   // Line control
 
+  task automatic set_filler(input longint at_chip, input longint chips_long);
+    filler_at = at_chip;
+    filler_left = chips_long;
+    filler_fast = 0;
+  endtask
+
+  task automatic speed_filler();
+    filler_fast = 1;
+  endtask
+
   // every chip presented from now on goes through these paths; the gains are scaled to a
   // power sum of 1, which keeps the case's chip level and SNR
   task automatic set_channel(input int delays [PATHS], input real gains_re [PATHS], input real gains_im [PATHS]);
diff --git a/tb/unit/core/bench.sh b/tb/unit/core/bench.sh
index 16aefb9..2f464bf 100644
--- a/tb/unit/core/bench.sh
+++ b/tb/unit/core/bench.sh
@@ -1,7 +1,7 @@
 # Chip input and scheduler unit runs, sourced by scripts/unit_tests.sh
 
 local dir=$OUT/core
-if build_or_fail chip_in tb_chip_in $RTL/fde_pkg.sv $RTL/fde_chip_in.sv $TB/core/tb_chip_in.sv; then
+if build_or_fail chip_in tb_chip_in $RTL/fde_pkg.sv $RTL/fde_sync.sv $RTL/fde_chip_in.sv $TB/core/tb_chip_in.sv; then
   run chip_in/run "^PASS tb_chip_in" $OUT/chip_in/sim
   expect_fail chip_in/break "^FAIL tb_chip_in" $OUT/chip_in/sim +break=1
 fi
@@ -14,6 +14,11 @@ if build_or_fail sched_standins tb_sched $KIT_CELLS $KIT_SRAMS $RTL/fde_pkg.sv $
   expect_fail sched_standins/break "window 3 sample 200" $OUT/sched_standins/sim +break=1
   expect_fail sched_standins/double_access "Assertion failed in tb_sched.u_arb" \
     $OUT/sched_standins/sim +double=200000
+
+  # stops of 1,015 to 5,000 groups with the line at full rate
+  for plan in threshold wrap race several restart; do
+    run sched_standins/long_$plan "^PASS tb_sched long stops" $OUT/sched_standins/sim +long_stops=$plan
+  done
 fi
 [ $MODE = full ] && status core/mutants $TB/core/mutate.sh $dir/mutants
 return 0
diff --git a/tb/unit/core/mutate.sh b/tb/unit/core/mutate.sh
index 9840104..b05cf26 100755
--- a/tb/unit/core/mutate.sh
+++ b/tb/unit/core/mutate.sh
@@ -30,7 +30,7 @@ PY
 
   local files
   if [ "$bench" = tb_chip_in ]; then
-    files="$copy/fde_pkg.sv $copy/fde_chip_in.sv $here/tb_chip_in.sv"
+    files="$copy/fde_pkg.sv $copy/fde_sync.sv $copy/fde_chip_in.sv $here/tb_chip_in.sv"
   else
     files="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
       $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v
@@ -76,9 +76,10 @@ mutate no_restart_flag tb_sched fde_sched.sv "      restart_owed <= 1'b1;
       rx_restart <= 1'b0;" "      restart_owed <= 1'b0;
       blank_owed <= 1'b0;
       rx_restart <= 1'b0;"
-mutate no_restart_after_skip tb_sched fde_sched.sv "      end else if (skip_now) begin
-        restart_owed <= 1'b1;" "      end else if (skip_now) begin
+mutate no_restart_after_skip tb_sched fde_sched.sv "      end else if (skip_now || turned) begin
+        restart_owed <= 1'b1;" "      end else if (skip_now || turned) begin
         restart_owed <= 1'b0;"
+mutate no_turns tb_sched fde_sched.sv "assign turned = (settle_count == 3'd1) && (turns != '0);" "assign turned = 1'b0;" +long_stops=wrap
 mutate oldest_start tb_sched fde_sched.sv "        window <= groups;" "        window <= groups - 10'd1;"
 mutate early_release tb_sched fde_sched.sv "      if (dsp_done) begin
         despread_owed" "      if (dsp_go) begin
diff --git a/tb/unit/core/tb_chip_in.sv b/tb/unit/core/tb_chip_in.sv
index 1003443..a8e50be 100644
--- a/tb/unit/core/tb_chip_in.sv
+++ b/tb/unit/core/tb_chip_in.sv
@@ -13,6 +13,7 @@ module tb_chip_in;
   logic [8:0] waddr_gray;
   logic [39:0] descriptors;
   logic descriptor_valid;
+  logic group_parity;
 
   fde_chip_in dut (.*);
 
diff --git a/tb/unit/core/tb_sched.sv b/tb/unit/core/tb_sched.sv
index 1c3bf41..950c19f 100644
--- a/tb/unit/core/tb_sched.sv
+++ b/tb/unit/core/tb_sched.sv
@@ -9,7 +9,8 @@ module tb_sched;
   logic clk_chip = 0;
   logic clk_sym = 0;
   always #4.1665 clk_core = ~clk_core;
-  always #30.5175 clk_chip = ~clk_chip;
+  bit chip_clock_off = 0;
+  always #30.5175 clk_chip = chip_clock_off ? 1'b0 : ~clk_chip;
   always #10.4165 clk_sym = ~clk_sym;
 
   // A reset that starts low has no edge, so in four states a flip-flop that
@@ -44,13 +45,15 @@ module tb_sched;
   logic [8:0] waddr_gray;
   logic [39:0] descriptors;
   logic descriptor_valid;
+  logic group_parity;
 
   fde_chip_in u_chip_in (
     .clk(clk_chip), .rst_n(rst_chip_n), .rst_por_n(rst_chip_por_n),
     .chip_i, .chip_q, .chip_valid, .code_phase,
     .buf_req(buf_a_req), .buf_we(buf_a_we), .buf_addr(buf_a_addr),
     .buf_wdata(buf_a_wdata), .buf_wmask(buf_a_wmask),
-    .groups_gray, .waddr_gray, .descriptors, .descriptor_valid
+    .groups_gray, .waddr_gray, .descriptors, .descriptor_valid,
+    .group_parity
   );
 
   // chip buffer
@@ -92,6 +95,7 @@ module tb_sched;
   assign window_dropped = u_sched.receive_go && !u_sched.status_continuous;
   assign window_blank = u_sched.blank_go;
   logic [31:0] windows_done, windows_skipped, windows_dropped;
+  logic [31:0] idle_groups;
 
   fde_sched u_sched (
     .clk(clk_core_g), .rst_n(rst_core_n),
@@ -105,7 +109,8 @@ module tb_sched;
     .eqw_req, .eqw_is_rx, .spectrum_done, .chips_done,
     .pipe_en,
     .dsp_start, .dsp_zero, .dsp_done, .dsp_busy,
-    .windows_done, .windows_skipped, .windows_dropped
+    .windows_done, .windows_skipped, .windows_dropped,
+    .idle_groups
   );
 
   // feed
@@ -354,6 +359,8 @@ module tb_sched;
         if (dsp_start && dsp_zero) begin
           void'(expected_zero.pop_front());
           dsp_window = expected_despread.pop_front();
+          dsp_log_window.push_back(dsp_window % 1024);
+          dsp_log_zero.push_back(1);
           zero_windows++;
           despread_count[dsp_window % 1024]++;
           if (despread_count[dsp_window % 1024] > 1) begin
@@ -372,6 +379,8 @@ module tb_sched;
             int code;
             code = code_queue.pop_front();
             dsp_window = expected_despread.pop_front();
+            dsp_log_window.push_back(dsp_window % 1024);
+            dsp_log_zero.push_back(0);
             despread_count[dsp_window % 1024]++;
             if (despread_count[dsp_window % 1024] > 1) begin
               $display("ERROR: %0t window %0d despread twice", $time, dsp_window);
@@ -453,6 +462,7 @@ module tb_sched;
       chip_valid <= 0;
     end else if (chips_on && rst_chip_n) begin
       if (group_fill == 0) begin
+        despread_count[group_now % 1024] = 0;
         group_first[group_now % 1024] = line;
         window_code[group_now % 1024] = (line / 384) % 512;
         group_continuous[group_now % 1024] = !restarted;
@@ -486,7 +496,7 @@ module tb_sched;
   initial trace = $test$plusargs("trace");
   always @(posedge clk_core_g) begin
     if (trace && pass_start && pipe_en) $display("%0t pass %0d window %0d groups %0d", $time, pass_type, sched_window, group_now);
-    if (trace && window_skipped) $display("%0t skip window %0d groups %0d", $time, u_sched.window, group_now);
+    if (trace && window_skipped) $display("%0t skip window %0d groups %0d chip %0d", $time, u_sched.window, group_now, group_fill);
     if (trace && window_dropped) $display("%0t partial restart window %0d groups %0d", $time, u_sched.window, group_now);
     if (trace && window_blank) $display("%0t blank window %0d groups %0d", $time, u_sched.window, group_now);
     if (window_blank) begin
@@ -676,6 +686,262 @@ module tb_sched;
     else $display("%s: no back-to-back intervals", label);
   endfunction
 
+  // Core reset with the stand-ins emptied. The reset opens the stop gate and clears stop_ack.
+  task automatic core_reset();
+    @(negedge clk_core);
+    rst_core_n = 0;
+    core_en = 1;
+    stop_hold <= 0;
+    rx_window_queue.delete();
+    rx_feed_windows.delete();
+    expected_despread.delete();
+    expected_zero.delete();
+    rx_partial_queue.delete();
+    lag_out_count = 0;
+    lag_timer = 0;
+    code_queue.delete();
+    fft_line.delete();
+    eq_line = '{default: '0};
+    dsp_state = DSP_IDLE;
+    dsp_busy <= 0;
+    last_symbol_target.delete();
+    last_symbol_window.delete();
+    fifo_count = 0;
+    rx_out_count = 0;
+    est_timer = 0;
+    sweep_timer = 0;
+    jump_remaining = 0;
+    last_pilot_window = -1;
+    repeat (20) @(negedge clk_core);
+    rst_core_n = 1;
+  endtask
+
+  // Long stops. The stop controller counts the groups written while the scheduler is idle:
+  // the lowest bit of the chip domain's group count through two clk_axi stages, each change
+  // counted while core_idle is high, the count restarted when core_idle rises. clk_axi is
+  // clk_core halved, with rising edges aligned.
+  logic clk_axi = 0;
+  always @(posedge clk_core) clk_axi <= ~clk_axi;
+
+  logic [1:0] parity_sync = 0;
+  logic parity_last = 0;
+  logic idle_last = 0;
+  initial idle_groups = 0;
+  always @(posedge clk_axi) begin
+    parity_sync <= {parity_sync[0], group_parity};
+    parity_last <= parity_sync[1];
+    idle_last <= core_idle;
+    if (core_idle && !idle_last)
+      idle_groups <= 0;
+    else if (core_idle && parity_sync[1] != parity_last && idle_groups != 32'hffff_ffff)
+      idle_groups <= idle_groups + 1;
+  end
+
+  // every window the despreader starts, in order, with its zero flag
+  int dsp_log_window [$];
+  bit dsp_log_zero [$];
+
+  int long_cases = 0;
+
+  task automatic long_error(input string text);
+    $display("ERROR: %0t %s", $time, text);
+    errors++;
+  endtask
+
+  // Chip restart with the clock stopped for the given time while the domain is in reset
+  task automatic chip_clock_restart(input real off_ns);
+    chip_reset_request = 1;
+    @(negedge clk_chip);
+    rst_chip_n = 0;
+    chip_clock_off = 1;
+    #(off_ns);
+    chip_clock_off = 0;
+    line = ((line + 383) / 384) * 384 + 384;
+    code_phase = 9'((line / 384) % 512);
+    group_fill = 0;
+    restarted = 1;
+    repeat (3) @(negedge clk_chip);
+    rst_chip_n = 1;
+    repeat (3) @(negedge clk_chip);
+    chip_reset_request = 0;
+  endtask
+
+  // A core stop held for whole groups of the running line. It is asked for at chip 100 of a
+  // group, so that stop_ack falls inside it, with window n = that group waiting (d = 0), and
+  // released at chip release_chip of the group `groups` groups on. With restart_at > 0 the
+  // chip domain restarts that many groups into the stop, with its clock stopped for
+  // clock_off_ns. With reset_at > 0 the core is reset instead of released, that many groups
+  // into the stop.
+  //
+  // Judged after the release: the first window taken is C - 2 (only with the writer below
+  // word 60 of group C at the release), C - 1, or C, with C the group being filled; every
+  // window from n up to it is counted in WINDOWS_SKIPPED, by turns of 1,024 and one by one,
+  // exactly; it is a restart window, the next one blank and the one after good, each with
+  // the code index of its descriptor; the received pass of every window reads its own chips,
+  // so no window whose first word was overwritten is processed.
+  task automatic long_stop_case(input string label, input int groups, input int release_chip,
+                                input int restart_at = 0, input int reset_at = 0, input real clock_off_ns = 0.0);
+    int ack_group;
+    int ack_chip;
+    int c;
+    int skipped_before;
+    int blank_before;
+    int zero_before;
+    int restart_before;
+    int rx_mark;
+    int dsp_mark;
+    int expect_skipped;
+    int taken;
+    int first;
+    int look_groups;
+    bit restarted_inside;
+    bit reset_inside;
+
+    while (group_fill != 100)
+      @(negedge clk_chip);
+    @(posedge clk_core);
+    stop_hold <= 1;
+    while (!core_idle)
+      @(posedge clk_core);
+    @(negedge clk_core);
+    core_en = 0;
+    ack_group = group_now;
+    ack_chip = group_fill;
+    if (ack_chip < 8 || ack_chip > 376)
+      long_error($sformatf("%s: stop_ack at chip %0d of group %0d, too near a boundary", label, ack_chip, ack_group));
+    skipped_before = windows_skipped;
+    restarted_inside = 0;
+    reset_inside = 0;
+
+    while (!reset_inside && (group_now < ack_group + groups || group_fill < release_chip)) begin
+      @(negedge clk_chip);
+      if (restart_at > 0 && !restarted_inside && group_now == ack_group + restart_at && group_fill == 100) begin
+        if (clock_off_ns > 0.0)
+          chip_clock_restart(clock_off_ns);
+        else
+          chip_restart(6);
+        restarted_inside = 1;
+      end
+      if (reset_at > 0 && group_now == ack_group + reset_at && group_fill == 200)
+        reset_inside = 1;
+    end
+
+    rx_mark = rx_windows.size();
+    dsp_mark = dsp_log_window.size();
+    blank_before = blank_windows;
+    zero_before = zero_windows;
+    restart_before = restart_windows;
+    c = group_now;
+    look_groups = idle_groups;
+    if (reset_inside) begin
+      // the reset opens the gate; the core takes the window being filled, as after any reset
+      core_reset();
+      c = group_now;
+    end else begin
+      @(negedge clk_core);
+      core_en = 1;
+      stop_hold <= 0;
+      expect_restart = 1;
+    end
+
+    wait_windows(4);
+    repeat (3000) @(posedge clk_core);
+
+    // the first window taken, as a group number within two of c
+    first = rx_windows.size() > rx_mark ? rx_windows[rx_mark] : -1;
+    taken = -1;
+    for (int g = c - 2; g <= c; g++)
+      if (first == g % 1024)
+        taken = g;
+    if (reset_inside) begin
+      expect_skipped = 0;
+      if (taken != c)
+        long_error($sformatf("%s: first window after the core reset %0d, expected %0d, the window being filled", label,
+                             first, c % 1024));
+    end else begin
+      if (taken < 0 || (taken == c - 2 && release_chip >= 2 * LATE_WORDS))
+        long_error($sformatf("%s: first window after the stop %0d, expected %0d%s or %0d", label, first, (c - 1) % 1024,
+                             release_chip < 2 * LATE_WORDS ? $sformatf(", %0d", (c - 2) % 1024) : "", c % 1024));
+      if (taken < 0)
+        taken = c - 1;
+      expect_skipped = skipped_before + taken - ack_group;
+      if (expect_skipped < skipped_before)
+        expect_skipped = 32'hffff_ffff;
+    end
+    if (rx_windows.size() > rx_mark + 1 && rx_windows[rx_mark + 1] != (taken + 2) % 1024)
+      long_error($sformatf("%s: second received pass of window %0d, expected %0d after the blank window", label,
+                           rx_windows[rx_mark + 1], (taken + 2) % 1024));
+    if (restart_windows != restart_before + 1 || blank_windows != blank_before + 1 || zero_windows != zero_before + 2)
+      long_error($sformatf("%s: %0d restart, %0d blank and %0d zero windows after the stop, expected 1, 1 and 2", label,
+                           restart_windows - restart_before, blank_windows - blank_before, zero_windows - zero_before));
+    if (dsp_log_window.size() < dsp_mark + 3) begin
+      long_error($sformatf("%s: %0d windows despread after the stop", label, dsp_log_window.size() - dsp_mark));
+    end else begin
+      for (int k = 0; k < 3; k++)
+        if (dsp_log_window[dsp_mark + k] != (taken + k) % 1024 || dsp_log_zero[dsp_mark + k] != (k < 2))
+          long_error($sformatf("%s: despread window %0d (zeros %b) in place %0d, expected window %0d (zeros %b)", label,
+                               dsp_log_window[dsp_mark + k], dsp_log_zero[dsp_mark + k], k, (taken + k) % 1024, k < 2));
+    end
+    if (windows_skipped != expect_skipped)
+      long_error($sformatf("%s: WINDOWS_SKIPPED %0d (+%0d), expected %0d (+%0d)", label, windows_skipped,
+                           windows_skipped - skipped_before, expect_skipped, expect_skipped - skipped_before));
+    $display("%s: stop_ack at chip %0d of group %0d (window %0d), %0s in group %0d at chip %0d, %0d groups counted idle%s; restart window %0d (group %0d), blank %0d, next %0d; WINDOWS_SKIPPED %0d (+%0d)",
+             label, ack_chip, ack_group, ack_group % 1024, reset_inside ? "core reset" : "released", c, release_chip,
+             look_groups, restarted_inside ? ", chip restart inside" : "", first, taken, (taken + 1) % 1024,
+             rx_windows.size() > rx_mark + 1 ? rx_windows[rx_mark + 1] : -1, windows_skipped,
+             windows_skipped - skipped_before);
+    long_cases++;
+  endtask
+
+  // a lossless stop: nothing skipped
+  task automatic short_stop_case(input string label);
+    int skipped_before;
+    skipped_before = windows_skipped;
+    core_stop(3000);
+    wait_windows(4);
+    if (windows_skipped != skipped_before)
+      long_error($sformatf("%s: a 3,000-cycle stop skipped %0d windows", label, windows_skipped - skipped_before));
+    $display("%s: WINDOWS_SKIPPED %0d", label, windows_skipped);
+  endtask
+
+  task automatic run_long_stops(input string plan);
+    case (plan)
+      "threshold": begin
+        long_stop_case("1,015 groups", 1015, 200);
+        long_stop_case("1,016 groups", 1016, 200);
+        long_stop_case("1,017 groups", 1017, 200);
+        long_stop_case("1,021 groups", 1021, 200);
+        long_stop_case("1,022 groups", 1022, 200);
+        long_stop_case("1,023 groups", 1023, 200);
+        short_stop_case("lossless stop after them");
+      end
+      "wrap": begin
+        long_stop_case("1,024 groups", 1024, 200);
+        long_stop_case("1,025 groups", 1025, 200);
+        long_stop_case("1,026 groups", 1026, 200);
+        long_stop_case("1,026 groups, released at word 20", 1026, 40);
+        long_stop_case("2,050 groups, released at word 20", 2050, 40);
+        short_stop_case("lossless stop after them");
+      end
+      "race": begin
+        long_stop_case("1,024 groups, the last completing as the gate opens", 1024, 0);
+        long_stop_case("1,023 groups, the last completing as the gate opens", 1023, 0);
+        short_stop_case("lossless stop after them");
+      end
+      "several": begin
+        long_stop_case("5,000 groups", 5000, 200);
+      end
+      "restart": begin
+        long_stop_case("1,100 groups with a chip restart after 500", 1100, 200, 500);
+        long_stop_case("1,100 groups with clk_chip stopped for 50 us after 500", 1100, 200, 500, 0, 50000.0);
+        long_stop_case("core reset 1,100 groups into a stop", 2000, 200, 0, 1100);
+        short_stop_case("lossless stop after the core reset");
+        long_stop_case("1,025 groups after the core reset", 1025, 200);
+      end
+      default: long_error($sformatf("unknown plan %s", plan));
+    endcase
+  endtask
+
   int late_stops [4] = '{4300, 4700, 5100, 5500};
 
   // Restart flag expected at each received pass: a window with continuity 0,
@@ -723,6 +989,18 @@ module tb_sched;
     rst_core_n = 1;
     chips_on = 1;
 
+    if ($value$plusargs("long_stops=%s", long_plan)) begin
+      wait_windows(6);
+      run_long_stops(long_plan);
+      if (pilot_zero_errors != 0) begin
+        $display("ERROR: pilot pass without its 128 zeros");
+        errors++;
+      end
+      if (errors == 0 && long_cases > 0) $display("PASS tb_sched long stops %s", long_plan);
+      else $display("FAIL tb_sched long stops %s: %0d errors", long_plan, errors);
+      $finish;
+    end
+
     // line rate: window 0 a partial restart window, window 1 blank, then every window processed
     wait_windows(8);
     measure_latency = 1;
@@ -791,30 +1069,7 @@ module tb_sched;
 
     // a core reset alone
     done_before = windows_done;
-    @(negedge clk_core);
-    rst_core_n = 0;
-    rx_window_queue.delete();
-    rx_feed_windows.delete();
-    expected_despread.delete();
-    expected_zero.delete();
-    rx_partial_queue.delete();
-    lag_out_count = 0;
-    lag_timer = 0;
-    code_queue.delete();
-    fft_line.delete();
-    eq_line = '{default: '0};
-    dsp_state = DSP_IDLE;
-    dsp_busy <= 0;
-    last_symbol_target.delete();
-    last_symbol_window.delete();
-    fifo_count = 0;
-    rx_out_count = 0;
-    est_timer = 0;
-    sweep_timer = 0;
-    jump_remaining = 0;
-    last_pilot_window = -1;
-    repeat (20) @(negedge clk_core);
-    rst_core_n = 1;
+    core_reset();
     wait_windows(4);
     $display("core reset: %0d done, %0d skipped, %0d dropped after it", windows_done, windows_skipped, windows_dropped);
     if (windows_done < 2 || windows_skipped != 0 || windows_dropped != 0) begin
@@ -846,8 +1101,11 @@ module tb_sched;
     $finish;
   end
 
+  string long_plan = "";
+
   initial begin
-    #50ms;
+    if ($test$plusargs("long_stops=")) #600ms;
+    else #50ms;
     $display("FAIL tb_sched: timeout");
     $finish;
   end
diff --git a/tb/unit/infra/tb_sys.sv b/tb/unit/infra/tb_sys.sv
index 67ad399..02eab18 100644
--- a/tb/unit/infra/tb_sys.sv
+++ b/tb/unit/infra/tb_sys.sv
@@ -21,6 +21,8 @@ module tb_sys;
   logic clk_core_m, clk_core_g, clk_axi_m, clk_chip_m, clk_sym_m;
   logic rst_core_n, rst_axi_n, rst_chip_n, rst_sym_n, rst_regs_n, rst_chip_por_n, rst_bist_n;
   logic core_run, chip_run, sym_run, chip_clock_seen, sym_clock_seen, chip_restart;
+  logic group_parity = 0;
+  logic [31:0] idle_groups;
 
   fde_clkrst u_clkrst (.*);
 
@@ -315,7 +317,7 @@ module tb_sys;
     `CHECK(stop_ack == 0, "core gate closed after reset")
 
     // reset values, ID, unmapped, STATUS
-    expect_read(12'h000, 32'h4644_0110, "ID");
+    expect_read(12'h000, 32'h4644_0120, "ID");
     expect_read(12'h004, 32'h0, "SOFT_RESET reads 0");
     expect_read(12'h00C, 32'h0, "IRQ_STATUS after power-up, the chip domain's start is no restart");
     check_all("reset values");
@@ -333,7 +335,7 @@ module tb_sys;
     axi_write(12'h100, 32'h0); axi_write(12'h110, 32'h0); axi_write(12'h000, 32'h0);
     expect_read(12'h100, 32'h1234_5678, "WINDOWS_DONE");
     expect_read(12'h110, 32'h0BAD_F00D, "NOISE");
-    expect_read(12'h000, 32'h4644_0110, "ID after write");
+    expect_read(12'h000, 32'h4644_0120, "ID after write");
 
     // random writes with strobes in all three orders
     for (int k = 0; k < 300; k++) begin
@@ -490,7 +492,7 @@ module tb_sys;
       axi_write(12'h004, 32'h8);
       begin axi_read(12'h000, d, 30); end
     join
-    `CHECK(d == 32'h4644_0110, "read in flight across the AXI soft reset")
+    `CHECK(d == 32'h4644_0120, "read in flight across the AXI soft reset")
     wait (rst_regs_n);
     wait_axi(1);
     expect_read(12'h014, 32'h3, "EST_SHIFT after the second AXI soft reset");
@@ -621,7 +623,7 @@ module tb_sys;
     por_n = 1;
     @(posedge rst_regs_n);
     #1;
-    expect_read(12'h000, 32'h4644_0110, "ID in the first cycle after por_n");
+    expect_read(12'h000, 32'h4644_0120, "ID in the first cycle after por_n");
     wait (rst_core_n && rst_chip_n && rst_sym_n);
     wait_axi(4);
     expect_read(12'h00C, 32'h0, "IRQ_STATUS after the second por_n");
diff --git a/tb/unit/rdc/bench.sh b/tb/unit/rdc/bench.sh
index ece1566..5180666 100644
--- a/tb/unit/rdc/bench.sh
+++ b/tb/unit/rdc/bench.sh
@@ -1,7 +1,7 @@
 # Chip-domain reset unit runs, sourced by scripts/unit_tests.sh
 
 local dir=$OUT/rdc
-local others="$KIT_CELLS $RTL/fde_sync.sv $RTL/fde_reset_sync.sv $RTL/fde_clock_mux.sv $RTL/fde_clock_gate.sv
+local others="$KIT_CELLS $RTL/fde_pkg.sv $RTL/fde_sync.sv $RTL/fde_reset_sync.sv $RTL/fde_clock_mux.sv $RTL/fde_clock_gate.sv
   $RTL/fde_chip_in.sv $TB/rdc/tb_rdc.sv"
 if build_or_fail rdc tb_rdc $others $RTL/fde_clkrst.sv; then
   run rdc/run "^BENCH PASS" $OUT/rdc/sim +repeat
diff --git a/tb/unit/rdc/tb_rdc.sv b/tb/unit/rdc/tb_rdc.sv
index eefcfed..37fd82b 100644
--- a/tb/unit/rdc/tb_rdc.sv
+++ b/tb/unit/rdc/tb_rdc.sv
@@ -119,7 +119,9 @@ module tb_rdc;
     .buf_wmask(),
     .groups_gray(early_groups_gray),
     .waddr_gray(early_waddr_gray),
-    .descriptors(early_descriptors)
+    .descriptors(early_descriptors),
+    .descriptor_valid(),
+    .group_parity()
   );
 
   fde_chip_in u_chip_late (
@@ -137,7 +139,9 @@ module tb_rdc;
     .buf_wmask(),
     .groups_gray(late_groups_gray),
     .waddr_gray(late_waddr_gray),
-    .descriptors(late_descriptors)
+    .descriptors(late_descriptors),
+    .descriptor_valid(),
+    .group_parity()
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
diff --git a/tb/unit/sched/tb_sched.sv b/tb/unit/sched/tb_sched.sv
index ee4fd1d..539d832 100644
--- a/tb/unit/sched/tb_sched.sv
+++ b/tb/unit/sched/tb_sched.sv
@@ -42,6 +42,9 @@ module tb_sched;
     .eqw_req(1'b0), .eqw_is_rx(1'b0), .spectrum_done(1'b0), .chips_done(chips_done), .pipe_en(pipe_en),
     .dsp_start(dsp_start), .dsp_zero(dsp_zero), .dsp_done(1'b0), .dsp_busy(1'b0),
     .windows_done(windows_done), .windows_skipped(windows_skipped), .windows_dropped(windows_dropped)
+`ifndef FORMER_SCHEDULER
+    , .idle_groups(32'd0)
+`endif
   );
 
   function automatic logic [8:0] word(input int group, input int offset);
