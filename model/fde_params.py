"""Numeric constants of the datapath, kept equal to rtl/fde_pkg.sv."""

NUM_CODES = 8
FFT_SIZE = 512
GROUP_CHIPS = 384
OVERLAP_CHIPS = 128
CODE_GROUPS = 512
CODE_CHIPS = GROUP_CHIPS * CODE_GROUPS

CHIP_IN_SHIFT = 7
PILOT_AMP = 4096
FWD_SHIFT = (1, 0, 1, 0, 1, 0, 1, 1, 1)
INV_SHIFT = (1, 1, 1, 1, 1, 1, 1, 1, 1)
TW_ONE = 16384
TW_SHIFT = 14
Z_SHIFT = 11
NOISE_SHIFT = 2
W_SHIFT_BASE = -8
E_SHIFT = 13
CHIP_OUT_SHIFT = 2

# restart estimate
LAG_SHIFT = (1, 0, 1, 0, 1, 0, 1, 1, 1)
TAPS_SHIFT = (0, 1, 0, 1, 0, 1, 0, 0, 0)
KEEP_SHIFT = 3
NOISE_LAG_SHIFT = 5
SPAN_LAGS = tuple([0] + list(range(384, 512)))
NOISE_LAGS = tuple(range(128, 384))

# register reset values
EST_SHIFT_RESET = 3
SYM_SHIFT_RESET = 5
SEED_RESET = 1
CODE_PHASE_RESET = 0
CODE_ENABLE_RESET = (1 << NUM_CODES) - 1

# config.hex keeps a line for each of 16 CODE_SEL registers; the lines from NUM_CODES on are unused
CONFIG_CODE_SEL_LINES = 16
