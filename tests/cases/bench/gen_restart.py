#!/usr/bin/env python3
"""Write the restart case for the testbench from the reference model."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fde_model as fm  # noqa: E402
import fde_params as prm  # noqa: E402
from fde_channel import Link, make_line  # noqa: E402
from gen_cases import data_words, describe_paths, hex_lines, pack, readme, write  # noqa: E402

FOLDER = os.path.join(ROOT, "tests", "cases", "bench", "restart")

SEED = 0x1D2C3
CODE_PHASE = 509
DATA_CODES = (3, 9, 14)
GROUPS = 28

README = """Light load for the restart runs. Regenerate it from the repository root with
``python3 tests/cases/bench/gen_restart.py``.

Three data codes and the pilot leave the channel estimate of a single window
good enough that the second window after an estimator restart already has
few wrong decisions. With the full load of the other cases it has about a
quarter wrong, and the testbench could not tell a late restart from a slow
one. The code index starts at {phase}, so the code restarts at window 3.

The line holds {groups} groups ({chips} chips) from por_n. The symbols are those of an
uninterrupted run with the registers of ``config.hex``, {symbols} in all. The
formats are those of the other cases.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - channel paths (delay, gain)
     - {paths}
   * - noise
     - 30 dB chip SNR
   * - data codes
     - {codes}
   * - codes served
     - 0 to 15
   * - SEED
     - 0x{seed:05X}
   * - CODE_PHASE
     - {phase}

Over every window the reference model delivers, the data codes and the
pilot's in-phase part give {worst} wrong hard decisions of {decisions} at most in
a window from window 2 on.
"""


def main():
    link = Link(groups=GROUPS, seed=SEED, data_codes=DATA_CODES, paths=((0, 1.0), (37, 0.3j)), snr_db=30.0,
                random_seed=21, code_phase=CODE_PHASE)
    regs = fm.Registers(seed=SEED, code_phase=CODE_PHASE)
    line = make_line(link)
    symbols, _ = fm.run_line(line.chip_i, line.chip_q, regs)

    wrong = {}
    decisions = {}
    for symbol in symbols:
        period = 6 * symbol.window - 2 + symbol.period
        bit_i, bit_q = line.bits[period, symbol.code]
        if symbol.code == 0:
            errors, count = int(symbol.i <= 0), 1
        elif symbol.code in DATA_CODES:
            errors = int(symbol.i == 0 or (symbol.i < 0) != bit_i) + int(symbol.q == 0 or (symbol.q < 0) != bit_q)
            count = 2
        else:
            continue
        wrong[symbol.window] = wrong.get(symbol.window, 0) + errors
        decisions[symbol.window] = decisions.get(symbol.window, 0) + count
    worst = max(wrong[w] for w in wrong if w >= 2)

    write(os.path.join(FOLDER, "chips.hex"), hex_lines(pack(line.chip_i, line.chip_q, 8), 4))
    write(os.path.join(FOLDER, "symbols.hex"), hex_lines([s.word() for s in symbols], 5))
    write(os.path.join(FOLDER, "data.hex"), hex_lines(data_words(line.bits), 32))
    write(os.path.join(FOLDER, "config.hex"), hex_lines(regs.config_words(), 8))
    readme(os.path.join(FOLDER, "README.rst"), "Case restart",
           README.format(phase=CODE_PHASE, groups=GROUPS, chips=GROUPS * prm.GROUP_CHIPS, symbols=len(symbols),
                         paths=describe_paths(link.paths), codes=", ".join(str(c) for c in DATA_CODES),
                         seed=SEED, worst=worst, decisions=decisions[2]))
    print("wrote", FOLDER, "worst window", worst, "of", decisions[2])


if __name__ == "__main__":
    main()
