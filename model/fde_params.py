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

# phase correction after a chip restart
PHASE_DROP = 6
PHASE_Z_BITS = 8
PHASE_H_BITS = 8
PHASE_SUM_BITS = 26
PHI_SHIFT = 11
CORDIC_STEPS = 12
CORDIC_GUARD = 3
CORDIC_BITS = 27
CORDIC_START = 9949

# estimator start-up after a core reset: the window count stops here
RAMP_COUNT_MAX = (1 << 15) - 1

# register reset values
EST_SHIFT_RESET = 3
NOISE_INIT_RESET = 0x0020_0000
SYM_SHIFT_RESET = 5
SEED_RESET = 1
CODE_PHASE_RESET = 0
CODE_ENABLE_RESET = (1 << NUM_CODES) - 1

# config.hex keeps a line for each of 16 CODE_SEL registers; the lines from NUM_CODES on are unused
CONFIG_CODE_SEL_LINES = 16
