#!/usr/bin/env python3
"""Code chips of the scrambler bench: make_vectors.py OUT [WORD], WORD flipped for a faulty file."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import fde_code

cases = [(1, 0), (1, 1), (0, 511), (0x2ABCD, 2), (0x3FFFF, 0), (0x155AA, 255), (1, 511), (0x2ABCD, 256),
         (7, 3), (0x3FFFF, 510), (1, 0), (0x12345, 128), (0x0F0F0, 0), (1, 77)]
words = []
for seed, m in cases:
    u0 = fde_code.window_code_start(m)
    neg_i, neg_q = fde_code.code_chips(seed)
    words += [seed, m]
    for k in range(384):
        u = (u0 + k) % (384 * 512)
        words.append(int(neg_i[u]) | (int(neg_q[u]) << 1))
out = Path(sys.argv[1])
flip = int(sys.argv[2]) if len(sys.argv) > 2 else -1
if flip >= 0:
    words[flip] ^= 1
with open(out / ("vectors.hex" if flip < 0 else "vectors_bad.hex"), "w") as f:
    for w in words:
        f.write(f"{w:05x}\n")
print(len(cases), "cases")
