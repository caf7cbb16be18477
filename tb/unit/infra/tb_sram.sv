// Wrapper test against the kit's functional SRAM models
`timescale 1ns/1ps

module sram_check #(
  parameter int AW = 9,
  parameter int DW = 32,
  parameter bit TWO = 0,
  parameter string NAME = "x"
) (
  input  logic          clk,
  output logic          rst_n,
  output logic          test_mode,
  output logic          a_req,
  output logic          a_we,
  output logic [AW-1:0] a_addr,
  output logic [DW-1:0] a_wdata,
  output logic [DW-1:0] a_wmask,
  input  logic [DW-1:0] a_rdata,
  output logic          b_req,
  output logic          b_we,
  output logic [AW-1:0] b_addr,
  output logic [DW-1:0] b_wdata,
  output logic [DW-1:0] b_wmask,
  input  logic [DW-1:0] b_rdata,
  output logic          bist_en,
  output logic          bist_we,
  output logic          bist_re,
  output logic [AW-1:0] bist_addr,
  output logic [DW-1:0] bist_wdata,
  output logic          done,
  output int            errors
);
  localparam int WORDS = 1 << AW;
  logic [DW-1:0] model [WORDS];
  logic [DW-1:0] known [WORDS];   // bits written so far
  // per port: three-stage pipe of (is_read, value, known mask)
  logic          a_pipe_rd [3];
  logic [DW-1:0] a_pipe_val [3];
  logic [DW-1:0] a_pipe_known [3];
  logic          b_pipe_rd [3];
  logic [DW-1:0] b_pipe_val [3];
  logic [DW-1:0] b_pipe_known [3];
  logic [DW-1:0] a_exp, a_exp_known, b_exp, b_exp_known;
  logic a_seen, b_seen;
  int reads_checked;

  function automatic logic [DW-1:0] rnd();
    logic [DW-1:0] v;
    for (int i = 0; i < DW; i += 32) v[i +: 32] = $urandom;
    return v;
  endfunction

  task automatic idle();
    a_req = 0; a_we = 0; b_req = 0; b_we = 0; bist_we = 0; bist_re = 0;
    a_addr = '0; b_addr = '0; a_wdata = '0; b_wdata = '0; a_wmask = '0; b_wmask = '0;
    bist_addr = '0; bist_wdata = '0;
  endtask

  // model update and expectation at request time (in order of request cycles)
  task automatic request(input bit port_b, input bit rd, input bit wr, input logic [AW-1:0] adr,
                         input logic [DW-1:0] data, input logic [DW-1:0] mask);
    logic [DW-1:0] val, kn;
    val = model[adr];
    kn = known[adr];
    if (wr) begin
      model[adr] = (model[adr] & ~mask) | (data & mask);
      known[adr] = known[adr] | mask;
    end
    if (!port_b) begin
      a_pipe_rd[0] = rd; a_pipe_val[0] = val; a_pipe_known[0] = kn;
    end else begin
      b_pipe_rd[0] = rd; b_pipe_val[0] = val; b_pipe_known[0] = kn;
    end
  endtask

  // check after each edge, then shift
  always @(posedge clk) begin
    #1;
    if (a_pipe_rd[2]) begin a_exp = a_pipe_val[2]; a_exp_known = a_pipe_known[2]; a_seen = 1; end
    if (b_pipe_rd[2]) begin b_exp = b_pipe_val[2]; b_exp_known = b_pipe_known[2]; b_seen = 1; end
    if (a_seen && ((a_rdata & a_exp_known) !== (a_exp & a_exp_known))) begin
      errors++;
      if (errors < 10) $display("%s ERROR %0t port A rdata %h expected %h (known %h)", NAME, $time, a_rdata, a_exp, a_exp_known);
    end
    if (TWO && b_seen && ((b_rdata & b_exp_known) !== (b_exp & b_exp_known))) begin
      errors++;
      if (errors < 10) $display("%s ERROR %0t port B rdata %h expected %h (known %h)", NAME, $time, b_rdata, b_exp, b_exp_known);
    end
    if (a_pipe_rd[2] || b_pipe_rd[2]) reads_checked++;
    for (int i = 2; i > 0; i--) begin
      a_pipe_rd[i] = a_pipe_rd[i-1]; a_pipe_val[i] = a_pipe_val[i-1]; a_pipe_known[i] = a_pipe_known[i-1];
      b_pipe_rd[i] = b_pipe_rd[i-1]; b_pipe_val[i] = b_pipe_val[i-1]; b_pipe_known[i] = b_pipe_known[i-1];
    end
    a_pipe_rd[0] = 0; b_pipe_rd[0] = 0;
  end

  // the port-A side of the 1P wrapper is its only port
  task automatic cycle_random(input bit allow_b);
    bit ar, aw, br, bw;
    logic [AW-1:0] aa, ba;
    logic [DW-1:0] ad, am, bd, bm;
    ar = ($urandom % 3) == 0; aw = !ar && ($urandom % 2);
    aa = AW'($urandom % 8);   // small address range to get hazards
    ad = rnd(); am = ($urandom % 4 == 0) ? '1 : rnd();
    br = 0; bw = 0; ba = '0; bd = '0; bm = '0;
    if (allow_b) begin
      br = ($urandom % 3) == 0; bw = !br && ($urandom % 2);
      ba = AW'($urandom % 8);
      bd = rnd(); bm = ($urandom % 4 == 0) ? '1 : rnd();
      if ((ar || aw) && (br || bw) && aa == ba && (aw || bw)) begin br = 0; bw = 0; end
    end
    a_req = ar || aw; a_we = aw; a_addr = aa; a_wdata = ad; a_wmask = am;
    b_req = br || bw; b_we = bw; b_addr = ba; b_wdata = bd; b_wmask = bm;
    if (a_req) request(0, ar, aw, aa, ad, am);
    if (b_req) request(1, br, bw, ba, bd, bm);
  endtask

  initial begin
    errors = 0; done = 0; reads_checked = 0;
    a_seen = 0; b_seen = 0;
    for (int i = 0; i < WORDS; i++) begin model[i] = '0; known[i] = '0; end
    for (int i = 0; i < 3; i++) begin a_pipe_rd[i] = 0; b_pipe_rd[i] = 0; end
    test_mode = 0; bist_en = 0; rst_n = 0;
    idle();
    repeat (3) @(negedge clk);
    rst_n = 1;
    @(negedge clk);

    // random traffic
    repeat (4000) begin
      cycle_random(TWO);
      @(negedge clk);
    end
    idle();
    repeat (4) @(negedge clk);

    // write landing edge: a write in cycle t is seen by a read in t+1 and not by one in t-1
    if (TWO) begin
      b_req = 1; b_we = 0; b_addr = 5; request(1, 1, 0, 5, '0, '0);
      @(negedge clk);
      b_req = 0;
      a_req = 1; a_we = 1; a_addr = 5; a_wdata = rnd(); a_wmask = '1;
      request(0, 0, 1, 5, a_wdata, '1);
      @(negedge clk);
      a_req = 0; a_we = 0;
      b_req = 1; b_we = 0; b_addr = 5; request(1, 1, 0, 5, '0, '0);
      @(negedge clk);
      idle();
      repeat (4) @(negedge clk);
    end

    // test mode: no access, read data held
    test_mode = 1;
    repeat (50) begin
      a_req = 1; a_we = $urandom % 2; a_addr = AW'($urandom % 8); a_wdata = rnd(); a_wmask = '1;
      b_req = TWO; b_we = $urandom % 2; b_addr = AW'($urandom % 8); b_wdata = rnd(); b_wmask = '1;
      @(negedge clk);
    end
    idle();
    repeat (4) @(negedge clk);
    test_mode = 0;
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      a_req = 1; a_we = 0; a_addr = AW'(i); request(0, 1, 0, AW'(i), '0, '0);
      @(negedge clk);
    end
    idle();
    repeat (4) @(negedge clk);

    // BIST writes and reads through the BIST pins (port A of 1P, port B of 2P)
    bist_en = 1;
    for (int i = 0; i < 8; i++) begin
      bist_we = 1; bist_re = 0; bist_addr = AW'(i + 8); bist_wdata = rnd();
      // functional requests meanwhile must not reach the macro
      a_req = !TWO; a_we = 1; a_addr = AW'(i + 8); a_wdata = rnd(); a_wmask = '1;
      request(TWO, 0, 1, AW'(i + 8), bist_wdata, '1);
      @(negedge clk);
    end
    idle();
    for (int i = 0; i < 8; i++) begin
      bist_re = 1; bist_addr = AW'(i + 8);
      request(TWO, 1, 0, AW'(i + 8), '0, '0);
      @(negedge clk);
    end
    idle();
    repeat (4) @(negedge clk);
    bist_en = 0;
    @(negedge clk);
    // BIST data read back through the functional port
    for (int i = 0; i < 8; i++) begin
      if (TWO) begin b_req = 1; b_we = 0; b_addr = AW'(i + 8); request(1, 1, 0, AW'(i + 8), '0, '0); end
      else begin a_req = 1; a_we = 0; a_addr = AW'(i + 8); request(0, 1, 0, AW'(i + 8), '0, '0); end
      @(negedge clk);
    end
    idle();
    repeat (6) @(negedge clk);
    $display("%s: %0d reads checked, %0d errors", NAME, reads_checked, errors);
    if (reads_checked < 500) begin errors++; $display("%s ERROR too few reads", NAME); end
    done = 1;
  end
endmodule

module tb_sram;
  logic clk = 0;
  always #4.1665 clk = ~clk;

`define PORTS(p) \
  logic p``_rst_n, p``_tm, p``_ar, p``_aw, p``_br, p``_bw, p``_be, p``_bwe, p``_bre, p``_done; \
  int p``_err;

  // 1P 512x32
  `PORTS(s0)
  logic [8:0] s0_aa, s0_ba, s0_bia; logic [31:0] s0_ad, s0_am, s0_ard, s0_bd, s0_bm, s0_brd, s0_bid;
  sram_check #(9, 32, 0, "1p_512x32") c0 (clk, s0_rst_n, s0_tm, s0_ar, s0_aw, s0_aa, s0_ad, s0_am, s0_ard,
    s0_br, s0_bw, s0_ba, s0_bd, s0_bm, s0_brd, s0_be, s0_bwe, s0_bre, s0_bia, s0_bid, s0_done, s0_err);
  fde_sram_1p_512x32 u0 (.clk(clk), .rst_n(s0_rst_n), .test_mode(s0_tm), .port_en(1'b1), .req(s0_ar), .we(s0_aw), .addr(s0_aa),
    .wdata(s0_ad), .wmask(s0_am), .rdata(s0_ard), .bist_en(s0_be), .bist_we(s0_bwe), .bist_re(s0_bre),
    .bist_addr(s0_bia), .bist_wdata(s0_bid));
  assign s0_brd = '0;

  // 1P 64x64
  `PORTS(s1)
  logic [5:0] s1_aa, s1_ba, s1_bia; logic [63:0] s1_ad, s1_am, s1_ard, s1_bd, s1_bm, s1_brd, s1_bid;
  sram_check #(6, 64, 0, "1p_64x64") c1 (clk, s1_rst_n, s1_tm, s1_ar, s1_aw, s1_aa, s1_ad, s1_am, s1_ard,
    s1_br, s1_bw, s1_ba, s1_bd, s1_bm, s1_brd, s1_be, s1_bwe, s1_bre, s1_bia, s1_bid, s1_done, s1_err);
  fde_sram_1p_64x64 u1 (.clk(clk), .rst_n(s1_rst_n), .test_mode(s1_tm), .port_en(1'b1), .req(s1_ar), .we(s1_aw), .addr(s1_aa),
    .wdata(s1_ad), .wmask(s1_am), .rdata(s1_ard), .bist_en(s1_be), .bist_we(s1_bwe), .bist_re(s1_bre),
    .bist_addr(s1_bia), .bist_wdata(s1_bid));
  assign s1_brd = '0;

  // 2P 512x32
  `PORTS(s2)
  logic [8:0] s2_aa, s2_ba, s2_bia; logic [31:0] s2_ad, s2_am, s2_ard, s2_bd, s2_bm, s2_brd, s2_bid;
  sram_check #(9, 32, 1, "2p_512x32") c2 (clk, s2_rst_n, s2_tm, s2_ar, s2_aw, s2_aa, s2_ad, s2_am, s2_ard,
    s2_br, s2_bw, s2_ba, s2_bd, s2_bm, s2_brd, s2_be, s2_bwe, s2_bre, s2_bia, s2_bid, s2_done, s2_err);
  fde_sram_2p_512x32 u2 (.a_clk(clk), .a_rst_n(s2_rst_n), .a_port_en(1'b1), .a_req(s2_ar), .a_we(s2_aw), .a_addr(s2_aa),
    .a_wdata(s2_ad), .a_wmask(s2_am), .a_rdata(s2_ard), .b_clk(clk), .b_rst_n(s2_rst_n), .b_port_en(1'b1), .b_req(s2_br),
    .b_we(s2_bw), .b_addr(s2_ba), .b_wdata(s2_bd), .b_wmask(s2_bm), .b_rdata(s2_brd), .test_mode(s2_tm),
    .bist_en(s2_be), .bist_we(s2_bwe), .bist_re(s2_bre), .bist_addr(s2_bia), .bist_wdata(s2_bid));

  // 2P 256x32
  `PORTS(s3)
  logic [7:0] s3_aa, s3_ba, s3_bia; logic [31:0] s3_ad, s3_am, s3_ard, s3_bd, s3_bm, s3_brd, s3_bid;
  sram_check #(8, 32, 1, "2p_256x32") c3 (clk, s3_rst_n, s3_tm, s3_ar, s3_aw, s3_aa, s3_ad, s3_am, s3_ard,
    s3_br, s3_bw, s3_ba, s3_bd, s3_bm, s3_brd, s3_be, s3_bwe, s3_bre, s3_bia, s3_bid, s3_done, s3_err);
  fde_sram_2p_256x32 u3 (.a_clk(clk), .a_rst_n(s3_rst_n), .a_port_en(1'b1), .a_req(s3_ar), .a_we(s3_aw), .a_addr(s3_aa),
    .a_wdata(s3_ad), .a_wmask(s3_am), .a_rdata(s3_ard), .b_clk(clk), .b_rst_n(s3_rst_n), .b_port_en(1'b1), .b_req(s3_br),
    .b_we(s3_bw), .b_addr(s3_ba), .b_wdata(s3_bd), .b_wmask(s3_bm), .b_rdata(s3_brd), .test_mode(s3_tm),
    .bist_en(s3_be), .bist_we(s3_bwe), .bist_re(s3_bre), .bist_addr(s3_bia), .bist_wdata(s3_bid));

  initial begin
    wait (s0_done && s1_done && s2_done && s3_done);
    if (s0_err + s1_err + s2_err + s3_err == 0) $display("tb_sram PASS");
    else $display("tb_sram FAIL %0d errors", s0_err + s1_err + s2_err + s3_err);
    $finish;
  end
  initial begin #5ms; $display("tb_sram FAIL timeout"); $finish; end
endmodule
