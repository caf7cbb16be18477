// BIST port with all eight wrappers and the kit's functional SRAM models
`timescale 1ns/1ps

module tb_bist;
  logic clk = 0;
  always #4.1665 clk = ~clk;

  logic rst_n;
  logic bist_en, bist_we, bist_re;
  logic [3:0] bist_sel;
  logic [8:0] bist_addr;
  logic [63:0] bist_wdata, bist_rdata;
  logic bist_active;
  logic [7:0] mem_en;
  logic mem_we, mem_re;
  logic [8:0] mem_addr;
  logic [63:0] mem_wdata;
  logic [31:0] rd0, rd1, rd4, rd5, rd6, rd7;
  logic [63:0] rd2, rd3;
  int errors = 0;

  fde_bist dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .bist_en(bist_en), .bist_sel(bist_sel), .bist_addr(bist_addr), .bist_wdata(bist_wdata),
    .bist_we(bist_we), .bist_re(bist_re), .bist_rdata(bist_rdata),
    .bist_active(bist_active), .mem_bist_en(mem_en), .mem_bist_we(mem_we), .mem_bist_re(mem_re),
    .mem_bist_addr(mem_addr), .mem_bist_wdata(mem_wdata),
    .chip_buf_rdata(rd0), .fft_dl256_rdata(rd1), .fft_dl128_rdata(rd2), .fft_dl64_rdata(rd3),
    .pilot_mem_rdata(rd4), .weight_mem_rdata(rd5), .eq_mem_rdata(rd6), .chest_mem_rdata(rd7));

  // wrappers reset by the BIST port's reset, functional ports idle
  logic [31:0] unused_a0, unused_a7;
  fde_sram_2p_512x32 u_chip_buf (.a_clk(clk), .a_rst_n(rst_n), .a_port_en(1'b1), .a_req(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0),
    .a_wmask('0), .a_rdata(unused_a0), .b_clk(clk), .b_rst_n(rst_n), .b_port_en(1'b1), .b_req(1'b0), .b_we(1'b0), .b_addr('0),
    .b_wdata('0), .b_wmask('0), .b_rdata(rd0), .test_mode(1'b0), .bist_en(mem_en[0]), .bist_we(mem_we),
    .bist_re(mem_re), .bist_addr(mem_addr), .bist_wdata(mem_wdata[31:0]));
  logic [31:0] unused_a1;
  fde_sram_2p_256x32 u_fft_dl256 (.a_clk(clk), .a_rst_n(rst_n), .a_port_en(1'b1), .a_req(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0),
    .a_wmask('0), .a_rdata(unused_a1), .b_clk(clk), .b_rst_n(rst_n), .b_port_en(1'b1), .b_req(1'b0), .b_we(1'b0), .b_addr('0),
    .b_wdata('0), .b_wmask('0), .b_rdata(rd1), .test_mode(1'b0), .bist_en(mem_en[1]), .bist_we(mem_we),
    .bist_re(mem_re), .bist_addr(mem_addr[7:0]), .bist_wdata(mem_wdata[31:0]));
  fde_sram_1p_64x64 u_fft_dl128 (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .port_en(1'b1), .req(1'b0), .we(1'b0), .addr('0),
    .wdata('0), .wmask('0), .rdata(rd2), .bist_en(mem_en[2]), .bist_we(mem_we), .bist_re(mem_re),
    .bist_addr(mem_addr[5:0]), .bist_wdata(mem_wdata));
  fde_sram_1p_64x64 u_fft_dl64 (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .port_en(1'b1), .req(1'b0), .we(1'b0), .addr('0),
    .wdata('0), .wmask('0), .rdata(rd3), .bist_en(mem_en[3]), .bist_we(mem_we), .bist_re(mem_re),
    .bist_addr(mem_addr[5:0]), .bist_wdata(mem_wdata));
  fde_sram_1p_512x32 u_pilot_mem (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .port_en(1'b1), .req(1'b0), .we(1'b0), .addr('0),
    .wdata('0), .wmask('0), .rdata(rd4), .bist_en(mem_en[4]), .bist_we(mem_we), .bist_re(mem_re),
    .bist_addr(mem_addr), .bist_wdata(mem_wdata[31:0]));
  fde_sram_1p_512x32 u_weight_mem (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .port_en(1'b1), .req(1'b0), .we(1'b0), .addr('0),
    .wdata('0), .wmask('0), .rdata(rd5), .bist_en(mem_en[5]), .bist_we(mem_we), .bist_re(mem_re),
    .bist_addr(mem_addr), .bist_wdata(mem_wdata[31:0]));
  fde_sram_1p_512x32 u_eq_mem (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .port_en(1'b1), .req(1'b0), .we(1'b0), .addr('0),
    .wdata('0), .wmask('0), .rdata(rd6), .bist_en(mem_en[6]), .bist_we(mem_we), .bist_re(mem_re),
    .bist_addr(mem_addr), .bist_wdata(mem_wdata[31:0]));
  fde_sram_2p_512x32 u_chest_mem (.a_clk(clk), .a_rst_n(rst_n), .a_port_en(1'b1), .a_req(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0),
    .a_wmask('0), .a_rdata(unused_a7), .b_clk(clk), .b_rst_n(rst_n), .b_port_en(1'b1), .b_req(1'b0), .b_we(1'b0), .b_addr('0),
    .b_wdata('0), .b_wmask('0), .b_rdata(rd7), .test_mode(1'b0), .bist_en(mem_en[7]), .bist_we(mem_we),
    .bist_re(mem_re), .bist_addr(mem_addr), .bist_wdata(mem_wdata[31:0]));

  function automatic logic [63:0] narrow(input int sel, input logic [63:0] v);
    return (sel == 2 || sel == 3) ? v : {32'h0, v[31:0]};
  endfunction

  function automatic int addr_bits(input int sel);
    return (sel == 1) ? 8 : (sel == 2 || sel == 3) ? 6 : 9;
  endfunction

  // inputs change after the falling edge and are sampled at the next rising edge
  task automatic drive(input bit en, input int sel, input bit we, input bit re, input logic [8:0] a, input logic [63:0] d);
    @(negedge clk);
    bist_en = en; bist_sel = 4'(sel); bist_we = we; bist_re = re; bist_addr = a; bist_wdata = d;
  endtask

  // a read sampled at edge 0 must show at edge 4 and not before
  task automatic read_check(input int sel, input logic [8:0] a, input logic [63:0] expected, input string what);
    logic [63:0] prior;
    drive(1, sel, 0, 1, a, $urandom);
    prior = bist_rdata;
    @(posedge clk);  // edge 0 samples the request
    drive(1, sel, 1, 0, a ^ 9'h5, {$urandom, $urandom});  // a write behind it must not disturb the read
    for (int e = 1; e <= 4; e++) begin
      @(posedge clk);
      #1;
      if (e < 4 && bist_rdata !== prior) begin
        errors++; $display("ERROR %s: bist_rdata changed at edge %0d", what, e);
      end
      if (e == 2) begin bist_we = 0; end
    end
    if (bist_rdata !== expected) begin
      errors++; $display("ERROR %s: sel %0d addr %0d read %h expected %h", what, sel, a, bist_rdata, expected);
    end
  endtask

  logic [63:0] stored [8][4];

  // edge counter and scoreboard for back-to-back reads
  int cyc = 0;
  int due_cycle [$];
  logic [63:0] due_value [$];
  int checked_due = 0;

  always @(posedge clk) begin
    cyc++;
    #1;
    if (due_cycle.size() != 0 && due_cycle[0] == cyc) begin
      if (bist_rdata !== due_value[0]) begin
        errors++; $display("ERROR back-to-back read at edge %0d: %h expected %h", cyc, bist_rdata, due_value[0]);
      end
      checked_due++;
      void'(due_cycle.pop_front());
      void'(due_value.pop_front());
    end
  end

  initial begin
    rst_n = 0;
    drive(0, 0, 0, 0, 0, 0);
    repeat (3) @(negedge clk);
    // inputs ignored while in reset
    bist_en = 1; bist_we = 1; bist_re = 1;
    repeat (3) @(negedge clk);
    if (bist_active !== 0 || mem_en !== 0 || mem_we !== 0 || mem_re !== 0) begin
      errors++; $display("ERROR inputs accepted in reset");
    end
    rst_n = 1;
    drive(0, 0, 0, 0, 0, 0);
    repeat (2) @(negedge clk);

    // write four words to every macro, each followed at once by a read of the same word
    for (int sel = 0; sel < 8; sel++) begin
      for (int k = 0; k < 4; k++) begin
        logic [8:0] a;
        a = 9'((k * 37 + sel * 11) % (1 << addr_bits(sel)));
        stored[sel][k] = {$urandom, $urandom};
        drive(1, sel, 1, 0, a, stored[sel][k]);
        read_check(sel, a, narrow(sel, stored[sel][k]), "write then read");
      end
    end

    // read everything again with the select changing on every request
    for (int k = 0; k < 4; k++) begin
      for (int sel = 7; sel >= 0; sel--) begin
        logic [8:0] a;
        a = 9'((k * 37 + sel * 11) % (1 << addr_bits(sel)));
        read_check(sel, a, narrow(sel, stored[sel][k]), "reread");
      end
    end

    // back-to-back reads, one a cycle, across macros: each due exactly four edges after sampling
    for (int k = 0; k < 8; k++) begin
      logic [8:0] a;
      a = 9'((0 * 37 + k * 11) % (1 << addr_bits(k)));
      drive(1, k, 0, 1, a, 0);
      due_cycle.push_back(cyc + 1 + 4);
      due_value.push_back(narrow(k, stored[k][0]));
    end
    drive(1, 0, 0, 0, 0, 0);
    repeat (8) @(posedge clk);
    if (due_cycle.size() != 0 || checked_due != 8) begin errors++; $display("ERROR back-to-back reads not all checked"); end

    // no macro at select 8 to 15: reads give 0
    read_check(9, 0, 64'h0, "select 9");

    // bist_en low: a read request is not taken and bist_rdata holds
    drive(1, 4, 0, 1, 9'((0 * 37 + 4 * 11)), 0);
    drive(0, 4, 0, 0, 0, 0);
    repeat (5) @(posedge clk);
    #1;
    begin
      logic [63:0] held;
      held = bist_rdata;
      drive(0, 5, 0, 1, 9'((0 * 37 + 5 * 11)), 0);
      drive(0, 5, 0, 0, 0, 0);
      repeat (6) @(posedge clk);
      #1;
      if (bist_rdata !== held) begin errors++; $display("ERROR read taken with bist_en low"); end
    end

    // a write during the BIST port's reset is not taken
    drive(1, 4, 0, 0, 0, 0);
    @(negedge clk);
    rst_n = 0;
    bist_en = 1; bist_sel = 4; bist_we = 1; bist_addr = 9'((0 * 37 + 4 * 11)); bist_wdata = 64'hdead;
    repeat (3) @(negedge clk);
    bist_we = 0;
    rst_n = 1;
    repeat (2) @(negedge clk);
    read_check(4, 9'((0 * 37 + 4 * 11)), narrow(4, stored[4][0]), "write in reset");

    repeat (3) @(negedge clk);
    if (errors == 0) $display("tb_bist PASS");
    else $error("tb_bist FAIL %0d errors", errors);
    $finish;
  end
endmodule
