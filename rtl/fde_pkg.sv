// Shared sizes and numeric constants; the reference model holds the same values
package fde_pkg;

  // correlators
  localparam int NUM_CODES = 8;

  // pass codes on the FFT stream
  localparam logic [1:0] PASS_NONE = 2'd0;
  localparam logic [1:0] PASS_PILOT = 2'd1;
  localparam logic [1:0] PASS_RX = 2'd2;
  localparam logic [1:0] PASS_INV = 2'd3;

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

  // phase correction after a chip restart
  localparam int PHASE_DROP = 6;
  localparam int PHASE_Z_BITS = 8;
  localparam int PHASE_H_BITS = 8;
  localparam int PHASE_SUM_BITS = 26;
  localparam int PHI_SHIFT = 11;
  localparam int CORDIC_STEPS = 12;
  localparam int CORDIC_GUARD = 3;
  localparam int CORDIC_BITS = 27;
  // round(2**(PHI_SHIFT + CORDIC_GUARD) / K), K the gain of the CORDIC's steps
  localparam int CORDIC_START = 9949;

  // register reset values of the numeric settings
  localparam logic [3:0] EST_SHIFT_RESET = 4'd3;
  localparam logic [31:0] NOISE_INIT_RESET = 32'h0020_0000;
  localparam logic [3:0] SYM_SHIFT_RESET = 4'd5;

  // scheduling
  localparam int LATE_WORDS = 60;

endpackage
