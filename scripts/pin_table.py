#!/usr/bin/env python3
"""Signal pins of a DEF as a table: name, layer and the pin's rectangle in um.

Release 2.0 places its pins from this table, written from release 1.5's
final DEF, so that the chip's top takes the new layout unchanged.
"""

import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--source', required=True, help='what the DEF is, for the table header')
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    section = re.search(r'^PINS (\d+) ;\n(.*?)^END PINS', text, re.M | re.S)
    if not section:
        sys.exit('pin_table: no PINS section')
    pins = re.findall(r'^\s*- (\S+) \+ NET \S+(.*?);\s*$', section.group(2), re.M | re.S)
    if len(pins) != int(section.group(1)):
        sys.exit(f'pin_table: {len(pins)} pins read, the section announces {section.group(1)}')
    digest = hashlib.md5(open(args.def_file, 'rb').read()).hexdigest()
    print(f'# Signal pins of {args.source} (MD5 {digest}), written by scripts/pin_table.py')
    print('# name\tlayer\tx0\ty0\tx1\ty1')
    count = 0
    for name, body in pins:
        use = re.search(r'\+ USE (\w+)', body)
        if use and use.group(1) in ('POWER', 'GROUND'):
            continue
        shapes = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', body)
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', body)
        if len(shapes) != 1 or not placed or placed.group(3) != 'N':
            sys.exit(f'pin_table: pin {name} is not one shape placed north')
        layer, x0, y0, x1, y1 = shapes[0]
        px, py = int(placed.group(1)), int(placed.group(2))
        box = [(px + int(x0)) / units, (py + int(y0)) / units, (px + int(x1)) / units, (py + int(y1)) / units]
        print(name, layer, *(f'{value:.3f}' for value in box), sep='\t')
        count += 1
    print(f'pin_table: {count} signal pins', file=sys.stderr)


if __name__ == '__main__':
    main()
