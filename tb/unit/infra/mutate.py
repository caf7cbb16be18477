#!/usr/bin/env python3
"""mutate.py LIST OUT [COUNT]: runs a testbench on copies of rtl/ with one change each; every run must fail."""
import os
import shutil
import subprocess
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
root = here.parents[2]
listing, out = Path(sys.argv[1]), Path(sys.argv[2])
count = int(sys.argv[3]) if len(sys.argv) > 3 else None
mutants = [l.rstrip('\n').split(' || ') for l in open(listing) if l.strip() and not l.startswith('#')]
mutants = mutants[:count]

# a mutant only counts against a bench that passes on the unchanged RTL
benches = sorted({m[0] for m in mutants})
for bench in benches:
    result = subprocess.run([str(here / 'sim.sh'), bench, str(root / 'rtl'), str(out / f'{bench}_base')],
                            capture_output=True, text=True, timeout=1200)
    if result.returncode != 0 or f'{bench} PASS' not in result.stdout + result.stderr:
        print(f'{bench} fails on the unchanged RTL, so no mutant was run')
        sys.exit(1)

survivors = 0
for i, (bench, name, old, new) in enumerate(mutants):
    rtl = out / f'{listing.stem}_{i}'
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(root / 'rtl', rtl)
    path = rtl / name
    text = path.read_text()
    old = old.replace('\\n', '\n')
    new = new.replace('\\n', '\n')
    if text.count(old) != 1:
        print(f'mutant {i} {name}: pattern found {text.count(old)} times: {old!r}')
        survivors += 1
        continue
    path.write_text(text.replace(old, new))

    # the bench builds in its own folder beside the copy
    result = subprocess.run([str(here / 'sim.sh'), bench, str(rtl), str(rtl) + '_obj'],
                            capture_output=True, text=True, timeout=1200)
    output = result.stdout + result.stderr
    if not Path(str(rtl) + '_obj/sim').exists():
        print(f'mutant {i} {name}: build failed')
        survivors += 1
        continue
    caught = 'FAIL' in output or result.returncode != 0
    lines = [l for l in output.splitlines() if 'ERROR' in l or 'FAIL' in l or 'PASS' in l][:2]
    print(f'mutant {i} {name}: {old.strip()!r} -> {new.strip()!r}: {"caught" if caught else "survived"} | {" / ".join(lines)}')
    if not caught:
        survivors += 1
    shutil.rmtree(str(rtl) + '_obj', ignore_errors=True)

print(f'{len(mutants) - survivors} of {len(mutants)} mutants caught')
sys.exit(1 if survivors else 0)
