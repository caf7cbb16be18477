// Lag-pass output of a restart window, and the taps pass's keep test.
// Each lag of the channel's span (384 to 511 and 0) is written back to the
// channel-estimate memory at its own address. We form mag = r_i^2 + r_q^2 for
// every lag, keep the largest of the span as the peak and sum the lags 128 to
// 383 into q, which gives the new noise power once the last lag is in. The
// taps pass never runs beside a lag pass, so its keep test borrows the
// squarers for the lags it reads back from the memory. The unit's gate is
// open for lag bins, its own flags and for the keep test's window, and the
// squarers see 0 outside those cycles.
module fde_lags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_en,
  input  logic        test_mode,

  // FFT output
  input  logic        fft_valid,
  input  logic [2:0]  fft_pass,
  input  logic [8:0]  fft_tag,
  input  logic [31:0] fft_data,

  // span lags to the channel-estimate memory
  output logic        lag_write,
  output logic [8:0]  lag_addr,
  output logic [31:0] lag_data,

  // result, valid from lag_done until the next lag pass
  output logic        lag_done,
  output logic [31:0] noise_new,

  // keep test of a lag read back for the taps pass, one cycle after its data
  input  logic [31:0] keep_data,
  input  logic        keep_window,
  output logic        keep
);

  localparam int KEEP_SHIFT = fde_pkg::KEEP_SHIFT;
  localparam int NOISE_LAG_SHIFT = fde_pkg::NOISE_LAG_SHIFT;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic span;
    logic outside;
  } lag_flags_t;

  logic lag_bin;
  logic [8:0] lag_count;
  lag_flags_t flags_in;
  lag_flags_t flags_q [1:3];
  logic [31:0] peak;

  assign lag_bin = fft_valid && (fft_pass == fde_pkg::PASS_LAG);

  // clock gates
  logic finish;
  logic lags_open;
  logic clk_lags;

  assign lags_open = lag_bin | flags_q[1].valid | flags_q[2].valid | flags_q[3].valid | finish | lag_done | keep_window;

  fde_clock_gate u_gate (
    .clk    (clk),
    .en     (pipe_en & lags_open | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_lags)
  );

  always_ff @(posedge clk_lags or negedge rst_n) begin
    if (!rst_n) begin
      lag_count <= '0;
    end else if (lag_bin) begin
      lag_count <= lag_count + 9'd1;
    end
  end

  // span 384 to 511 and 0, noise lags 128 to 383
  assign flags_in.valid = lag_bin;
  assign flags_in.first = lag_bin && (lag_count == 9'd0);
  assign flags_in.last = lag_bin && (lag_count == 9'd511);
  assign flags_in.span = (fft_tag[8:7] == 2'b11) || (fft_tag == 9'd0);
  assign flags_in.outside = (fft_tag[8:7] == 2'b01) || (fft_tag[8:7] == 2'b10);

  always_ff @(posedge clk_lags or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        flags_q[stage] <= '0;
      end
    end else begin
      flags_q[1] <= flags_in;
      flags_q[2] <= flags_q[1];
      flags_q[3] <= flags_q[2];
    end
  end

  // span writes
  always_ff @(posedge clk_lags or negedge rst_n) begin
    if (!rst_n) begin
      lag_write <= 1'b0;
      lag_addr <= '0;
      lag_data <= '0;
    end else begin
      lag_write <= lag_bin && flags_in.span;
      lag_addr <= fft_tag;
      lag_data <= fft_data;
    end
  end

  // squares of the lag, or of the lag under the keep test
  logic [31:0] operand;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic [30:0] square_re;
  logic [30:0] square_im;

  assign operand = lag_bin ? fft_data : (keep_data & {32{keep_window}});
  assign operand_re = operand[31:16];
  assign operand_im = operand[15:0];

  always_ff @(posedge clk_lags or negedge rst_n) begin
    if (!rst_n) begin
      square_re <= '0;
      square_im <= '0;
    end else begin
      square_re <= 31'(operand_re * operand_re);
      square_im <= 31'(operand_im * operand_im);
    end
  end

  // A part of -32768 squares to 2**30, so mag reaches 2**31 and needs 32 bits
  logic [31:0] mag_sum;
  logic [31:0] mag;

  assign mag_sum = 32'(square_re) + 32'(square_im);

  always_ff @(posedge clk_lags or negedge rst_n) begin
    if (!rst_n) begin
      mag <= '0;
    end else begin
      mag <= mag_sum;
    end
  end

  // keep test against the finished lag pass's peak
  assign keep = (mag_sum >= (peak >> KEEP_SHIFT));

  // peak of the span
  always_ff @(posedge clk_lags or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
    end else if (flags_q[2].valid && flags_q[2].span) begin
      if (flags_q[2].first || mag > peak) begin
        peak <= mag;
      end
    end
  end

  // q over 256 lags stays below 2**40. The carry of the low half is
  // registered and the high half adds it one cycle later.
  logic [19:0] q_low;
  logic [19:0] q_high;
  logic [11:0] mag_high;
  logic q_carry;
  logic [20:0] q_low_sum;
  logic [31:0] mag_outside;

  assign mag_outside = flags_q[2].outside ? mag : 32'd0;
  assign q_low_sum = {1'b0, flags_q[2].first ? 20'd0 : q_low} + {1'b0, mag_outside[19:0]};

  always_ff @(posedge clk_lags or negedge rst_n) begin
    if (!rst_n) begin
      q_low <= '0;
      q_carry <= 1'b0;
      mag_high <= '0;
      q_high <= '0;
    end else begin
      if (flags_q[2].valid) begin
        q_low <= q_low_sum[19:0];
      end
      q_carry <= flags_q[2].valid && q_low_sum[20];
      mag_high <= flags_q[2].valid ? mag_outside[31:20] : 12'd0;
      if (flags_q[3].valid) begin
        q_high <= (flags_q[3].first ? 20'd0 : q_high) + 20'(mag_high) + 20'(q_carry);
      end
    end
  end

  // N_new = min(q >> NOISE_LAG_SHIFT, 2**32 - 1), once the high half holds the last lag
  logic [39-NOISE_LAG_SHIFT:0] q_shifted;

  assign q_shifted = {q_high, q_low[19:NOISE_LAG_SHIFT]};

  always_ff @(posedge clk_lags or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      noise_new <= '0;
      lag_done <= 1'b0;
    end else begin
      finish <= flags_q[3].last;
      lag_done <= finish;
      if (finish) begin
        noise_new <= (q_shifted[39-NOISE_LAG_SHIFT:32] != '0) ? 32'hffff_ffff : q_shifted[31:0];
      end
    end
  end

  // the span writes hold no work at a closed gate
  /* verilator lint_off SYNCASYNCNET */
  work_at_closed_gate: assert property (@(posedge clk) disable iff (!rst_n)
    pipe_en && lag_write |-> lags_open);
  /* verilator lint_on SYNCASYNCNET */

endmodule
