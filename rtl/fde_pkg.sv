// Shared sizes and numeric constants; the reference model holds the same values
package fde_pkg;

  // correlators
  localparam int NUM_CODES = 16;

  // pass codes on the FFT stream
  localparam logic [1:0] PASS_NONE = 2'd0;
  localparam logic [1:0] PASS_PILOT = 2'd1;
  localparam logic [1:0] PASS_RX = 2'd2;
  localparam logic [1:0] PASS_INV = 2'd3;

  // numeric constants (doc/specification.rst, Constants in force)
  localparam int CHIP_IN_SHIFT = 7;
  localparam int PILOT_AMP = 8192;
  localparam logic [8:0] FWD_SHIFT = 9'b111111111;
  localparam logic [8:0] INV_SHIFT = 9'b111111111;
  localparam int Z_SHIFT = 4;
  localparam int W_SHIFT_BASE = 0;
  localparam int E_SHIFT = 14;
  localparam int CHIP_OUT_SHIFT = 0;

  // scheduling
  localparam int LATE_WORDS = 60;

endpackage
