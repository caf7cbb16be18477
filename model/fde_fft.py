"""Bit-exact model of the 512-point R2^2SDF FFT."""

import math

import numpy as np

import fde_params as prm

STAGES = 9
N = prm.FFT_SIZE


def round_shift(x, s):
    x = np.asarray(x, dtype=np.int64)
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    if s < 0:
        return x << (-s)
    return x


def saturate(x, bits, stats=None, key=None):
    x = np.asarray(x, dtype=np.int64)
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if stats is not None:
        stats[key] = stats.get(key, 0) + int(np.count_nonzero((x < low) | (x > high)))
    return np.clip(x, low, high)


def bit_reverse(k, bits=STAGES):
    k = np.asarray(k, dtype=np.int64)
    r = np.zeros_like(k)
    for b in range(bits):
        r |= ((k >> b) & 1) << (bits - 1 - b)
    return r


def _round_half_up(value):
    return int(math.floor(value + 0.5))


# Forward twiddle ROM, indexed by the exponent of W_512.
TWIDDLE_RE = np.array([_round_half_up(prm.TW_ONE * math.cos(2 * math.pi * e / N)) for e in range(N)], dtype=np.int64)
TWIDDLE_IM = np.array([_round_half_up(-prm.TW_ONE * math.sin(2 * math.pi * e / N)) for e in range(N)], dtype=np.int64)


def twiddle_exponent(pair, p):
    """Exponent of W_512 applied after stage 2*pair to stream position p."""
    p = np.asarray(p, dtype=np.int64)
    size = N >> (2 * (pair - 1))
    first = (p >> (10 - 2 * pair)) & 1
    second = (p >> (9 - 2 * pair)) & 1
    residual = p & (size // 4 - 1)
    return (N // size) * residual * (first + 2 * second)


def butterfly_stage(re, im, stage, shift, inverse, stats=None, label=None):
    """One radix-2 stage on the whole pass, in place on position order."""
    distance = 1 << (STAGES - stage)
    p = np.arange(N)
    upper = p[(p & distance) == 0]
    lower = upper + distance
    a_re, a_im = re[upper], im[upper]
    b_re, b_im = re[lower].copy(), im[lower].copy()

    # trivial factor inside a pair, on the lower input where the previous stage gave its difference
    if stage % 2 == 0:
        rotate = ((lower >> (STAGES + 1 - stage)) & 1) == 1
        if inverse:
            new_re, new_im = -b_im, b_re
        else:
            new_re, new_im = b_im, -b_re
        b_re = np.where(rotate, new_re, b_re)
        b_im = np.where(rotate, new_im, b_im)

    key = (label or ("inv" if inverse else "fwd"), stage)
    out_re = re.copy()
    out_im = im.copy()
    out_re[upper] = saturate(round_shift(a_re + b_re, shift), 16, stats, key)
    out_im[upper] = saturate(round_shift(a_im + b_im, shift), 16, stats, key)
    out_re[lower] = saturate(round_shift(a_re - b_re, shift), 16, stats, key)
    out_im[lower] = saturate(round_shift(a_im - b_im, shift), 16, stats, key)
    return out_re, out_im


def twiddle_stage(re, im, pair, inverse, stats=None, label=None):
    p = np.arange(N)
    exponent = twiddle_exponent(pair, p)
    w_re = TWIDDLE_RE[exponent]
    w_im = -TWIDDLE_IM[exponent] if inverse else TWIDDLE_IM[exponent]
    prod_re = re * w_re - im * w_im
    prod_im = re * w_im + im * w_re
    key = (label or ("inv" if inverse else "fwd"), "tw%d" % pair)
    out_re = saturate(round_shift(prod_re, prm.TW_SHIFT), 16, stats, key)
    out_im = saturate(round_shift(prod_im, prm.TW_SHIFT), 16, stats, key)
    return out_re, out_im


def fft_pass(in_re, in_im, inverse=False, shifts=None, stats=None, label=None):
    """Run one pass on 512 samples in input order.

    Returns (tags, re, im) in output order: position p carries bin bit_reverse(p).
    label names the pass in stats, by default its direction.
    """
    if shifts is None:
        shifts = prm.INV_SHIFT if inverse else prm.FWD_SHIFT
    re = np.array(in_re, dtype=np.int64)
    im = np.array(in_im, dtype=np.int64)
    assert re.shape == (N,) and im.shape == (N,)
    for stage in range(1, STAGES + 1):
        re, im = butterfly_stage(re, im, stage, shifts[stage - 1], inverse, stats, label)
        if stage % 2 == 0:
            re, im = twiddle_stage(re, im, stage // 2, inverse, stats, label)
    tags = bit_reverse(np.arange(N))
    return tags, re, im


def fft_natural(in_re, in_im, inverse=False, shifts=None, stats=None, label=None):
    """Pass result reordered to natural bin order."""
    tags, re, im = fft_pass(in_re, in_im, inverse, shifts, stats, label)
    out_re = np.zeros(N, dtype=np.int64)
    out_im = np.zeros(N, dtype=np.int64)
    out_re[tags] = re
    out_im[tags] = im
    return out_re, out_im


def reference_fft(in_re, in_im, inverse=False, shifts=None):
    """Floating-point transform with the same total scaling, for checks."""
    if shifts is None:
        shifts = prm.INV_SHIFT if inverse else prm.FWD_SHIFT
    x = np.asarray(in_re, dtype=float) + 1j * np.asarray(in_im, dtype=float)
    y = np.fft.ifft(x) * N if inverse else np.fft.fft(x)
    return y / float(1 << sum(shifts))
