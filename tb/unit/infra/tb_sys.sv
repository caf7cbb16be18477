// Clock and reset controller with the register block: AXI, soft resets, stop, monitors, BIST hold
`timescale 1ns/1ps

module tb_sys;
  import fde_pkg::*;

  // clocks, each can be stopped
  logic clk_core = 0, clk_axi = 0, clk_chip = 0, clk_sym = 0, clk_scan = 0;
  bit run_chip = 1, run_sym = 1;
  always #4.1665 clk_core = ~clk_core;
  always #8.333 clk_axi = ~clk_axi;
  initial begin #7.3; forever begin #30.5175; if (run_chip) clk_chip = ~clk_chip; else clk_chip = 0; end end
  bit sym_free = 0, sym_direct = 0, sym_direct_run = 0, sym_direct_busy = 0;
  initial begin #3.1; forever begin #10.4165; sym_free = run_sym ? ~sym_free : 0; if (!sym_direct) clk_sym = sym_free; end end
  always #20 clk_scan = ~clk_scan;

  // clk_sym under direct control: a cycle starts with its rising edge as soon as
  // sym_direct_run is set, and a stop takes effect once the cycle has ended low
  initial forever begin
    wait (sym_direct && sym_direct_run);
    sym_direct_busy = 1;
    clk_sym = 1;
    #10.4165;
    clk_sym = 0;
    #10.4165;
    sym_direct_busy = 0;
  end

  logic por_n = 1, test_mode = 0;
  initial #1 por_n = 0;   // asserted from a random start state
  logic stop_req = 0, stop_ack, stop_pending, core_idle;
  logic [3:0] soft_req;
  logic bist_en = 0;
  logic clk_core_m, clk_core_g, clk_axi_m, clk_chip_m, clk_sym_m;
  logic rst_core_n, rst_axi_n, rst_chip_n, rst_sym_n, rst_regs_n, rst_chip_por_n, rst_bist_n;
  logic core_run, chip_run, sym_run, sym_released, chip_clock_seen, sym_clock_seen, chip_restart;
  logic group_parity = 0;
  logic [31:0] idle_groups;
  logic idle_seen;

  fde_clkrst u_clkrst (.*);

  // AXI
  logic [11:0] axi_awaddr = 0, axi_araddr = 0;
  logic axi_awvalid = 0, axi_awready, axi_wvalid = 0, axi_wready, axi_bvalid, axi_bready = 0;
  logic axi_arvalid = 0, axi_arready, axi_rvalid, axi_rready = 0;
  logic [31:0] axi_wdata = 0, axi_rdata;
  logic [3:0] axi_wstrb = 0;
  logic [1:0] axi_bresp, axi_rresp;
  logic [31:0] windows_done = 0, windows_skipped = 0, windows_dropped = 0, symbols_discarded = 0, noise = 0;
  logic [3:0] est_shift, sym_shift;
  logic [17:0] seed;
  logic [8:0] code_phase;
  logic [NUM_CODES-1:0] code_enable;
  logic [NUM_CODES-1:0][5:0] code_sel;
  logic irq;

  fde_regs u_regs (.clk(clk_axi_m), .*);

  int errors = 0;
  `define CHECK(cond, msg) if (!(cond)) begin errors++; $display("ERROR %0t: %s", $time, msg); end

  // The simulator applies a level reset to a flip-flop only at an edge, so a
  // random start state may show until the first clk_axi edge in reset.
  bit checks_on = 0;
  initial #20 checks_on = 1;

  // ---------------------------------------------------------------- reset releases on their own clocks
  realtime edge_core, edge_axi, edge_chip, edge_sym;
  always @(posedge clk_core_m) edge_core = $realtime;
  always @(posedge clk_axi_m) edge_axi = $realtime;
  always @(posedge clk_chip_m) edge_chip = $realtime;
  always @(posedge clk_sym_m) edge_sym = $realtime;
  int releases [string];
  always @(posedge rst_core_n) if (!test_mode) begin releases["core"]++; `CHECK($realtime == edge_core, "rst_core_n released off clk_core") end
  always @(posedge rst_bist_n) if (!test_mode) begin releases["bist"]++; `CHECK($realtime == edge_core, "rst_bist_n released off clk_core") end
  always @(posedge rst_axi_n) if (!test_mode) begin releases["axi"]++; `CHECK($realtime == edge_axi, "rst_axi_n released off clk_axi") end
  always @(posedge rst_regs_n) if (!test_mode) begin releases["regs"]++; `CHECK($realtime == edge_axi, "rst_regs_n released off clk_axi") end
  always @(posedge rst_chip_n) if (!test_mode) begin releases["chip"]++; `CHECK($realtime == edge_chip, "rst_chip_n released off clk_chip") end
  always @(posedge rst_chip_por_n) if (!test_mode) begin releases["chip_por"]++; `CHECK($realtime == edge_chip, "rst_chip_por_n released off clk_chip") end
  always @(posedge rst_sym_n) if (!test_mode) begin releases["sym"]++; `CHECK($realtime == edge_sym, "rst_sym_n released off clk_sym") end

  // the symbol port may change only at a clk_sym edge, so the domain's reset asserts there too, por_n aside
  int sym_asserts = 0;
  always @(negedge rst_sym_n) if (!test_mode && por_n && checks_on) begin
    sym_asserts++;
    `CHECK($realtime == edge_sym, "rst_sym_n asserted off clk_sym")
  end

  // the core leaves reset on the second clk_core edge after its release flag rises
  always @(posedge u_clkrst.core_release) if (!test_mode) begin
    int e;
    e = 0;
    fork
      forever begin @(posedge clk_core_m); e++; end
      @(posedge rst_core_n);
    join_any
    disable fork;
    `CHECK(e == 2, $sformatf("rst_core_n released %0d clk_core edges after its flag", e))
  end

  // The chip domain leaves reset two clk_chip edges after its clock flag rises
  // and at the 4th or 5th edge after its soft reset or BIST request ends,
  // whichever comes later. After por_n the request synchronizer is held until
  // rst_chip_por_n rises, so the request counts from there when that is later.
  int chip_edges = 0, chip_flag_edge = 0, chip_request_edge = 0;
  always @(posedge clk_chip_m) chip_edges++;
  always @(posedge u_clkrst.chip_release) chip_flag_edge = chip_edges;
  always @(posedge u_clkrst.chip_request_n) chip_request_edge = chip_edges;
  always @(posedge rst_chip_por_n) chip_request_edge = chip_edges;
  always @(posedge rst_chip_n) if (!test_mode) begin
    int after_flag, after_request;
    after_flag = chip_edges - chip_flag_edge;
    after_request = chip_edges - chip_request_edge;
    `CHECK(after_flag >= 2 && after_request >= 4 && (after_flag == 2 || after_request <= 5),
           $sformatf("rst_chip_n released %0d clk_chip edges after its flag and %0d after its request", after_flag, after_request))
  end

  // chip soft reset and BIST while clk_chip runs: reset on the 2nd or 3rd
  // clk_chip edge after the request is taken, then chip_run low within 3 clk_axi cycles
  int chip_requests_timed = 0;
  always @(negedge u_clkrst.chip_request_n) if (!test_mode && checks_on && rst_axi_n && rst_chip_n && chip_clock_seen) begin
    realtime taken;
    int e;
    chip_requests_timed++;
    taken = $realtime;
    e = 0;
    fork
      forever begin @(posedge clk_chip_m); e++; end
      @(negedge rst_chip_n);
    join_any
    disable fork;
    `CHECK((e == 2 || e == 3) && $realtime == edge_chip && $realtime - taken <= 184.0,
           $sformatf("rst_chip_n asserted %0.3f ns after the request, at clk_chip edge %0d, %0.3f ns after the edge",
                     $realtime - taken, e, $realtime - edge_chip))
    e = 0;
    fork
      forever begin @(posedge clk_axi_m); e++; end
      wait (!chip_run);
    join_any
    disable fork;
    `CHECK(e <= 3, $sformatf("chip_run low %0d clk_axi edges after the chip reset", e))
  end

  // A request of the symbol domain's reset, by its soft reset or the clock
  // monitor, must reach the domain: rst_sym_n falls by the 3rd clk_sym edge
  // after the request flag falls. From the request on, the write side
  // (sym_released) may take the domain as released only once rst_sym_n has
  // fallen, and STATUS (sym_run) only once it has fallen and risen again.
  string sym_case = "";
  bit sym_pending = 0, sym_reset_seen = 0;
  int sym_request_edges = -1;
  int sym_requests = 0, sym_requests_running = 0;
  realtime sym_request_time;

  always @(negedge u_clkrst.sym_release) if (!test_mode && por_n && checks_on) begin
    sym_requests++;
    sym_request_time = $realtime;
    if (!sym_pending) sym_reset_seen = !rst_sym_n;
    sym_pending = 1;
    if (rst_sym_n && sym_request_edges < 0) sym_request_edges = 0;
    if (sym_direct && sym_direct_run) sym_requests_running++;
    #0.5;
    `CHECK(!sym_run && !sym_released, $sformatf("%s: sym_run %0d sym_released %0d at the symbol reset request",
                                                sym_case, sym_run, sym_released))
  end

  always @(negedge rst_sym_n) begin
    sym_reset_seen = sym_pending;
    sym_request_edges = -1;
  end

  always @(posedge rst_sym_n) if (sym_pending && sym_reset_seen) sym_pending = 0;

  always @(posedge clk_sym_m) if (!test_mode && sym_request_edges >= 0) begin
    sym_request_edges++;
    #0.5;
    if (sym_request_edges >= 3 && rst_sym_n) begin
      errors++;
      $display("ERROR %0.3f ns: %s: rst_sym_n still high %0d clk_sym edges after the request at %0.3f ns", $realtime, sym_case,
               sym_request_edges, sym_request_time);
      sym_request_edges = -1;
    end
  end

  always @(posedge sym_run) if (!test_mode && checks_on && sym_pending) begin
    errors++;
    $display("ERROR %0.3f ns: %s: sym_run rose after the request at %0.3f ns with rst_sym_n not yet %s", $realtime,
             sym_case, sym_request_time, sym_reset_seen ? "released" : "asserted");
  end

  always @(posedge sym_released) if (!test_mode && checks_on && sym_pending && !sym_reset_seen) begin
    errors++;
    $display("ERROR %0.3f ns: %s: sym_released rose after the request at %0.3f ns with rst_sym_n not yet asserted",
             $realtime, sym_case, sym_request_time);
  end

  // ---------------------------------------------------------------- core model on the gated clock
  // Runs jobs; with stop_pending seen and no job left it reports idle and starts nothing.
  int work_left;
  int core_edges;
  always @(posedge clk_core_g or negedge rst_core_n) begin
    if (!rst_core_n) begin
      work_left <= 0;
      core_idle <= 0;
    end else begin
      core_edges++;
      if (stop_pending) begin
        if (work_left > 0) work_left <= work_left - 1;
        core_idle <= (work_left <= 1);
      end else begin
        core_idle <= 0;
        work_left <= (work_left > 0) ? work_left - 1 : 20 + ($urandom % 200);
      end
    end
  end
  // the gate may only be closed with the core idle and no job left
  always @(posedge clk_axi) if (stop_ack && rst_core_n) begin
    `CHECK(core_idle && work_left == 0, $sformatf("core stopped while busy: idle %0d work %0d pending %0d rst %0d", core_idle, work_left, stop_pending, rst_core_n))
  end

  // ---------------------------------------------------------------- AXI port checks
  logic [31:0] rdata_hold;
  logic bvalid_last = 0, rvalid_last = 0, bready_last = 0, rready_last = 0;
  always @(posedge clk_axi) if (checks_on) begin
    if (!rst_regs_n || !rst_axi_n) begin
      `CHECK(!axi_awready && !axi_wready && !axi_arready, "ready high while the register block is in reset")
    end
    if (bvalid_last && !bready_last && rst_axi_n) `CHECK(axi_bvalid, "bvalid dropped without handshake")
    if (rvalid_last && !rready_last && rst_axi_n) `CHECK(axi_rvalid && axi_rdata == rdata_hold, "rvalid or rdata changed without handshake")
    `CHECK(axi_bresp == 0 && axi_rresp == 0, "response not OKAY")
    bvalid_last = axi_bvalid; rvalid_last = axi_rvalid; bready_last = axi_bready; rready_last = axi_rready;
    rdata_hold = axi_rdata;
  end

  // soft_req must come exactly in the cycle after the B handshake
  realtime b_handshake = -100;
  logic [3:0] soft_seen = 0;
  always @(posedge clk_axi) if (checks_on) begin
    if (soft_req != 0) begin
      soft_seen |= soft_req;
      `CHECK($realtime - b_handshake > 16.0 && $realtime - b_handshake < 17.0, "soft_req not in the cycle after the B handshake")
    end
    if (axi_bvalid && axi_bready) b_handshake = $realtime;
  end

  task automatic gap(input int n);
    repeat (n) @(posedge clk_axi);
    #1;
  endtask

  // order 0: AW and W together, 1: AW first, 2: W first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                           input int order = 0, input int bdelay = 0);
    fork
      begin
        if (order == 2) gap(3);
        axi_awvalid = 1; axi_awaddr = addr;
        forever begin @(negedge clk_axi); if (axi_awready) break; end
        @(posedge clk_axi); #1; axi_awvalid = 0; axi_awaddr = $urandom;
      end
      begin
        if (order == 1) gap(3);
        axi_wvalid = 1; axi_wdata = data; axi_wstrb = strb;
        forever begin @(negedge clk_axi); if (axi_wready) break; end
        @(posedge clk_axi); #1; axi_wvalid = 0; axi_wdata = $urandom;
      end
    join
    if (bdelay > 0) gap(bdelay);
    axi_bready = 1;
    forever begin @(negedge clk_axi); if (axi_bvalid) break; end
    @(posedge clk_axi); #1; axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input int rdelay = 0);
    axi_arvalid = 1; axi_araddr = addr;
    forever begin @(negedge clk_axi); if (axi_arready) break; end
    @(posedge clk_axi); #1; axi_arvalid = 0; axi_araddr = $urandom;
    if (rdelay > 0) gap(rdelay);
    axi_rready = 1;
    forever begin @(negedge clk_axi); if (axi_rvalid) break; end
    data = axi_rdata;
    @(posedge clk_axi); #1; axi_rready = 0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] d;
    axi_read(addr, d, $urandom % 3);
    if (d !== value) begin errors++; $display("ERROR %0t: %s: read %h at %h, expected %h", $time, what, d, addr, value); end
  endtask

  // ---------------------------------------------------------------- register model
  typedef struct { logic [11:0] addr; logic [31:0] mask; logic [31:0] reset; } reg_t;
  reg_t rw_regs [$];
  logic [31:0] model [logic [11:0]];

  task automatic model_reset();
    foreach (rw_regs[i]) model[rw_regs[i].addr] = rw_regs[i].reset;
  endtask

  task automatic check_all(input string what);
    foreach (rw_regs[i]) expect_read(rw_regs[i].addr, model[rw_regs[i].addr], what);
    `CHECK(est_shift == model[12'h014][3:0] && sym_shift == model[12'h01C][3:0]
           && seed == model[12'h020][17:0] && code_phase == model[12'h024][8:0]
           && code_enable == model[12'h028][NUM_CODES-1:0], {what, ": register outputs differ from the model"})
    for (int j = 0; j < NUM_CODES; j++) `CHECK(code_sel[j] == model[12'h040 + 12'(4 * j)][5:0], {what, ": code_sel output"})
  endtask

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // ---------------------------------------------------------------- tasks
  task automatic wait_axi(input int n);
    repeat (n) @(posedge clk_axi);
    #1;
  endtask

  // time a domain reset: from its release flag dropping to rising, in clk_axi cycles
  task automatic soft_reset_check(input int bit_index, input string name);
    realtime t_assert, t_release;
    int other_core, other_chip, other_sym, other_regs;
    other_core = releases["core"]; other_chip = releases["chip"]; other_sym = releases["sym"]; other_regs = releases["regs"];
    fork
      axi_write(12'h004, 32'(1 << bit_index));
      begin
        case (bit_index)
          0: @(negedge u_clkrst.core_release);
          1: @(negedge u_clkrst.chip_request_n);
          2: @(negedge u_clkrst.sym_release);
          3: @(negedge u_clkrst.regs_release);
        endcase
        t_assert = $realtime;
        `CHECK(t_assert > b_handshake, {name, " soft reset started before the B handshake"})
        case (bit_index)
          0: @(posedge u_clkrst.core_release);
          1: @(posedge u_clkrst.chip_request_n);
          2: @(posedge u_clkrst.sym_release);
          3: @(posedge u_clkrst.regs_release);
        endcase
        t_release = $realtime;
      end
    join
    `CHECK(t_release - t_assert > 16 * 16.666 - 0.1 && t_release - t_assert < 16 * 16.666 + 0.1,
           $sformatf("%s soft reset request held %0.3f ns, not 16 clk_axi cycles", name, t_release - t_assert))
    case (bit_index)
      0: `CHECK(!rst_core_n, "rst_core_n not asserted by the core soft reset")
      1: `CHECK(!rst_chip_n, "rst_chip_n not asserted by the chip soft reset")
      2: `CHECK(!rst_sym_n, "rst_sym_n not asserted by the symbol soft reset")
      3: `CHECK(!rst_regs_n, "rst_regs_n not asserted by the AXI soft reset")
    endcase
    wait_axi(bit_index == 1 ? 20 : 12);
    `CHECK(rst_core_n && rst_chip_n && rst_sym_n && rst_regs_n, {name, " soft reset: a domain still in reset"})
    `CHECK(releases["core"] == other_core + (bit_index == 0), {name, " soft reset: core reset count"})
    `CHECK(releases["chip"] == other_chip + (bit_index == 1), {name, " soft reset: chip reset count"})
    `CHECK(releases["sym"] == other_sym + (bit_index == 2), {name, " soft reset: symbol reset count"})
    `CHECK(releases["regs"] == other_regs + (bit_index == 3), {name, " soft reset: register reset count"})
  endtask

  // clk_sym under direct control, entered and left on the free clock's own edges
  task automatic sym_direct_on();
    @(negedge clk_sym);
    sym_direct = 1;
    #10.4165;
    sym_direct_run = 1;
  endtask

  task automatic sym_direct_off();
    sym_direct_run = 0;
    wait (!sym_direct_busy);
    @(posedge sym_free);
    sym_direct = 0;
    clk_sym = sym_free;
  endtask

  task automatic sym_stop_idle();
    sym_direct_run = 0;
    wait (!sym_direct_busy);
  endtask

  // one rising edge at the given time, the clock stopped after its cycle
  task automatic sym_edge_at(input realtime at);
    #(at - $realtime);
    sym_direct_run = 1;
    @(posedge clk_sym);
    sym_direct_run = 0;
  endtask

  // clk_sym running again: the domain must be back within 100 clk_axi cycles
  task automatic sym_settle();
    int k;
    wait_axi(6);
    for (k = 0; k < 100; k++) begin
      if (!sym_pending && rst_sym_n && sym_run && sym_released && sym_clock_seen) break;
      wait_axi(1);
    end
    `CHECK(k < 100, $sformatf("%s: the symbol domain did not run again", sym_case))
    wait_axi(4);
  endtask

  // A gap from the last rising edge, placed the given time after a clk_axi
  // edge, to the first edge after it
  task automatic sym_gap(input int cycles, input real phase, input real extra);
    realtime last;
    sym_stop_idle();
    @(posedge clk_axi);
    last = $realtime + phase;
    sym_edge_at(last);
    #(last + cycles * 16.666 + extra - $realtime);
    sym_direct_run = 1;
    sym_settle();
  endtask

  // The monitor requests the reset, then clk_sym returns for a single rising
  // edge, which cannot reset the domain, and stops again for the given number
  // of clk_axi cycles before it runs for good.
  task automatic sym_single_edge(input int stop_cycles, input real phase, input int pause_cycles);
    realtime last, single;
    int asserts;
    sym_stop_idle();
    @(posedge clk_axi);
    last = $realtime + 2.0;
    sym_edge_at(last);
    #(last + stop_cycles * 16.666 - $realtime);
    `CHECK(!u_clkrst.sym_release && !sym_run && rst_sym_n, $sformatf("%s: no reset request with clk_sym stopped", sym_case))
    asserts = sym_asserts;
    @(posedge clk_axi);
    single = $realtime + phase;
    sym_edge_at(single);
    #(single + pause_cycles * 16.666 - $realtime);
    sym_direct_run = 1;
    sym_settle();
    `CHECK(sym_asserts > asserts, $sformatf("%s: rst_sym_n never asserted", sym_case))
  endtask

  logic [31:0] d;
  int n;

  initial begin
    // register table
    rw_regs.push_back('{12'h010, 32'h0000_000F, 32'h0});
    rw_regs.push_back('{12'h014, 32'h0000_000F, 32'h3});
    rw_regs.push_back('{12'h018, 32'h0, 32'h0});
    rw_regs.push_back('{12'h01C, 32'h0000_000F, 32'h5});
    rw_regs.push_back('{12'h020, 32'h0003_FFFF, 32'h1});
    rw_regs.push_back('{12'h024, 32'h0000_01FF, 32'h0});
    rw_regs.push_back('{12'h028, 32'((64'(1) << NUM_CODES) - 1), 32'((64'(1) << NUM_CODES) - 1)});
    for (int j = 0; j < NUM_CODES; j++) rw_regs.push_back('{12'h040 + 12'(4 * j), 32'h3F, 32'(j)});
    model_reset();

    // power-on reset, 250 ns with every clock running
    #250;
    por_n = 1;

    // The chip domain is last, at most six clk_chip edges after por_n (its
    // por synchronizer, then the monitor or the request synchronizer), and
    // chip_run follows two clk_axi edges later.
    wait_axi(25);
    `CHECK(rst_core_n && rst_axi_n && rst_chip_n && rst_sym_n && rst_regs_n && rst_chip_por_n && rst_bist_n, "a domain still in reset after por_n")
    `CHECK(chip_clock_seen && sym_clock_seen && core_run && chip_run && sym_run, "status after por_n")
    `CHECK(!irq && stop_ack == 0, "irq or stop_ack after reset")
    `CHECK(!$isunknown({stop_ack, stop_pending, clk_core_g, rst_core_n, rst_axi_n, rst_chip_n, rst_sym_n, rst_regs_n,
                        rst_chip_por_n, rst_bist_n, core_run, chip_run, sym_run, chip_clock_seen, sym_clock_seen,
                        chip_restart, soft_req, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                        axi_rvalid, axi_rdata, axi_rresp, est_shift, sym_shift, seed, code_phase,
                        code_enable, code_sel, irq}), "unknown output after reset")
    `CHECK(stop_ack == 0, "core gate closed after reset")

    // reset values, ID, unmapped, STATUS
    expect_read(12'h000, 32'h4644_0150, "ID");
    expect_read(12'h004, 32'h0, "SOFT_RESET reads 0");
    expect_read(12'h00C, 32'h0, "IRQ_STATUS after power-up, the chip domain's start is no restart");
    check_all("reset values");
    for (int i = 0; i < 6; i++) begin
      logic [11:0] a;
      a = (i == 0) ? 12'h02C : (i == 1) ? 12'h03C : (i == 2) ? 12'h040 + 12'(4 * NUM_CODES) : (i == 3) ? 12'h0FC : (i == 4) ? 12'h114 : 12'hFFC;
      expect_read(a, 32'h0, "unmapped read");
      axi_write(a, 32'hFFFF_FFFF, 4'hF, i % 3);
    end
    check_all("after unmapped writes");
    expect_read(12'h008, 32'h3E, "STATUS running");

    // read-only registers ignore writes; counters read directly
    windows_done = 32'h1234_5678; noise = 32'h0BAD_F00D;
    axi_write(12'h100, 32'h0); axi_write(12'h110, 32'h0); axi_write(12'h000, 32'h0);
    expect_read(12'h100, 32'h1234_5678, "WINDOWS_DONE");
    expect_read(12'h110, 32'h0BAD_F00D, "NOISE");
    expect_read(12'h000, 32'h4644_0150, "ID after write");

    // random writes with strobes in all three orders
    for (int k = 0; k < 300; k++) begin
      int i;
      logic [31:0] v;
      logic [3:0] strb;
      i = $urandom % rw_regs.size();
      v = $urandom; strb = $urandom;
      axi_write(rw_regs[i].addr, v, strb, k % 3, $urandom % 3);
      model[rw_regs[i].addr] = (model[rw_regs[i].addr] & ~(strobe_mask(strb) & rw_regs[i].mask)) | (v & strobe_mask(strb) & rw_regs[i].mask);
      if (k % 10 == 0) expect_read(rw_regs[i].addr, model[rw_regs[i].addr], "random write");
    end
    check_all("after random writes");

    // a master that sends the next write's data before the first address: one W is held at a time
    for (int k = 0; k < 3; k++) begin
      logic [31:0] v1, v2;
      v1 = $urandom; v2 = $urandom;
      fork
        begin
          axi_wvalid = 1; axi_wdata = v1; axi_wstrb = 4'hF;
          forever begin @(negedge clk_axi); if (axi_wready) break; end
          @(posedge clk_axi); #1; axi_wdata = v2;
          forever begin @(negedge clk_axi); if (axi_wready) break; end
          @(posedge clk_axi); #1; axi_wvalid = 0;
        end
        begin
          gap(4 + k);
          axi_awvalid = 1; axi_awaddr = 12'h020;
          forever begin @(negedge clk_axi); if (axi_awready) break; end
          @(posedge clk_axi); #1; axi_awaddr = 12'h024;
          forever begin @(negedge clk_axi); if (axi_awready) break; end
          @(posedge clk_axi); #1; axi_awvalid = 0;
        end
        begin
          axi_bready = 1;
          for (int b = 0; b < 2; b++) begin
            forever begin @(negedge clk_axi); if (axi_bvalid) break; end
            @(posedge clk_axi); #1;
          end
          axi_bready = 0;
        end
      join
      model[12'h020] = v1 & 32'h3FFFF;
      model[12'h024] = v2 & 32'h1FF;
      expect_read(12'h020, model[12'h020], "first of two early W");
      expect_read(12'h024, model[12'h024], "second of two early W");
    end

    // a read and a write in the same cycle: the read returns the new value
    for (int order = 0; order < 3; order++) begin
      logic [31:0] v;
      v = $urandom;
      fork
        axi_write(12'h020, v, 4'hF, order);
        begin
          if (order == 1) gap(3);   // AR with the last of AW and W
          if (order == 2) gap(3);
          axi_read(12'h020, d);
        end
      join
      model[12'h020] = v & 32'h3FFFF;
      `CHECK(d == model[12'h020], $sformatf("read beside a write returned %h, expected %h (order %0d)", d, model[12'h020], order))
    end

    // interrupts: counter steps set status, a clear to 0 does not, W1C with strobes, irq registered
    axi_write(12'h010, 32'hF);
    model[12'h010] = 32'hF;
    @(posedge clk_core); #0.5; windows_skipped = 1;
    @(posedge clk_core); #0.5; windows_dropped = 1;
    @(posedge clk_core); #0.5; symbols_discarded = 1;
    wait_axi(3);
    `CHECK(irq, "irq after counter events")
    expect_read(12'h00C, 32'hB, "IRQ_STATUS after counter steps");
    axi_write(12'h00C, 32'hF, 4'hE);
    expect_read(12'h00C, 32'hB, "IRQ_STATUS unchanged without strobe 0");
    axi_write(12'h00C, 32'h1);
    expect_read(12'h00C, 32'hA, "IRQ_STATUS bit 0 cleared");
    axi_write(12'h00C, 32'hA);
    expect_read(12'h00C, 32'h0, "IRQ_STATUS all cleared");
    wait_axi(2);
    `CHECK(!irq, "irq after clear")
    // steps of two core cycles, one each core edge, both seen
    for (int k = 0; k < 40; k++) begin @(posedge clk_core); #0.5; windows_skipped++; end
    wait_axi(2);
    expect_read(12'h00C, 32'h1, "IRQ_STATUS after fast steps");
    axi_write(12'h00C, 32'h1);
    for (int k = 0; k < 20; k++) begin
      @(posedge clk_core); #0.5; windows_skipped++;
      wait_axi(3);
      expect_read(12'h00C, 32'h1, "IRQ_STATUS after one step");
      axi_write(12'h00C, 32'h1);
    end
    // two steps inside one clk_axi cycle
    for (int k = 0; k < 10; k++) begin
      @(posedge clk_axi); #0.5; windows_skipped++;
      @(posedge clk_core); #0.5; windows_skipped++;
      wait_axi(3);
      expect_read(12'h00C, 32'h1, "IRQ_STATUS after a double step");
      axi_write(12'h00C, 32'h1);
    end
    windows_skipped = 0; windows_dropped = 0; symbols_discarded = 0;
    wait_axi(3);
    expect_read(12'h00C, 32'h0, "counter clear is no event");
    axi_write(12'h010, 32'h4);
    model[12'h010] = 32'h4;
    @(posedge clk_core); #0.5; windows_skipped = 5;
    wait_axi(3);
    `CHECK(!irq, "irq from a disabled bit")
    axi_write(12'h00C, 32'h1);

    // soft resets of each domain on its own
    soft_reset_check(0, "core");
    soft_reset_check(1, "chip");
    soft_reset_check(2, "symbol");
    expect_read(12'h00C, 32'h4, "chip soft reset is a chip restart");
    axi_write(12'h00C, 32'h4);
    `CHECK(soft_seen == 4'h7, "soft_req bits seen")
    check_all("register file kept through the domain soft resets");

    // stop handshake
    stop_req = 1;
    wait (stop_ack);
    wait_axi(2);
    n = core_edges;
    expect_read(12'h008, 32'h7F, "STATUS stopped");
    wait_axi(200);
    `CHECK(core_edges == n, "core clock ran while stopped")
    stop_req = 0;
    wait_axi(3);
    `CHECK(!stop_ack && core_edges > n, "core did not restart")

    // DR-09: the AXI soft reset during a core stop, then an access in the first cycle after it ends
    stop_req = 1;
    wait (stop_ack);
    axi_write(12'h020, 32'h5555_AAAA);
    axi_write(12'h010, 32'hF);
    n = core_edges;
    fork
      soft_reset_check(3, "AXI");
      begin
        @(posedge rst_regs_n);
        #1;   // first cycle after the reset ends: write and read at once
        fork
          axi_write(12'h014, 32'h9);
          begin axi_read(12'h01C, d); end
        join
        `CHECK(d == 32'h5, $sformatf("SYM_SHIFT after the AXI soft reset reads %h", d))
      end
    join
    model_reset();
    model[12'h014] = 32'h9;
    fork
      axi_write(12'h004, 32'h8);
      begin axi_read(12'h000, d, 30); end
    join
    `CHECK(d == 32'h4644_0150, "read in flight across the AXI soft reset")
    wait (rst_regs_n);
    wait_axi(1);
    expect_read(12'h014, 32'h3, "EST_SHIFT after the second AXI soft reset");
    axi_write(12'h014, 32'h9);
    `CHECK(stop_ack && core_edges == n, "core stop lost in the AXI soft reset")
    `CHECK(chip_clock_seen && sym_clock_seen, "clock monitors reset by the AXI soft reset")
    check_all("after AXI soft reset");
    expect_read(12'h010, 32'h0, "IRQ_ENABLE cleared by the AXI soft reset");
    stop_req = 0;
    wait_axi(3);

    // stop_req held through a core reset: the gate opens, then the stop proceeds again
    stop_req = 1;
    wait (stop_ack);
    fork
      axi_write(12'h004, 32'h1);
      begin
        @(negedge rst_core_n);
        wait_axi(2);
        `CHECK(!stop_ack, "core reset did not open the gate")
        n = core_edges;
        @(posedge rst_core_n);
        `CHECK(!stop_ack, "stop_ack during the core reset")
      end
    join
    wait (stop_ack);
    `CHECK(stop_req && rst_core_n, "stop after the core reset")
    stop_req = 0;
    wait_axi(3);
    `CHECK(!stop_ack, "stop_ack after release")

    // stop_req raised during a core reset
    fork
      axi_write(12'h004, 32'h1);
      begin @(negedge rst_core_n); wait_axi(3); stop_req = 1; end
    join
    wait (!rst_core_n);
    wait (rst_core_n);
    wait (stop_ack);
    stop_req = 0;
    wait_axi(3);

    // chip clock stopped and restarted, twice; symbol clock likewise
    axi_write(12'h00C, 32'hF);
    for (int k = 0; k < 2; k++) begin
      realtime t_stop;
      run_chip = 0;
      t_stop = $realtime;
      wait (!chip_clock_seen);
      `CHECK($realtime - t_stop < 12 * 16.666, "chip clock loss seen late")
      `CHECK($realtime - t_stop > 5 * 16.666, "chip clock loss seen early")
      wait_axi(2);
      `CHECK(!rst_chip_n && rst_chip_por_n, "chip domain not in reset with its clock stopped")
      expect_read(12'h008, 32'h2A, "STATUS with the chip clock stopped");
      wait_axi(50 + $urandom % 50);
      run_chip = 1;
      n = 0;
      fork
        forever begin @(posedge clk_chip); n++; end
        wait (rst_chip_n);
      join_any
      disable fork;
      $display("chip domain left reset on the clk_chip edge %0d after the clock returned", n);
      `CHECK(n == 3 || n == 4, "chip release edge count")
      wait_axi(4);
      expect_read(12'h008, 32'h3E, "STATUS after the chip clock returned");
      expect_read(12'h00C, 32'h4, "chip restart event");
      axi_write(12'h00C, 32'h4);

      run_sym = 0;
      t_stop = $realtime;
      wait (!sym_clock_seen);
      `CHECK($realtime - t_stop < 12 * 16.666, "symbol clock loss seen late")
      `CHECK($realtime - t_stop > 8 * 16.666, "symbol clock loss seen early")
      wait_axi(2);
      `CHECK(rst_sym_n && !sym_released, "symbol domain reset or not requested with its clock stopped")
      expect_read(12'h008, 32'h16, "STATUS with the symbol clock stopped");
      wait_axi(30 + $urandom % 50);
      run_sym = 1;
      n = 0;
      fork
        forever begin @(posedge clk_sym); n++; end
        wait (!rst_sym_n);
      join_any
      disable fork;
      $display("symbol domain reset on the clk_sym edge %0d after the clock returned", n);
      `CHECK(n == 2, "symbol reset edge count")
      n = 0;
      fork
        forever begin @(posedge clk_sym); n++; end
        wait (rst_sym_n);
      join_any
      disable fork;
      $display("symbol domain left reset %0d clk_sym edges later", n);
      `CHECK(n == 3 || n == 4, "symbol release edge count")
      wait_axi(4);
      expect_read(12'h008, 32'h3E, "STATUS after the symbol clock returned");
      expect_read(12'h00C, 32'h0, "no chip restart from the symbol clock");
    end

    // clk_sym back for one edge after the monitor's request, then stopped for
    // 5 cycles (no new request) or for 12 and more (a new one)
    sym_direct_on();
    wait_axi(20);
    n = 0;
    for (int pause = 0; pause < 3; pause++)
      for (int phase = 0; phase < 4; phase++) begin
        int pause_cycles;
        pause_cycles = (pause == 0) ? 5 : (pause == 1) ? 12 : 20;
        sym_case = $sformatf("single clk_sym edge %0.1f ns after clk_axi, then %0d cycles stopped", 0.5 + 4.1 * phase,
                             pause_cycles);
        sym_single_edge(12 + n % 9, 0.5 + 4.1 * phase, pause_cycles);
        n++;
      end

    // clk_sym gaps of 8 to 11 cycles in 1 ns steps, the last edge at four
    // phases of clk_axi, so that the clock returns as the monitor trips
    n = sym_requests_running;
    for (int cycles = 8; cycles <= 11; cycles++)
      for (int phase = 0; phase < 4; phase++)
        for (int extra = 0; extra < 17; extra++) begin
          sym_case = $sformatf("clk_sym gap of %0d cycles and %0d ns, last edge %0.1f ns after clk_axi", cycles, extra,
                               0.3 + 4.2 * phase);
          sym_gap(cycles, 0.3 + 4.2 * phase, real'(extra));
        end
    sym_case = "";
    $display("symbol reset requests with clk_sym running again: %0d", sym_requests_running - n);
    `CHECK(sym_requests_running - n >= 4, "too few monitor requests with clk_sym already back")
    sym_direct_off();
    wait_axi(20);
    `CHECK(rst_sym_n && sym_run && sym_released, "symbol domain after the direct clk_sym cases")

    // BIST holds the core and chip domains in reset; leaving it is a chip restart
    @(posedge clk_core); #0.5; bist_en = 1;
    wait_axi(3);
    `CHECK(!rst_core_n && rst_sym_n && rst_regs_n && rst_bist_n, "BIST reset hold")
    wait_axi(100);
    `CHECK(!rst_core_n && !rst_chip_n, "BIST reset hold of the core and chip domains")
    @(posedge clk_core); #0.5; bist_en = 0;
    wait (rst_core_n && rst_chip_n);
    wait_axi(4);
    expect_read(12'h00C, 32'h4, "chip restart after BIST");

    // all four soft resets together
    axi_write(12'h020, 32'h1234);
    fork
      axi_write(12'h004, 32'hF);
      begin
        @(negedge u_clkrst.regs_release);
        `CHECK(!u_clkrst.core_release && !u_clkrst.chip_request_n && !u_clkrst.sym_release, "soft resets not together")
      end
    join
    wait (rst_regs_n && rst_core_n && rst_chip_n && rst_sym_n);
    #1;
    expect_read(12'h01C, 32'h5, "SYM_SHIFT after all soft resets");
    axi_write(12'h00C, 32'hF);

    // por_n in mid-transfer: a read waits for rready when por_n falls
    axi_arvalid = 1; axi_araddr = 12'h000;
    forever begin @(negedge clk_axi); if (axi_arready) break; end
    @(posedge clk_axi); #1; axi_arvalid = 0;
    wait_axi(2 + $urandom % 3);
    #($urandom % 16);
    por_n = 0;
    #1;
    `CHECK(!axi_rvalid && !axi_awready && !axi_wready && !axi_arready && !axi_bvalid, "AXI outputs not cleared by por_n")
    #250;
    por_n = 1;
    @(posedge rst_regs_n);
    #1;
    expect_read(12'h000, 32'h4644_0150, "ID in the first cycle after por_n");
    wait (rst_core_n && rst_chip_n && rst_sym_n);
    wait_axi(4);
    expect_read(12'h00C, 32'h0, "IRQ_STATUS after the second por_n");

    // test mode: scan clock on every root, resets from por_n
    wait_axi(5);
    run_chip = 0; run_sym = 0;
    test_mode = 1;
    for (int k = 0; k < 20; k++) begin
      if (k % 2) @(posedge clk_scan); else @(negedge clk_scan);
      #1;
      `CHECK(clk_core_m == clk_scan && clk_axi_m == clk_scan && clk_chip_m == clk_scan && clk_sym_m == clk_scan && clk_core_g == clk_scan, "test clocks")
    end
    por_n = 0;
    #1;
    `CHECK(!rst_core_n && !rst_axi_n && !rst_chip_n && !rst_sym_n && !rst_regs_n && !rst_chip_por_n && !rst_bist_n, "test-mode resets follow por_n")
    por_n = 1;
    #1;
    `CHECK(rst_core_n && rst_axi_n && rst_chip_n && rst_sym_n && rst_regs_n && rst_chip_por_n && rst_bist_n, "test-mode resets follow por_n high")

    `CHECK(releases["core"] >= 5 && releases["chip"] >= 4 && releases["sym"] >= 3 && releases["regs"] >= 2, "too few reset releases seen")
    `CHECK(sym_asserts >= 3, $sformatf("only %0d symbol reset assertions timed", sym_asserts))
    `CHECK(chip_requests_timed >= 3, $sformatf("only %0d chip requests timed", chip_requests_timed))
    $display("releases: core %0d chip %0d sym %0d regs %0d axi %0d bist %0d chip_por %0d; chip requests timed %0d",
             releases["core"], releases["chip"], releases["sym"], releases["regs"], releases["axi"], releases["bist"],
             releases["chip_por"], chip_requests_timed);
    if (errors == 0) $display("tb_sys PASS");
    else $error("tb_sys FAIL %0d errors", errors);
    $finish;
  end

  initial begin #2ms; $display("tb_sys FAIL timeout"); $finish; end
endmodule
