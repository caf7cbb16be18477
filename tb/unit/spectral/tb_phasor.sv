`timescale 1ns/1ps
module tb_phasor;
  logic clk = 0, rst_n = 0;
  logic add = 0, first = 0, start = 0;
  logic signed [fde_pkg::PHASE_SUM_BITS-1:0] term_re = 0, term_im = 0;
  logic done;
  logic signed [12:0] conj_re, conj_im;
  logic signed [12:0] phi_re, phi_im;
  int errors = 0;
  int cases = 0;
  int latency = -1;
  string units = "tests/cases/units";
  localparam int CASES = 222;
  logic [63:0] sums [CASES];
  logic [31:0] phis [CASES];

  always #5 clk = ~clk;

  fde_phasor u_phasor (.clk, .rst_n, .add, .first, .term_re, .term_im, .start, .done, .conj_re, .conj_im);

  assign phi_re = conj_re;
  assign phi_im = -conj_im;

  initial begin
    void'($value$plusargs("units=%s", units));
    $readmemh({units, "/phasor/in.hex"}, sums);
    $readmemh({units, "/phasor/out.hex"}, phis);
    repeat (2) @(posedge clk);
    #1 rst_n = 1;
    if ($isunknown({done, conj_re, conj_im})) begin
      errors++;
      $display("FAIL unknown output after reset");
    end
    for (int i = 0; i < CASES; i++) begin
      int cycles;
      cycles = 0;
      // A as the first and only term, then the start
      @(posedge clk);
      add <= 1;
      first <= 1;
      term_re <= sums[i][32 +: fde_pkg::PHASE_SUM_BITS];
      term_im <= sums[i][0 +: fde_pkg::PHASE_SUM_BITS];
      @(posedge clk);
      add <= 0;
      first <= 0;
      term_re <= 'x;
      term_im <= 'x;
      start <= 1;
      @(posedge clk);
      start <= 0;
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
