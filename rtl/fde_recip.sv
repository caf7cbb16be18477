// Reciprocal floor(2**31 / mant) of a normalized 16-bit mantissa, by restoring division
module fde_recip #(
  parameter int STEPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] mant,
  output logic [16:0] recip
);

  localparam int STAGES = 16 / STEPS;

  // Quotient bit 16 is set only for mant = 2**15, which also leaves no
  // remainder, so the division starts from remainder 2**15 or 0.
  logic [15:0] divisor_q [STAGES];
  logic [15:0] remainder_q [STAGES];
  logic [16:0] quotient_q [STAGES];
  logic [15:0] divisor_in [STAGES];
  logic [15:0] remainder_in [STAGES];
  logic [16:0] quotient_in [STAGES];
  logic [15:0] remainder_out [STAGES];
  logic [16:0] quotient_out [STAGES];

  assign divisor_in[0] = mant;
  assign remainder_in[0] = (mant == 16'h8000) ? 16'h0000 : 16'h8000;
  assign quotient_in[0] = {16'd0, mant == 16'h8000};

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_link
    assign divisor_in[stage] = divisor_q[stage-1];
    assign remainder_in[stage] = remainder_q[stage-1];
    assign quotient_in[stage] = quotient_q[stage-1];
  end

  // division steps
  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      logic [16:0] doubled;
      logic [15:0] remainder;
      logic [16:0] quotient;
      remainder = remainder_in[stage];
      quotient = quotient_in[stage];
      for (int step = 0; step < STEPS; step++) begin
        doubled = {remainder, 1'b0};
        if (doubled >= {1'b0, divisor_in[stage]}) begin
          remainder = 16'(doubled - {1'b0, divisor_in[stage]});
          quotient = {quotient[15:0], 1'b1};
        end else begin
          remainder = doubled[15:0];
          quotient = {quotient[15:0], 1'b0};
        end
      end
      remainder_out[stage] = remainder;
      quotient_out[stage] = quotient;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        divisor_q[stage] <= '0;
        remainder_q[stage] <= '0;
        quotient_q[stage] <= '0;
      end
    end else begin
      for (int stage = 0; stage < STAGES; stage++) begin
        divisor_q[stage] <= divisor_in[stage];
        remainder_q[stage] <= remainder_out[stage];
        quotient_q[stage] <= quotient_out[stage];
      end
    end
  end

  assign recip = quotient_q[STAGES-1];

endmodule
