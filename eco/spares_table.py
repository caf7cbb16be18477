#!/usr/bin/env python3
"""Table of the spare cell groups for the floorplan document.

Reads the spares.csv that the ECO's spare-cell step writes and prints a
reStructuredText list table of the groups with their centres.
"""

import csv
import sys


def main():
    rows = list(csv.DictReader(open(sys.argv[1])))
    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    print('   * - Group')
    print('     - x (um)')
    print('     - y (um)')
    print('     - Cells')
    for row in rows:
        print(f"   * - ``{row['group']}``")
        print(f"     - {float(row['x_um']):.1f}")
        print(f"     - {float(row['y_um']):.1f}")
        print(f"     - {row['cells']}")


if __name__ == '__main__':
    main()
