// Equalizer and chip writer on the FFT output stream.
// Each received-pass bin is multiplied by the weight of the previous window,
// read from the weight memory at its tag, and written to the equalized-spectrum
// memory. A restart window's received pass is left alone. Each inverse-pass
// output is rounded to an 8-bit chip pair and written as one half-word of
// the same memory. The bin's data registers (y_q) have
// a gate of their own, open only for bins that are equalized, so the
// multiplier's first operand holds during inverse passes and restart windows.
module fde_eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_en,
  input  logic        test_mode,

  // FFT output
  input  logic        fft_valid,
  input  logic [2:0]  fft_pass,
  input  logic [8:0]  fft_tag,
  input  logic [31:0] fft_data,

  // scheduler
  input  logic        rx_restart,

  // weight reads
  output logic        eq_weight_req,
  output logic [8:0]  eq_weight_addr,
  input  logic [31:0] weight_rdata,

  // equalized-spectrum memory writes
  output logic        eqw_req,
  output logic [8:0]  eqw_addr,
  output logic [31:0] eqw_wdata,
  output logic [31:0] eqw_wmask,
  output logic        eqw_is_rx
);

  localparam int E_SHIFT = fde_pkg::E_SHIFT;
  localparam int CHIP_OUT_SHIFT = fde_pkg::CHIP_OUT_SHIFT;
  localparam int CHIP_BIAS = (1 << CHIP_OUT_SHIFT) >> 1;

  function automatic logic [15:0] saturate16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'h7fff;
    end else if (value < -40'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [7:0] chip(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(value) + 17'(CHIP_BIAS)) >>> CHIP_OUT_SHIFT;
    if (rounded > 17'sd127) begin
      return 8'h7f;
    end else if (rounded < -17'sd128) begin
      return 8'h80;
    end else begin
      return rounded[7:0];
    end
  endfunction

  logic rx_bin;
  logic inv_chip;
  logic valid_q [1:5];
  logic [8:0] tag_q [1:5];
  logic [31:0] y_q [1:3];

  assign rx_bin = fft_valid && (fft_pass == fde_pkg::PASS_RX) && !rx_restart;
  assign inv_chip = fft_valid && (fft_pass == fde_pkg::PASS_INV);

  // weight read at the bin's tag
  assign eq_weight_req = rx_bin;
  assign eq_weight_addr = fft_tag;

  // clock gates
  logic eq_open;
  logic operand_open;
  logic clk_eq;
  logic clk_operand;

  assign eq_open = rx_bin | inv_chip | valid_q[1] | valid_q[2] | valid_q[3] | valid_q[4] | valid_q[5] | eqw_req;
  assign operand_open = rx_bin | valid_q[1] | valid_q[2];

  fde_clock_gate u_gate (
    .clk    (clk),
    .en     (pipe_en & eq_open | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_eq)
  );

  fde_clock_gate u_gate_operand (
    .clk    (clk),
    .en     (pipe_en & operand_open | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_operand)
  );

  always_ff @(posedge clk_eq or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        valid_q[stage] <= 1'b0;
        tag_q[stage] <= '0;
      end
    end else begin
      valid_q[1] <= rx_bin;
      tag_q[1] <= fft_tag;
      for (int stage = 2; stage <= 5; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
        tag_q[stage] <= tag_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        y_q[stage] <= '0;
      end
    end else begin
      y_q[1] <= fft_data;
      for (int stage = 2; stage <= 3; stage++) begin
        y_q[stage] <= y_q[stage-1];
      end
    end
  end

  // E = Y * W
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic [31:0] spectrum;

  fde_cmul #(.WIDTH(16), .CONJUGATE(1'b0), .ROUND_SHIFT(E_SHIFT)) u_equalize (
    .clk  (clk_eq),
    .rst_n(rst_n),
    .a_re (y_q[3][31:16]),
    .a_im (y_q[3][15:0]),
    .b_re (weight_rdata[31:16]),
    .b_im (weight_rdata[15:0]),
    .re   (product_re),
    .im   (product_im)
  );

  assign spectrum[31:16] = saturate16(40'(product_re >>> E_SHIFT));
  assign spectrum[15:0] = saturate16(40'(product_im >>> E_SHIFT));

  // write request, spectrum word or chip half-word
  logic mask_low;
  logic mask_high;

  always_ff @(posedge clk_eq or negedge rst_n) begin
    if (!rst_n) begin
      eqw_req <= 1'b0;
      eqw_is_rx <= 1'b0;
      eqw_addr <= '0;
      eqw_wdata <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
    end else begin
      eqw_req <= valid_q[5] || inv_chip;
      eqw_is_rx <= valid_q[5];
      if (valid_q[5]) begin
        eqw_addr <= tag_q[5];
        eqw_wdata <= spectrum;
        mask_low <= 1'b1;
        mask_high <= 1'b1;
      end else begin
        eqw_addr <= {1'b0, fft_tag[8:1]};
        eqw_wdata[31:24] <= chip(fft_data[31:16]);
        eqw_wdata[23:16] <= chip(fft_data[15:0]);
        eqw_wdata[15:8] <= chip(fft_data[31:16]);
        eqw_wdata[7:0] <= chip(fft_data[15:0]);
        mask_low <= !fft_tag[0];
        mask_high <= fft_tag[0];
      end
    end
  end

  assign eqw_wmask = {{16{mask_high}}, {16{mask_low}}};

  // A received bin and an inverse chip never reach the write stage together,
  // because the inverse pass starts only after the last spectrum write.
  /* verilator lint_off SYNCASYNCNET */
  one_write: assert property (@(posedge clk) disable iff (!rst_n) !(valid_q[5] && inv_chip));
  write_at_closed_gate: assert property (@(posedge clk) disable iff (!rst_n)
    pipe_en && eqw_is_rx |-> eq_open);
  /* verilator lint_on SYNCASYNCNET */

endmodule
