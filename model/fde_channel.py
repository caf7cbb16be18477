"""Transmitter, multipath channel and front-end quantizer for test cases."""

from dataclasses import dataclass, field

import numpy as np

import fde_code
import fde_params as prm
from fde_model import walsh

SYMBOL_CHIPS = 64
WALSH_CODES = 64


@dataclass
class Link:
    groups: int
    seed: int = prm.SEED_RESET
    data_codes: tuple = tuple(range(1, prm.NUM_CODES))
    pilot_gain: float = 4.0
    paths: tuple = ((0, 1.0),)
    snr_db: float = None
    rx_rms: float = 20.0
    random_seed: int = 1
    code_phase: int = 0


@dataclass
class LineSignal:
    chip_i: np.ndarray
    chip_q: np.ndarray
    bits: np.ndarray
    clipped: int
    rx_rms: float = 0.0
    extra: dict = field(default_factory=dict)


def transmit(link, rng):
    """Baseband chips from line chip 0 and the data bits of every line period."""
    chips = link.groups * prm.GROUP_CHIPS
    periods = chips // SYMBOL_CHIPS
    bits = np.zeros((periods, WALSH_CODES, 2), dtype=np.uint8)
    for code in link.data_codes:
        bits[:, code, :] = rng.integers(0, 2, size=(periods, 2))

    # per line period: sum of the data symbols times their Walsh code, plus the pilot
    baseband = np.zeros((periods, SYMBOL_CHIPS), dtype=complex)
    baseband += link.pilot_gain * walsh(0)[None, :]
    for code in link.data_codes:
        symbol = (1 - 2.0 * bits[:, code, 0]) + 1j * (1 - 2.0 * bits[:, code, 1])
        baseband += symbol[:, None] * walsh(code)[None, :] / np.sqrt(2)
    baseband = baseband.reshape(-1)

    code_re, code_im = fde_code.code_values(link.seed, prm.GROUP_CHIPS * link.code_phase, chips)
    scramble = (code_re + 1j * code_im) / np.sqrt(2)
    return baseband * scramble, bits


def multipath(tx, paths):
    rx = np.zeros_like(tx)
    for delay, gain in paths:
        rx[delay:] += gain * tx[:len(tx) - delay]
    return rx


def noise_for(rx, link, rng):
    """White noise at the link's SNR against the power of rx, or zeros without an SNR."""
    if link.snr_db is None:
        return np.zeros_like(rx)
    signal_power = np.mean(np.abs(rx[256:]) ** 2)
    noise_power = signal_power / 10 ** (link.snr_db / 10)
    noise = rng.normal(size=len(rx)) + 1j * rng.normal(size=len(rx))
    return noise * np.sqrt(noise_power / 2)


def channel(tx, link, rng):
    rx = multipath(tx, link.paths)
    if link.snr_db is not None:
        rx = rx + noise_for(rx, link, rng)
    return rx


def front_end_gain(rx, rms):
    return rms / np.sqrt(np.mean(np.abs(rx[256:]) ** 2) / 2)


def quantize(rx, rms):
    """Front end with a fixed gain: scale to the given rms a part, round and clip to 8 bits."""
    scale = front_end_gain(rx, rms)
    values = rx * scale
    chip_i = np.floor(values.real + 0.5).astype(np.int64)
    chip_q = np.floor(values.imag + 0.5).astype(np.int64)
    clipped = int(np.count_nonzero((chip_i < -128) | (chip_i > 127) | (chip_q < -128) | (chip_q > 127)))
    return np.clip(chip_i, -128, 127), np.clip(chip_q, -128, 127), clipped


def make_line(link):
    rng = np.random.default_rng(link.random_seed)
    tx, bits = transmit(link, rng)
    rx = channel(tx, link, rng)
    chip_i, chip_q, clipped = quantize(rx, link.rx_rms)
    return LineSignal(chip_i, chip_q, bits, clipped, link.rx_rms)


def line_parts(link):
    """The line of make_line before its channel, in chip steps at its front-end gain.

    Returns the transmitted chips, scaled so that a channel of unit power gives the
    line's signal power, and the noise that the line adds.
    """
    rng = np.random.default_rng(link.random_seed)
    tx, _ = transmit(link, rng)
    signal = multipath(tx, link.paths)
    noise = noise_for(signal, link, rng)
    gain = front_end_gain(signal + noise, link.rx_rms)
    level = np.sqrt(np.mean(np.abs(signal[256:]) ** 2) / np.mean(np.abs(tx[256:]) ** 2))
    return tx * gain * level, noise * gain
