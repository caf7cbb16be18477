`timescale 1ns/1ps
module tb_phasor;
  logic clk = 0, rst_n = 0;
  logic start = 0;
  logic signed [29:0] sum_re = 0, sum_im = 0;
  logic done;
  logic signed [12:0] phi_re, phi_im;
  int errors = 0;
  int cases = 0;
  int latency = -1;
  string units = "tests/cases/units";
  localparam int CASES = 222;
  logic [63:0] sums [CASES];
  logic [31:0] phis [CASES];

  always #5 clk = ~clk;

  fde_phasor u_phasor (.clk, .rst_n, .start, .sum_re, .sum_im, .done, .phi_re, .phi_im);

  initial begin
    void'($value$plusargs("units=%s", units));
    $readmemh({units, "/phasor/in.hex"}, sums);
    $readmemh({units, "/phasor/out.hex"}, phis);
    repeat (2) @(posedge clk);
    #1 rst_n = 1;
    if ($isunknown({done, phi_re, phi_im})) begin
      errors++;
      $display("FAIL unknown output after reset");
    end
    for (int i = 0; i < CASES; i++) begin
      int cycles;
      cycles = 0;
      @(posedge clk);
      start <= 1;
      sum_re <= sums[i][61:32];
      sum_im <= sums[i][29:0];
      @(posedge clk);
      start <= 0;
      sum_re <= 'x;
      sum_im <= 'x;
      while (done !== 1'b1 && cycles < 100) begin
        @(posedge clk);
        cycles++;
      end
      if (latency < 0) latency = cycles + 1;
      else if (latency != cycles + 1) begin
        errors++;
        $display("FAIL case %0d: %0d cycles from start to done", i, cycles + 1);
      end
      if ({16'(phi_re), 16'(phi_im)} !== phis[i]) begin
        errors++;
        if (errors <= 20) $display("FAIL case %0d: A (%0d, %0d) gave phi (%0d, %0d), expected %08x", i,
                                   $signed(sums[i][63:32]), $signed(sums[i][31:0]), phi_re, phi_im, phis[i]);
      end
      cases++;
    end
    $display("phasor: %0d cases, done %0d cycles after start", cases, latency);
    if (errors == 0 && cases == CASES) $display("PASS tb_phasor");
    else $error("FAIL tb_phasor: %0d errors", errors);
    $finish;
  end
endmodule
