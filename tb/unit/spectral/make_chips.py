#!/usr/bin/env python3
"""Chip vectors for the inverse pass from the reference model's rounding."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import numpy as np
from fde_model import chips_out

random.seed(7)
edges = [-32768, 32767, -1, 0, 1, 2, -2, 3, -3, 5, -5, 6, -6, 509, 510, 511, 512, -510, -511, -512, -513, 1000, -1000]
values = []
for a in edges:
    for b in edges[:4]:
        values.append((a, b))
while len(values) < 512:
    scale = random.choice([16, 256, 600, 4096, 32768])
    values.append((random.randrange(-scale, scale), random.randrange(-scale, scale)))
re = np.array([v[0] for v in values])
im = np.array([v[1] for v in values])
c_re, c_im = chips_out(re, im)
with open(sys.argv[1] + "/in.hex", "w") as f:
    for a, b in values:
        f.write("%04x%04x\n" % (a & 0xFFFF, b & 0xFFFF))
with open(sys.argv[1] + "/out.hex", "w") as f:
    for a, b in zip(c_re, c_im):
        f.write("%02x%02x\n" % (int(a) & 0xFF, int(b) & 0xFF))
