// Twiddle multiplier after the second stage of stage pair PAIR (1 to 3).
// The exponent is worked out two cycles ahead from the lead position and
// mapped onto the first octant, whose table gives magnitudes. The complex
// product takes three real multiplies, (a_re + a_im) w_re, a_re (w_im - w_re)
// and a_im (w_re + w_im), with the signs of the factors moved onto the
// operands. Output is two cycles after the input.
module fde_fft_twiddle #(
  parameter int PAIR = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  lead_pos,
  input  logic        lead_inverse,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  localparam int SIZE_BITS = 11 - 2 * PAIR;
  localparam int RESIDUAL_BITS = SIZE_BITS - 2;
  localparam int SCALE_BITS = 9 - SIZE_BITS;
  localparam int INDEX_BITS = 7 - SCALE_BITS;
  localparam int ROUNDED_BITS = 34 - fde_pkg::TW_SHIFT;
  localparam logic signed [33:0] HALF = 34'sd1 <<< (fde_pkg::TW_SHIFT - 1);

  // exponent of W_512, without the low bits that the pair leaves at zero
  logic [RESIDUAL_BITS-1:0] residual;
  logic [SIZE_BITS-1:0]     product;
  logic [SIZE_BITS-1:0]     exponent;
  logic                     inverse;

  assign residual = lead_pos[RESIDUAL_BITS-1:0];
  assign product = (lead_pos[SIZE_BITS-1] ? SIZE_BITS'(residual) : '0)
                 + (lead_pos[SIZE_BITS-2] ? SIZE_BITS'({residual, 1'b0}) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
      inverse <= 1'b0;
    end else begin
      exponent <= product;
      inverse <= lead_inverse;
    end
  end

  // octant and signs
  logic [2:0]            octant;
  logic                  real_negative;
  logic                  imag_negative;
  logic [INDEX_BITS-1:0] offset;
  logic [INDEX_BITS-1:0] index;
  logic       swap;
  logic       same_sign;
  logic       negate_sum;
  logic       negate_re;
  logic       negate_im;

  assign octant = exponent[SIZE_BITS-1:SIZE_BITS-3];
  assign offset = INDEX_BITS'(exponent[SIZE_BITS-4:0]);
  assign real_negative = octant[2] ^ octant[1];
  assign imag_negative = inverse ? octant[2] : !octant[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      swap <= 1'b0;
      same_sign <= 1'b0;
      negate_sum <= 1'b0;
      negate_re <= 1'b0;
      negate_im <= 1'b0;
    end else begin
      index <= octant[0] ? (INDEX_BITS'(1) << (INDEX_BITS - 1)) - offset : offset;
      swap <= octant[0] ^ octant[1];
      same_sign <= real_negative == imag_negative;
      negate_sum <= real_negative;
      if (real_negative == imag_negative) begin
        negate_re <= real_negative ^ !(octant[0] ^ octant[1]);
        negate_im <= !real_negative;
      end else begin
        negate_re <= imag_negative;
        negate_im <= !(real_negative ^ octant[0] ^ octant[1]);
      end
    end
  end

  // table
  logic [14:0] cosine;
  logic [14:0] sine;
  logic [14:0] magnitude_sum;
  logic [14:0] magnitude_difference;

  fde_fft_rom u_rom (
    .index     (7'(index) << SCALE_BITS),
    .cosine    (cosine),
    .sine      (sine),
    .sum       (magnitude_sum),
    .difference(magnitude_difference)
  );

  // factors and signed operands
  logic signed [15:0] part_re;
  logic signed [15:0] part_im;
  logic signed [17:0] part_sum;
  logic [14:0]        factor_sum;
  logic [14:0]        factor_re;
  logic [14:0]        factor_im;
  logic signed [17:0] operand_sum;
  logic signed [16:0] operand_re;
  logic signed [16:0] operand_im;

  assign part_re = in_data[31:16];
  assign part_im = in_data[15:0];
  assign part_sum = 18'(part_re) + 18'(part_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_sum <= '0;
      factor_re <= '0;
      factor_im <= '0;
      operand_sum <= '0;
      operand_re <= '0;
      operand_im <= '0;
    end else begin
      factor_sum <= swap ? sine : cosine;
      factor_re <= same_sign ? magnitude_difference : magnitude_sum;
      factor_im <= same_sign ? magnitude_sum : magnitude_difference;
      operand_sum <= negate_sum ? -part_sum : part_sum;
      operand_re <= negate_re ? -17'(part_re) : 17'(part_re);
      operand_im <= negate_im ? -17'(part_im) : 17'(part_im);
    end
  end

  // products, rounding and saturation
  logic signed [ROUNDED_BITS-1:0]   rounded_re;
  logic signed [ROUNDED_BITS-1:0]   rounded_im;
  logic [fde_pkg::TW_SHIFT-1:0]     unused_fraction_re;
  logic [fde_pkg::TW_SHIFT-1:0]     unused_fraction_im;

  assign {rounded_re, unused_fraction_re} = 34'(operand_sum * $signed({1'b0, factor_sum}))
                   + 34'(operand_im * $signed({1'b0, factor_im}))
                   + HALF;
  assign {rounded_im, unused_fraction_im} = 34'(operand_sum * $signed({1'b0, factor_sum}))
                   + 34'(operand_re * $signed({1'b0, factor_re}))
                   + HALF;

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
      out_data <= {saturate(rounded_re), saturate(rounded_im)};
    end
  end

endmodule
