#!/usr/bin/env python3
"""Generate the test vectors under tests/cases/ from the reference model.

NOISE_INIT is no longer a register, since a restart takes N from the lag pass.
Its line in config.hex is kept so that the file keeps 22 words, and holds 0.
"""

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

import fde_code
import fde_model as fm
import fde_params as prm
from fde_channel import Link, channel, line_parts, make_line, quantize, transmit
from fde_fft import bit_reverse, fft_pass, saturate

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py --all"

# symbol-quality rule: share of right data-code decisions a good window needs, in percent
GOOD_SHARE = 90

# fraction bits of transmitted.hex and noise.hex
PARTS_FRACTION = 8


@dataclass
class Case:
    name: str
    title: str
    link: Link
    regs: fm.Registers = field(default_factory=fm.Registers)
    # window from which every window is good, counted as processed window 1 the first that delivers symbols
    first_good: int = 2
    # the line before its channel as well, for a testbench that retunes to another carrier
    parts: bool = False
    # the pilot spectrum of every group's code index, for a testbench that reads the pilot memory
    pilots: bool = False


def case_list():
    workload = Case(
        "workload",
        "Sustained traffic through a four-path channel",
        Link(groups=31, paths=((0, 1.0), (1, 0.4j), (64, -0.5 + 0.2j), (100, 0.6 * np.exp(0.7j))),
             snr_db=20.0, random_seed=11),
        first_good=2, parts=True, pilots=True)

    # the pilot sits on correlator 3 and the codes are out of order, so the delivery order shows
    echo_select = [47, 17, 63, 0, 23, 40, 55, 32]
    echo_regs = fm.Registers(seed=0x2A5F3, code_sel=echo_select)
    echo = Case(
        "echo",
        "Echoes at the end of the overlap",
        Link(groups=17, seed=0x2A5F3, data_codes=tuple(sorted(c for c in echo_select if c)),
             paths=((0, 1.0), (127, 0.6 * np.exp(2.0j)), (128, 0.5j)), snr_db=20.0, random_seed=12),
        echo_regs, first_good=2, pilots=True)

    clean = Case(
        "clean",
        "Single path without noise",
        Link(groups=9, random_seed=13), first_good=2)

    restart = Case(
        "restart",
        "Line for the stop and restart test",
        Link(groups=25, data_codes=(1, 2, 3), paths=((0, 1.0), (45, 0.5 * np.exp(1j)), (110, 0.3j)),
             snr_db=20.0, random_seed=15),
        fm.Registers(est_shift=2, code_sel=[0, 1, 2, 3, 3, 2, 1, 0]), first_good=2)
    return [workload, echo, clean, restart]


# Hex formatting

def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join("%0*x\n" % (digits, int(v) & mask) for v in values)


def pack(re, im, bits=16):
    mask = (1 << bits) - 1
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return ((re & mask) << bits) | (im & mask)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def readme(path, title, body):
    underline = "=" * len(title)
    write(path, "%s\n%s\n\n%s" % (title, underline, body))


# Top-level cases

def data_words(bits):
    words = []
    for period in range(bits.shape[0]):
        value = 0
        for code in range(bits.shape[1]):
            value |= int(bits[period, code, 0]) << (2 * code)
            value |= int(bits[period, code, 1]) << (2 * code + 1)
        words.append(value)
    return words


def run_case(case):
    line = make_line(case.link)
    stats = {}
    symbols, traces = fm.run_line(line.chip_i, line.chip_q, case.regs, stats, trace=True)
    return line, symbols, traces, stats


def hard_decisions(case, line, symbols, first_window):
    """Errors and margins of data-code symbols from first_window on."""
    errors = 0
    margins = []
    for s in symbols:
        if s.window < first_window or s.code not in case.link.data_codes:
            continue
        period = 6 * s.window - 2 + s.period
        bit_i, bit_q = line.bits[period, s.code]
        for value, bit in ((s.i, bit_i), (s.q, bit_q)):
            margin = value if bit == 0 else -value
            margins.append(margin)
            errors += margin <= 0
    return errors, np.array(margins)


def window_shares(symbols, bits, line_groups=None):
    """Right data-code decisions and all of them, for each window that delivered symbols.

    line_groups maps a window to the line group that it holds, by default itself.
    Symbols of code 0, the pilot, are left out and a decision of 0 counts as wrong.
    """
    shares = {}
    for s in symbols:
        if s.code == 0:
            continue
        group = s.window if line_groups is None else line_groups[s.window]
        bit_i, bit_q = bits[6 * group - 2 + s.period, s.code]
        right = int((s.i < 0) == bool(bit_i) and s.i != 0) + int((s.q < 0) == bool(bit_q) and s.q != 0)
        count = shares.get(s.window, (0, 0))
        shares[s.window] = (count[0] + right, count[1] + 2)
    return shares


def good_window(share):
    return 100 * share[0] >= GOOD_SHARE * share[1]


def restarted_line(line, resumes):
    """Chips that the chip domain writes when its clock stops in some groups.

    resumes maps the group in which the domain restarts to the line group that
    the front end delivers first after the restart. Returns the chips, the
    descriptors and the line group of every group.
    """
    line_total = len(line.chip_i) // prm.GROUP_CHIPS
    chip_i = []
    chip_q = []
    descriptors = []
    line_groups = []
    line_group = 0
    group = 0
    while True:
        continuity = int(group > 0)
        if group in resumes:
            line_group = resumes[group]
            continuity = 0
        if line_group >= line_total:
            break
        chips = slice(prm.GROUP_CHIPS * line_group, prm.GROUP_CHIPS * (line_group + 1))
        chip_i.append(line.chip_i[chips])
        chip_q.append(line.chip_q[chips])
        descriptors.append((line_group % prm.CODE_GROUPS, continuity))
        line_groups.append(line_group)
        line_group += 1
        group += 1
    return np.concatenate(chip_i), np.concatenate(chip_q), descriptors, line_groups


def retuned_line(link, group, theta, new_paths=None):
    """Chips of a line whose front end retunes at the start of group, with the descriptors.

    The channel turns by theta from that group on and, with new_paths, the
    multipath changes as well. The group is written with continuity 0, and no
    chips are lost.
    """
    rng = np.random.default_rng(link.random_seed)
    tx, bits = transmit(link, rng)
    rx = channel(tx, link, rng)
    if new_paths is not None:
        other = Link(**{**link.__dict__, "paths": new_paths})
        rx_new = channel(tx, other, np.random.default_rng(link.random_seed + 1))
        rx[prm.GROUP_CHIPS * group:] = rx_new[prm.GROUP_CHIPS * group:]
    rx[prm.GROUP_CHIPS * group:] *= np.exp(1j * theta)
    chip_i, chip_q, _ = quantize(rx, link.rx_rms)
    groups = len(chip_i) // prm.GROUP_CHIPS
    descriptors = [(g % prm.CODE_GROUPS, int(g > 0 and g != group)) for g in range(groups)]
    return chip_i, chip_q, bits, descriptors


def case_files(case):
    line, symbols, traces, stats = run_case(case)
    files = {
        "chips.hex": hex_lines(pack(line.chip_i, line.chip_q, 8), 4),
        "symbols.hex": hex_lines([s.word() for s in symbols], 5),
        "data.hex": hex_lines(data_words(line.bits), 32),
        "config.hex": hex_lines(case.regs.config_words(), 8),
    }
    if case.parts:
        sent, noise = line_parts(case.link)
        for name, values in (("transmitted.hex", sent), ("noise.hex", noise)):
            files[name] = hex_lines(pack(fixed(values.real), fixed(values.imag)), 8)
    if case.pilots:
        files["pilots.hex"] = hex_lines(pilot_spectra(case), 8)
    return files, line, symbols, traces, stats


def pilot_spectra(case):
    """Pilot pass output P[k] for the code index of each line group, as a full window has it."""
    words = []
    for group in range(case.link.groups):
        code_index = (case.regs.code_phase + group) % prm.CODE_GROUPS
        p_re, p_im = fm.fft_natural(*fm.pilot_input(case.regs.seed, code_index), False, None, None)
        words.extend(int(w) for w in pack(p_re, p_im))
    return words


def fixed(values):
    """Chip steps to 16 bits with PARTS_FRACTION fraction bits, rounded half up."""
    scaled = np.floor(values * (1 << PARTS_FRACTION) + 0.5).astype(np.int64)
    if np.any(np.abs(scaled) >= 1 << 15):
        sys.exit("a part of the line before its channel does not fit 16 bits")
    return scaled


def describe_paths(paths):
    parts = []
    for delay, gain in paths:
        gain = complex(gain)
        parts.append("%d chips, %.2f at %.0f degrees" % (delay, abs(gain), np.degrees(np.angle(gain))))
    return "; ".join(parts)


def case_readme(case, line, symbols):
    link = case.link
    windows = link.groups - 1
    served = [case.regs.code_sel[j] for j in range(prm.NUM_CODES) if (case.regs.code_enable >> j) & 1]
    served_text = ", ".join(str(c) for c in served)
    snr = "no noise" if link.snr_db is None else "%.0f dB chip SNR (received signal power to noise power)" % link.snr_db
    restart_text = RESTART_TEXT.format(first_good=case.first_good) if case.name == "restart" else ""
    parts_rows = PARTS_ROWS.format(scale=1 << PARTS_FRACTION) if case.parts else ""
    parts_rows += PILOTS_ROW if case.pilots else ""
    parts_text = PARTS_TEXT.format(scale=1 << PARTS_FRACTION, power=path_power(link.paths)) if case.parts else ""
    body = f"""{case.title}. The files are generated by ``model/gen_cases.py``; regenerate
them from the repository root with ``{COMMAND}``.

The line holds {link.groups} groups ({link.groups * prm.GROUP_CHIPS} chips) from por_n, so windows 0 to
{windows} are processed. Window 0 is a partial restart window, which forms the
channel estimate and delivers no symbols. Window 1 is blank and its symbols
are zeros, and window 2 is the first that the estimate equalizes. The symbols
in ``symbols.hex`` are those of an uninterrupted run with the registers of
``config.hex``, {len(symbols)} in all.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - channel paths (delay, gain)
     - {describe_paths(link.paths)}
   * - noise
     - {snr}
   * - chip level
     - {link.rx_rms:.0f} rms a part before 8-bit rounding, {line.clipped} chips clipped
   * - pilot
     - Walsh code 0, amplitude {link.pilot_gain:.0f} times a data code's
   * - data codes
     - {", ".join(str(c) for c in link.data_codes)}
   * - codes served, by correlator 0 to {prm.NUM_CODES - 1}
     - {served_text}
   * - SEED
     - 0x{case.regs.seed:05X}
   * - EST_SHIFT
     - {case.regs.est_shift}
   * - first good window
     - processed window {case.first_good} after the core reset
{restart_text}
Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Content
   * - chips.hex
     - line chip t from t = 0
     - {{I[7:0], Q[7:0]}}
   * - symbols.hex
     - expected symbol, in delivery order
     - {{first[18], code[17:12], i[11:6], q[5:0]}}
   * - data.hex
     - line period p, line chips 64p to 64p + 63
     - bit 2w is code w's I bit and bit 2w + 1 its Q bit (1 is negative)
   * - config.hex
     - register value
     - SEED, EST_SHIFT, 0, SYM_SHIFT, CODE_ENABLE, CODE_SEL[0] to
       CODE_SEL[15], CODE_PHASE
{parts_rows}
The third line held ``NOISE_INIT``, which is no longer a register, and is
kept at 0 so that the file keeps its 22 lines. The block has {prm.NUM_CODES} correlators, so only CODE_SEL[0] to CODE_SEL[{prm.NUM_CODES - 1}] are registers.
The lines of CODE_SEL[{prm.NUM_CODES}] to CODE_SEL[15] hold their index and are not used.

Symbol period q (0 to 5) of window g covers line chips 384g - 128 + 64q to
384g - 128 + 64q + 63, that is line period 6g - 2 + q. Code 0 carries the
pilot (1 + 0j), and its bits in ``data.hex`` are 0, as are those of every code
that carries no data. Every served code but code 0 carries data, so the
symbol-quality rule of the specification applies to each window from the first
good window on.
{parts_text}"""
    return body


def path_power(paths):
    return sum(abs(complex(gain)) ** 2 for _, gain in paths)


PARTS_ROWS = """   * - transmitted.hex
     - line chip t from t = 0
     - {{I[15:0], Q[15:0]}}, the chip before the channel, in 1/{scale} of a
       chip step
   * - noise.hex
     - line chip t from t = 0
     - {{I[15:0], Q[15:0]}}, the noise added to the chip, in 1/{scale} of a
       chip step
"""

PILOTS_ROW = """   * - pilots.hex
     - 512 lines a line group p, line 512p + k for bin k
     - {I[15:0], Q[15:0]}, the pilot pass output P[k] of a full window whose
       code index is that of group p, as the pilot memory holds it at
       address k
"""

PARTS_TEXT = """
``transmitted.hex`` and ``noise.hex`` let a testbench put the line through a
channel of its own, as after a retune to another carrier. Both are at the
front end's gain of ``chips.hex``. The transmitted chips are scaled so that a
channel whose path gains have a power sum of 1 gives the same signal power
as the case's channel (power sum {power:.2f}), so such a channel plus the
noise, rounded half up and saturated to 8 bits, keeps the case's chip level
and SNR.
"""


RESTART_TEXT = """
The line is meant for a run in which the core, chip and symbol clocks are
stopped and restarted. After a chip-clock restart the front end delivers the
line again from a later group boundary, with ``CODE_PHASE`` set to that group
number, so chips are lost but never repeated. The window that spans the
restart is a partial restart window and the one after it is blank.
Correlators 4 to 7 serve codes 3 to 0 again, so every correlator is in use
while the line carries only three data codes. The model was run with one chip
restart at every even group from 2 to 18, each losing two groups, and with
three pairs of restarts. In each run every window from processed window
{first_good} on was good except the blank windows. The symbols of a run with
stops differ from ``symbols.hex``, which holds those of an uninterrupted run.
"""


def write_cases(cases):
    for case in cases:
        files, line, symbols, _, _ = case_files(case)
        folder = os.path.join(CASES, case.name)
        for name, text in files.items():
            write(os.path.join(folder, name), text)
        readme(os.path.join(folder, "README.rst"), "Case " + case.name, case_readme(case, line, symbols))
        print("wrote", folder)


# FFT vectors

def workload_restart():
    """Trace of the workload case's window 0, a partial restart window."""
    _, _, traces, _ = run_case(case_list()[0])
    return traces[0]


def fft_vectors():
    """(name, direction, shifts, input) of each FFT pass; the first four also go into all_*.hex."""
    rng = np.random.default_rng(21)
    chips_i = rng.integers(-60, 61, prm.FFT_SIZE)
    chips_q = rng.integers(-60, 61, prm.FFT_SIZE)
    impulse = np.zeros(prm.FFT_SIZE, dtype=np.int64)
    impulse[5] = 1 << 14
    spectrum_re = np.clip(np.round(rng.normal(0, 2000, prm.FFT_SIZE)), -32768, 32767).astype(np.int64)
    spectrum_im = np.clip(np.round(rng.normal(0, 2000, prm.FFT_SIZE)), -32768, 32767).astype(np.int64)
    pilot_re, pilot_im = fm.pilot_input(1, 3)

    z = workload_restart()
    restart = z.restart
    lag_re = np.clip(np.round(rng.normal(0, 6000, prm.FFT_SIZE)), -32768, 32767).astype(np.int64)
    lag_im = np.clip(np.round(rng.normal(0, 6000, prm.FFT_SIZE)), -32768, 32767).astype(np.int64)
    taps_re = np.zeros(prm.FFT_SIZE, dtype=np.int64)
    taps_im = np.zeros(prm.FFT_SIZE, dtype=np.int64)
    span = np.array(prm.SPAN_LAGS)
    taps_re[span] = rng.integers(-32768, 32768, len(span))
    taps_im[span] = rng.integers(-32768, 32768, len(span))
    return [
        ("fwd_random", False, prm.FWD_SHIFT, chips_i << prm.CHIP_IN_SHIFT, chips_q << prm.CHIP_IN_SHIFT),
        ("inv_random", True, prm.INV_SHIFT, spectrum_re, spectrum_im),
        ("fwd_pilot", False, prm.FWD_SHIFT, pilot_re, pilot_im),
        ("fwd_impulse", False, prm.FWD_SHIFT, impulse, np.zeros_like(impulse)),
        ("lag_workload", True, prm.LAG_SHIFT, z.z_re, z.z_im),
        ("lag_random", True, prm.LAG_SHIFT, lag_re, lag_im),
        ("taps_workload", False, prm.TAPS_SHIFT, restart.taps_re, restart.taps_im),
        ("taps_random", False, prm.TAPS_SHIFT, taps_re, taps_im),
    ]


BACK_TO_BACK = 4

FFT_README = """The vectors are generated by ``model/gen_cases.py``; regenerate them from the
repository root with ``{command}``.

Each pass has an input file ``NAME_in.hex`` with 512 samples in input order
and an expected output file ``NAME_out.hex`` with 512 results in output order.
An input line is a sample {{re[15:0], im[15:0]}} (8 hex digits). An output line
is {{tag[11:0], re[15:0], im[15:0]}} (11 hex digits), where the tag is the bin
index (or chip position or lag for an inverse pass) and output line p carries
tag bit_reverse(p). The shifts are the schedule in force named in the table.

.. list-table::
   :header-rows: 1

   * - Pass
     - Direction
     - Shifts
     - Input
   * - fwd_random
     - forward
     - FWD_SHIFT
     - random chips in -60 to 60 on each part, shifted by CHIP_IN_SHIFT
   * - inv_random
     - inverse
     - INV_SHIFT
     - Gaussian spectrum, 2000 rms a part
   * - fwd_pilot
     - forward
     - FWD_SHIFT
     - pilot pass of code index 3 with SEED 1
   * - fwd_impulse
     - forward
     - FWD_SHIFT
     - 16384 at position 5, zero elsewhere
   * - lag_workload
     - inverse
     - LAG_SHIFT
     - lag pass of the workload case's window 0 (its ``Z`` in bin order)
   * - lag_random
     - inverse
     - LAG_SHIFT
     - Gaussian spectrum, 6000 rms a part
   * - taps_workload
     - forward
     - TAPS_SHIFT
     - taps pass of the workload case's window 0
   * - taps_random
     - forward
     - TAPS_SHIFT
     - random full-scale values at the span's positions 0 and 384 to 511, zero
       elsewhere, which saturate 344 butterfly and twiddle outputs

``all_in.hex`` and ``all_out.hex`` hold the first four passes back to back in
the order of the table, with ``all_dir.hex`` giving each pass's direction
(1 for inverse), to check passes that follow one another without a gap. The
lag and taps passes are not in them, because the direction alone does not
give their shifts.
"""


def fft_output_text(tags, out_re, out_im):
    out_words = (tags.astype(object) << 32) | pack(out_re, out_im).astype(object)
    return hex_lines(out_words, 11)


def write_fft():
    folder = os.path.join(CASES, "fft")
    all_in = []
    all_out = []
    directions = []
    for index, (name, inverse, shifts, in_re, in_im) in enumerate(fft_vectors()):
        tags, out_re, out_im = fft_pass(in_re, in_im, inverse, shifts)
        in_text = hex_lines(pack(in_re, in_im), 8)
        out_text = fft_output_text(tags, out_re, out_im)
        write(os.path.join(folder, name + "_in.hex"), in_text)
        write(os.path.join(folder, name + "_out.hex"), out_text)
        if index < BACK_TO_BACK:
            all_in.append(in_text)
            all_out.append(out_text)
            directions.append("%d\n" % int(inverse))
    write(os.path.join(folder, "all_in.hex"), "".join(all_in))
    write(os.path.join(folder, "all_out.hex"), "".join(all_out))
    write(os.path.join(folder, "all_dir.hex"), "".join(directions))
    readme(os.path.join(folder, "README.rst"), "FFT vectors", FFT_README.format(command=COMMAND))
    print("wrote", folder)


# Unit vectors

ESTIMATOR_PHASE = {fm.PARTIAL: 0, fm.FULL: 0, fm.FILTER: 2}


def estimator_vectors(traces):
    """Rows in FFT output order for the restart window, the first two filtering windows and the last."""
    rows = []
    sums = []
    tags = bit_reverse(np.arange(prm.FFT_SIZE))
    passes = [t for t in traces if t.kind != fm.BLANK]
    for trace in passes[:3] + passes[-1:]:
        phase = ESTIMATOR_PHASE[trace.kind]
        # a restart window's received pass writes Z as H
        h_re, h_im = (trace.z_re, trace.z_im) if phase == 0 else (trace.h_re, trace.h_im)
        for k in tags:
            rows.append((phase, k, trace.y_re[k], trace.y_im[k], trace.p_re[k], trace.p_im[k],
                         trace.h_old_re[k], trace.h_old_im[k], trace.z_re[k], trace.z_im[k], h_re[k], h_im[k]))
        sums.append((phase, trace.noise_old, trace.meas, trace.noise))
    return rows, sums


def weight_edge_cases():
    cases = [(0, 0, 0), (1, 0, 0), (0, 0, 1), (32767, 32767, 0), (-32768, -32768, 0), (-32768, 0, 0xFFFFFFFF),
             (1, -1, 0), (5, 0, 3), (100, -200, 50), (0, 1, 0xFFFFFFFF), (32767, 0, 0), (-1, 0, 0), (300, 400, 7)]
    rng = np.random.default_rng(31)
    for _ in range(400):
        scale = 1 << int(rng.integers(0, 16))
        h_re = int(np.clip(rng.normal(0, scale), -32768, 32767))
        h_im = int(np.clip(rng.normal(0, scale), -32768, 32767))
        noise = int(rng.integers(0, 1 << int(rng.integers(1, 33))))
        cases.append((h_re, h_im, noise))
    return cases


def equalizer_edge_cases():
    rng = np.random.default_rng(32)
    extremes = (-32768, -32767, -1, 0, 1, 32767)
    cases = [(a, b, c, d) for a in extremes for b in extremes for c in (-32768, 32767) for d in (-32768, 0)]
    for _ in range(600):
        cases.append(tuple(int(v) for v in np.clip(np.round(rng.normal(0, 6000, 4)), -32768, 32767)))
    return cases


# Restart estimate vectors

RETUNE_GROUP = 16
SKIP_GROUP = 12


def retune_paths():
    """Another carrier for the retune set: four paths within 128 chips."""
    return ((3, 0.5 * np.exp(1.1j)), (37, -0.8 + 0.3j), (90, 0.45j), (126, 0.3 * np.exp(-2.2j)))


def restart_traces():
    """The restart windows of the restart vector sets, by set name."""
    workload = case_list()[0]
    sets = {"workload": workload_restart()}

    link = Link(**{**workload.link.__dict__, "groups": RETUNE_GROUP + 2})
    chip_i, chip_q, _, descriptors = retuned_line(link, RETUNE_GROUP, 2.0, retune_paths())
    _, traces = fm.run_line(chip_i, chip_q, workload.regs, descriptors=descriptors, trace=True)
    sets["retune"] = [t for t in traces if t.window == RETUNE_GROUP][0]

    link = Link(**{**workload.link.__dict__, "groups": SKIP_GROUP + 2})
    line = make_line(link)
    _, traces = fm.run_line(line.chip_i, line.chip_q, workload.regs, skipped={SKIP_GROUP}, trace=True)
    sets["skip"] = [t for t in traces if t.window == SKIP_GROUP + 1][0]
    return sets


def synthetic_restarts():
    """Z of the edge-case sets: all zero (peak 0) and a constant, whose only lag is lag 0."""
    zero = np.zeros(prm.FFT_SIZE, dtype=np.int64)
    return {"zero": (zero, zero), "single": (np.full(prm.FFT_SIZE, 3000), np.full(prm.FFT_SIZE, -1000))}


def restart_set_files(z_re, z_im, estimate):
    mask = (1 << 32) - 1
    span = [0] + list(range(384, 512))
    w_re, w_im = fm.weights(estimate.h_re, estimate.h_im, estimate.noise)
    lag = (estimate.lag_tags, estimate.lag_re, estimate.lag_im)
    r_re = np.zeros(prm.FFT_SIZE, dtype=np.int64)
    r_im = np.zeros(prm.FFT_SIZE, dtype=np.int64)
    r_re[estimate.lag_tags] = estimate.lag_re
    r_im[estimate.lag_tags] = estimate.lag_im
    return {
        "z.hex": hex_lines(pack(z_re, z_im), 8),
        "lag_out.hex": "".join("%03x %08x\n" % (int(t), int(pack(a, b))) for t, a, b in zip(*lag)),
        "span.hex": "".join("%03x %08x\n" % (l, int(pack(r_re[l], r_im[l]))) for l in span),
        "result.hex": "%09x\n%011x\n%08x\n" % (estimate.peak, estimate.q, estimate.noise & mask),
        "taps_in.hex": hex_lines(pack(estimate.taps_re, estimate.taps_im), 8),
        "taps_out.hex": "".join("%03x %08x %08x\n" % (int(k), int(pack(a, b)), int(pack(w_re[k], w_im[k])))
                                for k, a, b in zip(estimate.bin_tags, estimate.out_re, estimate.out_im)),
    }


def restart_files():
    files = {}
    for name, trace in restart_traces().items():
        for file, text in restart_set_files(trace.z_re, trace.z_im, trace.restart).items():
            files["restart/%s/%s" % (name, file)] = text
    for name, (z_re, z_im) in synthetic_restarts().items():
        estimate = fm.restart_estimate(z_re, z_im)
        for file, text in restart_set_files(z_re, z_im, estimate).items():
            files["restart/%s/%s" % (name, file)] = text
    return files


UNITS_README = """The vectors are generated by ``model/gen_cases.py``; regenerate them from the
repository root with ``{command}``. Every line is one value of fixed fields,
listed from the most significant end. A complex value is {{re[15:0], im[15:0]}}
(8 hex digits), a chip {{I[7:0], Q[7:0]}} (4 hex digits). Numbers and
shifts are those in force.

Estimator
---------

``estimator/in.hex`` and ``estimator/out.hex`` hold 512 bins of four received
passes of the workload case (the restart window 0, windows 2 and 3, which
filter, and the last), in FFT output order. ``estimator/sums.hex`` gives one
line a pass.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - in.hex
     - {{phase[3:0], tag[11:0], Y, P, H_old}} (4 + 3 + 8 + 8 + 8 digits)
   * - out.hex
     - {{Z, H_new}} (8 + 8 digits)
   * - sums.hex
     - {{phase[3:0], N_old[31:0], meas[31:0], N_new[31:0]}} (1 + 8 + 8 + 8 digits)

Phase 0 is the received pass of a restart window, here a partial one, and
phase 2 that of a filtering window with EST_SHIFT 3. Phase 1 no longer occurs.
In phase 0 the pass writes ``Z`` as ``H``, so ``H_new`` equals ``Z``, meas is
given as 0 because no window uses it, and ``N_new`` is the lag pass's result,
which ``NOISE`` holds once the restart window's sweep starts.

Restart estimate
----------------

Each folder ``restart/NAME/`` holds one restart window's lag and taps passes.

.. list-table::
   :header-rows: 1

   * - Set
     - Window
   * - workload
     - window 0 of the workload case, a partial restart window
   * - retune
     - window {retune_group} of the workload line after a retune to another
       carrier at group {retune_group} (paths {retune_paths}), a partial restart window
   * - skip
     - window {skip_next} of the workload line with window {skip_group} skipped,
       a full restart window
   * - zero
     - ``Z`` = 0 in every bin, so ``peak``, ``q`` and ``N_new`` are 0 and every
       lag of the span is kept at 0
   * - single
     - ``Z`` = (3000, -1000) in every bin, whose lag pass gives lag 0 alone

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Line
   * - z.hex
     - 512, bins 0 to 511
     - ``Z``, the lag pass's input (8 digits)
   * - lag_out.hex
     - 512, lag pass output order
     - ``TTT DDDDDDDD``, lag ``l`` (the 9-bit tag) and ``r[l]``
   * - span.hex
     - 129, lags 0 and 384 to 511
     - ``AAA DDDDDDDD``, the channel-estimate address (the lag) and ``r[l]``
   * - result.hex
     - 3
     - ``peak`` (9 digits, 33 bits), ``q`` (11 digits, 41 bits) and ``N_new``
       (8 digits)
   * - taps_in.hex
     - 512, positions 0 to 511
     - the taps pass's input (8 digits)
   * - taps_out.hex
     - 512, taps pass output order
     - ``TTT HHHHHHHH WWWWWWWW``, bin ``k``, ``H_new[k]`` and the weight that
       the sweep forms from it and ``N_new``

``N_new`` can reach its limit of ``2**32 - 1`` only when nearly every lag
outside the span is at full scale, which a lag pass cannot give from 16-bit
bins, so no set reaches it.

Weights
-------

``weights/in.hex`` holds {{N[31:0], H}} (16 digits) and ``weights/out.hex``
the weight W (8 digits). The first lines are edge cases (zero denominator,
full-scale H, largest N), the rest random over every magnitude.

Equalizer
---------

``equalizer/in.hex`` holds {{Y, W}} (16 digits) and ``equalizer/out.hex``
the product E (8 digits), with every combination of extreme parts first.

Despreader
----------

One folder per window of the echo case, ``despreader/wN/``:

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - chips.hex
     - equalized chips 128 to 511, {{I[7:0], Q[7:0]}}
   * - code.hex
     - code chip of each equalized chip, {{neg_i, neg_q}} (1 digit, bit 1 neg_i)
   * - symbols.hex
     - symbols in delivery order, as in a top-level case

The registers are those of the echo case's ``config.hex``.
"""


def write_units():
    cases = {case.name: case for case in case_list()}
    root = os.path.join(CASES, "units")

    _, _, traces, _ = run_case(cases["workload"])
    rows, sums = estimator_vectors(traces)
    in_lines = []
    out_lines = []
    for phase, tag, y_re, y_im, p_re, p_im, h_re, h_im, z_re, z_im, n_re, n_im in rows:
        value = (phase << 12) | int(tag)
        for re, im in ((y_re, y_im), (p_re, p_im), (h_re, h_im)):
            value = (value << 32) | int(pack(re, im))
        in_lines.append(value)
        out_lines.append((int(pack(z_re, z_im)) << 32) | int(pack(n_re, n_im)))
    write(os.path.join(root, "estimator", "in.hex"), hex_lines(in_lines, 4 + 3 + 24))
    write(os.path.join(root, "estimator", "out.hex"), hex_lines(out_lines, 16))
    sum_lines = [(phase << 96) | (old << 64) | (meas << 32) | new for phase, old, meas, new in sums]
    write(os.path.join(root, "estimator", "sums.hex"), hex_lines(sum_lines, 25))

    weight_in = []
    weight_out = []
    for h_re, h_im, noise in weight_edge_cases():
        w_re, w_im = fm.weights(np.full(prm.FFT_SIZE, h_re), np.full(prm.FFT_SIZE, h_im), noise)
        weight_in.append((noise << 32) | int(pack(h_re, h_im)))
        weight_out.append(int(pack(w_re[0], w_im[0])))
    write(os.path.join(root, "weights", "in.hex"), hex_lines(weight_in, 16))
    write(os.path.join(root, "weights", "out.hex"), hex_lines(weight_out, 8))

    eq_in = []
    eq_out = []
    for y_re, y_im, w_re, w_im in equalizer_edge_cases():
        e_re, e_im = fm.equalize(np.int64(y_re), np.int64(y_im), np.int64(w_re), np.int64(w_im))
        eq_in.append((int(pack(y_re, y_im)) << 32) | int(pack(w_re, w_im)))
        eq_out.append(int(pack(e_re, e_im)))
    write(os.path.join(root, "equalizer", "in.hex"), hex_lines(eq_in, 16))
    write(os.path.join(root, "equalizer", "out.hex"), hex_lines(eq_out, 8))

    echo = cases["echo"]
    _, _, traces, _ = run_case(echo)
    equalized = [t for t in traces if t.kind == fm.FILTER]
    for trace in equalized[:3]:
        folder = os.path.join(root, "despreader", "w%d" % trace.window)
        kept = slice(prm.OVERLAP_CHIPS, prm.FFT_SIZE)
        write(os.path.join(folder, "chips.hex"), hex_lines(pack(trace.chip_re[kept], trace.chip_im[kept], 8), 4))
        neg_i, neg_q = fde_code.code_chips(echo.regs.seed)
        index = (fde_code.window_code_start(trace.code_index) + np.arange(prm.GROUP_CHIPS)) % prm.CODE_CHIPS
        write(os.path.join(folder, "code.hex"), hex_lines((neg_i[index].astype(np.int64) << 1) | neg_q[index], 1))
        write(os.path.join(folder, "symbols.hex"), hex_lines([s.word() for s in trace.symbols], 5))

    for name, text in restart_files().items():
        write(os.path.join(root, name), text)
    readme(os.path.join(root, "README.rst"), "Unit vectors",
           UNITS_README.format(command=COMMAND, retune_group=RETUNE_GROUP, skip_group=SKIP_GROUP,
                               skip_next=SKIP_GROUP + 1, retune_paths=describe_paths(retune_paths())))
    print("wrote", root)


# Calibration levels

def print_levels():
    cases = {case.name: case for case in case_list()}
    workload = cases["workload"]
    line, symbols, traces, _ = run_case(workload)
    last = traces[-1]
    print("levels of window %d of the workload case, rms a part and peak" % last.window)
    parts = (("received spectrum Y", last.y_re, last.y_im), ("pilot spectrum P", last.p_re, last.p_im),
             ("correlation Z", last.z_re, last.z_im), ("channel estimate H", last.h_re, last.h_im),
             ("weight W", last.w_re, last.w_im), ("equalized spectrum E", last.e_re, last.e_im),
             ("equalized chip", last.chip_re, last.chip_im))
    for name, re, im in parts:
        values = np.concatenate([re, im]).astype(float)
        print("  %-22s %9.1f %7d" % (name, np.sqrt(np.mean(values ** 2)), np.max(np.abs(values))))

    for case in cases.values():
        line, symbols, traces, _ = run_case(case)
        magnitudes = [abs(v) for s in symbols if s.code != 0 and s.window >= case.first_good for v in (s.i, s.q)]
        print("%-8s noise power %d at the last window, data symbols %.2f mean magnitude" %
              (case.name, traces[-1].noise, np.mean(magnitudes)))

    # steady state of the workload channel on a long line
    long_link = Link(**{**workload.link.__dict__, "groups": 201})
    line = make_line(long_link)
    symbols, _ = fm.run_line(line.chip_i, line.chip_q, workload.regs)
    shares = window_shares(symbols, line.bits)
    windows = [w for w in shares if 140 <= w <= 200]
    right = sum(shares[w][0] for w in windows)
    total = sum(shares[w][1] for w in windows)
    worst = min(windows, key=lambda w: shares[w][0] / shares[w][1])
    print("workload channel, windows 140 to 200 of 201 groups: %.2f%% wrong, worst window %d of %d wrong" %
          (100.0 * (total - right) / total, shares[worst][1] - shares[worst][0], shares[worst][1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--all", action="store_true", help="every set of vectors")
    parser.add_argument("--fft", action="store_true", help="FFT vectors")
    parser.add_argument("--units", action="store_true", help="unit vectors")
    parser.add_argument("--case", action="append", default=[], help="one top-level case by name")
    parser.add_argument("--levels", action="store_true", help="print the calibration levels, write nothing")
    args = parser.parse_args()
    if args.levels:
        print_levels()
        return 0
    cases = case_list()
    if args.all or args.fft:
        write_fft()
    if args.all or args.units:
        write_units()
    selected = cases if args.all else [c for c in cases if c.name in args.case]
    if args.case and len(selected) != len(args.case):
        sys.exit("unknown case in %s" % args.case)
    write_cases(selected)
    return 0


if __name__ == "__main__":
    sys.exit(main())
