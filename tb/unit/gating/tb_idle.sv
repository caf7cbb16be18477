`timescale 1ns/1ps
// Gates of the FFT, the estimator, the lag unit, the weight unit and the
// equalizer: closed while their unit is idle, open for its work, closed again
// after it, and the delay lines request their memories only while their
// stage's gate is open
module tb_idle;
  logic clk = 0;
  always #4.1665 clk = ~clk;

  logic rst_n = 0;
  logic pipe_en = 1;
  logic test_mode = 0;
  int errors = 0;

  // FFT, its memories' read data tied to 0
  logic in_valid = 0;
  logic [2:0] in_pass = 0;
  logic [8:0] in_index = 0;
  logic [31:0] in_data = 0;
  logic fft_valid;
  logic [2:0] fft_pass;
  logic [8:0] fft_tag;
  logic [31:0] fft_data;
  logic dl256_wr_req, dl256_rd_req, dl128_req, dl128_we, dl64_req, dl64_we;
  logic [7:0] dl256_wr_addr, dl256_rd_addr;
  logic [5:0] dl128_addr, dl64_addr;
  logic [31:0] dl256_wr_data;
  logic [63:0] dl128_wdata, dl64_wdata;

  fde_fft u_fft (
    .clk, .rst_n, .pipe_en, .test_mode,
    .in_valid, .in_pass, .in_index, .in_data,
    .out_valid(fft_valid), .out_pass(fft_pass), .out_tag(fft_tag), .out_data(fft_data),
    .dl256_wr_req, .dl256_wr_addr, .dl256_wr_data, .dl256_rd_req, .dl256_rd_addr, .dl256_rd_data('0),
    .dl128_req, .dl128_we, .dl128_addr, .dl128_wdata, .dl128_rdata('0),
    .dl64_req, .dl64_we, .dl64_addr, .dl64_wdata, .dl64_rdata('0));

  // estimator, lag unit, weight unit and equalizer on the FFT's output
  logic [31:0] noise;
  logic rx_done, lag_write, lag_done, sweep_b_req, sweep_h_valid, sweep_done, keep;
  logic pilot_req, pilot_we, chest_a_req, chest_a_we, chest_b_req;
  logic eq_weight_req, weight_req, weight_we, eqw_req, eqw_is_rx;
  logic [8:0] lag_addr, pilot_addr, chest_a_addr, chest_b_addr, sweep_b_addr, eq_weight_addr, weight_addr, eqw_addr;
  logic [31:0] lag_data, noise_new, pilot_wdata, chest_a_wdata, sweep_h, weight_wdata, eqw_wdata, eqw_wmask;

  fde_est u_est (
    .clk, .rst_n, .pipe_en, .test_mode,
    .fft_valid, .fft_pass, .fft_tag, .fft_data,
    .rx_restart(1'b0), .est_shift(4'd3), .noise, .rx_done,
    .lag_write, .lag_addr, .lag_data, .lag_done, .noise_new, .feed_b_req(1'b0), .feed_b_addr('0),
    .pilot_req, .pilot_we, .pilot_addr, .pilot_wdata, .pilot_rdata('0),
    .chest_a_req, .chest_a_we, .chest_a_addr, .chest_a_wdata,
    .chest_b_req, .chest_b_addr, .chest_b_rdata('0),
    .sweep_b_req, .sweep_b_addr, .sweep_h_valid, .sweep_h);

  fde_lags u_lags (
    .clk, .rst_n, .pipe_en, .test_mode,
    .fft_valid, .fft_pass, .fft_tag, .fft_data,
    .lag_write, .lag_addr, .lag_data, .lag_done, .noise_new,
    .keep_data('0), .keep_window(1'b0), .keep);

  fde_weight u_weight (
    .clk, .rst_n, .pipe_en, .test_mode,
    .sweep_open(1'b0), .sweep_start(1'b0), .sweep_taps(1'b0), .sweep_done, .noise,
    .sweep_b_req, .sweep_b_addr, .sweep_h_valid, .sweep_h,
    .eq_weight_req, .eq_weight_addr,
    .weight_req, .weight_we, .weight_addr, .weight_wdata);

  fde_eq u_eq (
    .clk, .rst_n, .pipe_en, .test_mode,
    .fft_valid, .fft_pass, .fft_tag, .fft_data, .rx_restart(1'b0),
    .eq_weight_req, .eq_weight_addr, .weight_rdata('0),
    .eqw_req, .eqw_addr, .eqw_wdata, .eqw_wmask, .eqw_is_rx);

  // gated clock edges, by gate
  localparam int GATES = 15;
  int edges [GATES];
  string names [GATES] = '{"fft stage 1", "fft stage 2", "fft stage 3", "fft stage 4", "fft stage 5",
                           "fft stage 6", "fft stage 7", "fft stage 8", "fft stage 9", "estimator bins",
                           "estimator sweep", "NOISE", "lag unit", "weight unit", "equalizer"};
  int operand_edges;

  initial foreach (edges[k]) edges[k] = 0;
  initial operand_edges = 0;
  always @(posedge u_fft.stage_clk[1]) edges[0]++;
  always @(posedge u_fft.stage_clk[2]) edges[1]++;
  always @(posedge u_fft.stage_clk[3]) edges[2]++;
  always @(posedge u_fft.stage_clk[4]) edges[3]++;
  always @(posedge u_fft.stage_clk[5]) edges[4]++;
  always @(posedge u_fft.stage_clk[6]) edges[5]++;
  always @(posedge u_fft.stage_clk[7]) edges[6]++;
  always @(posedge u_fft.stage_clk[8]) edges[7]++;
  always @(posedge u_fft.stage_clk[9]) edges[8]++;
  always @(posedge u_est.clk_rx) edges[9]++;
  always @(posedge u_est.clk_sweep) edges[10]++;
  always @(posedge u_est.clk_noise) edges[11]++;
  always @(posedge u_lags.clk_lags) edges[12]++;
  always @(posedge u_weight.clk_weight) edges[13]++;
  always @(posedge u_eq.clk_eq) edges[14]++;
  always @(posedge u_eq.clk_operand) operand_edges++;

  // the delay lines request only while their stage's gate is open
  always @(posedge clk) if (rst_n) begin
    if ((dl256_wr_req || dl256_rd_req) && !(pipe_en && u_fft.stage_open[1])) begin
      errors++;
      $display("ERROR %0t: 256 line requested with stage 1 closed", $time);
    end
    if (dl128_req && !(pipe_en && u_fft.stage_open[2])) begin
      errors++;
      $display("ERROR %0t: 128 line requested with stage 2 closed", $time);
    end
    if (dl64_req && !(pipe_en && u_fft.stage_open[3])) begin
      errors++;
      $display("ERROR %0t: 64 line requested with stage 3 closed", $time);
    end
  end

  task automatic clear_counts();
    foreach (edges[k]) edges[k] = 0;
    operand_edges = 0;
  endtask

  task automatic expect_closed(input string when);
    foreach (edges[k])
      if (edges[k] != 0) begin
        errors++;
        $display("ERROR %s: %s gate passed %0d edges", when, names[k], edges[k]);
      end
    if (operand_edges != 0) begin
      errors++;
      $display("ERROR %s: equalizer operand gate passed %0d edges", when, operand_edges);
    end
  endtask

  task automatic expect_open(input int k, input int low, input int high, input string when);
    if (edges[k] < low || edges[k] > high) begin
      errors++;
      $display("ERROR %s: %s gate passed %0d edges, expected %0d to %0d", when, names[k], edges[k], low, high);
    end
  endtask

  // one pass of 512 contiguous samples, pipe_en low for a few cycles inside it
  task automatic pass_in(input logic [2:0] code);
    for (int position = 0; position < 512; position++) begin
      @(posedge clk);
      #1;
      in_valid = 1;
      in_pass = code;
      in_index = 9'(position);
      in_data = 32'(position * 32'h0001_0003);
      if (position == 200) begin
        pipe_en = 0;
        repeat (3) @(posedge clk);
        #1;
        pipe_en = 1;
      end
    end
    @(posedge clk);
    #1;
    in_valid = 0;
    in_pass = 0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1;
    repeat (2) @(posedge clk);
    clear_counts();
    repeat (300) @(posedge clk);
    expect_closed("idle after reset");

    // a received pass: every stage, the estimator's bins and the equalizer open
    clear_counts();
    pass_in(fde_pkg::PASS_RX);
    repeat (1200) @(posedge clk);
    for (int k = 0; k < 9; k++)
      expect_open(k, 513, 512 + 260 + 8, "received pass");
    expect_open(9, 512, 512 + 20, "received pass");
    expect_open(14, 512, 512 + 8, "received pass");
    if (operand_edges < 512 || operand_edges > 512 + 3) begin
      errors++;
      $display("ERROR received pass: equalizer operand gate passed %0d edges", operand_edges);
    end
    if (!rx_done && !u_est.rx_active && edges[11] != 1) begin
      errors++;
      $display("ERROR received pass: NOISE gate passed %0d edges, expected 1", edges[11]);
    end
    clear_counts();
    repeat (300) @(posedge clk);
    expect_closed("idle after the received pass");

    // an inverse pass opens the equalizer but not its operand registers
    pass_in(fde_pkg::PASS_INV);
    repeat (1200) @(posedge clk);
    expect_open(14, 512, 512 + 3, "inverse pass");
    if (operand_edges != 0) begin
      errors++;
      $display("ERROR inverse pass: equalizer operand gate passed %0d edges", operand_edges);
    end
    clear_counts();
    repeat (300) @(posedge clk);
    expect_closed("idle after the inverse pass");

    if (errors == 0)
      $display("PASS tb_idle");
    else
      $display("FAIL tb_idle: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_idle: timeout");
    $finish;
  end
endmodule
