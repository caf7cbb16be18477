#!/usr/bin/env python3
"""Windows lost after a restart estimate, at the workload's full load."""

import math
import os
import sys
import time
from multiprocessing import Pool

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import fde_model as fm
import fde_params as prm
import gen_cases
from fde_channel import Link, make_line

WORKLOAD = gen_cases.case_list()[0]
GROUPS = 31
RESTART = 16
LINES = 24
WORKERS = 6
LEVELS = (5, 10, 20, 40, 58)
KEEP_SHIFTS = (2, 3, 4, 5)


def random_paths(rng):
    """Four paths within 128 chips, Rayleigh gains with a falling power profile."""
    delays = np.sort(np.concatenate([[0], rng.choice(np.arange(1, 128), 3, replace=False)]))
    gains = (rng.normal(size=4) + 1j * rng.normal(size=4)) / np.sqrt(2) * np.array([1.0, 0.7, 0.5, 0.35])
    return tuple((int(d), complex(g)) for d, g in zip(delays, gains))


def dense_paths(rng):
    """Four paths of equal power spread over 0 to 128 chips, random phases."""
    delays = np.sort(np.concatenate([[0], rng.choice(np.arange(1, 129), 3, replace=False)]))
    gains = np.exp(1j * rng.uniform(-np.pi, np.pi, 4)) / 2
    return tuple((int(d), complex(g)) for d, g in zip(delays, gains))


def make_link(index, paths=None, level=None):
    link = WORKLOAD.link
    return Link(groups=GROUPS, paths=link.paths if paths is None else paths, snr_db=link.snr_db,
                rx_rms=link.rx_rms if level is None else level, random_seed=100 + index)


# Lines

def retune_line(kind, index, level=None):
    """A line retuned at group RESTART, with its first channel and, for another carrier, a new one."""
    rng = np.random.default_rng(1000 * (kind != "same") + 500 * (kind == "dense") + index)
    theta = rng.uniform(-math.pi, math.pi)
    first = None if index % 3 == 0 else random_paths(rng)
    new = None
    if kind == "random":
        new = random_paths(rng)
    elif kind == "dense":
        new = dense_paths(rng)
    link = make_link(index, first, level)
    return gen_cases.retuned_line(link, RESTART, theta, new)


def plain_line(index):
    rng = np.random.default_rng(3000 + index)
    paths = None if index % 3 == 0 else random_paths(rng)
    line = make_line(make_link(index, paths))
    descriptors = [(g % prm.CODE_GROUPS, int(g > 0)) for g in range(GROUPS)]
    return line.chip_i, line.chip_q, line.bits, descriptors


def run(job):
    """Share wrong in percent of every window that delivered symbols, the kinds and the stats."""
    name, kind, index, level, keep_shift, skipped = job
    if kind == "plain":
        chip_i, chip_q, bits, descriptors = plain_line(index)
    else:
        chip_i, chip_q, bits, descriptors = retune_line(kind, index, level)
    stats = {}
    symbols, traces = fm.run_line(chip_i, chip_q, WORKLOAD.regs, stats, trace=True, descriptors=descriptors,
                                  skipped=skipped, keep_shift=keep_shift)
    shares = gen_cases.window_shares(symbols, bits)
    wrong = {w: 100.0 * (t - r) / t for w, (r, t) in shares.items()}
    kinds = {t.window: t.kind for t in traces}
    kept = [len(t.restart.kept) for t in traces if t.restart is not None]
    return name, index, wrong, shares, kinds, stats, kept


def first_good(wrong, kinds, start):
    """First window from start on after which every window is good, blank and restart windows exempt."""
    first = None
    for w in sorted(wrong):
        if w < start or kinds[w] != fm.FILTER:
            continue
        if 100 - wrong[w] < gen_cases.GOOD_SHARE:
            first = None
        elif first is None:
            first = w
    return first


def pooled(results, windows):
    right = sum(r[3][w][0] for r in results for w in windows(r) if w in r[3])
    total = sum(r[3][w][1] for r in results for w in windows(r) if w in r[3])
    return 100.0 * (total - right) / total


def saturated(stats, label):
    return sum(count for key, count in stats.items() if isinstance(key, tuple) and key[0] == label)


# Reports

def report_retunes(groups):
    print("Retune at group %d: window %d partial restart, %d blank, %d first judged" %
          (RESTART, RESTART, RESTART + 1, RESTART + 2))
    print("  %-22s %6s %11s %12s %12s %12s %12s" % ("set", "lines", "first good", "worst R+2", "mean R+2",
                                                   "windows 8-15", "from R+8"))
    for label, results in groups:
        firsts = [first_good(r[2], r[4], RESTART + 1) for r in results]
        judged = [r[2][RESTART + 2] for r in results]
        late = [first - RESTART for first in firsts]
        print("  %-22s %6d %5s to %-3s %11.2f%% %11.2f%% %11.2f%% %11.2f%%" % (
            label, len(results), "R+%d" % min(late), "R+%d" % max(late), max(judged), np.mean(judged),
            pooled(results, lambda r: range(8, RESTART)), pooled(results, lambda r: range(RESTART + 8, GROUPS))))
    print("  windows after the restart group, share wrong, first lines of the another-carrier sets:")
    for label, results in groups[1:]:
        for r in results[:3]:
            after = " ".join("%5.1f" % r[2].get(w, float("nan")) for w in range(RESTART + 1, RESTART + 8))
            print("    %-8s line %2d, lags kept %s: %s" % (r[0].split()[1], r[1], r[6], after))


def report_startup(label, results, start):
    firsts = [first_good(r[2], r[4], start) for r in results]
    judged = [r[2][start + 1] for r in results]
    print("  %-38s first good %d to %d, worst share wrong in window %d %.2f%%, mean %.2f%%" % (
        label, min(firsts), max(firsts), start + 1, max(judged), np.mean(judged)))


def report_keep(groups):
    print("KEEP_SHIFT on the another-carrier sets, first judged window %d" % (RESTART + 2))
    print("  %-11s %-8s %11s %11s %11s %9s" % ("KEEP_SHIFT", "set", "worst R+2", "mean R+2", "from R+8",
                                               "lags kept"))
    for keep_shift, results in groups:
        for kind in ("random", "dense"):
            subset = [r for r in results if r[0].endswith(kind)]
            judged = [r[2][RESTART + 2] for r in subset]
            kept = [r[6][-1] for r in subset]
            print("  %-11d %-8s %10.2f%% %10.2f%% %10.2f%% %9.1f" % (
                keep_shift, kind, max(judged), np.mean(judged),
                pooled(subset, lambda r: range(RESTART + 8, GROUPS)), np.mean(kept)))


def report_levels(groups):
    print("Chip level on the another-carrier sets: saturations of the restart passes (window 0 and %d together)"
          % RESTART)
    print("  %-10s %12s %12s %12s %12s" % ("rms a part", "lag pass", "taps pass", "worst R+2", "mean R+2"))
    for level, results in groups:
        judged = [r[2][RESTART + 2] for r in results]
        print("  %-10d %12d %12d %11.2f%% %11.2f%%" % (
            level, sum(saturated(r[5], "lag") for r in results), sum(saturated(r[5], "taps") for r in results),
            max(judged), np.mean(judged)))


def main():
    start = time.time()
    jobs = []
    for index in range(LINES):
        for kind in ("same", "random", "dense"):
            jobs.append(("retune " + kind, kind, index, None, prm.KEEP_SHIFT, ()))
        jobs.append(("reset", "plain", index, None, prm.KEEP_SHIFT, set(range(4))))
        jobs.append(("skip", "plain", index, None, prm.KEEP_SHIFT, {RESTART}))
        for keep_shift in KEEP_SHIFTS:
            if keep_shift != prm.KEEP_SHIFT:
                for kind in ("random", "dense"):
                    jobs.append(("keep %d %s" % (keep_shift, kind), kind, index, None, keep_shift, ()))
        for level in LEVELS:
            if level != WORKLOAD.link.rx_rms:
                kind = ("random", "dense")[index % 2]
                jobs.append(("level %d" % level, kind, index, level, prm.KEEP_SHIFT, ()))
    with Pool(WORKERS) as pool:
        results = pool.map(run, jobs)
    named = {}
    for r in results:
        named.setdefault(r[0], []).append(r)

    report_retunes([("same carrier", named["retune same"]), ("another carrier, random", named["retune random"]),
                    ("another carrier, dense", named["retune dense"])])
    print("Start-up")
    report_startup("after por_n, window 0 partial restart", named["retune same"], 1)
    report_startup("after a core reset at group 4, full", named["reset"], 5)
    print("Skip of window %d" % RESTART)
    report_startup("window %d full restart" % (RESTART + 1), named["skip"], RESTART + 2)

    keep_groups = []
    for keep_shift in KEEP_SHIFTS:
        if keep_shift == prm.KEEP_SHIFT:
            keep_groups.append((keep_shift, [r for kind in ("random", "dense")
                                             for r in named["retune " + kind]]))
        else:
            keep_groups.append((keep_shift, named["keep %d random" % keep_shift] + named["keep %d dense" % keep_shift]))
    report_keep(keep_groups)

    level_groups = []
    for level in LEVELS:
        if level == WORKLOAD.link.rx_rms:
            subset = [r for i, r in enumerate(named["retune random"]) if i % 2 == 0]
            subset += [r for i, r in enumerate(named["retune dense"]) if i % 2 == 1]
            level_groups.append((level, subset))
        else:
            level_groups.append((level, named["level %d" % level]))
    report_levels(level_groups)
    print("%d lines, %.0f s on %d processes" % (len(jobs), time.time() - start, WORKERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
