// Jump unit: code state at the first chip of a window's kept part
module fde_scramble_jump
  import fde_scramble_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  start,
  input  logic [8:0]            code_index,
  input  logic [STATE_BITS-1:0] seed,
  output logic                  busy,
  output logic [STATE_BITS-1:0] state_x,
  output logic [STATE_BITS-1:0] state_y,
  output logic                  wrap,
  output logic [STATE_BITS-1:0] seed_x
);

  logic [STATE_BITS-1:0] start_x;
  logic [STATE_BITS-1:0] offset_x;
  logic [STATE_BITS-1:0] offset_y;
  logic [STATE_BITS-1:0] group_x;
  logic [STATE_BITS-1:0] group_y;
  logic [8:0]            remaining;

  // a zero seed would stop the x sequence
  assign start_x = (seed == '0) ? STATE_BITS'(1) : seed;

  // one matrix product a cycle
  always_comb begin
    for (int r = 0; r < STATE_BITS; r++) begin
      offset_x[r] = ^(X_OFFSET[r] & start_x);
      offset_y[r] = ^(Y_OFFSET[r] & {STATE_BITS{1'b1}});
      group_x[r] = ^(X_GROUP[r] & state_x);
      group_y[r] = ^(Y_GROUP[r] & state_y);
    end
  end

  logic clk_jump;

  fde_clock_gate u_gate (
    .clk    (clk),
    .en     (start | busy | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_jump)
  );

  always_ff @(posedge clk_jump or negedge rst_n) begin
    if (!rst_n) begin
      state_x <= '0;
      state_y <= '0;
      remaining <= '0;
      wrap <= 1'b0;
      seed_x <= '0;
    end else if (start) begin
      state_x <= offset_x;
      state_y <= offset_y;
      remaining <= code_index - 9'd1;
      wrap <= (code_index == '0);
      seed_x <= start_x;
    end else if (remaining != '0) begin
      state_x <= group_x;
      state_y <= group_y;
      remaining <= remaining - 9'd1;
    end
  end

  // high from the cycle after start until the state is ready
  assign busy = (remaining != '0);

endmodule
