// Chip-domain reset assertion against the counts that fde_chip_in keeps through it
`timescale 1ns/100fs

module tb_rdc;

  localparam real CORE_PERIOD = 8.333;
  localparam real AXI_PERIOD = 16.666;
  localparam real CHIP_PERIOD = 61.035;
  localparam real SYM_PERIOD = 20.833;

  // The two copies of fde_chip_in see the reset 0.4 ns and 1.4 ns after it
  // leaves the controller. That spread stands for the reset tree's skew and
  // the flip-flops' recovery window. Where the copies then disagree on a kept
  // count, the real flip-flops could take either value, bit by bit.
  localparam real EARLY_DELAY = 0.4;
  localparam real LATE_DELAY = 1.4;

  logic clk_core = 1'b1;
  logic clk_axi = 1'b0;
  logic clk_chip = 1'b0;
  logic clk_sym = 1'b0;
  logic por_n = 1'b0;
  logic [3:0] soft_req = '0;
  logic bist_en = 1'b0;

  logic clk_core_m;
  logic clk_core_g;
  logic clk_axi_m;
  logic clk_chip_m;
  logic clk_sym_m;
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_chip_n;
  logic rst_sym_n;
  logic rst_regs_n;
  logic rst_chip_por_n;
  logic rst_bist_n;
  logic stop_ack;
  logic stop_pending;
  logic core_run;
  logic chip_run;
  logic sym_run;
  logic chip_clock_seen;
  logic sym_clock_seen;
  logic chip_restart;

  fde_clkrst dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .clk_chip(clk_chip),
    .clk_sym(clk_sym),
    .clk_scan(1'b0),
    .por_n(por_n),
    .test_mode(1'b0),
    .stop_req(1'b0),
    .stop_ack(stop_ack),
    .stop_pending(stop_pending),
    .core_idle(1'b1),
    .soft_req(soft_req),
    .bist_en(bist_en),
    .clk_core_m(clk_core_m),
    .clk_core_g(clk_core_g),
    .clk_axi_m(clk_axi_m),
    .clk_chip_m(clk_chip_m),
    .clk_sym_m(clk_sym_m),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .rst_chip_n(rst_chip_n),
    .rst_sym_n(rst_sym_n),
    .rst_regs_n(rst_regs_n),
    .rst_chip_por_n(rst_chip_por_n),
    .rst_bist_n(rst_bist_n),
    .core_run(core_run),
    .chip_run(chip_run),
    .sym_run(sym_run),
    .chip_clock_seen(chip_clock_seen),
    .sym_clock_seen(sym_clock_seen),
    .chip_restart(chip_restart)
  );

  // reset as the two copies see it
  logic rst_early_n = 1'b0;
  logic rst_late_n = 1'b0;

  always @(rst_chip_n) begin
    rst_early_n <= #(EARLY_DELAY) rst_chip_n;
    rst_late_n <= #(LATE_DELAY) rst_chip_n;
  end

  // chips
  logic [7:0] chip_count = '0;

  always @(posedge clk_chip_m) begin
    chip_count <= chip_count + 8'd1;
  end

  logic [9:0] early_groups_gray;
  logic [8:0] early_waddr_gray;
  logic [39:0] early_descriptors;
  logic [8:0] early_addr;
  logic [9:0] late_groups_gray;
  logic [8:0] late_waddr_gray;
  logic [39:0] late_descriptors;
  logic [8:0] late_addr;

  /* verilator lint_off PINCONNECTEMPTY */
  fde_chip_in u_chip_early (
    .clk(clk_chip_m),
    .rst_n(rst_early_n),
    .rst_por_n(rst_chip_por_n),
    .chip_i(chip_count),
    .chip_q(~chip_count),
    .chip_valid(1'b1),
    .code_phase(9'd0),
    .buf_req(),
    .buf_we(),
    .buf_addr(early_addr),
    .buf_wdata(),
    .buf_wmask(),
    .groups_gray(early_groups_gray),
    .waddr_gray(early_waddr_gray),
    .descriptors(early_descriptors),
    .descriptor_valid(),
    .group_parity()
  );

  fde_chip_in u_chip_late (
    .clk(clk_chip_m),
    .rst_n(rst_late_n),
    .rst_por_n(rst_chip_por_n),
    .chip_i(chip_count),
    .chip_q(~chip_count),
    .chip_valid(1'b1),
    .code_phase(9'd0),
    .buf_req(),
    .buf_we(),
    .buf_addr(late_addr),
    .buf_wdata(),
    .buf_wmask(),
    .groups_gray(late_groups_gray),
    .waddr_gray(late_waddr_gray),
    .descriptors(late_descriptors),
    .descriptor_valid(),
    .group_parity()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(AXI_PERIOD / 2.0) clk_axi = ~clk_axi;
  always #(SYM_PERIOD / 2.0) clk_sym = ~clk_sym;

  // clk_chip can be held low, and one low phase can be stretched to set the
  // phase of a chosen edge against clk_axi
  logic chip_stopped = 1'b0;
  int chip_edges = 0;
  int stretch_edge = -1;
  real stretch = 0.0;
  real last_rise = 0.0;

  initial begin
    forever begin
      #(CHIP_PERIOD / 2.0);
      if (chip_stopped) begin
        wait (!chip_stopped);
      end
      if (chip_edges + 1 == stretch_edge && stretch > 0.0) begin
        #(stretch);
      end
      clk_chip = 1'b1;
      chip_edges = chip_edges + 1;
      last_rise = $realtime;
      #(CHIP_PERIOD / 2.0);
      clk_chip = 1'b0;
    end
  end

  // rising edges of clk_axi fall at AXI_PERIOD / 2 + n * AXI_PERIOD
  function automatic real axi_edge_from(real t);
    real n;
    n = $ceil((t - AXI_PERIOD / 2.0) / AXI_PERIOD - 1.0e-6);
    return AXI_PERIOD / 2.0 + n * AXI_PERIOD;
  endfunction

  function automatic logic [9:0] gray_to_binary(logic [9:0] g);
    logic [9:0] b;
    b[9] = g[9];
    for (int i = 8; i >= 0; i--) begin
      b[i] = b[i + 1] ^ g[i];
    end
    return b;
  endfunction

  // A wait on $realtime alone never wakes, since time is no event, so the
  // remaining time is waited out as a delay.
  task automatic wait_until(real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // request window, from the clk_axi edge that takes it to the one that ends it
  real request_start = -1.0;
  real request_end = -1.0;

  // A release already under way may finish before a new request reaches the
  // domain, which takes up to three clk_chip cycles.
  function automatic logic request_in_force(real t);
    return (request_start >= 0.0) && (t >= request_start + 3.0 * CHIP_PERIOD) && (t < request_end);
  endfunction

  int fail_divergent = 0;
  int fail_inconsistent = 0;
  int fail_release_in_request = 0;
  int fail_short_pulse = 0;
  int fail_unaligned = 0;
  int fail_timeout = 0;

  // copies agree, and each keeps its address within its group
  logic divergent;

  always @(negedge clk_chip_m) begin
    if (rst_chip_por_n) begin
      if ({early_groups_gray, early_waddr_gray, early_descriptors, early_addr}
          != {late_groups_gray, late_waddr_gray, late_descriptors, late_addr}) begin
        if (!divergent) begin
          $display("divergent copies at %0.3f ns: groups %0d and %0d, addresses %0d and %0d",
                   $realtime, u_chip_early.groups, u_chip_late.groups, early_addr, late_addr);
          fail_divergent++;
        end
        divergent = 1'b1;
      end
      if (9'(early_addr - 9'(gray_to_binary(early_groups_gray) * 10'd192)) > 9'd192) begin
        $display("address %0d outside group %0d at %0.3f ns", early_addr,
                 gray_to_binary(early_groups_gray), $realtime);
        fail_inconsistent++;
      end
    end
  end

  // Release while a request holds the domain, and short high pulses. Only
  // back-to-back requests may cancel a release at the edge that makes it,
  // which leaves a glitch with no clk_chip edge inside.
  real release_time = -1.0;
  logic cancel_allowed = 1'b0;
  int cancelled = 0;

  always @(posedge rst_chip_n) begin
    release_time = $realtime;
    if (por_n && request_in_force($realtime)) begin
      $display("chip domain released at %0.3f ns inside the request from %0.3f ns", $realtime,
               request_start);
      fail_release_in_request++;
    end
  end

  always @(negedge rst_chip_n) begin
    if (por_n && release_time >= 0.0 && $realtime - release_time < CHIP_PERIOD - 0.01) begin
      if (cancel_allowed && $realtime == release_time && $realtime == last_rise) begin
        cancelled++;
      end else begin
        $display("chip domain high for %0.3f ns only, at %0.3f ns", $realtime - release_time,
                 $realtime);
        fail_short_pulse++;
      end
    end
    if (por_n && chip_clock_seen && $realtime != last_rise) begin
      if (fail_unaligned < 4) begin
        $display("chip reset asserted %0.3f ns after a clk_chip edge at %0.3f ns",
                 $realtime - last_rise, $realtime);
      end
      fail_unaligned++;
    end
  end

  // latencies in clk_chip edges
  int assert_edges_min = 99;
  int assert_edges_max = 0;
  int release_edges_min = 99;
  int release_edges_max = 0;
  int return_edges_min = 99;
  int return_edges_max = 0;
  int stale_edges_min = 99;
  int stale_edges_max = 0;
  int por_edges_min = 99;
  int por_edges_max = 0;

  task automatic wait_running(int cycles);
    real deadline;
    deadline = $realtime + 20000.0;
    while (!rst_chip_n && $realtime < deadline) begin
      @(posedge clk_axi);
    end
    if (!rst_chip_n) begin
      $display("chip domain not released by %0.3f ns", $realtime);
      fail_timeout++;
    end
    repeat (cycles) @(posedge clk_chip_m);
  endtask

  task automatic power_on;
    int edges_at_release;

    por_n = 1'b0;
    #(300.0);
    por_n = 1'b1;
    edges_at_release = chip_edges;
    divergent = 1'b0;
    wait_running(0);
    por_edges_min = (chip_edges - edges_at_release < por_edges_min)
                    ? chip_edges - edges_at_release : por_edges_min;
    por_edges_max = (chip_edges - edges_at_release > por_edges_max)
                    ? chip_edges - edges_at_release : por_edges_max;
    repeat (4) @(posedge clk_chip_m);
  endtask

  // Pulse the request at the clk_axi edge `first - AXI_PERIOD`, so the
  // controller takes it at `first`. BIST is held for `cycles` clk_axi cycles.
  task automatic request_at(real first, logic use_bist, int cycles);
    while ($realtime < first - AXI_PERIOD - 0.01) begin
      @(posedge clk_axi);
    end
    #(0.1);
    request_start = first;
    if (use_bist) begin
      bist_en = 1'b1;
      request_end = first + cycles * AXI_PERIOD;
      repeat (cycles) @(posedge clk_axi);
      #(0.1);
      bist_en = 1'b0;
    end else begin
      soft_req[1] = 1'b1;
      request_end = first + 16.0 * AXI_PERIOD;
      @(posedge clk_axi);
      #(0.1);
      soft_req[1] = 1'b0;
    end
  endtask

  // One request whose first clk_axi edge comes `lead` ns before the clk_chip
  // edge that completes a group.
  task automatic phase_trial(real lead, logic use_bist);
    int target;
    real nominal;
    real first;
    int edges_at_start;
    int edges_at_end;

    forever begin
      @(negedge clk_chip_m);
      if (u_chip_early.running && u_chip_early.word_write
          && u_chip_early.waddr + 9'd2 == u_chip_early.next_base) begin
        break;
      end
    end
    target = chip_edges + 3;
    nominal = last_rise + 3.0 * CHIP_PERIOD;
    first = axi_edge_from(nominal - lead);
    stretch = first + lead - nominal;
    stretch_edge = target;
    fork
      request_at(first, use_bist, 20);
    join_none
    wait_until(first);
    edges_at_start = chip_edges;
    wait (!rst_chip_n);
    if (edges_at_start > 0) begin
      assert_edges_min = (chip_edges - edges_at_start < assert_edges_min)
                         ? chip_edges - edges_at_start : assert_edges_min;
      assert_edges_max = (chip_edges - edges_at_start > assert_edges_max)
                         ? chip_edges - edges_at_start : assert_edges_max;
    end
    wait_until(request_end);
    edges_at_end = chip_edges;
    wait_running(0);
    release_edges_min = (chip_edges - edges_at_end < release_edges_min)
                        ? chip_edges - edges_at_end : release_edges_min;
    release_edges_max = (chip_edges - edges_at_end > release_edges_max)
                        ? chip_edges - edges_at_end : release_edges_max;
    stretch_edge = -1;
    repeat (6) @(posedge clk_chip_m);
    if (divergent) begin
      $display("  lead %0.2f ns: kept counts split, power-on reset to realign", lead);
      power_on();
    end
  endtask

  // Stop clk_chip, optionally give a soft reset while it is stopped, and
  // restart it `delay` ns after the request is taken.
  task automatic stop_trial(logic with_request, real delay);
    real first;
    real restart;
    int edges_at_restart;

    @(negedge clk_chip_m);
    #(3.0);
    chip_stopped = 1'b1;
    #(400.0);
    if (rst_chip_n) begin
      $display("clock stop not seen at %0.3f ns", $realtime);
      fail_timeout++;
    end
    first = axi_edge_from($realtime + AXI_PERIOD + 1.0);
    if (with_request) begin
      fork
        request_at(first, 1'b0, 0);
      join_none
    end
    restart = first + delay;
    wait_until(restart);
    edges_at_restart = chip_edges;
    chip_stopped = 1'b0;
    wait_running(0);
    if (with_request && restart > request_end + 4.0 * AXI_PERIOD) begin
      stale_edges_min = (chip_edges - edges_at_restart < stale_edges_min)
                        ? chip_edges - edges_at_restart : stale_edges_min;
      stale_edges_max = (chip_edges - edges_at_restart > stale_edges_max)
                        ? chip_edges - edges_at_restart : stale_edges_max;
    end
    if (!with_request) begin
      return_edges_min = (chip_edges - edges_at_restart < return_edges_min)
                         ? chip_edges - edges_at_restart : return_edges_min;
      return_edges_max = (chip_edges - edges_at_restart > return_edges_max)
                         ? chip_edges - edges_at_restart : return_edges_max;
    end
    wait_until(request_end);
    repeat (8) @(posedge clk_chip_m);
  endtask

  // A second soft reset `gap` clk_axi cycles after the first is taken
  task automatic repeat_trial(int gap);
    real first;

    wait_running(5);
    first = axi_edge_from($realtime + AXI_PERIOD + 1.0);
    request_at(first, 1'b0, 0);
    first = first + (16.0 + gap) * AXI_PERIOD;
    request_at(first, 1'b0, 0);
    wait_until(request_end);
    wait_running(5);
  endtask

  // watchdog
  initial begin
    #(40.0e6);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int failures;

    divergent = 1'b0;
    power_on();

    // soft reset and BIST at every phase of clk_chip
    for (int step = 1; step <= 244; step++) begin
      phase_trial(0.25 * step, (step % 8) == 0);
    end

    // clock stops alone, then soft resets that span the clock's return
    for (int step = 0; step < 8; step++) begin
      stop_trial(1'b0, 7.3 * step);
    end
    for (int step = 0; step < 72; step++) begin
      stop_trial(1'b1, 4.7 * step);
    end
    for (int step = 0; step < 8; step++) begin
      stop_trial(1'b1, 400.0 + 7.3 * step);
    end
    for (int step = 0; step < 8; step++) begin
      #(7.3);
      power_on();
    end

    // back-to-back soft resets, the second at every point of the first's release
    if ($test$plusargs("repeat")) begin
      cancel_allowed = 1'b1;
      for (int step = 0; step < 400; step++) begin
        repeat_trial(step % 25);
      end
    end

    $display("assertion after the request: %0d to %0d clk_chip edges", assert_edges_min,
             assert_edges_max);
    $display("release after the request ends: edge %0d to %0d", release_edges_min,
             release_edges_max);
    $display("release after the clock returns: edge %0d to %0d", return_edges_min,
             return_edges_max);
    $display("release after the clock returns, a soft reset ended in the stop: edge %0d to %0d",
             stale_edges_min, stale_edges_max);
    $display("release after por_n: edge %0d to %0d", por_edges_min, por_edges_max);
    $display("kept counts split: %0d, address outside its group: %0d", fail_divergent,
             fail_inconsistent);
    $display("release inside a request: %0d, high pulse under a clk_chip cycle: %0d",
             fail_release_in_request, fail_short_pulse);
    $display("assertion away from a clk_chip edge: %0d, timeouts: %0d", fail_unaligned,
             fail_timeout);
    $display("releases cancelled at their own edge: %0d", cancelled);
    failures = fail_divergent + fail_inconsistent + fail_release_in_request + fail_short_pulse
               + fail_unaligned + fail_timeout;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
