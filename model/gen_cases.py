#!/usr/bin/env python3
"""Generate the test vectors under tests/cases/ from the reference model."""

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
    # first processed window, counted from 1 after the core reset, from which every window is good
    first_good: int = 1
    # the line before its channel as well, for a testbench that retunes to another carrier
    parts: bool = False


def case_list():
    workload = Case(
        "workload",
        "Sustained traffic through a four-path channel",
        Link(groups=31, paths=((0, 1.0), (1, 0.4j), (64, -0.5 + 0.2j), (100, 0.6 * np.exp(0.7j))),
             snr_db=20.0, random_seed=11),
        first_good=7, parts=True)

    # the pilot sits on correlator 3 and the codes are out of order, so the delivery order shows
    echo_select = [47, 17, 63, 0, 23, 40, 55, 32]
    echo_regs = fm.Registers(seed=0x2A5F3, code_sel=echo_select)
    echo = Case(
        "echo",
        "Echoes at the end of the overlap",
        Link(groups=17, seed=0x2A5F3, data_codes=tuple(sorted(c for c in echo_select if c)),
             paths=((0, 1.0), (127, 0.6 * np.exp(2.0j)), (128, 0.5j)), snr_db=20.0, random_seed=12),
        echo_regs, first_good=10)

    clean = Case(
        "clean",
        "Single path without noise",
        Link(groups=9, random_seed=13), first_good=6)

    restart = Case(
        "restart",
        "Line for the stop and restart test",
        Link(groups=25, data_codes=(1, 2, 3), paths=((0, 1.0), (45, 0.5 * np.exp(1j)), (110, 0.3j)),
             snr_db=20.0, random_seed=15),
        fm.Registers(est_shift=2, code_sel=[0, 1, 2, 3, 3, 2, 1, 0]), first_good=3)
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
    return files, line, symbols, traces, stats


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
    parts_text = PARTS_TEXT.format(scale=1 << PARTS_FRACTION, power=path_power(link.paths)) if case.parts else ""
    body = f"""{case.title}. The files are generated by ``model/gen_cases.py``; regenerate
them from the repository root with ``{COMMAND}``.

The line holds {link.groups} groups ({link.groups * prm.GROUP_CHIPS} chips) from por_n, so windows 1 to
{windows} are processed. Window 1 restarts the estimator and its symbols are
zeros. The symbols in ``symbols.hex`` are those of an uninterrupted run with
the registers of ``config.hex``, {len(symbols)} in all.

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
     - SEED, EST_SHIFT, NOISE_INIT, SYM_SHIFT, CODE_ENABLE, CODE_SEL[0] to
       CODE_SEL[15], CODE_PHASE
{parts_rows}
The block has {prm.NUM_CODES} correlators, so only CODE_SEL[0] to CODE_SEL[{prm.NUM_CODES - 1}] are registers.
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
number, so chips are lost but never repeated. The estimator keeps its channel
estimate through such a restart. Correlators 4 to 7 serve codes 3 to 0 again,
so every correlator is in use while the line carries only three data codes.
Three data codes leave a single window's estimate good enough for the third
processed window to be good, which the full load of the other cases does not. The model was run with one chip restart at
every even group from 2 to 18, each losing two groups, and with three pairs
of restarts. In each run the first window after a restart was a correction
window, and every other window from processed window {first_good} on was good, counted without the
correction windows. The symbols of a run with stops differ from
``symbols.hex``, which holds those of an uninterrupted run.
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

def fft_vectors():
    rng = np.random.default_rng(21)
    chips_i = rng.integers(-60, 61, prm.FFT_SIZE)
    chips_q = rng.integers(-60, 61, prm.FFT_SIZE)
    impulse = np.zeros(prm.FFT_SIZE, dtype=np.int64)
    impulse[5] = 1 << 14
    spectrum_re = np.clip(np.round(rng.normal(0, 2000, prm.FFT_SIZE)), -32768, 32767).astype(np.int64)
    spectrum_im = np.clip(np.round(rng.normal(0, 2000, prm.FFT_SIZE)), -32768, 32767).astype(np.int64)
    pilot_re, pilot_im = fm.pilot_input(1, 3)
    return [
        ("fwd_random", False, chips_i << prm.CHIP_IN_SHIFT, chips_q << prm.CHIP_IN_SHIFT),
        ("inv_random", True, spectrum_re, spectrum_im),
        ("fwd_pilot", False, pilot_re, pilot_im),
        ("fwd_impulse", False, impulse, np.zeros_like(impulse)),
    ]


FFT_README = """The vectors are generated by ``model/gen_cases.py``; regenerate them from the
repository root with ``{command}``.

Each pass has an input file ``NAME_in.hex`` with 512 samples in input order
and an expected output file ``NAME_out.hex`` with 512 results in output order.
An input line is a sample {{re[15:0], im[15:0]}} (8 hex digits). An output line
is {{tag[11:0], re[15:0], im[15:0]}} (11 hex digits), where the tag is the bin
index (or chip position for an inverse pass) and output line p carries tag
bit_reverse(p). The shifts are those in force (FWD_SHIFT or INV_SHIFT).

.. list-table::
   :header-rows: 1

   * - Pass
     - Direction
     - Input
   * - fwd_random
     - forward
     - random chips in -60 to 60 on each part, shifted by CHIP_IN_SHIFT
   * - inv_random
     - inverse
     - Gaussian spectrum, 2000 rms a part
   * - fwd_pilot
     - forward
     - pilot pass of code index 3 with SEED 1
   * - fwd_impulse
     - forward
     - 16384 at position 5, zero elsewhere

``all_in.hex`` and ``all_out.hex`` hold the four passes back to back in the
order of the table, with ``all_dir.hex`` giving each pass's direction
(1 for inverse), to check passes that follow one another without a gap.
"""


def write_fft():
    folder = os.path.join(CASES, "fft")
    all_in = []
    all_out = []
    directions = []
    for name, inverse, in_re, in_im in fft_vectors():
        tags, out_re, out_im = fft_pass(in_re, in_im, inverse)
        in_text = hex_lines(pack(in_re, in_im), 8)
        out_words = (tags.astype(object) << 32) | pack(out_re, out_im).astype(object)
        out_text = hex_lines(out_words, 11)
        write(os.path.join(folder, name + "_in.hex"), in_text)
        write(os.path.join(folder, name + "_out.hex"), out_text)
        all_in.append(in_text)
        all_out.append(out_text)
        directions.append("%d\n" % int(inverse))
    write(os.path.join(folder, "all_in.hex"), "".join(all_in))
    write(os.path.join(folder, "all_out.hex"), "".join(all_out))
    write(os.path.join(folder, "all_dir.hex"), "".join(directions))
    readme(os.path.join(folder, "README.rst"), "FFT vectors", FFT_README.format(command=COMMAND))
    print("wrote", folder)


# Unit vectors

def estimator_vectors(traces):
    """Rows in FFT output order for the restart window, the second and a later one."""
    rows = []
    sums = []
    tags = bit_reverse(np.arange(prm.FFT_SIZE))
    for trace in traces[:3] + traces[-1:]:
        for k in tags:
            rows.append((trace.phase, k, trace.y_re[k], trace.y_im[k], trace.p_re[k], trace.p_im[k],
                         trace.h_old_re[k], trace.h_old_im[k], trace.z_re[k], trace.z_im[k],
                         trace.h_re[k], trace.h_im[k]))
        sums.append((trace.phase, trace.noise_old, trace.meas, trace.noise))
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


PHASOR_ANGLES = (0, 0.5, 90, 120, 150, 180, -90, -135)


def phasor_cases():
    """Phase sums A: the listed angles, A = 0, extremes of the range, small values, then random."""
    limit = 1 << (prm.PHASE_SUM_BITS - 2)
    cases = [(round(100000 * np.cos(np.radians(a))), round(100000 * np.sin(np.radians(a)))) for a in PHASOR_ANGLES]
    cases += [(0, 0), (limit, limit), (-limit, -limit), (limit, -limit), (-limit, limit), (-limit, 0), (0, -limit),
              (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1), (3, -7), (-1000, 1)]
    rng = np.random.default_rng(33)
    for _ in range(200):
        magnitude = 2.0 ** rng.uniform(0, prm.PHASE_SUM_BITS - 2.5)
        angle = rng.uniform(-np.pi, np.pi)
        cases.append((int(round(magnitude * np.cos(angle))), int(round(magnitude * np.sin(angle)))))
    return cases


def correction_trace(link, group, theta):
    """The correction window after a retune by theta at group, on a line of group + 2 groups."""
    link = Link(**{**link.__dict__, "groups": group + 2})
    chip_i, chip_q, _, descriptors = retuned_line(link, group, theta)
    _, traces = fm.run_line(chip_i, chip_q, fm.Registers(), descriptors=descriptors, trace=True)
    return traces[-1]


def rotation_trace():
    """The correction window of the workload channel after a turn of 135 degrees at group 12."""
    return correction_trace(case_list()[0].link, 12, np.radians(135))


def phasor_files():
    files = {}
    mask = (1 << 32) - 1
    a_lines = []
    phi_lines = []
    for a_re, a_im in phasor_cases():
        phi = fm.phasor(a_re, a_im)
        a_lines.append(((a_re & mask) << 32) | (a_im & mask))
        phi_lines.append(int(pack(*phi)))
    files["phasor/in.hex"] = hex_lines(a_lines, 16)
    files["phasor/out.hex"] = hex_lines(phi_lines, 8)

    trace = rotation_trace()
    rotations = [((1 << prm.PHI_SHIFT, 0), trace.h_old_re, trace.h_old_im),
                 (trace.phi, trace.h_old_re, trace.h_old_im)]
    edge_re = np.resize(np.array([32767, -32768, 32767, -32768, 0, 1, -1, 23170]), prm.FFT_SIZE)
    edge_im = np.resize(np.array([32767, -32768, -32768, 32767, 0, -1, 1, -23170]), prm.FFT_SIZE)
    for a_re, a_im in ((1, 0), (-1, -1), (100000, 100000), (-100000, 1)):
        rotations.append((fm.phasor(a_re, a_im), edge_re, edge_im))
    in_lines = []
    out_lines = []
    for phi, h_re, h_im in rotations:
        new_re, new_im = fm.rotate(h_re, h_im, phi)
        for k in range(prm.FFT_SIZE):
            in_lines.append((int(pack(*phi)) << 32) | int(pack(h_re[k], h_im[k])))
            out_lines.append(int(pack(new_re[k], new_im[k])))
    files["rotation/in.hex"] = hex_lines(in_lines, 16)
    files["rotation/out.hex"] = hex_lines(out_lines, 8)

    tags = bit_reverse(np.arange(prm.FFT_SIZE))
    in_lines = []
    out_lines = []
    for k in tags:
        value = (int(fm.CORRECT) << 12) | int(k)
        for re, im in ((trace.y_re[k], trace.y_im[k]), (trace.p_re[k], trace.p_im[k]),
                       (trace.h_old_re[k], trace.h_old_im[k])):
            value = (value << 32) | int(pack(re, im))
        in_lines.append(value)
    for k in range(prm.FFT_SIZE):
        out_lines.append((int(pack(trace.h_re[k], trace.h_im[k])) << 32) | int(pack(trace.w_re[k], trace.w_im[k])))
    a_re, a_im = trace.phase_sum
    files["estimator/correct_in.hex"] = hex_lines(in_lines, 4 + 3 + 24)
    files["estimator/correct_out.hex"] = hex_lines(out_lines, 16)
    files["estimator/correct_sums.hex"] = hex_lines(
        [(trace.noise << 96) | ((a_re & mask) << 64) | ((a_im & mask) << 32) | int(pack(*trace.phi))], 32)
    return files


UNITS_README = """The vectors are generated by ``model/gen_cases.py``; regenerate them from the
repository root with ``{command}``. Every line is one value of fixed fields,
listed from the most significant end. A complex value is {{re[15:0], im[15:0]}}
(8 hex digits), a chip {{I[7:0], Q[7:0]}} (4 hex digits). Numbers and
shifts are those in force.

Estimator
---------

``estimator/in.hex`` and ``estimator/out.hex`` hold 512 bins of four received
passes of the workload case (the restart window, the second, the third and the
last), in FFT output order. ``estimator/sums.hex`` gives one line a pass.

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

Phase 0 is a restart window, 1 the second window after it, 2 any later one.
The estimator's EST_SHIFT is 3 and NOISE_INIT is 0x{noise_init:08X}.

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

A correction window of the workload channel, turned by 135 degrees at group
12, is in ``estimator/correct_in.hex`` (same format as ``in.hex``, phase 3),
with ``estimator/correct_out.hex`` giving {{H turned, W}} in bin order for its
weight sweep and ``estimator/correct_sums.hex`` one line {{N[31:0],
A_re[31:0], A_im[31:0], phi}} (32 digits). H and N are held in the pass.

Phasor unit
-----------

``phasor/in.hex`` holds the phase sum A, {{A_re[31:0], A_im[31:0]}} (16
digits, each part a {sum_bits}-bit value sign-extended), and ``phasor/out.hex``
the phasor phi (8 digits). The first lines are the angles {angles} degrees at
\|A\| = 100,000, then A = 0, the corners of the range, small values and random
ones.

Rotation
--------

``rotation/in.hex`` holds {{phi, H}} (16 digits) and ``rotation/out.hex`` the
turned estimate H * phi (8 digits), in runs of 512 bins with one phasor each:
the identity and the phasor of the workload channel's correction window after a
turn of 135 degrees at group 12, both on that window's old H, and then four
phasors on full-scale and small edge values.
"""


def write_units():
    cases = {case.name: case for case in case_list()}
    root = os.path.join(CASES, "units")

    _, _, traces, _ = run_case(cases["workload"])
    rows, sums = estimator_vectors(traces)
    in_lines = []
    out_lines = []
    for phase, tag, y_re, y_im, p_re, p_im, h_re, h_im, z_re, z_im, n_re, n_im in rows:
        value = phase
        for part in (tag,):
            value = (value << 12) | int(part)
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
    for trace in traces[1:4]:
        folder = os.path.join(root, "despreader", "w%d" % trace.window)
        kept = slice(prm.OVERLAP_CHIPS, prm.FFT_SIZE)
        write(os.path.join(folder, "chips.hex"), hex_lines(pack(trace.chip_re[kept], trace.chip_im[kept], 8), 4))
        neg_i, neg_q = fde_code.code_chips(echo.regs.seed)
        index = (fde_code.window_code_start(trace.code_index) + np.arange(prm.GROUP_CHIPS)) % prm.CODE_CHIPS
        write(os.path.join(folder, "code.hex"), hex_lines((neg_i[index].astype(np.int64) << 1) | neg_q[index], 1))
        write(os.path.join(folder, "symbols.hex"), hex_lines([s.word() for s in trace.symbols], 5))

    readme(os.path.join(root, "README.rst"), "Unit vectors",
           UNITS_README.format(command=COMMAND, noise_init=cases["workload"].regs.noise_init,
                               sum_bits=prm.PHASE_SUM_BITS, angles=", ".join("%g" % a for a in PHASOR_ANGLES)))
    for name, text in phasor_files().items():
        write(os.path.join(root, name), text)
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
