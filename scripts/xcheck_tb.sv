`timescale 1ns/1ps
// Four-state check of fde from power-up: no unknown control output after por_n

module fde_xcheck_tb;

  localparam real CORE_HIGH_NS = 4.166;
  localparam real CORE_LOW_NS = 4.167;
  localparam real CHIP_PERIOD_NS = 61.035;
  localparam real SYM_PERIOD_NS = 20.833;
  localparam real POR_NS = 250.0;
  localparam real DRIVE_NS = 1.0;
  localparam int WINDOWS = 3;
  localparam int RESTART_WINDOWS = 2;
  localparam real LIMIT_US = 400.0;

  logic clk_core;
  logic clk_axi;
  logic clk_chip;
  logic clk_sym;
  logic clk_scan;
  logic por_n;
  logic [7:0] chip_i;
  logic [7:0] chip_q;
  logic chip_valid;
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
  logic stop_req;
  logic stop_ack;
  logic irq;
  logic bist_en;
  logic [3:0] bist_sel;
  logic [8:0] bist_addr;
  logic [63:0] bist_wdata;
  logic bist_we;
  logic bist_re;
  logic [63:0] bist_rdata;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fde dut (.*);

  // clk_core and clk_axi rise together
  initial begin
    clk_core = 0;
    clk_axi = 0;
    #(3.0);
    forever begin
      clk_core = 1;
      clk_axi = !clk_axi;
      #(CORE_HIGH_NS);
      clk_core = 0;
      #(CORE_LOW_NS);
    end
  end

  // Free clocks, stopped only while low
  bit chip_clock_on;
  bit sym_clock_on;
  initial begin
    chip_clock_on = 1;
    sym_clock_on = 1;
  end

  initial begin
    clk_chip = 0;
    #(13.7);
    forever begin
      clk_chip = chip_clock_on;
      #(CHIP_PERIOD_NS / 2.0);
      clk_chip = 0;
      #(CHIP_PERIOD_NS / 2.0);
    end
  end

  initial begin
    clk_sym = 0;
    #(7.1);
    forever begin
      clk_sym = sym_clock_on;
      #(SYM_PERIOD_NS / 2.0);
      clk_sym = 0;
      #(SYM_PERIOD_NS / 2.0);
    end
  end

  initial begin
    clk_scan = 0;
    forever #(20.0) clk_scan = !clk_scan;
  end

  // Board inputs
  initial begin
    por_n = 0;
    chip_i = 0;
    chip_q = 0;
    chip_valid = 0;
    sym_ready = 0;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    stop_req = 0;
    bist_en = 0;
    bist_sel = 0;
    bist_addr = 0;
    bist_wdata = 0;
    bist_we = 0;
    bist_re = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
  end

  int errors;
  bit checking;
  initial begin
    errors = 0;
    checking = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("xcheck: unknown %s at %0.1f ns", text, $realtime);
  endtask

  // Line: random chips in every cycle, which the chip domain ignores while in reset
  int unsigned chip_state;
  initial chip_state = 32'h2545_F491;
  always @(posedge clk_chip) begin
    #(2.0);
    chip_state = chip_state * 1664525 + 1013904223;
    chip_i = chip_state[31:24];
    chip_q = chip_state[23:16];
    chip_valid = por_n;
  end

  // Decoder: sym_ready high about three edges in four
  int unsigned ready_state;
  int windows;
  longint symbols;
  initial begin
    ready_state = 32'h0BAD_F00D;
    windows = 0;
    symbols = 0;
  end

  always @(posedge clk_sym) begin
    if (checking) begin
      if ($isunknown({sym_valid, sym_first}))
        fail($sformatf("sym_valid %b or sym_first %b", sym_valid, sym_first));
      if (sym_valid === 1'b1 && $isunknown({sym_i, sym_q, sym_code}))
        fail($sformatf("symbol i %b q %b code %b with sym_valid", sym_i, sym_q, sym_code));
      if (sym_valid === 1'b1 && sym_ready) begin
        symbols++;
        if (sym_first === 1'b1)
          windows++;
      end
    end
    #(DRIVE_NS);
    ready_state = ready_state * 1664525 + 1013904223;
    sym_ready = por_n && ready_state[31:30] != 2'b00;
  end

  // Outputs on clk_axi and clk_core, as they stand before each edge
  always @(posedge clk_axi) begin
    if (checking) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail($sformatf("AXI handshake awready %b wready %b bvalid %b arready %b rvalid %b",
                       axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
      if ($isunknown({stop_ack, irq}))
        fail($sformatf("stop_ack %b or irq %b", stop_ack, irq));
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
        fail("axi_bresp with axi_bvalid");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp}))
        fail($sformatf("axi_rdata %h with axi_rvalid", axi_rdata));
    end
  end

  always @(posedge clk_core) begin
    if (checking && $isunknown({bist_rdata, scan_out}))
      fail($sformatf("bist_rdata %h or scan_out %h", bist_rdata, scan_out));
  end

  // Register port
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(posedge clk_axi);
    #(DRIVE_NS);
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_bready = 1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      address_done |= axi_awvalid && axi_awready === 1'b1;
      data_done |= axi_wvalid && axi_wready === 1'b1;
      #(DRIVE_NS);
      if (address_done)
        axi_awvalid = 0;
      if (data_done)
        axi_wvalid = 0;
    end
    do
      @(posedge clk_axi);
    while (axi_bvalid !== 1'b1);
    #(DRIVE_NS);
    axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk_axi);
    #(DRIVE_NS);
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = 1;
    do
      @(posedge clk_axi);
    while (axi_arready !== 1'b1);
    #(DRIVE_NS);
    axi_arvalid = 0;
    do
      @(posedge clk_axi);
    while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    #(DRIVE_NS);
    axi_rready = 0;
  endtask

  task automatic wait_status(input logic [31:0] mask, input string what);
    logic [31:0] value;
    value = 0;
    for (int attempt = 0; attempt < 200 && (value & mask) != mask; attempt++)
      axi_read(12'h008, value);
    if ((value & mask) != mask) begin
      errors++;
      $display("xcheck: STATUS 0x%08x never showed %s", value, what);
    end
  endtask

  // Run
  // Checks start at the release of por_n rather than at each domain's own
  // release, since every output must already hold its reset value then.
  initial begin
    logic [31:0] value;

    #(POR_NS);
    por_n = 1;
    checking = 1;
    wait_status(32'h3C, "every domain running");
    axi_write(12'h010, 32'hF);
    axi_read(12'h000, value);

    // core stop after the first window
    wait (windows >= 1);
    @(posedge clk_axi);
    #(DRIVE_NS);
    stop_req = 1;
    do
      @(posedge clk_axi);
    while (stop_ack !== 1'b1);
    repeat (100)
      @(posedge clk_axi);
    axi_read(12'h100, value);
    #(DRIVE_NS);
    stop_req = 0;
    do
      @(posedge clk_axi);
    while (stop_ack !== 1'b0);
    wait (windows >= WINDOWS);

    // symbol clock, chip clock and core reset, one after the other
    sym_clock_on = 0;
    #(3000.0);
    sym_clock_on = 1;
    wait_status(32'h08, "sym_run");
    chip_clock_on = 0;
    #(3000.0);
    chip_clock_on = 1;
    wait_status(32'h04, "chip_run");
    axi_write(12'h004, 32'h1);
    wait_status(32'h02, "core_run");
    wait (windows >= WINDOWS + RESTART_WINDOWS);
    repeat (200)
      @(posedge clk_sym);
    axi_read(12'h00C, value);
    finish();
  end

  initial begin
    #(LIMIT_US * 1000.0);
    errors++;
    $display("xcheck: %0d windows of %0d after %0.0f us", windows, WINDOWS + RESTART_WINDOWS, LIMIT_US);
    finish();
  end

  task automatic finish();
    $display("xcheck: %0d windows, %0d symbols, %0d faults, %0.1f us", windows, symbols, errors,
             $realtime / 1000.0);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  endtask

endmodule
