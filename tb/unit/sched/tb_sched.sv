// Unit checks of the scheduler's window decisions
`timescale 1ns/1ps
module tb_sched;
  logic clk = 0;
  logic rst_n = 0;
  always #4.1665 clk = ~clk;

  logic [9:0] count = 0;
  logic [8:0] address = 0;
  logic [9:0] groups_gray;
  logic [8:0] waddr_gray;
  logic [39:0] descriptors = '0;
  logic descriptor_valid = 0;
  logic feed_busy = 1;
  logic stop_hold = 0;
  logic [31:0] idle_groups = 0;
  logic idle_seen = 0;
  logic est_done = 0;
  logic sweep_done = 0;
  int errors = 0;

  assign groups_gray = count ^ (count >> 1);
  assign waddr_gray = address ^ (address >> 1);

  logic feed_last = 0;
  logic lag_done = 0;
  logic chips_done = 0;
  logic core_idle, pass_start, pass_partial, rx_restart, jump_start, queue_push;
  logic sweep_start, sweep_taps, pipe_en, dsp_start, dsp_zero;
  logic [2:0] pass_type;
  logic [2:0] pass_window;
  logic [8:0] jump_code;
  logic [31:0] windows_done, windows_skipped, windows_dropped;

  fde_sched u_dut (
    .clk(clk), .rst_n(rst_n),
    .groups_gray(groups_gray), .waddr_gray(waddr_gray), .descriptors(descriptors), .descriptor_valid(descriptor_valid),
    .stop_hold(stop_hold), .core_idle(core_idle),
    .feed_busy(feed_busy), .feed_last(feed_last),
    .pass_start(pass_start), .pass_type(pass_type), .pass_window(pass_window), .pass_partial(pass_partial),
    .fft_valid(1'b0),
    .rx_restart(rx_restart), .est_done(est_done), .lag_done(lag_done),
    .jump_start(jump_start), .jump_code(jump_code), .jump_busy(1'b0), .queue_push(queue_push),
    .sweep_start(sweep_start), .sweep_taps(sweep_taps), .sweep_done(sweep_done),
    .eqw_req(1'b0), .eqw_is_rx(1'b0), .spectrum_done(1'b0), .chips_done(chips_done), .pipe_en(pipe_en),
    .dsp_start(dsp_start), .dsp_zero(dsp_zero), .dsp_done(1'b0), .dsp_busy(1'b0),
    .windows_done(windows_done), .windows_skipped(windows_skipped), .windows_dropped(windows_dropped)
`ifndef FORMER_SCHEDULER
    , .idle_groups(idle_groups), .idle_seen(idle_seen)
`endif
  );

  function automatic logic [8:0] word(input int group, input int offset);
    return 9'((192 * group + offset) % 512);
  endfunction

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic expect_eq(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("FAIL %s: %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  task automatic set_descriptor(input int group, input int code, input bit continuous);
    descriptors[10 * (group % 4) +: 10] = {9'(code), continuous};
  endtask

  // count the pulses we watch
  int jumps = 0;
  int receives = 0;
  int pilots = 0;
  int lags = 0;
  int taps = 0;
  int taps_sweeps = 0;
  int zero_jobs = 0;
  int pushes = 0;
  int last_pilot_window = -1;
  int last_jump_code = -1;
  int jumps_before, pilots_before;
  bit last_pilot_partial, last_rx_partial;
  longint cycle = 0, last_feed_cycle = 0, receive_cycle = 0;
  always @(posedge clk) begin
    cycle++;
    if (feed_last) last_feed_cycle = cycle;
    if (jump_start) begin
      jumps++;
      last_jump_code = jump_code;
    end
    if (queue_push) pushes++;
    if (dsp_start && dsp_zero) zero_jobs++;
    if (sweep_start && sweep_taps) taps_sweeps++;
    if (pass_start) begin
      case (pass_type)
        fde_pkg::PASS_RX: begin receives++; last_rx_partial = pass_partial; receive_cycle = cycle; end
        fde_pkg::PASS_PILOT: begin pilots++; last_pilot_window = pass_window; last_pilot_partial = pass_partial; end
        fde_pkg::PASS_LAG: lags++;
        fde_pkg::PASS_TAPS: taps++;
        default: ;
      endcase
    end
  end

  task automatic pulse(ref logic signal);
    signal = 1; cycles(1); signal = 0;
    cycles(3);
  endtask

  // the estimator and the weight sweep of an ordinary window end
  task automatic finish_window();
    pulse(est_done);
    pulse(sweep_done);
  endtask

  // a restart window's lag pass and taps pass, up to the taps pass's last input
  task automatic run_estimate();
    pulse(est_done);
    pulse(feed_last);
    pulse(lag_done);
    pulse(feed_last);
    pulse(sweep_done);
  endtask

`ifndef FORMER_SCHEDULER
  // Register file on clk_axi, clk halved with rising edges aligned, for the skip interrupt
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;

  logic clk_axi = 0;
  always @(posedge clk) clk_axi <= ~clk_axi;

  // the stop controller's registered idle flag
  always @(posedge clk_axi) idle_seen <= core_idle;

  logic [11:0] axi_awaddr = 0;
  logic axi_awvalid = 0;
  logic [31:0] axi_wdata = 0;
  logic axi_wvalid = 0;
  logic axi_awready, axi_wready, axi_bvalid, irq;

  fde_regs u_regs (
    .clk(clk_axi), .rst_axi_n(rst_n), .rst_regs_n(rst_n), .test_mode(1'b0),
    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wstrb(4'hF), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(), .axi_bvalid(axi_bvalid), .axi_bready(1'b1),
    .axi_araddr(12'h0), .axi_arvalid(1'b0), .axi_arready(), .axi_rdata(), .axi_rresp(), .axi_rvalid(),
    .axi_rready(1'b1),
    .stop_ack(1'b0), .core_run(1'b1), .chip_run(1'b1), .sym_run(1'b1), .chip_clock_seen(1'b1),
    .sym_clock_seen(1'b1), .core_idle(core_idle), .chip_restart(1'b0),
    .windows_done(windows_done), .windows_skipped(windows_skipped), .windows_dropped(windows_dropped),
    .symbols_discarded(32'h0), .noise(32'h0),
    .soft_req(), .est_shift(), .sym_shift(), .seed(), .code_phase(), .code_enable(), .code_sel(), .irq(irq)
  );

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    @(posedge clk_axi);
    #1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1;
    axi_wvalid = 1;
    address_taken = 0;
    data_taken = 0;
    while (!address_taken || !data_taken) begin
      @(posedge clk_axi);
      address_taken |= axi_awvalid && axi_awready;
      data_taken |= axi_wvalid && axi_wready;
      #1;
      axi_awvalid = !address_taken;
      axi_wvalid = !data_taken;
    end
    do @(posedge clk_axi); while (!axi_bvalid);
    #1;
  endtask

  // skip events that the register file takes
  int skip_events = 0;
  always @(posedge clk_axi)
    if (rst_n && u_regs.irq_set[0])
      skip_events++;

  logic [31:0] preset_value = 0;

  // A stop with window 100 waiting and WINDOWS_SKIPPED preset, released with the stop
  // controller's count and the distance given. The event of the preset is cleared first.
  task automatic saturation_case(input string label, input logic [31:0] preset, input logic [31:0] count_idle,
                                 input int distance, input logic [31:0] want, input int want_events);
    rst_n = 0;
    stop_hold = 0;
    idle_groups = 0;
    feed_busy = 0;
    descriptor_valid = 0;
    count = 100;
    address = word(100, 10);
    for (int g = 100; g <= 103; g++) set_descriptor(g, g, 1);
    cycles(3);
    rst_n = 1;
    cycles(12);
    expect_eq({label, ": window before the stop"}, u_dut.window, 100);
    stop_hold = 1;
    cycles(10);
    expect_eq({label, ": idle in the stop"}, core_idle, 1);

    preset_value = preset;
    force u_dut.windows_skipped = preset_value;
    cycles(1);
    release u_dut.windows_skipped;
    axi_write(REG_IRQ_ENABLE, 32'h1);
    axi_write(REG_IRQ_STATUS, 32'h1);
    cycles(4);
    expect_eq({label, ": irq before the release"}, irq, 0);
    skip_events = 0;

    count = 10'((100 + distance) % 1024);
    address = word(100 + distance, 20);
    idle_groups = count_idle;
    cycles(10);
    stop_hold = 0;
    cycles(2 * distance + 100);
    expect_eq({label, ": WINDOWS_SKIPPED"}, windows_skipped, want);
    expect_eq({label, ": skip events"}, skip_events, want_events);
    expect_eq({label, ": irq"}, irq, want_events != 0);
    $display("%s: WINDOWS_SKIPPED 0x%08x from 0x%08x, count %0d, distance %0d, %0d skip events", label,
             windows_skipped, preset, count_idle, distance, skip_events);
  endtask

  task automatic run_saturation();
    saturation_case("a turn below the maximum", 32'hFFFF_F000, 1026, 2, 32'hFFFF_F400, 1);
    saturation_case("a turn up to the maximum", 32'hFFFF_FBFF, 1026, 2, 32'hFFFF_FFFF, 1);
    saturation_case("a turn past the maximum", 32'hFFFF_FC01, 1026, 2, 32'hFFFF_FFFF, 1);
    saturation_case("two turns at the maximum", 32'hFFFF_FFFF, 2050, 2, 32'hFFFF_FFFF, 0);
    saturation_case("a saturated count", 32'h5, 32'hFFFF_FFFF, 600, 32'hFFFF_FFFF, 1);
    saturation_case("late windows one by one at the maximum", 32'hFFFF_FFFE, 5, 5, 32'hFFFF_FFFF, 1);
  endtask
`endif

  initial begin
`ifndef FORMER_SCHEDULER
    if ($test$plusargs("saturation")) begin
      run_saturation();
      if (errors == 0) $display("UNIT PASS");
      else $display("UNIT FAIL: %0d errors", errors);
      $finish;
    end
`endif

    // (a) after a core reset the scheduler takes the window being filled
    count = 5;
    address = word(5, 40);
    for (int g = 2; g <= 5; g++) set_descriptor(g, g, 1);
    cycles(3);
    rst_n = 1;
    cycles(12);
    expect_eq("window after reset", u_dut.window, 5);
    expect_eq("jumps while group 5 waits for its first word", jumps, 0);
    descriptor_valid = 1;
    cycles(12);
    expect_eq("jumps while group 5 is being filled", jumps, 1);
    expect_eq("jump code", jump_code, 5);

    // (d) count moves to 7 one cycle before the address leaves group 6: no skip
    count = 6;
    address = word(6, 0);
    set_descriptor(6, 6, 1);
    cycles(10);
    address = word(6, 191);
    cycles(10);
    count = 7;
    cycles(1);
    address = word(7, 0);
    cycles(10);
    expect_eq("skips with the old address beside the new count", windows_skipped, 0);
    expect_eq("window", u_dut.window, 5);

    // lateness: window 5 is late once the writer is 60 words into group 7
    address = word(7, 59);
    cycles(10);
    expect_eq("skips at 59 words", windows_skipped, 0);
    address = word(7, 60);
    cycles(10);
    expect_eq("skips at 60 words", windows_skipped, 1);
    expect_eq("window after the skip", u_dut.window, 6);

    // a gap of 3 is late: window 6 with group 9 being filled
    count = 9;
    address = word(9, 0);
    set_descriptor(7, 7, 1);
    set_descriptor(8, 8, 1);
    cycles(10);
    expect_eq("skips with a gap of 3", windows_skipped, 2);
    expect_eq("window after the gap", u_dut.window, 7);

    // (d) on the started test: after a reset with group 10 not started, the
    // address just short of it must not count as started
    rst_n = 0;
    cycles(2);
    count = 10;
    address = word(10, 0) - 9'd1;
    set_descriptor(10, 10, 0);
    rst_n = 1;
    jumps = 0;
    cycles(12);
    expect_eq("window after the second reset", u_dut.window, 10);
    expect_eq("jumps with the address one word short", jumps, 0);
    address = word(10, 0);
    cycles(10);
    expect_eq("jumps at the group's first word", jumps, 0);
    set_descriptor(10, 10, 1);
    address = word(10, 1);
    cycles(10);
    expect_eq("jumps once the group started", jumps, 1);

    // A core reset makes the first window a full restart window with zero symbols
    rst_n = 0;
    cycles(2);
    feed_busy = 0;
    count = 20;
    address = word(20, 10);
    for (int g = 17; g <= 20; g++) set_descriptor(g, g, 1);
    rst_n = 1;
    cycles(12);
    count = 21;
    address = word(21, 0);
    set_descriptor(21, 21, 1);
    cycles(20);
    expect_eq("receives", receives, 1);
    expect_eq("first window restarts", rx_restart, 1);
    expect_eq("full restart window not dropped", windows_dropped, 0);
    expect_eq("zero symbols of the full restart window", zero_jobs, 1);
    expect_eq("code states queued for the restart window", pushes, 0);

    // lag pass once the received pass is done, the blank window only after its last input
    pulse(est_done);
    expect_eq("lag passes", lags, 1);
    count = 22;
    address = word(22, 0);
    set_descriptor(22, 22, 1);
    cycles(20);
    expect_eq("pilot pass for a group not started", last_pilot_window, 20 % 8);
    address = word(22, 2);
    cycles(20);
    expect_eq("blank window waits for the lag pass's last input", u_dut.window, 21);
    expect_eq("no pilot pass while the lag pass runs", last_pilot_window, 20 % 8);

    // the pilot pass goes directly behind the lag pass's last input
    jumps_before = jumps;
    pilots_before = pilots;
    feed_busy = 1;
    pulse(feed_last);
    feed_busy = 0;
    cycles(2);
    expect_eq("pilot pass for the window after the blank window", last_pilot_window, 22 % 8);
    expect_eq("code index of the jump for the window after the blank window", last_jump_code, 22);
    expect_eq("blank window taken", u_dut.window, 22);
    expect_eq("zero symbols of the blank window", zero_jobs, 2);
    expect_eq("receives for the blank window", receives, 1);

    // the next window waits for the restart window's sweep
    count = 23;
    address = word(23, 0);
    set_descriptor(23, 23, 1);
    cycles(20);
    expect_eq("receive before the taps pass", receives, 1);
    pulse(lag_done);
    expect_eq("taps passes", taps, 1);
    expect_eq("sweeps fed by the taps pass", taps_sweeps, 1);
    cycles(20);
    expect_eq("receive during the taps pass", receives, 1);
    pulse(feed_last);
    cycles(20);
    expect_eq("receive before the restart window's sweep is done", receives, 1);
    pulse(sweep_done);
    expect_eq("receive after the sweep", receives, 2);
    expect_eq("no second jump for the window after the blank window", jumps, jumps_before);
    expect_eq("no second pilot pass for the window after the blank window", pilots, pilots_before + 1);
    expect_eq("window after the blank window equalized", rx_restart, 0);
    expect_eq("code state queued", pushes, 1);
    finish_window();

    // A chip restart rewrites the descriptor of a started group: the pilot
    // pass is made again for the partial restart window
    set_descriptor(23, 4, 1);
    address = word(23, 3);
    cycles(20);
    expect_eq("pilot of window 23", last_pilot_window, 23 % 8);
    expect_eq("pilot of window 23 whole", last_pilot_partial, 0);
    jumps = 0;
    pilots = 0;
    set_descriptor(23, 5, 0);
    cycles(20);
    expect_eq("jumps after the descriptor changed", jumps, 1);
    expect_eq("jump code after the descriptor changed", jump_code, 5);
    expect_eq("pilots after the descriptor changed", pilots, 1);
    expect_eq("pilot of window 23 partial", last_pilot_partial, 1);
    count = 24;
    address = word(24, 0);
    set_descriptor(24, 6, 1);
    cycles(20);
    expect_eq("receives of the partial restart window", receives, 3);
    expect_eq("partial received pass", last_rx_partial, 1);
    expect_eq("partial restart window restarts", rx_restart, 1);
    expect_eq("partial restart window dropped", windows_dropped, 1);
    expect_eq("no symbols of the partial restart window", zero_jobs, 2);

    // a further chip restart after the lag pass's last input abandons the estimate
    pulse(est_done);
    pulse(feed_last);
    expect_eq("lag passes", lags, 2);
    set_descriptor(24, 7, 0);
    count = 25;
    address = word(25, 0);
    set_descriptor(25, 8, 1);
    cycles(30);
    expect_eq("receives of the second partial restart window", receives, 4);
    expect_eq("dropped", windows_dropped, 2);
    pulse(lag_done);
    cycles(10);
    expect_eq("taps pass of the abandoned estimate", taps, 1);
    run_estimate();
    expect_eq("taps passes of the new estimate", taps, 2);

    // the blank window is late: a skip, and the next window is a full restart
    count = 27;
    address = word(27, 60);
    set_descriptor(26, 9, 1);
    set_descriptor(27, 10, 1);
    cycles(30);
    expect_eq("skips", windows_skipped, 1);
    expect_eq("receives after the skip", receives, 5);
    expect_eq("full restart after a skip", rx_restart, 1);
    expect_eq("full restart window not dropped", windows_dropped, 2);
    // its zero symbols wait in window order behind window 22, whose chips are not written yet
    expect_eq("zero symbols ahead of an earlier window", zero_jobs, 2);
    expect_eq("windows despread", windows_done, 2);
    pulse(chips_done);
    cycles(5);
    expect_eq("zero symbols of the full restart window after the skip", zero_jobs, 3);
    expect_eq("windows despread", windows_done, 4);

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end
endmodule
