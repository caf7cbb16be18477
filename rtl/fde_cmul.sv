// Complex multiply a * b, or a * conj(b), in two register stages
module fde_cmul #(
  parameter int WIDTH = 16,
  parameter bit CONJUGATE = 1'b0,
  parameter int ROUND_SHIFT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic signed [WIDTH-1:0]   a_re,
  input  logic signed [WIDTH-1:0]   a_im,
  input  logic signed [WIDTH-1:0]   b_re,
  input  logic signed [WIDTH-1:0]   b_im,
  output logic signed [2*WIDTH:0]   re,
  output logic signed [2*WIDTH:0]   im
);

  // The outputs carry the rounding bias for a later right shift by
  // ROUND_SHIFT, so the caller only shifts and saturates.
  localparam int OUT_WIDTH = 2 * WIDTH + 1;
  localparam int PRODUCT_WIDTH = 2 * WIDTH + 2;
  localparam logic signed [PRODUCT_WIDTH-1:0] BIAS = PRODUCT_WIDTH'((1 << ROUND_SHIFT) >> 1);

  // three products instead of four
  logic signed [WIDTH:0] b_im_used;
  logic signed [WIDTH:0] a_sum;
  logic signed [WIDTH+1:0] b_diff;
  logic signed [WIDTH+1:0] b_sum;
  logic signed [PRODUCT_WIDTH-1:0] common;
  logic signed [PRODUCT_WIDTH-1:0] im_part;
  logic signed [PRODUCT_WIDTH-1:0] re_part;

  assign b_im_used = CONJUGATE ? -(WIDTH+1)'(b_im) : (WIDTH+1)'(b_im);
  assign a_sum = (WIDTH+1)'(a_re) + (WIDTH+1)'(a_im);
  assign b_diff = (WIDTH+2)'(b_im_used) - (WIDTH+2)'(b_re);
  assign b_sum = (WIDTH+2)'(b_re) + (WIDTH+2)'(b_im_used);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common <= '0;
      im_part <= '0;
      re_part <= '0;
    end else begin
      common <= b_re * a_sum;
      im_part <= a_re * b_diff;
      re_part <= a_im * b_sum;
    end
  end

  // re = common - re_part, im = common + im_part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re <= '0;
      im <= '0;
    end else begin
      re <= OUT_WIDTH'(common - re_part + BIAS);
      im <= OUT_WIDTH'(common + im_part + BIAS);
    end
  end

endmodule
