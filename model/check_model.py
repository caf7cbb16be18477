#!/usr/bin/env python3
"""Self-check of the reference model; exits non-zero on any failure."""

import os
import re
import sys

import numpy as np

import fde_code
import fde_model as fm
import fde_params as prm
import gen_cases
from fde_channel import Link, make_line, multipath
from fde_fft import fft_natural, reference_fft
from fde_model import run_line

# chip restarts of the restart case, group of the restart to line group resumed
RESTARTS = [{group: group + 2} for group in range(2, 20, 2)] + [{2: 4, 4: 7}, {3: 5, 6: 9}, {8: 11, 14: 17}]

# phasor unit for |A| of 2^12 or more: angle error in degrees, and |phi| against 2048
PHASOR_ANGLE_BOUND = 0.101
PHASOR_MAGNITUDE_BOUND = 1.2

# phase left after the correction on a single path, in degrees
SINGLE_PATH_BOUND = 2.0

# chips.hex against its line rebuilt from transmitted.hex and noise.hex: parts that may
# differ by one step, in percent, since the stored values are rounded
REBUILT_SHARE_BOUND = 0.5

failures = []


def check(condition, message):
    print("%-4s %s" % ("ok" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def package_constants():
    path = os.path.join(gen_cases.ROOT, "rtl", "fde_pkg.sv")
    values = {}
    for line in open(path):
        match = re.match(r"\s*localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", line)
        if not match:
            continue
        text = match.group(2).strip().replace("_", "")
        based = re.match(r"\d*'([bdh])([0-9a-fA-F]+)", text)
        if based:
            values[match.group(1)] = int(based.group(2), {"b": 2, "d": 10, "h": 16}[based.group(1)])
        else:
            values[match.group(1)] = int(text)
    return values


def shift_bits(shifts):
    return sum(bit << stage for stage, bit in enumerate(shifts))


def check_package():
    pkg = package_constants()
    expected = {
        "NUM_CODES": prm.NUM_CODES, "CHIP_IN_SHIFT": prm.CHIP_IN_SHIFT, "PILOT_AMP": prm.PILOT_AMP,
        "FWD_SHIFT": shift_bits(prm.FWD_SHIFT), "INV_SHIFT": shift_bits(prm.INV_SHIFT), "TW_ONE": prm.TW_ONE,
        "TW_SHIFT": prm.TW_SHIFT, "Z_SHIFT": prm.Z_SHIFT, "NOISE_SHIFT": prm.NOISE_SHIFT,
        "W_SHIFT_BASE": prm.W_SHIFT_BASE, "E_SHIFT": prm.E_SHIFT, "CHIP_OUT_SHIFT": prm.CHIP_OUT_SHIFT,
        "EST_SHIFT_RESET": prm.EST_SHIFT_RESET, "NOISE_INIT_RESET": prm.NOISE_INIT_RESET,
        "SYM_SHIFT_RESET": prm.SYM_SHIFT_RESET, "PHASE_DROP": prm.PHASE_DROP,
        "PHASE_Z_BITS": prm.PHASE_Z_BITS, "PHASE_H_BITS": prm.PHASE_H_BITS, "PHASE_SUM_BITS": prm.PHASE_SUM_BITS,
        "PHI_SHIFT": prm.PHI_SHIFT, "CORDIC_STEPS": prm.CORDIC_STEPS, "CORDIC_GUARD": prm.CORDIC_GUARD, "CORDIC_BITS": prm.CORDIC_BITS, "CORDIC_START": prm.CORDIC_START,
    }
    for name, value in expected.items():
        check(pkg.get(name) == value, "package %s = %s, model %s" % (name, pkg.get(name), value))


def snr_db(reference, error):
    return 10 * np.log10(np.mean(np.abs(reference) ** 2) / max(np.mean(np.abs(error) ** 2), 1e-30))


def check_fft():
    rng = np.random.default_rng(41)
    passes = []
    for trial in range(4):
        chips_i = rng.integers(-100, 101, prm.FFT_SIZE) << prm.CHIP_IN_SHIFT
        chips_q = rng.integers(-100, 101, prm.FFT_SIZE) << prm.CHIP_IN_SHIFT
        passes.append(("forward random %d" % trial, False, chips_i, chips_q))
        spectrum_re = np.round(rng.normal(0, 3000, prm.FFT_SIZE)).astype(np.int64)
        spectrum_im = np.round(rng.normal(0, 3000, prm.FFT_SIZE)).astype(np.int64)
        passes.append(("inverse random %d" % trial, True, spectrum_re, spectrum_im))
    for name, inverse, in_re, in_im in passes:
        out_re, out_im = fft_natural(in_re, in_im, inverse)
        reference = reference_fft(in_re, in_im, inverse)
        error = out_re + 1j * out_im - reference
        quality = snr_db(reference, error)
        worst = np.max(np.abs(error))
        check(quality > 40.0 and worst < 8.0, "FFT %s against numpy: %.1f dB, worst error %.2f" % (name, quality, worst))


def check_jump():
    for seed in (1, 0x2A5F3):
        x = fde_code.run_sequence(fde_code.x_initial(seed), fde_code.X_TAPS, fde_code.STEPS + fde_code.STATE_BITS)
        y = fde_code.run_sequence(fde_code.Y_INITIAL, fde_code.Y_TAPS, fde_code.STEPS + fde_code.STATE_BITS)
        weights = 1 << np.arange(fde_code.STATE_BITS)
        wrong = 0
        for m in range(prm.CODE_GROUPS):
            step = 2 * fde_code.window_code_start(m)
            direct_x = int(np.dot(x[step:step + fde_code.STATE_BITS].astype(np.int64), weights))
            direct_y = int(np.dot(y[step:step + fde_code.STATE_BITS].astype(np.int64), weights))
            wrong += fde_code.jump_state(fde_code.x_initial(seed), fde_code.X_TAPS, m) != direct_x
            wrong += fde_code.jump_state(fde_code.Y_INITIAL, fde_code.Y_TAPS, m) != direct_y
        check(wrong == 0, "jump unit against direct stepping, seed 0x%05X, 512 code indices: %d wrong" % (seed, wrong))


def check_fft_vectors():
    folder = os.path.join(gen_cases.CASES, "fft")
    for name, inverse, in_re, in_im in gen_cases.fft_vectors():
        tags, out_re, out_im = gen_cases.fft_pass(in_re, in_im, inverse)
        words = (tags.astype(object) << 32) | gen_cases.pack(out_re, out_im).astype(object)
        path = os.path.join(folder, name + "_out.hex")
        stored = open(path).read() if os.path.exists(path) else None
        check(stored == gen_cases.hex_lines(words, 11), "fft/%s_out.hex matches the model" % name)


def check_case(case):
    files, line, symbols, traces, stats = gen_cases.case_files(case)
    folder = os.path.join(gen_cases.CASES, case.name)
    for name, text in files.items():
        path = os.path.join(folder, name)
        stored = open(path).read() if os.path.exists(path) else None
        check(stored == text, "%s/%s matches the model" % (case.name, name))

    every = (1 << prm.NUM_CODES) - 1
    used = {s.correlator for s in symbols}
    check(case.regs.code_enable & every == every and used == set(range(prm.NUM_CODES)),
          "%s every correlator of %d delivers symbols" % (case.name, prm.NUM_CODES))

    restart = [s for s in symbols if s.window == 1]
    check(len(restart) > 0 and all(s.i == 0 and s.q == 0 for s in restart), "%s restart window delivers zeros" % case.name)

    if case.parts:
        check_parts(case, files, line)

    saturated = {key: count for key, count in stats.items() if count and key != "sym_pilot"}
    check(not saturated and line.clipped == 0, "%s no saturation outside the pilot symbol: %s, %d chips clipped"
          % (case.name, saturated, line.clipped))

    shares = gen_cases.window_shares(symbols, line.bits)
    check_quality(case, shares, "%s uninterrupted" % case.name)


def stored_parts(text):
    words = np.array([int(word, 16) for word in text.split()], dtype=np.int64)
    re = ((words >> 16) ^ 0x8000) - 0x8000
    im = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    return (re + 1j * im) / (1 << gen_cases.PARTS_FRACTION)


def check_parts(case, files, line):
    """chips.hex again from the stored line before its channel, and the level of that line
    through the case's own paths scaled to unit power."""
    sent = stored_parts(files["transmitted.hex"])
    noise = stored_parts(files["noise.hex"])
    through = multipath(sent, case.link.paths)
    level = np.sqrt(np.mean(np.abs(through[256:]) ** 2) / np.mean(np.abs(sent[256:]) ** 2))
    values = through / level + noise
    chip_i = np.clip(np.floor(values.real + 0.5), -128, 127).astype(np.int64)
    chip_q = np.clip(np.floor(values.imag + 0.5), -128, 127).astype(np.int64)
    differ = np.concatenate([chip_i - line.chip_i, chip_q - line.chip_q])
    share = 100.0 * np.count_nonzero(differ) / len(differ)
    check(np.max(np.abs(differ)) <= 1 and share <= REBUILT_SHARE_BOUND,
          "%s chips.hex rebuilt from transmitted.hex and noise.hex: %d of %d parts differ, by %d at most"
          % (case.name, np.count_nonzero(differ), len(differ), np.max(np.abs(differ))))

    signal = through / np.sqrt(gen_cases.path_power(case.link.paths))
    rms = np.sqrt(np.mean(np.abs(signal[256:] + noise[256:]) ** 2) / 2)
    snr = 10 * np.log10(np.mean(np.abs(signal[256:]) ** 2) / np.mean(np.abs(noise[256:]) ** 2))
    check(abs(rms - case.link.rx_rms) < 0.5 and abs(snr - case.link.snr_db) < 0.2,
          "%s line before its channel through its own paths at unit power: %.2f rms a part, %.2f dB SNR"
          % (case.name, rms, snr))


def check_quality(case, shares, label, line_groups=None, corrections=()):
    """Every window from the case's first good window on must meet the symbol-quality rule.

    Correction windows are exempt and are not counted towards the first good window.
    """
    counted = [w for w in sorted(shares) if w not in corrections]
    windows = counted[case.first_good - 1:]
    bad = [w for w in windows if not gen_cases.good_window(shares[w])]
    worst = min(windows, key=lambda w: shares[w][0] / shares[w][1]) if windows else None
    right = sum(shares[w][0] for w in windows)
    total = sum(shares[w][1] for w in windows)
    check(len(windows) > 0 and not bad,
          "%s, windows from processed %d: %d of %d right (%.2f%%), worst %d of %d, bad %s"
          % (label, case.first_good, right, total, 100.0 * right / max(total, 1),
             shares[worst][0] if worst is not None else 0, shares[worst][1] if worst is not None else 0,
             [w if line_groups is None else line_groups[w] for w in bad]))


def expected_modes(descriptors, skipped=()):
    """Estimator mode of each processed window under the restart and correction rules."""
    modes = []
    owed = False
    count = 0
    for group, (_, continuity) in enumerate(descriptors):
        if not continuity or group in skipped:
            owed = count > 0
            continue
        if owed:
            modes.append(fm.CORRECT)
        else:
            modes.append(min(count, 2))
            count += 1
        owed = False
    return modes


def check_restarts(case):
    """A chip restart drops one window, the next one corrects the phase, and symbols stay good."""
    line = make_line(case.link)
    for resumes in RESTARTS:
        chip_i, chip_q, descriptors, line_groups = gen_cases.restarted_line(line, resumes)
        symbols, traces = run_line(chip_i, chip_q, case.regs, descriptors=descriptors, trace=True)
        modes = [t.phase for t in traces]
        kept = all(np.array_equal(later.h_old_re, earlier.h_re) and np.array_equal(later.h_old_im, earlier.h_im)
                   and later.noise_old == earlier.noise and np.array_equal(later.w_old_re, earlier.w_re)
                   and np.array_equal(later.w_old_im, earlier.w_im)
                   for earlier, later in zip(traces, traces[1:]))
        held = all(t.noise == t.noise_old
                   and all(np.array_equal(a, b) for a, b in zip(fm.rotate(t.h_old_re, t.h_old_im, t.phi),
                                                                 (t.h_re, t.h_im)))
                   for t in traces if t.phase == fm.CORRECT)
        dropped = [g for g, (_, continuity) in enumerate(descriptors) if not continuity]
        corrections = {t.window for t in traces if t.phase == fm.CORRECT}
        check(modes == expected_modes(descriptors) and kept and held and not {t.window for t in traces} & set(dropped),
              "%s restarts %s: restart after por_n only, a correction after each later drop, estimate carried "
              "over groups %s" % (case.name, resumes, dropped))
        shares = gen_cases.window_shares(symbols, line.bits, line_groups)
        check_quality(case, shares, "%s restarts %s" % (case.name, resumes), line_groups, corrections)


def check_turns(case):
    """A retune that turns the channel: only the correction window may be bad."""
    for degrees in (90, 180, -135):
        chip_i, chip_q, bits, descriptors = gen_cases.retuned_line(case.link, 10, np.radians(degrees))
        symbols, traces = run_line(chip_i, chip_q, case.regs, descriptors=descriptors, trace=True)
        correction = [t for t in traces if t.phase == fm.CORRECT]
        shares = gen_cases.window_shares(symbols, bits)
        turn = np.degrees(np.angle(complex(*correction[0].phi))) if correction else 0.0
        check(len(correction) == 1 and correction[0].window == 11 and abs((turn - degrees + 180) % 360 - 180) < 10,
              "%s turned by %d degrees at group 10: window 11 corrects by %.1f degrees" % (case.name, degrees, turn))
        check_quality(case, shares, "%s turned by %d degrees" % (case.name, degrees), None, {11})


# Phase correction

def phasor_errors(a_re, a_im):
    """Angle error in degrees, magnitude error and largest part of phi for arrays of A."""
    phi_re, phi_im = fm.phasor_array(a_re, a_im)
    angle = np.degrees(np.angle((phi_re + 1j * phi_im) * np.conj(a_re + 1j * a_im)))
    magnitude = np.abs(np.hypot(phi_re, phi_im) - (1 << prm.PHI_SHIFT))
    return np.max(np.abs(angle)), np.max(magnitude), int(np.max(np.maximum(np.abs(phi_re), np.abs(phi_im))))


def check_phasor():
    """The CORDIC against floating point, and the committed phasor and rotation vectors."""
    # every integer A with |A| from 4,096 to 4,400, where the error is largest
    inner, outer = 4096, 4400
    grid_re, grid_im = np.meshgrid(np.arange(-outer, outer + 1), np.arange(-outer, outer + 1))
    squared = grid_re * grid_re + grid_im * grid_im
    ring = (squared >= inner * inner) & (squared <= outer * outer)
    angle, magnitude, widest = phasor_errors(grid_re[ring], grid_im[ring])
    check(angle <= PHASOR_ANGLE_BOUND and magnitude <= PHASOR_MAGNITUDE_BOUND and widest < 1 << 12,
          "phasor on all %d integer A with |A| from %d to %d: angle within %.4f degrees (bound %.3f), "
          "magnitude within %.3f of %d (bound %.1f), parts up to %d"
          % (np.count_nonzero(ring), inner, outer, angle, PHASOR_ANGLE_BOUND, magnitude, 1 << prm.PHI_SHIFT,
             PHASOR_MAGNITUDE_BOUND, widest))

    # random A from 2^12 to the full range of the phase sum
    rng = np.random.default_rng(51)
    limit = 1 << (prm.PHASE_SUM_BITS - 2)
    magnitude = 2.0 ** rng.uniform(12, prm.PHASE_SUM_BITS - 1.5, 200000)
    theta = rng.uniform(-np.pi, np.pi, 200000)
    a_re = np.clip(np.round(magnitude * np.cos(theta)), -limit, limit).astype(np.int64)
    a_im = np.clip(np.round(magnitude * np.sin(theta)), -limit, limit).astype(np.int64)
    angle, magnitude, widest = phasor_errors(a_re, a_im)
    check(angle <= PHASOR_ANGLE_BOUND and magnitude <= PHASOR_MAGNITUDE_BOUND and widest < 1 << 12,
          "phasor on 200000 random A from 2^12 to parts of 2^%d: angle within %.4f degrees, magnitude within "
          "%.3f, parts up to %d" % (prm.PHASE_SUM_BITS - 2, angle, magnitude, widest))
    check(fm.phasor(0, 0) == (1 << prm.PHI_SHIFT, 0), "phasor of A = 0 is the identity")

    # the largest phase sum, and the CORDIC's x and y on the corners of its range
    top_z = 1 << (prm.PHASE_Z_BITS - 1)
    top_h = 1 << (prm.PHASE_H_BITS - 1)
    full = fm.phase_measure(np.full(prm.FFT_SIZE, -32768), np.full(prm.FFT_SIZE, -32768),
                            np.full(prm.FFT_SIZE, -32768), np.full(prm.FFT_SIZE, -32768))
    bound = 2 * top_z * top_h * prm.FFT_SIZE
    peaks = []
    for a_re, a_im in [(bound, bound), (-bound, bound), (-bound, -bound), (bound, -bound), (-bound, 0), (0, -bound)]:
        fm.phasor(a_re, a_im, peaks=peaks)
    check(full == (bound, 0) and bound < 1 << (prm.PHASE_SUM_BITS - 1) and max(peaks) < 1 << (prm.CORDIC_BITS - 1),
          "phase sum within %d (%d bits), CORDIC x and y within %d (%d bits)"
          % (bound, prm.PHASE_SUM_BITS, max(peaks), prm.CORDIC_BITS))

    # rotation against plain integer arithmetic, bin by bin
    h_re = np.concatenate([[32767, -32768, 32767, -32768, 0, 1, -1], rng.integers(-32768, 32768, 505)])
    h_im = np.concatenate([[32767, -32768, -32768, 32767, 0, -1, 1], rng.integers(-32768, 32768, 505)])
    wrong = 0
    for phi in [(2048, 0), (2049, 0), (0, 2049), (-2049, 0), (1448, 1448), (-1448, -1448), fm.phasor(123456, -654321)]:
        new_re, new_im = fm.rotate(h_re, h_im, phi)
        for k in range(prm.FFT_SIZE):
            hr, hi = int(h_re[k]), int(h_im[k])
            re = (hr * phi[0] - hi * phi[1] + 1024) >> 11
            im = (hi * phi[0] + hr * phi[1] + 1024) >> 11
            wrong += (max(-32768, min(32767, re)), max(-32768, min(32767, im))) != (new_re[k], new_im[k])
        if phi == (2048, 0):
            wrong += not (np.array_equal(new_re, h_re) and np.array_equal(new_im, h_im))
    check(wrong == 0, "rotation of H against integer arithmetic, 7 phasors of 512 bins: %d wrong" % wrong)

    folder = os.path.join(gen_cases.CASES, "units")
    for name, text in gen_cases.phasor_files().items():
        path = os.path.join(folder, name)
        stored = open(path).read() if os.path.exists(path) else None
        check(stored == text, "units/%s matches the model" % name)


def check_single_path():
    """A line-of-sight channel at a high chip level: every bin in the same place of its quadrant."""
    workload = gen_cases.case_list()[0].link
    for delay in (0, 128):
        for degrees in (22.5, 67.5):
            for turn in (0, 90):
                link = Link(groups=18, paths=((delay, complex(np.exp(1j * np.radians(degrees)))),),
                            snr_db=workload.snr_db, rx_rms=48.0, random_seed=300)
                trace = gen_cases.correction_trace(link, 16, np.radians(turn))
                left = np.degrees(np.angle(complex(*trace.phi) * np.exp(-1j * np.radians(turn))))
                check(trace.phase == fm.CORRECT and abs(left) <= SINGLE_PATH_BOUND,
                      "single path at delay %d, phase %.1f degrees, chips at 48 rms, turned by %d degrees at "
                      "group 16: %.2f degrees left after the correction (bound %.1f)"
                      % (delay, degrees, turn, left, SINGLE_PATH_BOUND))


def check_steady_state():
    """A long single-path run must give no wrong hard decision once the estimate has settled."""
    case = gen_cases.Case("steady", "", Link(groups=41, random_seed=14))
    line = make_line(case.link)
    symbols, _ = run_line(line.chip_i, line.chip_q, case.regs)
    errors, margins = gen_cases.hard_decisions(case, line, symbols, 20)
    check(errors == 0, "single path, windows 20 to 40: %d errors in %d decisions, margin min %d"
          % (errors, len(margins), margins.min()))


def main():
    check_package()
    check_fft()
    check_jump()
    check_fft_vectors()
    check_phasor()
    for case in gen_cases.case_list():
        check_case(case)
        if case.name == "restart":
            check_restarts(case)
            check_turns(case)
    check_single_path()
    check_steady_state()
    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
