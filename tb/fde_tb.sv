`timescale 1ns/1ps
// Top-level testbench of fde; +test=NAME picks the run

module fde_tb;

  import fde_pkg::NUM_CODES;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SOFT_RESET = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_EST_SHIFT = 12'h014;
  localparam logic [11:0] REG_RETIRED = 12'h018;
  localparam logic [11:0] REG_SYM_SHIFT = 12'h01C;
  localparam logic [11:0] REG_SEED = 12'h020;
  localparam logic [11:0] REG_CODE_PHASE = 12'h024;
  localparam logic [11:0] REG_CODE_ENABLE = 12'h028;
  localparam logic [11:0] REG_CODE_SEL = 12'h040;
  localparam logic [11:0] REG_WINDOWS_DONE = 12'h100;
  localparam logic [11:0] REG_WINDOWS_SKIPPED = 12'h104;
  localparam logic [11:0] REG_WINDOWS_DROPPED = 12'h108;
  localparam logic [11:0] REG_SYMBOLS_DISCARDED = 12'h10C;
  localparam logic [11:0] REG_NOISE = 12'h110;

  localparam logic [31:0] ID_VALUE = 32'h4644_0150;
  localparam logic [31:0] SYM_SHIFT_RESET = 32'h5;
  localparam logic [31:0] CODE_ENABLE_MASK = 32'((64'd1 << NUM_CODES) - 1);

  // config.hex has a CODE_SEL line for 16 correlators; the block has NUM_CODES of them
  localparam int CONFIG_CODE_LINES = 16;

  localparam int RESET_CORE = 0;
  localparam int RESET_CHIP = 1;
  localparam int RESET_SYMBOL = 2;
  localparam int RESET_AXI = 3;

  localparam int STATUS_STOP_ACK = 0;
  localparam int STATUS_CORE_RUN = 1;
  localparam int STATUS_CHIP_RUN = 2;
  localparam int STATUS_SYM_RUN = 3;
  localparam int STATUS_CHIP_SEEN = 4;
  localparam int STATUS_SYM_SEEN = 5;
  localparam int STATUS_IDLE = 6;

  localparam int IRQ_SKIPPED = 0;
  localparam int IRQ_DROPPED = 1;
  localparam int IRQ_CHIP_RESTART = 2;
  localparam int IRQ_DISCARDED = 3;

  // limits from the specification
  localparam real POR_MIN_NS = 250.0;
  localparam int SOFT_RESET_MIN_AXI = 16;
  localparam int GROUP_CHIPS = 384;
  localparam int LOSSLESS_HOLD = 3400;

  // first rising edge of clk_core and clk_axi
  localparam real CORE_START_NS = 3.0;

  // group length of a line locked to clk_core, odd so that groups alternate between the two
  // phases of clk_axi (61.044 ns a chip)
  localparam int LOCKED_GROUP_CYCLES = 2813;

  // window bookkeeping: symbols of a window are judged this many core cycles after its last chip
  localparam longint unsigned DEADLINE = 6000;
  localparam longint unsigned LOOK_BACK = 4000;

  // Clocks and board signals

  logic clk_core;
  logic clk_axi;
  logic clk_scan;
  logic core_sample;
  logic axi_sample;
  logic axi_mid_sample;
  logic scan_sample;
  logic scan_mid_sample;
  logic manager_clock;
  logic manager_sample;
  logic manager_mid_sample;
  logic por_n;
  logic stop_req;
  logic check_x;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  longint unsigned core_cycle;
  longint unsigned axi_cycle;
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // in test mode every domain runs on clk_scan, the register port included
  assign manager_clock = test_mode ? clk_scan : clk_axi;
  assign manager_sample = test_mode ? scan_sample : axi_sample;
  assign manager_mid_sample = test_mode ? scan_mid_sample : axi_mid_sample;

  fde_tb_axi u_axi (
    .clk_axi(manager_clock),
    .sample(manager_sample),
    .mid_sample(manager_mid_sample),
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

  // PLL: clk_core and clk_axi at 2:1 with rising edges aligned, and the strobes
  // that sample outputs just before each rising edge
  initial begin
    real high_ns;
    real low_ns;
    real lead_ns;
    bit axi_rise;

    core_period_ns = 8.333;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    high_ns = real'(longint'(core_period_ns * 500.0)) / 1000.0;
    low_ns = core_period_ns - high_ns;
    lead_ns = 0.2;
    clk_core = 0;
    clk_axi = 0;
    core_sample = 0;
    axi_sample = 0;
    axi_mid_sample = 0;
    core_cycle = 0;
    axi_cycle = 0;
    axi_rise = 1;
    #(CORE_START_NS);
    forever begin
      clk_core = 1;
      clk_axi = axi_rise;
      core_sample = 0;
      axi_sample = 0;
      axi_mid_sample = 0;
      core_cycle++;
      if (axi_rise)
        axi_cycle++;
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
    scan_sample = 0;
    scan_mid_sample = 0;
    forever begin
      #(19.8);
      scan_sample = 1;
      #(0.2);
      clk_scan = 1;
      scan_sample = 0;
      #(19.8);
      scan_mid_sample = 1;
      #(0.2);
      clk_scan = 0;
      scan_mid_sample = 0;
    end
  end

  // Run state

  string test;
  string case_name;
  string cases_folder;
  int seed;
  int unsigned random_state;
  int unsigned channel_state;
  int errors;
  logic [31:0] config_words [32];
  int code_select [CONFIG_CODE_LINES];

  // allowances for windows that may be missing or bad, by the cycle of their last chip
  int excuse_count;
  longint unsigned excuse_from [128];
  longint unsigned excuse_to [128];
  bit excuse_bad [128];
  int next_count;
  longint unsigned next_after [128];
  bit next_full [128];
  int first_good;
  int event_count;
  longint unsigned event_end [128];
  string event_name [128];

  bit timeline;

  // Spans in which the core was stopped, reset or held by the decoder. Windows are timed
  // only once the core has caught up after each of them.
  int disturbance_count;
  longint unsigned disturbance_from [128];
  longint unsigned disturbance_to [128];
  longint unsigned stop_ack_cycle;
  longint release_group;

  // first of the two windows allowed to deliver zeros after each skip
  int zero_count;
  int zero_window [16];

  // Stop releases after which the resumed window's pilot pass was already made, so that
  // the windows taken from the release on are timed from it
  int anchor_count;
  longint unsigned anchor_cycle [16];

  // chip restarts of the stop/restart run, by the line group at which the line resumes
  int restart_count;
  longint restart_group [8];
  bit restart_new_carrier [8];

  initial begin
    por_n = 0;
    stop_req = 0;
    check_x = 0;
    test_mode = $test$plusargs("test=scan_mode");
    scan_en = 0;
    scan_in = 0;
    errors = 0;
    excuse_count = 0;
    next_count = 0;
    event_count = 0;
    timeline = 0;
    disturbance_count = 0;
    stop_ack_cycle = 0;
    release_group = 0;
    zero_count = 0;
    for (int k = 0; k < 16; k++)
      zero_window[k] = -1;
    anchor_count = 0;
    restart_count = 0;
    for (int k = 0; k < 8; k++) begin
      restart_group[k] = 0;
      restart_new_carrier[k] = 0;
    end
    first_good = 3;
    seed = 1;
    random_state = 1;
    channel_state = 1;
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

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state >> 8;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // string literals of unequal length in a conditional are padded to the longer one
  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  // Channels of another carrier come from a stream of their own, so that drawing one moves no
  // event of a run
  function automatic real channel_uniform();
    channel_state = channel_state * 1664525 + 1013904223;
    return real'(channel_state >> 8) / 16777216.0;
  endfunction

  task automatic wait_cycles(input longint cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic axi_drive_point();
    @(posedge clk_axi);
    #(1.0);
  endtask

  // windows the decoder may place a delivered window among
  always @(posedge clk_axi)
    u_decoder.window_limit = int'(u_line.group_now()) - 1;

  // Watch the control outputs just before each clk_axi edge
  int por_low_samples;
  bit stop_req_seen;
  bit stop_req_last;
  initial begin
    por_low_samples = 0;
    stop_req_seen = 0;
    stop_req_last = 0;
  end

  logic [1:0] control_mid;
  bit control_mid_valid;
  initial begin
    control_mid = 0;
    control_mid_valid = 0;
  end

  always @(posedge manager_mid_sample) begin
    control_mid = {stop_ack, irq};
    control_mid_valid = por_n && check_x;
  end

  always @(negedge por_n)
    control_mid_valid = 0;

  always @(posedge manager_sample) begin
    if (control_mid_valid && por_n && {stop_ack, irq} !== control_mid)
      fail("stop_ack or irq moved in the second half of a cycle");
    control_mid_valid = 0;
  end

  always @(posedge axi_sample) begin
    if (check_x && $isunknown({stop_ack, irq, sym_valid, sym_first}))
      fail("unknown stop_ack, irq, sym_valid or sym_first");
    if (!por_n)
      por_low_samples++;
    else
      por_low_samples = 0;
    if (por_low_samples >= 2 && (stop_ack || irq || sym_valid))
      fail("stop_ack, irq or sym_valid high while por_n is low");
    if (por_n && stop_ack && !stop_req && !stop_req_seen)
      fail("stop_ack rose without stop_req");

    // A request withdrawn in the cycle in which stop_ack would rise still raises it for one
    // cycle, so a fall of stop_req counts for one more sample
    stop_req_seen = stop_req || stop_req_last || (stop_req_seen && stop_ack);
    stop_req_last = stop_req;
  end

  // Case files: chips.hex, symbols.hex, data.hex, config.hex

  task automatic load_case(input string name);
    string path;
    int words;
    path = {cases_folder, name, "/"};
    case_name = name;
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
  endtask

  // The case's README gives the first good window in its table, on the line after the item
  // name: "- processed window N after the core reset".
  function automatic int read_first_good(input string path);
    int file;
    int value;
    bit item;
    string text;
    value = -1;
    item = 0;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while (value < 0 && $fgets(text, file) != 0) begin
      if (item) begin
        for (int k = 0; k + 17 <= text.len(); k++)
          if (text.substr(k, k + 16) == "processed window ") begin
            if ($sscanf(text.substr(k + 17, text.len() - 1), "%d", value) != 1)
              value = -1;
            break;
          end
        item = 0;
      end
      for (int k = 0; k + 17 <= text.len(); k++)
        if (text.substr(k, k + 16) == "first good window")
          item = 1;
    end
    $fclose(file);
    return value;
  endfunction

  function automatic logic [8:0] case_phase();
    return config_words[21][8:0];
  endfunction

  function automatic bit config_is_reset();
    bit same;
    same = config_words[0] == 1 && config_words[1] == 3 &&
           config_words[3] == SYM_SHIFT_RESET && config_words[4] == CODE_ENABLE_MASK && config_words[21] == 0;
    for (int j = 0; j < NUM_CODES; j++)
      if (config_words[5 + j] != j)
        same = 0;
    return same;
  endfunction

  // Power-on reset and set-up

  task automatic power_on_reset(input real low_ns);
    por_n = 0;
    #(low_ns);
    por_n = 1;
    check_x = 1;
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
    for (int j = 0; j < NUM_CODES; j++)
      u_axi.write(REG_CODE_SEL + 12'(4 * j), config_words[5 + j]);
    u_decoder.set_codes(config_words[4], code_select);
  endtask

  task automatic soft_reset(input int which);
    u_axi.write(REG_SOFT_RESET, 32'(1 << which));
  endtask

  localparam logic [31:0] RUNNING = (1 << STATUS_CHIP_RUN) | (1 << STATUS_SYM_RUN) |
                                    (1 << STATUS_CHIP_SEEN) | (1 << STATUS_SYM_SEEN);

  // After por_n: registers from the case, and the line from chip 0
  task automatic start_traffic();
    wait_status(RUNNING, RUNNING, "every domain running");
    configure();
    if (case_phase() != 0) begin
      u_axi.write(REG_CODE_PHASE, 32'(case_phase()));
      soft_reset(RESET_CHIP);
      wait_status(1 << STATUS_CHIP_RUN, 1 << STATUS_CHIP_RUN, "chip_run");
    end
    u_line.start_line();
    excuse_next(0);
  endtask

  // The front end's restart: the first group that can start after the release, its code
  // index written before the release, and chips from its first chip once chip_run reads 1
  function automatic longint resume_group(input longint lead_ticks);
    longint group;
    group = u_line.group_now() + 1;
    while (u_line.ticks_to_group(group) < lead_ticks)
      group++;
    return group;
  endfunction

  task automatic write_code_phase(input longint group);
    u_axi.write(REG_CODE_PHASE, 32'((longint'(case_phase()) + group) % 512));
  endtask

  task automatic finish_resume(input longint group, input string what);
    wait_status(1 << STATUS_CHIP_RUN, 1 << STATUS_CHIP_RUN, "chip_run");
    if (u_line.ticks_to_group(group) < 2)
      fail($sformatf("%s: chip_run came after group %0d had started", what, group));
    u_line.resume_at_group(group);
    add_event(core_cycle, what);
  endtask

  // Retune: the chip clock stops for some ticks. With align, the stop is placed so that
  // the front end can resume at the first group boundary after the restart.
  localparam int RESUME_LEAD = 40;

  // a stopped clock is seen after 8 clk_axi cycles without a toggle, and the run bit follows
  // through a synchronizer, so both read 0 well within this many core cycles
  localparam int STOP_SEEN_CYCLES = 60;

  task automatic expect_stopped(input int seen_bit, input int run_bit, input string what);
    logic [31:0] data;
    u_axi.read(REG_STATUS, data);
    if (data[seen_bit] || data[run_bit])
      fail($sformatf("STATUS reads 0x%02x with the %s clock stopped", data, what));
  endtask

  // The specification's shortest clk_chip gap that always restarts the chip domain is 200 ns
  // (12 clk_axi cycles), four chip ticks here
  localparam int SHORT_GAP_TICKS = 16;
  localparam int MIN_GAP_TICKS = 4;

  task automatic chip_retune(input int off_ticks, input bit align, output longint group);
    if (align) begin
      longint target;
      target = u_line.group_now() + 1;
      while (u_line.ticks_to_group(target) < off_ticks + RESUME_LEAD + 20)
        target++;
      while (u_line.ticks_to_group(target) > off_ticks + RESUME_LEAD + 20)
        @(posedge clk_axi);
    end
    u_line.clock_stop();
    // a gap shorter than the status check is judged by IRQ_STATUS instead
    if (off_ticks >= SHORT_GAP_TICKS)
      fork
        #(off_ticks * 61.035);
        begin
          wait_cycles(STOP_SEEN_CYCLES);
          expect_stopped(STATUS_CHIP_SEEN, STATUS_CHIP_RUN, "chip");
        end
      join
    else
      #(off_ticks * 61.035);
    group = resume_group(RESUME_LEAD);
    write_code_phase(group);
    u_line.clock_start();
  endtask

  // Bookkeeping of disturbances

  task automatic excuse(input longint unsigned from_cycle, input longint unsigned to_cycle, input bit bad);
    if (excuse_count < 128) begin
      excuse_from[excuse_count] = from_cycle;
      excuse_to[excuse_count] = to_cycle;
      excuse_bad[excuse_count] = bad;
      excuse_count++;
    end
    disturb(from_cycle, to_cycle);
  endtask

  // after a core reset the estimator restarts, and windows are good from the case's
  // first good window on. With the chip domain running, the first window is a full
  // restart window, one more window of zeros than after a chip restart.
  task automatic excuse_next(input longint unsigned after_cycle, input bit full_restart = 0);
    if (next_count < 128) begin
      next_after[next_count] = after_cycle;
      next_full[next_count] = full_restart;
      next_count++;
    end
  endtask

  task automatic add_event(input longint unsigned end_cycle, input string name);
    if (u_decoder.verbose || timeline)
      $display("timeline: %s at cycle %0d, line group %0d", name, end_cycle, u_line.group_now());
    if (event_count < 128) begin
      event_end[event_count] = end_cycle;
      event_name[event_count] = name;
      event_count++;
    end
  endtask

  task automatic disturb(input longint unsigned from_cycle, input longint unsigned to_cycle);
    if (disturbance_count < 128) begin
      disturbance_from[disturbance_count] = from_cycle;
      disturbance_to[disturbance_count] = to_cycle;
      disturbance_count++;
    end
  endtask

  // After a stop that skips windows the first window processed is a full restart window and
  // the next one blank. It is the window with d = 2 if its received pass can start before the
  // writer reaches word 60 of the group being filled, after the resumed window's pilot pass
  // (512 cycles), else the window with d = 1. Zeros are allowed from the first on, and
  // check_skip_zeros holds them to two windows in a row. A stop released with the waiting
  // window at d = 0 gives its first window instead.
  task automatic allow_zeros_after_skip(input int first_window = -1);
    if (zero_count < 16) begin
      zero_window[zero_count] = first_window >= 0 ? first_window : int'(release_group) - 2;
      zero_count++;
    end
  endtask

  task automatic check_skip_zeros();
    for (int k = 0; k < zero_count; k++) begin
      int first;
      int count;
      first = -1;
      count = 0;
      for (int g = zero_window[k]; g <= zero_window[k] + 2; g++)
        if (g > 0 && zero_burst(g)) begin
          if (first < 0)
            first = g;
          count++;
        end
      if (count > 2 || (count == 2 && !zero_burst(first + 1)))
        fail($sformatf("after the skip released in group %0d, %0d of windows %0d to %0d delivered zeros, not two in a row",
                       zero_window[k] + 2, count, zero_window[k], zero_window[k] + 2));
    end
  endtask

  task automatic add_anchor(input longint unsigned cycle);
    if (anchor_count < 16) begin
      anchor_cycle[anchor_count] = cycle;
      anchor_count++;
    end
  endtask

  function automatic longint unsigned back(input longint unsigned cycle, input longint unsigned amount);
    return cycle > amount ? cycle - amount : 0;
  endfunction

  // Core stop through the handshake; returns the cycles of stop_ack's rise and of the release
  task automatic core_stop(input int hold, output longint unsigned ack_cycle, output longint unsigned release_cycle);
    int waited;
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
    release_cycle = core_cycle;
    release_group = u_line.group_now();
    disturb(ack_cycle, release_cycle);
    waited = 0;
    do begin
      @(posedge axi_sample);
      waited++;
    end while (stop_ack && waited < 200);
    if (stop_ack)
      fail("stop_ack did not fall after stop_req");
  endtask

  // Wait for delivered windows, with a limit in core cycles
  task automatic wait_windows(input int count, input longint cycles);
    longint unsigned limit;
    limit = core_cycle + cycles;
    while (u_decoder.bursts < count && core_cycle < limit)
      @(posedge clk_core);
    if (u_decoder.bursts < count)
      fail($sformatf("only %0d of %0d windows delivered", u_decoder.bursts, count));
  endtask

  task automatic wait_good_window(input longint cycles);
    longint unsigned limit;
    int start;
    bit found;
    limit = core_cycle + cycles;
    start = u_decoder.bursts;
    found = 0;
    while (!found && core_cycle < limit) begin
      @(posedge clk_core);
      for (int b = start; b < u_decoder.bursts; b++)
        if (u_decoder.good(b))
          found = 1;
    end
    if (!found)
      fail("no good window delivered");
  endtask

  task automatic wait_window(input int group, input longint cycles);
    longint unsigned limit;
    limit = core_cycle + cycles;
    while (u_decoder.last_window < group && core_cycle < limit)
      @(posedge clk_core);
    if (u_decoder.last_window < group)
      fail($sformatf("window %0d was not delivered", group));
  endtask

  // Window accounting for runs judged by hard decisions

  function automatic bit processable(input int group);
    if (group < 1)
      return 0;
    return u_line.group_run[group] >= 0 && u_line.group_run[group - 1] == u_line.group_run[group];
  endfunction

  function automatic bit excused(input int group, input bit for_bad);
    longint unsigned last;
    last = u_line.group_last_cycle[group];
    for (int k = 0; k < excuse_count; k++)
      if (last >= excuse_from[k] && last <= excuse_to[k] && (excuse_bad[k] || !for_bad))
        return 1;
    for (int k = 0; k < next_count; k++) begin
      int first;
      first = first_window_after(next_after[k]);
      if (first >= 0 && group >= first && group < first + first_good - 1 + int'(next_full[k]))
        return 1;
    end
    return 0;
  endfunction

  // A window whose group is the first of a chip-domain run spans the restart: a partial
  // restart window, which delivers nothing and counts in WINDOWS_DROPPED
  function automatic bit partial_restart(input int group);
    if (group < 0 || u_line.group_run[group] < 0)
      return 0;
    return group == 0 || u_line.group_run[group - 1] != u_line.group_run[group];
  endfunction

  // the window processed after a partial restart window is blank and delivers zeros
  function automatic bit blank_window(input int group);
    return processable(group) && partial_restart(group - 1);
  endfunction

  // After a core reset or a skip the first window processed is a full restart window and the
  // next one blank, and both deliver zeros
  function automatic bit zero_allowed(input int group);
    if (blank_window(group))
      return 1;
    for (int k = 0; k < zero_count; k++)
      if (group >= zero_window[k] && group <= zero_window[k] + 2)
        return 1;
    for (int k = 0; k < next_count; k++) begin
      int first;
      first = first_window_after(next_after[k]);
      if (first >= 0 && (group == first || (group == first + 1 && !blank_window(first))))
        return 1;
    end
    return 0;
  endfunction

  function automatic bit zero_burst(input int group);
    return window_burst[group] >= 0 && u_decoder.burst_zero[window_burst[group]];
  endfunction

  function automatic int first_window_after(input longint unsigned cycle);
    int last_group;
    last_group = int'(u_line.group_now()) - 1;
    for (int g = 1; g <= last_group; g++)
      if (processable(g) && u_line.group_last_cycle[g] > cycle)
        return g;
    return -1;
  endfunction

  task automatic check_windows();
    longint unsigned end_cycle;
    int last_group;
    int previous;
    int pending;
    int delivered [1024];

    end_cycle = core_cycle;
    last_group = int'(u_line.group_now()) - 1;
    if (last_group > 1023)
      last_group = 1023;
    for (int g = 0; g < 1024; g++)
      delivered[g] = 0;

    map_windows(last_group);
    previous = 0;
    pending = 0;
    for (int b = 0; b < u_decoder.bursts; b++) begin
      int g;
      if (u_decoder.burst_zero[b]) begin
        check_zero_burst(b);
        pending++;
        continue;
      end
      g = u_decoder.burst_window[b];
      if (g < 0 || g > last_group) begin
        pending++;
        continue;
      end
      delivered[g]++;
      if (!u_decoder.good(b) && !excused(g, 1))
        fail($sformatf("window %0d delivered with %0d of %0d hard decisions wrong", g, u_decoder.burst_mismatches[b],
                       u_decoder.burst_decisions[b]));
      if (!processable(g))
        fail($sformatf("window %0d spans a chip restart but was delivered", g));
      else if (blank_window(g))
        fail($sformatf("blank window %0d delivered data instead of zeros", g));
      check_gap(previous, g, pending, end_cycle, 0);
      previous = g;
      pending = 0;
    end
    check_gap(previous, last_group + 1, pending, end_cycle, 1);

    for (int g = 1; g <= last_group; g++)
      if (delivered[g] > 1)
        fail($sformatf("window %0d delivered %0d times", g, delivered[g]));

    // after every disturbance the first window that is neither excused nor of zeros must be
    // out and good
    for (int k = 0; k < event_count; k++)
      for (int g = 1; g <= last_group; g++)
        if (processable(g) && u_line.group_last_cycle[g] > event_end[k] && !excused(g, 0) && !zero_allowed(g)) begin
          if (window_burst[g] < 0 && u_line.group_last_cycle[g] + DEADLINE > end_cycle)
            fail($sformatf("%s at cycle %0d: run ends before window %0d can be judged", event_name[k],
                           event_end[k], g));
          break;
        end

    check_skip_zeros();
    check_window_timing(last_group);
    if (u_decoder.verbose && !timeline)
      print_windows();
  endtask

  // A window of zeros only where the specification puts one. The decoder has already checked
  // the codes and their order, and only a complete window is placed.
  task automatic check_zero_burst(input int burst);
    int g;
    g = -1;
    for (int w = 1; w < 1024; w++)
      if (window_burst[w] == burst)
        g = w;
    if (g < 0 && !excused_cycle(u_decoder.burst_first_cycle[burst]))
      fail($sformatf("a window of zeros from cycle %0d with %0d symbols that the bench cannot place",
                     u_decoder.burst_first_cycle[burst], u_decoder.burst_count[burst]));
    else if (g >= 0 && !zero_allowed(g))
      fail($sformatf("window %0d delivered as zeros", g));
  endtask

  // a window cut short by a disturbance has its first symbol inside an excused span
  function automatic bit excused_cycle(input longint unsigned cycle);
    for (int k = 0; k < excuse_count; k++)
      if (cycle >= excuse_from[k] && cycle <= excuse_to[k])
        return 1;
    return 0;
  endfunction

  // Which delivered window each line window came out as. A placed window is known by its
  // hard decisions. An unplaced one is matched in order to the next complete window of the
  // line that no placed window claims, and a window of zeros to the next such window that
  // may deliver zeros, since windows lost to a core reset come before it.
  int window_burst [1024];

  task automatic map_windows(input int last_group);
    int previous;
    for (int g = 0; g < 1024; g++)
      window_burst[g] = -1;
    for (int b = 0; b < u_decoder.bursts; b++)
      if (u_decoder.burst_window[b] >= 0 && u_decoder.burst_window[b] <= last_group)
        window_burst[u_decoder.burst_window[b]] = b;
    previous = 0;
    for (int b = 0; b < u_decoder.bursts; b++) begin
      if (u_decoder.burst_window[b] >= 0) begin
        previous = u_decoder.burst_window[b];
        continue;
      end
      if (!u_decoder.burst_complete[b])
        continue;
      if (u_decoder.burst_zero[b])
        for (int g = previous + 1; g <= last_group; g++)
          if (processable(g) && window_burst[g] < 0 && u_line.group_last_cycle[g] < u_decoder.burst_first_cycle[b] &&
              zero_allowed(g)) begin
            window_burst[g] = b;
            previous = g;
            break;
          end
      if (previous >= 0 && window_burst[previous] == b)
        continue;
      for (int g = previous + 1; g <= last_group; g++)
        if (processable(g) && window_burst[g] < 0 && u_line.group_last_cycle[g] < u_decoder.burst_first_cycle[b]) begin
          window_burst[g] = b;
          previous = g;
          break;
        end
    end
  endtask

  // one line a window for the run's timeline
  task automatic print_windows();
    int last_group;
    last_group = int'(u_line.group_now()) - 1;
    if (last_group > 1023)
      last_group = 1023;
    map_windows(last_group);

    for (int g = 1; g <= last_group; g++) begin
      string state;
      string note;
      if (u_line.group_run[g] < 0)
        state = "group cut by a chip restart";
      else if (partial_restart(g))
        state = "partial restart window";
      else if (!processable(g))
        state = "spans a chip restart";
      else if (window_burst[g] < 0)
        state = "not delivered";
      else if (zero_burst(g))
        state = $sformatf("delivered from cycle %0d, zeros", u_decoder.burst_first_cycle[window_burst[g]]);
      else begin
        int wrong;
        int b;
        b = window_burst[g];
        wrong = u_decoder.kept_mismatches(b, g);
        state = $sformatf("delivered from cycle %0d, %0d of %0d wrong", u_decoder.burst_first_cycle[b], wrong,
                          u_decoder.burst_decisions[b]);
        if (10 * wrong <= u_decoder.burst_decisions[b])
          state = {state, ", good"};
        else
          state = {state, ", bad"};
      end
      note = "";
      if (blank_window(g))
        note = " (blank window)";
      else if (processable(g) && zero_allowed(g))
        note = " (may be a restart or blank window)";
      else if (processable(g) && excused(g, 1))
        note = " (excused)";
      $display("timeline: window %0d, last chip at cycle %0d: %s%s", g, u_line.group_last_cycle[g], state, note);
    end
  endtask

  // Windows after each chip restart, numbered from the partial restart window (+0), with the
  // share of their hard decisions that is wrong, up to the next restart or the last judged
  // window
  task automatic print_restarts();
    int last_group;
    last_group = int'(u_line.group_now()) - 1;
    if (last_group > 1023)
      last_group = 1023;
    map_windows(last_group);

    for (int r = 0; r < restart_count; r++)
      for (int g = int'(restart_group[r]) + 1; g <= last_group && processable(g); g++) begin
        string state;
        if (window_burst[g] < 0) begin
          state = pick(u_line.group_last_cycle[g] + DEADLINE > core_cycle, "not judged", "not delivered");
        end else if (zero_burst(g)) begin
          state = "zeros";
        end else begin
          int wrong;
          int total;
          wrong = u_decoder.kept_mismatches(window_burst[g], g);
          total = u_decoder.burst_decisions[window_burst[g]];
          state = $sformatf("%0d of %0d wrong (%0.1f%%), %s", wrong, total, 100.0 * real'(wrong) / real'(total),
                            pick(10 * wrong <= total, "good", "bad"));
        end
        $display("restart %0d (%s carrier) window +%0d (window %0d): %s%s", r + 1,
                 pick(restart_new_carrier[r], "another", "same"), g - int'(restart_group[r]), g, state,
                 pick(blank_window(g), ", blank, exempt", ""));
      end
  endtask

  // windows strictly between two delivered ones were either allowed to go missing or are
  // the unidentified windows delivered in between
  task automatic check_gap(input int from_group, input int to_group, input int pending, input longint unsigned end_cycle,
                           input bit tail);
    int slots;
    int owed;
    slots = 0;
    owed = 0;
    for (int g = from_group + 1; g < to_group; g++) begin
      if (!processable(g))
        continue;
      if (zero_burst(g)) begin
        owed++;
      end else if (excused(g, 0)) begin
        slots++;
      end else if (blank_window(g)) begin
        if (!tail || u_line.group_last_cycle[g] + DEADLINE <= end_cycle)
          owed++;
        else
          slots++;
      end else if (window_burst[g] >= 0) begin
        fail($sformatf("window %0d delivered with %0d of %0d hard decisions wrong", g,
                       u_decoder.kept_mismatches(window_burst[g], g), u_decoder.burst_decisions[window_burst[g]]));
        slots++;
      end else if (zero_allowed(g)) begin
        slots++;
      end else if (!tail || u_line.group_last_cycle[g] + DEADLINE <= end_cycle) begin
        if (pending > 0)
          fail($sformatf("window %0d (last chip at cycle %0d) was not delivered good", g, u_line.group_last_cycle[g]));
        else
          fail($sformatf("window %0d (last chip at cycle %0d) was not delivered", g, u_line.group_last_cycle[g]));
      end else begin
        slots++;
      end
    end
    if (pending > slots + owed)
      fail($sformatf("%0d windows delivered between windows %0d and %0d that the bench cannot place", pending,
                     from_group, to_group));
    if (pending < owed)
      fail($sformatf("%0d blank windows between windows %0d and %0d were not delivered", owed - pending, from_group,
                     to_group));
  endtask

  // Timing of every window at the ports. A window's received pass starts its first symbol's
  // fixed delay before that symbol, as in the workload run's block_cycles. The delay of a window
  // of data is the shortest from last chip to first symbol over the run, which a window taken
  // at line rate gives. Zeros leave as soon as the despreader has finished the window before,
  // so a window of zeros is timed by the shortest delay of a blank window, the one after
  // por_n being taken at line rate, and only where the window before had left. A partial
  // restart window shows nothing at the ports, so a span from the last window timed before it
  // to the next one timed after it holds one interval for each window taken in it. A span
  // counts when its last window was waiting, that is complete 20 cycles before its pass
  // started, and no stop, reset or decoder hold lies inside it.
  localparam longint BLOCK_CYCLES_MAX = 2000;
  localparam longint LATENCY_MAX = 2800;
  localparam longint WAITING_MARGIN = 20;
  localparam longint unsigned GROUP_CORE_CYCLES = 2812;

  // Least cycles between passes of a restart window, from the pass length (512) and the
  // FFT's latency (529). The lag pass follows the received pass's last bin out of the FFT,
  // so a waiting blank window is taken at least 512 + 529 + 512 cycles after the restart
  // window's received pass starts. The window after it waits for the sweep of the taps pass,
  // which starts once the last lag has left the FFT: at least 529 + 512 + 529 cycles after
  // the blank window was taken.
  localparam longint RECEIVED_TO_LAG_END = 1553;
  localparam longint LAG_END_TO_SWEEP_DONE = 1570;

  function automatic bit disturbed(input longint unsigned from_cycle, input longint unsigned to_cycle);
    for (int k = 0; k < disturbance_count; k++)
      if (disturbance_from[k] < to_cycle && disturbance_to[k] > from_cycle)
        return 1;
    return 0;
  endfunction

  task automatic check_window_timing(input int last_group);
    longint data_delay;
    longint zero_delay;
    longint start [1024];
    bit shown [1024];
    bit restart_kind [1024];
    bit after_kind [1024];
    longint interval [1024];
    longint latency [1024];
    int members [16];
    int member_count;
    longint span_start;
    longint previous_time;
    int span_window;
    bit span_open;
    bit catching;
    longint restart_interval;
    longint after_interval;
    longint restart_latency;
    longint after_latency;
    int restart_seen;
    int after_seen;

    // delays at line rate
    data_delay = -1;
    zero_delay = -1;
    for (int g = 1; g <= last_group; g++) begin
      longint delay;
      if (window_burst[g] < 0)
        continue;
      delay = longint'(u_decoder.burst_first_cycle[window_burst[g]]) - longint'(u_line.group_last_cycle[g]);
      if (!zero_burst(g) && (data_delay < 0 || delay < data_delay))
        data_delay = delay;
      if (zero_burst(g) && blank_window(g) && (zero_delay < 0 || delay < zero_delay))
        zero_delay = delay;
    end
    for (int g = 1; g <= last_group; g++)
      if (window_burst[g] >= 0 && (zero_burst(g) ? zero_delay : data_delay) < 0) begin
        fail($sformatf("window %0d cannot be timed: no %s at line rate in this run", g,
                       pick(zero_burst(g), "blank window", "window of data")));
        return;
      end

    // kinds and starts
    for (int g = 0; g <= last_group; g++) begin
      int b;
      shown[g] = 0;
      start[g] = 0;
      interval[g] = -1;
      latency[g] = -1;
      restart_kind[g] = partial_restart(g);
      after_kind[g] = blank_window(g);
      b = window_burst[g];
      if (g == 0 || b < 0 || !processable(g))
        continue;
      if (zero_burst(g)) begin
        if (!after_kind[g]) begin
          if (processable(g - 1) && zero_burst(g - 1) && restart_kind[g - 1])
            after_kind[g] = 1;
          else
            restart_kind[g] = 1;
        end
        start[g] = longint'(u_decoder.burst_first_cycle[b]) - zero_delay;
        shown[g] = b == 0 || longint'(u_decoder.burst_last_cycle[b - 1]) + WAITING_MARGIN < start[g];
      end else begin
        start[g] = longint'(u_decoder.burst_first_cycle[b]) - data_delay;
        shown[g] = 1;
      end
      if (u_decoder.burst_complete[b])
        latency[g] = longint'(u_decoder.burst_last_cycle[b]) - longint'(u_line.group_last_cycle[g]);
    end

    // Intervals. Partial restart windows join the span they fall in. A window not delivered,
    // or a window of zeros that left right behind the window before, ends the span unjudged.
    span_open = 0;
    span_start = 0;
    span_window = -1;
    member_count = 0;
    previous_time = 0;
    for (int g = 1; g <= last_group; g++) begin
      if (partial_restart(g)) begin
        if (member_count < 16)
          members[member_count++] = g;
        continue;
      end
      if (!processable(g))
        continue;
      if (!shown[g]) begin
        span_open = 0;
        member_count = 0;
        if (longint'(u_line.group_last_cycle[g]) > previous_time)
          previous_time = longint'(u_line.group_last_cycle[g]);
        continue;
      end
      for (int k = 0; k < anchor_count; k++)
        if (longint'(anchor_cycle[k]) < start[g] && longint'(anchor_cycle[k]) > previous_time) begin
          span_open = 1;
          span_start = longint'(anchor_cycle[k]);
          span_window = -1;
        end
      if (span_open) begin
        int count;
        longint span;
        count = member_count + (span_window >= 0 ? 1 : 0);
        span = start[g] - span_start;
        if (count > 0 && longint'(u_line.group_last_cycle[g]) + WAITING_MARGIN <= start[g] &&
            !disturbed(longint'(span_start), start[g])) begin
          bit special;
          string origin;
          string through;
          special = restart_kind[g] || after_kind[g] || member_count > 0 ||
                    (span_window >= 0 && (restart_kind[span_window] || after_kind[span_window]));
          if (span_window >= 0)
            interval[span_window] = (span + count - 1) / count;
          for (int m = 0; m < member_count; m++)
            interval[members[m]] = (span + count - 1) / count;
          if (span_window >= 0)
            origin = $sformatf("window %0d", span_window);
          else
            origin = $sformatf("the stop release at cycle %0d", span_start);
          through = "";
          if (member_count > 0)
            through = $sformatf(" through %0d partial restart window%s", member_count, pick(member_count > 1, "s", ""));
          if (special || span > count * BLOCK_CYCLES_MAX)
            $display("timing: from %s%s to window %0d: %0d cycles for %0d windows taken", origin, through, g, span,
                     count);
          if (span > count * BLOCK_CYCLES_MAX)
            fail($sformatf("windows taken from %s to window %0d: %0d cycles for %0d windows, %0d allowed", origin, g,
                           span, count, count * BLOCK_CYCLES_MAX));
        end

        // a blank window taken as soon as it could be, and the window after it
        if (span_window >= 0 && member_count == 0 && after_kind[span_window] &&
            longint'(u_line.group_last_cycle[span_window]) + WAITING_MARGIN <= span_start &&
            !disturbed(longint'(span_start), start[g]) && start[g] - span_start < LAG_END_TO_SWEEP_DONE)
          fail($sformatf("window %0d started %0d cycles after blank window %0d was taken, before the restart window's sweep can be done (%0d)",
                         g, start[g] - span_start, span_window, LAG_END_TO_SWEEP_DONE));
        if (span_window >= 0 && member_count == 0 && restart_kind[span_window] && after_kind[g] &&
            longint'(u_line.group_last_cycle[g]) + WAITING_MARGIN <= start[g] &&
            !disturbed(longint'(span_start), start[g]) && start[g] - span_start < RECEIVED_TO_LAG_END)
          fail($sformatf("blank window %0d taken %0d cycles after restart window %0d, before its lag pass can have taken its last input (%0d)",
                         g, start[g] - span_start, span_window, RECEIVED_TO_LAG_END));
      end
      span_open = 1;
      span_start = start[g];
      span_window = g;
      member_count = 0;
      previous_time = start[g];
    end

    // Latency, judged once the core has caught up after every disturbance: from the first
    // window after it that was not waiting. A disturbance during a window's group starts the
    // catch-up, and one between its last chip and its last symbol also leaves it unjudged.
    catching = 0;
    for (int g = 1; g <= last_group; g++) begin
      bit judged;
      if (latency[g] < 0)
        continue;
      if (disturbed(u_line.group_last_cycle[g], u_decoder.burst_last_cycle[window_burst[g]] + 1)) begin
        catching = 1;
        latency[g] = -1;
        continue;
      end
      if (disturbed(back(u_line.group_last_cycle[g], GROUP_CORE_CYCLES), u_line.group_last_cycle[g]))
        catching = 1;
      if (catching && start[g] <= longint'(u_line.group_last_cycle[g]) + WAITING_MARGIN && shown[g])
        catching = 0;
      if (catching) begin
        latency[g] = -1;
        continue;
      end
      if (latency[g] > LATENCY_MAX)
        fail($sformatf("window %0d%s: %0d cycles from its last chip to its last symbol, %0d allowed", g,
                       pick(restart_kind[g], " (restart window)", pick(after_kind[g], " (blank window)", "")),
                       latency[g], LATENCY_MAX));
    end

    // worst over the run
    restart_interval = -1;
    after_interval = -1;
    restart_latency = -1;
    after_latency = -1;
    restart_seen = 0;
    after_seen = 0;
    for (int g = 0; g <= last_group; g++) begin
      if (restart_kind[g]) begin
        restart_seen++;
        if (interval[g] > restart_interval)
          restart_interval = interval[g];
        if (latency[g] > restart_latency)
          restart_latency = latency[g];
      end
      if (after_kind[g]) begin
        after_seen++;
        if (interval[g] > after_interval)
          after_interval = interval[g];
        if (latency[g] > after_latency)
          after_latency = latency[g];
      end
    end
    $display("timing: %0d restart windows and %0d windows after them; delays at line rate %0d cycles to the first symbol of data, %0d to the first zero",
             restart_seen, after_seen, data_delay, zero_delay);
    print_figure("restart_block_cycles", restart_interval, "no restart window with a window waiting behind it");
    print_figure("restart_latency_cycles", restart_latency,
                 "no restart window that delivers symbols, a partial one delivers none");
    print_figure("after_restart_block_cycles", after_interval, "no blank window with a window waiting behind it");
    print_figure("after_restart_latency_cycles", after_latency, "no blank window out of a disturbance");
  endtask

  task automatic print_figure(input string name, input longint value, input string reason);
    if (value >= 0)
      $display("FIGURE %s %0d", name, value);
    else
      $display("timing: %s not measured in this run: %s", name, reason);
  endtask

  // Verdict

  task automatic finish();
    int total;
    if (u_line.ran_out)
      fail("the case has too few chips for this run");
    total = errors + u_axi.errors + u_line.errors + u_decoder.errors + u_bist.errors;
    $display("run %s: %0d core cycles, %0d windows, %0d symbols, %0d BIST words", test, core_cycle,
             u_decoder.bursts, u_decoder.symbol_count, u_bist.words_checked);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  initial begin
    real limit_us;
    limit_us = ($test$plusargs("test=long_stop") || $test$plusargs("test=axi_reset_stop")) ? 30000.0 : 1000.0;
    if ($test$plusargs("test=long_phase"))
      limit_us = 40000.0;
    if ($test$plusargs("test=withdraw"))
      limit_us = 10000.0;
    if ($test$plusargs("test=pilot_stop"))
      limit_us = 120000.0;
    if ($value$plusargs("watchdog_us=%f", limit_us))
      ;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    finish();
  end

  // Stop handshake in two halves, for disturbances nested inside a stop

  task automatic request_stop(output longint unsigned ack_cycle);
    int waited;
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
    stop_ack_cycle = ack_cycle;
  endtask

  task automatic release_stop(output longint unsigned release_cycle);
    int waited;
    axi_drive_point();
    stop_req = 0;
    release_cycle = core_cycle;
    release_group = u_line.group_now();
    disturb(stop_ack_cycle, release_cycle);
    waited = 0;
    do begin
      @(posedge axi_sample);
      waited++;
    end while (stop_ack && waited < 200);
    if (stop_ack)
      fail("stop_ack did not fall after stop_req");
  endtask

  task automatic symbol_outage(input int off_cycles);
    longint unsigned stop_cycle;
    u_decoder.clock_stop();
    stop_cycle = core_cycle;
    fork
      wait_cycles(off_cycles);
      begin
        wait_cycles(STOP_SEEN_CYCLES);
        expect_stopped(STATUS_SYM_SEEN, STATUS_SYM_RUN, "symbol");
      end
    join
    u_decoder.clock_start(real'(random_range(0, 20833)) / 1000.0);
    disturb(stop_cycle, core_cycle);
    excuse(back(stop_cycle, LOOK_BACK), core_cycle + 300, 0);
    add_event(core_cycle, "symbol clock restart");
  endtask

  // Soft reset of the core, with its lost and restarted windows allowed for
  task automatic core_soft_reset(input string what);
    longint unsigned start_cycle;
    start_cycle = core_cycle;
    soft_reset(RESET_CORE);
    wait_cycles(2 * SOFT_RESET_MIN_AXI + 8);
    disturb(start_cycle, core_cycle);
    excuse(back(start_cycle, LOOK_BACK), core_cycle, 1);
    excuse_next(core_cycle, 1);
    add_event(core_cycle, what);
  endtask

  // windows of the line that completed long enough ago to be judged
  function automatic int judged_windows();
    int count;
    count = 0;
    for (int g = 1; g < int'(u_line.group_now()); g++)
      if (u_line.group_last_cycle[g] + DEADLINE <= core_cycle)
        count = g;
    return count;
  endfunction

  // Counters in a stop, from the descriptors the front end drove. The stop finishes every
  // window ready before stop_ack, which are the windows up to the last complete group. Every
  // window whose two groups came in one chip-domain run is done, a full restart and a blank
  // window included, and every window whose group was the first of a run is dropped. Windows
  // from skip_first to skip_last are skipped. A group completed within a few cycles of
  // stop_ack may or may not have been taken.
  localparam int COUNTER_GUARD_CYCLES = 60;

  task automatic check_counters(input int skip_first, input int skip_last, input string when);
    int last_window;
    bit edge_near;
    last_window = int'(u_line.group_now()) - 1;
    edge_near = u_line.group_last_cycle[last_window] + COUNTER_GUARD_CYCLES > core_cycle;
    check_counters_to(last_window, edge_near, skip_first, skip_last, when);
  endtask

  task automatic check_counters_to(input int last_window, input bit edge_near, input int skip_first, input int skip_last,
                                   input string when, input int extra_skipped = 0);
    logic [31:0] done;
    logic [31:0] skipped;
    logic [31:0] dropped;
    int expect_done;
    int expect_dropped;
    int expect_skipped;
    expect_done = 0;
    expect_dropped = 0;
    expect_skipped = 0;
    for (int g = 0; g <= last_window; g++) begin
      if (g >= skip_first && g <= skip_last) begin
        if (processable(g) || partial_restart(g))
          expect_skipped++;
      end else if (partial_restart(g)) begin
        expect_dropped++;
      end else if (processable(g)) begin
        expect_done++;
      end
    end
    expect_skipped += extra_skipped;
    u_axi.read(REG_WINDOWS_DONE, done);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    u_axi.read(REG_WINDOWS_DROPPED, dropped);
    $display("timeline: %s, windows up to %0d: WINDOWS_DONE %0d, WINDOWS_DROPPED %0d, WINDOWS_SKIPPED %0d, expected %0d, %0d and %0d",
             when, last_window, done, dropped, skipped, expect_done, expect_dropped, expect_skipped);
    if (edge_near && done == expect_done - (processable(last_window) ? 1 : 0) &&
        dropped == expect_dropped - (partial_restart(last_window) ? 1 : 0))
      return;
    if (done != expect_done)
      fail($sformatf("%s: WINDOWS_DONE reads %0d, the line's windows up to %0d give %0d", when, done, last_window,
                     expect_done));
    if (dropped != expect_dropped)
      fail($sformatf("%s: WINDOWS_DROPPED reads %0d, the line's windows up to %0d give %0d", when, dropped,
                     last_window, expect_dropped));
    if (skipped != expect_skipped)
      fail($sformatf("%s: WINDOWS_SKIPPED reads %0d, expected %0d", when, skipped, expect_skipped));
  endtask

  task automatic check_counters_stopped(input int expect_dropped);
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    logic [31:0] done;
    logic [31:0] skipped;
    logic [31:0] dropped;
    logic [31:0] discarded;
    request_stop(ack_cycle);
    wait_cycles(600);
    u_axi.read(REG_WINDOWS_DONE, done);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    u_axi.read(REG_WINDOWS_DROPPED, dropped);
    u_axi.read(REG_SYMBOLS_DISCARDED, discarded);
    if (done != u_decoder.bursts)
      fail($sformatf("WINDOWS_DONE reads %0d, %0d windows were delivered", done, u_decoder.bursts));
    if (skipped != 0)
      fail($sformatf("WINDOWS_SKIPPED reads %0d", skipped));
    if (expect_dropped >= 0 && dropped != expect_dropped)
      fail($sformatf("WINDOWS_DROPPED reads %0d, expected %0d", dropped, expect_dropped));
    if (discarded != 0)
      fail($sformatf("SYMBOLS_DISCARDED reads %0d", discarded));
    release_stop(release_cycle);
  endtask

  // 1. Sustained workload at line rate, then core stops that leave windows waiting

  task automatic run_workload();
    int stops;
    longint unsigned ack_cycle [4];
    longint unsigned release_cycle [4];
    longint unsigned request_cycle [4];
    longint unsigned first_request;
    longint unsigned latency;
    longint unsigned first_delay;
    longint unsigned interval_sum;
    int interval_count;
    int windows;

    u_decoder.compare_stream = 1;
    wait_windows(8, 40000);

    // stops at three phases of the line, each from a caught-up core
    stops = 3;
    first_request = core_cycle;
    for (int stop = 0; stop < stops; stop++) begin
      wait_cycles(500 + 900 * stop);
      request_cycle[stop] = core_cycle;
      core_stop(3000 - 200 * stop, ack_cycle[stop], release_cycle[stop]);
      wait_cycles(3 * 2812 + 600);
    end
    request_cycle[stops] = core_cycle;
    check_counters_stopped(1);

    windows = judged_windows();
    if (u_decoder.bursts < windows)
      fail($sformatf("%0d windows delivered, %0d expected", u_decoder.bursts, windows));
    if (u_decoder.stream_pos > u_decoder.stream_count)
      fail("more symbols than the reference holds");

    // latency at line rate, over the windows of data; window 1, the blank window after
    // por_n, leaves zeros earlier
    latency = 0;
    first_delay = 64'hFFFF_FFFF;
    for (int b = 0; b < u_decoder.bursts; b++) begin
      longint unsigned last_chip;
      if (u_decoder.burst_zero[b] || u_decoder.burst_window[b] < 0)
        continue;
      last_chip = u_line.group_last_cycle[u_decoder.burst_window[b]];
      if (last_chip + 3000 < first_request) begin
        if (u_decoder.burst_last_cycle[b] - last_chip > latency)
          latency = u_decoder.burst_last_cycle[b] - last_chip;
        if (u_decoder.burst_first_cycle[b] - last_chip < first_delay)
          first_delay = u_decoder.burst_first_cycle[b] - last_chip;
      end
    end

    // back-to-back passes: the second window had all its chips before its received pass could start
    interval_sum = 0;
    interval_count = 0;
    for (int stop = 0; stop < stops; stop++)
      for (int b = 0; b + 1 < u_decoder.bursts; b++) begin
        longint unsigned start_this;
        longint unsigned start_next;
        int window;
        window = u_decoder.burst_window[b];
        if (u_decoder.burst_zero[b] || u_decoder.burst_zero[b + 1] || window < 0 ||
            u_decoder.burst_window[b + 1] != window + 1)
          continue;
        start_this = u_decoder.burst_first_cycle[b] - first_delay;
        start_next = u_decoder.burst_first_cycle[b + 1] - first_delay;
        if (start_this >= release_cycle[stop] && start_next < request_cycle[stop + 1] &&
            u_line.group_last_cycle[window + 1] + 20 <= start_next) begin
          interval_sum += start_next - start_this;
          interval_count++;
          $display("back-to-back passes after stop %0d: windows %0d and %0d, %0d cycles apart", stop, window,
                   window + 1, start_next - start_this);
        end
      end
    if (interval_count < 2)
      fail($sformatf("only %0d back-to-back passes seen after the stops", interval_count));
    else
      $display("FIGURE block_cycles %0d", (interval_sum + interval_count / 2) / interval_count);
    $display("FIGURE block_latency_cycles %0d", latency);
  endtask

  // 2. Stop and restart of every clock, twice each, in one run under 50,000 core cycles, at
  // the workload's full load. Each retune relocks the front end with a new carrier phase, and
  // one of the two also moves it to another carrier, with a channel of its own.

  localparam longint unsigned RUN_LIMIT = 50000;
  localparam int LAST_CHIP_TO_SYMBOL = 2800;

  function automatic longint unsigned cycles_to_group(input longint group);
    longint ticks;
    ticks = u_line.ticks_to_group(group);
    return ticks > 0 ? longint'(real'(ticks) * 61.035 / core_period_ns) : 0;
  endfunction

  task automatic wait_line_tick(input longint group, input int position);
    while (u_line.ticks_to_group(group) > -position)
      @(posedge clk_core);
  endtask

  // Retune with the chip clock stopped at a given tick of a group. The front end comes back
  // at the next group it can reach, turned by a new phase. That group's window is a partial
  // restart window and the next one blank, and the one after must be good.
  task automatic phase_retune(input longint lost_group, input int position, input int off_ticks, input string what,
                              input bit new_carrier, output longint group);
    real degrees;
    wait_line_tick(lost_group, position);
    u_line.clock_stop();
    add_event(core_cycle, $sformatf("%s: chip clock stopped at tick %0d of group %0d for %0d ticks", what, position,
                                    lost_group, off_ticks));
    fork
      #(off_ticks * 61.035);
      begin
        wait_cycles(STOP_SEEN_CYCLES);
        expect_stopped(STATUS_CHIP_SEEN, STATUS_CHIP_RUN, "chip");
      end
    join
    group = resume_group(RESUME_LEAD);
    write_code_phase(group);
    degrees = $test$plusargs("phase_zero") ? 0.0 : real'(random_range(0, 35999)) / 100.0;
    u_line.set_phase(degrees * 3.14159265358979 / 180.0);
    if (new_carrier)
      draw_channel();
    u_line.clock_start();
    if (restart_count < 8) begin
      restart_group[restart_count] = group;
      restart_new_carrier[restart_count] = new_carrier;
      restart_count++;
    end
    add_event(core_cycle, $sformatf("%s: chip clock back, line resumes at group %0d turned by %0.2f degrees%s", what,
                                    group, degrees, pick(new_carrier, " on another carrier", "")));
    if (new_carrier)
      $display("timeline: another carrier: %s", describe_channel());
  endtask

  // A new four-path channel within the 128-chip delay spread. Odd seeds draw a dense one:
  // a path at delay 0 and one each at 32 to 63, 64 to 95 and 96 to 128 chips, amplitudes 0.8
  // to 1 (all within 2 dB). Even seeds draw a falling profile: a path at delay 0 and three at
  // distinct delays from 1 to 128, amplitudes 1, 0.7, 0.5 and 0.35, each times 0.5 to 1.
  // Phases are uniform. The line scales the gains to a power sum of 1.
  localparam real FALLING_PROFILE [4] = '{1.0, 0.7, 0.5, 0.35};

  task automatic draw_channel();
    int delays [4];
    real gains_re [4];
    real gains_im [4];
    bit dense;
    dense = seed % 2 != 0;
    delays[0] = 0;
    for (int k = 1; k < 4; k++) begin
      if (dense) begin
        delays[k] = 32 * k + int'($floor(channel_uniform() * (k == 3 ? 33.0 : 32.0)));
      end else begin
        bit taken;
        do begin
          delays[k] = 1 + int'($floor(channel_uniform() * 128.0));
          taken = 0;
          for (int j = 1; j < k; j++)
            if (delays[j] == delays[k])
              taken = 1;
        end while (taken);
      end
    end
    for (int k = 0; k < 4; k++) begin
      real amplitude;
      real angle;
      amplitude = dense ? 0.8 + 0.2 * channel_uniform() : FALLING_PROFILE[k] * (0.5 + 0.5 * channel_uniform());
      angle = 2.0 * 3.14159265358979 * channel_uniform();
      gains_re[k] = amplitude * $cos(angle);
      gains_im[k] = amplitude * $sin(angle);
    end
    u_line.set_channel(delays, gains_re, gains_im);
  endtask

  function automatic string describe_channel();
    string text;
    text = "";
    for (int k = 0; k < 4; k++) begin
      real re;
      real im;
      re = u_line.path_re[k];
      im = u_line.path_im[k];
      text = {text, $sformatf("%s%0d chips, %0.2f at %0.0f degrees", pick(k > 0, "; ", ""), u_line.path_delay[k],
                              $sqrt(re * re + im * im), $atan2(im, re) * 180.0 / 3.14159265358979)};
    end
    return text;
  endfunction

  task automatic run_stop_restart();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    longint unsigned limit;
    longint group;
    longint lost_first;
    longint lost_second;
    longint latest;
    int hold;
    int offset;
    int off_ticks;
    int position;
    int most;
    logic [31:0] done;
    logic [31:0] skipped;
    logic [31:0] dropped;
    logic [31:0] discarded;
    longint unsigned accounted;
    bit carrier_first;

    timeline = 1;
    limit = RUN_LIMIT;
    if ($value$plusargs("cycle_limit=%d", limit))
      ;

    // Plan. The second complete window after the second retune must be out by the limit,
    // and the first retune comes once the case's first good window has been delivered.
    latest = u_line.group_now();
    while (core_cycle + cycles_to_group(latest + 5) + LAST_CHIP_TO_SYMBOL + 200 < limit)
      latest++;
    lost_first = first_good + 1;
    if (lost_first + 4 > latest) begin
      $display("timeline: note: with the first good window at %0d the two retunes need lost groups %0d and %0d, but only groups up to %0d fit in %0d cycles",
               first_good, lost_first, lost_first + 4, latest, limit);
      lost_second = lost_first + 4;
    end else begin
      lost_first = random_range(int'(lost_first), int'(latest) - 4);
      lost_second = random_range(int'(lost_first) + 4, int'(latest));
    end
    $display("timeline: first good window %0d, retunes cut groups %0d and %0d, windows judged up to %0d",
             first_good, lost_first, lost_second, lost_second + 3);

    // which retune goes to another carrier; +same_carrier keeps both on the same one
    u_line.load_parts({cases_folder, case_name, "/"});
    carrier_first = channel_uniform() < 0.5;
    if ($test$plusargs("same_carrier"))
      $display("timeline: both retunes to the same carrier");
    else
      $display("timeline: the %s retune goes to another carrier, with a %s channel",
               pick(carrier_first, "first", "second"), pick(seed % 2 != 0, "dense", "falling"));

    // core stop early in the line, with a symbol-clock stop inside
    wait_cycles(random_range(300, 2500));
    hold = random_range(1200, LOSSLESS_HOLD);
    request_stop(ack_cycle);
    add_event(ack_cycle, "core stopped");
    offset = random_range(50, hold / 3);
    wait_cycles(offset);
    symbol_outage(random_range(200, hold - offset - 200));
    while (core_cycle < ack_cycle + hold)
      @(posedge clk_core);
    release_stop(release_cycle);
    add_event(release_cycle, $sformatf("core restart after %0d cycles", release_cycle - ack_cycle));

    // symbol clock stop alone, before the core stop that holds the first retune
    most = int'(cycles_to_group(lost_first)) - 2500;
    wait_cycles(most > 400 ? random_range(200, most - 1800 > 200 ? most - 1800 : 200) : 100);
    symbol_outage(random_range(100, 1500));

    // core stop with the first retune inside, from just before the group it cuts. The
    // stop stays within the lossless bound, with the retune at a random tick.
    while (cycles_to_group(lost_first) > 400)
      @(posedge clk_core);
    wait_cycles(random_range(0, 330));
    request_stop(ack_cycle);
    add_event(ack_cycle, "core stopped");
    off_ticks = random_range(16, 80);
    position = int'((real'(LOSSLESS_HOLD - 300 - int'(core_cycle - ack_cycle) - int'(cycles_to_group(lost_first))) *
                     core_period_ns / 61.035)) - off_ticks;
    if (position > GROUP_CHIPS - off_ticks - RESUME_LEAD - 20)
      position = GROUP_CHIPS - off_ticks - RESUME_LEAD - 20;
    position = random_range(0, position > 0 ? position : 0);
    phase_retune(lost_first, position, off_ticks, "retune in a core stop",
                 carrier_first && !$test$plusargs("same_carrier"), group);
    wait_cycles(random_range(0, 200));
    release_stop(release_cycle);
    add_event(release_cycle, $sformatf("core restart after %0d cycles", release_cycle - ack_cycle));
    if (release_cycle - ack_cycle > LOSSLESS_HOLD + 200)
      fail($sformatf("the core stop around the retune lasted %0d cycles", release_cycle - ack_cycle));
    finish_resume(group, "chip clock restart in a core stop");

    // retune alone
    while (u_line.group_now() < lost_second)
      @(posedge clk_core);
    off_ticks = random_range(16, 120);
    position = random_range(0, GROUP_CHIPS - off_ticks - RESUME_LEAD - 20);
    phase_retune(lost_second, position, off_ticks, "retune alone", !carrier_first && !$test$plusargs("same_carrier"),
                 group);
    finish_resume(group, "chip clock restart");

    // Once the second complete window after the last restart is in, a stop lets the core
    // finish it, and its symbols leave the FIFO while the counters are read. A stop asked for
    // later would wait for the window after it as well.
    while (u_line.group_now() < group + 3)
      @(posedge clk_core);
    wait_cycles(100);

    // every window the core took in is despread, dropped or skipped, and its symbols are
    // delivered or discarded, up to the FIFO contents lost at each symbol restart
    request_stop(ack_cycle);
    check_counters(-1, -1, "end of the stop/restart test");
    wait_cycles(300);
    u_axi.read(REG_WINDOWS_DONE, done);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    u_axi.read(REG_WINDOWS_DROPPED, dropped);
    u_axi.read(REG_SYMBOLS_DISCARDED, discarded);
    release_stop(release_cycle);
    $display("timeline: end of the stop/restart test at cycle %0d", core_cycle);
    if (core_cycle >= limit)
      fail($sformatf("the stop/restart test took %0d core cycles", core_cycle));
    $display("timeline: WINDOWS_DONE %0d, WINDOWS_DROPPED %0d, WINDOWS_SKIPPED %0d, SYMBOLS_DISCARDED %0d, %0d symbols delivered",
             done, dropped, skipped, discarded, u_decoder.symbol_count);
    accounted = u_decoder.symbol_count + longint'(discarded);
    if (longint'(done) * u_decoder.window_symbols() < accounted ||
        longint'(done) * u_decoder.window_symbols() > accounted + 2 * 34)
      fail($sformatf("%0d windows despread, but %0d symbols delivered or discarded", done, accounted));
    if (u_line.redrawn)
      $display("timeline: %0d chips through the other carrier's channel at %0.1f rms a part, %0d clipped",
               u_line.redrawn_chips, u_line.redrawn_rms(), u_line.redrawn_clipped);
    print_windows();
    print_restarts();
  endtask

  // 3. Each reset alone in mid-traffic, with an access in the first cycle after it

  task automatic wait_mid_window(input int symbols);
    int start;
    longint unsigned limit;
    start = u_decoder.bursts;
    limit = core_cycle + 12000;
    while (!(u_decoder.burst_open && u_decoder.burst_pos >= symbols) && core_cycle < limit)
      @(posedge clk_core);
    if (core_cycle >= limit)
      fail("no window in progress at the symbol port");
  endtask

  task automatic run_resets();
    longint unsigned reset_cycle;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    longint unsigned start_cycle;
    longint unsigned count_before;
    longint unsigned b_cycle;
    longint group;
    int waited;

    wait_good_window(15000);

    // AXI soft reset with a core stop in progress
    u_axi.write(REG_IRQ_ENABLE, 32'hF);
    request_stop(ack_cycle);
    soft_reset(RESET_AXI);
    b_cycle = u_axi.b_cycle;
    fork
      u_axi.read_full(REG_IRQ_ENABLE, data, response, ok);
      while (u_axi.ar_cycle <= b_cycle) begin
        @(posedge axi_sample);
        if (!stop_ack)
          fail("stop_ack fell during the AXI soft reset");
      end
    join
    if (!ok || response != 0)
      fail("read after the AXI soft reset failed");
    if (u_axi.ar_cycle < b_cycle + SOFT_RESET_MIN_AXI)
      fail($sformatf("register port accepted a read %0d cycles into the AXI soft reset", u_axi.ar_cycle - b_cycle));
    if (u_axi.ar_cycle > b_cycle + SOFT_RESET_MIN_AXI + 8)
      fail($sformatf("register port came back %0d cycles after the AXI soft reset", u_axi.ar_cycle - b_cycle));
    if (data != 0)
      fail($sformatf("IRQ_ENABLE reads 0x%x after the AXI soft reset", data));
    release_stop(release_cycle);
    if (!config_is_reset()) begin
      start_cycle = core_cycle;
      configure();
      excuse(back(start_cycle, LOOK_BACK), core_cycle + 2 * 2812, 1);
      add_event(core_cycle, "configuration after the AXI soft reset");
    end

    // symbol soft reset while a window is leaving
    wait_mid_window(u_decoder.window_symbols() * 20 / 96);
    u_decoder.hold_check = 0;
    start_cycle = core_cycle;
    soft_reset(RESET_SYMBOL);
    b_cycle = u_axi.b_cycle;
    while (u_axi.cycle < b_cycle + 2)
      @(posedge clk_axi);
    @(posedge axi_sample);
    count_before = u_decoder.symbol_count;
    while (u_axi.cycle < b_cycle + SOFT_RESET_MIN_AXI)
      @(posedge clk_axi);
    @(posedge axi_sample);
    if (u_decoder.symbol_count != count_before)
      fail($sformatf("%0d symbols moved during the symbol soft reset", u_decoder.symbol_count - count_before));
    wait_cycles(40);
    u_decoder.hold_check = 1;
    excuse(back(start_cycle, LOOK_BACK), core_cycle + 300, 0);
    add_event(core_cycle, "symbol soft reset");
    wait_good_window(12000);

    // core soft reset in mid-traffic
    wait_mid_window(u_decoder.window_symbols() * 40 / 96);
    core_soft_reset("core soft reset");
    wait_good_window(15000);

    // core soft reset during a stop: stop_ack clears, then the stop is taken again
    request_stop(ack_cycle);
    start_cycle = core_cycle;
    soft_reset(RESET_CORE);
    reset_cycle = core_cycle;
    waited = 0;
    while (stop_ack && waited < 2 * SOFT_RESET_MIN_AXI) begin
      @(posedge axi_sample);
      waited++;
    end
    if (stop_ack)
      fail("stop_ack did not clear in the core soft reset");
    waited = 0;
    while (!stop_ack && waited < 20000) begin
      @(posedge axi_sample);
      waited++;
    end
    if (!stop_ack)
      fail("the stop was not taken again after the core soft reset");
    release_stop(release_cycle);
    excuse(back(start_cycle, LOOK_BACK), core_cycle, 1);
    excuse_next(reset_cycle);
    add_event(core_cycle, "core soft reset in a stop");
    wait_good_window(15000);

    // chip soft reset with chips offered in every cycle across its end; the group it
    // leaves half written is taken again by the second reset
    u_line.pause();
    u_line.new_run();
    u_line.set_junk(1);
    soft_reset(RESET_CHIP);
    b_cycle = u_axi.b_cycle;
    while (u_axi.cycle < b_cycle + 3 * SOFT_RESET_MIN_AXI)
      @(posedge clk_axi);
    u_line.set_junk(0);

    // chip soft reset with chips offered only inside it
    group = resume_group(RESUME_LEAD + 40);
    write_code_phase(group);
    soft_reset(RESET_CHIP);
    b_cycle = u_axi.b_cycle;

    // for diagnosis only: CODE_PHASE written while the chip domain is held, against the rule
    if ($test$plusargs("break_code_phase")) begin
      wait_status(1 << STATUS_CHIP_RUN, 0, "chip_run low");
      u_axi.write(REG_CODE_PHASE, 32'((longint'(case_phase()) + group + 1) % 512));
    end
    u_line.set_junk(1);
    while (u_axi.cycle < b_cycle + SOFT_RESET_MIN_AXI - 2)
      @(posedge clk_axi);
    u_line.set_junk(0);
    finish_resume(group, "chip soft reset");
    wait_window(int'(group) + 2, 4 * 2812 + 3000);

    // por_n alone, with a register read from the first cycle after it
    wait_mid_window(u_decoder.window_symbols() * 30 / 96);
    start_cycle = core_cycle;
    u_line.new_run();
    u_decoder.hold_check = 0;
    por_n = 0;
    #(300.0);
    por_n = 1;
    u_axi.read_full(REG_ID, data, response, ok);
    if (!ok || data != ID_VALUE)
      fail($sformatf("ID reads 0x%08x in the first access after por_n", data));
    u_decoder.hold_check = 1;
    configure();
    group = resume_group(RESUME_LEAD + 40);
    u_line.pause();
    write_code_phase(group);
    soft_reset(RESET_CHIP);
    excuse(back(start_cycle, LOOK_BACK), core_cycle, 1);
    excuse_next(core_cycle);
    finish_resume(group, "por_n");
    wait_window(int'(group) + first_good, (first_good + 2) * 2812 + 3000);
    wait_cycles(100);
  endtask

  // 4. Resets at their minimum length, alone and together, and swept over transfers

  task automatic expect_port_back(input longint unsigned b_cycle, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    u_axi.read_full(REG_ID, data, response, ok);
    if (!ok || data != ID_VALUE)
      fail($sformatf("%s: ID read 0x%08x", what, data));
    if (u_axi.ar_cycle < b_cycle + SOFT_RESET_MIN_AXI)
      fail($sformatf("%s: read accepted %0d cycles into the reset", what, u_axi.ar_cycle - b_cycle));
    if (u_axi.ar_cycle > b_cycle + SOFT_RESET_MIN_AXI + 8)
      fail($sformatf("%s: read accepted %0d cycles after the write", what, u_axi.ar_cycle - b_cycle));
  endtask

  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    longint unsigned b_cycle;
    longint unsigned start_cycle;
    int which;
    bit seen_chip;
    bit seen_symbol;

    // por_n held for exactly its minimum from a random state, every clock already running
    u_axi.read_full(REG_ID, data, response, ok);
    if (!ok || data != ID_VALUE)
      fail($sformatf("ID reads 0x%08x in the first access after por_n", data));
    u_axi.expect_read(REG_IRQ_ENABLE, 0, "reset value after por_n");
    u_axi.expect_read(REG_EST_SHIFT, 3, "reset value after por_n");
    wait_status(RUNNING, RUNNING, "every domain running");

    // each soft reset alone, then all four together
    for (which = 0; which < 5; which++) begin
      logic [31:0] request;
      request = which < 4 ? 32'(1 << which) : 32'hF;
      u_axi.write(REG_IRQ_ENABLE, 32'h5);
      u_axi.write(REG_SOFT_RESET, request);
      b_cycle = u_axi.b_cycle;
      if (request[RESET_AXI]) begin
        expect_port_back(b_cycle, $sformatf("soft reset 0x%x", request));
        u_axi.expect_read(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after the AXI soft reset");
      end else begin
        // the run bits pass a synchronizer, so they are polled through the reset
        seen_chip = 0;
        seen_symbol = 0;
        while (u_axi.cycle < b_cycle + SOFT_RESET_MIN_AXI) begin
          u_axi.read(REG_STATUS, data);
          seen_chip |= !data[STATUS_CHIP_RUN];
          seen_symbol |= !data[STATUS_SYM_RUN];
        end
        if (request[RESET_CHIP] && !seen_chip)
          fail("STATUS.chip_run never read 0 in the chip soft reset");
        if (request[RESET_SYMBOL] && !seen_symbol)
          fail("STATUS.sym_run never read 0 in the symbol soft reset");
        u_axi.expect_read(REG_IRQ_ENABLE, 5, "IRQ_ENABLE after a soft reset of another domain");
      end
      wait_status(RUNNING, RUNNING, "every domain running after a soft reset");
    end

    // por_n at its minimum, started in each cycle of a register write and of a read
    for (int step = 0; step < 12; step++) begin
      fork
        begin
          if (step < 6)
            u_axi.write_full(REG_IRQ_ENABLE, 32'hF, 4'hF, response, ok);
          else
            u_axi.read_full(REG_ID, data, response, ok);
        end
        begin
          axi_drive_point();
          #((step % 6) * 16.666 / 2.0 + 0.5);
          power_on_reset(POR_MIN_NS);
        end
      join
      u_axi.read_full(REG_ID, data, response, ok);
      if (!ok || data != ID_VALUE)
        fail($sformatf("ID reads 0x%08x after por_n in step %0d", data, step));
      u_axi.expect_read(REG_IRQ_ENABLE, 0, $sformatf("IRQ_ENABLE after por_n in step %0d", step));
    end

    // AXI soft reset started in each cycle of a read of the register it clears
    for (int step = 0; step < 10; step++) begin
      logic [31:0] read_data;
      longint unsigned ar_cycle;
      u_axi.write(REG_IRQ_ENABLE, 32'hF);
      fork
        soft_reset(RESET_AXI);
        begin
          repeat (step)
            axi_drive_point();
          u_axi.read_full(REG_IRQ_ENABLE, read_data, response, ok);
        end
      join
      b_cycle = u_axi.b_cycle;
      ar_cycle = u_axi.ar_cycle;
      if (!ok)
        fail($sformatf("read in step %0d of the AXI soft reset sweep failed", step));
      else if (ar_cycle > b_cycle && ar_cycle < b_cycle + SOFT_RESET_MIN_AXI)
        fail($sformatf("read accepted %0d cycles into the AXI soft reset", ar_cycle - b_cycle));
      else if (ar_cycle + 1 < b_cycle && read_data != 32'hF)
        fail($sformatf("read before the AXI soft reset returned 0x%x", read_data));
      else if (ar_cycle > b_cycle && read_data != 0)
        fail($sformatf("read after the AXI soft reset returned 0x%x", read_data));
      wait_cycles(2 * SOFT_RESET_MIN_AXI + 4);
    end

    // the release sweep at the end needs every group to last the same number of core cycles
    u_line.lock_groups(real'(LOCKED_GROUP_CYCLES) * core_period_ns);

    // symbol soft reset started at each clk_sym cycle of a window's transfer
    start_traffic();
    for (int step = 0; step < 6; step++) begin
      wait_mid_window(1);
      repeat (step)
        @(posedge clk_sym);
      u_decoder.hold_check = 0;
      start_cycle = core_cycle;
      soft_reset(RESET_SYMBOL);
      wait_cycles(2 * SOFT_RESET_MIN_AXI + 40);
      u_decoder.hold_check = 1;
      excuse(back(start_cycle, LOOK_BACK), core_cycle + 300, 0);
      add_event(core_cycle, "symbol soft reset");
    end
    symbol_release_sweep();
    wait_window(int'(u_line.group_now()), 2 * 2812 + 3000);
    wait_cycles(100);
  endtask

  // Symbols written just after a symbol-domain release. The symbol clock returns so that the
  // core's first symbol write of a window falls in every core cycle of a span around the read
  // side's pointer load and the core's return to delivery. Each window must be delivered
  // whole or discarded whole, and a later write may never fare worse than an earlier one.
  //
  // The line is locked to clk_core with an odd number of core cycles a group, so the first
  // write of every window lies the same number of core cycles after its last chip, and
  // successive windows fall on alternate phases of clk_axi. That number is read off the
  // symbol port, where a symbol shows at the third clk_sym edge after the first edge that
  // follows its write (two synchronizer stages and the output register). Delivered windows
  // seen at different phases of the symbol clock narrow it to one core cycle.
  localparam int RELEASE_FIRST = 0;
  localparam int RELEASE_LAST = 19;
  localparam int RELEASE_OFFSETS = RELEASE_LAST - RELEASE_FIRST + 1;
  localparam real SYMBOL_PERIOD_NS = 20.833;
  localparam real SYMBOL_SAMPLE_LEAD_NS = 0.2;
  localparam real SYMBOL_OFF_NS = 400.0;
  localparam real EDGE_GUARD_NS = 0.02;
  localparam real EDGE_MARGIN_NS = 1.0;
  localparam int MAX_SWEEP_STEPS = 64;

  // The read side loads its pointer after two clk_sym cycles and raises its run flag two
  // cycles later, which we take as the 4th or 5th clk_sym edge after the release. The core
  // sees the flag through a synchronizer and trusts it two cycles later, so a write up to two
  // core cycles after the earliest flag must be discarded, and one six cycles after the
  // latest flag delivered.
  localparam real TRUST_EARLIEST_SYMBOL_CYCLES = 4.0;
  localparam real TRUST_EARLIEST_CORE_CYCLES = 2.0;
  localparam real TRUST_LATEST_SYMBOL_CYCLES = 5.0;
  localparam real TRUST_LATEST_CORE_CYCLES = 6.0;

  // the first core cycle is at CORE_START_NS and cycle k at k - 1 periods after it
  function automatic real core_edge_time(input longint cycle);
    return CORE_START_NS + real'(cycle - 1) * core_period_ns;
  endfunction

  // first core cycle strictly after a time
  function automatic longint core_edge_after(input real time_ns);
    return longint'($floor((time_ns - CORE_START_NS) / core_period_ns + 1.0e-9)) + 2;
  endfunction

  // Release of the symbol domain after its clock returns with its first edge at first_edge:
  // the monitor sees the clock at the 4th clk_axi edge after that edge (3 to 4 cycles), and
  // the domain leaves reset at the 2nd clk_sym edge after that. clk_axi rises with the odd
  // core cycles. Returns 0 when an edge lies too close to another for the rule to be sure.
  function automatic bit symbol_release(input real first_edge, output real release_time);
    longint axi_cycle_seen;
    real seen;
    int edge_number;
    axi_cycle_seen = core_edge_after(first_edge);
    if (axi_cycle_seen % 2 == 0)
      axi_cycle_seen++;
    axi_cycle_seen += 6;
    seen = core_edge_time(axi_cycle_seen);
    edge_number = int'($floor((seen - first_edge) / SYMBOL_PERIOD_NS)) + 1;
    release_time = first_edge + real'(edge_number + 1) * SYMBOL_PERIOD_NS;
    if (first_edge - core_edge_time(axi_cycle_seen - 8) < EDGE_MARGIN_NS ||
        core_edge_time(axi_cycle_seen - 6) - first_edge < EDGE_MARGIN_NS)
      return 0;
    if (first_edge + real'(edge_number) * SYMBOL_PERIOD_NS - seen < EDGE_MARGIN_NS ||
        seen - (first_edge + real'(edge_number - 1) * SYMBOL_PERIOD_NS) < EDGE_MARGIN_NS)
      return 0;
    return 1;
  endfunction

  // Core cycles after the last chip's next core edge in which the first write of a window
  // can lie, from the time its first symbol was sampled at the port
  task automatic write_from_port(input realtime last_chip, input realtime first_symbol, output longint low,
                                 output longint high);
    real first_edge_after;
    longint base;
    first_edge_after = first_symbol + SYMBOL_SAMPLE_LEAD_NS - 3.0 * SYMBOL_PERIOD_NS;
    base = core_edge_after(last_chip);
    low = core_edge_after(first_edge_after - SYMBOL_PERIOD_NS - EDGE_GUARD_NS - 0.001) - base;
    high = core_edge_after(first_edge_after + EDGE_GUARD_NS) - 1 - base;
  endtask

  // A return of the symbol clock that puts the release the given number of core cycles before
  // the write. The first edge comes a quarter of a core cycle after a core edge that falls
  // between two clk_axi edges, which keeps every edge of the rule clear of the others.
  function automatic bit plan_restart(input longint write, input int offset, output real first_edge,
                                      output real release_time);
    for (longint cycle = write - offset - 14; cycle <= write - offset - 6; cycle++) begin
      if (cycle % 2 != 0)
        continue;
      first_edge = core_edge_time(cycle) + $floor(250.0 * core_period_ns + 0.5) / 1000.0;
      if (symbol_release(first_edge, release_time) && core_edge_after(release_time) - 1 == write - offset)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit data_delivered();
    for (int b = 0; b < u_decoder.bursts; b++)
      if (!u_decoder.burst_zero[b])
        return 1;
    return 0;
  endfunction

  task automatic symbol_release_sweep();
    longint plan_low;
    longint plan_high;
    longint write_low;
    longint write_high;
    longint write;
    longint base;
    longint release_cycle;
    longint low;
    longint high;
    real release_time;
    real first_edge;
    real off_time;
    real trust_earliest;
    real trust_latest;
    logic [31:0] discarded_before;
    logic [31:0] discarded_after;
    int bursts_before;
    int group;
    int last_group;
    int steps;
    int target;
    int missed;
    bit found;
    string text;
    int step_group [MAX_SWEEP_STEPS];
    longint step_base [MAX_SWEEP_STEPS];
    longint step_release [MAX_SWEEP_STEPS];
    realtime step_release_time [MAX_SWEEP_STEPS];
    bit step_delivered [MAX_SWEEP_STEPS];
    int step_offset [MAX_SWEEP_STEPS];
    int reached [RELEASE_OFFSETS];

    // Windows of data that reached the port so far, with the symbol clock running, serve only
    // to plan the first steps. A window's first symbol comes about 2,200 cycles after its last
    // chip, well within one group. The zeros of a blank window leave at another point of the
    // schedule and plan nothing.
    while (!data_delivered())
      @(posedge clk_core);
    plan_low = -1000000;
    plan_high = 1000000;
    for (int b = 0; b < u_decoder.bursts; b++) begin
      int window;
      if (u_decoder.burst_zero[b])
        continue;
      window = 0;
      for (int g = 1; g < int'(u_line.group_now()); g++)
        if (u_line.group_last_cycle[g] + 1500 <= u_decoder.burst_first_cycle[b])
          window = g;
      if (window == 0)
        continue;
      write_from_port(u_line.group_last_time[window], u_decoder.burst_first_time[b], low, high);
      if (low > plan_low)
        plan_low = low;
      if (high < plan_high)
        plan_high = high;
    end
    if (plan_low > plan_high || plan_high - plan_low > 3)
      fail($sformatf("release sweep: the windows before it put the first write %0d to %0d cycles after the last chip",
                     plan_low, plan_high));
    write_low = -1000000;
    write_high = 1000000;

    // the last window whose next window still reaches the port before the case ends
    last_group = u_line.chip_count / GROUP_CHIPS - 3;
    group = int'(u_line.group_now()) - 1;
    steps = 0;
    for (int k = 0; k < RELEASE_OFFSETS; k++)
      reached[k] = 0;
    missed = RELEASE_OFFSETS;

    // from the top of the span down, so that the first delivered windows settle the write
    while (missed > 0 && group < last_group && steps < MAX_SWEEP_STEPS) begin
      group++;
      while (u_line.group_now() <= group)
        @(posedge clk_core);
      // until a delivered step bounds it, the latest candidate of the plan, so that a step
      // lands at or below its target
      base = core_edge_after(u_line.group_last_time[group]);
      write = base + (write_high < plan_high ? write_high : plan_high);

      // the highest offset not reached yet that this window's phase of clk_axi allows
      found = 0;
      for (target = RELEASE_LAST; target >= RELEASE_FIRST; target--)
        if (reached[target - RELEASE_FIRST] == 0 && plan_restart(write, target, first_edge, release_time)) begin
          found = 1;
          break;
        end
      if (!found) begin
        fail($sformatf("release sweep: no restart of the symbol clock reaches the span in window %0d", group));
        break;
      end
      release_cycle = core_edge_after(release_time) - 1;

      // a window still open at the port closes when the next one starts
      u_axi.read(REG_SYMBOLS_DISCARDED, discarded_before);
      bursts_before = u_decoder.bursts + (u_decoder.burst_open ? 1 : 0);
      off_time = first_edge - SYMBOL_SAMPLE_LEAD_NS - SYMBOL_OFF_NS;
      if ($realtime > off_time) begin
        fail($sformatf("release sweep: window %0d came too late to stop the symbol clock", group));
        break;
      end
      #(off_time - $realtime);
      u_decoder.clock_stop();
      #(first_edge - SYMBOL_SAMPLE_LEAD_NS - $realtime);
      u_decoder.clock_start(0.0);
      excuse(back(core_cycle, LOOK_BACK), core_cycle + 300, 0);
      while (core_cycle < write + 500)
        @(posedge clk_core);
      if (u_decoder.restart_edge_time < first_edge - 0.002 || u_decoder.restart_edge_time > first_edge + 0.002)
        fail($sformatf("release sweep: symbol clock back at %0.3f ns, planned for %0.3f ns", u_decoder.restart_edge_time,
                       first_edge));

      step_group[steps] = group;
      step_base[steps] = base;
      step_release[steps] = release_cycle;
      step_release_time[steps] = release_time;
      u_axi.read(REG_SYMBOLS_DISCARDED, discarded_after);
      if (discarded_after - discarded_before == 0 && u_decoder.bursts == bursts_before + 1 &&
          u_decoder.burst_complete[bursts_before] && u_decoder.burst_window[bursts_before] == group) begin
        step_delivered[steps] = 1;
        write_from_port(u_line.group_last_time[group], u_decoder.burst_first_time[bursts_before], low, high);
        if (low > write_low)
          write_low = low;
        if (high < write_high)
          write_high = high;
        if (write_low > write_high)
          fail($sformatf("release sweep: the first symbol of window %0d at %0.3f ns does not fit the earlier steps",
                         group, u_decoder.burst_first_time[bursts_before]));
      end else if (discarded_after - discarded_before == u_decoder.window_symbols() && u_decoder.bursts == bursts_before) begin
        step_delivered[steps] = 0;
      end else begin
        step_delivered[steps] = 0;
        fail($sformatf("release sweep: window %0d: %0d windows out, %0d symbols discarded", group,
                       u_decoder.bursts - bursts_before, discarded_after - discarded_before));
      end
      add_event(core_cycle, "symbol clock restart in the release sweep");
      steps++;

      // offsets reached, from the write as now known
      for (int k = 0; k < RELEASE_OFFSETS; k++)
        reached[k] = 0;
      for (int step = 0; step < steps; step++) begin
        step_offset[step] = int'(step_base[step] + (write_high < plan_high ? write_high : plan_high) -
                                 step_release[step]);
        if (step_offset[step] >= RELEASE_FIRST && step_offset[step] <= RELEASE_LAST)
          reached[step_offset[step] - RELEASE_FIRST]++;
      end
      missed = 0;
      for (int k = 0; k < RELEASE_OFFSETS; k++)
        if (reached[k] == 0)
          missed++;
    end

    // Verdict on the write as the delivered steps place it
    if (write_low != write_high)
      fail($sformatf("release sweep: the port leaves the first write %0d to %0d core cycles after the last chip",
                     write_low, write_high));
    for (int k = 0; k < RELEASE_OFFSETS; k++)
      reached[k] = 0;
    for (int step = 0; step < steps; step++) begin
      step_offset[step] = int'(step_base[step] + write_low - step_release[step]);
      if (step_offset[step] >= RELEASE_FIRST && step_offset[step] <= RELEASE_LAST)
        reached[step_offset[step] - RELEASE_FIRST]++;
    end
    missed = 0;
    for (int k = 0; k < RELEASE_OFFSETS; k++)
      if (reached[k] == 0)
        missed++;
    $display("release sweep: first write of a window at core edge %0d after its last chip; offset k is core edge k after the last one before the release",
             write_low + 1);
    trust_earliest = TRUST_EARLIEST_SYMBOL_CYCLES * SYMBOL_PERIOD_NS + TRUST_EARLIEST_CORE_CYCLES * core_period_ns;
    trust_latest = TRUST_LATEST_SYMBOL_CYCLES * SYMBOL_PERIOD_NS + TRUST_LATEST_CORE_CYCLES * core_period_ns;
    for (int step = 0; step < steps; step++) begin
      realtime write_time;
      write_time = core_edge_time(step_base[step] + write_low);
      $display("release sweep: window %0d, first write at offset %0d, %s", step_group[step],
               step_offset[step], step_delivered[step] ? "delivered whole" : "discarded whole");
      if (step_delivered[step] && write_time < step_release_time[step] + trust_earliest)
        fail($sformatf("release sweep: window %0d delivered though written before the core can trust the read side",
                       step_group[step]));
      if (!step_delivered[step] && write_time >= step_release_time[step] + trust_latest)
        fail($sformatf("release sweep: window %0d discarded though written %0.1f core cycles after the release",
                       step_group[step], (write_time - step_release_time[step]) / core_period_ns));
      for (int other = 0; other < steps; other++)
        if (step_delivered[other] && !step_delivered[step] && step_offset[other] < step_offset[step])
          fail($sformatf("release sweep: window %0d discarded at offset %0d, window %0d delivered at %0d",
                         step_group[step], step_offset[step], step_group[other], step_offset[other]));
    end
    text = "";
    for (int k = 0; k < RELEASE_OFFSETS; k++)
      text = {text, reached[k] > 0 ? $sformatf(" %0d", RELEASE_FIRST + k) : ""};
    $display("release sweep: offsets reached in %0d windows:%s", steps, text);
    if (missed > 0) begin
      text = "";
      for (int k = 0; k < RELEASE_OFFSETS; k++)
        if (reached[k] == 0)
          text = {text, $sformatf(" %0d", RELEASE_FIRST + k)};
      fail($sformatf("release sweep: offsets%s not reached", text));
    end
  endtask

  // 5. Registers and the interrupt

  task automatic check_field(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] reset,
                             input string name);
    u_axi.expect_read(address, reset, {name, " reset value"});
    u_axi.write(address, 32'hFFFF_FFFF);
    u_axi.expect_read(address, mask, {name, " all ones"});
    u_axi.write(address, 32'h0);
    u_axi.expect_read(address, 32'h0, {name, " zero"});
    u_axi.write(address, reset);
  endtask

  // A stop asked for again as soon as stop_ack falls. The scheduler waits its 5 settling cycles
  // after the gate opens before it can report idle, so stop_ack rises again at the 4th clk_axi
  // edge after its fall at the earliest. With no chips yet the core is idle at once.
  localparam int STOP_AGAIN_LOW_MIN = 4;

  task automatic check_stop_again();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    int low_samples;
    request_stop(ack_cycle);
    wait_cycles(40);
    release_stop(release_cycle);
    low_samples = 1;
    axi_drive_point();
    stop_req = 1;
    while (low_samples < 100) begin
      @(posedge axi_sample);
      if (stop_ack)
        break;
      low_samples++;
    end
    if (!stop_ack)
      fail("stop_ack did not rise for a stop asked for again");
    else if (low_samples < STOP_AGAIN_LOW_MIN)
      fail($sformatf("stop_ack rose again %0d clk_axi cycles after its fall", low_samples));
    wait_cycles(40);
    release_stop(release_cycle);
  endtask

  // Two identical episodes after a core soft reset must leave identical words in the FFT's
  // 128-sample delay line, as read through BIST. The line holds a few chips of group 0, written
  // again after BIST has rewound the chip domain, so after each reset the core runs the jump to
  // code index 0 (511 cycles) and the pilot pass. BIST is
  // entered while that pass still fills the line, 1,100 cycles after the reset's B handshake, with
  // no macro selected, since a selected macro loses its own port at once and the core stops later.
  localparam int REPEAT_BIST_CYCLES = 1100;

  task automatic check_delay_line_repeat();
    logic [63:0] words [2][512];
    longint unsigned start_cycle;
    int changes;
    int differ;

    for (int episode = 0; episode < 2; episode++) begin
      u_line.start_line();
      while (u_line.tick < 40)
        @(posedge clk_core);
      u_line.pause();
      wait_cycles(3000);
      soft_reset(RESET_CORE);
      start_cycle = core_cycle;
      while (core_cycle < start_cycle + REPEAT_BIST_CYCLES)
        @(posedge clk_core);
      u_bist.park();
      u_bist.enter();
      u_bist.read_macro(2, words[episode]);
      u_bist.leave();
      wait_cycles(3000);
    end

    changes = 0;
    differ = 0;
    for (int address = 0; address < 64; address++) begin
      if (address > 0 && words[0][address] != words[0][address - 1])
        changes++;
      if (words[1][address] !== words[0][address])
        differ++;
    end
    if (changes < 16)
      fail($sformatf("the 128-sample delay line held no pilot data at BIST (%0d changes)", changes));
    if (differ > 0)
      fail($sformatf("%0d words of the 128-sample delay line differ between two equal episodes", differ));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit ok;
    bit read_ok;
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    longint unsigned seed_cycle;
    int first_burst;
    int good_after;
    int bad_after;
    bit order_bad;
    logic [11:0] unmapped [10];
    logic [11:0] last_code_sel;


    // values after por_n, before any window
    u_axi.expect_read(REG_IRQ_STATUS, 0, "IRQ_STATUS after por_n");
    u_axi.expect_read(REG_ID, ID_VALUE, "ID");
    u_axi.expect_read(REG_SOFT_RESET, 0, "SOFT_RESET");
    u_axi.expect_read(REG_IRQ_ENABLE, 0, "IRQ_ENABLE");
    u_axi.expect_read(REG_WINDOWS_DONE, 0, "WINDOWS_DONE");
    u_axi.expect_read(REG_WINDOWS_SKIPPED, 0, "WINDOWS_SKIPPED");
    u_axi.expect_read(REG_WINDOWS_DROPPED, 0, "WINDOWS_DROPPED");
    u_axi.expect_read(REG_SYMBOLS_DISCARDED, 0, "SYMBOLS_DISCARDED");
    u_axi.expect_read(REG_NOISE, 0, "NOISE");
    wait_status(RUNNING, RUNNING, "every domain running");
    u_axi.read(REG_STATUS, data);
    if (data[5:0] != 6'b11_1110)
      fail($sformatf("STATUS reads 0x%02x after por_n", data));
    if (irq)
      fail("irq high after por_n");

    // read-write fields
    for (int field = 0; field < 7 + NUM_CODES; field++) begin
      logic [11:0] address;
      logic [31:0] mask;
      logic [31:0] reset;
      case (field)
        0: {address, mask, reset} = {REG_IRQ_ENABLE, 32'hF, 32'h0};
        1: {address, mask, reset} = {REG_EST_SHIFT, 32'hF, 32'h3};
        2: {address, mask, reset} = {REG_RETIRED, 32'h0, 32'h0};
        3: {address, mask, reset} = {REG_SYM_SHIFT, 32'hF, SYM_SHIFT_RESET};
        4: {address, mask, reset} = {REG_SEED, 32'h3_FFFF, 32'h1};
        5: {address, mask, reset} = {REG_CODE_PHASE, 32'h1FF, 32'h0};
        6: {address, mask, reset} = {REG_CODE_ENABLE, CODE_ENABLE_MASK, CODE_ENABLE_MASK};
        default: {address, mask, reset} = {REG_CODE_SEL + 12'(4 * (field - 7)), 32'h3F, 32'(field - 7)};
      endcase
      check_field(address, mask, reset, $sformatf("register 0x%03x", address));
    end

    // read-only, write-one and write-one-to-clear registers ignore other writes
    u_axi.write(REG_ID, 32'h0);
    u_axi.expect_read(REG_ID, ID_VALUE, "ID after a write");
    u_axi.write(REG_WINDOWS_DONE, 32'hFFFF_FFFF);
    u_axi.expect_read(REG_WINDOWS_DONE, 0, "WINDOWS_DONE after a write");
    u_axi.write(REG_NOISE, 32'hFFFF_FFFF);
    u_axi.expect_read(REG_NOISE, 0, "NOISE after a write");
    u_axi.write(REG_SOFT_RESET, 32'h0);
    u_axi.expect_read(REG_SOFT_RESET, 0, "SOFT_RESET after writing 0");
    u_axi.write(REG_IRQ_STATUS, 32'hF);
    u_axi.expect_read(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing nothing");

    // byte strobes
    u_axi.write(REG_SEED, 32'h1122_3344);
    u_axi.write_full(REG_SEED, 32'hAABB_CCDD, 4'b0101, response, ok);
    u_axi.expect_read(REG_SEED, 32'h0003_33DD, "SEED after strobes 0101");
    u_axi.write_full(REG_SEED, 32'hEEFF_0099, 4'b1010, response, ok);
    u_axi.expect_read(REG_SEED, 32'h0003_00DD, "SEED after strobes 1010");
    u_axi.write_full(REG_SEED, 32'h0, 4'b0000, response, ok);
    u_axi.expect_read(REG_SEED, 32'h0003_00DD, "SEED after strobes 0000");
    u_axi.write(REG_SEED, config_words[0]);

    // unmapped addresses read 0 and take writes with OKAY, the words past the last CODE_SEL included
    last_code_sel = REG_CODE_SEL + 12'(4 * (NUM_CODES - 1));
    unmapped = '{12'h02C, 12'h030, 12'h03C, last_code_sel + 12'h4, 12'h07C, 12'h080, 12'h0FC, 12'h114, 12'h800,
                 12'hFFC};
    foreach (unmapped[k]) begin
      u_axi.write(unmapped[k], 32'hFFFF_FFFF);
      u_axi.expect_read(unmapped[k], 0, "unmapped address");
    end
    u_axi.expect_read(last_code_sel, 32'(NUM_CODES - 1), "last CODE_SEL beside unmapped writes");

    // a write and a read of one register in the same cycle, with late ready on both channels
    u_axi.bready_delay_max = 3;
    u_axi.rready_delay_max = 3;
    u_axi.write(REG_CODE_PHASE, 32'h0AA);
    fork
      u_axi.write_full(REG_CODE_PHASE, 32'h155, 4'hF, response, ok);
      u_axi.read_full(REG_CODE_PHASE, read_data, read_response, read_ok);
    join
    if (!ok || !read_ok || response != 0 || read_response != 0)
      fail("write and read in the same cycle did not both complete with OKAY");
    else if (read_data != 32'h0AA && read_data != 32'h155)
      fail($sformatf("read beside a write of the same register returned 0x%x", read_data));
    else
      $display("read beside a write of CODE_PHASE returned the %s value", read_data == 32'h155 ? "new" : "old");
    u_axi.expect_read(REG_CODE_PHASE, 32'h155, "CODE_PHASE after the same-cycle write");
    u_axi.write(REG_CODE_PHASE, 32'h0);
    u_axi.bready_delay_max = 0;
    u_axi.rready_delay_max = 0;

    check_stop_again();
    check_delay_line_repeat();

    // traffic
    start_traffic();
    wait_good_window(15000);

    // seed written in the middle of a window: at most the windows already prepared keep the old one
    wait_mid_window(u_decoder.window_symbols() * 30 / 96);
    u_axi.write(REG_SEED, config_words[0] ^ 32'h2A5);
    seed_cycle = core_cycle;
    first_burst = u_decoder.bursts + (u_decoder.burst_open ? 1 : 0);
    wait_cycles(5 * 2812);
    good_after = 0;
    bad_after = 0;
    order_bad = 0;
    for (int b = first_burst; b < u_decoder.bursts; b++) begin
      if (!u_decoder.burst_complete[b])
        continue;
      if (u_decoder.good(b)) begin
        good_after++;
        if (bad_after > 0)
          order_bad = 1;
      end else begin
        bad_after++;
      end
    end
    if (good_after < 1 || good_after > 2 || bad_after == 0 || order_bad)
      fail($sformatf("windows started after the seed write: %0d good, then %0d bad%s (one or two good expected)",
                     good_after, bad_after, order_bad ? ", a good one after a bad one" : ""));
    u_axi.write(REG_SEED, config_words[0]);
    core_soft_reset("core soft reset after the seed test");
    excuse(back(seed_cycle, LOOK_BACK), core_cycle, 1);
    wait_good_window(15000);

    // window-skip interrupt after a long stop
    u_axi.write(REG_IRQ_STATUS, 32'hF);
    u_axi.write(REG_IRQ_ENABLE, 32'h1);
    u_axi.expect_read(REG_IRQ_STATUS, 0, "IRQ_STATUS before the long stop");
    @(posedge axi_sample);
    if (irq)
      fail("irq high with nothing pending");
    first_burst = u_decoder.bursts;
    core_stop(9000, ack_cycle, release_cycle);
    excuse(ack_cycle, release_cycle, 0);
    allow_zeros_after_skip();
    add_event(release_cycle, "core restart after a long stop");
    wait_cycles(800);
    @(posedge axi_sample);
    if (!irq)
      fail("irq low after windows were skipped");
    u_axi.read(REG_IRQ_STATUS, data);
    if (!data[IRQ_SKIPPED])
      fail($sformatf("IRQ_STATUS reads 0x%x after windows were skipped", data));
    u_axi.read(REG_WINDOWS_SKIPPED, data);
    if (data == 0)
      fail("WINDOWS_SKIPPED reads 0 after a stop of 9,000 cycles");
    u_axi.write(REG_IRQ_ENABLE, 32'h0);
    @(posedge axi_sample);
    @(posedge axi_sample);
    if (irq)
      fail("irq high with its enable cleared");
    u_axi.write(REG_IRQ_ENABLE, 32'h1);
    @(posedge axi_sample);
    @(posedge axi_sample);
    if (!irq)
      fail("irq low with a pending skip enabled again");
    u_axi.write(REG_IRQ_STATUS, 32'hE);
    u_axi.read(REG_IRQ_STATUS, data);
    if (!data[IRQ_SKIPPED])
      fail("IRQ_STATUS skip bit cleared by writing 0 to it");
    u_axi.write(REG_IRQ_STATUS, 32'h1);
    u_axi.read(REG_IRQ_STATUS, data);
    if (data[IRQ_SKIPPED])
      fail("IRQ_STATUS skip bit not cleared by writing 1");
    @(posedge axi_sample);
    @(posedge axi_sample);
    if (irq)
      fail("irq still high after the skip bit was cleared");
    wait_good_window(15000);
    for (int b = first_burst; b < u_decoder.bursts; b++)
      if (!u_decoder.burst_complete[b])
        fail("a window was cut short around the long stop");
    wait_cycles(DEADLINE);
  endtask

  // 6. Back-pressure from the decoder

  localparam int HOLD_SHORT = 1200;
  localparam int HOLD_ALIGNED = 1743;

  task automatic run_backpressure();
    longint unsigned hold_start;
    longint first_after;
    int run_before;

    u_decoder.compare_stream = 1;

    // sym_ready held high: a symbol on every clk_sym edge, at least the symbols of one period
    wait_windows(4, 25000);
    if (u_decoder.longest_run < u_decoder.codes_enabled)
      fail($sformatf("with sym_ready high the longest run of consecutive symbols is %0d",
                     u_decoder.longest_run));

    // random sym_ready
    hold_start = core_cycle;
    u_decoder.ready_mode = u_decoder.READY_RANDOM;
    u_decoder.ready_percent = 60;
    wait_windows(u_decoder.bursts + 2, 12000);
    u_decoder.ready_percent = 85;
    wait_windows(u_decoder.bursts + 1, 6000);

    // Long holds in the middle of a window fill the FIFO. The second delays that window's last
    // chip reads, and with them the next window's received and inverse passes, so that the
    // next window's chips are ready in the very cycle in which the received pass of the window
    // after it starts on the line's time (core cycle 33,964). The despreader then takes a
    // window from the job queue and the scrambling code's queue at the edge at which both
    // take a new entry.
    for (int hold = 0; hold < 2; hold++) begin
      u_decoder.ready_mode = u_decoder.READY_HIGH;
      disturb(hold_start, core_cycle + 3000);
      wait_mid_window(u_decoder.window_symbols() * 8 / 96);
      u_decoder.ready_mode = u_decoder.READY_LOW;
      hold_start = core_cycle;
      wait_cycles(hold == 0 ? HOLD_SHORT : HOLD_ALIGNED);
      run_before = u_decoder.longest_run;
      u_decoder.longest_run = 0;
      u_decoder.ready_mode = u_decoder.READY_HIGH;
      wait_cycles(200);
      if (u_decoder.longest_run < 32)
        fail($sformatf("after a hold of %0d cycles only %0d symbols followed back to back",
                       core_cycle - hold_start - 200, u_decoder.longest_run));
      if (run_before > u_decoder.longest_run)
        u_decoder.longest_run = run_before;
    end
    disturb(hold_start, core_cycle + 3000);
    wait_windows(u_decoder.bursts + 2, 9000);
    check_counters_stopped(1);
    if (u_decoder.bursts < judged_windows())
      fail($sformatf("%0d windows delivered, %0d expected", u_decoder.bursts, judged_windows()));

    // Retunes in a stop with two windows buffered, judged by hard decisions from here on. The
    // counter stop above delays the next window by up to 600 cycles, so the first retune waits
    // a group for the core to catch up. Each later one waits for the window after the blank
    // window, since the restart window is in progress for a stop until its weight sweep is done.
    u_decoder.compare_stream = 0;
    wait_cycles(2812);
    for (int place = 0; place < 3; place++) begin
      retune_in_buffered_stop(place, first_after);
      while (u_line.group_now() < first_after + 1)
        @(posedge clk_core);
    end
    wait_window(int'(first_after) + 1, 3 * 2812);
    wait_cycles(100);
  endtask


  // The window before a restart window is held at the symbol port. The core is stopped in
  // that window's group and the chip clock stops in the next one, so that window P and the
  // restart window R wait together when the stop is released shortly after R is complete.
  // From P's first symbols the decoder holds sym_ready low, which fills the FIFO and holds
  // P's chips in the equalized-spectrum memory, until 6,500 cycles after the release. The
  // window after the blank window must not write its first bin before P's last chip read,
  // which the arbiter asserts, and P and every window after R must come out good.
  localparam int HELD_RELEASE_AFTER = 300;
  localparam int HELD_UNTIL = 6500;

  task automatic restart_behind_held_window();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    longint unsigned hold_start;
    longint held;
    longint group;
    int bursts_before;

    // the window after the current one, so that it is not the blank window of a restart
    held = u_line.group_now() + 1;
    while (cycles_to_group(held + 1) > 1200)
      @(posedge clk_core);
    request_stop(ack_cycle);
    add_event(ack_cycle, $sformatf("core stopped in the group of window %0d", held));
    while (u_line.group_now() <= held)
      @(posedge clk_core);
    wait_line_tick(held + 1, random_range(0, 60));
    chip_retune(random_range(16, 40), 0, group);
    finish_resume(group, "chip clock restart behind a window that waits");
    if (group != held + 2)
      fail($sformatf("the line resumed at group %0d, not %0d", group, held + 2));
    if (restart_count < 8) begin
      restart_group[restart_count] = group;
      restart_new_carrier[restart_count] = 0;
      restart_count++;
    end
    while (u_line.group_now() <= group)
      @(posedge clk_core);
    wait_cycles(HELD_RELEASE_AFTER);
    bursts_before = u_decoder.bursts;
    release_stop(release_cycle);
    add_event(release_cycle, $sformatf("core restart after %0d cycles, windows %0d and %0d waiting",
                                       release_cycle - ack_cycle, held, group));

    // hold from the first symbols of window P
    while (!(u_decoder.burst_open && u_decoder.burst_pos >= 4) && core_cycle < release_cycle + 4000)
      @(posedge clk_core);
    u_decoder.ready_mode = u_decoder.READY_LOW;
    hold_start = core_cycle;
    while (core_cycle < release_cycle + HELD_UNTIL)
      @(posedge clk_core);
    u_decoder.ready_mode = u_decoder.READY_HIGH;
    disturb(hold_start, core_cycle + 3000);
    add_event(core_cycle, $sformatf("decoder ready again after a hold of %0d cycles, from %0d cycles after the release",
                                    core_cycle - hold_start, hold_start - release_cycle));
    if (u_decoder.bursts > bursts_before + 1 || !u_decoder.burst_open)
      fail($sformatf("window %0d was not held at the port: %0d windows out since the release", held,
                     u_decoder.bursts - bursts_before));

    // The case ends soon after, so the line stops once the window after the blank window is
    // complete, and the run ends when that window is out
    while (u_line.group_now() < group + 3)
      @(posedge clk_core);
    u_line.pause();
    wait_window(int'(group) + 2, 3 * 2812);
    wait_cycles(100);
  endtask

  // A retune during a core stop that, without the retune, would leave two windows waiting.
  // The core is stopped late in group n, after window n - 1, and released early in group
  // n + 2. The chip clock stops once, in group n, n + 1 or n + 2. Every window complete in one
  // chip-domain run must come out good, and only the window spanning the restart is dropped.
  task automatic retune_in_buffered_stop(input int place, output longint first_after);
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    longint unsigned back_cycle;
    longint group;
    longint lost;
    int lead;
    int off_ticks;
    int position;
    int latest;
    logic [31:0] dropped_before;
    logic [31:0] skipped_before;
    logic [31:0] dropped;
    logic [31:0] skipped;
    string where;

    u_axi.read(REG_WINDOWS_DROPPED, dropped_before);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped_before);
    group = u_line.group_now();
    lead = place == 2 ? random_range(60, 150) : random_range(150, 400);
    while (cycles_to_group(group + 1) > lead)
      @(posedge clk_core);
    request_stop(ack_cycle);
    if (u_line.group_now() != group)
      fail($sformatf("retune case %0d: stop acknowledged after group %0d ended", place, group));

    lost = group + place;
    case (place)
      0: begin
        where = "before";
        off_ticks = random_range(16, 40);
        position = int'(u_line.tick % GROUP_CHIPS) + 2;
        position = random_range(position < GROUP_CHIPS - 1 ? position : GROUP_CHIPS - 1, GROUP_CHIPS - 1);
      end
      1: begin
        where = "inside";
        off_ticks = random_range(16, 60);
        latest = int'(real'(3400 - lead) * core_period_ns / 61.035) - off_ticks - 20;
        if (latest > GROUP_CHIPS - off_ticks - RESUME_LEAD - 20)
          latest = GROUP_CHIPS - off_ticks - RESUME_LEAD - 20;
        position = random_range(0, latest);
      end
      default: begin
        where = "after";
        off_ticks = random_range(16, 30);
        position = random_range(0, 20);
      end
    endcase

    wait_line_tick(lost, position);
    u_line.clock_stop();
    #(off_ticks * 61.035);
    group = resume_group(RESUME_LEAD);
    write_code_phase(group);
    u_line.clock_start();
    back_cycle = core_cycle;
    finish_resume(group, $sformatf("retune %s the buffered pair", where));

    // released early in group n + 2, never before the clock is back
    while (core_cycle < back_cycle + 20 || (place < 2 && u_line.group_now() < lost - place + 2))
      @(posedge clk_core);
    wait_cycles(random_range(0, 150));
    release_stop(release_cycle);
    if (release_cycle - ack_cycle > LOSSLESS_HOLD + 200)
      fail($sformatf("retune case %0d: the core stop lasted %0d cycles", place, release_cycle - ack_cycle));
    first_after = group + 1;

    // the window spanning the restart is dropped once it is complete
    while (u_line.group_now() < group + 1)
      @(posedge clk_core);
    wait_cycles(600);
    u_axi.read(REG_WINDOWS_DROPPED, dropped);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    $display("retune %s the buffered pair: core stopped in group %0d for %0d cycles, chip clock stopped at tick %0d of group %0d for %0d ticks, line resumed at group %0d, WINDOWS_DROPPED +%0d, WINDOWS_SKIPPED +%0d",
             where, lost - place, release_cycle - ack_cycle, position, lost, off_ticks, group, dropped - dropped_before,
             skipped - skipped_before);
    if (dropped - dropped_before != 1 || skipped != skipped_before)
      fail($sformatf("retune %s the buffered pair: %0d windows dropped and %0d skipped, expected one dropped", where,
                     dropped - dropped_before, skipped - skipped_before));
  endtask

  // 7. BIST with the chip clock and chips running, then traffic again

  // Weight of one bin from H and N, as the specification's weight sweep computes it
  function automatic logic [31:0] expected_weight(input logic [31:0] estimate, input logic [31:0] noise);
    longint h_i;
    longint h_q;
    longint den;
    longint mant;
    longint r;
    longint part [2];
    int e;
    int sh;
    logic [31:0] weight;

    h_i = longint'($signed(estimate[31:16]));
    h_q = longint'($signed(estimate[15:0]));
    den = h_i * h_i + h_q * h_q + longint'(noise >> fde_pkg::NOISE_SHIFT);
    if (den == 0)
      den = 1;
    e = 0;
    for (int position = 0; position < 32; position++)
      if (den[position])
        e = position;
    mant = e >= 15 ? den >>> (e - 15) : den <<< (15 - e);
    r = (longint'(1) <<< 31) / mant;
    sh = e + fde_pkg::W_SHIFT_BASE;

    part[0] = h_i * r;
    part[1] = -h_q * r;
    for (int k = 0; k < 2; k++) begin
      if (sh > 0)
        part[k] = (part[k] + (longint'(1) <<< (sh - 1))) >>> sh;
      else
        part[k] = part[k] <<< (-sh);
      if (part[k] > 32767)
        part[k] = 32767;
      if (part[k] < -32768)
        part[k] = -32768;
    end
    weight = {16'(part[0]), 16'(part[1])};
    return weight;
  endfunction

  // Weight memory against the channel-estimate memory and NOISE, read in BIST after a
  // sweep and before the next received pass writes H
  task automatic check_weights(input logic [31:0] noise);
    logic [63:0] estimates [512];
    logic [63:0] weights [512];
    int wrong;
    u_bist.read_macro(7, estimates);
    u_bist.read_macro(5, weights);
    wrong = 0;
    for (int bin = 0; bin < 512; bin++)
      if (weights[bin][31:0] !== expected_weight(estimates[bin][31:0], noise)) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("weight %0d is %08x, expected %08x from H %08x and N %0d", bin, weights[bin][31:0],
                         expected_weight(estimates[bin][31:0], noise), estimates[bin][31:0], noise));
      end
    if (wrong > 3)
      fail($sformatf("%0d of 512 weights differ from H and N", wrong));
  endtask

  // Pilot memory against the pilot pass output of line group g's code index, from the case's
  // pilots.hex (512 words a group)
  localparam int PILOT_GROUPS = 32;
  logic [31:0] case_pilots [PILOT_GROUPS * 512];

  task automatic load_pilots();
    for (int k = 0; k < PILOT_GROUPS * 512; k++)
      case_pilots[k] = 32'hDEAD_BEEF;
    $readmemh({cases_folder, case_name, "/pilots.hex"}, case_pilots);
    if (case_pilots[0] === 32'hDEAD_BEEF)
      fail($sformatf("no pilots.hex in case %s", case_name));
  endtask

  task automatic check_pilot(input longint group, input string what);
    logic [63:0] pilot [512];
    logic [31:0] expected;
    int wrong;
    if (group < 0 || group >= PILOT_GROUPS)
      fail($sformatf("%s: no pilot spectrum for line group %0d", what, group));
    u_bist.read_macro(4, pilot);
    wrong = 0;
    for (int bin = 0; bin < 512; bin++) begin
      expected = case_pilots[int'(group) * 512 + bin];
      if (expected === 32'hDEAD_BEEF || pilot[bin] !== {32'h0, expected}) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: pilot word %0d is %08x, expected %08x for line group %0d", what, bin,
                         pilot[bin][31:0], expected, group));
      end
    end
    if (wrong > 3)
      fail($sformatf("%s: %0d of 512 pilot words differ from line group %0d's", what, wrong, group));
    else if (wrong == 0)
      $display("%s: the pilot memory holds line group %0d's pilot spectrum", what, group);
  endtask

  // Test mode disables every SRAM, so a stay in test mode leaves their words as BIST wrote them.
  // bist_en stays high, so the core stays in reset once test_mode is low again.
  localparam int TEST_MODE_SCAN_CYCLES = 200;

  task automatic check_test_mode_keeps_memories();
    u_line.pause();
    u_bist.park();
    por_n = 0;
    #(100.0);
    test_mode = 1;
    #(220.0);
    por_n = 1;
    repeat (TEST_MODE_SCAN_CYCLES)
      @(posedge clk_scan);
    por_n = 0;
    #(100.0);
    test_mode = 0;
    #(220.0);
    por_n = 1;
    wait_cycles(40);
    u_bist.check_kept(1, "after test mode");
    configure();
  endtask

  localparam int BIST_GROUPS = 8;

  // BIST is entered after the weight sweep of window 2, the first window that the estimate
  // filters, and before window 3's received pass, which starts once group 3 is complete. In
  // run bist that sweep ends about 1,230 cycles before, and BIST starts about 530 cycles after
  // it. In the workload case bin 385 then has |H|^2 + N/4 = 73^2 + 362^2 + 542904/4 = 272099,
  // with the mantissa 34012 and the quotient 2^31/34012 = 63138.9994, so the weight check
  // meets a reciprocal that lies 0.0006 below an integer.
  localparam int BIST_WINDOW = 2;
  localparam int BIST_BEFORE_RX = 700;

  task automatic run_bist();
    logic [31:0] data;
    logic [31:0] noise;
    longint unsigned start_cycle;
    longint group;

    load_pilots();
    wait_windows(1, 12000);
    while (u_line.group_now() < BIST_WINDOW + 1 || cycles_to_group(BIST_WINDOW + 2) > BIST_BEFORE_RX)
      @(posedge clk_core);
    u_axi.read(REG_NOISE, noise);

    // CODE_PHASE must stay static while BIST holds the chip domain, so the group at which
    // the front end comes back is chosen and written before BIST starts
    group = u_line.group_now() + BIST_GROUPS;
    write_code_phase(group);
    start_cycle = core_cycle;
    u_line.new_run();
    u_bist.enter();
    u_axi.read(REG_STATUS, data);
    if (data[STATUS_CHIP_RUN])
      fail("STATUS.chip_run reads 1 in BIST");
    check_weights(noise);
    check_pilot(BIST_WINDOW + 1, "BIST after a sweep");
    u_bist.test_all();
    if (u_bist.words_checked != 2 * (5 * 512 + 256 + 2 * 64))
      fail($sformatf("%0d BIST words checked", u_bist.words_checked));

    // The por_n pulses of the test-mode stay clear CODE_PHASE, which may only change while
    // the held chip domain sees no clk_chip edge, so the front end stops its clock until
    // CODE_PHASE holds the group again
    u_line.clock_stop();
    check_test_mode_keeps_memories();
    write_code_phase(group);
    u_line.clock_start();
    $display("BIST took %0d core cycles", core_cycle - start_cycle);

    if (u_line.ticks_to_group(group) < RESUME_LEAD + 40)
      fail($sformatf("BIST outlasted the start of group %0d", group));
    while (u_line.ticks_to_group(group) > RESUME_LEAD + 40)
      @(posedge clk_core);
    u_line.pause();
    u_bist.leave();
    excuse(back(start_cycle, LOOK_BACK), core_cycle, 1);
    excuse_next(core_cycle);
    finish_resume(group, "end of BIST");
    while (u_line.group_now() < group + 4)
      @(posedge clk_core);
    wait_cycles(DEADLINE);

    // A restart window right behind a window whose symbols the decoder holds back. It ends
    // this run, which the workload case's chips just last.
    u_decoder.compare_stream = 0;
    restart_behind_held_window();
  endtask

  // 8. Echoes at 1, 64, 100, 127 and 128 chips, bit-exact

  task automatic run_echo();
    u_decoder.compare_stream = 1;
    wait_windows(9, 36000);
    wait_cycles(DEADLINE);
    if (u_decoder.bursts < judged_windows() || u_decoder.bursts >= u_line.group_now())
      fail($sformatf("%0d windows delivered, %0d expected", u_decoder.bursts, judged_windows()));
    u_decoder.compare_stream = 0;
    pilot_during_catch_up();
  endtask

  // A chip restart during a core stop, released once the group two after the restart window
  // has begun: the restart window, its blank window and the next window's first chips wait.
  // The pilot pass of that next window then goes directly behind the restart window's
  // received pass, while the blank window is still owed, so it takes its code index from the
  // next group's descriptor. BIST is entered CATCH_UP_PEEK cycles after the release, in run
  // echo about 1,650 cycles after that pilot pass starts and 56 cycles into the restart
  // window's taps pass, and the pilot memory must hold the pilot spectrum of the next window's
  // line group.
  localparam int CATCH_UP_TICKS = 40;
  localparam int CATCH_UP_PEEK = 2700;

  task automatic pilot_during_catch_up();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    longint group;

    load_pilots();
    request_stop(ack_cycle);
    chip_retune(30, 1, group);
    finish_resume(group, "chip clock restart during a core stop");
    wait_line_tick(group + 2, CATCH_UP_TICKS);
    u_line.pause();
    release_stop(release_cycle);
    wait_cycles(CATCH_UP_PEEK);
    u_bist.enter();
    check_pilot(group + 2, $sformatf("BIST %0d cycles after a catch-up began", CATCH_UP_PEEK));
    u_bist.leave();
  endtask

  // 9. Review cases: stop past the lossless bound, retune during catch-up, core soft reset

  task automatic run_review();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    logic [31:0] skipped;
    logic [31:0] data;
    longint group;
    int first_burst;

    // a seed of 0 is used as 1, so with the case's seed of 1 every window stays good
    if (config_words[0] != 1)
      fail("the review run needs a case with SEED 1");
    u_axi.write(REG_SEED, 32'h0);
    u_axi.expect_read(REG_SEED, 32'h0, "SEED after writing 0");
    wait_good_window(15000);

    // long stop: whole windows skipped, good symbols from the second window after
    first_burst = u_decoder.bursts;
    core_stop(12000, ack_cycle, release_cycle);
    excuse(ack_cycle, release_cycle, 0);
    allow_zeros_after_skip();
    add_event(release_cycle, "core restart after a long stop");
    wait_good_window(9000);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    if (skipped == 0)
      fail("WINDOWS_SKIPPED reads 0 after a stop of 12,000 cycles");
    for (int b = first_burst; b < u_decoder.bursts; b++)
      if (!u_decoder.burst_complete[b])
        fail("a window was cut short around the long stop");
    wait_cycles(3000);

    // retune while the core catches up after a stop: every complete window is delivered
    // The retune stops clk_chip for the specification's shortest gap, 200 ns, too briefly for
    // STATUS to show it, and the chip-restart bit of IRQ_STATUS must show it (review R7-7)
    core_stop(3000, ack_cycle, release_cycle);
    add_event(release_cycle, "core restart");
    u_axi.write(REG_IRQ_STATUS, 32'(1 << IRQ_CHIP_RESTART));
    u_axi.read(REG_IRQ_STATUS, data);
    if (data[IRQ_CHIP_RESTART])
      fail("IRQ_STATUS chip-restart bit set before the shortest retune");
    wait_cycles(300);
    chip_retune(MIN_GAP_TICKS, 0, group);
    finish_resume(group, "chip clock restart during catch-up after a gap of 200 ns");
    u_axi.read(REG_IRQ_STATUS, data);
    if (!data[IRQ_CHIP_RESTART])
      fail($sformatf("IRQ_STATUS reads 0x%x after a clk_chip gap of %0d ticks", data, MIN_GAP_TICKS));
    while (u_line.group_now() < group + 2)
      @(posedge clk_core);
    wait_good_window(6000);

    // core soft reset alone
    wait_mid_window(u_decoder.window_symbols() * 50 / 96);
    core_soft_reset("core soft reset");
    wait_good_window(15000);
    wait_cycles(DEADLINE);
  endtask

  // 10. Register port in test mode, where every domain runs on clk_scan

  task automatic run_scan_mode();
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    u_axi.read_full(REG_ID, data, response, ok);
    if (!ok || response != 0 || data != ID_VALUE)
      fail($sformatf("ID reads 0x%08x in test mode", data));
    check_field(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE in test mode");
    check_field(REG_EST_SHIFT, 32'hF, 32'h3, "EST_SHIFT in test mode");
    check_field(REG_SEED, 32'h3_FFFF, 32'h1, "SEED in test mode");
    for (int j = 0; j < NUM_CODES; j++)
      check_field(REG_CODE_SEL + 12'(4 * j), 32'h3F, 32'(j), $sformatf("CODE_SEL[%0d] in test mode", j));
    u_axi.bready_delay_max = 3;
    u_axi.rready_delay_max = 3;
    for (int k = 0; k < 8; k++) begin
      u_axi.write(REG_SEED, 32'h0101_0101 * k);
      u_axi.expect_read(REG_SEED, (32'h0101_0101 * k) & 32'h3_FFFF, "SEED with late ready in test mode");
    end
    u_axi.bready_delay_max = 0;
    u_axi.rready_delay_max = 0;
  endtask

  // 11. Restart estimate: pilot passes made again, two restarts one group apart, a stop in a
  // taps pass

  // the taps pass writes the new estimate from about this many cycles after the restart
  // window's received pass starts
  localparam int TAPS_OUTPUT_CYCLES = 2640;
  localparam int TAPS_MIDDLE_CYCLES = 2365;

  // A retune at a group boundary: the front end presents the last chip of the group before,
  // then no chip, and stops its clock a few ticks into the group. The edges without chips let
  // the chip domain write the last word of the complete group, since the specification does
  // not say when an accepted chip reaches the buffer.
  localparam int BOUNDARY_STOP_TICK = 4;

  task automatic boundary_retune(input longint lost_group, input string what, output longint group);
    // the last chip is driven 2 ns after the edge before it, so the line pauses a little later
    wait_line_tick(lost_group, -1);
    wait_cycles(2);
    u_line.pause();
    phase_retune(lost_group, BOUNDARY_STOP_TICK, random_range(16, 30), what, 0, group);
  endtask

  // The first restart window's received pass starts at the release and its lag pass takes
  // input from about 1,060 to 1,571 cycles after it. The second restart window is made complete
  // 1,150 to 1,350 cycles after the release, and the stop is asked for 1,250 to 1,450 cycles
  // after it. The stop then waits for the second window's sweep (about 1,580 + 3,170 cycles)
  // and for the blank window after it, complete 2,812 cycles after the second window.
  localparam int LAG_RELEASE_LEAD = 1150;
  localparam int LAG_STOP_CYCLES = 1250;
  localparam int LAG_LAST_INPUT_CYCLES = 1571;
  localparam int LAG_STOP_ACK_LIMIT = 5000;

  task automatic request_stop_within(input int limit, output longint unsigned ack_cycle, input string what);
    longint unsigned request_cycle;
    axi_drive_point();
    stop_req = 1;
    request_cycle = core_cycle;
    while (!stop_ack && core_cycle < request_cycle + limit)
      @(posedge axi_sample);
    if (!stop_ack) begin
      fail($sformatf("%s: stop_ack did not rise within %0d cycles", what, limit));
      finish();
    end
    ack_cycle = core_cycle;
    stop_ack_cycle = ack_cycle;
  endtask

  task automatic run_restart_pilot();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    longint group;
    longint restart_window;
    longint blank;
    longint unsigned restart_last;
    longint unsigned blank_last;
    bit blank_out;
    int lead;

    timeline = 1;

    // a retune at chip 200 of group 0, after the pilot pass of window 0 was made with the
    // code index of group 0
    phase_retune(0, 200, random_range(16, 30), "retune in group 0 after por_n", 0, group);
    finish_resume(group, "chip clock restart");
    if (group != 1)
      fail($sformatf("the line resumed at group %0d after the retune in group 0", group));

    // in the steady state, a retune late in the group of the next window, after its pilot
    // pass (about 1,574 cycles into the group)
    while (u_line.group_now() < 4)
      @(posedge clk_core);
    phase_retune(4, random_range(225, 290), random_range(16, 30), "retune after the next window's pilot pass", 0,
                 group);
    finish_resume(group, "chip clock restart");

    // A retune at a group boundary, so that the restart window's pilot pass is made with its
    // own code index and its received pass starts as soon as it is complete. A stop asked for
    // in the middle of its taps pass must wait for the estimate. The blank window is ready
    // about 360 cycles before the sweep ends, so it is finished before stop_ack too.
    while (u_line.group_now() < 8)
      @(posedge clk_core);
    boundary_retune(8, "retune at the start of a group", restart_window);
    finish_resume(restart_window, "chip clock restart");
    blank = restart_window + 1;
    while (u_line.group_now() <= restart_window)
      @(posedge clk_core);
    restart_last = u_line.group_last_cycle[restart_window];
    while (core_cycle < restart_last + TAPS_MIDDLE_CYCLES)
      @(posedge clk_core);
    request_stop(ack_cycle);
    add_event(ack_cycle, $sformatf("core stopped, asked for %0d cycles after the last chip of restart window %0d",
                                   TAPS_MIDDLE_CYCLES, restart_window));
    $display("timeline: stop asked in the taps pass of window %0d acknowledged %0d cycles after its last chip",
             restart_window, ack_cycle - restart_last);
    if (ack_cycle < restart_last + TAPS_OUTPUT_CYCLES)
      fail($sformatf("stop_ack %0d cycles after the last chip of restart window %0d, before its estimate can be complete",
                     ack_cycle - restart_last, restart_window));
    wait_cycles(40);
    blank_last = u_line.group_last_cycle[blank];
    blank_out = 0;
    if (u_line.group_now() > blank)
      for (int b = 0; b <= u_decoder.bursts; b++)
        if ((b < u_decoder.bursts || u_decoder.burst_open) && u_decoder.burst_first_cycle[b] > blank_last)
          blank_out = 1;
    if (!blank_out)
      fail($sformatf("blank window %0d was not finished before stop_ack, %0d cycles after the last chip of restart window %0d",
                     blank, ack_cycle - restart_last, restart_window));
    wait_cycles(1000);
    release_stop(release_cycle);
    add_event(release_cycle, $sformatf("core restart after %0d cycles", release_cycle - ack_cycle));

    // Two restarts one group apart, both windows waiting when a core stop ends. The first
    // retune is at a group boundary, so the first restart window's pilot pass is made before
    // stop_ack with its own code index, and its received pass follows the release. The
    // second retune rewinds the group after it, so its window also has continuity 0. The
    // intervals from the release to the blank window are paced by the core.
    while (u_line.group_now() < 12)
      @(posedge clk_core);
    boundary_retune(12, "first of two retunes one group apart", group);
    finish_resume(group, "chip clock restart");
    while (u_line.ticks_to_group(group) > -200)
      @(posedge clk_core);
    request_stop(ack_cycle);
    add_event(ack_cycle, "core stopped");
    phase_retune(group + 1, random_range(BOUNDARY_STOP_TICK, 20), random_range(16, 30),
                 "second of two retunes one group apart", 0, restart_window);
    finish_resume(restart_window, "chip clock restart in a core stop");
    if (restart_window != group + 2)
      fail($sformatf("the second retune resumed at group %0d, not %0d", restart_window, group + 2));
    while (u_line.group_now() <= restart_window)
      @(posedge clk_core);
    wait_cycles(random_range(100, 250));
    release_stop(release_cycle);
    add_anchor(release_cycle);
    add_event(release_cycle, $sformatf("core restart after %0d cycles, restart windows %0d and %0d waiting",
                                       release_cycle - ack_cycle, group, restart_window));

    // a restart window with the windows after it waiting
    while (u_line.group_now() < restart_window + 3)
      @(posedge clk_core);
    restart_with_windows_waiting();

    // A stop asked for in a restart window's lag pass, with a second restart one group later.
    // The first restart window waits at a stop release and the second is complete during its
    // lag pass, so the second abandons the first. The stop must then be acknowledged once the
    // second estimate and its blank window are done, and not wait for the abandoned sweep.
    boundary_retune(u_line.group_now(), "first of two retunes around a stop in a lag pass", group);
    finish_resume(group, "chip clock restart");
    while (u_line.ticks_to_group(group) > -200)
      @(posedge clk_core);
    request_stop(ack_cycle);
    add_event(ack_cycle, "core stopped");
    phase_retune(group + 1, random_range(BOUNDARY_STOP_TICK, 20), random_range(16, 30),
                 "second of two retunes around a stop in a lag pass", 0, restart_window);
    finish_resume(restart_window, "chip clock restart in a core stop");
    if (restart_window != group + 2)
      fail($sformatf("the second retune resumed at group %0d, not %0d", restart_window, group + 2));
    lead = LAG_RELEASE_LEAD + random_range(0, 200);
    while (cycles_to_group(restart_window + 1) > lead)
      @(posedge clk_core);
    release_stop(release_cycle);
    add_event(release_cycle, $sformatf("core restart after %0d cycles, restart window %0d waiting",
                                       release_cycle - ack_cycle, group));
    wait_cycles(LAG_STOP_CYCLES + random_range(0, 200));
    request_stop_within(LAG_STOP_ACK_LIMIT, ack_cycle,
                        $sformatf("a stop asked for in the lag pass of restart window %0d", group));
    add_event(ack_cycle, $sformatf("core stopped, asked for in the lag pass of restart window %0d", group));
    $display("timeline: stop asked in the lag pass of window %0d acknowledged %0d cycles after the release, window %0d complete %0d cycles after it",
             group, ack_cycle - release_cycle, restart_window, u_line.group_last_cycle[restart_window] - release_cycle);
    if (u_line.group_last_cycle[restart_window] == 0 ||
        u_line.group_last_cycle[restart_window] > release_cycle + LAG_LAST_INPUT_CYCLES)
      fail($sformatf("restart window %0d was not complete within %0d cycles of the release, so it abandoned nothing",
                     restart_window, LAG_LAST_INPUT_CYCLES));
    wait_cycles(300);
    release_stop(release_cycle);
    add_event(release_cycle, $sformatf("core restart after %0d cycles", release_cycle - ack_cycle));
    while (u_line.group_now() < restart_window + 3)
      @(posedge clk_core);

    // counters once the windows up to the second after the last blank window are ready
    wait_cycles(100);
    request_stop(ack_cycle);
    check_counters(-1, -1, "end of the restart run");
    wait_cycles(300);
    release_stop(release_cycle);
    print_windows();
    print_restarts();
  endtask

  // A retune in a core stop, released 2,400 to 2,700 cycles after the restart window is
  // complete, before the next group is. The retune rewinds the group whose pilot pass the
  // stop had made, so the restart window's pilot pass is made again after the release, and
  // the blank window and the one after it are complete before they can be taken. The
  // intervals from the blank window on are then paced by the core. A later release would
  // leave the restart window with d = 2, and it would turn late during that pilot pass.
  localparam int RESTART_RELEASE_MIN = 2400;
  localparam int RESTART_RELEASE_MAX = 2700;

  task automatic restart_with_windows_waiting();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    longint group;

    group = u_line.group_now();
    while (cycles_to_group(group + 1) > 2400)
      @(posedge clk_core);
    request_stop(ack_cycle);
    add_event(ack_cycle, "core stopped for a restart with windows waiting");
    chip_retune(random_range(16, 40), 0, group);
    finish_resume(group, "chip clock restart in a core stop, windows to wait behind it");
    if (restart_count < 8) begin
      restart_group[restart_count] = group;
      restart_new_carrier[restart_count] = 0;
      restart_count++;
    end
    while (u_line.group_now() <= group)
      @(posedge clk_core);
    wait_cycles(random_range(RESTART_RELEASE_MIN, RESTART_RELEASE_MAX) - int'(core_cycle - u_line.group_last_cycle[group]));
    release_stop(release_cycle);
    add_event(release_cycle, $sformatf("core restart after %0d cycles, restart window %0d complete %0d cycles before",
                                       release_cycle - ack_cycle, group, release_cycle - u_line.group_last_cycle[group]));
    while (u_line.group_now() < group + 3)
      @(posedge clk_core);
  endtask

  // 12. Long stop: a core stop of 1,026 groups at the workload's load, then two chip restarts
  // two groups apart with the windows waiting behind a core stop (review R7-5)

  // The line stands still for 1,024 groups of filler at the start of group LONG_GROUP, so the
  // chip domain's code index and buffer address repeat (1,024 is a multiple of the code
  // period of 512 groups) and the case goes on at LONG_GROUP with its own code phase. The
  // core is stopped in the first filler group, after window LONG_GROUP - 1, and released 40
  // chips into line group LONG_GROUP + 2, so that 1,026 groups are written in the stop.
  localparam int LONG_GROUP = 5;
  localparam int FILLER_GROUPS = 1024;
  localparam int LONG_RELEASE_CHIP = 40;

  // R7-5: the second restart's group starts about this many cycles after the release, once
  // the first restart window's received pass has ended and before its lag pass takes input
  localparam int R75_START_MIN = 980;
  localparam int R75_START_MAX = 1040;

  task automatic run_long_stop();
    longint unsigned request_cycle;
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    logic [31:0] data;
    logic [31:0] skipped;
    int restart_window;
    int taken_chip_group;
    int expect_skipped;
    int first_burst;
    longint group;
    longint second;
    int lead;
    real started_us;

    timeline = 1;
    u_line.set_filler(longint'(LONG_GROUP) * GROUP_CHIPS, longint'(FILLER_GROUPS) * GROUP_CHIPS);

    // Ask for the stop once window LONG_GROUP - 1 is complete. The core finishes it, makes the
    // pilot pass of the first filler group, whose window it then waits for (d = 0), and stops.
    while (u_line.group_now() < LONG_GROUP)
      @(posedge clk_core);
    wait_cycles(100);
    u_axi.write(REG_IRQ_STATUS, 32'hF);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    if (skipped != 0)
      fail($sformatf("WINDOWS_SKIPPED reads %0d before the long stop", skipped));
    first_burst = u_decoder.bursts;
    request_cycle = core_cycle;
    request_stop(ack_cycle);
    add_event(ack_cycle, $sformatf("core stopped %0d cycles after window %0d was complete", ack_cycle - request_cycle + 100,
                                   LONG_GROUP - 1));
    if (u_line.filler_left <= longint'(FILLER_GROUPS - 1) * GROUP_CHIPS)
      fail("stop_ack came after the first filler group");

    // 1,024 groups of filler, the first 1,022 of them fast, then the case's groups
    // LONG_GROUP and LONG_GROUP + 1
    u_line.speed_filler();
    started_us = $realtime / 1000.0;
    while (u_line.filler_left > 0)
      @(posedge clk_axi);
    add_event(core_cycle, $sformatf("line back at group %0d after %0d filler groups (%0.1f us)", LONG_GROUP, FILLER_GROUPS,
                                    $realtime / 1000.0 - started_us));
    while (u_line.ticks_to_group(LONG_GROUP + 2) > -LONG_RELEASE_CHIP)
      @(posedge clk_core);
    release_stop(release_cycle);
    excuse(ack_cycle, release_cycle, 0);
    allow_zeros_after_skip();
    add_event(release_cycle, $sformatf("core restart after a stop of %0d groups (%0d cycles)", FILLER_GROUPS + 2,
                                       release_cycle - ack_cycle));

    // The restart window is window LONG_GROUP (d = 2, the writer below word 60) or, if it
    // turned late meanwhile, LONG_GROUP + 1. Every window from the one waiting at the stop
    // (the first filler group) up to it is skipped and counted.
    while (u_line.group_now() < LONG_GROUP + 5)
      @(posedge clk_core);
    wait_cycles(3000);
    map_windows(int'(u_line.group_now()) - 1);
    restart_window = -1;
    for (int g = LONG_GROUP; g <= LONG_GROUP + 1; g++)
      if (window_burst_of(g, first_burst) >= 0 && u_decoder.burst_zero[window_burst_of(g, first_burst)])
        if (restart_window < 0)
          restart_window = g;
    long_stop_windows(first_burst, restart_window);
    taken_chip_group = (restart_window < 0 ? LONG_GROUP : restart_window) + FILLER_GROUPS;
    expect_skipped = taken_chip_group - LONG_GROUP;
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    u_axi.read(REG_IRQ_STATUS, data);
    $display("timeline: after the long stop, restart window %0d (chip-domain group %0d), WINDOWS_SKIPPED %0d, expected %0d, IRQ_STATUS 0x%x",
             restart_window, taken_chip_group, skipped, expect_skipped, data);
    if (skipped != expect_skipped)
      fail($sformatf("WINDOWS_SKIPPED reads %0d after a stop of %0d groups, the windows from chip-domain group %0d to %0d give %0d",
                     skipped, FILLER_GROUPS + 2, LONG_GROUP, taken_chip_group - 1, expect_skipped));
    if (!data[IRQ_SKIPPED])
      fail($sformatf("IRQ_STATUS reads 0x%x after the long stop, window-skipped bit clear", data));

    // R7-5: a boundary retune loses the next group and the line resumes at the one after, a
    // restart window R; a stop 200 ticks into R, so that its pilot pass is made before
    // stop_ack; R + 1 complete in the stop, the blank window; a second retune 4 to 20 ticks
    // into R + 2, which rewinds that group, and the line resumes at R + 3, a partial restart
    // window in the slot after the blank window. The stop ends about 1,000 cycles before
    // R + 3 starts, with R and R + 1 waiting. R + 3 then starts after R's received pass and
    // before its lag pass, and its pilot pass must not hold the lag or the taps pass back.
    boundary_retune(u_line.group_now() + 1, "first of two retunes two groups apart", group);
    finish_resume(group, "chip clock restart");
    while (u_line.ticks_to_group(group) > -200)
      @(posedge clk_core);
    request_stop(ack_cycle);
    add_event(ack_cycle, "core stopped");
    while (u_line.group_now() < group + 2)
      @(posedge clk_core);
    phase_retune(group + 2, random_range(BOUNDARY_STOP_TICK, 20), random_range(16, 30),
                 "second of two retunes two groups apart", 0, second);
    finish_resume(second, "chip clock restart in a core stop");
    if (second != group + 3)
      fail($sformatf("the second retune resumed at group %0d, not %0d", second, group + 3));
    lead = random_range(R75_START_MIN, R75_START_MAX);
    while (cycles_to_group(second) > lead)
      @(posedge clk_core);
    release_stop(release_cycle);
    add_anchor(release_cycle);
    add_event(release_cycle, $sformatf("core restart %0d cycles before group %0d starts, windows %0d and %0d waiting",
                                       cycles_to_group(second), second, group, group + 1));
    while (u_line.group_now() < second + 3)
      @(posedge clk_core);

    // counters once the window after the last blank window is ready
    wait_cycles(100);
    request_stop(ack_cycle);
    check_counters_to(int'(u_line.group_now()) - 1, 0, LONG_GROUP, (restart_window < 0 ? LONG_GROUP : restart_window) - 1,
                      "end of the long-stop run", FILLER_GROUPS);
    wait_cycles(300);
    release_stop(release_cycle);
    print_windows();
    print_restarts();
  endtask

  // the burst that delivered line window g, from first_burst on, or -1, once map_windows has run
  function automatic int window_burst_of(input int g, input int first_burst);
    return window_burst[g] >= first_burst ? window_burst[g] : -1;
  endfunction

  // After the long stop: no window of the line before the restart window is delivered, the
  // restart window and the next one deliver zeros, and the one after them is good.
  task automatic long_stop_windows(input int first_burst, input int restart_window, input int stop_window = LONG_GROUP,
                                   input string stop_name = "the long stop");
    int burst;
    if (restart_window < 0) begin
      fail($sformatf("no restart window of zeros at window %0d or %0d after %s", stop_window, stop_window + 1, stop_name));
      for (int g = stop_window; g <= stop_window + 3; g++) begin
        burst = window_burst_of(g, first_burst);
        if (burst >= 0)
          $display("timeline: window %0d after %s delivered with %0d of %0d wrong%s", g, stop_name,
                   u_decoder.burst_zero[burst] ? -1 : u_decoder.kept_mismatches(burst, g), u_decoder.burst_decisions[burst],
                   u_decoder.burst_zero[burst] ? ", zeros" : "");
      end
      return;
    end
    for (int g = stop_window; g < restart_window; g++)
      if (window_burst_of(g, first_burst) >= 0)
        fail($sformatf("window %0d delivered after %s, before restart window %0d", g, stop_name, restart_window));
    burst = window_burst_of(restart_window + 1, first_burst);
    if (burst < 0 || !u_decoder.burst_zero[burst])
      fail($sformatf("blank window %0d after %s did not deliver zeros", restart_window + 1, stop_name));
    burst = window_burst_of(restart_window + 2, first_burst);
    if (burst < 0 || u_decoder.burst_zero[burst] || !u_decoder.good(burst))
      fail($sformatf("window %0d after the blank window of %s was not delivered good", restart_window + 2, stop_name));
  endtask

  // 13. AXI soft reset in a long stop (review R9-3): the long stop of run 12 with an AXI soft
  // reset in its last tenth, then counters and a second AXI soft reset in a short stop

  // Filler groups left at the AXI soft reset. A count of the stop restarted by that reset would
  // hold about 102 groups at the release, which gives no whole turn.
  localparam int AXI_RESET_GROUPS_LEFT = 100;

  // An AXI soft reset in a core stop: the core stays stopped and idle, and the register file
  // and interrupt state come back cleared
  task automatic axi_reset_in_stop(input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    longint unsigned b_cycle;

    soft_reset(RESET_AXI);
    b_cycle = u_axi.b_cycle;
    fork
      u_axi.read_full(REG_IRQ_STATUS, data, response, ok);
      while (u_axi.ar_cycle <= b_cycle) begin
        @(posedge axi_sample);
        if (!stop_ack)
          fail($sformatf("%s: stop_ack fell during the AXI soft reset", what));
      end
    join
    if (!ok || response != 0)
      fail($sformatf("%s: read after the AXI soft reset failed", what));
    if (data != 0)
      fail($sformatf("%s: IRQ_STATUS reads 0x%x after the AXI soft reset", what, data));
    if (irq)
      fail($sformatf("%s: irq high after the AXI soft reset", what));
    u_axi.expect_read(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
    u_axi.read(REG_STATUS, data);
    if (!data[STATUS_STOP_ACK] || !data[STATUS_IDLE])
      fail($sformatf("%s: STATUS reads 0x%02x, stop_ack or core_idle clear", what, data));
    add_event(core_cycle, what);
  endtask

  task automatic run_axi_reset_stop();
    longint unsigned request_cycle;
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    logic [31:0] data;
    logic [31:0] skipped;
    int restart_window;
    int taken_chip_group;
    int expect_skipped;
    int first_burst;
    int last_window;
    bit edge_near;

    // the stop of run 12, asked for once window LONG_GROUP - 1 is complete
    timeline = 1;
    u_line.set_filler(longint'(LONG_GROUP) * GROUP_CHIPS, longint'(FILLER_GROUPS) * GROUP_CHIPS);
    while (u_line.group_now() < LONG_GROUP)
      @(posedge clk_core);
    wait_cycles(100);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    if (skipped != 0)
      fail($sformatf("WINDOWS_SKIPPED reads %0d before the long stop", skipped));
    first_burst = u_decoder.bursts;
    request_cycle = core_cycle;
    request_stop(ack_cycle);
    add_event(ack_cycle, $sformatf("core stopped %0d cycles after window %0d was complete", ack_cycle - request_cycle + 100,
                                   LONG_GROUP - 1));
    if (u_line.filler_left <= longint'(FILLER_GROUPS - 1) * GROUP_CHIPS)
      fail("stop_ack came after the first filler group");
    u_line.speed_filler();

    // registers away from their reset values and an interrupt pending, then the reset
    while (u_line.filler_left > longint'(AXI_RESET_GROUPS_LEFT) * GROUP_CHIPS)
      @(posedge clk_axi);
    u_axi.write(REG_IRQ_ENABLE, 32'hF);
    u_axi.write(REG_SEED, 32'h2_5A5A);
    u_axi.write(REG_CODE_SEL, 32'h3F);
    u_axi.expect_read(REG_SEED, 32'h2_5A5A, "SEED before the AXI soft reset");
    u_axi.read(REG_IRQ_STATUS, data);
    if (data == 0)
      fail("IRQ_STATUS reads 0 before the AXI soft reset in the long stop");
    wait_cycles(4);
    if (!irq)
      fail($sformatf("irq low before the AXI soft reset with IRQ_STATUS 0x%x enabled", data));
    axi_reset_in_stop($sformatf("AXI soft reset %0d groups into the long stop", FILLER_GROUPS - AXI_RESET_GROUPS_LEFT));
    u_axi.expect_read(REG_SEED, 32'h1, "SEED after the AXI soft reset");
    u_axi.expect_read(REG_CODE_SEL, 32'h0, "CODE_SEL[0] after the AXI soft reset");
    if (!config_is_reset())
      configure();
    u_axi.write(REG_IRQ_ENABLE, 32'(1 << IRQ_SKIPPED));

    // released as in run 12, 1,026 groups after the stop
    while (u_line.filler_left > 0)
      @(posedge clk_axi);
    while (u_line.ticks_to_group(LONG_GROUP + 2) > -LONG_RELEASE_CHIP)
      @(posedge clk_core);
    release_stop(release_cycle);
    excuse(ack_cycle, release_cycle, 0);
    allow_zeros_after_skip();
    add_event(release_cycle, $sformatf("core restart after a stop of %0d groups (%0d cycles)", FILLER_GROUPS + 2,
                                       release_cycle - ack_cycle));

    // Every window from the one waiting at the stop to the restart window is counted, as in
    // run 12. The AXI soft reset clears neither WINDOWS_SKIPPED, a core-domain counter, nor
    // the stop controller's count of the groups written in the stop.
    while (u_line.group_now() < LONG_GROUP + 5)
      @(posedge clk_core);
    wait_cycles(3000);
    map_windows(int'(u_line.group_now()) - 1);
    restart_window = -1;
    for (int g = LONG_GROUP; g <= LONG_GROUP + 1; g++)
      if (window_burst_of(g, first_burst) >= 0 && u_decoder.burst_zero[window_burst_of(g, first_burst)])
        if (restart_window < 0)
          restart_window = g;
    long_stop_windows(first_burst, restart_window);
    taken_chip_group = (restart_window < 0 ? LONG_GROUP : restart_window) + FILLER_GROUPS;
    expect_skipped = taken_chip_group - LONG_GROUP;
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    u_axi.read(REG_IRQ_STATUS, data);
    $display("timeline: after the long stop with an AXI soft reset, restart window %0d (chip-domain group %0d), WINDOWS_SKIPPED %0d, expected %0d, IRQ_STATUS 0x%x, irq %b",
             restart_window, taken_chip_group, skipped, expect_skipped, data, irq);
    if (skipped != expect_skipped)
      fail($sformatf("WINDOWS_SKIPPED reads %0d after a stop of %0d groups with an AXI soft reset, the windows from chip-domain group %0d to %0d give %0d",
                     skipped, FILLER_GROUPS + 2, LONG_GROUP, taken_chip_group - 1, expect_skipped));
    if (!data[IRQ_SKIPPED] || !irq)
      fail($sformatf("IRQ_STATUS reads 0x%x and irq %b after the long stop, window-skipped bit enabled", data, irq));

    // counters in a short stop, then a second AXI soft reset with WINDOWS_SKIPPED not 0
    request_stop(ack_cycle);
    last_window = int'(u_line.group_now()) - 1;
    edge_near = u_line.group_last_cycle[last_window] + COUNTER_GUARD_CYCLES > core_cycle;
    check_counters_to(last_window, edge_near, LONG_GROUP, (restart_window < 0 ? LONG_GROUP : restart_window) - 1,
                      "end of the axi_reset_stop run", FILLER_GROUPS);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped);
    axi_reset_in_stop("AXI soft reset in the stop after the long one");
    u_axi.expect_read(REG_WINDOWS_SKIPPED, skipped, "WINDOWS_SKIPPED after the second AXI soft reset");
    if (!config_is_reset())
      configure();
    wait_cycles(300);
    release_stop(release_cycle);
    print_windows();
    print_restarts();
  endtask

  // 14. Long stops released as a group completes: core stops of 1,024 and 2,048 groups, each
  // with stop_req falling in the first clk_axi cycle after its last group is complete

  // Each stop is spent in filler groups, as in run 12. It is asked for in the first filler
  // group, with that group's window waiting (d = 0), and released as the last filler group
  // completes, so that the count wraps exactly and the waiting window comes back with d = 0.
  localparam int PHASE_FIRST_GROUP = 5;
  localparam int PHASE_SECOND_GROUP = 12;

  realtime axi_edge_time;
  realtime stop_req_fall_time;
  realtime stop_ack_fall_time;

  always @(posedge clk_axi)
    axi_edge_time = $realtime;

  always @(negedge stop_req)
    stop_req_fall_time = $realtime;

  always @(negedge stop_ack)
    stop_ack_fall_time = $realtime;

  // Aim of the release. The chip domain counts a group at the clk_chip edge after the one at
  // which its last chip enters, and puts its Gray count out one edge later. The stop
  // controller counts the group at the third clk_axi edge after that, through its two-stage
  // synchronizer. With stop_req falling just after the first of those edges, stop_ack falls
  // at the third, so the group is counted. The scheduler samples the Gray count one core
  // cycle after stop_ack falls and decides on the sample taken two core cycles later, and the
  // case needs the Gray update between the two. At 120 MHz that puts the group's completion
  // 0 to 14 ns after a clk_axi edge, so we stretch the clk_chip low phase before it to reach
  // the middle of that span.
  task automatic phase_stop(input int number, input int stop_window, input int groups, output bit reached);
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    logic [31:0] skipped_before;
    logic [31:0] skipped_after;
    logic [31:0] data;
    string name;
    int first_burst;
    int restart_window;
    real axi_period;
    real first_sample;
    real decision_sample;
    real earliest;
    real latest;
    real phase;
    real stretch;
    realtime complete_time;
    realtime complete_edge;
    realtime gray_time;
    real complete_after;
    real request_after;
    real ack_after;
    real gray_after;
    bit counted;

    name = $sformatf("stop %0d (%0d groups)", number, groups);
    u_line.set_filler(longint'(stop_window) * GROUP_CHIPS, longint'(groups) * GROUP_CHIPS);

    // stop in the first filler group
    while (u_line.group_now() < stop_window)
      @(posedge clk_core);
    wait_cycles(100);
    u_axi.write(REG_IRQ_STATUS, 32'hF);
    u_axi.read(REG_IRQ_STATUS, data);
    if (data[IRQ_SKIPPED] || irq)
      fail($sformatf("%s: IRQ_STATUS reads 0x%x and irq %b before the stop", name, data, irq));
    u_axi.read(REG_WINDOWS_SKIPPED, skipped_before);
    first_burst = u_decoder.bursts;
    request_stop(ack_cycle);
    add_event(ack_cycle, $sformatf("%s: core stopped with window %0d waiting", name, stop_window));
    if (u_line.filler_left <= longint'(groups - 1) * GROUP_CHIPS)
      fail($sformatf("%s: stop_ack came after the first filler group", name));
    u_line.speed_filler();

    // last filler chip in, group complete at the next clk_chip edge
    wait (u_line.filler_left == 0);
    axi_period = 2.0 * core_period_ns;
    first_sample = 3.0 * axi_period + core_period_ns;
    decision_sample = first_sample + 2.0 * core_period_ns;
    earliest = first_sample - u_line.period_ns;
    if (earliest < 0.0)
      earliest = 0.0;
    latest = decision_sample - u_line.period_ns;
    if (latest > axi_period)
      latest = axi_period;
    phase = $realtime + u_line.period_ns - axi_edge_time;
    phase = phase - axi_period * $floor(phase / axi_period);
    stretch = (earliest + latest) / 2.0 - phase;
    if (stretch < 0.0)
      stretch = stretch + axi_period;
    u_line.stretch_low(stretch);
    @(posedge clk_chip);
    complete_time = $realtime;
    complete_edge = axi_edge_time;

    // release in the next clk_axi cycle, and the Gray update one clk_chip cycle on
    fork
      begin
        @(posedge clk_chip);
        gray_time = $realtime;
      end
      release_stop(release_cycle);
    join
    excuse(ack_cycle, release_cycle, 0);
    allow_zeros_after_skip(stop_window);
    add_event(release_cycle, $sformatf("%s: core restart as the last group completes (%0d cycles)", name,
                                       release_cycle - ack_cycle));

    // the case, from the times at the ports
    complete_after = complete_time - complete_edge;
    request_after = stop_req_fall_time - complete_edge;
    ack_after = stop_ack_fall_time - complete_edge;
    gray_after = gray_time - stop_ack_fall_time;
    counted = complete_after > 0.001 && ack_after > 3.0 * axi_period - 0.001;
    reached = counted && request_after > axi_period && request_after < 2.0 * axi_period &&
              gray_after > core_period_ns + 0.001 && gray_after < 3.0 * core_period_ns - 0.001;
    $display("timeline: %s: last group complete %0.3f ns after a clk_axi edge (clk_chip low phase %0.3f ns longer), stop_req fell %0.3f ns and stop_ack %0.3f ns after that edge, Gray count out %0.3f ns after stop_ack fell (samples at %0.3f and %0.3f ns): %s",
             name, complete_after, stretch, request_after, ack_after, gray_after, core_period_ns, 3.0 * core_period_ns,
             pick(reached, "case reached", "case missed"));
    if (!reached)
      fail($sformatf("%s missed the case: group complete %0.3f ns after a clk_axi edge, stop_req fell %0.3f ns after it, Gray count out %0.3f ns after stop_ack fell, not between %0.3f and %0.3f ns",
                     name, complete_after, request_after, gray_after, core_period_ns, 3.0 * core_period_ns));

    // Restart window stop_window (really the window 1,024 or 2,048 groups on), the blank
    // window after it, then data. Every window of the stop is counted.
    while (u_line.group_now() < stop_window + 3)
      @(posedge clk_core);
    wait_cycles(3000);
    map_windows(int'(u_line.group_now()) - 1);
    restart_window = -1;
    for (int g = stop_window; g <= stop_window + 1; g++)
      if (window_burst_of(g, first_burst) >= 0 && u_decoder.burst_zero[window_burst_of(g, first_burst)])
        if (restart_window < 0)
          restart_window = g;
    long_stop_windows(first_burst, restart_window, stop_window, name);
    if (restart_window > stop_window)
      fail($sformatf("%s: restart window %0d, expected %0d, the window waiting at the stop", name, restart_window,
                     stop_window));
    u_axi.read(REG_WINDOWS_SKIPPED, skipped_after);
    u_axi.read(REG_IRQ_STATUS, data);
    $display("timeline: after %s, restart window %0d, WINDOWS_SKIPPED %0d (+%0d), expected +%0d, IRQ_STATUS 0x%x, irq %b",
             name, restart_window, skipped_after, skipped_after - skipped_before, groups, data, irq);
    if (skipped_after - skipped_before != groups)
      fail($sformatf("%s: WINDOWS_SKIPPED rose by %0d (from %0d to %0d), expected %0d, one for each window of the groups written in the stop",
                     name, skipped_after - skipped_before, skipped_before, skipped_after, groups));
    if (!data[IRQ_SKIPPED] || !irq)
      fail($sformatf("%s: IRQ_STATUS reads 0x%x and irq %b after the stop, window-skipped bit enabled", name, data, irq));
  endtask

  task automatic run_long_phase();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    bit first_reached;
    bit second_reached;
    int last_window;
    bit edge_near;

    timeline = 1;
    u_axi.write(REG_IRQ_ENABLE, 32'(1 << IRQ_SKIPPED));
    phase_stop(1, PHASE_FIRST_GROUP, 1024, first_reached);
    phase_stop(2, PHASE_SECOND_GROUP, 2048, second_reached);
    $display("timeline: the case was reached by %s", pick(first_reached && second_reached, "both stops",
             pick(first_reached, "stop 1 alone", pick(second_reached, "stop 2 alone", "neither stop"))));

    // counters over the run
    request_stop(ack_cycle);
    last_window = int'(u_line.group_now()) - 1;
    edge_near = u_line.group_last_cycle[last_window] + COUNTER_GUARD_CYCLES > core_cycle;
    check_counters_to(last_window, edge_near, 1, 0, "end of the long_phase run", 1024 + 2048);
    wait_cycles(300);
    release_stop(release_cycle);
    print_windows();
  endtask

  // 15. Withdrawn stop requests: a long stop of 513 groups, then stop requests withdrawn 1 to
  // 12 clk_axi cycles after they rise, one of them on the clk_axi edge at which the core halts

  // The filler is one code period, so the case goes on at WITHDRAW_GROUP with its own code
  // phase. The stop is released 40 chips into line group WITHDRAW_GROUP + 1, so 513 groups are
  // written in it and window WITHDRAW_GROUP, with d = 1 once the windows before it are
  // skipped, is the restart window.
  localparam int WITHDRAW_GROUP = 5;
  localparam int WITHDRAW_FILLER = 512;
  localparam int WITHDRAW_OFFSETS = 12;
  localparam int WITHDRAW_ON_HALT = 11;
  localparam int WITHDRAW_WATCH_CYCLES = 20;
  localparam int MEASURE_REQUEST_CYCLES = 200;

  realtime stop_ack_rise_time;

  always @(posedge stop_ack)
    stop_ack_rise_time = $realtime;

  // Lengthen the clk_chip low phase once, after the last chip of line group g is in, so that
  // the group completes the given time after a clk_axi edge. Returns that edge.
  task automatic complete_at_phase(input int group, input real target, output realtime complete_edge);
    real axi_period;
    real phase;
    real stretch;
    if (u_line.group_now() > group)
      fail($sformatf("group %0d was complete before its phase could be set", group));
    while (u_line.group_now() <= group)
      @(posedge clk_chip);
    axi_period = 2.0 * core_period_ns;
    phase = $realtime + u_line.period_ns - axi_edge_time;
    phase = phase - axi_period * $floor(phase / axi_period);
    stretch = target - phase;
    if (stretch < 0.0)
      stretch = stretch + axi_period;
    u_line.stretch_low(stretch);
    @(posedge clk_chip);
    complete_edge = axi_edge_time;
  endtask

  // clk_axi edges from the edge before a group completes to the rise of stop_ack
  function automatic int ack_edges(input realtime complete_edge);
    return int'($floor((stop_ack_rise_time - complete_edge) / (2.0 * core_period_ns) + 0.5));
  endfunction

  function automatic string halt_relation(input int cycles);
    if (cycles == 0)
      return "on the halt edge";
    if (cycles < 0)
      return $sformatf("%0d clk_axi cycle%s before the halt edge", -cycles, pick(cycles < -1, "s", ""));
    return $sformatf("%0d clk_axi cycle%s after the halt edge", cycles, pick(cycles > 1, "s", ""));
  endfunction

  task automatic run_withdraw();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    longint unsigned rise_cycle;
    longint unsigned fall_cycle;
    logic [31:0] skipped_before;
    logic [31:0] skipped_after;
    logic [31:0] skipped;
    logic [31:0] data;
    realtime complete_edge;
    real axi_period;
    real early_phase;
    real late_phase;
    real halt_phase;
    int early_ack;
    int late_ack;
    int halt_edge;
    int rise_edge;
    int first_burst;
    int restart_window;
    int taken_chip_group;
    int expect_skipped;
    int first_window;
    int window;
    int high;
    int acked_offset;
    int last_window;
    bit edge_near;
    string name;

    timeline = 1;
    name = $sformatf("the long stop (%0d groups)", WITHDRAW_FILLER + 1);
    u_axi.write(REG_IRQ_ENABLE, 32'(1 << IRQ_SKIPPED));

    // Two completion phases one core cycle apart. The chip domain puts a group's Gray count
    // out one clk_chip cycle after the group completes, and these phases put it a quarter of a
    // clk_axi cycle before either of the two core edges in a clk_axi cycle. Everything the
    // core does for the window then happens one core cycle later at the late phase.
    axi_period = 2.0 * core_period_ns;
    early_phase = 0.75 * axi_period - (u_line.period_ns - axi_period * $floor(u_line.period_ns / axi_period));
    if (early_phase < 0.0)
      early_phase = early_phase + axi_period;
    late_phase = early_phase + core_period_ns;
    if (late_phase >= axi_period)
      late_phase = late_phase - axi_period;

    // first measuring stop, early phase
    complete_at_phase(WITHDRAW_GROUP - 2, early_phase, complete_edge);
    wait_cycles(MEASURE_REQUEST_CYCLES);
    request_stop(ack_cycle);
    early_ack = ack_edges(complete_edge);
    add_event(ack_cycle, $sformatf("core stopped in the work of window %0d", WITHDRAW_GROUP - 2));
    wait_cycles(20);
    release_stop(release_cycle);
    add_event(release_cycle, "core restart");

    // long stop, late phase
    u_line.set_filler(longint'(WITHDRAW_GROUP) * GROUP_CHIPS, longint'(WITHDRAW_FILLER) * GROUP_CHIPS);
    u_axi.write(REG_IRQ_STATUS, 32'hF);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped_before);
    if (skipped_before != 0)
      fail($sformatf("WINDOWS_SKIPPED reads %0d before %s", skipped_before, name));
    complete_at_phase(WITHDRAW_GROUP - 1, late_phase, complete_edge);
    first_burst = u_decoder.bursts;
    wait_cycles(MEASURE_REQUEST_CYCLES);
    request_stop(ack_cycle);
    late_ack = ack_edges(complete_edge);
    add_event(ack_cycle, $sformatf("core stopped in the work of window %0d", WITHDRAW_GROUP - 1));
    if (u_line.filler_left <= longint'(WITHDRAW_FILLER - 1) * GROUP_CHIPS)
      fail("stop_ack came after the first filler group");
    u_line.speed_filler();

    // The core halts at a fixed core edge after the completion. stop_ack rises at the first
    // clk_axi edge after it at either phase, so equal counts put the halt on a clk_axi edge at
    // the early phase, and a count one higher at the late phase puts it there at the late one.
    if (late_ack == early_ack) begin
      halt_phase = early_phase;
      halt_edge = early_ack - 1;
    end else begin
      halt_phase = late_phase;
      halt_edge = late_ack - 1;
    end
    $display("timeline: groups complete %0.3f and %0.3f ns after a clk_axi edge: stop_ack rose at clk_axi edge %0d and %0d after it, so the core halts on clk_axi edge %0d after a group complete %0.3f ns after one",
             early_phase, late_phase, early_ack, late_ack, halt_edge, halt_phase);
    if (late_ack != early_ack && late_ack != early_ack + 1)
      fail($sformatf("stop_ack rose %0d and %0d clk_axi cycles after completions one core cycle apart", early_ack,
                     late_ack));

    // release
    while (u_line.filler_left > 0)
      @(posedge clk_axi);
    while (u_line.ticks_to_group(WITHDRAW_GROUP + 1) > -LONG_RELEASE_CHIP)
      @(posedge clk_core);
    release_stop(release_cycle);
    excuse(ack_cycle, release_cycle, 0);
    allow_zeros_after_skip(WITHDRAW_GROUP);
    add_event(release_cycle, $sformatf("core restart after %s (%0d cycles)", name, release_cycle - ack_cycle));

    // The count of the stop and the distance are both 513, which gives no whole turn, so the
    // scheduler skips and counts the windows of the stop one by one
    while (u_line.group_now() < WITHDRAW_GROUP + 4)
      @(posedge clk_core);
    map_windows(int'(u_line.group_now()) - 1);
    restart_window = -1;
    for (int g = WITHDRAW_GROUP; g <= WITHDRAW_GROUP + 1; g++)
      if (window_burst_of(g, first_burst) >= 0 && u_decoder.burst_zero[window_burst_of(g, first_burst)])
        if (restart_window < 0)
          restart_window = g;
    long_stop_windows(first_burst, restart_window, WITHDRAW_GROUP, name);
    taken_chip_group = (restart_window < 0 ? WITHDRAW_GROUP : restart_window) + WITHDRAW_FILLER;
    expect_skipped = taken_chip_group - WITHDRAW_GROUP;
    u_axi.read(REG_WINDOWS_SKIPPED, skipped_after);
    u_axi.read(REG_IRQ_STATUS, data);
    $display("timeline: after %s, restart window %0d (chip-domain group %0d), WINDOWS_SKIPPED %0d (+%0d), expected +%0d, IRQ_STATUS 0x%x, irq %b",
             name, restart_window, taken_chip_group, skipped_after, skipped_after - skipped_before, expect_skipped,
             data, irq);
    if (skipped_after - skipped_before != expect_skipped)
      fail($sformatf("WINDOWS_SKIPPED rose by %0d after %s, the windows from chip-domain group %0d to %0d give %0d",
                     skipped_after - skipped_before, name, WITHDRAW_GROUP, taken_chip_group - 1, expect_skipped));
    if (!data[IRQ_SKIPPED] || !irq)
      fail($sformatf("IRQ_STATUS reads 0x%x and irq %b after %s, window-skipped bit enabled", data, irq, name));

    // interrupt cleared before the withdrawals
    u_axi.write(REG_IRQ_STATUS, 32'hF);
    u_axi.read(REG_IRQ_STATUS, data);
    wait_cycles(4);
    if (data[IRQ_SKIPPED] || irq)
      fail($sformatf("IRQ_STATUS reads 0x%x and irq %b after clearing it", data, irq));
    skipped_before = skipped_after;

    // Withdrawals, one in the work of each window. stop_req rises at the same clk_axi edge
    // after each completion and falls 1 to 12 cycles later, so that stop_pending falls on the
    // halt edge at the 11th and stop_ack rises for one cycle at the 12th. We do not ask while
    // the core waits for a group, because it then halts on the core edge between two clk_axi
    // edges, which no withdrawal can meet.
    rise_edge = halt_edge - WITHDRAW_ON_HALT - 1;
    first_window = int'(u_line.group_now());
    acked_offset = 0;
    for (int offset = 1; offset <= WITHDRAW_OFFSETS; offset++) begin
      window = first_window + offset - 1;
      complete_at_phase(window, halt_phase, complete_edge);
      repeat (rise_edge)
        @(posedge clk_axi);
      #(1.0);
      stop_req = 1;
      rise_cycle = core_cycle;
      high = 0;
      repeat (offset) begin
        @(posedge axi_sample);
        high += int'(stop_ack);
      end
      @(posedge clk_axi);
      #(1.0);
      stop_req = 0;
      fall_cycle = core_cycle;
      repeat (WITHDRAW_WATCH_CYCLES) begin
        @(posedge axi_sample);
        high += int'(stop_ack);
      end
      if (high > 0) begin
        disturb(rise_cycle, core_cycle);
        if (acked_offset == 0)
          acked_offset = offset;
      end

      u_axi.read(REG_WINDOWS_SKIPPED, skipped);
      u_axi.read(REG_IRQ_STATUS, data);
      $display("timeline: withdrawal %0d, window %0d: stop_req high for %0d clk_axi cycles from cycle %0d, stop_pending fell at cycle %0d, %s, stop_ack %s, WINDOWS_SKIPPED %0d, IRQ_STATUS 0x%x, irq %b",
               offset, window, offset, rise_cycle, fall_cycle + 2, halt_relation(offset - WITHDRAW_ON_HALT),
               pick(high > 0, $sformatf("rose for %0d cycle%s", high, pick(high > 1, "s", "")), "stayed low"), skipped,
               data, irq);
      if (high > 1)
        fail($sformatf("withdrawal %0d: stop_ack high for %0d clk_axi cycles, at most one allowed", offset, high));
      if (skipped != skipped_before)
        fail($sformatf("withdrawal %0d: WINDOWS_SKIPPED reads %0d, %0d before it", offset, skipped, skipped_before));
      if (data[IRQ_SKIPPED] || irq) begin
        fail($sformatf("withdrawal %0d: IRQ_STATUS reads 0x%x and irq %b", offset, data, irq));
        u_axi.write(REG_IRQ_STATUS, 32'hF);
      end
      skipped_before = skipped;
    end
    add_event(core_cycle, "withdrawals");

    // the aim, from the ports
    if (acked_offset != WITHDRAW_ON_HALT + 1)
      fail($sformatf("stop_ack rose first at %s, expected at withdrawal %0d, one clk_axi cycle after the halt edge",
                     pick(acked_offset > 0, $sformatf("withdrawal %0d", acked_offset), "no withdrawal"),
                     WITHDRAW_ON_HALT + 1));

    // the two windows after the last withdrawal out, then the counters in a stop
    while (u_line.group_now() < window + 3)
      @(posedge clk_core);
    wait_cycles(100);
    request_stop(ack_cycle);
    last_window = int'(u_line.group_now()) - 1;
    edge_near = u_line.group_last_cycle[last_window] + COUNTER_GUARD_CYCLES > core_cycle;
    check_counters_to(last_window, edge_near, WITHDRAW_GROUP, (restart_window < 0 ? WITHDRAW_GROUP : restart_window) - 1,
                      "end of the withdraw run", WITHDRAW_FILLER);
    wait_cycles(300);
    release_stop(release_cycle);
    print_windows();
  endtask

  // 16. Pilot pass after a long stop (review R11-6): stops of 1,024 and 2,049 groups asked for
  // once the waiting window's pilot pass is made, so that the window taken after the stop has
  // the same index modulo 1,024. Its descriptor has the same code, or another one after a
  // retune before the stop is acknowledged. Two of the same-code stops are made with another
  // seed written before the waiting window's jump and the case's seed written back in the
  // stop, so that a pilot pass and code state from before the stop would differ from the
  // restart window's own and the window after the blank window would come out bad.

  // stop case: first case group, 2,049 groups or 1,024, another code, another seed before it
  localparam int PILOT_STOPS = 5;
  localparam int PILOT_STOP_GROUP [PILOT_STOPS] = '{5, 10, 15, 19, 24};
  localparam bit PILOT_STOP_LONGER [PILOT_STOPS] = '{0, 0, 1, 0, 1};
  localparam bit PILOT_STOP_RETUNE [PILOT_STOPS] = '{0, 0, 0, 1, 1};
  localparam bit PILOT_STOP_SEED [PILOT_STOPS] = '{0, 1, 1, 0, 0};
  localparam logic [31:0] OTHER_SEED = 32'h2_5A5A;
  localparam int PILOT_RETUNE_TICK = 200;
  localparam int PILOT_RETUNE_TICKS = 20;

  // line groups lost in retunes, by which the chip domain's group numbers fall behind the line's
  int pilot_lost_groups;

  task automatic pilot_stop(input int number);
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    logic [31:0] skipped_before;
    logic [31:0] skipped_after;
    int stop_window;
    int filler_window;
    int filler_groups;
    int groups;
    int restart_window;
    int expect_restart;
    int first_burst;
    int burst;
    int held_code;
    int restart_code;
    int held_index;
    longint ack_ticks;
    bit retune;
    bit other_seed;
    string name;

    stop_window = PILOT_STOP_GROUP[number];
    retune = PILOT_STOP_RETUNE[number];
    other_seed = PILOT_STOP_SEED[number];
    filler_groups = PILOT_STOP_LONGER[number] ? 2048 : 1024;
    groups = filler_groups + (PILOT_STOP_LONGER[number] ? 1 : 0);
    filler_window = retune ? stop_window + 1 : stop_window;
    expect_restart = filler_window;
    held_code = (int'(case_phase()) + stop_window) % 512;
    held_index = (stop_window - pilot_lost_groups) % 1024;
    pilot_lost_groups += int'(retune);
    restart_code = (int'(case_phase()) + expect_restart) % 512;
    name = $sformatf("stop %0d (%0d groups, %s code, %s seed)", number + 1, groups, pick(retune, "another", "the same"),
                     pick(other_seed, "another", "the case's"));
    u_line.set_filler(longint'(filler_window) * GROUP_CHIPS, longint'(filler_groups) * GROUP_CHIPS);

    // another seed for the waiting window's jump, written once the window before it has its state
    if (other_seed) begin
      wait_line_tick(stop_window - 1, 300);
      u_axi.write(REG_SEED, OTHER_SEED);
    end

    // The stop is asked for once the waiting window's group has started, so the core makes its
    // jump and pilot pass before stop_ack. A retune in that group, after the pilot pass and
    // before the group's first word is written again, moves the line one group on.
    while (u_line.group_now() < stop_window)
      @(posedge clk_core);
    wait_cycles(100);
    u_axi.write(REG_IRQ_STATUS, 32'hF);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped_before);
    first_burst = u_decoder.bursts;
    fork
      begin
        request_stop(ack_cycle);
        ack_ticks = u_line.ticks_to_group(stop_window + 1);
      end
      if (retune) begin
        wait_line_tick(stop_window, PILOT_RETUNE_TICK);
        u_line.clock_stop();
        #(PILOT_RETUNE_TICKS * 61.035);
        write_code_phase(stop_window + 1);
        u_line.clock_start();
        finish_resume(stop_window + 1, $sformatf("%s: retune in group %0d, line back at group %0d", name, stop_window,
                                                 stop_window + 1));
      end
    join
    add_event(ack_cycle, $sformatf("%s: core stopped with window %0d waiting", name, stop_window));
    if (retune && ack_ticks <= 0)
      fail($sformatf("%s: stop_ack came after the line was back, so the pilot pass before the stop was not the one held",
                     name));
    if (!retune && u_line.filler_left <= longint'(filler_groups - 1) * GROUP_CHIPS)
      fail($sformatf("%s: stop_ack came after the first filler group", name));
    if (other_seed)
      u_axi.write(REG_SEED, config_words[0]);
    u_line.speed_filler();

    // release 40 chips into the group after the stop's last
    while (u_line.filler_left > 0)
      @(posedge clk_axi);
    while (u_line.ticks_to_group(expect_restart + (PILOT_STOP_LONGER[number] ? 1 : 0)) > -LONG_RELEASE_CHIP)
      @(posedge clk_core);
    release_stop(release_cycle);
    excuse(ack_cycle, release_cycle, 0);
    allow_zeros_after_skip(expect_restart);
    add_event(release_cycle, $sformatf("%s: core restart (%0d cycles)", name, release_cycle - ack_cycle));

    // The filler's last 128 chips repeat the end of the group before it, so after a retune the
    // restart window's 512 chips all came in the new chip-domain run
    if (retune) begin
      while (u_line.group_now() <= expect_restart)
        @(posedge clk_core);
      u_line.group_run[stop_window] = u_line.group_run[expect_restart];
    end

    // the restart window, the blank window after it and a good one
    while (u_line.group_now() < expect_restart + 3)
      @(posedge clk_core);
    wait_window(expect_restart + 2, 4000);
    map_windows(int'(u_line.group_now()) - 1);
    restart_window = -1;
    for (int g = expect_restart; g <= expect_restart + 1; g++)
      if (window_burst_of(g, first_burst) >= 0 && u_decoder.burst_zero[window_burst_of(g, first_burst)])
        if (restart_window < 0)
          restart_window = g;
    long_stop_windows(first_burst, restart_window, expect_restart, name);
    burst = window_burst_of(expect_restart + 2, first_burst);
    u_axi.read(REG_WINDOWS_SKIPPED, skipped_after);
    $display("timeline: %s: pilot pass before the stop for window %0d (index %0d in the scheduler) with code %0d; restart window %0d (index %0d) with code %0d, %s; window %0d after the blank window %s; WINDOWS_SKIPPED +%0d, expected +%0d",
             name, stop_window, held_index, held_code, restart_window, (expect_restart - pilot_lost_groups) % 1024,
             restart_code, pick(restart_code == held_code, "the same code",
             "another code"), expect_restart + 2, pick(burst >= 0 && !u_decoder.burst_zero[burst] && u_decoder.good(burst),
             "good", "not good"), skipped_after - skipped_before, filler_groups);
    if (restart_window != expect_restart)
      fail($sformatf("%s: restart window %0d, expected %0d, the window with the index of the one waiting at the stop",
                     name, restart_window, expect_restart));
    if (retune == (restart_code == held_code))
      fail($sformatf("%s: the restart window's code %0d was meant to %s the held pilot pass's %0d", name, restart_code,
                     pick(retune, "differ from", "equal"), held_code));
    if (skipped_after - skipped_before != filler_groups)
      fail($sformatf("%s: WINDOWS_SKIPPED rose by %0d, expected %0d", name, skipped_after - skipped_before,
                     filler_groups));
  endtask

  task automatic run_pilot_stop();
    longint unsigned ack_cycle;
    longint unsigned release_cycle;
    timeline = 1;
    pilot_lost_groups = 0;
    for (int k = 0; k < PILOT_STOPS; k++)
      pilot_stop(k);
    request_stop(ack_cycle);
    wait_cycles(300);
    release_stop(release_cycle);
    print_windows();
  endtask

  // The run starts after every block's own initial values are set
  initial begin
    #(1.0);
    test = "workload";
    if ($value$plusargs("test=%s", test))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 32'(seed) * 32'h9E37_79B9 + 1;
    channel_state = 32'(seed) * 32'h85EB_CA6B + 32'h2545_F491;
    case_name = "";
    if ($value$plusargs("case=%s", case_name))
      ;
    cases_folder = "tests/cases/";
    if ($value$plusargs("cases=%s", cases_folder))
      ;

    // every run but reset_sweep starts from por_n with traffic from the case
    if (case_name == "")
      case (test)
        "workload", "backpressure", "stop_restart", "restart_pilot", "bist", "long_stop", "axi_reset_stop", "long_phase",
        "withdraw", "pilot_stop":
          case_name = "workload";
        "echo": case_name = "echo";
        default: case_name = "restart";
      endcase
    load_case(case_name);
    first_good = read_first_good({cases_folder, case_name, "/README.rst"});
    if ($value$plusargs("first_good=%d", first_good))
      ;
    if (first_good < 1)
      fail($sformatf("no first good window in the README of case %s", case_name));
    if (test == "reset_sweep") begin
      #(20.0);
      power_on_reset(POR_MIN_NS);
    end else begin
      power_on_reset(320.0);
    end
    if (test != "reset_sweep" && test != "registers" && test != "scan_mode")
      start_traffic();

    case (test)
      "workload": run_workload();
      "stop_restart": run_stop_restart();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "registers": run_registers();
      "backpressure": run_backpressure();
      "bist": run_bist();
      "echo": run_echo();
      "review": run_review();
      "scan_mode": run_scan_mode();
      "restart_pilot": run_restart_pilot();
      "long_stop": run_long_stop();
      "axi_reset_stop": run_axi_reset_stop();
      "long_phase": run_long_phase();
      "withdraw": run_withdraw();
      "pilot_stop": run_pilot_stop();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (test != "workload" && test != "echo" && test != "scan_mode")
      check_windows();
    finish();
  end

endmodule
