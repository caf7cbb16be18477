#!/usr/bin/env python3
"""Self-check of the reference model; exits non-zero on any failure."""

import argparse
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

# chip restarts of the restart case, group of the restart to line group resumed; {2: 4, 3: 6} restarts again
# in place of the blank window
RESTARTS = [{group: group + 2} for group in range(2, 20, 2)] + [{2: 4, 4: 7}, {3: 5, 6: 9}, {8: 11, 14: 17},
                                                                  {2: 4, 3: 6}]
SKIPS = [{10}, {10, 12}, {9, 10}]

# restart estimate as the specification states it, typed in here rather than taken from the model
SPEC_LAG_STAGES = 6
SPEC_TAPS_STAGES = 3
SPEC_KEEP_RATIO = 8
SPEC_SPAN = sorted((delay + 384) % 512 for delay in range(129))
SPEC_NOISE_LAGS = list(range(128, 384))

# chips.hex against its line rebuilt from transmitted.hex and noise.hex: parts that may
# differ by one step, in percent, since the stored values are rounded
REBUILT_SHARE_BOUND = 0.5

failures = []


def check(condition, message):
    print("%-4s %s" % ("ok" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def package_constants(path):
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


def check_package(path):
    pkg = package_constants(path)
    expected = {
        "NUM_CODES": prm.NUM_CODES, "CHIP_IN_SHIFT": prm.CHIP_IN_SHIFT, "PILOT_AMP": prm.PILOT_AMP,
        "FWD_SHIFT": shift_bits(prm.FWD_SHIFT), "INV_SHIFT": shift_bits(prm.INV_SHIFT), "TW_ONE": prm.TW_ONE,
        "TW_SHIFT": prm.TW_SHIFT, "Z_SHIFT": prm.Z_SHIFT, "NOISE_SHIFT": prm.NOISE_SHIFT,
        "W_SHIFT_BASE": prm.W_SHIFT_BASE, "E_SHIFT": prm.E_SHIFT, "CHIP_OUT_SHIFT": prm.CHIP_OUT_SHIFT,
        "EST_SHIFT_RESET": prm.EST_SHIFT_RESET, "SYM_SHIFT_RESET": prm.SYM_SHIFT_RESET,
        "LAG_SHIFT": shift_bits(prm.LAG_SHIFT), "TAPS_SHIFT": shift_bits(prm.TAPS_SHIFT),
        "KEEP_SHIFT": prm.KEEP_SHIFT, "NOISE_LAG_SHIFT": prm.NOISE_LAG_SHIFT,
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
    for name, inverse, shifts, in_re, in_im in gen_cases.fft_vectors():
        tags, out_re, out_im = gen_cases.fft_pass(in_re, in_im, inverse, shifts)
        for suffix, text in (("_in.hex", gen_cases.hex_lines(gen_cases.pack(in_re, in_im), 8)),
                             ("_out.hex", gen_cases.fft_output_text(tags, out_re, out_im))):
            path = os.path.join(folder, name + suffix)
            stored = open(path).read() if os.path.exists(path) else None
            check(stored == text, "fft/%s%s matches the model" % (name, suffix))


def check_unit_files(files, label):
    folder = os.path.join(gen_cases.CASES, "units")
    wrong = []
    for name, text in files.items():
        path = os.path.join(folder, name)
        if not os.path.exists(path) or open(path).read() != text:
            wrong.append(name)
    check(not wrong, "units: %d %s files match the model, differing %s" % (len(files), label, wrong))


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

    delivered = sorted({s.window for s in symbols})
    blank = [s for s in symbols if s.window == 1]
    check(delivered[0] == 1 and len(blank) > 0 and all(s.i == 0 and s.q == 0 for s in blank),
          "%s window 0 delivers no symbols and window 1 zeros" % case.name)

    if case.parts:
        check_parts(case, files, line)

    saturated = {key: count for key, count in stats.items() if count and key != "sym_pilot"}
    check(not saturated and line.clipped == 0, "%s no saturation outside the pilot symbol: %s, %d chips clipped"
          % (case.name, saturated, line.clipped))

    shares = gen_cases.window_shares(symbols, line.bits)
    check_quality(case, shares, "%s uninterrupted" % case.name)
    good = {w: gen_cases.good_window(share) for w, share in shares.items()}
    first = min(w for w in good if all(good[v] for v in good if v >= w))
    check(first == case.first_good, "%s stated first good window %d, the model's own %d"
          % (case.name, case.first_good, first))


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


def check_quality(case, shares, label, line_groups=None, exempt=()):
    """Every window from the case's first good window on must meet the symbol-quality rule.

    Exempt windows (blank windows, and full restart windows after the first) are not counted.
    """
    counted = [w for w in sorted(shares) if w not in exempt]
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


def expected_kinds(descriptors, skipped=()):
    """Kind of each processed window, from the gaps between processed groups."""
    kinds = []
    last = None
    for group, (_, continuity) in enumerate(descriptors):
        if group in skipped:
            continue
        if not continuity:
            kind = fm.PARTIAL
        elif last is None or last[0] != group - 1:
            kind = fm.FULL
        elif last[1] in (fm.PARTIAL, fm.FULL):
            kind = fm.BLANK
        else:
            kind = fm.FILTER
        kinds.append(kind)
        last = (group, kind)
    return kinds


def check_line(case, label, chip_i, chip_q, descriptors, bits, line_groups=None, skipped=()):
    symbols, traces = run_line(chip_i, chip_q, case.regs, descriptors=descriptors, skipped=skipped, trace=True)
    kinds = [t.kind for t in traces]
    restarts = [t for t in traces if t.kind in (fm.PARTIAL, fm.FULL)]
    carried = all(later.kind != fm.BLANK or (np.array_equal(later.h_re, earlier.h_re)
                                             and np.array_equal(later.w_re, earlier.w_re)
                                             and later.noise == earlier.noise)
                  for earlier, later in zip(traces, traces[1:]))
    partial_silent = all(not t.symbols for t in traces if t.kind == fm.PARTIAL)
    zeros = all(s.i == 0 and s.q == 0 for t in traces if t.kind in (fm.FULL, fm.BLANK) for s in t.symbols)
    check(kinds == expected_kinds(descriptors, skipped) and carried and partial_silent and zeros,
          "%s: restart windows %s, blank windows keep H, N and W, zero symbols" %
          (label, [t.window for t in restarts]))
    shares = gen_cases.window_shares(symbols, bits, line_groups)
    exempt = {t.window for t in traces if t.kind == fm.BLANK or (t.kind == fm.FULL and t.window > 1)}
    check_quality(case, shares, label, line_groups, exempt)


def check_restarts(case):
    """Chip restarts and skips: each costs its windows and a blank window, and symbols stay good."""
    line = make_line(case.link)
    for resumes in RESTARTS:
        chip_i, chip_q, descriptors, line_groups = gen_cases.restarted_line(line, resumes)
        check_line(case, "%s restarts %s" % (case.name, resumes), chip_i, chip_q, descriptors, line.bits,
                   line_groups)
    descriptors = [(g % prm.CODE_GROUPS, int(g > 0)) for g in range(case.link.groups)]
    for skipped in SKIPS:
        check_line(case, "%s windows %s skipped" % (case.name, sorted(skipped)), line.chip_i, line.chip_q,
                   descriptors, line.bits, skipped=skipped)


# Restart estimate

def reference_restart(z_re, z_im):
    """The restart estimate in floating point from the specification's description."""
    z = np.asarray(z_re, dtype=float) + 1j * np.asarray(z_im, dtype=float)
    r = np.fft.ifft(z) * 512 / 2 ** SPEC_LAG_STAGES
    mag = np.abs(r) ** 2
    peak = np.max(mag[SPEC_SPAN])
    q = np.sum(mag[SPEC_NOISE_LAGS])
    return r, mag, peak, q


def check_restart_estimate():
    """Lag and taps passes against numpy, the kept lags and N against the specification's rules."""
    check(sum(prm.LAG_SHIFT) == SPEC_LAG_STAGES and sum(prm.TAPS_SHIFT) == SPEC_TAPS_STAGES,
          "lag pass shifts %d, taps pass shifts %d" % (sum(prm.LAG_SHIFT), sum(prm.TAPS_SHIFT)))
    echo = gen_cases.case_list()[1]
    cases = [("workload window 0", gen_cases.workload_restart()), ("echo window 0", gen_cases.run_case(echo)[2][0])]
    cases += [("%s set" % name, trace) for name, trace in gen_cases.restart_traces().items() if name != "workload"]
    for label, trace in cases:
        estimate = trace.restart
        r, mag, peak, q = reference_restart(trace.z_re, trace.z_im)
        lags = np.zeros(prm.FFT_SIZE, dtype=complex)
        lags[estimate.lag_tags] = estimate.lag_re + 1j * estimate.lag_im
        lag_error = np.max(np.abs(lags - r))

        # a lag kept by one side and not the other must lie at the threshold within the lag error
        threshold = peak / SPEC_KEEP_RATIO
        reference_kept = {l for l in SPEC_SPAN if mag[l] >= threshold}
        differ = set(int(l) for l in estimate.kept) ^ reference_kept
        near = all(abs(np.sqrt(mag[l]) - np.sqrt(threshold)) <= 2 * lag_error for l in differ)

        noise = q / 32
        taps = estimate.taps_re + 1j * estimate.taps_im
        h = np.fft.fft(taps) / 2 ** SPEC_TAPS_STAGES
        taps_error = np.max(np.abs(estimate.h_re + 1j * estimate.h_im - h))
        check(lag_error < 8 and near and abs(estimate.peak - peak) <= 4 * lag_error * np.sqrt(peak) + 4
              and abs(estimate.noise - noise) <= 0.01 * noise + 64 and taps_error < 4,
              "restart estimate, %s: lag pass within %.2f of numpy, kept lags %s (reference %s), peak %d "
              "(%.0f), N %d (%.0f), taps pass within %.2f of numpy"
              % (label, lag_error, sorted(int(l) for l in estimate.kept), sorted(reference_kept), estimate.peak,
                 peak, estimate.noise, noise, taps_error))

    # paths at delay d land on lag (d + 384) mod 512, the echo case's at 127 and 128 on the span's ends
    for label, trace, lags in (("workload", cases[0][1], [384, 385, 448, 484]), ("echo", cases[1][1], [0, 384, 511])):
        kept = sorted(int(l) for l in trace.restart.kept)
        check(kept == lags, "%s window 0 keeps the lags of its paths: %s, expected %s" % (label, kept, lags))
    check_unit_files(gen_cases.restart_files(), "restart")


def check_steady_state():
    """A long single-path run must give no wrong hard decision once the estimate has settled."""
    case = gen_cases.Case("steady", "", Link(groups=41, random_seed=14))
    line = make_line(case.link)
    symbols, _ = run_line(line.chip_i, line.chip_q, case.regs)
    errors, margins = gen_cases.hard_decisions(case, line, symbols, 20)
    check(errors == 0, "single path, windows 20 to 40: %d errors in %d decisions, margin min %d"
          % (errors, len(margins), margins.min()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default=os.path.join(gen_cases.ROOT, "rtl", "fde_pkg.sv"),
                        help="package whose constants must equal the model's")
    args = parser.parse_args()
    check_package(args.package)
    check_fft()
    check_jump()
    check_fft_vectors()
    check_restart_estimate()
    for case in gen_cases.case_list():
        check_case(case)
        if case.name == "restart":
            check_restarts(case)
    check_steady_state()
    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
