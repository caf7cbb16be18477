`timescale 1ns/1ps
module tb_scramble;
  localparam int CASES = 14;
  localparam int CASE_WORDS = 386;
  logic [19:0] vectors [CASES*CASE_WORDS];

  logic clk = 0;
  logic gate_open = 1;
  logic clk_pipe;
  logic rst_n = 0;
  logic [17:0] seed = 1;
  logic jump_start = 0;
  logic [8:0] jump_code = 0;
  logic jump_busy;
  logic pilot_load = 0, pilot_step = 0;
  logic pilot_neg_i, pilot_neg_q;
  logic queue_push = 0, dsp_load = 0, dsp_step = 0;
  logic [1:0] dsp_neg_i, dsp_neg_q;
  int errors = 0;
  int checked = 0;

  always #4.166ns clk = ~clk;
  logic pipe_en;
  logic test_mode = 1'b0;

  assign clk_pipe = clk & gate_open;
  assign pipe_en = gate_open;
  always @(negedge clk) gate_open <= ($urandom % 4) != 0;

  fde_scramble dut (.*);

  function automatic logic [1:0] expect_chip(int c, int k);
    return vectors[c*CASE_WORDS + 2 + k][1:0];
  endfunction

  task automatic pipe_cycle();
    do @(negedge clk); while (!gate_open);
  endtask

  task automatic run_jump(int c);
    int busy_cycles = 0;
    int m;
    m = vectors[c*CASE_WORDS + 1];
    seed = vectors[c*CASE_WORDS][17:0];
    @(negedge clk);
    jump_start = 1;
    jump_code = 9'(m);
    @(negedge clk);
    jump_start = 0;
    seed = 18'($urandom);
    while (jump_busy) begin
      busy_cycles++;
      @(negedge clk);
    end
    if (busy_cycles != ((m + 511) % 512)) begin
      $display("ERROR case %0d: jump took %0d cycles for code index %0d", c, busy_cycles, m);
      errors++;
    end
  endtask

  task automatic run_pilot(int c);
    // load and step only in cycles with the gate open
    pipe_cycle();
    pilot_load = 1;
    pipe_cycle();
    pilot_load = 0;
    for (int k = 0; k < 384; k++) begin
      if ({pilot_neg_q, pilot_neg_i} != expect_chip(c, k)) begin
        if (errors < 10) $display("ERROR case %0d pilot chip %0d: %b expected %b", c, k, {pilot_neg_q, pilot_neg_i}, expect_chip(c, k));
        errors++;
      end
      checked++;
      pilot_step = 1;
      pipe_cycle();
      pilot_step = 0;
      if ($urandom % 3 == 0) pipe_cycle();
    end
  endtask

  task automatic run_despread(int c);
    for (int k = 0; k < 384; k += 2) begin
      if ({dsp_neg_q[0], dsp_neg_i[0]} != expect_chip(c, k) || {dsp_neg_q[1], dsp_neg_i[1]} != expect_chip(c, k + 1)) begin
        if (errors < 10) $display("ERROR case %0d despreader chips %0d, %0d", c, k, k + 1);
        errors++;
      end
      checked++;
      dsp_step = 1;
      @(negedge clk);
      dsp_step = 0;
      if ($urandom % 3 == 0) @(negedge clk);
    end
  endtask

  int queue[$];

  initial begin
    string file;
    if (!$value$plusargs("vectors=%s", file)) file = "vectors.hex";
    $readmemh(file, vectors);
    #20ns;
    rst_n = 1;
    for (int c = 0; c < CASES; c++) begin
      run_jump(c);
      run_pilot(c);
      // push at the start of the received pass, sometimes with a pop in the same cycle
      @(negedge clk);
      queue_push = 1;
      if (queue.size() == 2 || (queue.size() == 1 && $urandom % 2)) begin
        dsp_load = 1;
        @(negedge clk);
        queue_push = 0;
        dsp_load = 0;
        queue.push_back(c);
        run_despread(queue.pop_front());
      end else begin
        @(negedge clk);
        queue_push = 0;
        queue.push_back(c);
      end
    end
    while (queue.size() > 0) begin
      dsp_load = 1;
      @(negedge clk);
      dsp_load = 0;
      run_despread(queue.pop_front());
    end
    $display("%0d chips and chip pairs checked", checked);
    if (errors == 0 && checked == CASES * (384 + 192)) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end
endmodule
