#!/usr/bin/env python3
"""Scan chain table for the integration notes.

Reads the scan_chains.csv that scripts/check_scan_chains.tcl writes from the
final layout and prints a reStructuredText list table.
"""

import csv
import sys


def main():
    rows = list(csv.DictReader(open(sys.argv[1])))
    if not rows:
        sys.exit('chain table: no chains in ' + sys.argv[1])
    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    print('   * - Chain')
    print('     - Clocks, in shift order')
    print('     - Flip-flops')
    print('     - Lockup latches')
    print('     - Scan input')
    print('     - Scan output')
    for row in rows:
        print(f"   * - {row['chain']}")
        print(f"     - {', '.join(row['clocks'].split())}")
        print(f"     - {row['flip_flops']}")
        print(f"     - {row['lockup_latches']}")
        print(f"     - ``{row['scan_in']}``")
        print(f"     - ``{row['scan_out']}``")


if __name__ == '__main__':
    main()
