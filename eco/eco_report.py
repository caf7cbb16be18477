#!/usr/bin/env python3
"""Figures of an ECO: what the final DEF changed against the start DEF.

Cells added, removed, resized (same name, other cell) and moved (same name,
other place or orientation), filler cells aside, and nets rerouted (a net
whose pins or wires differ, new nets included). Writes the names of the added
cells but the spares, one a line, for the layout picture.
"""

import argparse
import re
import sys

FILLER = re.compile(r'^sg13g2_(fill|decap)_')


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith('COMPONENTS '):
                    section = 'components'
                elif line.startswith('NETS '):
                    section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                if current is not None:
                    nets[current] = ''.join(lines)
                    current = None
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    name, cell, _, x, y, orient = match.groups()
                    components[name] = (cell, int(x), int(y), orient)
                elif line.strip().startswith('- '):
                    raise SystemExit(f'unparsed component line: {line.strip()}')
            elif section == 'nets':
                if line.startswith('    - '):
                    if current is not None:
                        nets[current] = ''.join(lines)
                    current = line.split()[1]
                    lines = [line]
                else:
                    lines.append(line)
    if not components or not nets:
        raise SystemExit(f'{path}: no COMPONENTS or NETS section')
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--added', required=True, help='names of the added cells but the spares, written here')
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    def kept(cells):
        return {name: value for name, value in cells.items() if not FILLER.match(value[0])}

    start = kept(start_cells)
    final = kept(final_cells)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final) if start[name][1:] != final[name][1:])
    rerouted = sorted(name for name in final_nets if start_nets.get(name) != final_nets[name])
    deleted_nets = sorted(set(start_nets) - set(final_nets))

    spares = [name for name in added if name.startswith('spare_')]
    with open(args.added, 'w') as out:
        out.write(''.join(name + '\n' for name in added if not name.startswith('spare_')))
    print(f'eco figures: start cells {len(start)}, final cells {len(final)} (fillers aside)')
    print(f'eco figures: cells added {len(added)} (spares and their ties {len(spares)}), removed {len(removed)}, '
          f'resized {len(resized)}, moved {len(moved)}')
    print(f'eco figures: nets rerouted {len(rerouted)} of {len(final_nets)}, nets removed {len(deleted_nets)}')
    for name in moved:
        print(f'eco moved: {name} {start[name]} -> {final[name]}')
    for name in resized:
        print(f'eco resized: {name} {start[name][0]} -> {final[name][0]}')
    for name in removed:
        print(f'eco removed: {name} {start[name][0]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
