#!/usr/bin/env python3
"""Stimulus and expected results for the FFT unit testbench, from the reference model."""
import sys, random, argparse
from pathlib import Path
import numpy as np
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))
import fde_fft as f
import fde_params as prm

ap = argparse.ArgumentParser()
ap.add_argument('--seed', type=int, default=1)
ap.add_argument('--shifts', default='model',
                help='model, pkg or nine digits per pass type as FFFFFFFFF,IIIIIIIII[,LLLLLLLLL,TTTTTTTTT] (stage 1 first)')
ap.add_argument('--out', default='.')
a = ap.parse_args()
rng = np.random.default_rng(a.seed)
random.seed(a.seed)

if a.shifts == 'pkg':
    fwd = inv = lag = taps = (1,) * 9
elif ',' in a.shifts:
    fields = [tuple(int(c) for c in f) for f in a.shifts.split(',')]
    fwd, inv = fields[0], fields[1]
    lag, taps = (fields[2], fields[3]) if len(fields) == 4 else (fwd, fwd)
else:
    fwd = tuple(prm.FWD_SHIFT)
    inv = tuple(prm.INV_SHIFT)
    lag = tuple(prm.LAG_SHIFT)
    taps = tuple(prm.TAPS_SHIFT)
# pass code: direction and shifts
schedule = {1: (False, fwd), 2: (False, fwd), 3: (True, inv), 4: (True, lag), 5: (False, taps)}

def data_for(kind):
    if kind == 'full':
        return rng.integers(-32768, 32768, 512), rng.integers(-32768, 32768, 512)
    if kind == 'extreme':
        return rng.choice([-32768, 32767], 512), rng.choice([-32768, 32767], 512)
    if kind == 'tone':
        n = np.arange(512); k = rng.integers(0, 512)
        amp = 8000
        return np.round(amp*np.cos(2*np.pi*k*n/512)).astype(int), np.round(amp*np.sin(2*np.pi*k*n/512)).astype(int)
    if kind == 'dc':
        return np.full(512, 32767), np.full(512, -32768)
    if kind == 'chips':
        return rng.integers(-128, 128, 512) << 7, rng.integers(-128, 128, 512) << 7
    return rng.integers(-2000, 2000, 512), rng.integers(-2000, 2000, 512)

# pass list: (pass code, kind, gap before)
plan = []
kinds = ['small', 'full', 'extreme', 'tone', 'dc', 'chips']
gaps = [0, 0, 1, 0, 2, 3, 0, 7, 0, 100, 0, 255, 256, 0, 511, 512, 600, 0, 1, 0, 1000, 0]
for i, g in enumerate(gaps):
    code = [1, 2, 3, 4, 5][i % 5] if i % 4 else 3
    plan.append((code, kinds[i % len(kinds)], g))
# every change of direction and schedule directly after one another
plan += [(2, 'full', 5), (3, 'full', 0), (3, 'extreme', 0), (1, 'extreme', 0), (4, 'full', 0), (5, 'full', 0),
         (4, 'extreme', 0), (2, 'chips', 0), (5, 'extreme', 0), (3, 'tone', 0)]

stim = []
expect = []
starts = []
stats = {}
for code, kind, gap in plan:
    for _ in range(gap):
        stim.append((0, 0, random.randrange(512), random.getrandbits(32)))
    re, im = data_for(kind)
    inverse, shifts = schedule[code]
    tags, ore, oim = f.fft_pass(re, im, inverse=inverse, shifts=shifts, stats=stats)
    starts.append(len(stim))
    for i in range(512):
        stim.append((1, code, i, ((int(re[i]) & 0xffff) << 16) | (int(im[i]) & 0xffff)))
    for p in range(512):
        expect.append((code, int(tags[p]), ((int(ore[p]) & 0xffff) << 16) | (int(oim[p]) & 0xffff)))
for _ in range(700):
    stim.append((0, 0, 0, 0))

with open(f'{a.out}/stim.hex', 'w') as fh:
    for v, c, i, d in stim:
        fh.write(f'{v:x} {c:x} {i:03x} {d:08x}\n')
with open(f'{a.out}/expect.hex', 'w') as fh:
    for c, t, d in expect:
        fh.write(f'{c:x} {t:03x} {d:08x}\n')
with open(f'{a.out}/starts.txt', 'w') as fh:
    fh.write(' '.join(map(str, starts)) + '\n')
print({str(k): v for k, v in stats.items() if v})
print(len(stim), 'cycles', len(expect), 'outputs', 'fwd', fwd, 'inv', inv, 'lag', lag, 'taps', taps)
