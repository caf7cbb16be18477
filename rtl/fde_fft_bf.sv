// One radix-2 stage of the FFT around its delay line.
// In the second half of each distance the stage adds the sample that left
// the delay line to the current one, sends the sum on and puts the
// difference back into the line. Otherwise it sends the line's sample on and
// stores the current one. The trivial factor of a stage pair (-j forward,
// +j inverse) is folded into the adders as a swap of the lower input's parts.
module fde_fft_bf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        combine,
  input  logic        rotate,
  input  logic        inverse,
  input  logic        shift,
  input  logic [31:0] in_data,
  input  logic [31:0] line_out,
  output logic [31:0] line_in,
  output logic [31:0] out_data
);

  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;
  logic signed [15:0] swap_re;
  logic signed [15:0] swap_im;
  logic               negate_re;
  logic               negate_im;
  logic signed [17:0] plus_re;
  logic signed [17:0] minus_re;
  logic signed [17:0] plus_im;
  logic signed [17:0] minus_im;
  logic [15:0]        plus_re_scaled;
  logic [15:0]        minus_re_scaled;
  logic [15:0]        plus_im_scaled;
  logic [15:0]        minus_im_scaled;
  logic [31:0]        sum;
  logic [31:0]        difference;

  function automatic logic [15:0] scale(input logic signed [17:0] value, input logic halve);
    logic signed [16:0] shifted;
    shifted = halve ? value[17:1] : value[16:0];
    if (shifted > 17'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -17'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // operands
  assign upper_re = line_out[31:16];
  assign upper_im = line_out[15:0];
  assign lower_re = in_data[31:16];
  assign lower_im = in_data[15:0];
  assign swap_re = rotate ? lower_im : lower_re;
  assign swap_im = rotate ? lower_re : lower_im;
  assign negate_re = rotate && inverse;
  assign negate_im = rotate && !inverse;

  // sums and differences with the rounding bit
  assign plus_re = 18'(upper_re) + 18'(swap_re) + 18'(shift);
  assign minus_re = 18'(upper_re) - 18'(swap_re) + 18'(shift);
  assign plus_im = 18'(upper_im) + 18'(swap_im) + 18'(shift);
  assign minus_im = 18'(upper_im) - 18'(swap_im) + 18'(shift);

  assign plus_re_scaled = scale(plus_re, shift);
  assign minus_re_scaled = scale(minus_re, shift);
  assign plus_im_scaled = scale(plus_im, shift);
  assign minus_im_scaled = scale(minus_im, shift);

  assign sum[31:16] = negate_re ? minus_re_scaled : plus_re_scaled;
  assign sum[15:0] = negate_im ? minus_im_scaled : plus_im_scaled;
  assign difference[31:16] = negate_re ? plus_re_scaled : minus_re_scaled;
  assign difference[15:0] = negate_im ? plus_im_scaled : minus_im_scaled;

  assign line_in = combine ? difference : in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= combine ? sum : line_out;
    end
  end

endmodule
