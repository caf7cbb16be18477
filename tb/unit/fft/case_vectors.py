#!/usr/bin/env python3
"""Testbench vectors from the committed FFT cases: back to back and with gaps, in every pass type."""
import sys, random
from pathlib import Path
case = Path(__file__).resolve().parents[3] / 'tests' / 'cases' / 'fft'
out = sys.argv[1]
random.seed(11)

def load(name):
    i = [int(l, 16) for l in open(f'{case}/{name}_in.hex').read().split()]
    o = [l for l in open(f'{case}/{name}_out.hex').read().split()]
    return i, o

passes = {}
for n in ['fwd_random', 'inv_random', 'fwd_pilot', 'fwd_impulse', 'lag_workload', 'lag_random', 'taps_workload',
          'taps_random']:
    passes[n] = load(n)
codes = {'fwd_random': 2, 'inv_random': 3, 'fwd_pilot': 1, 'fwd_impulse': 2, 'lag_workload': 4, 'lag_random': 4,
         'taps_workload': 5, 'taps_random': 5}

# the back-to-back file, split into its passes
all_in = [int(l, 16) for l in open(f'{case}/all_in.hex').read().split()]
all_out = open(f'{case}/all_out.hex').read().split()
all_dir = [int(l) for l in open(f'{case}/all_dir.hex').read().split()]
seq = []
for p, d in enumerate(all_dir):
    seq.append((0, 3 if d else 2, all_in[512*p:512*p+512], all_out[512*p:512*p+512]))
for gap, n in [(37, 'fwd_impulse'), (0, 'inv_random'), (1, 'fwd_pilot'), (600, 'fwd_random'), (255, 'inv_random'),
               (0, 'inv_random'), (3, 'fwd_impulse'), (0, 'fwd_random'), (0, 'inv_random'), (513, 'fwd_pilot'), (2, 'inv_random'),
               (0, 'lag_workload'), (0, 'fwd_pilot'), (40, 'taps_workload'), (0, 'lag_random'), (0, 'taps_random'),
               (0, 'inv_random'), (7, 'taps_workload'), (0, 'fwd_random'), (0, 'lag_workload')]:
    seq.append((gap, codes[n], passes[n][0], passes[n][1]))

stim, expect = [], []
for gap, code, i, o in seq:
    for _ in range(gap):
        stim.append(f'0 0 {random.randrange(512):03x} {random.getrandbits(32):08x}')
    for k, d in enumerate(i):
        stim.append(f'1 {code:x} {k:03x} {d:08x}')
    for line in o:
        expect.append(f'{code:x} {int(line[:3], 16):03x} {line[3:]}')
stim += ['0 0 000 00000000'] * 700
open(f'{out}/stim.hex', 'w').write('\n'.join(stim) + '\n')
open(f'{out}/expect.hex', 'w').write('\n'.join(expect) + '\n')
print(len(seq), 'passes', len(stim), 'cycles')
