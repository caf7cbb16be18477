"""Bit-exact model of the equalizer and despreader from chip input to symbols.

The model takes the chips that the chip domain writes from por_n and processes
every window in order. A group with continuity 0 drops its window, as group 0
does after por_n. Only the first processed window restarts the estimator. A
dropped or skipped window after it makes the next processed window a correction
window, which holds the estimate, measures the common phase turn of the channel
and turns H by it in its weight sweep.
"""

from dataclasses import dataclass, field

import numpy as np

import fde_code
import fde_params as prm
from fde_fft import fft_natural, round_shift, saturate

N = prm.FFT_SIZE
WORD_MASK = (1 << 32) - 1


@dataclass
class Registers:
    seed: int = prm.SEED_RESET
    est_shift: int = prm.EST_SHIFT_RESET
    noise_init: int = prm.NOISE_INIT_RESET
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

def pilot_input(seed, code_index):
    u0 = fde_code.window_code_start(code_index)
    code_re, code_im = fde_code.code_values(seed, u0, prm.GROUP_CHIPS)
    in_re = np.zeros(N, dtype=np.int64)
    in_im = np.zeros(N, dtype=np.int64)
    in_re[prm.OVERLAP_CHIPS:] = code_re * prm.PILOT_AMP
    in_im[prm.OVERLAP_CHIPS:] = code_im * prm.PILOT_AMP
    return in_re, in_im


def received_input(chip_i, chip_q, window):
    start = prm.GROUP_CHIPS * window - prm.OVERLAP_CHIPS
    seg_i = np.asarray(chip_i[start:start + N], dtype=np.int64)
    seg_q = np.asarray(chip_q[start:start + N], dtype=np.int64)
    return seg_i << prm.CHIP_IN_SHIFT, seg_q << prm.CHIP_IN_SHIFT


# Estimator

RESTART, SECOND, FILTER, CORRECT = range(4)


def ramp_shift(count, est_shift):
    """Studied start-up ramp: shift min(s, ceil(log2 k)) in processed window k = count + 1."""
    return min(est_shift, min(count, prm.RAMP_COUNT_MAX).bit_length())


def estimator(y_re, y_im, p_re, p_im, h_re, h_im, noise, regs, mode, shift, stats=None):
    """One received pass. A correction window holds H and N and returns the phase sum."""
    prod_re = y_re * p_re + y_im * p_im
    prod_im = y_im * p_re - y_re * p_im
    z_re = saturate(round_shift(prod_re, prm.Z_SHIFT), 16, stats, "z")
    z_im = saturate(round_shift(prod_im, prm.Z_SHIFT), 16, stats, "z")

    d_re = z_re - h_re
    d_im = z_im - h_im
    acc = int(np.sum(d_re * d_re + d_im * d_im))
    meas = min(acc >> 9, WORD_MASK)

    phase_sum = (0, 0)
    if mode == RESTART:
        new_re, new_im = z_re.copy(), z_im.copy()
        new_noise = regs.noise_init
    elif mode == CORRECT:
        new_re, new_im = h_re.copy(), h_im.copy()
        new_noise = noise
        phase_sum = phase_measure(z_re, z_im, h_re, h_im)
    else:
        new_re = saturate(h_re + round_shift(d_re, shift), 16, stats, "h")
        new_im = saturate(h_im + round_shift(d_im, shift), 16, stats, "h")
        if mode == SECOND:
            new_noise = meas
        else:
            new_noise = noise + int(round_shift(meas - noise, shift))
    return z_re, z_im, new_re, new_im, meas, new_noise, phase_sum


# Phase correction

def phase_measure(z_re, z_im, h_re, h_im, drop=prm.PHASE_DROP, z_bits=prm.PHASE_Z_BITS, h_bits=prm.PHASE_H_BITS):
    """A = sum over the bins of Zr * conj(Hr), with Z and H_old rounded by drop bits and saturated."""
    zr = saturate(round_shift(z_re, drop), z_bits)
    zi = saturate(round_shift(z_im, drop), z_bits)
    hr = saturate(round_shift(h_re, drop), h_bits)
    hi = saturate(round_shift(h_im, drop), h_bits)
    a_re = int(np.sum(zr * hr + zi * hi))
    a_im = int(np.sum(zi * hr - zr * hi))
    return a_re, a_im


def phasor(a_re, a_im, steps=prm.CORDIC_STEPS, peaks=None):
    """phi = 2**PHI_SHIFT * A / |A| by a vectoring CORDIC with a quadrant step.

    A is turned towards the positive real axis while the same micro-rotations,
    in the opposite sense, turn a start vector of 2**(PHI_SHIFT + GUARD) / K.
    Every shift is arithmetic (floor). A = 0 gives the identity. peaks, a
    list, receives the largest magnitude of x and y.
    """
    phi_re, phi_im = phasor_array(np.array([a_re]), np.array([a_im]), steps, peaks)
    return int(phi_re[0]), int(phi_im[0])


def phasor_array(a_re, a_im, steps=prm.CORDIC_STEPS, peaks=None):
    """The phasor unit on arrays of A, element by element."""
    a_re = np.asarray(a_re, dtype=np.int64)
    a_im = np.asarray(a_im, dtype=np.int64)
    start = prm.CORDIC_START
    left = a_re < 0
    upper = left & (a_im >= 0)
    lower = left & (a_im < 0)
    x = np.where(upper, a_im, np.where(lower, -a_im, a_re))
    y = np.where(upper, -a_re, np.where(lower, a_re, a_im))
    u = np.where(left, 0, start)
    v = np.where(upper, start, np.where(lower, -start, 0))
    largest = np.maximum(np.abs(x), np.abs(y))
    for i in range(steps):
        back = y > 0
        x, y = np.where(back, x + (y >> i), x - (y >> i)), np.where(back, y - (x >> i), y + (x >> i))
        u, v = np.where(back, u - (v >> i), u + (v >> i)), np.where(back, v + (u >> i), v - (u >> i))
        largest = np.maximum(largest, np.maximum(np.abs(x), np.abs(y)))
    zero = (a_re == 0) & (a_im == 0)
    if peaks is not None:
        peaks.append(int(np.max(np.where(zero, 0, largest))))
    guard = prm.CORDIC_GUARD
    phi_re = np.where(zero, 1 << prm.PHI_SHIFT, round_shift(u, guard))
    phi_im = np.where(zero, 0, round_shift(v, guard))
    return phi_re, phi_im


def rotate(h_re, h_im, phi, stats=None):
    """H * phi with the rounding and saturation of Z."""
    phi_re, phi_im = phi
    prod_re = h_re * phi_re - h_im * phi_im
    prod_im = h_im * phi_re + h_re * phi_im
    new_re = saturate(round_shift(prod_re, prm.PHI_SHIFT), 16, stats, "h")
    new_im = saturate(round_shift(prod_im, prm.PHI_SHIFT), 16, stats, "h")
    return new_re, new_im


# Weights

def weights(h_re, h_im, noise, stats=None):
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    w_re = np.zeros(N, dtype=np.int64)
    w_im = np.zeros(N, dtype=np.int64)
    for k in range(N):
        hr = int(h_re[k])
        hi = int(h_im[k])
        den = hr * hr + hi * hi + (noise >> prm.NOISE_SHIFT)
        if den == 0:
            den = 1
        lead = den.bit_length() - 1
        if lead >= 15:
            mant = den >> (lead - 15)
        else:
            mant = den << (15 - lead)
        recip = (1 << 31) // mant
        shift = lead + prm.W_SHIFT_BASE
        w_re[k] = round_shift(hr * recip, shift)
        w_im[k] = round_shift(-hi * recip, shift)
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
    phase: int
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
    phase_sum: tuple = (0, 0)
    phi: tuple = (1 << prm.PHI_SHIFT, 0)
    w_old_re: np.ndarray = None
    w_old_im: np.ndarray = None
    w_re: np.ndarray = None
    w_im: np.ndarray = None
    e_re: np.ndarray = None
    e_im: np.ndarray = None
    chip_re: np.ndarray = None
    chip_im: np.ndarray = None
    symbols: list = None


def run_line(chip_i, chip_q, regs, stats=None, trace=False, descriptors=None, skipped=(), correction=True,
             ramp=False):
    """Process every complete window of the chips written from por_n.

    descriptors gives (code index, continuity) for each group, by default
    CODE_PHASE + g and continuity 0 for group 0 alone. Windows in skipped are
    treated as late. correction=False leaves out the phase correction and
    ramp=True shortens the filter in the first windows after the core reset,
    an alternative that was studied and not built (restart_study.py).
    Returns the symbols in delivery order and, with trace, one WindowTrace a
    processed window.
    """
    groups = len(chip_i) // prm.GROUP_CHIPS
    if descriptors is None:
        descriptors = [((regs.code_phase + g) % prm.CODE_GROUPS, int(g > 0)) for g in range(groups)]
    h_re = np.zeros(N, dtype=np.int64)
    h_im = np.zeros(N, dtype=np.int64)
    w_re = np.zeros(N, dtype=np.int64)
    w_im = np.zeros(N, dtype=np.int64)
    noise = 0
    count = 0
    owed = False
    symbols = []
    traces = []
    for window in range(groups):
        code_index, continuity = descriptors[window]
        if not continuity or window in skipped:
            owed = count > 0
            continue

        if owed and correction:
            mode = CORRECT
        else:
            mode = min(count, 2)
        owed = False
        if mode == CORRECT:
            shift = 0
        elif ramp:
            shift = ramp_shift(count, regs.est_shift)
        else:
            shift = regs.est_shift

        p_re, p_im = fft_natural(*pilot_input(regs.seed, code_index), False, None, stats)
        y_re, y_im = fft_natural(*received_input(chip_i, chip_q, window), False, None, stats)

        if mode == RESTART:
            e_re = np.zeros(N, dtype=np.int64)
            e_im = np.zeros(N, dtype=np.int64)
        else:
            e_re, e_im = equalize(y_re, y_im, w_re, w_im, stats)

        z_re, z_im, new_h_re, new_h_im, meas, new_noise, phase_sum = estimator(
            y_re, y_im, p_re, p_im, h_re, h_im, noise, regs, mode, shift, stats)
        phi = (1 << prm.PHI_SHIFT, 0)
        if mode == CORRECT:
            phi = phasor(*phase_sum)
            new_h_re, new_h_im = rotate(h_re, h_im, phi, stats)
        new_w_re, new_w_im = weights(new_h_re, new_h_im, new_noise, stats)

        x_re, x_im = fft_natural(e_re, e_im, True, None, stats)
        c_re, c_im = chips_out(x_re, x_im, stats)
        window_symbols = despread(c_re, c_im, regs.seed, code_index, regs, stats)
        for s in window_symbols:
            s.window = window
        symbols.extend(window_symbols)

        if trace:
            traces.append(WindowTrace(
                window=window, code_index=code_index, phase=mode, shift=shift, p_re=p_re, p_im=p_im,
                y_re=y_re, y_im=y_im, h_old_re=h_re, h_old_im=h_im, z_re=z_re, z_im=z_im,
                h_re=new_h_re, h_im=new_h_im, noise_old=noise, meas=meas, noise=new_noise,
                phase_sum=phase_sum, phi=phi, w_old_re=w_re, w_old_im=w_im, w_re=new_w_re, w_im=new_w_im,
                e_re=e_re, e_im=e_im, chip_re=c_re, chip_im=c_im, symbols=window_symbols))

        h_re, h_im, noise = new_h_re, new_h_im, new_noise
        w_re, w_im = new_w_re, new_w_im
        if mode != CORRECT:
            count += 1
    return symbols, traces
