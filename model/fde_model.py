"""Bit-exact model of the equalizer and despreader from chip input to symbols.

The model takes the chips that the chip domain writes from por_n and processes
every window in order. A group with continuity 0 makes its window a partial
restart window, as group 0 does after por_n, and the first window after a skip
is a full restart window. A restart window forms a new estimate through the lag
and taps passes, and the window after it is blank.
"""

from dataclasses import dataclass, field

import numpy as np

import fde_code
import fde_params as prm
from fde_fft import fft_natural, fft_pass, round_shift, saturate

N = prm.FFT_SIZE
WORD_MASK = (1 << 32) - 1
SPAN = np.array(prm.SPAN_LAGS, dtype=np.int64)
NOISE_LAGS = np.array(prm.NOISE_LAGS, dtype=np.int64)


@dataclass
class Registers:
    seed: int = prm.SEED_RESET
    est_shift: int = prm.EST_SHIFT_RESET
    # NOISE_INIT is retired, its config.hex line stays and holds 0
    noise_init: int = 0
    sym_shift: int = prm.SYM_SHIFT_RESET
    code_enable: int = prm.CODE_ENABLE_RESET
    code_sel: list = field(default_factory=lambda: list(range(prm.NUM_CODES)))
    code_phase: int = prm.CODE_PHASE_RESET

    def config_words(self):
        """Register values in the order of a case's config.hex."""
        code_sel = list(self.code_sel[:prm.NUM_CODES])
        code_sel += list(range(len(code_sel), prm.CONFIG_CODE_SEL_LINES))
        return [self.seed, self.est_shift, self.noise_init, self.sym_shift, self.code_enable] + code_sel + [self.code_phase]


@dataclass
class Symbol:
    window: int
    period: int
    correlator: int
    code: int
    first: int
    i: int
    q: int

    def word(self):
        return (self.first << 18) | ((self.code & 0x3F) << 12) | ((self.i & 0x3F) << 6) | (self.q & 0x3F)


def complex_multiply(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def walsh(code):
    t = np.arange(64)
    parity = np.array([bin(code & k).count("1") & 1 for k in t], dtype=np.int64)
    return 1 - 2 * parity


# Passes

def pilot_input(seed, code_index, partial=False):
    u0 = fde_code.window_code_start(code_index)
    code_re, code_im = fde_code.code_values(seed, u0, prm.GROUP_CHIPS)
    in_re = np.zeros(N, dtype=np.int64)
    in_im = np.zeros(N, dtype=np.int64)
    in_re[prm.OVERLAP_CHIPS:] = code_re * prm.PILOT_AMP
    in_im[prm.OVERLAP_CHIPS:] = code_im * prm.PILOT_AMP
    if partial:
        in_re[prm.OVERLAP_CHIPS:2 * prm.OVERLAP_CHIPS] = 0
        in_im[prm.OVERLAP_CHIPS:2 * prm.OVERLAP_CHIPS] = 0
    return in_re, in_im


def received_input(chip_i, chip_q, window, partial=False):
    """Window chips scaled for the FFT. A partial restart window has 0 in positions 0 to 127."""
    in_re = np.zeros(N, dtype=np.int64)
    in_im = np.zeros(N, dtype=np.int64)
    first = 0
    if partial:
        first = prm.OVERLAP_CHIPS
    start = prm.GROUP_CHIPS * window - prm.OVERLAP_CHIPS
    in_re[first:] = np.asarray(chip_i[start + first:start + N], dtype=np.int64) << prm.CHIP_IN_SHIFT
    in_im[first:] = np.asarray(chip_q[start + first:start + N], dtype=np.int64) << prm.CHIP_IN_SHIFT
    return in_re, in_im


# Estimator

PARTIAL, FULL, BLANK, FILTER = range(4)
RESTART_KINDS = (PARTIAL, FULL)


def correlate(y_re, y_im, p_re, p_im, stats=None):
    prod_re = y_re * p_re + y_im * p_im
    prod_im = y_im * p_re - y_re * p_im
    z_re = saturate(round_shift(prod_re, prm.Z_SHIFT), 16, stats, "z")
    z_im = saturate(round_shift(prod_im, prm.Z_SHIFT), 16, stats, "z")
    return z_re, z_im


def estimator(y_re, y_im, p_re, p_im, h_re, h_im, noise, shift, stats=None):
    """Received pass of a filtering window: Z, the filtered H and N, and meas."""
    z_re, z_im = correlate(y_re, y_im, p_re, p_im, stats)
    d_re = z_re - h_re
    d_im = z_im - h_im
    acc = int(np.sum(d_re * d_re + d_im * d_im))
    meas = min(acc >> 9, WORD_MASK)
    new_re = saturate(h_re + round_shift(d_re, shift), 16, stats, "h")
    new_im = saturate(h_im + round_shift(d_im, shift), 16, stats, "h")
    new_noise = noise + int(round_shift(meas - noise, shift))
    return z_re, z_im, new_re, new_im, meas, new_noise


# Restart estimate

@dataclass
class RestartEstimate:
    lag_tags: np.ndarray
    lag_re: np.ndarray
    lag_im: np.ndarray
    mag: np.ndarray
    peak: int
    q: int
    noise: int
    kept: np.ndarray
    taps_re: np.ndarray
    taps_im: np.ndarray
    bin_tags: np.ndarray
    out_re: np.ndarray
    out_im: np.ndarray
    h_re: np.ndarray
    h_im: np.ndarray


def restart_estimate(z_re, z_im, stats=None, keep_shift=prm.KEEP_SHIFT, span=SPAN, noise_lags=NOISE_LAGS):
    """Lag pass over Z in bin order, the span's lags cut at peak >> keep_shift, taps pass back to H."""
    lag_tags, lag_re, lag_im = fft_pass(z_re, z_im, True, prm.LAG_SHIFT, stats, "lag")
    r_re = np.zeros(N, dtype=np.int64)
    r_im = np.zeros(N, dtype=np.int64)
    r_re[lag_tags] = lag_re
    r_im[lag_tags] = lag_im
    mag = r_re * r_re + r_im * r_im
    peak = int(np.max(mag[span]))
    q = int(np.sum(mag[noise_lags]))
    noise = min(q >> prm.NOISE_LAG_SHIFT, WORD_MASK)

    kept = span[mag[span] >= peak >> keep_shift]
    taps_re = np.zeros(N, dtype=np.int64)
    taps_im = np.zeros(N, dtype=np.int64)
    taps_re[kept] = r_re[kept]
    taps_im[kept] = r_im[kept]
    bin_tags, out_re, out_im = fft_pass(taps_re, taps_im, False, prm.TAPS_SHIFT, stats, "taps")
    h_re = np.zeros(N, dtype=np.int64)
    h_im = np.zeros(N, dtype=np.int64)
    h_re[bin_tags] = out_re
    h_im[bin_tags] = out_im
    return RestartEstimate(lag_tags, lag_re, lag_im, mag, peak, q, noise, kept, taps_re, taps_im,
                           bin_tags, out_re, out_im, h_re, h_im)


# Weights

def weights(h_re, h_im, noise, stats=None):
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    den = h_re * h_re + h_im * h_im + (int(noise) >> prm.NOISE_SHIFT)
    den = np.where(den == 0, 1, den)
    lead = np.full(den.shape, -1, dtype=np.int64)
    for bit in range(40):
        lead += (den >> bit) != 0
    mant = np.where(lead >= 15, den >> np.maximum(lead - 15, 0), den << np.maximum(15 - lead, 0))
    recip = (1 << 31) // mant
    shift = lead + prm.W_SHIFT_BASE
    w_re = np.zeros(den.shape, dtype=np.int64)
    w_im = np.zeros(den.shape, dtype=np.int64)
    for value in np.unique(shift):
        where = shift == value
        w_re[where] = round_shift(h_re[where] * recip[where], int(value))
        w_im[where] = round_shift(-h_im[where] * recip[where], int(value))
    w_re = saturate(w_re, 16, stats, "w")
    w_im = saturate(w_im, 16, stats, "w")
    return w_re, w_im


# Equalizer

def equalize(y_re, y_im, w_re, w_im, stats=None):
    prod_re, prod_im = complex_multiply(y_re, y_im, w_re, w_im)
    e_re = saturate(round_shift(prod_re, prm.E_SHIFT), 16, stats, "e")
    e_im = saturate(round_shift(prod_im, prm.E_SHIFT), 16, stats, "e")
    return e_re, e_im


def chips_out(x_re, x_im, stats=None):
    c_re = saturate(round_shift(x_re, prm.CHIP_OUT_SHIFT), 8, stats, "chip")
    c_im = saturate(round_shift(x_im, prm.CHIP_OUT_SHIFT), 8, stats, "chip")
    return c_re, c_im


# Despreader

def despread(eq_re, eq_im, seed, code_index, regs, stats=None):
    """Soft symbols of one window, in delivery order."""
    u0 = fde_code.window_code_start(code_index)
    code_re, code_im = fde_code.code_values(seed, u0, prm.GROUP_CHIPS)
    kept_re = eq_re[prm.OVERLAP_CHIPS:]
    kept_im = eq_im[prm.OVERLAP_CHIPS:]
    d_re = kept_re * code_re + kept_im * code_im
    d_im = kept_im * code_re - kept_re * code_im
    result = []
    for period in range(prm.GROUP_CHIPS // 64):
        seg_re = d_re[64 * period:64 * period + 64]
        seg_im = d_im[64 * period:64 * period + 64]
        for correlator in range(prm.NUM_CODES):
            if not (regs.code_enable >> correlator) & 1:
                continue
            code = regs.code_sel[correlator] & 0x3F
            h = walsh(code)
            sum_re = int(np.sum(seg_re * h))
            sum_im = int(np.sum(seg_im * h))
            # code 0 carries the pilot, which is meant to be far stronger than a data code
            key = "sym_pilot" if code == 0 else "sym"
            sym_i = int(saturate(round_shift(sum_re, regs.sym_shift), 6, stats, key))
            sym_q = int(saturate(round_shift(sum_im, regs.sym_shift), 6, stats, key))
            result.append(Symbol(0, period, correlator, code, 0, sym_i, sym_q))
    if result:
        result[0].first = 1
    return result


# Whole line

@dataclass
class WindowTrace:
    window: int
    code_index: int
    kind: int
    shift: int = 0
    p_re: np.ndarray = None
    p_im: np.ndarray = None
    y_re: np.ndarray = None
    y_im: np.ndarray = None
    h_old_re: np.ndarray = None
    h_old_im: np.ndarray = None
    z_re: np.ndarray = None
    z_im: np.ndarray = None
    h_re: np.ndarray = None
    h_im: np.ndarray = None
    noise_old: int = 0
    meas: int = 0
    noise: int = 0
    restart: RestartEstimate = None
    w_old_re: np.ndarray = None
    w_old_im: np.ndarray = None
    w_re: np.ndarray = None
    w_im: np.ndarray = None
    e_re: np.ndarray = None
    e_im: np.ndarray = None
    chip_re: np.ndarray = None
    chip_im: np.ndarray = None
    symbols: list = None


def zero_symbols(seed, code_index, regs):
    zeros = np.zeros(N, dtype=np.int64)
    return despread(zeros, zeros, seed, code_index, regs)


def window_kinds(descriptors, skipped=()):
    """Kind of each group's window, None where it is skipped, from por_n on.

    A chip restart or a skip in place of a blank window abandons the restart
    window before it, so that place is taken by the new restart.
    """
    kinds = []
    full_owed = True
    previous = None
    for group, (_, continuity) in enumerate(descriptors):
        if group in skipped:
            kind = None
            full_owed = True
        elif not continuity:
            kind = PARTIAL
        elif full_owed:
            kind = FULL
        elif previous in RESTART_KINDS:
            kind = BLANK
        else:
            kind = FILTER
        if kind is not None:
            full_owed = False
            previous = kind
        kinds.append(kind)
    return kinds


def run_line(chip_i, chip_q, regs, stats=None, trace=False, descriptors=None, skipped=(),
             keep_shift=prm.KEEP_SHIFT):
    """Process every complete window of the chips written from por_n.

    descriptors gives (code index, continuity) for each group, by default
    CODE_PHASE + g and continuity 0 for group 0 alone. Windows in skipped are
    treated as late. Returns the symbols in delivery order and, with trace,
    one WindowTrace a processed window.
    """
    groups = len(chip_i) // prm.GROUP_CHIPS
    if descriptors is None:
        descriptors = [((regs.code_phase + g) % prm.CODE_GROUPS, int(g > 0)) for g in range(groups)]
    kinds = window_kinds(descriptors[:groups], skipped)
    h_re = np.zeros(N, dtype=np.int64)
    h_im = np.zeros(N, dtype=np.int64)
    w_re = np.zeros(N, dtype=np.int64)
    w_im = np.zeros(N, dtype=np.int64)
    noise = 0
    symbols = []
    traces = []
    for window in range(groups):
        kind = kinds[window]
        if kind is None:
            continue
        code_index = descriptors[window][0]
        record = WindowTrace(window=window, code_index=code_index, kind=kind, h_old_re=h_re, h_old_im=h_im,
                             noise_old=noise, w_old_re=w_re, w_old_im=w_im)

        if kind == BLANK:
            window_symbols = zero_symbols(regs.seed, code_index, regs)
            record.h_re, record.h_im, record.noise = h_re, h_im, noise
            record.w_re, record.w_im = w_re, w_im
        else:
            partial = kind == PARTIAL
            p_re, p_im = fft_natural(*pilot_input(regs.seed, code_index, partial), False, None, stats)
            y_re, y_im = fft_natural(*received_input(chip_i, chip_q, window, partial), False, None, stats)
            record.p_re, record.p_im, record.y_re, record.y_im = p_re, p_im, y_re, y_im

            if kind == FILTER:
                e_re, e_im = equalize(y_re, y_im, w_re, w_im, stats)
                z_re, z_im, h_re, h_im, meas, noise = estimator(
                    y_re, y_im, p_re, p_im, h_re, h_im, noise, regs.est_shift, stats)
                record.shift = regs.est_shift
                x_re, x_im = fft_natural(e_re, e_im, True, None, stats)
                c_re, c_im = chips_out(x_re, x_im, stats)
                window_symbols = despread(c_re, c_im, regs.seed, code_index, regs, stats)
                record.e_re, record.e_im, record.chip_re, record.chip_im = e_re, e_im, c_re, c_im
            else:
                z_re, z_im = correlate(y_re, y_im, p_re, p_im, stats)
                meas = 0
                estimate = restart_estimate(z_re, z_im, stats, keep_shift)
                h_re, h_im, noise = estimate.h_re, estimate.h_im, estimate.noise
                record.restart = estimate
                window_symbols = [] if partial else zero_symbols(regs.seed, code_index, regs)

            w_re, w_im = weights(h_re, h_im, noise, stats)
            record.z_re, record.z_im, record.meas = z_re, z_im, meas
            record.h_re, record.h_im, record.noise = h_re, h_im, noise
            record.w_re, record.w_im = w_re, w_im

        for s in window_symbols:
            s.window = window
        symbols.extend(window_symbols)
        record.symbols = window_symbols
        if trace:
            traces.append(record)
    return symbols, traces
