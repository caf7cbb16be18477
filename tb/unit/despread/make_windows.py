#!/usr/bin/env python3
"""Windows of the despreader bench: make_windows.py OUT [SYMBOL], SYMBOL flipped for a faulty file."""
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import numpy as np
import fde_model
import fde_code

UNITS = ROOT / "tests/cases/units/despreader"
CONFIG = [int(x, 16) for x in (ROOT / "tests/cases/echo/config.hex").read_text().split()]
out = Path(sys.argv[1])
flip = int(sys.argv[2]) if len(sys.argv) > 2 else -1

lines = []


def add_window(seed, code_index, sym_shift, enable, sel, chips, symbols):
    lines.append(f"{seed:05x} {code_index:03x} {sym_shift:x} {enable:04x} {len(symbols):03x}")
    lines.append(" ".join(f"{s:02x}" for s in sel))
    lines.extend(f"{c:04x}" for c in chips)
    lines.extend(f"{s:05x}" for s in symbols)


# unit vectors of the echo case, back to back
seed, sym_shift, enable, sel = CONFIG[0], CONFIG[3], CONFIG[4], CONFIG[5:21]
for w in sorted(UNITS.iterdir()):
    g = int(w.name[1:])
    chips = [int(x, 16) for x in (w / "chips.hex").read_text().split()]
    symbols = [int(x, 16) for x in (w / "symbols.hex").read_text().split()]
    code = [int(x, 16) for x in (w / "code.hex").read_text().split()]
    neg_i, neg_q = fde_code.code_chips(seed)
    u0 = fde_code.window_code_start((CONFIG[21] + g) % 512)
    for k in range(384):
        u = (u0 + k) % (384 * 512)
        assert code[k] == (int(neg_i[u]) << 1) | int(neg_q[u]), (w, k)
    add_window(seed, (CONFIG[21] + g) % 512, sym_shift, enable, sel, chips, symbols)

# random windows: extreme chips, every shift, odd enable masks, code index 0 and 511
rng = random.Random(5)
specials = [0, 511, 1, 300]
for n in range(12):
    regs = fde_model.Registers()
    regs.seed = rng.choice([0, 1, rng.getrandbits(18)])
    regs.sym_shift = n if n < 16 else rng.randrange(16)
    regs.code_enable = rng.choice([0xFFFF, 0x0001, 0x8000, 0x0000, rng.getrandbits(16)]) if n > 3 else 0xFFFF
    regs.code_sel = [rng.randrange(64) for _ in range(16)]
    code_index = specials[n] if n < len(specials) else rng.randrange(512)
    amplitude = rng.choice([3, 40, 128])
    eq = np.zeros(512, dtype=np.int64), np.zeros(512, dtype=np.int64)
    re = np.array([max(-128, min(127, int(rng.gauss(0, amplitude)))) for _ in range(512)], dtype=np.int64)
    im = np.array([max(-128, min(127, int(rng.gauss(0, amplitude)))) for _ in range(512)], dtype=np.int64)
    if n == 2:
        re[:] = -128
        im[:] = -128
    symbols = fde_model.despread(re, im, regs.seed, code_index, regs)
    chips = [((int(re[c]) & 0xFF) << 8) | (int(im[c]) & 0xFF) for c in range(128, 512)]
    add_window(regs.seed, code_index, regs.sym_shift, regs.code_enable, regs.code_sel, chips,
               [s.word() for s in symbols])

if flip >= 0:
    # flip one bit of one expected symbol of the first window
    idx = 2 + 384 + flip
    lines[idx] = f"{int(lines[idx], 16) ^ 0x40:05x}"
(out / ("windows.txt" if flip < 0 else "windows_bad.txt")).write_text("\n".join(lines) + "\n")
print(sum(1 for l in lines if len(l.split()) == 5), "windows")
