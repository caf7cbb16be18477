// Channel and noise estimator on the FFT output stream.
// Pilot-pass bins go to the pilot memory. For each received-pass bin we read
// P and the old H, form Z = Y * conj(P), filter H towards Z and write it back,
// and accumulate |Z - H|^2 for the noise power, which is updated after the
// last bin. A restart window writes Z itself as H and takes its noise power
// from the lag unit. We also own both ports of the channel-estimate memory and
// hand the weight sweep its H, read back through port B or, after a restart,
// taken from the taps pass as it leaves the FFT. The received-bin pipeline,
// the sweep registers and NOISE each have a clock gate.
module fde_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_en,
  input  logic        test_mode,

  // FFT output
  input  logic        fft_valid,
  input  logic [2:0]  fft_pass,
  input  logic [8:0]  fft_tag,
  input  logic [31:0] fft_data,

  // scheduler and registers
  input  logic        rx_restart,
  input  logic [3:0]  est_shift,
  output logic [31:0] noise,
  output logic        rx_done,

  // lag unit
  input  logic        lag_write,
  input  logic [8:0]  lag_addr,
  input  logic [31:0] lag_data,
  input  logic        lag_done,
  input  logic [31:0] noise_new,

  // lag and taps pass reads from the FFT input
  input  logic        feed_b_req,
  input  logic [8:0]  feed_b_addr,

  // pilot memory
  output logic        pilot_req,
  output logic        pilot_we,
  output logic [8:0]  pilot_addr,
  output logic [31:0] pilot_wdata,
  input  logic [31:0] pilot_rdata,

  // channel estimates, port A writes H and the span lags
  output logic        chest_a_req,
  output logic        chest_a_we,
  output logic [8:0]  chest_a_addr,
  output logic [31:0] chest_a_wdata,

  // channel estimates, port B reads
  output logic        chest_b_req,
  output logic [8:0]  chest_b_addr,
  input  logic [31:0] chest_b_rdata,

  // weight sweep reads, and H for the sweep
  input  logic        sweep_b_req,
  input  logic [8:0]  sweep_b_addr,
  output logic        sweep_h_valid,
  output logic [31:0] sweep_h
);

  localparam int Z_SHIFT = fde_pkg::Z_SHIFT;

  // Flags that travel with each received bin
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic restart;
  } bin_flags_t;

  function automatic logic [15:0] saturate16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'h7fff;
    end else if (value < -40'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [17:0] round_shift17(input logic signed [16:0] value,
                                                      input logic [3:0] shift);
    logic signed [17:0] biased;
    biased = 18'(value) + ((18'sd1 <<< shift) >>> 1);
    return biased >>> shift;
  endfunction

  logic rx_bin;
  logic [8:0] bin_count;
  bin_flags_t flags_in;
  bin_flags_t flags_q [1:9];
  logic [8:0] tag_q [1:7];
  logic [31:0] y_q [1:3];

  // Clock gates. The received-bin pipeline stays open from the first bin
  // until rx_done, the last of its registers to return to idle.
  logic rx_active;
  logic rx_open;
  logic sweep_busy;
  logic taps_bin;
  logic taps_write;
  logic [2:0] sweep_q;
  logic update_meas;
  logic update_diff;
  logic update_noise;
  logic noise_update;
  logic clk_rx;
  logic clk_sweep;
  logic clk_noise;

  assign rx_open = rx_bin | rx_active;
  assign sweep_busy = sweep_b_req | (sweep_q != '0) | taps_bin | sweep_h_valid | taps_write;

  fde_clock_gate u_gate_rx (
    .clk    (clk),
    .en     (pipe_en & rx_open | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_rx)
  );

  fde_clock_gate u_gate_sweep (
    .clk    (clk),
    .en     (pipe_en & sweep_busy | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_sweep)
  );

  fde_clock_gate u_gate_noise (
    .clk    (clk),
    .en     (pipe_en & (lag_done | noise_update) | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_noise)
  );

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
    end else begin
      rx_active <= rx_bin | (rx_active & !rx_done);
    end
  end

  // pilot memory, written in the pilot pass and read in the received pass
  assign rx_bin = fft_valid && (fft_pass == fde_pkg::PASS_RX);
  assign pilot_req = fft_valid && (fft_pass == fde_pkg::PASS_PILOT || fft_pass == fde_pkg::PASS_RX);
  assign pilot_we = (fft_pass == fde_pkg::PASS_PILOT);
  assign pilot_addr = fft_tag;
  assign pilot_wdata = fft_data;

  // bin position in the pass
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (rx_bin) begin
      bin_count <= bin_count + 9'd1;
    end
  end

  assign flags_in.valid = rx_bin;
  assign flags_in.first = rx_bin && (bin_count == 9'd0);
  assign flags_in.last = rx_bin && (bin_count == 9'd511);
  assign flags_in.restart = rx_restart;

  // Sweep reads, counted in stages from the request. Bit s - 1 is stage s.
  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= '0;
    end else begin
      sweep_q <= {sweep_q[1:0], sweep_b_req};
    end
  end

  // bin pipeline
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 9; stage++) begin
        flags_q[stage] <= '0;
      end
      for (int stage = 1; stage <= 7; stage++) begin
        tag_q[stage] <= '0;
      end
      for (int stage = 1; stage <= 3; stage++) begin
        y_q[stage] <= '0;
      end
    end else begin
      flags_q[1] <= flags_in;
      for (int stage = 2; stage <= 9; stage++) begin
        flags_q[stage] <= flags_q[stage-1];
      end
      tag_q[1] <= fft_tag;
      for (int stage = 2; stage <= 7; stage++) begin
        tag_q[stage] <= tag_q[stage-1];
      end
      y_q[1] <= fft_data;
      y_q[2] <= y_q[1];
      y_q[3] <= y_q[2];
    end
  end

  // old H, read so that it arrives together with Z. Port B otherwise serves
  // the weight sweep and the lag and taps passes, never two at once.
  logic rx_read;

  assign rx_read = flags_q[2].valid;
  assign chest_b_req = rx_read || sweep_b_req || feed_b_req;
  assign chest_b_addr = ({9{rx_read}} & tag_q[2]) | ({9{sweep_b_req}} & sweep_b_addr)
                      | ({9{feed_b_req}} & feed_b_addr);

  // Y * conj(P), with the rounding bias of Z
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  fde_cmul #(.WIDTH(16), .CONJUGATE(1'b1), .ROUND_SHIFT(Z_SHIFT)) u_correlate (
    .clk  (clk_rx),
    .rst_n(rst_n),
    .a_re (y_q[3][31:16]),
    .a_im (y_q[3][15:0]),
    .b_re (pilot_rdata[31:16]),
    .b_im (pilot_rdata[15:0]),
    .re   (product_re),
    .im   (product_im)
  );

  // D = Z - H_old. In a restart window H_old is taken as zero, since the
  // memory may hold stale or unknown data there.
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [15:0] h_old_re;
  logic signed [15:0] h_old_im;
  logic signed [16:0] d_re;
  logic signed [16:0] d_im;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic [3:0] h_shift;

  assign z_re = saturate16(40'(product_re >>> Z_SHIFT));
  assign z_im = saturate16(40'(product_im >>> Z_SHIFT));
  assign h_old_re = flags_q[5].restart ? 16'sd0 : chest_b_rdata[31:16];
  assign h_old_im = flags_q[5].restart ? 16'sd0 : chest_b_rdata[15:0];

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      d_re <= '0;
      d_im <= '0;
      h_re <= '0;
      h_im <= '0;
      h_shift <= '0;
    end else begin
      d_re <= 17'(z_re) - 17'(h_old_re);
      d_im <= 17'(z_im) - 17'(h_old_im);
      h_re <= h_old_re;
      h_im <= h_old_im;
      h_shift <= flags_q[5].restart ? 4'd0 : est_shift;
    end
  end

  // H_new = H_old + round_shift(D, s)
  logic [31:0] h_new;

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      h_new <= '0;
    end else begin
      h_new[31:16] <= saturate16(40'(h_re) + 40'(round_shift17(d_re, h_shift)));
      h_new[15:0] <= saturate16(40'(h_im) + 40'(round_shift17(d_im, h_shift)));
    end
  end

  // H for the weight sweep, read back or from the taps pass
  assign taps_bin = fft_valid && (fft_pass == fde_pkg::PASS_TAPS);

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      sweep_h_valid <= 1'b0;
      sweep_h <= '0;
    end else begin
      sweep_h_valid <= sweep_q[2] || taps_bin;
      sweep_h <= taps_bin ? fft_data : chest_b_rdata;
    end
  end

  // Port A writes the filtered H (Z in a restart window), the span lags and
  // the taps pass's H_new, which reuses the sweep's register for its data
  logic rx_write;
  logic [8:0] taps_addr;

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      taps_write <= 1'b0;
      taps_addr <= '0;
    end else begin
      taps_write <= taps_bin;
      taps_addr <= fft_tag;
    end
  end

  assign rx_write = flags_q[7].valid;
  assign chest_a_req = rx_write || lag_write || taps_write;
  assign chest_a_we = chest_a_req;
  assign chest_a_addr = ({9{rx_write}} & tag_q[7]) | ({9{lag_write}} & lag_addr) | ({9{taps_write}} & taps_addr);
  assign chest_a_wdata = ({32{rx_write}} & h_new) | ({32{lag_write}} & lag_data) | ({32{taps_write}} & sweep_h);

  // |D|^2, below 2**33
  logic [31:0] square_re;
  logic [31:0] square_im;
  logic [32:0] power;

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      square_re <= '0;
      square_im <= '0;
      power <= '0;
    end else begin
      square_re <= 32'(d_re * d_re);
      square_im <= 32'(d_im * d_im);
      power <= 33'(square_re) + 33'(square_im);
    end
  end

  // Noise accumulator, 42 bits. The carry of the low half is registered and
  // the high half adds it one cycle later.
  logic [20:0] acc_low;
  logic [20:0] acc_high;
  logic [11:0] power_high;
  logic acc_carry;
  logic [21:0] acc_low_sum;

  assign acc_low_sum = {1'b0, flags_q[8].first ? 21'd0 : acc_low} + {1'b0, power[20:0]};

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      acc_low <= '0;
      acc_carry <= 1'b0;
      power_high <= '0;
      acc_high <= '0;
    end else begin
      if (flags_q[8].valid) begin
        acc_low <= acc_low_sum[20:0];
      end
      acc_carry <= flags_q[8].valid && acc_low_sum[21];
      power_high <= flags_q[8].valid ? power[32:21] : 12'd0;
      if (flags_q[9].valid) begin
        acc_high <= (flags_q[9].first ? 21'd0 : acc_high) + 21'(power_high) + 21'(acc_carry);
      end
    end
  end

  // noise update after the last bin
  logic update_restart;
  logic [31:0] meas;
  logic signed [32:0] noise_diff;
  logic [3:0] noise_shift;
  logic signed [33:0] noise_step;

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      update_meas <= 1'b0;
      update_diff <= 1'b0;
      update_noise <= 1'b0;
      update_restart <= 1'b0;
    end else begin
      update_meas <= flags_q[9].last;
      update_diff <= update_meas;
      update_noise <= update_diff;
      if (flags_q[9].last) begin
        update_restart <= flags_q[9].restart;
      end
    end
  end

  // meas = acc >> 9, saturated to 32 bits
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      meas <= '0;
      noise_diff <= '0;
      noise_shift <= '0;
    end else begin
      if (update_meas) begin
        meas <= acc_high[20] ? 32'hffff_ffff : {acc_high[19:0], acc_low[20:9]};
      end
      if (update_diff) begin
        noise_diff <= signed'({1'b0, meas}) - signed'({1'b0, noise});
        noise_shift <= est_shift;
      end
    end
  end

  assign noise_step = 34'(noise_diff) + ((34'sd1 <<< noise_shift) >>> 1);
  assign noise_update = update_noise && !update_restart;

  // A restart window is done at the same point but keeps N, which the lag
  // pass sets later
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      rx_done <= 1'b0;
    end else begin
      rx_done <= update_noise;
    end
  end

  always_ff @(posedge clk_noise or negedge rst_n) begin
    if (!rst_n) begin
      noise <= '0;
    end else if (lag_done) begin
      noise <= noise_new;
    end else if (noise_update) begin
      noise <= noise + 32'(noise_step >>> noise_shift);
    end
  end

  // one user of each port at a time
  /* verilator lint_off SYNCASYNCNET */
  one_read_b: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({rx_read, sweep_b_req, feed_b_req}));
  one_write_a: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({rx_write, lag_write, taps_write}));

  // no bin or update register holds work at a closed gate
  rx_work_at_closed_gate: assert property (@(posedge clk) disable iff (!rst_n)
    pipe_en && (flags_q[1].valid || flags_q[2].valid || flags_q[3].valid || flags_q[4].valid || flags_q[5].valid
                || flags_q[6].valid || flags_q[7].valid || flags_q[8].valid || flags_q[9].valid
                || update_meas || update_diff || update_noise || rx_done) |-> rx_open);
  /* verilator lint_on SYNCASYNCNET */

endmodule
