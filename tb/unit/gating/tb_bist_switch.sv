`timescale 1ns/1ps
// BIST reads taken in the last cycle before bist_sel moves on and in the last cycle of bist_en
module tb_bist_switch;
  logic clk = 0;
  always #4.1665 clk = ~clk;

  logic rst_n = 0;
  logic bist_en = 0;
  logic [3:0] bist_sel = 0;
  logic [8:0] bist_addr = 0;
  logic [63:0] bist_wdata = 0;
  logic bist_we = 0;
  logic bist_re = 0;
  logic [63:0] bist_rdata;
  logic bist_active;
  logic [7:0] mem_en;
  logic mem_we, mem_re;
  logic [8:0] mem_addr;
  logic [63:0] mem_wdata;
  logic [31:0] rd1;
  logic [63:0] rd2, rd3;
  int errors = 0;
  int checked = 0;

  fde_bist dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .bist_en(bist_en), .bist_sel(bist_sel), .bist_addr(bist_addr), .bist_wdata(bist_wdata),
    .bist_we(bist_we), .bist_re(bist_re), .bist_rdata(bist_rdata),
    .bist_active(bist_active), .mem_bist_en(mem_en), .mem_bist_we(mem_we), .mem_bist_re(mem_re),
    .mem_bist_addr(mem_addr), .mem_bist_wdata(mem_wdata),
    .chip_buf_rdata('0), .fft_dl256_rdata(rd1), .fft_dl128_rdata(rd2), .fft_dl64_rdata(rd3),
    .pilot_mem_rdata('0), .weight_mem_rdata('0), .eq_mem_rdata('0), .chest_mem_rdata('0));

  // functional ports idle and enabled, as in the core held in reset
  logic [31:0] unused_a1;
  fde_sram_2p_256x32 #(.A_READS(1'b0), .A_FIXED_MASK(1'b1), .B_READ_ONLY(1'b1), .B_FIXED_MASK(1'b1)) u_fft_dl256 (
    .a_clk(clk), .a_rst_n(rst_n), .a_port_en(1'b1), .a_req(1'b0), .a_we(1'b1), .a_addr('0), .a_wdata('0),
    .a_wmask('1), .a_rdata(unused_a1), .b_clk(clk), .b_rst_n(rst_n), .b_port_en(1'b1), .b_req(1'b0),
    .b_we(1'b0), .b_addr('0), .b_wdata('0), .b_wmask('0), .b_rdata(rd1), .test_mode(1'b0),
    .bist_en(mem_en[1]), .bist_we(mem_we), .bist_re(mem_re), .bist_addr(mem_addr[7:0]),
    .bist_wdata(mem_wdata[31:0]));
  fde_sram_1p_64x64 #(.FIXED_MASK(1'b1)) u_fft_dl128 (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .port_en(1'b1),
    .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .wmask('1), .rdata(rd2), .bist_en(mem_en[2]), .bist_we(mem_we),
    .bist_re(mem_re), .bist_addr(mem_addr[5:0]), .bist_wdata(mem_wdata));
  fde_sram_1p_64x64 #(.FIXED_MASK(1'b1)) u_fft_dl64 (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .port_en(1'b1),
    .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .wmask('1), .rdata(rd3), .bist_en(mem_en[3]), .bist_we(mem_we),
    .bist_re(mem_re), .bist_addr(mem_addr[5:0]), .bist_wdata(mem_wdata));

  function automatic logic [63:0] word(input int macro, input int address);
    logic [63:0] value;
    value = {32'(macro * 32'h0101_0101 + address * 32'h3311), 32'(address * 32'h0f0f_1357 ^ macro)};
    return macro == 1 ? {32'h0, value[31:0]} : value;
  endfunction

  // one request a cycle, driven after the edge
  task automatic request(input int macro, input bit write, input int address);
    @(posedge clk);
    #1;
    bist_sel = 4'(macro);
    bist_we = write;
    bist_re = !write;
    bist_addr = 9'(address);
    bist_wdata = word(macro, address);
  endtask

  task automatic idle();
    @(posedge clk);
    #1;
    bist_we = 0;
    bist_re = 0;
  endtask

  // The request is sampled at the second edge from the fork, and bist_rdata
  // loads at the fourth edge after that
  task automatic expect_word(input int macro, input int address, input string what);
    repeat (6) @(posedge clk);
    #1;
    checked++;
    if (bist_rdata !== word(macro, address)) begin
      errors++;
      $display("ERROR %s: macro %0d word %0d reads %016x, expected %016x", what, macro, address, bist_rdata,
               word(macro, address));
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1;
    repeat (2) @(posedge clk);
    #1;
    bist_en = 1;

    // every word of the three macros written once, by macro
    for (int macro = 1; macro <= 3; macro++)
      for (int address = 0; address < (macro == 1 ? 256 : 64); address++)
        request(macro, 1, address);
    idle();
    repeat (4) @(posedge clk);

    // a read of each macro in the last cycle before the select moves to the next
    for (int round = 0; round < 12; round++) begin
      int macro;
      int address;
      macro = 1 + round % 3;
      address = (round * 23) % 64;
      fork
        begin
          request(macro, 0, address);
          request(1 + (round + 1) % 3, 0, (address + 7) % 64);
          idle();
        end
        expect_word(macro, address, "read before a select change");
      join
      repeat (6) @(posedge clk);
    end

    // a read in the last cycle of bist_en, then BIST left
    for (int macro = 1; macro <= 3; macro++) begin
      fork
        begin
          request(macro, 0, 5 * macro);
          @(posedge clk);
          #1;
          bist_en = 0;
          bist_re = 0;
        end
        expect_word(macro, 5 * macro, "read in the last cycle of bist_en");
      join
      repeat (6) @(posedge clk);
      #1;
      bist_en = 1;
      repeat (2) @(posedge clk);
    end

    if (errors == 0 && checked == 15)
      $display("PASS tb_bist_switch: %0d reads", checked);
    else
      $display("FAIL tb_bist_switch: %0d errors in %0d reads", errors, checked);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tb_bist_switch: timeout");
    $finish;
  end
endmodule
