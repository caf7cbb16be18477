#!/usr/bin/env python3
"""Hand-built lag passes for the lag unit bench, in the format of the model's restart vectors."""
import sys
from pathlib import Path

KEEP_SHIFT = 3
NOISE_LAG_SHIFT = 5
SPAN = [0] + list(range(384, 512))


def bit_reverse(value):
    return int(f'{value:09b}'[::-1], 2)


def word(re, im):
    return ((re & 0xffff) << 16) | (im & 0xffff)


def write_case(folder, lags):
    folder.mkdir(parents=True, exist_ok=True)
    r = [lags.get(l, (0, 0)) for l in range(512)]
    mag = [re * re + im * im for re, im in r]
    peak = max(mag[l] for l in SPAN)
    q = sum(mag[128:384])
    noise = min(q >> NOISE_LAG_SHIFT, 2**32 - 1)
    with open(folder / 'lag_out.hex', 'w') as fh:
        for p in range(512):
            l = bit_reverse(p)
            fh.write(f'{l:03x} {word(*r[l]):08x}\n')
    with open(folder / 'span.hex', 'w') as fh:
        for l in SPAN:
            fh.write(f'{l:03x} {word(*r[l]):08x}\n')
    with open(folder / 'result.hex', 'w') as fh:
        fh.write(f'{peak:09x}\n{q:011x}\n{noise:08x}\n')
    with open(folder / 'taps_in.hex', 'w') as fh:
        for i in range(512):
            kept = i in SPAN and mag[i] >= peak >> KEEP_SHIFT
            fh.write(f'{word(*r[i]) if kept else 0:08x}\n')


out = Path(sys.argv[1])

# Five paths with the peak of 1,250,000 at lag 384, so the threshold is
# 156,250. Lag 511 lies exactly at it and stays with lag 0 (490,400), lags 450
# (156,241) and 400 (130,000) drop. Noise sits on a few lags outside the span,
# and large values on lags 1 to 127 must reach neither q nor the taps pass.
paths = {384: (1000, -500), 400: (-300, 200), 450: (280, 279), 511: (375, 125), 0: (-20, 700),
         200: (100, -3), 128: (-7, 9), 383: (5, 5), 1: (30000, 30000), 127: (-32768, 12)}
write_case(out / 'hand', paths)

# the largest magnitudes: every noise lag at full scale saturates N, lag 0 is the peak
full = {l: (-32768, -32768) for l in range(128, 384)}
full.update({0: (-32768, -32768), 500: (32767, -32768), 384: (-11586, 11586)})
write_case(out / 'saturate', full)

# a second pass with nothing on the span: peak 0 keeps every span lag
write_case(out / 'empty', {300: (3, -4)})
