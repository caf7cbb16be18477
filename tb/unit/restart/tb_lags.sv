// Lag unit with the FFT input and the channel-estimate memory: a lag pass
// from a vector set, its span writes and results, then the taps pass input
module tb_lags;
  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;

  // FFT output stream into the lag unit
  logic fft_valid = 0;
  logic [2:0] fft_pass = 0;
  logic [8:0] fft_tag = 0;
  logic [31:0] fft_data = 0;

  logic lag_write;
  logic [8:0] lag_addr;
  logic [31:0] lag_data;
  logic lag_done;
  logic [31:0] noise_new;
  logic [31:0] chest_rdata;
  logic keep;
  logic keep_window;

  fde_lags u_lags (
    .clk, .rst_n, .pipe_en(1'b1), .test_mode(1'b0), .fft_valid, .fft_pass, .fft_tag, .fft_data, .lag_write, .lag_addr, .lag_data, .lag_done,
    .noise_new, .keep_data(chest_rdata), .keep_window, .keep);

  // FFT input
  logic pass_start = 0;
  logic [2:0] pass_type = 0;
  logic feed_busy, feed_last, chest_req, in_valid;
  logic [8:0] chest_addr, in_index;
  logic [2:0] in_pass;
  logic [31:0] in_data;

  fde_feed u_feed (
    .clk, .rst_n, .pipe_en(1'b1), .test_mode(1'b0), .pass_start, .pass_type, .pass_window(3'd0), .pass_partial(1'b0), .feed_busy, .feed_last,
    .buf_req(), .buf_addr(), .buf_rdata('0), .eq_req(), .eq_addr(), .eq_rdata('0),
    .chest_req, .chest_addr, .chest_rdata, .keep, .keep_window,
    .pilot_load(), .pilot_step(), .pilot_neg_i(1'b0), .pilot_neg_q(1'b0),
    .in_valid, .in_pass, .in_index, .in_data);

  // channel-estimate memory: the lag unit writes port A, the taps pass reads port B
  fde_sram_2p_512x32 u_mem (
    .a_clk(clk), .a_rst_n(rst_n), .a_port_en(1'b1), .a_req(lag_write), .a_we(1'b1), .a_addr(lag_addr), .a_wdata(lag_data),
    .a_wmask('1), .a_rdata(),
    .b_clk(clk), .b_rst_n(rst_n), .b_port_en(1'b1), .b_req(chest_req), .b_we(1'b0), .b_addr(chest_addr), .b_wdata('0),
    .b_wmask('0), .b_rdata(chest_rdata),
    .test_mode(1'b0), .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0), .bist_addr('0), .bist_wdata('0));

  // vectors
  logic [31:0] out_tag [512];
  logic [31:0] out_data [512];
  logic [31:0] span_addr [129];
  logic [31:0] span_data [129];
  logic [63:0] result [3];
  logic [31:0] taps_in [512];
  string dir;
  int errors = 0;

  task automatic load(input string name, input int lines, input int fields);
    int fh, r, n;
    logic [63:0] a, b;
    fh = $fopen({dir, "/", name}, "r");
    if (fh == 0) $fatal(1, "FAIL tb_lags: no %s/%s", dir, name);
    n = 0;
    while (!$feof(fh) && n < lines) begin
      if (fields == 2) r = $fscanf(fh, "%h %h\n", a, b);
      else r = $fscanf(fh, "%h\n", a);
      if (r != fields) break;
      case (name)
        "lag_out.hex": begin out_tag[n] = a[31:0]; out_data[n] = b[31:0]; end
        "span.hex": begin span_addr[n] = a[31:0]; span_data[n] = b[31:0]; end
        "result.hex": result[n] = a;
        default: taps_in[n] = a[31:0];
      endcase
      n++;
    end
    $fclose(fh);
    if (n != lines) $fatal(1, "FAIL tb_lags: %s has %0d lines, expected %0d", name, n, lines);
  endtask

  // span writes, in the FFT's output order, each lag of the span once
  int writes = 0;
  bit written [512];
  always @(posedge clk) begin
    if (rst_n && lag_write) begin
      int slot;
      slot = -1;
      for (int k = 0; k < 129; k++) if (span_addr[k] == 32'(lag_addr)) slot = k;
      if (slot < 0) begin
        errors++;
        $display("ERROR: write %0d to lag %0d, outside the span", writes, lag_addr);
      end else if (written[lag_addr]) begin
        errors++;
        $display("ERROR: lag %0d written twice", lag_addr);
      end else if (lag_data !== span_data[slot]) begin
        errors++;
        $display("ERROR: lag %0d written as %08x, expected %08x", lag_addr, lag_data, span_data[slot]);
      end
      written[lag_addr] = 1;
      writes++;
    end
  end

  // taps pass input
  int samples = 0;
  int first_input = -1;
  int cycle = 0;
  always @(posedge clk) begin
    cycle++;
    if (rst_n && in_valid) begin
      if (first_input < 0) first_input = cycle;
      if (in_pass !== fde_pkg::PASS_TAPS || 32'(in_index) !== samples) begin
        errors++;
        $display("ERROR: taps input %0d: pass %0d index %0d", samples, in_pass, in_index);
      end else if (in_data !== taps_in[samples]) begin
        errors++;
        if (errors < 20) $display("ERROR: taps input %0d: %08x, expected %08x", samples, in_data, taps_in[samples]);
      end
      samples++;
    end
  end

  initial begin
    int last_lag, done_cycle, start_cycle;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "FAIL tb_lags: no +dir");
    load("lag_out.hex", 512, 2);
    load("span.hex", 129, 2);
    load("result.hex", 3, 1);
    load("taps_in.hex", 512, 1);
    repeat (3) @(posedge clk);
    rst_n <= 1;
    repeat (2) @(posedge clk);

    // A received pass's tail ahead of the lag pass must leave no trace
    for (int p = 0; p < 40; p++) begin
      fft_valid <= 1; fft_pass <= fde_pkg::PASS_RX; fft_tag <= 9'(p * 7 + 384); fft_data <= $urandom;
      @(posedge clk);
    end
    for (int p = 0; p < 512; p++) begin
      fft_valid <= 1; fft_pass <= fde_pkg::PASS_LAG; fft_tag <= out_tag[p][8:0]; fft_data <= out_data[p];
      @(posedge clk);
    end
    last_lag = cycle;
    fft_valid <= 0; fft_pass <= fde_pkg::PASS_NONE; fft_data <= $urandom;
    while (!lag_done) @(posedge clk);
    done_cycle = cycle;

    if (writes != 129) begin errors++; $display("ERROR: %0d span writes, expected 129", writes); end
    if (64'(u_lags.peak) !== result[0]) begin
      errors++; $display("ERROR: peak %09x, expected %09x", u_lags.peak, result[0]);
    end
    if (64'({u_lags.q_high, u_lags.q_low}) !== result[1]) begin
      errors++; $display("ERROR: q %011x, expected %011x", {u_lags.q_high, u_lags.q_low}, result[1]);
    end
    if (64'(noise_new) !== result[2]) begin
      errors++; $display("ERROR: N_new %08x, expected %08x", noise_new, result[2]);
    end

    // taps pass straight after the result
    @(posedge clk);
    pass_start <= 1; pass_type <= fde_pkg::PASS_TAPS;
    start_cycle = cycle + 1;
    @(posedge clk);
    pass_start <= 0; pass_type <= fde_pkg::PASS_NONE;
    repeat (530) @(posedge clk);
    if (samples != 512) begin errors++; $display("ERROR: %0d taps inputs, expected 512", samples); end

    $display("lag_done %0d cycles after the last lag, taps input %0d cycles after pass_start",
             done_cycle - last_lag, first_input - start_cycle);
    if (errors) $fatal(1, "FAIL tb_lags: %0d errors in %s", errors, dir);
    $display("PASS tb_lags %s", dir);
    $finish;
  end
endmodule
