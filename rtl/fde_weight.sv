// MMSE weight sweep, W = conj(H) / (|H|^2 + N) for every bin.
// On sweep_start we read H[0..511] one bin a cycle through channel-estimate
// port B, and the estimator hands each H back four cycles after the read.
// After a restart the H come from the taps pass instead, in the FFT's
// bit-reversed output order, and nothing is read. We normalize the
// denominator to a 16-bit mantissa and exponent, take the exact reciprocal of
// the mantissa and scale a delayed copy of H by it. The weight memory port is
// driven from here, with the equalizer's reads passed through. The unit's
// gate opens while the scheduler has a sweep to start (sweep_open) and while
// any read, H or weight of a sweep is in flight.
module fde_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_en,
  input  logic        test_mode,

  // sweep control
  input  logic        sweep_open,
  input  logic        sweep_start,
  input  logic        sweep_taps,
  output logic        sweep_done,
  input  logic [31:0] noise,

  // channel-estimate reads through port B, and H in return
  output logic        sweep_b_req,
  output logic [8:0]  sweep_b_addr,
  input  logic        sweep_h_valid,
  input  logic [31:0] sweep_h,

  // equalizer reads
  input  logic        eq_weight_req,
  input  logic [8:0]  eq_weight_addr,

  // weight memory
  output logic        weight_req,
  output logic        weight_we,
  output logic [8:0]  weight_addr,
  output logic [31:0] weight_wdata
);

  localparam int W_SHIFT_BASE = fde_pkg::W_SHIFT_BASE;
  localparam int NOISE_SHIFT = fde_pkg::NOISE_SHIFT;
  localparam int RECIP_STEPS = 4;
  localparam int RECIP_LATENCY = 16 / RECIP_STEPS;

  // Stage numbers count cycles from the read request (stage 0)
  localparam int STAGE_DATA = 4;
  localparam int STAGE_MANT = STAGE_DATA + 3;
  localparam int STAGE_RECIP = STAGE_MANT + RECIP_LATENCY;
  localparam int STAGE_WRITE = STAGE_RECIP + 2;

  function automatic logic [15:0] saturate16(input logic signed [71:0] value);
    if (value > 72'sd32767) begin
      return 16'h7fff;
    end else if (value < -72'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // clock gate
  logic active;
  logic [STAGE_WRITE-STAGE_DATA-1:0] valid_q;
  logic weight_open;
  logic clk_weight;

  assign weight_open = sweep_open | active | sweep_h_valid | (valid_q != '0) | sweep_done;

  fde_clock_gate u_gate (
    .clk    (clk),
    .en     (pipe_en & weight_open | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_weight)
  );

  // read sequencer
  logic [8:0] read_addr;

  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_addr <= '0;
    end else if (sweep_start) begin
      active <= !sweep_taps;
      read_addr <= '0;
    end else if (active) begin
      active <= (read_addr != 9'd511);
      read_addr <= read_addr + 9'd1;
    end
  end

  assign sweep_b_req = active;
  assign sweep_b_addr = read_addr;

  // H in hand, bit s - STAGE_DATA - 1 is stage s
  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGE_WRITE-STAGE_DATA-2:0], sweep_h_valid};
    end
  end

  // H kept until the reciprocal is ready
  logic [31:0] h_delay [0:STAGE_RECIP-STAGE_DATA-1];

  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGE_RECIP - STAGE_DATA; stage++) begin
        h_delay[stage] <= '0;
      end
    end else begin
      h_delay[0] <= sweep_h;
      for (int stage = 1; stage < STAGE_RECIP - STAGE_DATA; stage++) begin
        h_delay[stage] <= h_delay[stage-1];
      end
    end
  end

  // den = |H|^2 + (N >> NOISE_SHIFT), with 0 taken as 1. With a shift of at
  // least 1 the sum stays below 2**32.
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic [30:0] square_re;
  logic [30:0] square_im;
  logic [31:0] den_sum;
  logic [31:0] den;

  assign h_re = sweep_h[31:16];
  assign h_im = sweep_h[15:0];

  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      square_re <= '0;
      square_im <= '0;
    end else begin
      square_re <= 31'(h_re * h_re);
      square_im <= 31'(h_im * h_im);
    end
  end

  assign den_sum = 32'(square_re) + 32'(square_im) + (noise >> NOISE_SHIFT);

  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      den <= 32'd1;
    end else begin
      den <= (den_sum == 32'd0) ? 32'd1 : den_sum;
    end
  end

  // exponent and mantissa
  logic [4:0] lead;
  logic [15:0] mant_next;
  logic [15:0] mant;
  logic [4:0] exponent_q [STAGE_MANT:STAGE_RECIP+1];

  always_comb begin
    lead = '0;
    for (int position = 0; position < 32; position++) begin
      if (den[position]) begin
        lead = 5'(position);
      end
    end
  end

  assign mant_next = 16'({den, 15'd0} >> lead);

  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      mant <= 16'h8000;
      for (int stage = STAGE_MANT; stage <= STAGE_RECIP + 1; stage++) begin
        exponent_q[stage] <= '0;
      end
    end else begin
      mant <= mant_next;
      exponent_q[STAGE_MANT] <= lead;
      for (int stage = STAGE_MANT + 1; stage <= STAGE_RECIP + 1; stage++) begin
        exponent_q[stage] <= exponent_q[stage-1];
      end
    end
  end

  // r = floor(2**31 / mant)
  logic [16:0] recip;

  fde_recip #(.STEPS(RECIP_STEPS)) u_recip (
    .clk  (clk_weight),
    .rst_n(rst_n),
    .mant (mant),
    .recip(recip)
  );

  // H_i * r and -H_q * r, with the rounding bias of the final shift
  logic signed [15:0] scale_re;
  logic signed [15:0] scale_im;
  logic signed [17:0] recip_signed;
  logic signed [35:0] bias;
  logic signed [35:0] scaled_re;
  logic signed [35:0] scaled_im;
  logic [31:0] weight;

  assign scale_re = h_delay[STAGE_RECIP-STAGE_DATA-1][31:16];
  assign scale_im = h_delay[STAGE_RECIP-STAGE_DATA-1][15:0];
  assign recip_signed = {1'b0, recip};

  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      scaled_re <= '0;
      scaled_im <= '0;
    end else begin
      scaled_re <= scale_re * recip_signed + bias;
      scaled_im <= bias - scale_im * recip_signed;
    end
  end

  // round_shift(x, e + W_SHIFT_BASE), saturated to 16 bits
  if (W_SHIFT_BASE >= 0) begin : g_right
    logic [6:0] shift;
    logic [6:0] shift_next;

    assign shift = 7'(exponent_q[STAGE_RECIP]) + 7'(W_SHIFT_BASE);
    assign shift_next = 7'(exponent_q[STAGE_RECIP+1]) + 7'(W_SHIFT_BASE);
    assign bias = (36'sd1 <<< shift) >>> 1;

    always_ff @(posedge clk_weight or negedge rst_n) begin
      if (!rst_n) begin
        weight <= '0;
      end else begin
        weight[31:16] <= saturate16(72'(scaled_re >>> shift_next));
        weight[15:0] <= saturate16(72'(scaled_im >>> shift_next));
      end
    end
  end else begin : g_left
    // A negative base shifts left for exponents below -W_SHIFT_BASE
    logic signed [7:0] shift;
    logic signed [7:0] shift_next;

    assign shift = 8'(exponent_q[STAGE_RECIP]) + 8'(W_SHIFT_BASE);
    assign shift_next = 8'(exponent_q[STAGE_RECIP+1]) + 8'(W_SHIFT_BASE);
    assign bias = (shift > 8'sd0) ? ((36'sd1 <<< shift) >>> 1) : 36'sd0;

    always_ff @(posedge clk_weight or negedge rst_n) begin
      if (!rst_n) begin
        weight <= '0;
      end else if (shift_next < 8'sd0) begin
        weight[31:16] <= saturate16(72'(scaled_re) <<< (-shift_next));
        weight[15:0] <= saturate16(72'(scaled_im) <<< (-shift_next));
      end else begin
        weight[31:16] <= saturate16(72'(scaled_re >>> shift_next));
        weight[15:0] <= saturate16(72'(scaled_im >>> shift_next));
      end
    end
  end

  // weight writes, in bin order or in the taps pass's bit-reversed order
  logic [8:0] write_count;
  logic [8:0] write_addr;
  logic write_valid;
  logic reversed;

  assign write_valid = valid_q[STAGE_WRITE-STAGE_DATA-1];

  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      reversed <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      if (sweep_start) begin
        write_count <= '0;
        reversed <= sweep_taps;
      end else if (write_valid) begin
        write_count <= write_count + 9'd1;
      end
      sweep_done <= write_valid && (write_count == 9'd511);
    end
  end

  for (genvar b = 0; b < 9; b++) begin : g_write_addr
    assign write_addr[b] = reversed ? write_count[8-b] : write_count[b];
  end

  assign weight_req = write_valid || eq_weight_req;
  assign weight_we = write_valid;
  assign weight_addr = write_valid ? write_addr : eq_weight_addr;
  assign weight_wdata = weight;

  /* verilator lint_off SYNCASYNCNET */
  no_read_in_sweep: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && eq_weight_req));
  sweep_start_at_closed_gate: assert property (@(posedge clk) disable iff (!rst_n)
    pipe_en && sweep_start |-> weight_open);
  /* verilator lint_on SYNCASYNCNET */

endmodule
