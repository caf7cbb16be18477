`timescale 1ns/1ps
// Scan shift through every chain of the fde netlist

module fde_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 64;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 40.0;

  logic clk_scan;
  logic por_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // functional outputs, not looked at
  logic [31:0] axi_rdata;
  logic [1:0] axi_bresp;
  logic [1:0] axi_rresp;
  logic [63:0] bist_rdata;
  logic [5:0] sym_i;
  logic [5:0] sym_q;
  logic [5:0] sym_code;
  logic sym_first;
  logic sym_valid;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;
  logic stop_ack;
  logic irq;

  fde dut (
    .clk_core(1'b0),
    .clk_axi(1'b0),
    .clk_chip(1'b0),
    .clk_sym(1'b0),
    .clk_scan(clk_scan),
    .por_n(por_n),
    .chip_i(8'h00),
    .chip_q(8'h00),
    .chip_valid(1'b0),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_code(sym_code),
    .sym_first(sym_first),
    .sym_valid(sym_valid),
    .sym_ready(1'b0),
    .axi_awaddr(12'h000),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_wdata(32'h0),
    .axi_wstrb(4'h0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_araddr(12'h000),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .stop_req(1'b0),
    .stop_ack(stop_ack),
    .irq(irq),
    .bist_en(1'b0),
    .bist_sel(4'h0),
    .bist_addr(9'h000),
    .bist_wdata(64'h0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_rdata(bist_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + TAIL];
  int longest;
  int errors;
  int first_known [CHAINS];

  // Chain lengths and patterns
  initial begin
    int unsigned state;
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan shift: no usable length for chain %0d", chain);
        length[chain] = 0;
        errors++;
      end
      longest = length[chain] > longest ? length[chain] : longest;

      // every chain has its own pattern, so that two crossed chains fail
      state = 32'h1234_5678 + 32'h9E37_79B9 * chain;
      for (int bit_index = 0; bit_index < MAX_LENGTH + TAIL; bit_index++) begin
        state = state * 1664525 + 1013904223;
        pattern[chain][bit_index] = state[29];
      end
    end
  end

  // Shift mode from the start. por_n stays high, so that every flip-flop
  // keeps the unknown value it starts with until the pattern reaches it.
  initial begin
    clk_scan = 0;
    por_n = 1;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;
  end

  // Shift
  // scan_in changes at the falling edge and scan_out is sampled 1 ns before
  // the rising one
  initial begin
    int edges;
    #(PERIOD_NS / 2.0);
    for (edges = 0; edges < longest + TAIL; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edges];
      #(PERIOD_NS / 2.0 - 1.0);
      check(edges);
      #(1.0);
      clk_scan = 1;
      #(PERIOD_NS / 2.0);
      clk_scan = 0;
    end
    #(PERIOD_NS / 2.0 - 1.0);
    check(edges);
    finish();
  end

  task automatic check(input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (length[chain] == 0)
        continue;
      expected = edges >= length[chain] ? logic'(pattern[chain][edges - length[chain]]) : 1'bx;
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
        first_known[chain] = edges;
      if (scan_out[chain] !== expected) begin
        errors++;
        if (errors <= 20)
          $display("scan shift: chain %0d after %0d edges shows %b, expected %b", chain, edges,
                   scan_out[chain], expected);
      end
    end
  endtask

  task automatic finish();
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan shift: chain %0d length %0d, first known after %0d edges", chain, length[chain],
               first_known[chain]);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  endtask

endmodule
