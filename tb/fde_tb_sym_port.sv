`timescale 1ns/1ps
// Symbol port timing against clk_sym through symbol soft resets and clk_sym gaps

module fde_tb_sym_port;

  localparam logic [11:0] REG_SOFT_RESET = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EST_SHIFT = 12'h014;
  localparam logic [11:0] REG_SYM_SHIFT = 12'h01C;
  localparam logic [11:0] REG_SEED = 12'h020;
  localparam logic [11:0] REG_CODE_ENABLE = 12'h028;
  localparam logic [11:0] REG_CODE_SEL = 12'h040;

  localparam int RESET_SYMBOL = 2;
  localparam int STATUS_CHIP_RUN = 2;
  localparam int STATUS_SYM_RUN = 3;
  localparam int STATUS_CHIP_SEEN = 4;
  localparam int STATUS_SYM_SEEN = 5;
  localparam logic [31:0] RUNNING = (1 << STATUS_CHIP_RUN) | (1 << STATUS_SYM_RUN) |
                                    (1 << STATUS_CHIP_SEEN) | (1 << STATUS_SYM_SEEN);
  localparam logic [31:0] SYMBOL_RUNNING = (1 << STATUS_SYM_RUN) | (1 << STATUS_SYM_SEEN);

  localparam int SOFT_RESET_MIN_AXI = 16;
  localparam int CONFIG_CODE_LINES = 16;
  localparam int WINDOW_SYMBOLS = 6 * fde_pkg::NUM_CODES;
  localparam int GROUP_CHIPS = 384;
  localparam int GROUP_CORE_CYCLES = 2812;
  localparam real CORE_START_NS = 3.0;
  localparam real AXI_PERIOD_NS = 16.666;

  // The symbol outputs have an output delay of 10.4 ns on clk_sym, so the decoder owns the
  // last 10.4 ns before every rising edge.

  // 48 MHz from the decoder's own source, about 100 ppm slow, so that its phase drifts
  // against clk_axi instead of repeating every five clk_axi cycles
  localparam real SYMBOL_PERIOD_NS = 20.835;

  // The start of a soft reset is given on clk_axi only, so the port may take it a few clk_sym
  // cycles later. From this many clk_axi cycles after the B handshake to the end of the
  // minimum length, no symbol may move.
  localparam int RESET_QUIET_FROM = 8;

  // clk_sym gaps from the last rising edge before the stop to the first after it
  localparam int GAP_SHORTEST = 8;
  localparam int GAP_LONGEST = 12;
  localparam int GAP_ALWAYS_RESETS = 12;

  // The monitor can clear the domain a few clk_axi cycles after the clock is back, so STATUS
  // is watched this long after the gap.
  localparam int GAP_SETTLE_AXI = 10;

  // The symbols of an interrupted window that the decoder may still take after the request,
  // at the two clk_sym edges before the domain's reset asserts. The monitor's request comes
  // at most 12 clk_axi cycles after the last edge, so symbols are counted from there.
  localparam int RETURN_SYMBOLS_MAX = 2;

  // After the monitor's request no STATUS read that ends before the domain can have left
  // reset may show sym_run. That is the 5th clk_sym edge after the clock returns, or the
  // 3rd after a single-edge return, whose edge may have passed the request on, so that the
  // reset asserts at the 1st edge when the clock is back and releases two edges later.
  localparam int RELEASE_EDGE_FIRST = 5;
  localparam int RELEASE_EDGE_AFTER_SINGLE = 3;

  // Single-edge returns: clk_sym stopped long enough for a certain request, back for one
  // edge, then stopped again for 5 cycles (no new request) or for 12 and more (a new one)
  localparam int SINGLE_STOP_AXI = 12;
  localparam int SINGLE_SHORT_PAUSE_AXI = 5;

  // Events between windows, with the next window still this far away
  localparam int IDLE_EVENTS_MAX = 6;
  localparam int IDLE_MARGIN_CYCLES = 700;

  localparam int MAX_EVENTS = 256;
  localparam real NEVER_NS = 1.0e15;
  localparam int MAX_GROUPS = 1024;

  // Clocks and board signals

  logic clk_core;
  logic clk_axi;
  logic axi_sample;
  logic axi_mid_sample;
  logic por_n;
  logic check_x;
  longint unsigned core_cycle;
  real core_period_ns;

  logic clk_chip;
  logic [7:0] chip_i;
  logic [7:0] chip_q;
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
  logic [63:0] bist_rdata;
  logic [15:0] scan_out;

  fde dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .clk_chip(clk_chip),
    .clk_sym(clk_sym),
    .clk_scan(1'b0),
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
    .stop_req(1'b0),
    .stop_ack(stop_ack),
    .irq(irq),
    .bist_en(1'b0),
    .bist_sel(4'd0),
    .bist_addr(9'd0),
    .bist_wdata(64'd0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_rdata(bist_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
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
    .clk_chip(clk_chip),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .chip_valid(chip_valid)
  );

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

  // PLL: clk_core and clk_axi at 2:1 with rising edges aligned, and the strobes that sample
  // the register port just before each clk_axi edge and halfway through its cycle
  initial begin
    real high_ns;
    real low_ns;
    real lead_ns;
    bit axi_rise;

    core_period_ns = 8.333;
    high_ns = real'(longint'(core_period_ns * 500.0)) / 1000.0;
    low_ns = core_period_ns - high_ns;
    lead_ns = 0.2;
    clk_core = 0;
    clk_axi = 0;
    axi_sample = 0;
    axi_mid_sample = 0;
    core_cycle = 0;
    axi_rise = 1;
    #(CORE_START_NS);
    forever begin
      clk_core = 1;
      clk_axi = axi_rise;
      axi_sample = 0;
      axi_mid_sample = 0;
      core_cycle++;
      #(high_ns);
      clk_core = 0;
      #(low_ns - lead_ns);
      axi_rise = !axi_rise;
      axi_sample = axi_rise;
      axi_mid_sample = !axi_rise;
      #(lead_ns);
    end
  end

  always @(posedge clk_axi)
    u_decoder.window_limit = int'(u_line.group_now()) - 1;

  // Run state

  int seed;
  int unsigned random_state;
  int errors;
  int violations;
  real change_ns;
  string cases_folder;
  logic [31:0] config_words [32];
  int code_select [CONFIG_CODE_LINES];

  initial begin
    por_n = 0;
    check_x = 0;
    errors = 0;
    violations = 0;
    seed = 1;
    random_state = 1;
    change_ns = 1.0;
    for (int k = 0; k < 32; k++)
      config_words[k] = 0;
    for (int j = 0; j < CONFIG_CODE_LINES; j++)
      code_select[j] = j;
  end

  task automatic fail(input string text);
    errors++;
    if (errors - violations <= 30)
      $display("BENCH FAIL @%0t cycle %0d: %s", $time, core_cycle, text);
  endtask

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state >> 8;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'(next_random() % 1000000) / 1000000.0;
  endfunction

  // phase of a time against the clk_axi rising edges, 0 at an edge
  function automatic real axi_phase(input realtime at);
    real offset;
    offset = at - CORE_START_NS;
    return offset - AXI_PERIOD_NS * $floor(offset / AXI_PERIOD_NS);
  endfunction

  // Port timing monitor

  bit watch;
  realtime last_rise;
  realtime previous_rise;
  longint unsigned rises;
  int stop_changes;
  int changes_total;
  string event_label;

  initial begin
    watch = 0;
    last_rise = 0;
    previous_rise = 0;
    rises = 0;
    stop_changes = 0;
    changes_total = 0;
    event_label = "start-up";
  end

  always @(posedge clk_sym) begin
    previous_rise = last_rise;
    last_rise = $realtime;
    rises++;
  end

  // The first violations are shown in full, the rest only counted.
  task automatic violation(input string text);
    violations++;
    errors++;
    if (violations <= 40)
      $display("BENCH FAIL @%0t cycle %0d: symbol port off clk_sym (%s): %s", $time, core_cycle, event_label, text);
  endtask

  task automatic judge(input string name, input logic [5:0] old_value, input logic [5:0] new_value);
    realtime since;
    string text;
    if (!watch)
      return;
    changes_total++;
    since = $realtime - last_rise;
    if (since <= change_ns)
      return;
    text = $sformatf("%s %0h -> %0h at %0.3f ns, %0.3f ns after the clk_sym edge at %0.3f ns", name, old_value,
                     new_value, $realtime, since, last_rise);
    if (!u_decoder.clock_on && since > u_decoder.period_ns)
      stop_changes++;
    violation(text);
  endtask

  logic       seen_valid;
  logic       seen_first;
  logic [5:0] seen_code;
  logic [5:0] seen_i;
  logic [5:0] seen_q;

  always @(sym_valid) begin
    judge("sym_valid", 6'(seen_valid), 6'(sym_valid));
    seen_valid = sym_valid;
  end

  always @(sym_first) begin
    judge("sym_first", 6'(seen_first), 6'(sym_first));
    seen_first = sym_first;
  end

  always @(sym_code) begin
    judge("sym_code", seen_code, sym_code);
    seen_code = sym_code;
  end

  always @(sym_i) begin
    judge("sym_i", seen_i, sym_i);
    seen_i = sym_i;
  end

  always @(sym_q) begin
    judge("sym_q", seen_q, sym_q);
    seen_q = sym_q;
  end

  // Transfers, at the decoder's own sample point

  bit transfers_forbidden;
  bit expect_first;
  string expect_first_reason;

  initial begin
    transfers_forbidden = 0;
    expect_first = 0;
    expect_first_reason = "";
  end

  always @(u_decoder.sample_point) begin
    if (check_x && sym_valid === 1'b1 && sym_ready === 1'b1) begin
      if (transfers_forbidden)
        fail($sformatf("symbol %05x taken in the symbol soft reset (%s)", {sym_first, sym_code, sym_i, sym_q},
                       event_label));
      if (expect_first && !sym_first)
        fail($sformatf("first symbol after %s is %05x, not a window's first (%s)", expect_first_reason,
                       {sym_first, sym_code, sym_i, sym_q}, event_label));
      expect_first = 0;
    end
  end

  // Start-up

  task automatic load_case(input string name);
    string path;
    path = {cases_folder, name, "/"};
    u_line.load({path, "chips.hex"});
    u_decoder.load({path, "symbols.hex"}, {path, "data.hex"});
    for (int k = 0; k < 32; k++)
      config_words[k] = 32'hDEAD_BEEF;
    $readmemh({path, "config.hex"}, config_words);
    if (config_words[21] !== 0 || config_words[22] !== 32'hDEAD_BEEF)
      fail($sformatf("%sconfig.hex is not a 22-word file with CODE_PHASE 0", path));
    for (int j = 0; j < CONFIG_CODE_LINES; j++)
      code_select[j] = int'(config_words[5 + j]);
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

  task automatic configure();
    u_axi.write(REG_SEED, config_words[0]);
    u_axi.write(REG_EST_SHIFT, config_words[1]);
    u_axi.write(REG_SYM_SHIFT, config_words[3]);
    u_axi.write(REG_CODE_ENABLE, config_words[4]);
    for (int j = 0; j < fde_pkg::NUM_CODES; j++)
      u_axi.write(REG_CODE_SEL + 12'(4 * j), config_words[5 + j]);
    u_decoder.set_codes(config_words[4], code_select);
  endtask

  // One clk_sym cycle stretched by the given time moves the clock's phase against clk_axi.
  // The decoder model takes each half period from period_ns when the half starts.
  task automatic symbol_phase_step(input real extra_ns);
    @(posedge clk_sym);
    #(0.5);
    u_decoder.period_ns = SYMBOL_PERIOD_NS + extra_ns;
    @(negedge clk_sym);
    #(0.1);
    u_decoder.period_ns = SYMBOL_PERIOD_NS;
  endtask

  // Events

  int event_count;
  string event_kind [MAX_EVENTS];
  int event_position [MAX_EVENTS];
  real event_gap [MAX_EVENTS];
  real event_phase [MAX_EVENTS];
  int event_cut_burst [MAX_EVENTS];
  int event_next_burst [MAX_EVENTS];
  bit event_reset [MAX_EVENTS];
  logic event_return_valid [MAX_EVENTS];
  int event_violations [MAX_EVENTS];
  bit event_counted [MAX_EVENTS];
  int event_after_stop [MAX_EVENTS];
  bit event_request_seen [MAX_EVENTS];

  initial
    event_count = 0;

  // STATUS reads of the running event
  realtime status_start [$];
  realtime status_end [$];
  logic [31:0] status_data [$];
  bit status_first_on_low;

  initial
    status_first_on_low = 1;

  // Symbols taken after a clk_sym stop until the next window's first symbol
  int counting_event;
  realtime counting_from;

  initial
    counting_event = -1;

  always @(u_decoder.sample_point) begin
    if (counting_event >= 0 && $realtime >= counting_from && check_x && sym_valid === 1'b1 && sym_ready === 1'b1) begin
      if (sym_first)
        counting_event = -1;
      else
        event_after_stop[counting_event]++;
    end
  end

  task automatic count_after_stop();
    event_counted[event_count] = 1;
    counting_from = $realtime + GAP_ALWAYS_RESETS * AXI_PERIOD_NS;
    counting_event = event_count;
  endtask

  // STATUS reads of a clk_sym event against the monitor's request. The request is certain
  // from request_from on, and known from the first read after the stop that shows the clock
  // lost or sym_run low. From then on no read that ends before the domain can have left reset
  // may show sym_run.
  task automatic judge_status(input realtime stop_edge, input realtime request_from, input realtime return_edge,
                              input int release_edge);
    bit requested;
    realtime release_from;
    requested = 0;
    release_from = return_edge + real'(release_edge - 1) * SYMBOL_PERIOD_NS;
    for (int k = 0; k < status_data.size(); k++) begin
      if (status_data[k][STATUS_SYM_RUN] && status_end[k] < release_from && (requested || status_start[k] >= request_from))
        fail($sformatf("%s: STATUS.sym_run read 1 at %0.3f ns after the request, with clk_sym back only at %0.3f ns",
                       event_label, status_end[k], return_edge));
      if (status_start[k] > stop_edge && (!status_data[k][STATUS_SYM_RUN] || !status_data[k][STATUS_SYM_SEEN]))
        requested = 1;
    end
    if (requested)
      event_request_seen[event_count] = 1;
  endtask

  // Waits until a window that opened at or after the given burst has moved at least the
  // given number of symbols. Returns the window's burst index, or -1.
  task automatic wait_window_position(input int first_burst, input int position, output int burst);
    longint unsigned limit;
    limit = core_cycle + 3 * GROUP_CORE_CYCLES + 3000;
    burst = -1;
    while (core_cycle < limit) begin
      @(posedge clk_sym);
      if (u_decoder.burst_open && u_decoder.bursts >= first_burst && u_decoder.burst_pos > position) begin
        burst = u_decoder.bursts;
        return;
      end
    end
    fail($sformatf("no window at the symbol port after burst %0d", first_burst));
  endtask

  // STATUS polled until the symbol domain runs again. A read with sym_run low means that the
  // domain has been reset, so the next symbol must start a window.
  task automatic poll_symbol_status(input longint unsigned until_cycle, inout bit run_low, inout bit seen_low);
    logic [31:0] data;
    int reads;
    realtime start;
    reads = 0;
    while (reads < 400) begin
      start = $realtime;
      u_axi.read(REG_STATUS, data);
      status_start.push_back(start);
      status_end.push_back($realtime);
      status_data.push_back(data);
      reads++;
      if (!data[STATUS_SYM_SEEN])
        seen_low = 1;
      if (!data[STATUS_SYM_RUN]) begin
        if (!run_low && status_first_on_low) begin
          expect_first = 1;
          expect_first_reason = "STATUS.sym_run read 0";
        end
        run_low = 1;
      end
      if (u_axi.cycle >= until_cycle && (data & SYMBOL_RUNNING) == SYMBOL_RUNNING)
        return;
    end
    fail($sformatf("the symbol domain did not run again (%s)", event_label));
  endtask

  task automatic open_event(input string kind, input int position, input real gap, input int burst);
    event_kind[event_count] = kind;
    event_position[event_count] = position;
    event_gap[event_count] = gap;
    event_cut_burst[event_count] = burst;
    event_reset[event_count] = 0;
    event_return_valid[event_count] = 1'bx;
    event_violations[event_count] = violations;
    event_counted[event_count] = 0;
    event_after_stop[event_count] = 0;
    event_request_seen[event_count] = 0;
    status_start.delete();
    status_end.delete();
    status_data.delete();
    counting_event = -1;
    event_label = $sformatf("event %0d, %s", event_count, kind);
  endtask

  task automatic close_event();
    event_violations[event_count] = violations - event_violations[event_count];
    event_next_burst[event_count] = u_decoder.bursts + (u_decoder.burst_open ? 1 : 0);
    event_count++;
    event_label = "between events";
  endtask

  // Symbol soft reset while a window leaves, with the decoder ready in every cycle
  task automatic symbol_soft_reset(input int first_burst, input int position);
    int burst;
    longint unsigned b_cycle;
    realtime b_edge;
    bit run_low;
    bit seen_low;

    wait_window_position(first_burst, position, burst);
    if (burst < 0)
      return;
    repeat (random_range(0, 2))
      @(posedge clk_axi);
    open_event("symbol soft reset", u_decoder.burst_pos, 0.0, burst);
    u_axi.write(REG_SOFT_RESET, 32'(1 << RESET_SYMBOL));
    b_cycle = u_axi.b_cycle;
    b_edge = $realtime - 1.0;
    event_phase[event_count] = b_edge - (last_rise <= b_edge ? last_rise : previous_rise);

    run_low = 0;
    seen_low = 0;
    fork
      poll_symbol_status(b_cycle + SOFT_RESET_MIN_AXI + 4, run_low, seen_low);
      begin
        #(RESET_QUIET_FROM * AXI_PERIOD_NS - 1.0);
        transfers_forbidden = 1;
        if (!expect_first) begin
          expect_first = 1;
          expect_first_reason = "the symbol soft reset";
        end
        #((SOFT_RESET_MIN_AXI - RESET_QUIET_FROM) * AXI_PERIOD_NS);
        transfers_forbidden = 0;
      end
    join
    if (!run_low)
      fail("STATUS.sym_run never read 0 in the symbol soft reset");
    event_reset[event_count] = run_low;
    close_event();
  endtask

  // clk_sym stopped while a window leaves and started again after the given number of
  // clk_axi periods and a fraction of one
  task automatic symbol_clock_gap(input int first_burst, input int position, input int periods);
    int burst;
    realtime stop_edge;
    real gap;
    bit run_low;
    bit seen_low;

    wait_window_position(first_burst, position, burst);
    if (burst < 0)
      return;
    gap = real'(periods) * AXI_PERIOD_NS + random_ns(0.0, AXI_PERIOD_NS);
    open_event($sformatf("clk_sym gap of %0d clk_axi cycles", periods), u_decoder.burst_pos, gap, burst);
    @(posedge clk_sym);
    stop_edge = $realtime;
    event_phase[event_count] = axi_phase(stop_edge);
    u_decoder.clock_stop();
    count_after_stop();

    run_low = 0;
    seen_low = 0;
    fork
      poll_symbol_status(u_axi.cycle + longint'(gap / AXI_PERIOD_NS) + GAP_SETTLE_AXI, run_low, seen_low);
      begin
        #(stop_edge + gap - 0.2 - $realtime);
        event_return_valid[event_count] = sym_valid;
        u_decoder.clock_start(0.0);
      end
    join
    if (u_decoder.restart_edge_time < stop_edge + gap - 0.01 || u_decoder.restart_edge_time > stop_edge + gap + 0.01)
      fail($sformatf("clk_sym back at %0.3f ns, planned for %0.3f ns", u_decoder.restart_edge_time, stop_edge + gap));
    if (periods >= GAP_ALWAYS_RESETS && !run_low)
      fail($sformatf("STATUS.sym_run never read 0 after a clk_sym gap of %0.1f ns", gap));
    if (seen_low && !run_low)
      fail("STATUS showed clk_sym stopped, but sym_run never read 0");
    judge_status(stop_edge, periods >= GAP_ALWAYS_RESETS ? stop_edge + GAP_ALWAYS_RESETS * AXI_PERIOD_NS : NEVER_NS,
                 u_decoder.restart_edge_time, RELEASE_EDGE_FIRST);
    event_reset[event_count] = run_low;
    close_event();
  endtask

  // clk_sym stopped for stop_ns from a rising edge, optionally back for a single edge and
  // stopped again for pause_ns, then running for good. With first_burst below 0 the event
  // comes between windows. The edge of a single-edge return cannot reset the domain, so the
  // next symbol need not start a window and the counts of the final checks judge it.
  task automatic symbol_clock_event(input int first_burst, input int position, input string kind, input real stop_ns,
                                    input bit single, input real pause_ns);
    int burst;
    realtime stop_edge;
    realtime single_edge;
    realtime return_edge;
    bit run_low;
    bit seen_low;

    burst = -1;
    if (first_burst >= 0) begin
      wait_window_position(first_burst, position, burst);
      if (burst < 0)
        return;
    end
    open_event(kind, burst < 0 ? -1 : u_decoder.burst_pos, single ? stop_ns + pause_ns : stop_ns, burst);
    @(posedge clk_sym);
    stop_edge = $realtime;
    event_phase[event_count] = axi_phase(stop_edge);
    u_decoder.clock_stop();
    count_after_stop();
    single_edge = 0;

    run_low = 0;
    seen_low = 0;
    status_first_on_low = !single;
    fork
      poll_symbol_status(u_axi.cycle + longint'((stop_ns + pause_ns) / AXI_PERIOD_NS) + GAP_SETTLE_AXI, run_low,
                         seen_low);
      begin
        #(stop_edge + stop_ns - 0.2 - $realtime);
        event_return_valid[event_count] = sym_valid;
        u_decoder.clock_start(0.0);
        if (single) begin
          @(posedge clk_sym);
          single_edge = $realtime;
          u_decoder.clock_stop();
          #(single_edge + pause_ns - 0.2 - $realtime);
          u_decoder.clock_start(0.0);
        end
        @(posedge clk_sym);
      end
    join
    status_first_on_low = 1;
    return_edge = u_decoder.restart_edge_time;
    if (return_edge < stop_edge + stop_ns + pause_ns - 0.01 || return_edge > stop_edge + stop_ns + pause_ns + 0.01)
      fail($sformatf("clk_sym back at %0.3f ns, planned for %0.3f ns", return_edge, stop_edge + stop_ns + pause_ns));
    if (stop_ns >= GAP_ALWAYS_RESETS * AXI_PERIOD_NS && !run_low)
      fail($sformatf("STATUS.sym_run never read 0 after clk_sym stopped for %0.1f ns", stop_ns));
    if (seen_low && !run_low)
      fail("STATUS showed clk_sym stopped, but sym_run never read 0");
    judge_status(stop_edge, stop_ns >= GAP_ALWAYS_RESETS * AXI_PERIOD_NS ? stop_edge + GAP_ALWAYS_RESETS * AXI_PERIOD_NS
                                                                         : NEVER_NS, return_edge,
                 single ? RELEASE_EDGE_AFTER_SINGLE : RELEASE_EDGE_FIRST);
    event_reset[event_count] = run_low;
    close_event();
  endtask

  // Final checks on the windows as delivered

  // A window's last symbol leaves at most 2,800 core cycles after its last chip, before the
  // next group is complete, so a window is the last group completed before its first symbol.
  function automatic int window_of(input int burst);
    int window;
    window = -1;
    for (int g = 0; g < MAX_GROUPS; g++)
      if (u_line.group_last_cycle[g] != 0 && u_line.group_last_cycle[g] < u_decoder.burst_first_cycle[burst])
        window = g;
    return window;
  endfunction

  function automatic bit event_cut(input int burst);
    for (int e = 0; e < event_count; e++)
      if (event_cut_burst[e] == burst)
        return 1;
    return 0;
  endfunction

  task automatic check_windows();
    int last_window;
    int window;
    int wrong;
    int count;
    logic [18:0] word;
    logic [18:0] expected;

    last_window = 0;
    for (int b = 0; b < u_decoder.bursts; b++) begin
      window = window_of(b);
      count = u_decoder.burst_count[b];
      if (window < 1 || (window - 1) * WINDOW_SYMBOLS + count > u_decoder.stream_count) begin
        fail($sformatf("burst %0d at cycle %0d fits no window of the case", b, u_decoder.burst_first_cycle[b]));
        continue;
      end
      if (window != last_window + 1 && last_window != 0)
        fail($sformatf("window %0d follows window %0d at the port", window, last_window));
      last_window = window;
      if (!u_decoder.burst_complete[b] && !event_cut(b))
        fail($sformatf("window %0d cut short at %0d symbols without an event", window, count));
      if (u_decoder.burst_complete[b] && !u_decoder.burst_zero[b] && u_decoder.burst_window[b] != window)
        fail($sformatf("window %0d placed as %0d by its decisions", window, u_decoder.burst_window[b]));
      wrong = 0;
      for (int k = 0; k < count && k < 96; k++) begin
        word = u_decoder.kept_words[b * 96 + k];
        expected = u_decoder.stream[(window - 1) * WINDOW_SYMBOLS + k];
        if (word !== expected) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("window %0d symbol %0d is %05x, reference %05x", window, k, word, expected));
        end
      end
      if ($test$plusargs("verbose"))
        $display("window %0d: burst %0d from cycle %0d, %0d symbols%s, %0d not exact", window, b,
                 u_decoder.burst_first_cycle[b], count, u_decoder.burst_complete[b] ? "" : " (cut)", wrong);
    end

    // After a clk_sym stop the window goes on whole, or the domain was reset and the decoder
    // took no more than the two symbols after the request. Between windows nothing is taken.
    for (int e = 0; e < event_count; e++) begin
      bit whole;
      whole = event_cut_burst[e] >= 0 && event_cut_burst[e] < u_decoder.bursts && u_decoder.burst_complete[event_cut_burst[e]];
      if (event_counted[e] && (!whole || event_request_seen[e]) && event_after_stop[e] > RETURN_SYMBOLS_MAX)
        fail($sformatf("event %0d (%s): %0d symbols of the %s window taken after the request, at most %0d",
                       e, event_kind[e], event_after_stop[e], whole ? "whole" : "cut", RETURN_SYMBOLS_MAX));
    end

    // after every event a window starts again
    for (int e = 0; e < event_count; e++) begin
      int next;
      next = event_next_burst[e];
      if (next >= u_decoder.bursts)
        fail($sformatf("no window after event %0d", e));
      else if (!u_decoder.burst_complete[next] && !event_cut(next))
        fail($sformatf("the window after event %0d is not whole", e));
    end
  endtask

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  task automatic report();
    $display("symbol port: %0d clk_sym edges, %0d output changes, %0d in clk_sym stops, %0d off clk_sym", rises,
             changes_total, stop_changes, violations);
    $display("symbol: symbols of the window taken before the write or the stop");
    $display("phase: from the last clk_sym edge to the clk_axi edge of the B handshake (soft reset), or from the last");
    $display("clk_axi edge to the clk_sym edge before the gap; sym_valid: its value as the clock returns; late: symbols");
    $display("taken from 12 clk_axi cycles after the stop until the next window's first");
    $display("event  kind                               symbol  gap (ns)  phase (ns)  reset  sym_valid  late  off clk_sym");
    for (int e = 0; e < event_count; e++)
      $display("%5d  %s  %6d  %8.3f  %10.3f  %s  %9s  %4s  %11d", e, pad(event_kind[e], 33), event_position[e],
               event_gap[e], event_phase[e], pad(event_reset[e] ? "yes" : "no", 5),
               event_return_valid[e] === 1'bx ? "-" : $sformatf("%0d", event_return_valid[e]),
               event_counted[e] ? $sformatf("%0d", event_after_stop[e]) : "-", event_violations[e]);
  endtask

  task automatic finish();
    int total;
    if (u_line.ran_out)
      fail("the case has too few chips for this run");
    total = errors + u_axi.errors + u_line.errors + u_decoder.errors;
    report();
    $display("run sym_port: %0d core cycles, %0d events, %0d windows, %0d symbols", core_cycle, event_count,
             u_decoder.bursts, u_decoder.symbol_count);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d symbol port changes off clk_sym", total, violations);
    $finish;
  endtask

  initial begin
    real limit_us;
    limit_us = 1000.0;
    if ($value$plusargs("watchdog_us=%f", limit_us))
      ;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    finish();
  end

  // Run

  initial begin
    int first_burst;
    int soft_count;
    int gap_count;
    int last_window;
    int window_count;
    int idle_count;
    int window_burst;

    #(1.0);
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 32'(seed) * 32'h9E37_79B9 + 1;
    if ($value$plusargs("change_ns=%f", change_ns))
      ;
    cases_folder = "tests/cases/";
    if ($value$plusargs("cases=%s", cases_folder))
      ;
    u_decoder.period_ns = SYMBOL_PERIOD_NS;
    load_case("workload");

    por_n = 0;
    #(320.0);
    por_n = 1;
    check_x = 1;
    wait_status(RUNNING, RUNNING, "every domain running");
    watch = 1;
    configure();
    u_line.start_line();

    // The blank window comes first. Events start with the first equalized window and go
    // round soft resets, at points spread over the window, clk_sym gaps, whose lengths go
    // round from 8 to 12 clk_axi cycles, and single-edge returns. Between windows come
    // gaps of 8 to 11 cycles in steps of 1/16 of a clk_axi cycle, and single-edge returns.
    last_window = u_line.chip_count / GROUP_CHIPS - 1;
    wait_window_position(0, 0, first_burst);
    first_burst++;
    soft_count = 0;
    gap_count = 0;
    window_count = 0;
    idle_count = 0;
    while (u_line.group_now() < last_window - 1 && event_count < MAX_EVENTS - IDLE_EVENTS_MAX && errors < 200) begin
      symbol_phase_step(random_ns(0.0, SYMBOL_PERIOD_NS));
      case (window_count % 8)
        1, 3, 5, 7: begin
          symbol_clock_gap(first_burst, random_range(2, WINDOW_SYMBOLS - 8),
                           GAP_SHORTEST + gap_count % (GAP_LONGEST - GAP_SHORTEST + 1));
          gap_count++;
        end
        2, 6: begin
          real stop_ns;
          real pause_ns;
          stop_ns = real'(SINGLE_STOP_AXI + random_range(0, 8)) * AXI_PERIOD_NS + random_ns(0.0, AXI_PERIOD_NS);
          if (window_count % 8 == 2)
            pause_ns = real'(SINGLE_SHORT_PAUSE_AXI) * AXI_PERIOD_NS + random_ns(0.0, AXI_PERIOD_NS / 2.0);
          else
            pause_ns = real'(GAP_ALWAYS_RESETS + random_range(0, 8)) * AXI_PERIOD_NS + random_ns(0.0, AXI_PERIOD_NS);
          symbol_clock_event(first_burst, random_range(2, WINDOW_SYMBOLS - 8),
                             $sformatf("single clk_sym edge, %0d cycles off", int'(pause_ns / AXI_PERIOD_NS)),
                             stop_ns, 1, pause_ns);
        end
        default: begin
          symbol_soft_reset(first_burst, (soft_count * 7) % (WINDOW_SYMBOLS - 4));
          soft_count++;
        end
      endcase
      window_count++;
      first_burst = event_next_burst[event_count - 1];

      window_burst = event_cut_burst[event_count - 1];
      if (window_burst >= 0) begin
        while (core_cycle < u_decoder.burst_first_cycle[window_burst] + GROUP_CORE_CYCLES / 4)
          @(posedge clk_axi);
        for (int k = 0; k < IDLE_EVENTS_MAX; k++) begin
          if (core_cycle + IDLE_MARGIN_CYCLES > u_decoder.burst_first_cycle[window_burst] + GROUP_CORE_CYCLES)
            break;
          symbol_phase_step(random_ns(0.0, SYMBOL_PERIOD_NS));
          if (idle_count % 3 == 2) begin
            real stop_ns;
            real pause_ns;
            stop_ns = real'(SINGLE_STOP_AXI + idle_count % 5) * AXI_PERIOD_NS + random_ns(0.0, AXI_PERIOD_NS);
            pause_ns = (idle_count % 2 ? real'(SINGLE_SHORT_PAUSE_AXI) : real'(GAP_ALWAYS_RESETS + idle_count % 7)) *
                       AXI_PERIOD_NS + random_ns(0.0, AXI_PERIOD_NS / 2.0);
            symbol_clock_event(-1, 0, $sformatf("idle, single edge, %0d cycles off", int'(pause_ns / AXI_PERIOD_NS)),
                               stop_ns, 1, pause_ns);
          end else begin
            int step;
            step = idle_count - idle_count / 3;
            symbol_clock_event(-1, 0, $sformatf("idle, gap of %0d and %0d/16 cycles", GAP_SHORTEST + step % 4, (step / 4) % 16),
                               (real'(GAP_SHORTEST + step % 4) + (real'((step / 4) % 16) + 0.5) / 16.0) * AXI_PERIOD_NS,
                               0, 0.0);
          end
          idle_count++;
        end
      end
    end

    // The line stops after the case's last chip, and the last window arrives whole.
    while (u_line.ticks_to_group(last_window + 1) > 0)
      @(posedge clk_chip);
    u_line.pause();
    repeat (4000)
      @(posedge clk_core);
    if (u_decoder.burst_open)
      fail("a window is still open at the symbol port at the end");
    check_windows();
    finish();
  end

endmodule
