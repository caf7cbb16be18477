// Phasor unit: phi = 2**PHI_SHIFT * A / |A| from the phase sum A, given out as
// conj(phi), the factor that the Z multiplier takes. The phase sum is built
// in x and y, one term a cycle. On start a quadrant step turns A into the
// right half-plane, and a serial vectoring CORDIC turns it towards the positive
// real axis, one micro-rotation a cycle, keeping the direction of each step.
// The same adders then turn a start vector of CORDIC_START by the same angles
// in the opposite sense, so it ends at the angle of A with the CORDIC gain
// taken out. A = 0 gives the identity.
module fde_phasor (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // phase sum, cleared by the first term
  input  logic                                       add,
  input  logic                                       first,
  input  logic signed [fde_pkg::PHASE_SUM_BITS-1:0]  term_re,
  input  logic signed [fde_pkg::PHASE_SUM_BITS-1:0]  term_im,

  input  logic                                       start,
  output logic                                       done,
  output logic signed [fde_pkg::PHI_SHIFT+1:0]       conj_re,
  output logic signed [fde_pkg::PHI_SHIFT+1:0]       conj_im
);

  localparam int STEPS = fde_pkg::CORDIC_STEPS;
  localparam int GUARD = fde_pkg::CORDIC_GUARD;
  localparam int XY_BITS = fde_pkg::CORDIC_BITS;
  localparam int TURN_BITS = fde_pkg::PHI_SHIFT + 2;
  localparam logic signed [XY_BITS-1:0] START = XY_BITS'(fde_pkg::CORDIC_START);
  localparam logic signed [XY_BITS-1:0] BIAS = XY_BITS'(1 << (GUARD - 1));
  localparam logic signed [TURN_BITS-1:0] ONE = TURN_BITS'(1 << fde_pkg::PHI_SHIFT);

  logic signed [XY_BITS-1:0] x;
  logic signed [XY_BITS-1:0] y;
  logic [STEPS-1:0] signs;
  logic [3:0] step;
  logic [1:0] quadrant;
  logic vectoring;
  logic turning;
  logic rounding;
  logic zero;
  logic last_step;
  logic turn_quadrant;

  assign last_step = (step == 4'(STEPS - 1));
  assign turn_quadrant = start && (x < 0);

  // One adder a part serves every step. A term of the sum adds to x and y,
  // or replaces them on the first. The quadrant step replaces x by +-y and y
  // by -+x. A micro-rotation takes its direction from y while vectoring and
  // the opposite of the kept one for the start vector. The rounding step adds
  // the bias to x and forms 3 - y = ~y + BIAS, whose shift is minus the
  // rounded y, so the imaginary part leaves already negated.
  logic sigma;
  logic clear;
  logic signed [XY_BITS-1:0] x_base;
  logic signed [XY_BITS-1:0] y_base;
  logic signed [XY_BITS-1:0] x_term;
  logic signed [XY_BITS-1:0] y_term;
  logic signed [XY_BITS-1:0] x_next;
  logic signed [XY_BITS-1:0] y_next;

  assign sigma = start ? (y >= 0) : vectoring ? (y > 0) : !signs[STEPS-1];
  assign clear = (add && first) || start;
  assign x_base = clear ? '0 : x;
  assign y_base = clear ? '0 : rounding ? ~y : y;
  assign x_term = add ? XY_BITS'(term_re) : rounding ? BIAS : (y >>> step);
  assign y_term = add ? XY_BITS'(term_im) : rounding ? BIAS : (x >>> step);
  assign x_next = (add || rounding || sigma) ? x_base + x_term : x_base - x_term;
  assign y_next = (add || rounding || !sigma) ? y_base + y_term : y_base - y_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      signs <= '0;
      step <= '0;
      quadrant <= '0;
      vectoring <= 1'b0;
      turning <= 1'b0;
      rounding <= 1'b0;
      zero <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= rounding;
      rounding <= turning && last_step;
      if (start) begin
        step <= '0;
        vectoring <= 1'b1;
        zero <= (x == '0) && (y == '0);
        quadrant <= (x >= 0) ? 2'd0 : sigma ? 2'd1 : 2'd2;
        if (turn_quadrant) begin
          x <= x_next;
          y <= y_next;
        end
      end else if (vectoring || turning) begin
        signs <= {signs[STEPS-2:0], sigma};
        step <= last_step ? 4'd0 : step + 4'd1;
        if (last_step) begin
          vectoring <= 1'b0;
          turning <= vectoring;
        end
        // the start vector, turned by the quadrant step against A
        if (vectoring && last_step) begin
          x <= (quadrant == 2'd0) ? START : '0;
          y <= (quadrant == 2'd1) ? START : (quadrant == 2'd2) ? -START : '0;
        end else begin
          x <= x_next;
          y <= y_next;
        end
      end else if (rounding || add) begin
        x <= x_next;
        y <= y_next;
      end
    end
  end

  // held until the next term
  assign conj_re = zero ? ONE : x[GUARD +: TURN_BITS];
  assign conj_im = zero ? '0 : y[GUARD +: TURN_BITS];

endmodule
