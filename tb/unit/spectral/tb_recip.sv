`timescale 1ns/1ps
// Reciprocal of the weight unit against floor(2**31 / mant) for every normalized mantissa
module tb_recip;
  localparam int STEPS = 4;
  localparam int LATENCY = 16 / STEPS;

  logic clk = 0, rst_n = 0;
  logic [15:0] mant = 16'h8000;
  logic [16:0] recip;
  int errors = 0;
  int checked = 0;
  int wrong_mant = -1;

  fde_recip #(.STEPS(STEPS)) u_dut (.clk(clk), .rst_n(rst_n), .mant(mant), .recip(recip));

  always #5 clk = ~clk;

  // expected value, with one mantissa made wrong on request to see the check fail
  function automatic logic [16:0] expected(input int value);
    logic [16:0] result;
    result = 17'((longint'(1) <<< 31) / value);
    if (value == wrong_mant)
      result ^= 17'd1;
    return result;
  endfunction

  initial begin
    int issued [$];
    void'($value$plusargs("wrong=%d", wrong_mant));
    repeat (3) @(posedge clk);
    rst_n = 1;
    for (int value = 32768; value < 65536 + 2 * LATENCY; value++) begin
      @(negedge clk);
      if (value < 65536) begin
        mant = 16'(value);
        issued.push_back(value);
      end
      @(posedge clk);
      #1;
      if (issued.size() >= LATENCY || (value >= 65536 && issued.size() > 0)) begin
        int done;
        done = issued.pop_front();
        checked++;
        if (recip !== expected(done)) begin
          errors++;
          if (errors <= 5)
            $display("FAIL mantissa %0d: reciprocal %0d, expected %0d", done, recip, expected(done));
        end
      end
    end
    if (errors == 0 && checked == 32768)
      $display("PASS tb_recip: %0d mantissas", checked);
    else
      $display("FAIL tb_recip: %0d of %0d mantissas wrong", errors, checked);
    $finish;
  end
endmodule
