// Twiddle by the eighth roots of unity after stage 8.
// Even powers are exact (1 and -j, or +j inverse), odd ones are 11585 (1 -/+ j)
// scaled by 2^-14, so we form the signed sum or difference of the parts first
// and multiply it by the constant. Output is two cycles after the input.
module fde_fft_eighth (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  pos,
  input  logic        inverse,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  logic signed [15:0] part_re;
  logic signed [15:0] part_im;
  logic [1:0]         power;

  assign part_re = in_data[31:16];
  assign part_im = in_data[15:0];
  assign power = pos[0] ? {pos[1], pos[2]} : 2'd0;

  // sums of parts, as (re sign, im sign) per output; 0 leaves a part out
  logic signed [1:0] re_from_re;
  logic signed [1:0] re_from_im;
  logic signed [1:0] im_from_re;
  logic signed [1:0] im_from_im;

  always_comb begin
    case ({inverse, power})
      3'b001: begin
        re_from_re = 2'sd1;
        re_from_im = 2'sd1;
        im_from_re = -2'sd1;
        im_from_im = 2'sd1;
      end
      3'b010: begin
        re_from_re = 2'sd0;
        re_from_im = 2'sd1;
        im_from_re = -2'sd1;
        im_from_im = 2'sd0;
      end
      3'b011: begin
        re_from_re = -2'sd1;
        re_from_im = 2'sd1;
        im_from_re = -2'sd1;
        im_from_im = -2'sd1;
      end
      3'b101: begin
        re_from_re = 2'sd1;
        re_from_im = -2'sd1;
        im_from_re = 2'sd1;
        im_from_im = 2'sd1;
      end
      3'b110: begin
        re_from_re = 2'sd0;
        re_from_im = -2'sd1;
        im_from_re = 2'sd1;
        im_from_im = 2'sd0;
      end
      3'b111: begin
        re_from_re = -2'sd1;
        re_from_im = -2'sd1;
        im_from_re = 2'sd1;
        im_from_im = -2'sd1;
      end
      default: begin
        re_from_re = 2'sd1;
        re_from_im = 2'sd0;
        im_from_re = 2'sd0;
        im_from_im = 2'sd1;
      end
    endcase
  end

  function automatic logic signed [17:0] term(input logic signed [15:0] part, input logic signed [1:0] sign);
    logic signed [17:0] wide;
    wide = 18'(part);
    if (sign == 2'sd0) begin
      return '0;
    end
    return (sign < 0) ? ~wide : wide;
  endfunction

  logic signed [17:0] mix_re;
  logic signed [17:0] mix_im;
  logic               odd;

  // negation as complement plus one, with the ones added to the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_re <= '0;
      mix_im <= '0;
      odd <= 1'b0;
    end else begin
      mix_re <= term(part_re, re_from_re) + term(part_im, re_from_im) + 18'(re_from_re < 0) + 18'(re_from_im < 0);
      mix_im <= term(part_re, im_from_re) + term(part_im, im_from_im) + 18'(im_from_re < 0) + 18'(im_from_im < 0);
      odd <= power[0];
    end
  end

  // 11585 is TW_ONE cos(pi/4), rounded; an even power leaves the sum as it is
  localparam int ROUNDED_BITS = 33 - fde_pkg::TW_SHIFT;
  localparam logic signed [32:0] HALF = 33'sd1 <<< (fde_pkg::TW_SHIFT - 1);

  logic signed [ROUNDED_BITS-1:0] rounded_re;
  logic signed [ROUNDED_BITS-1:0] rounded_im;
  logic [fde_pkg::TW_SHIFT-1:0]   unused_fraction_re;
  logic [fde_pkg::TW_SHIFT-1:0]   unused_fraction_im;

  assign {rounded_re, unused_fraction_re} = 33'(mix_re * 18'sd11585) + HALF;
  assign {rounded_im, unused_fraction_im} = 33'(mix_im * 18'sd11585) + HALF;

  function automatic logic [15:0] saturate(input logic signed [ROUNDED_BITS-1:0] shifted);
    if (shifted > ROUNDED_BITS'(32767)) begin
      return 16'h7fff;
    end
    if (shifted < -ROUNDED_BITS'(32768)) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      if (odd) begin
        out_data <= {saturate(rounded_re), saturate(rounded_im)};
      end else begin
        out_data <= {saturate(ROUNDED_BITS'(mix_re)), saturate(ROUNDED_BITS'(mix_im))};
      end
    end
  end

endmodule
