#!/usr/bin/env python3
"""Windows lost after a chip restart and after a core reset, at the workload's full load."""

import math
import sys
import time

import numpy as np

import fde_model as fm
import fde_params as prm
import gen_cases
from fde_channel import Link

WORKLOAD = gen_cases.case_list()[0]
GROUPS = 31
CONVERGED = 16


def random_paths(rng):
    """Four paths within 128 chips, Rayleigh gains with a falling power profile."""
    delays = np.sort(np.concatenate([[0], rng.choice(np.arange(1, 128), 3, replace=False)]))
    gains = (rng.normal(size=4) + 1j * rng.normal(size=4)) / np.sqrt(2) * np.array([1.0, 0.7, 0.5, 0.35])
    return tuple((int(d), complex(g)) for d, g in zip(delays, gains))


def make_link(index, paths=None, level=None):
    link = WORKLOAD.link
    return Link(groups=GROUPS, paths=link.paths if paths is None else paths, snr_db=link.snr_db,
                rx_rms=link.rx_rms if level is None else level, random_seed=100 + index)


def good_windows(symbols, bits):
    shares = gen_cases.window_shares(symbols, bits)
    return {w: gen_cases.good_window(share) for w, share in shares.items()}


def first_good(good, start=1):
    """First window from which every later window is good."""
    windows = sorted(w for w in good if w >= start)
    first = None
    for w in windows:
        if not good[w]:
            first = None
        elif first is None:
            first = w
    return first


def startup(cases):
    print("Start-up after a core reset, first good processed window (window 1 is the estimator restart)")
    print("  %-24s %8s %8s %10s %10s" % ("line", "former", "ramp", "wrong 16+", "ramp 16+"))
    results = []
    for index, paths in cases:
        link = make_link(index, paths)
        chip_i, chip_q, bits, descriptors = gen_cases.retuned_line(link, 0, 0.0)
        row = []
        for ramp in (False, True):
            symbols, _ = fm.run_line(chip_i, chip_q, WORKLOAD.regs, ramp=ramp)
            shares = gen_cases.window_shares(symbols, bits)
            good = {w: gen_cases.good_window(s) for w, s in shares.items()}
            late = [shares[w] for w in shares if w >= 16]
            wrong = 100.0 * sum(t - r for r, t in late) / sum(t for r, t in late)
            row += [first_good(good), wrong]
        results.append(row)
        name = "workload channel" if paths is None else "random channel"
        print("  %-24s %8d %8d %9.2f%% %9.2f%%" % ("%s, seed %d" % (name, 100 + index), row[0], row[2], row[1], row[3]))
    former = [r[0] for r in results]
    ramp = [r[2] for r in results]
    print("  first good window, former: mean %.1f, worst %d; ramp: mean %.1f, worst %d; ramp earlier on %d "
          "lines, later on %d" % (np.mean(former), max(former), np.mean(ramp), max(ramp),
                                  sum(r < f for f, r in zip(former, ramp)), sum(r > f for f, r in zip(former, ramp))))
    print("  wrong decisions from window 16: former %.2f%%, ramp %.2f%%" %
          (np.mean([r[1] for r in results]), np.mean([r[3] for r in results])))


def retune(angles, seeds):
    print("Retune to the same carrier at group %d, window %d dropped, window %d corrects" %
          (CONVERGED, CONVERGED, CONVERGED + 1))
    print("  %-10s %-6s %-34s %-34s" % ("turn", "seed", "bad windows, former", "bad windows, corrected"))
    worst = 0
    for degrees in angles:
        for seed in seeds:
            link = make_link(seed)
            chip_i, chip_q, bits, descriptors = gen_cases.retuned_line(link, CONVERGED, math.radians(degrees))
            bad = []
            for correction in (False, True):
                symbols, _ = fm.run_line(chip_i, chip_q, WORKLOAD.regs, descriptors=descriptors,
                                         correction=correction)
                good = good_windows(symbols, bits)
                bad.append([w for w in sorted(good) if w > CONVERGED and not good[w]])
            worst = max([worst] + [w - CONVERGED for w in bad[1]])
            print("  %-10s %-6d %-34s %-34s" % ("%.1f deg" % degrees, 100 + seed, short(bad[0]), short(bad[1])))
    print("  with the correction, every window from %d after the restart group on was good" % (worst + 1))


def short(windows):
    if not windows:
        return "none"
    if len(windows) > 6:
        return "%d of %d, %d to %d" % (len(windows), GROUPS - CONVERGED - 1, windows[0], windows[-1])
    return " ".join(str(w) for w in windows)


def new_carrier(seeds):
    print("Retune to another carrier at group %d: random four-path channel and phase" % CONVERGED)
    print("  %-6s %-8s %-34s %s" % ("seed", "turn", "bad windows, corrected", "good again from"))
    lost = []
    for seed in seeds:
        rng = np.random.default_rng(500 + seed)
        paths = random_paths(rng)
        theta = rng.uniform(-math.pi, math.pi)
        link = make_link(seed)
        chip_i, chip_q, bits, descriptors = gen_cases.retuned_line(link, CONVERGED, theta, paths)
        symbols, _ = fm.run_line(chip_i, chip_q, WORKLOAD.regs, descriptors=descriptors)
        good = good_windows(symbols, bits)
        bad = [w for w in sorted(good) if w > CONVERGED and not good[w]]
        again = first_good(good, CONVERGED + 1)
        lost.append(again - CONVERGED)
        print("  %-6d %-8s %-34s window %d (restart + %d)" %
              (500 + seed, "%.0f deg" % math.degrees(theta), short(bad), again, again - CONVERGED))
    print("  good again %d to %d windows after the restart group, median %d" %
          (min(lost), max(lost), int(np.median(lost))))


def sign_reference(z_re, z_im, h_re, h_im):
    """A multiplier-free variant: Z * conj(csgn(H_old)), with csgn(H) = sgn(H_i) + j sgn(H_q)."""
    zr = fm.round_shift(z_re, prm.PHASE_DROP)
    zi = fm.round_shift(z_im, prm.PHASE_DROP)
    hr = np.where(h_re >= 0, 1, -1)
    hi = np.where(h_im >= 0, 1, -1)
    return int(np.sum(zr * hr + zi * hi)), int(np.sum(zi * hr - zr * hi))


PHASE_SUMS = (
    ("Z and H rounded by 6 bits, 11 x 11 bits", lambda z_re, z_im, h_re, h_im:
     fm.phase_measure(z_re, z_im, h_re, h_im, prm.PHASE_DROP, 11, 11)),
    ("Z to %d bits, H to %d bits (built)" % (prm.PHASE_Z_BITS, prm.PHASE_H_BITS), fm.phase_measure),
    ("Z to %d bits, H to 5 bits" % prm.PHASE_Z_BITS, lambda z_re, z_im, h_re, h_im:
     fm.phase_measure(z_re, z_im, h_re, h_im, prm.PHASE_DROP, prm.PHASE_Z_BITS, 5)),
    ("Z to %d bits, H to its signs" % prm.PHASE_Z_BITS, sign_reference),
)


def phase_error(count, level):
    print("Phase left after the correction, %d random turns and channels, chips at %d rms a part" % (count, level))
    rng = np.random.default_rng(level)
    errors = [[] for _ in PHASE_SUMS]
    exact = []
    cordic = []
    magnitudes = []
    for case in range(count):
        theta = rng.uniform(-math.pi, math.pi)
        paths = random_paths(rng) if case % 2 else None
        link = make_link(200 + case, paths, level)
        group = 12
        chip_i, chip_q, bits, descriptors = gen_cases.retuned_line(link, group, theta)
        chip_i, chip_q = chip_i[:prm.GROUP_CHIPS * (group + 2)], chip_q[:prm.GROUP_CHIPS * (group + 2)]
        _, traces = fm.run_line(chip_i, chip_q, WORKLOAD.regs, descriptors=descriptors[:group + 2], trace=True)
        last = traces[-1]
        assert last.phase == fm.CORRECT
        z = last.z_re + 1j * last.z_im
        h = last.h_old_re + 1j * last.h_old_im
        exact.append(wrap(np.angle(np.sum(z * np.conj(h))) - theta))
        for index, (_, measure) in enumerate(PHASE_SUMS):
            a_re, a_im = measure(last.z_re, last.z_im, last.h_old_re, last.h_old_im)
            errors[index].append(wrap(math.atan2(a_im, a_re) - theta))
        phi = last.phi
        a_re, a_im = last.phase_sum
        magnitudes.append(math.hypot(a_re, a_im))
        cordic.append(wrap(math.atan2(phi[1], phi[0]) - math.atan2(a_im, a_re)))
    print("  %-40s %8s %8s" % ("", "rms", "worst"))
    print("  %-40s %7.2f° %7.2f°" % ("A in floating point", rms(exact), worst(exact)))
    for index, (label, _) in enumerate(PHASE_SUMS):
        print("  %-40s %7.2f° %7.2f°" % (label, rms(errors[index]), worst(errors[index])))
    print("  %-40s %7.3f° %7.3f°" % ("phi against the angle of A (CORDIC)", rms(cordic), worst(cordic)))
    print("  |A| from %.0f to %.0f (2^%.1f to 2^%.1f)" % (min(magnitudes), max(magnitudes),
                                                         math.log2(min(magnitudes)), math.log2(max(magnitudes))))


def single_path(levels):
    print("Phase left after the correction on a single path at group %d, worst over delays 0 and 128, "
          "channel phases 22.5 and 67.5 degrees and turns 0 and 90 degrees" % CONVERGED)
    print("  %-40s %s" % ("chips rms a part", " ".join("%8d" % level for level in levels)))
    worst_errors = [[0.0] * len(levels) for _ in PHASE_SUMS]
    saturated = []
    for column, level in enumerate(levels):
        share = []
        for delay, degrees, turn in single_path_cases():
            last = single_path_window(delay, degrees, turn, level)
            for index, (_, measure) in enumerate(PHASE_SUMS):
                a_re, a_im = measure(last.z_re, last.z_im, last.h_old_re, last.h_old_im)
                error = abs(wrap(math.atan2(a_im, a_re) - math.radians(turn)))
                worst_errors[index][column] = max(worst_errors[index][column], error)
            top = 1 << (prm.PHASE_DROP + 4)
            share.append(np.mean((np.abs(last.h_old_re) >= top - 32) | (np.abs(last.h_old_im) >= top - 32)))
        saturated.append(100 * max(share))
    for index, (label, _) in enumerate(PHASE_SUMS):
        print("  %-40s %s" % (label, " ".join("%7.2f°" % e for e in worst_errors[index])))
    print("  %-40s %s" % ("bins with a 5-bit Hr saturated", " ".join("%7.0f%%" % v for v in saturated)))


def single_path_cases():
    return [(delay, degrees, turn) for delay in (0, 128) for degrees in (22.5, 67.5) for turn in (0, 90)]


def single_path_window(delay, degrees, turn, level):
    """The correction window after a retune at group 16, on one path with the workload's load."""
    paths = ((delay, complex(np.exp(1j * math.radians(degrees)))),)
    link = Link(groups=GROUPS, paths=paths, snr_db=WORKLOAD.link.snr_db, rx_rms=level, random_seed=300)
    last = gen_cases.correction_trace(link, CONVERGED, math.radians(turn))
    assert last.phase == fm.CORRECT
    return last


def skip_only(seeds):
    print("Window %d skipped, no retune" % CONVERGED)
    for seed in seeds:
        link = make_link(seed)
        chip_i, chip_q, bits, descriptors = gen_cases.retuned_line(link, 0, 0.0)
        symbols, traces = fm.run_line(chip_i, chip_q, WORKLOAD.regs, skipped={CONVERGED}, trace=True)
        corrected = [t for t in traces if t.phase == fm.CORRECT][0]
        good = good_windows(symbols, bits)
        bad = [w for w in sorted(good) if w > CONVERGED and not good[w]]
        print("  seed %d: window %d corrects, phi (%d, %d) at %.2f°, bad windows after the skip: %s" %
              (100 + seed, corrected.window, corrected.phi[0], corrected.phi[1],
               math.degrees(math.atan2(corrected.phi[1], corrected.phi[0])), short(bad)))


def wrap(angle):
    return math.degrees((angle + math.pi) % (2 * math.pi) - math.pi)


def rms(values):
    return math.sqrt(np.mean(np.square(values)))


def worst(values):
    return max(abs(v) for v in values)


def main():
    start = time.time()
    rng = np.random.default_rng(3)
    cases = [(index, None) for index in range(8)] + [(8 + index, random_paths(rng)) for index in range(16)]
    startup(cases)
    retune([45, 90, 135, 180, -30, -100, 160, 2], [0, 1])
    new_carrier(range(6))
    phase_error(60, 20)
    phase_error(20, 10)
    phase_error(20, 5)
    phase_error(20, 58)
    single_path([8, 20, 32, 48, 58])
    skip_only([0, 1])
    print("%.0f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
