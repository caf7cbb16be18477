diff -ruN a/scripts/unit_tests.sh b/scripts/unit_tests.sh
--- a/scripts/unit_tests.sh	2026-12-25 04:37:59.821898919 +0000
+++ b/scripts/unit_tests.sh	2026-12-25 04:38:06.979951294 +0000
@@ -47,6 +47,7 @@
 
 failed=()
 passed=()
+missed=()
 
 # build NAME TOP [--random-start=MODULE,...] [-DNAME=VALUE...] FILES... into
 # build/unit/NAME, run as build/unit/NAME/sim [--seed=N] [+PLUSARG...]
@@ -91,6 +92,27 @@
   fi
 }
 
+# miss LABEL PATTERN COMMAND...; a listed miss of the design. The run must
+# still fail on PATTERN, its recorded failure; it is reported as a miss and
+# counts as a failure once it passes or fails in another way.
+miss() {
+  local label=$1 pattern=$2
+  shift 2
+  local log=$OUT/logs/${label//\//_}.log start=$SECONDS
+  mkdir -p "$OUT/logs"
+  BENCH_WAVES=${UNIT_WAVES:+${log%.log}.vcd} "$@" > "$log" 2>&1
+  local status=$?
+  if [ $status -ne 0 ] || grep -qE '(^|[^_])FAIL' "$log"; then
+    if grep -qE "$pattern" "$log"; then
+      missed+=("$label")
+      printf 'MISS  %-40s %4ds  listed: %s\n' "$label" $((SECONDS - start)) "$(grep -m1 -E "$pattern" "$log" | cut -c1-70)"
+      return
+    fi
+  fi
+  failed+=("$label")
+  printf 'FAIL  %-40s %4ds  no longer fails as listed, see %s\n' "$label" $((SECONDS - start)) "$log"
+}
+
 # status LABEL COMMAND...; for a script that judges its own runs
 status() {
   local label=$1
@@ -135,6 +157,7 @@
   unit_bench $name || failed+=("$name stopped early")
 done
 
-echo "== ${#passed[@]} passed, ${#failed[@]} failed in $((SECONDS - start)) s"
+echo "== ${#passed[@]} passed, ${#missed[@]} listed misses, ${#failed[@]} failed in $((SECONDS - start)) s"
+for label in "${missed[@]}"; do echo "listed miss: $label"; done
 for label in "${failed[@]}"; do echo "failed: $label"; done
 [ ${#failed[@]} -eq 0 ]
diff -ruN a/tb/fde_tb.sv b/tb/fde_tb.sv
--- a/tb/fde_tb.sv	2026-12-25 04:37:59.830818595 +0000
+++ b/tb/fde_tb.sv	2026-12-25 04:37:59.852775998 +0000
@@ -1372,7 +1372,7 @@
 
   initial begin
     real limit_us;
-    limit_us = $test$plusargs("test=long_stop") ? 30000.0 : 1000.0;
+    limit_us = ($test$plusargs("test=long_stop") || $test$plusargs("test=axi_reset_stop")) ? 30000.0 : 1000.0;
     if ($value$plusargs("watchdog_us=%f", limit_us))
       ;
     #(limit_us * 1000.0);
@@ -3647,6 +3647,148 @@
       fail($sformatf("window %0d after the long stop's blank window was not delivered good", restart_window + 2));
   endtask
 
+  // 13. AXI soft reset in a long stop (review R9-3): the long stop of run 12 with an AXI soft
+  // reset in its last tenth, then counters and a second AXI soft reset in a short stop
+
+  // Filler groups left at the AXI soft reset. A count of the stop restarted by that reset would
+  // hold about 102 groups at the release, which gives no whole turn.
+  localparam int AXI_RESET_GROUPS_LEFT = 100;
+
+  // An AXI soft reset in a core stop: the core stays stopped and idle, and the register file
+  // and interrupt state come back cleared
+  task automatic axi_reset_in_stop(input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit ok;
+    longint unsigned b_cycle;
+
+    soft_reset(RESET_AXI);
+    b_cycle = u_axi.b_cycle;
+    fork
+      u_axi.read_full(REG_IRQ_STATUS, data, response, ok);
+      while (u_axi.ar_cycle <= b_cycle) begin
+        @(posedge axi_sample);
+        if (!stop_ack)
+          fail($sformatf("%s: stop_ack fell during the AXI soft reset", what));
+      end
+    join
+    if (!ok || response != 0)
+      fail($sformatf("%s: read after the AXI soft reset failed", what));
+    if (data != 0)
+      fail($sformatf("%s: IRQ_STATUS reads 0x%x after the AXI soft reset", what, data));
+    if (irq)
+      fail($sformatf("%s: irq high after the AXI soft reset", what));
+    u_axi.expect_read(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
+    u_axi.read(REG_STATUS, data);
+    if (!data[STATUS_STOP_ACK] || !data[STATUS_IDLE])
+      fail($sformatf("%s: STATUS reads 0x%02x, stop_ack or core_idle clear", what, data));
+    add_event(core_cycle, what);
+  endtask
+
+  task automatic run_axi_reset_stop();
+    longint unsigned request_cycle;
+    longint unsigned ack_cycle;
+    longint unsigned release_cycle;
+    logic [31:0] data;
+    logic [31:0] skipped;
+    int restart_window;
+    int taken_chip_group;
+    int expect_skipped;
+    int first_burst;
+    int last_window;
+    bit edge_near;
+
+    // the stop of run 12, asked for once window LONG_GROUP - 1 is complete
+    timeline = 1;
+    u_line.set_filler(longint'(LONG_GROUP) * GROUP_CHIPS, longint'(FILLER_GROUPS) * GROUP_CHIPS);
+    while (u_line.group_now() < LONG_GROUP)
+      @(posedge clk_core);
+    wait_cycles(100);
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
+    u_line.speed_filler();
+
+    // registers away from their reset values and an interrupt pending, then the reset
+    while (u_line.filler_left > longint'(AXI_RESET_GROUPS_LEFT) * GROUP_CHIPS)
+      @(posedge clk_axi);
+    u_axi.write(REG_IRQ_ENABLE, 32'hF);
+    u_axi.write(REG_SEED, 32'h2_5A5A);
+    u_axi.write(REG_CODE_SEL, 32'h3F);
+    u_axi.expect_read(REG_SEED, 32'h2_5A5A, "SEED before the AXI soft reset");
+    u_axi.read(REG_IRQ_STATUS, data);
+    if (data == 0)
+      fail("IRQ_STATUS reads 0 before the AXI soft reset in the long stop");
+    wait_cycles(4);
+    if (!irq)
+      fail($sformatf("irq low before the AXI soft reset with IRQ_STATUS 0x%x enabled", data));
+    axi_reset_in_stop($sformatf("AXI soft reset %0d groups into the long stop", FILLER_GROUPS - AXI_RESET_GROUPS_LEFT));
+    u_axi.expect_read(REG_SEED, 32'h1, "SEED after the AXI soft reset");
+    u_axi.expect_read(REG_CODE_SEL, 32'h0, "CODE_SEL[0] after the AXI soft reset");
+    if (!config_is_reset())
+      configure();
+    u_axi.write(REG_IRQ_ENABLE, 32'(1 << IRQ_SKIPPED));
+
+    // released as in run 12, 1,026 groups after the stop
+    while (u_line.filler_left > 0)
+      @(posedge clk_axi);
+    while (u_line.ticks_to_group(LONG_GROUP + 2) > -LONG_RELEASE_CHIP)
+      @(posedge clk_core);
+    release_stop(release_cycle);
+    excuse(ack_cycle, release_cycle, 0);
+    allow_zeros_after_skip();
+    add_event(release_cycle, $sformatf("core restart after a stop of %0d groups (%0d cycles)", FILLER_GROUPS + 2,
+                                       release_cycle - ack_cycle));
+
+    // Every window from the one waiting at the stop to the restart window is counted, as in
+    // run 12. The AXI soft reset clears neither WINDOWS_SKIPPED, a core-domain counter, nor
+    // the stop controller's count of the groups written in the stop.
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
+    $display("timeline: after the long stop with an AXI soft reset, restart window %0d (chip-domain group %0d), WINDOWS_SKIPPED %0d, expected %0d, IRQ_STATUS 0x%x, irq %b",
+             restart_window, taken_chip_group, skipped, expect_skipped, data, irq);
+    if (skipped != expect_skipped)
+      fail($sformatf("WINDOWS_SKIPPED reads %0d after a stop of %0d groups with an AXI soft reset, the windows from chip-domain group %0d to %0d give %0d",
+                     skipped, FILLER_GROUPS + 2, LONG_GROUP, taken_chip_group - 1, expect_skipped));
+    if (!data[IRQ_SKIPPED] || !irq)
+      fail($sformatf("IRQ_STATUS reads 0x%x and irq %b after the long stop, window-skipped bit enabled", data, irq));
+
+    // counters in a short stop, then a second AXI soft reset with WINDOWS_SKIPPED not 0
+    request_stop(ack_cycle);
+    last_window = int'(u_line.group_now()) - 1;
+    edge_near = u_line.group_last_cycle[last_window] + COUNTER_GUARD_CYCLES > core_cycle;
+    check_counters_to(last_window, edge_near, LONG_GROUP, (restart_window < 0 ? LONG_GROUP : restart_window) - 1,
+                      "end of the axi_reset_stop run", FILLER_GROUPS);
+    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
+    axi_reset_in_stop("AXI soft reset in the stop after the long one");
+    u_axi.expect_read(REG_WINDOWS_SKIPPED, skipped, "WINDOWS_SKIPPED after the second AXI soft reset");
+    if (!config_is_reset())
+      configure();
+    wait_cycles(300);
+    release_stop(release_cycle);
+    print_windows();
+    print_restarts();
+  endtask
+
   // The run starts after every block's own initial values are set
   initial begin
     #(1.0);
@@ -3667,7 +3809,8 @@
     // every run but reset_sweep starts from por_n with traffic from the case
     if (case_name == "")
       case (test)
-        "workload", "backpressure", "stop_restart", "restart_pilot", "bist", "long_stop": case_name = "workload";
+        "workload", "backpressure", "stop_restart", "restart_pilot", "bist", "long_stop", "axi_reset_stop":
+          case_name = "workload";
         "echo": case_name = "echo";
         default: case_name = "restart";
       endcase
@@ -3699,6 +3842,7 @@
       "scan_mode": run_scan_mode();
       "restart_pilot": run_restart_pilot();
       "long_stop": run_long_stop();
+      "axi_reset_stop": run_axi_reset_stop();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if (test != "workload" && test != "echo" && test != "scan_mode")
diff -ruN a/tb/unit/core/bench.sh b/tb/unit/core/bench.sh
--- a/tb/unit/core/bench.sh	2026-12-25 04:37:59.831404473 +0000
+++ b/tb/unit/core/bench.sh	2026-12-25 04:38:06.980538805 +0000
@@ -19,6 +19,11 @@
   for plan in threshold wrap race several restart; do
     run sched_standins/long_$plan "^PASS tb_sched long stops" $OUT/sched_standins/sim +long_stops=$plan
   done
+
+  # Listed miss of release 1.2: a stop released as the stop controller counts
+  # its last group takes the downward correction and loses 1,024 windows
+  miss sched_standins/long_down 'WINDOWS_SKIPPED 0 \(\+0\), expected 1024 \(\+1024\)' \
+    $OUT/sched_standins/sim +long_stops=down
 fi
 [ $MODE = full ] && status core/mutants $TB/core/mutate.sh $dir/mutants
 return 0
diff -ruN a/tb/unit/core/tb_sched.sv b/tb/unit/core/tb_sched.sv
--- a/tb/unit/core/tb_sched.sv	2026-12-25 04:37:59.831648421 +0000
+++ b/tb/unit/core/tb_sched.sv	2026-12-25 04:37:59.854449385 +0000
@@ -737,6 +737,19 @@
       idle_groups <= idle_groups + 1;
   end
 
+  // the count and distance that the scheduler takes the turns from, and its corrections down
+  logic [31:0] turn_groups = 0;
+  logic [9:0] turn_distance = 0;
+  int turn_downs = 0;
+  always @(posedge clk_core_g) begin
+    if (u_sched.settle_count == 3'd2) begin
+      turn_groups <= u_sched.stop_groups;
+      turn_distance <= u_sched.stop_distance;
+      if (u_sched.turn_down)
+        turn_downs++;
+    end
+  end
+
   // every window the despreader starts, in order, with its zero flag
   int dsp_log_window [$];
   bit dsp_log_zero [$];
@@ -773,6 +786,13 @@
   // clock_off_ns. With reset_at > 0 the core is reset instead of released, that many groups
   // into the stop.
   //
+  // With count_race the release follows the stop controller's registers just after the last
+  // group is complete: stop_req falls in the first clk_axi cycle after the group's parity bit
+  // changes, stop_pending one clk_axi edge later and stop_ack one more, at the edge where the
+  // controller counts that group. The gate passes the next core edge. The chip domain puts the
+  // Gray count out one clk_chip cycle after the binary count, so the scheduler's first sample
+  // misses the group that the controller counted, and its count exceeds the distance by one.
+  //
   // Judged after the release: the first window taken is C - 2 (only with the writer below
   // word 60 of group C at the release), C - 1, or C, with C the group being filled; every
   // window from n up to it is counted in WINDOWS_SKIPPED, by turns of 1,024 and one by one,
@@ -780,7 +800,8 @@
   // the code index of its descriptor; the received pass of every window reads its own chips,
   // so no window whose first word was overwritten is processed.
   task automatic long_stop_case(input string label, input int groups, input int release_chip,
-                                input int restart_at = 0, input int reset_at = 0, input real clock_off_ns = 0.0);
+                                input int restart_at = 0, input int reset_at = 0, input real clock_off_ns = 0.0,
+                                input bit count_race = 0);
     int ack_group;
     int ack_chip;
     int c;
@@ -796,6 +817,7 @@
     int look_groups;
     bit restarted_inside;
     bit reset_inside;
+    int downs_before;
 
     while (group_fill != 100)
       @(negedge clk_chip);
@@ -838,6 +860,14 @@
       core_reset();
       c = group_now;
     end else begin
+      downs_before = turn_downs;
+      if (count_race) begin
+        @(group_parity);
+        @(posedge clk_axi);
+        @(posedge clk_axi);
+        stop_hold <= 0;
+        @(posedge clk_axi);
+      end
       @(negedge clk_core);
       core_en = 1;
       stop_hold <= 0;
@@ -885,6 +915,11 @@
     if (windows_skipped != expect_skipped)
       long_error($sformatf("%s: WINDOWS_SKIPPED %0d (+%0d), expected %0d (+%0d)", label, windows_skipped,
                            windows_skipped - skipped_before, expect_skipped, expect_skipped - skipped_before));
+    if (count_race) begin
+      $display("%s: the scheduler took count %0d with distance %0d", label, turn_groups, turn_distance);
+      if (turn_downs == downs_before)
+        long_error($sformatf("%s: no downward correction of the turns", label));
+    end
     $display("%s: stop_ack at chip %0d of group %0d (window %0d), %0s in group %0d at chip %0d, %0d groups counted idle%s; restart window %0d (group %0d), blank %0d, next %0d; WINDOWS_SKIPPED %0d (+%0d)",
              label, ack_chip, ack_group, ack_group % 1024, reset_inside ? "core reset" : "released", c, release_chip,
              look_groups, restarted_inside ? ", chip restart inside" : "", first, taken, (taken + 1) % 1024,
@@ -928,6 +963,11 @@
         long_stop_case("1,023 groups, the last completing as the gate opens", 1023, 0);
         short_stop_case("lossless stop after them");
       end
+      "down": begin
+        long_stop_case("1,024 groups, released as the controller counts the last", 1024, 0, 0, 0, 0.0, 1);
+        long_stop_case("2,048 groups, released as the controller counts the last", 2048, 0, 0, 0, 0.0, 1);
+        short_stop_case("lossless stop after them");
+      end
       "several": begin
         long_stop_case("5,000 groups", 5000, 200);
       end
diff -ruN a/tb/unit/sched/bench.sh b/tb/unit/sched/bench.sh
--- a/tb/unit/sched/bench.sh	2026-12-25 04:37:59.821041080 +0000
+++ b/tb/unit/sched/bench.sh	2026-12-25 04:37:59.854891565 +0000
@@ -1,8 +1,9 @@
 # Scheduler unit runs, sourced by scripts/unit_tests.sh
 
 local dir=$OUT/sched
-if build_or_fail sched tb_sched $RTL/fde_pkg.sv $RTL/fde_sync.sv $RTL/fde_sched.sv $TB/sched/tb_sched.sv; then
+if build_or_fail sched tb_sched $RTL/fde_pkg.sv $RTL/fde_sync.sv $RTL/fde_sched.sv $RTL/fde_regs.sv $TB/sched/tb_sched.sv; then
   run sched/run "^UNIT PASS" $OUT/sched/sim
+  run sched/saturation "^UNIT PASS" $OUT/sched/sim +saturation
 fi
 
 # the scheduler before the estimator was kept across chip restarts
diff -ruN a/tb/unit/sched/tb_sched.sv b/tb/unit/sched/tb_sched.sv
--- a/tb/unit/sched/tb_sched.sv	2026-12-25 04:37:59.832218991 +0000
+++ b/tb/unit/sched/tb_sched.sv	2026-12-25 04:37:59.855087893 +0000
@@ -12,6 +12,8 @@
   logic [39:0] descriptors = '0;
   logic descriptor_valid = 0;
   logic feed_busy = 1;
+  logic stop_hold = 0;
+  logic [31:0] idle_groups = 0;
   logic est_done = 0;
   logic sweep_done = 0;
   int errors = 0;
@@ -32,7 +34,7 @@
   fde_sched u_dut (
     .clk(clk), .rst_n(rst_n),
     .groups_gray(groups_gray), .waddr_gray(waddr_gray), .descriptors(descriptors), .descriptor_valid(descriptor_valid),
-    .stop_hold(1'b0), .core_idle(core_idle),
+    .stop_hold(stop_hold), .core_idle(core_idle),
     .feed_busy(feed_busy), .feed_last(feed_last),
     .pass_start(pass_start), .pass_type(pass_type), .pass_window(pass_window), .pass_partial(pass_partial),
     .fft_valid(1'b0),
@@ -43,7 +45,7 @@
     .dsp_start(dsp_start), .dsp_zero(dsp_zero), .dsp_done(1'b0), .dsp_busy(1'b0),
     .windows_done(windows_done), .windows_skipped(windows_skipped), .windows_dropped(windows_dropped)
 `ifndef FORMER_SCHEDULER
-    , .idle_groups(32'd0)
+    , .idle_groups(idle_groups)
 `endif
   );
 
@@ -122,7 +124,128 @@
     pulse(sweep_done);
   endtask
 
+`ifndef FORMER_SCHEDULER
+  // Register file on clk_axi, clk halved with rising edges aligned, for the skip interrupt
+  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
+  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
+
+  logic clk_axi = 0;
+  always @(posedge clk) clk_axi <= ~clk_axi;
+
+  logic [11:0] axi_awaddr = 0;
+  logic axi_awvalid = 0;
+  logic [31:0] axi_wdata = 0;
+  logic axi_wvalid = 0;
+  logic axi_awready, axi_wready, axi_bvalid, irq;
+
+  fde_regs u_regs (
+    .clk(clk_axi), .rst_axi_n(rst_n), .rst_regs_n(rst_n),
+    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
+    .axi_wdata(axi_wdata), .axi_wstrb(4'hF), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
+    .axi_bresp(), .axi_bvalid(axi_bvalid), .axi_bready(1'b1),
+    .axi_araddr(12'h0), .axi_arvalid(1'b0), .axi_arready(), .axi_rdata(), .axi_rresp(), .axi_rvalid(),
+    .axi_rready(1'b1),
+    .stop_ack(1'b0), .core_run(1'b1), .chip_run(1'b1), .sym_run(1'b1), .chip_clock_seen(1'b1),
+    .sym_clock_seen(1'b1), .core_idle(core_idle), .chip_restart(1'b0),
+    .windows_done(windows_done), .windows_skipped(windows_skipped), .windows_dropped(windows_dropped),
+    .symbols_discarded(32'h0), .noise(32'h0),
+    .soft_req(), .est_shift(), .sym_shift(), .seed(), .code_phase(), .code_enable(), .code_sel(), .irq(irq)
+  );
+
+  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
+    bit address_taken;
+    bit data_taken;
+    @(posedge clk_axi);
+    #1;
+    axi_awaddr = address;
+    axi_wdata = data;
+    axi_awvalid = 1;
+    axi_wvalid = 1;
+    address_taken = 0;
+    data_taken = 0;
+    while (!address_taken || !data_taken) begin
+      @(posedge clk_axi);
+      address_taken |= axi_awvalid && axi_awready;
+      data_taken |= axi_wvalid && axi_wready;
+      #1;
+      axi_awvalid = !address_taken;
+      axi_wvalid = !data_taken;
+    end
+    do @(posedge clk_axi); while (!axi_bvalid);
+    #1;
+  endtask
+
+  // skip events that the register file takes
+  int skip_events = 0;
+  always @(posedge clk_axi)
+    if (rst_n && u_regs.irq_set[0])
+      skip_events++;
+
+  logic [31:0] preset_value = 0;
+
+  // A stop with window 100 waiting and WINDOWS_SKIPPED preset, released with the stop
+  // controller's count and the distance given. The event of the preset is cleared first.
+  task automatic saturation_case(input string label, input logic [31:0] preset, input logic [31:0] count_idle,
+                                 input int distance, input logic [31:0] want, input int want_events);
+    rst_n = 0;
+    stop_hold = 0;
+    idle_groups = 0;
+    feed_busy = 0;
+    descriptor_valid = 0;
+    count = 100;
+    address = word(100, 10);
+    for (int g = 100; g <= 103; g++) set_descriptor(g, g, 1);
+    cycles(3);
+    rst_n = 1;
+    cycles(12);
+    expect_eq({label, ": window before the stop"}, u_dut.window, 100);
+    stop_hold = 1;
+    cycles(10);
+    expect_eq({label, ": idle in the stop"}, core_idle, 1);
+
+    preset_value = preset;
+    force u_dut.windows_skipped = preset_value;
+    cycles(1);
+    release u_dut.windows_skipped;
+    axi_write(REG_IRQ_ENABLE, 32'h1);
+    axi_write(REG_IRQ_STATUS, 32'h1);
+    cycles(4);
+    expect_eq({label, ": irq before the release"}, irq, 0);
+    skip_events = 0;
+
+    count = 10'((100 + distance) % 1024);
+    address = word(100 + distance, 20);
+    idle_groups = count_idle;
+    cycles(10);
+    stop_hold = 0;
+    cycles(2 * distance + 100);
+    expect_eq({label, ": WINDOWS_SKIPPED"}, windows_skipped, want);
+    expect_eq({label, ": skip events"}, skip_events, want_events);
+    expect_eq({label, ": irq"}, irq, want_events != 0);
+    $display("%s: WINDOWS_SKIPPED 0x%08x from 0x%08x, count %0d, distance %0d, %0d skip events", label,
+             windows_skipped, preset, count_idle, distance, skip_events);
+  endtask
+
+  task automatic run_saturation();
+    saturation_case("a turn below the maximum", 32'hFFFF_F000, 1026, 2, 32'hFFFF_F400, 1);
+    saturation_case("a turn up to the maximum", 32'hFFFF_FBFF, 1026, 2, 32'hFFFF_FFFF, 1);
+    saturation_case("a turn past the maximum", 32'hFFFF_FC01, 1026, 2, 32'hFFFF_FFFF, 1);
+    saturation_case("two turns at the maximum", 32'hFFFF_FFFF, 2050, 2, 32'hFFFF_FFFF, 0);
+    saturation_case("a saturated count", 32'h5, 32'hFFFF_FFFF, 600, 32'hFFFF_FFFF, 1);
+    saturation_case("late windows one by one at the maximum", 32'hFFFF_FFFE, 5, 5, 32'hFFFF_FFFF, 1);
+  endtask
+`endif
+
   initial begin
+`ifndef FORMER_SCHEDULER
+    if ($test$plusargs("saturation")) begin
+      run_saturation();
+      if (errors == 0) $display("UNIT PASS");
+      else $display("UNIT FAIL: %0d errors", errors);
+      $finish;
+    end
+`endif
+
     // (a) after a core reset the scheduler takes the window being filled
     count = 5;
     address = word(5, 40);
