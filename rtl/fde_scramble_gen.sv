// Code generator stepping CHIPS code chips at a time
module fde_scramble_gen
  import fde_scramble_pkg::*;
#(
  parameter int CHIPS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  test_mode,
  input  logic                  load,
  input  logic [STATE_BITS-1:0] load_x,
  input  logic [STATE_BITS-1:0] load_y,
  input  logic                  load_wrap,
  input  logic [STATE_BITS-1:0] load_seed,
  input  logic                  step,
  output logic [CHIPS-1:0]      neg_i,
  output logic [CHIPS-1:0]      neg_q
);

  // the code period ends 128 chips into a window of code index 0
  localparam int WRAP_STEPS = 128 / CHIPS;
  localparam int COUNT_BITS = $clog2(WRAP_STEPS);
  localparam logic [STATE_BITS-1:0][STATE_BITS-1:0] ADVANCE_X = (CHIPS == 1) ? X_ONE_CHIP : X_TWO_CHIPS;
  localparam logic [STATE_BITS-1:0][STATE_BITS-1:0] ADVANCE_Y = (CHIPS == 1) ? Y_ONE_CHIP : Y_TWO_CHIPS;

  logic [STATE_BITS-1:0] state_x;
  logic [STATE_BITS-1:0] state_y;
  logic [STATE_BITS-1:0] seed_x;
  logic [STATE_BITS-1:0] next_x;
  logic [STATE_BITS-1:0] next_y;
  logic [COUNT_BITS-1:0] count;
  logic                  wrap;
  logic                  restart;

  always_comb begin
    for (int r = 0; r < STATE_BITS; r++) begin
      next_x[r] = ^(ADVANCE_X[r] & state_x);
      next_y[r] = ^(ADVANCE_Y[r] & state_y);
    end
  end

  assign restart = wrap & (count == COUNT_BITS'(WRAP_STEPS - 1));

  logic clk_gen;

  fde_clock_gate u_gate (
    .clk    (clk),
    .en     (run & (load | step) | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_gen)
  );

  always_ff @(posedge clk_gen or negedge rst_n) begin
    if (!rst_n) begin
      state_x <= '0;
      state_y <= '0;
      seed_x <= '0;
      count <= '0;
      wrap <= 1'b0;
    end else if (load) begin
      state_x <= load_x;
      state_y <= load_y;
      seed_x <= load_seed;
      count <= '0;
      wrap <= load_wrap;
    end else if (step) begin
      count <= count + 1'b1;
      if (restart) begin
        state_x <= seed_x;
        state_y <= '1;
        wrap <= 1'b0;
      end else begin
        state_x <= next_x;
        state_y <= next_y;
      end
    end
  end

  // chip c uses sequence bits 2c and 2c + 1
  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      neg_i[c] = state_x[2*c] ^ state_y[2*c];
      neg_q[c] = state_x[2*c+1] ^ state_y[2*c+1];
    end
  end

endmodule
