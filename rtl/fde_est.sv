// Channel and noise estimator on the FFT output stream.
// Pilot-pass bins go to the pilot memory. For each received-pass bin we read
// P and the old H, form Z = Y * conj(P), filter H towards Z and write it back,
// and accumulate |Z - H|^2 for the noise power, which is updated after the
// last bin. In a correction window H and N are held instead, the pass sums
// Z * conj(H) at reduced width and the phasor unit turns that sum into the
// unit phasor phi. Every H that the weight sweep reads passes the Z multiplier,
// turned by phi after a correction window and by 1 otherwise, and a correction
// window's sweep also writes the turned H back through port A.
module fde_est (
  input  logic        clk,
  input  logic        rst_n,

  // FFT output
  input  logic        fft_valid,
  input  logic [1:0]  fft_pass,
  input  logic [8:0]  fft_tag,
  input  logic [31:0] fft_data,

  // scheduler and registers
  input  logic        rx_restart,
  input  logic        rx_second,
  input  logic        rx_correct,
  input  logic [3:0]  est_shift,
  input  logic [31:0] noise_init,
  output logic [31:0] noise,
  output logic        rx_done,

  // pilot memory
  output logic        pilot_req,
  output logic        pilot_we,
  output logic [8:0]  pilot_addr,
  output logic [31:0] pilot_wdata,
  input  logic [31:0] pilot_rdata,

  // channel estimates, port A writes H
  output logic        chest_a_req,
  output logic        chest_a_we,
  output logic [8:0]  chest_a_addr,
  output logic [31:0] chest_a_wdata,

  // channel estimates, port B reads
  output logic        chest_b_req,
  output logic [8:0]  chest_b_addr,
  input  logic [31:0] chest_b_rdata,

  // weight sweep reads, and H turned by phi for the sweep
  input  logic        sweep_b_req,
  input  logic [8:0]  sweep_b_addr,
  output logic [31:0] sweep_h
);

  localparam int Z_SHIFT = fde_pkg::Z_SHIFT;
  localparam int PHASE_DROP = fde_pkg::PHASE_DROP;
  localparam int Z_BITS = fde_pkg::PHASE_Z_BITS;
  localparam int H_BITS = fde_pkg::PHASE_H_BITS;
  localparam int SUM_BITS = fde_pkg::PHASE_SUM_BITS;
  localparam logic [31:0] IDENTITY = {16'(1 << fde_pkg::PHI_SHIFT), 16'd0};

  // Flags that travel with each received bin
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic restart;
    logic second;
    logic correct;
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

  // round_shift(value, PHASE_DROP), saturated to bits
  function automatic logic signed [Z_BITS-1:0] round_drop(input logic signed [15:0] value,
                                                         input int bits);
    logic signed [16:0] biased;
    logic signed [16:0] top;
    biased = (17'(value) + (17'sd1 <<< (PHASE_DROP - 1))) >>> PHASE_DROP;
    top = (17'sd1 <<< (bits - 1)) - 17'sd1;
    if (biased > top) begin
      return Z_BITS'(top);
    end else if (biased < -top - 17'sd1) begin
      return Z_BITS'(-top - 17'sd1);
    end else begin
      return Z_BITS'(biased);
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

  // pilot memory, written in the pilot pass and read in the received pass
  assign rx_bin = fft_valid && (fft_pass == fde_pkg::PASS_RX);
  assign pilot_req = fft_valid && (fft_pass == fde_pkg::PASS_PILOT || fft_pass == fde_pkg::PASS_RX);
  assign pilot_we = (fft_pass == fde_pkg::PASS_PILOT);
  assign pilot_addr = fft_tag;
  assign pilot_wdata = fft_data;

  // bin position in the pass
  always_ff @(posedge clk or negedge rst_n) begin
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
  assign flags_in.second = rx_second;
  assign flags_in.correct = rx_correct;

  // Sweep reads, counted in stages from the request. Bit s - 1 is stage s.
  logic [6:0] sweep_q;
  logic [8:0] sweep_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= '0;
    end else begin
      sweep_q <= {sweep_q[5:0], sweep_b_req};
    end
  end

  // bin pipeline
  always_ff @(posedge clk or negedge rst_n) begin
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
      y_q[3] <= sweep_q[2] ? chest_b_rdata : y_q[2];
    end
  end

  // old H, read so that it arrives together with Z
  logic rx_read;

  assign rx_read = flags_q[2].valid;
  assign chest_b_req = rx_read || sweep_b_req;
  assign chest_b_addr = rx_read ? tag_q[2] : sweep_b_addr;

  // Y * conj(P), with the rounding bias of Z. In the sweep the same
  // multiplier forms H * phi from the phasor unit's conj(phi), or H * 1.
  logic correcting;
  logic signed [fde_pkg::PHI_SHIFT+1:0] conj_re;
  logic signed [fde_pkg::PHI_SHIFT+1:0] conj_im;
  logic [31:0] turn;
  logic [31:0] factor;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  assign turn = correcting ? {16'(conj_re), 16'(conj_im)} : IDENTITY;
  assign factor = sweep_q[3] ? turn : pilot_rdata;

  fde_cmul #(.WIDTH(16), .CONJUGATE(1'b1), .ROUND_SHIFT(Z_SHIFT)) u_correlate (
    .clk  (clk),
    .rst_n(rst_n),
    .a_re (y_q[3][31:16]),
    .a_im (y_q[3][15:0]),
    .b_re (factor[31:16]),
    .b_im (factor[15:0]),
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

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_new <= '0;
    end else begin
      h_new[31:16] <= saturate16(40'(h_re) + 40'(round_shift17(d_re, h_shift)));
      h_new[15:0] <= saturate16(40'(h_im) + 40'(round_shift17(d_im, h_shift)));
    end
  end

  // H turned for the sweep, and written back after a correction window
  logic rotate_write;
  logic rx_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_h <= '0;
      sweep_addr <= '0;
    end else begin
      sweep_h <= {z_re, z_im};
      if (sweep_q[6]) begin
        sweep_addr <= sweep_addr + 9'd1;
      end
    end
  end

  assign rx_write = flags_q[7].valid && !flags_q[7].correct;
  assign rotate_write = sweep_q[6] && correcting;
  assign chest_a_req = rx_write || rotate_write;
  assign chest_a_we = chest_a_req;
  assign chest_a_addr = rx_write ? tag_q[7] : sweep_addr;
  assign chest_a_wdata = rx_write ? h_new : sweep_h;

  // phase sum A = Zr * conj(Hr), Zr and Hr rounded and saturated, summed in
  // the phasor unit
  logic signed [Z_BITS-1:0] zq_re;
  logic signed [Z_BITS-1:0] zq_im;
  logic signed [H_BITS-1:0] hq_re;
  logic signed [H_BITS-1:0] hq_im;
  logic signed [Z_BITS+H_BITS:0] phase_re;
  logic signed [Z_BITS+H_BITS:0] phase_im;
  logic phase_add;
  logic sum_ready;
  logic phasor_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zq_re <= '0;
      zq_im <= '0;
      hq_re <= '0;
      hq_im <= '0;
      sum_ready <= 1'b0;
    end else begin
      zq_re <= round_drop(z_re, Z_BITS);
      zq_im <= round_drop(z_im, Z_BITS);
      hq_re <= H_BITS'(round_drop(h_old_re, H_BITS));
      hq_im <= H_BITS'(round_drop(h_old_im, H_BITS));
      sum_ready <= flags_q[6].last && flags_q[6].correct;
    end
  end

  assign phase_re = zq_re * hq_re + zq_im * hq_im;
  assign phase_im = zq_im * hq_re - zq_re * hq_im;
  assign phase_add = flags_q[6].valid && flags_q[6].correct;

  fde_phasor u_phasor (
    .clk    (clk),
    .rst_n  (rst_n),
    .add    (phase_add),
    .first  (flags_q[6].first),
    .term_re(SUM_BITS'(phase_re)),
    .term_im(SUM_BITS'(phase_im)),
    .start  (sum_ready),
    .done   (phasor_done),
    .conj_re(conj_re),
    .conj_im(conj_im)
  );

  // |D|^2, below 2**33
  logic [31:0] square_re;
  logic [31:0] square_im;
  logic [32:0] power;

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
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
  logic update_meas;
  logic update_diff;
  logic update_noise;
  logic update_restart;
  logic update_second;
  logic noise_update;
  logic [31:0] meas;
  logic signed [32:0] noise_diff;
  logic [3:0] noise_shift;
  logic signed [33:0] noise_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_meas <= 1'b0;
      update_diff <= 1'b0;
      update_noise <= 1'b0;
      update_restart <= 1'b0;
      update_second <= 1'b0;
      correcting <= 1'b0;
    end else begin
      update_meas <= flags_q[9].last;
      update_diff <= update_meas;
      update_noise <= update_diff;
      if (flags_q[9].last) begin
        update_restart <= flags_q[9].restart;
        update_second <= flags_q[9].second;
        correcting <= flags_q[9].correct;
      end
    end
  end

  // meas = acc >> 9, saturated to 32 bits
  always_ff @(posedge clk or negedge rst_n) begin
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
        noise_shift <= update_second ? 4'd0 : est_shift;
      end
    end
  end

  assign noise_step = 34'(noise_diff) + ((34'sd1 <<< noise_shift) >>> 1);
  assign noise_update = update_noise && !correcting;

  // a correction window holds N and is done once phi is known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise <= '0;
      rx_done <= 1'b0;
    end else begin
      rx_done <= noise_update || phasor_done;
      if (noise_update) begin
        if (update_restart) begin
          noise <= noise_init;
        end else begin
          noise <= noise + 32'(noise_step >>> noise_shift);
        end
      end
    end
  end

  // the sweep never overlaps a received pass
  /* verilator lint_off SYNCASYNCNET */
  no_sweep_read_b: assert property (@(posedge clk) disable iff (!rst_n) !(rx_read && sweep_b_req));
  no_sweep_write_a: assert property (@(posedge clk) disable iff (!rst_n) !(rx_write && sweep_q[6]));
  /* verilator lint_on SYNCASYNCNET */

endmodule
