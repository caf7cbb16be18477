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
  logic feed_busy = 1;
  logic est_done = 0;
  logic sweep_done = 0;
  int errors = 0;

  assign groups_gray = count ^ (count >> 1);
  assign waddr_gray = address ^ (address >> 1);

  logic core_idle, pass_start, rx_restart, rx_second, rx_correct, rx_zero, jump_start, queue_push;
  logic sweep_start, pipe_en, dsp_start;
  logic [1:0] pass_type;
  logic [2:0] pass_window;
  logic [8:0] jump_code;
  logic [31:0] windows_done, windows_skipped, windows_dropped;

  fde_sched u_dut (
    .clk(clk), .rst_n(rst_n),
    .groups_gray(groups_gray), .waddr_gray(waddr_gray), .descriptors(descriptors),
    .stop_hold(1'b0), .core_idle(core_idle),
    .feed_busy(feed_busy), .feed_last(1'b0),
    .pass_start(pass_start), .pass_type(pass_type), .pass_window(pass_window),
    .fft_valid(1'b0),
    .rx_restart(rx_restart), .rx_second(rx_second),
`ifndef FORMER_SCHEDULER
    .rx_correct(rx_correct),
`endif
    .rx_zero(rx_zero), .est_done(est_done),
    .jump_start(jump_start), .jump_code(jump_code), .jump_busy(1'b0), .queue_push(queue_push),
    .sweep_start(sweep_start), .sweep_done(sweep_done),
    .eqw_req(1'b0), .eqw_is_rx(1'b0), .spectrum_done(1'b0), .chips_done(1'b0), .pipe_en(pipe_en),
    .dsp_start(dsp_start), .dsp_done(1'b0), .dsp_busy(1'b0),
    .windows_done(windows_done), .windows_skipped(windows_skipped), .windows_dropped(windows_dropped)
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

  // count jumps and writes of the pulses we watch
  int jumps = 0;
  int receives = 0;
  logic last_restart, last_second;
  always @(posedge clk) begin
    if (jump_start) jumps++;
    if (pass_start && pass_type == 2'd2) receives++;
  end

  // the estimator and the weight sweep of the received window end
  task automatic finish_window();
    est_done = 1; cycles(1); est_done = 0;
    cycles(3);
    sweep_done = 1; cycles(1); sweep_done = 0;
  endtask

  initial begin
    // (a) after a core reset the scheduler takes the window being filled
    count = 5;
    address = word(5, 40);
    for (int g = 2; g <= 5; g++) set_descriptor(g, g, 1);
    cycles(3);
    rst_n = 1;
    cycles(12);
    expect_eq("window after reset", u_dut.window, 5);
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

    // estimator restart: only a core reset restarts it, and a drop or skip
    // after the restart window makes the next window a correction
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
    est_done = 1; cycles(1); est_done = 0;
    cycles(3);
    sweep_done = 1; cycles(1); sweep_done = 0;
    // window 21 spans a chip restart and is dropped
    set_descriptor(21, 0, 0);
    address = word(21, 5);
    cycles(5);
    count = 22;
    address = word(22, 0);
    set_descriptor(22, 1, 1);
    cycles(20);
    expect_eq("drops", windows_dropped, 1);
    expect_eq("receives after the drop", receives, 1);
    count = 23;
    address = word(23, 0);
    set_descriptor(23, 2, 1);
    cycles(20);
    expect_eq("receives after the window following the drop", receives, 2);
    expect_eq("no restart after a drop", rx_restart, 0);
    expect_eq("correction after a drop", rx_correct, 1);
    expect_eq("second window waits for the correction", rx_second, 0);
    finish_window();

    // the window after the correction is the second of the restart sequence
    count = 24;
    address = word(24, 0);
    set_descriptor(24, 3, 1);
    cycles(20);
    expect_eq("receives after the correction", receives, 3);
    expect_eq("no correction after a correction", rx_correct, 0);
    expect_eq("second window after the core reset", rx_second, 1);
    finish_window();

    // a skipped window arms the correction too
    for (int g = 25; g <= 27; g++) set_descriptor(g, g - 21, 1);
    count = 27;
    address = word(27, 0);
    cycles(20);
    expect_eq("skips", windows_skipped, 1);
    expect_eq("receives after the skip", receives, 4);
    expect_eq("window after the skip", u_dut.window, 26);
    expect_eq("correction after a skip", rx_correct, 1);
    expect_eq("no second window after a skip", rx_second, 0);

    // a drop while the correction window is in flight arms another one
    set_descriptor(26, 0, 0);
    address = word(27, 5);
    cycles(5);
    count = 28;
    address = word(28, 0);
    set_descriptor(28, 1, 1);
    cycles(20);
    expect_eq("drops while correcting", windows_dropped, 2);
    finish_window();
    count = 29;
    address = word(29, 0);
    set_descriptor(29, 2, 1);
    cycles(20);
    expect_eq("receives after the second drop", receives, 5);
    expect_eq("correction after a drop during a correction", rx_correct, 1);
    finish_window();

    // a drop before the restart window arms nothing
    rst_n = 0;
    cycles(2);
    count = 40;
    address = word(40, 10);
    set_descriptor(40, 0, 0);
    rst_n = 1;
    cycles(12);
    count = 41;
    address = word(41, 0);
    set_descriptor(41, 1, 1);
    cycles(20);
    expect_eq("drops before the restart window", windows_dropped, 1);
    count = 42;
    address = word(42, 0);
    set_descriptor(42, 2, 1);
    cycles(20);
    expect_eq("receives after the reset", receives, 6);
    expect_eq("restart window after an early drop", rx_restart, 1);
    expect_eq("no correction in the restart window", rx_correct, 0);

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end
endmodule
