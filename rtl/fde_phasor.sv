// Phasor unit: phi = 2**PHI_SHIFT * A / |A| from the phase sum A.
// A serial vectoring CORDIC turns A towards the positive real axis, one
// micro-rotation a cycle, while the same micro-rotations in the opposite sense
// turn a start vector of CORDIC_START, so the start vector ends at the angle
// of A with the CORDIC gain taken out. A quadrant step first turns A into the
// right half-plane, where the CORDIC converges. A = 0 gives the identity.
module fde_phasor (
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       start,
  input  logic signed [fde_pkg::PHASE_SUM_BITS-1:0]  sum_re,
  input  logic signed [fde_pkg::PHASE_SUM_BITS-1:0]  sum_im,

  output logic                                       done,
  output logic signed [fde_pkg::PHI_SHIFT+1:0]       phi_re,
  output logic signed [fde_pkg::PHI_SHIFT+1:0]       phi_im
);

  localparam int STEPS = fde_pkg::CORDIC_STEPS;
  localparam int GUARD = fde_pkg::CORDIC_GUARD;
  localparam int XY_BITS = fde_pkg::CORDIC_BITS;
  localparam int UV_BITS = fde_pkg::PHI_SHIFT + GUARD + 2;
  localparam int PHI_BITS = fde_pkg::PHI_SHIFT + 2;
  localparam logic signed [UV_BITS-1:0] START = UV_BITS'(fde_pkg::CORDIC_START);
  localparam logic signed [PHI_BITS-1:0] ONE = PHI_BITS'(1 << fde_pkg::PHI_SHIFT);

  logic signed [XY_BITS-1:0] x;
  logic signed [XY_BITS-1:0] y;
  logic signed [UV_BITS-1:0] u;
  logic signed [UV_BITS-1:0] v;
  logic [3:0] step;
  logic busy;
  logic zero;

  // quadrant step, taken when the sum is loaded
  logic signed [XY_BITS-1:0] wide_re;
  logic signed [XY_BITS-1:0] wide_im;

  assign wide_re = XY_BITS'(sum_re);
  assign wide_im = XY_BITS'(sum_im);

  // one micro-rotation, towards y = 0 for A and the other way for the start vector
  logic signed [XY_BITS-1:0] x_shifted;
  logic signed [XY_BITS-1:0] y_shifted;
  logic signed [UV_BITS-1:0] u_shifted;
  logic signed [UV_BITS-1:0] v_shifted;
  logic turn_back;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign u_shifted = u >>> step;
  assign v_shifted = v >>> step;
  assign turn_back = (y > 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      u <= '0;
      v <= '0;
      step <= '0;
      busy <= 1'b0;
      zero <= 1'b0;
    end else if (start) begin
      step <= '0;
      busy <= 1'b1;
      zero <= (sum_re == '0) && (sum_im == '0);
      if (sum_re >= 0) begin
        x <= wide_re;
        y <= wide_im;
        u <= START;
        v <= '0;
      end else if (sum_im >= 0) begin
        x <= wide_im;
        y <= -wide_re;
        u <= '0;
        v <= START;
      end else begin
        x <= -wide_im;
        y <= wide_re;
        u <= '0;
        v <= -START;
      end
    end else if (busy) begin
      step <= step + 4'd1;
      busy <= (step != 4'(STEPS - 1));
      if (turn_back) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        u <= u - v_shifted;
        v <= v + u_shifted;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        u <= u + v_shifted;
        v <= v - u_shifted;
      end
    end
  end

  // round off the guard bits
  logic finish;
  logic signed [UV_BITS-1:0] u_rounded;
  logic signed [UV_BITS-1:0] v_rounded;

  assign finish = busy && (step == 4'(STEPS - 1));
  assign u_rounded = (u + UV_BITS'(1 << (GUARD - 1))) >>> GUARD;
  assign v_rounded = (v + UV_BITS'(1 << (GUARD - 1))) >>> GUARD;

  logic rounding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounding <= 1'b0;
      done <= 1'b0;
      phi_re <= ONE;
      phi_im <= '0;
    end else begin
      rounding <= finish;
      done <= rounding;
      if (rounding) begin
        phi_re <= zero ? ONE : PHI_BITS'(u_rounded);
        phi_im <= zero ? '0 : PHI_BITS'(v_rounded);
      end
    end
  end

endmodule
