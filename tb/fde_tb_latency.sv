`timescale 1ns/1ps
// Window latency and backlog rate around chip restarts and line gaps; +test=NAME picks the run

module fde_tb_latency;

  import fde_pkg::NUM_CODES;

  localparam logic [11:0] REG_SOFT_RESET = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EST_SHIFT = 12'h014;
  localparam logic [11:0] REG_SYM_SHIFT = 12'h01C;
  localparam logic [11:0] REG_SEED = 12'h020;
  localparam logic [11:0] REG_CODE_PHASE = 12'h024;
  localparam logic [11:0] REG_CODE_ENABLE = 12'h028;
  localparam logic [11:0] REG_CODE_SEL = 12'h040;
  localparam logic [11:0] REG_WINDOWS_DONE = 12'h100;
  localparam logic [11:0] REG_WINDOWS_SKIPPED = 12'h104;
  localparam logic [11:0] REG_WINDOWS_DROPPED = 12'h108;
  localparam logic [11:0] REG_SYMBOLS_DISCARDED = 12'h10C;

  localparam int RESET_CHIP = 1;

  localparam int STATUS_CHIP_RUN = 2;
  localparam int STATUS_SYM_RUN = 3;
  localparam int STATUS_CHIP_SEEN = 4;
  localparam int STATUS_SYM_SEEN = 5;

  localparam int CONFIG_CODE_LINES = 16;
  localparam int GROUP_CHIPS = 384;
  localparam real CHIP_NS = 61.035;
  localparam real CORE_NS = 8.333;
  localparam real CORE_START_NS = 3.0;
  localparam int MAX_WINDOWS = 64;

  // limits from the requirements
  localparam longint LATENCY_MAX = 2800;
  localparam longint BLOCK_CYCLES_MAX = 2000;

  // the specification's lossless core stop
  localparam int LOSSLESS_STOP = 3675;

  // Clocks and board signals

  logic clk_core;
  logic clk_axi;
  logic clk_scan;
  logic core_sample;
  logic axi_sample;
  logic axi_mid_sample;
  logic por_n;
  logic stop_req;
  logic check_x;
  longint unsigned core_cycle;

  logic line_clock;
  logic chip_clock_on;
  logic clk_chip;
  logic [7:0] chip_i;
  logic [7:0] chip_q;
  logic line_valid;
  logic chip_valid;
  logic clk_sym;
  logic [5:0] sym_i;
  logic [5:0] sym_q;
  logic [5:0] sym_code;
  logic sym_first;
  logic sym_valid;
  logic sym_ready;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic stop_ack;
  logic irq;
  logic bist_en;
  logic [3:0] bist_sel;
  logic [8:0] bist_addr;
  logic [63:0] bist_wdata;
  logic bist_we;
  logic bist_re;
  logic [63:0] bist_rdata;
  logic [15:0] scan_out;

  fde dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .clk_chip(clk_chip),
    .clk_sym(clk_sym),
    .clk_scan(clk_scan),
    .por_n(por_n),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .chip_valid(chip_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_code(sym_code),
    .sym_first(sym_first),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .stop_req(stop_req),
    .stop_ack(stop_ack),
    .irq(irq),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_rdata(bist_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  fde_tb_axi u_axi (
    .clk_axi(clk_axi),
    .sample(axi_sample),
    .mid_sample(axi_mid_sample),
    .por_n(por_n),
    .check_x(check_x),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  fde_tb_line u_line (
    .core_cycle(core_cycle),
    .clk_chip(line_clock),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .chip_valid(line_valid)
  );

  // The line model's filler holds the line's own chips back. Its chips are presented with
  // chip_valid low for a gap, or stand for the old line's chips before a retune until
  // filler_masked is set.
  bit filler_masked;
  assign chip_valid = line_valid && !(u_line.filler_driven && filler_masked);

  // clk_chip is stopped here, not in the line model, whose ticks would go on meanwhile. The
  // enable changes only while the line's clock is low.
  assign clk_chip = line_clock && chip_clock_on;

  fde_tb_decoder u_decoder (
    .core_cycle(core_cycle),
    .check_x(check_x),
    .clk_sym(clk_sym),
    .sym_ready(sym_ready),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_code(sym_code),
    .sym_first(sym_first),
    .sym_valid(sym_valid)
  );

  fde_tb_bist u_bist (
    .clk_core(clk_core),
    .sample(core_sample),
    .check_x(check_x),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_rdata(bist_rdata)
  );

  // PLL: clk_core and clk_axi at 2:1 with rising edges aligned, and the strobes that
  // sample outputs just before each rising edge
  initial begin
    real high_ns;
    real low_ns;
    real lead_ns;
    bit axi_rise;

    high_ns = real'(longint'(CORE_NS * 500.0)) / 1000.0;
    low_ns = CORE_NS - high_ns;
    lead_ns = 0.2;
    clk_core = 0;
    clk_axi = 0;
    core_sample = 0;
    axi_sample = 0;
    axi_mid_sample = 0;
    core_cycle = 0;
    axi_rise = 1;
    #(CORE_START_NS);
    forever begin
      clk_core = 1;
      clk_axi = axi_rise;
      core_sample = 0;
      axi_sample = 0;
      axi_mid_sample = 0;
      core_cycle++;
      #(high_ns);
      clk_core = 0;
      #(low_ns - lead_ns);
      axi_rise = !axi_rise;
      core_sample = 1;
      axi_sample = axi_rise;
      axi_mid_sample = !axi_rise;
      #(lead_ns);
    end
  end

  initial begin
    clk_scan = 0;
    forever
      #(20.0) clk_scan = !clk_scan;
  end

  // Run state

  string test;
  string cases_folder;
  int errors;
  logic [31:0] config_words [32];
  int code_select [CONFIG_CODE_LINES];

  // chip restarts, by the line group at which the line resumes
  int restart_count;
  longint restart_group [16];
  string restart_what [16];

  // core stops, with the windows that waited in them
  int stop_count;
  longint unsigned stop_ack_cycle [4];
  longint unsigned stop_release_cycle [4];

  initial begin
    por_n = 0;
    stop_req = 0;
    check_x = 0;
    filler_masked = 1;
    chip_clock_on = 1;
    errors = 0;
    restart_count = 0;
    stop_count = 0;
    for (int k = 0; k < 32; k++)
      config_words[k] = 0;
    for (int j = 0; j < CONFIG_CODE_LINES; j++)
      code_select[j] = j;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL @%0t cycle %0d: %s", $time, core_cycle, text);
  endtask

  task automatic wait_cycles(input longint cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic axi_drive_point();
    @(posedge clk_axi);
    #(1.0);
  endtask

  always @(posedge clk_axi)
    u_decoder.window_limit = int'(u_line.group_now()) - 1;

  always @(posedge axi_sample)
    if (check_x && $isunknown({stop_ack, irq, sym_valid, sym_first}))
      fail("unknown stop_ack, irq, sym_valid or sym_first");

  // Case and set-up

  task automatic load_case(input string name);
    string path;
    int words;
    path = {cases_folder, name, "/"};
    u_line.load({path, "chips.hex"});
    u_decoder.load({path, "symbols.hex"}, {path, "data.hex"});
    for (int k = 0; k < 32; k++)
      config_words[k] = 32'hDEAD_BEEF;
    $readmemh({path, "config.hex"}, config_words);
    words = 0;
    while (words < 32 && config_words[words] != 32'hDEAD_BEEF)
      words++;
    if (words != 22)
      fail($sformatf("%sconfig.hex holds %0d words, expected 22", path, words));
    for (int j = 0; j < CONFIG_CODE_LINES; j++)
      code_select[j] = int'(config_words[5 + j]);
    if (config_words[21] != 0)
      fail("the run needs a case that starts at code index 0");
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      u_axi.read(REG_STATUS, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("STATUS never showed %s (last 0x%02x)", what, data));
  endtask

  localparam logic [31:0] RUNNING = (1 << STATUS_CHIP_RUN) | (1 << STATUS_SYM_RUN) |
                                    (1 << STATUS_CHIP_SEEN) | (1 << STATUS_SYM_SEEN);

  task automatic start_traffic();
    por_n = 0;
    #(320.0);
    por_n = 1;
    check_x = 1;
    wait_status(RUNNING, RUNNING, "every domain running");
    u_axi.write(REG_SEED, config_words[0]);
    u_axi.write(REG_EST_SHIFT, config_words[1]);
    u_axi.write(REG_SYM_SHIFT, config_words[3]);
    u_axi.write(REG_CODE_ENABLE, config_words[4]);
    for (int j = 0; j < NUM_CODES; j++)
      u_axi.write(REG_CODE_SEL + 12'(4 * j), config_words[5 + j]);
    u_decoder.set_codes(config_words[4], code_select);
    u_line.start_line();
  endtask

  // Line control

  // waits until chip position - 1 of the group is on the pins, to be sampled at the next edge
  task automatic wait_presented(input longint group, input int position);
    while (!(u_line.driven_valid && u_line.driven_index >= group * GROUP_CHIPS + position - 1))
      @(posedge clk_core);
  endtask

  task automatic wait_group_complete(input longint group);
    while (u_line.ticks_to_group(group + 1) > -2)
      @(posedge clk_core);
  endtask

  // Chip restarts. The line stops position chips into group lost and resumes at the next group
  // boundary, whose code index is in CODE_PHASE before the chip domain is released.
  localparam int RESUME_LEAD = 40;
  localparam int CLOCK_GAP_TICKS = 20;

  task automatic note_restart(input longint group, input string what);
    if (restart_count < 16) begin
      restart_group[restart_count] = group;
      restart_what[restart_count] = what;
      restart_count++;
    end
  endtask

  task automatic resume_line(input longint group, input string what);
    wait_status(1 << STATUS_CHIP_RUN, 1 << STATUS_CHIP_RUN, "chip_run");
    if (u_line.ticks_to_group(group) < 2)
      fail($sformatf("%s: chip_run came after group %0d had started", what, group));
    u_line.resume_at_group(group);
    note_restart(group, what);
  endtask

  task automatic soft_reset_retune(input longint lost, input int position, output longint group);
    string what;
    group = lost + 1;
    u_axi.write(REG_CODE_PHASE, 32'(group % 512));
    wait_presented(lost, position);
    u_line.pause();
    u_axi.write(REG_SOFT_RESET, 32'(1 << RESET_CHIP));
    wait_status(1 << STATUS_CHIP_RUN, 0, "chip_run low after a chip soft reset");
    what = $sformatf("chip soft reset %0d chips into group %0d", position, lost);
    resume_line(group, what);
  endtask

  task automatic clock_stop_retune(input longint lost, input int position, input int off_ticks, output longint group);
    string what;
    wait_presented(lost, position + 1);
    u_line.clock_stop();
    fork
      #(off_ticks * CHIP_NS);
      wait_status(1 << STATUS_CHIP_RUN, 0, "chip_run low with clk_chip stopped");
    join
    group = lost + 1;
    while (u_line.ticks_to_group(group) < RESUME_LEAD)
      group++;
    u_axi.write(REG_CODE_PHASE, 32'(group % 512));
    u_line.clock_start();
    what = $sformatf("clk_chip stopped %0d chips into group %0d for %0d ticks", position, lost, off_ticks);
    resume_line(group, what);
  endtask

  // Retune to a new line whose group boundary comes as soon as chip_run reads 1. The filler
  // presents the old line's chips from the start of group lost, the front end stops position
  // chips in, and the new line starts with the first chip of group lost once the chip domain
  // is back.
  localparam int OLD_LINE_CHIPS = 2 * GROUP_CHIPS;

  task automatic prompt_retune(input longint lost, input int position, input bit by_reset, input int off_ticks);
    string what;
    if (u_line.ticks_to_group(lost) < 2) begin
      fail($sformatf("group %0d is under way before its retune could be set", lost));
      return;
    end
    u_axi.write(REG_CODE_PHASE, 32'(lost % 512));
    filler_masked = 0;
    u_line.set_filler(lost * GROUP_CHIPS, OLD_LINE_CHIPS);
    while (u_line.filler_left > OLD_LINE_CHIPS - position)
      @(posedge clk_core);
    filler_masked = 1;
    if (by_reset) begin
      u_axi.write(REG_SOFT_RESET, 32'(1 << RESET_CHIP));
      wait_status(1 << STATUS_CHIP_RUN, 0, "chip_run low after a chip soft reset");
      what = $sformatf("chip soft reset %0d chips into group %0d", position, lost);
    end else begin
      @(negedge line_clock);
      chip_clock_on = 0;
      fork
        #(off_ticks * CHIP_NS);
        wait_status(1 << STATUS_CHIP_RUN, 0, "chip_run low with clk_chip stopped");
      join
      @(negedge line_clock);
      chip_clock_on = 1;
      what = $sformatf("clk_chip stopped %0d chips into group %0d for %0d ticks", position, lost, off_ticks);
    end
    wait_status(1 << STATUS_CHIP_RUN, 1 << STATUS_CHIP_RUN, "chip_run");
    if (u_line.filler_left < 4)
      fail($sformatf("%s: the old line ran out before chip_run", what));
    u_line.new_run();
    u_line.set_filler(lost * GROUP_CHIPS, 2);
    note_restart(lost, what);
    $display("restart: %s, new line from group %0d at cycle %0d", what, lost, core_cycle);
  endtask

  // chip_valid low for gap chip periods right after the last chip of group
  task automatic line_gap(input longint group, input int gap);
    if (u_line.ticks_to_group(group + 1) < 2) begin
      fail($sformatf("group %0d is past before its gap could be set", group));
      return;
    end
    u_line.set_filler((group + 1) * GROUP_CHIPS, gap);
    wait_group_complete(group);
    while (u_line.filler_left > 0)
      @(posedge clk_core);
    $display("gap: chip_valid low for %0d chip periods after the last chip of group %0d", gap, group);
  endtask

  // Core stop through the handshake
  task automatic core_stop(input int hold);
    int waited;
    longint unsigned ack_cycle;
    axi_drive_point();
    stop_req = 1;
    waited = 0;
    do begin
      @(posedge axi_sample);
      waited++;
    end while (!stop_ack && waited < 20000);
    if (!stop_ack)
      fail("stop_ack did not rise");
    ack_cycle = core_cycle;
    wait_cycles(hold);
    axi_drive_point();
    stop_req = 0;
    if (core_cycle - ack_cycle > LOSSLESS_STOP)
      fail($sformatf("the core stop lasted %0d cycles", core_cycle - ack_cycle));
    $display("core stop: stop_ack at cycle %0d, stop_req low at cycle %0d, %0d cycles", ack_cycle, core_cycle,
             core_cycle - ack_cycle);
    if (stop_count < 4) begin
      stop_ack_cycle[stop_count] = ack_cycle;
      stop_release_cycle[stop_count] = core_cycle;
      stop_count++;
    end
    waited = 0;
    do begin
      @(posedge axi_sample);
      waited++;
    end while (stop_ack && waited < 200);
    if (stop_ack)
      fail("stop_ack did not fall after stop_req");
  endtask

  // The line stops after the last chip of group, and the run ends once every window is out
  task automatic end_line(input longint group);
    wait_presented(group + 1, 0);
    u_line.pause();
    wait_cycles(6000);
  endtask

  // Runs

  // (a) Chip restarts at line rate, stops alternating between a chip soft reset and a clk_chip
  // stop. Each stops the line early in the group after window n. A front end that starts a new
  // line at once resumes with that group, so that windows n + 1 (partial restart) and n + 2
  // (blank) follow and n + 3 is again taken in the steady state.
  task automatic run_retune();
    int positions [9];
    positions = '{56, 57, 58, 63, 70, 77, 84, 88, 91};
    for (int k = 0; k < 9; k++)
      prompt_retune(3 + 3 * k, positions[k], k % 2 == 0, CLOCK_GAP_TICKS + 2 * k);
    end_line(30);
  endtask

  // The same stops, with the line resuming at the next boundary of its old group grid, so that
  // window n + 2 is the partial restart window
  task automatic run_retune_next();
    int positions [7];
    bit by_reset [7];
    longint group;
    positions = '{56, 58, 63, 70, 77, 84, 91};
    by_reset = '{1, 0, 1, 0, 1, 0, 1};
    for (int k = 0; k < 7; k++) begin
      longint window;
      window = 2 + 4 * k;
      if (by_reset[k])
        soft_reset_retune(window + 1, positions[k], group);
      else
        clock_stop_retune(window + 1, positions[k], CLOCK_GAP_TICKS + 4 * k, group);
      if (group != window + 2)
        fail($sformatf("the line resumed at group %0d, not %0d", group, window + 2));
    end
    end_line(30);
  endtask

  // (b) Gaps in chip_valid right after a group, without a restart
  task automatic run_gap();
    int gaps [13];
    gaps = '{120, 125, 128, 130, 132, 133, 134, 135, 136, 137, 138, 140, 150};
    for (int k = 0; k < 13; k++)
      line_gap(3 + 2 * k, gaps[k]);
    end_line(30);
  endtask

  // (b) Gaps that bring the next window's pilot pass up to the last cycle
  // in which it may start ahead of a pending inverse pass. With gaps of 69
  // chip periods (+gap=69) it starts 524 to 541 cycles after the received
  // pass, and with gaps of 70 it is due 531 to 542 cycles after, where it
  // must wait.
  task automatic run_gap_edge();
    int gap = 70;
    void'($value$plusargs("gap=%d", gap));
    for (int k = 0; k < 13; k++)
      line_gap(3 + 2 * k, gap);
    end_line(30);
  endtask

  // (c) Backlog. A core stop acknowledged just before group k is complete leaves windows k and
  // k + 1 waiting at its release. A chip restart in group k + 2 makes the line resume at
  // k + 3, whose first word rewrites the descriptor of window k + 2 late in the received pass
  // of window k + 1.
  localparam int BACKLOG_STOP = 3100;
  localparam int BACKLOG_LEAD = 250;

  task automatic backlog(input longint window, input bit by_reset, input int position);
    longint group;
    while (u_line.ticks_to_group(window + 1) * CHIP_NS / CORE_NS > BACKLOG_LEAD)
      @(posedge clk_core);
    core_stop(BACKLOG_STOP);
    if (u_line.group_now() != window + 2)
      fail($sformatf("the core stop ended in group %0d, not in group %0d", u_line.group_now(), window + 2));
    if (by_reset)
      soft_reset_retune(window + 2, position, group);
    else
      clock_stop_retune(window + 2, position, CLOCK_GAP_TICKS, group);
    if (group != window + 3)
      fail($sformatf("the line resumed at group %0d, not %0d", group, window + 3));
  endtask

  task automatic run_backlog();
    backlog(4, 1, 100);
    backlog(12, 0, 150);
    end_line(30);
  endtask

  // Judgement

  // line window g: kind of window, delivered window, and symbols
  typedef enum int {NONE, DROPPED, BLANK, DATA} kind_t;
  kind_t kind [MAX_WINDOWS];
  int burst_of [MAX_WINDOWS];

  function automatic bit processable(input int group);
    if (group < 1)
      return 0;
    return u_line.group_run[group] >= 0 && u_line.group_run[group - 1] == u_line.group_run[group];
  endfunction

  function automatic bit partial_restart(input int group);
    if (group < 0 || u_line.group_run[group] < 0)
      return 0;
    return group == 0 || u_line.group_run[group - 1] != u_line.group_run[group];
  endfunction

  // the estimate is that of the uninterrupted line up to the first restart
  function automatic bit before_restarts(input int group);
    for (int r = 0; r < restart_count; r++)
      if (group >= restart_group[r])
        return 0;
    return 1;
  endfunction

  function automatic int exact_mismatches(input int burst, input int group);
    int count;
    int symbols;
    symbols = u_decoder.window_symbols();
    count = 0;
    for (int k = 0; k < symbols; k++) begin
      int position;
      position = symbols * (group - 1) + k;
      if (position >= u_decoder.stream_count || u_decoder.kept_words[burst * 96 + k] != u_decoder.stream[position])
        count++;
    end
    return count;
  endfunction

  function automatic bit in_stop(input longint unsigned from_cycle, input longint unsigned to_cycle);
    for (int k = 0; k < stop_count; k++)
      if (from_cycle < stop_release_cycle[k] && to_cycle > stop_ack_cycle[k])
        return 1;
    return 0;
  endfunction

  task automatic judge();
    int last_group;
    int next_burst;
    int expect_done;
    int expect_dropped;
    int previous_backlog;
    int intervals;
    longint worst_latency;
    longint worst_interval;
    logic [31:0] done;
    logic [31:0] skipped;
    logic [31:0] dropped;
    logic [31:0] discarded;

    last_group = 0;
    for (int g = 0; g < MAX_WINDOWS; g++)
      if (u_line.group_run[g] >= 0)
        last_group = g;

    // expected windows, in line order
    expect_done = 0;
    expect_dropped = 0;
    for (int g = 0; g <= last_group; g++) begin
      burst_of[g] = -1;
      if (partial_restart(g)) begin
        kind[g] = DROPPED;
        expect_dropped++;
      end else if (processable(g) && partial_restart(g - 1)) begin
        kind[g] = BLANK;
        expect_done++;
      end else if (processable(g)) begin
        kind[g] = DATA;
        expect_done++;
      end else begin
        kind[g] = NONE;
      end
    end

    // delivered windows, matched in order
    next_burst = 0;
    for (int g = 0; g <= last_group; g++) begin
      if (kind[g] != BLANK && kind[g] != DATA)
        continue;
      if (next_burst >= u_decoder.bursts) begin
        fail($sformatf("window %0d (last chip at cycle %0d) was not delivered", g, u_line.group_last_cycle[g]));
        continue;
      end
      burst_of[g] = next_burst;
      next_burst++;
    end
    if (next_burst < u_decoder.bursts)
      fail($sformatf("%0d windows delivered, the line gives %0d", u_decoder.bursts, next_burst));

    // one line a window
    previous_backlog = -1;
    intervals = 0;
    worst_latency = -1;
    worst_interval = -1;
    for (int g = 0; g <= last_group; g++) begin
      int b;
      longint latency;
      string state;
      string verdict;
      bit waited;
      if (kind[g] == NONE) begin
        if (u_line.group_run[g] < 0)
          $display("window %0d: group cut by a chip restart, no window", g);
        else
          $display("window %0d: its first 128 chips are in a group cut by a chip restart, no window", g);
        continue;
      end
      if (kind[g] == DROPPED) begin
        $display("window %0d: partial restart window, last chip at cycle %0d, no symbols (WINDOWS_DROPPED)", g,
                 u_line.group_last_cycle[g]);
        continue;
      end
      b = burst_of[g];
      if (b < 0)
        continue;
      if (!u_decoder.burst_complete[b]) begin
        fail($sformatf("window %0d: only %0d symbols", g, u_decoder.burst_count[b]));
        continue;
      end

      // symbols
      if (kind[g] == BLANK) begin
        state = "blank, zeros";
        if (!u_decoder.burst_zero[b])
          fail($sformatf("blank window %0d delivered data, not zeros", g));
      end else begin
        int wrong;
        wrong = u_decoder.kept_mismatches(b, g);
        if (u_decoder.burst_zero[b]) begin
          state = "zeros";
          fail($sformatf("window %0d delivered zeros", g));
        end else if (before_restarts(g)) begin
          int mismatches;
          mismatches = exact_mismatches(b, g);
          state = mismatches == 0 ? "data, exact" : $sformatf("data, %0d symbols differ", mismatches);
          if (mismatches != 0)
            fail($sformatf("window %0d: %0d of %0d symbols differ from the reference", g, mismatches,
                           u_decoder.window_symbols()));
        end else begin
          state = $sformatf("data, %0d of %0d decisions wrong", wrong, u_decoder.burst_decisions[b]);
          if (10 * wrong > u_decoder.burst_decisions[b])
            fail($sformatf("window %0d delivered with %0d of %0d hard decisions wrong", g, wrong,
                           u_decoder.burst_decisions[b]));
        end
      end

      // timing
      latency = longint'(u_decoder.burst_last_cycle[b]) - longint'(u_line.group_last_cycle[g]);
      waited = in_stop(u_line.group_last_cycle[g], u_decoder.burst_last_cycle[b]);
      if (waited) begin
        verdict = "waited in a core stop";
        if (previous_backlog >= 0) begin
          longint interval;
          interval = longint'(u_decoder.burst_last_cycle[b]) -
                     longint'(u_decoder.burst_last_cycle[burst_of[previous_backlog]]);
          verdict = $sformatf("%s, %0d cycles after window %0d", verdict, interval, previous_backlog);
          intervals++;
          if (interval > worst_interval)
            worst_interval = interval;
          if (interval > BLOCK_CYCLES_MAX) begin
            verdict = {verdict, ", over"};
            fail($sformatf("backlog: window %0d left %0d cycles after window %0d, %0d allowed", g, interval,
                           previous_backlog, BLOCK_CYCLES_MAX));
          end
        end
        previous_backlog = g;
      end else begin
        previous_backlog = -1;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > LATENCY_MAX) begin
          verdict = "over";
          fail($sformatf("window %0d: %0d cycles from its last chip to its last symbol, %0d allowed", g, latency,
                         LATENCY_MAX));
        end else begin
          verdict = "ok";
        end
      end
      $display("window %0d: %s, last chip at cycle %0d, last symbol at cycle %0d, %0d cycles, %s", g, state,
               u_line.group_last_cycle[g], u_decoder.burst_last_cycle[b], latency, verdict);
    end

    $display("latency: at most %0d cycles from a window's last chip to its last symbol, %0d allowed", worst_latency,
             LATENCY_MAX);
    if (stop_count > 0) begin
      $display("backlog: %0d intervals after %0d core stops, at most %0d cycles, %0d allowed", intervals, stop_count,
               worst_interval, BLOCK_CYCLES_MAX);
      if (intervals < stop_count)
        fail($sformatf("%0d core stops left only %0d pairs of windows waiting", stop_count, intervals));
    end

    // counters
    u_axi.read(REG_WINDOWS_DONE, done);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    u_axi.read(REG_WINDOWS_DROPPED, dropped);
    u_axi.read(REG_SYMBOLS_DISCARDED, discarded);
    $display("counters: WINDOWS_DONE %0d, WINDOWS_DROPPED %0d, WINDOWS_SKIPPED %0d, SYMBOLS_DISCARDED %0d, expected %0d, %0d, 0 and 0",
             done, dropped, skipped, discarded, expect_done, expect_dropped);
    if (done != expect_done || dropped != expect_dropped || skipped != 0 || discarded != 0)
      fail("counters differ from the line's windows");
    if (u_decoder.symbol_count != longint'(expect_done) * u_decoder.window_symbols())
      fail($sformatf("%0d symbols delivered, %0d windows give %0d", u_decoder.symbol_count, expect_done,
                     expect_done * u_decoder.window_symbols()));
  endtask

  // Verdict

  task automatic finish();
    int total;
    if (u_line.ran_out)
      fail("the case has too few chips for this run");
    total = errors + u_axi.errors + u_line.errors + u_decoder.errors + u_bist.errors;
    $display("run %s: %0d core cycles, %0d windows, %0d symbols", test, core_cycle, u_decoder.bursts,
             u_decoder.symbol_count);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  initial begin
    #(1500.0 * 1000.0);
    fail("watchdog: run still going after 1,500 us");
    finish();
  end

  initial begin
    #(1.0);
    test = "retune";
    if ($value$plusargs("test=%s", test))
      ;
    cases_folder = "tests/cases/";
    if ($value$plusargs("cases=%s", cases_folder))
      ;
    load_case("workload");
    start_traffic();
    case (test)
      "retune": run_retune();
      "retune_next": run_retune_next();
      "gap": begin
        u_decoder.compare_stream = 1;
        run_gap();
      end
      "gap_edge": begin
        u_decoder.compare_stream = 1;
        run_gap_edge();
      end
      "backlog": run_backlog();
      default: fail($sformatf("unknown test %s", test));
    endcase
    judge();
    finish();
  end

endmodule
