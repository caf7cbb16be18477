// Shared sizes and numeric constants; the reference model holds the same values
package fde_pkg;

  // correlators
  localparam int NUM_CODES = 8;

  // pass codes on the FFT stream
  localparam logic [2:0] PASS_NONE = 3'd0;
  localparam logic [2:0] PASS_PILOT = 3'd1;
  localparam logic [2:0] PASS_RX = 3'd2;
  localparam logic [2:0] PASS_INV = 3'd3;
  localparam logic [2:0] PASS_LAG = 3'd4;
  localparam logic [2:0] PASS_TAPS = 3'd5;

  // numeric constants (doc/specification.rst, Constants in force)
  localparam int CHIP_IN_SHIFT = 7;
  localparam int PILOT_AMP = 4096;
  // bit s-1 holds the shift of butterfly stage s
  localparam logic [8:0] FWD_SHIFT = 9'b111010101;
  localparam logic [8:0] INV_SHIFT = 9'b111111111;
  localparam int TW_ONE = 16384;
  localparam int TW_SHIFT = 14;
  localparam int Z_SHIFT = 11;
  localparam int NOISE_SHIFT = 2;
  localparam int W_SHIFT_BASE = -8;
  localparam int E_SHIFT = 13;
  localparam int CHIP_OUT_SHIFT = 2;

  // restart estimate
  localparam logic [8:0] LAG_SHIFT = 9'b111010101;
  localparam logic [8:0] TAPS_SHIFT = 9'b000101010;
  localparam int KEEP_SHIFT = 3;
  localparam int NOISE_LAG_SHIFT = 5;

  // register reset values of the numeric settings
  localparam logic [3:0] EST_SHIFT_RESET = 4'd3;
  localparam logic [3:0] SYM_SHIFT_RESET = 4'd5;

  // scheduling
  localparam int LATE_WORDS = 60;

endpackage
