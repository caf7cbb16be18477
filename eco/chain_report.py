#!/usr/bin/env python3
"""Chain lengths after a metal ECO: the scan stitch report of the layout
that the ECO started from, with each chain that took a spare flip-flop given
the length that the ECO's log reports for it. Prints the report's 'scan:'
lines."""

import re
import sys


def main():
    base, log = sys.argv[1:3]
    lengths = {}
    for line in open(log):
        found = re.match(r'^metal eco: \S+ is element \d+ of chain (\d+), .*, (\d+) flip-flops and (\d+) lockup latches', line)
        if found:
            lengths[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    chains = 0
    for line in open(base):
        found = re.match(r'^scan: chain (\d+) (\d+) flip-flops, (\d+) lockup latches', line)
        if found:
            chain = int(found.group(1))
            if chain in lengths:
                flops, latches = lengths.pop(chain)
                line = f'scan: chain {chain} {flops} flip-flops, {latches} lockup latches, {found.group(2)} before\n'
            print(line, end='')
        elif line.startswith('scan: ') and 'chains stitched' in line:
            chains += 1
            print(line, end='')
    if lengths or chains != 1:
        sys.exit(f'chain report: chains {sorted(lengths)} of the ECO are not in {base}, or no chain count')


if __name__ == '__main__':
    main()
